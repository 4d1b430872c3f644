r007: routed, every layout target met by the flow's own checks
==============================================================

This run is r006 with a buffer between each clock pin and its root multiplexer, the test
control nets repaired again on the global routes with their case analysis lifted, a
post-route hold margin of 8 ps, and a clock rule of double spacing at single width. It
is the layout that ``make final gds`` builds now, from the RTL with twelve stream
trackers (32,720 cells after synthesis).

.. image:: r007_routed.png
   :width: 400

Figures
-------

Timing is from the final stage on the extracted SPEF, read once for each corner. TNS is
0 in every group.

=============  ======  ===============  ==============  ==========================
Clock          Corner  Setup WNS (ps)   Hold WNS (ps)   r006 setup / hold (ps)
=============  ======  ===============  ==============  ==========================
core_clk       SS      33.4             43.2            60.7 / 34.2
core_clk       FF      335.1            9.4             336.8 / 8.7
flash_clk      SS      2,558.0          54.9            2,551.4 / 51.6
flash_clk      FF      2,808.0          9.9             2,807.0 / 4.5
apb_clk        SS      4,173.5          50.3            4,059.4 / 53.4
apb_clk        FF      4,442.7          14.9            4,394.7 / 14.5
scan_clk       SS      7,951.7          26.4            7,957.5 / 34.2
scan_clk       FF      8,853.8          8.1             8,858.0 / 4.5
=============  ======  ===============  ==============  ==========================

The worst core_clk path now runs from a port's ``data_read`` register through the
arbiter into the tag macro's address (L1), twenty gate levels with 33.4 ps to spare at
SS. The tag macro's clock arrives 20 ps before that register's, which is at the late
end of the register tree::

  253.1  253.1   clock network delay (propagated)
  118.3  371.3 v u_cache.g_port[0].u_port.data_read$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  114.2 1376.0 v _36001_/Y (AO332x2_ASAP7_75t_R)
    8.5 1384.4 v u_cache.u_tag.u_macro/addr_in[1] (fakeram_256x128)
  233.1 1483.1   clock network delay (propagated)
   33.4          slack (MET)

==========================================  ==================  ==================
Figure                                      r006                r007
==========================================  ==================  ==================
global route overflow                       0                   0 (12.3% of tracks)
detailed route violations                   0                   0
signal wire length                          374,492 um          367,481 um
standard cells (fill, taps, ties aside)     38,781              38,438
standard-cell area                          5,509.8 um2         5,471.9 um2
hold buffers, share of area                 2,012, 2.86%        1,906, 2.70%
SLVT cells                                  5.74%               2.33%
core_clk insertion, unscheduled registers   220.8 to 270.4 ps   241.0 to 288.6 ps
core_clk skew, unscheduled registers        49.6 ps             47.6 ps
clock wire written as taper                 12,887 um           222 um
schedule groups within 20 ps                10 of 11            11 of 11
==========================================  ==================  ==================

The clock nets carry 13,313 um of wire, 97% of it on M5 to M7. The write clock of the
prefetch macro, 27 ps late in r006, is now 2 ps early: its 150 um tap wire had been
estimated at the rule's double width, which the router wrote at single width, and the
new rule has single width. ``scan_en`` is a buffer tree of 21 levels with at most 37
loads a net. The global route's tightest spot is a channel mouth of the macro row, at
119% of what detailed routing can fill, and 1.1% of the die is above 100%.

::

  core_clk: 5345 unscheduled registers, insertion 241.0 to 288.6 ps, nominal 270.1 ps
  FIGURE clock_insertion_max_ps 288.6
  FIGURE clock_skew_ps 47.6
  PASS macros_ways01_low: intended +0.0 ps, achieved +11.8 ps (2 pins), off by +11.8 ps
  PASS prefetch_write: intended +0.0 ps, achieved -2.2 ps (1 pins), off by -2.2 ps
  PASS insertion, skew and schedule

Sign-off
--------

The whole ``signoff run signoff/ospi.toml --out build/signoff-full`` ran on this
layout. Every layout check passed::

  PASS  placement    4 of 4 items passed, 48 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  electrical   13 of 13 items passed, 258 s
  PASS  slack        42 of 42 items passed, 262 s
  PASS  corners      11 of 11 items passed, 264 s
  PASS  lvs          7 of 7 items passed, 381 s
  PASS  power        6 of 6 items passed, 632 s
  PASS  routing      5 of 5 items passed, 754 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 866 s
  PASS  clocks       13 of 13 items passed, 966 s
  PASS  sdc          25 of 25 items passed, 968 s
  PASS  drc          3 of 3 items passed, 993 s
  figures: ... setup_slack_ns=0.046093 hold_slack_ns=0.008884 ... power_mw=40.267 ...
  SIGNOFF FAIL ospi (not signed off): 25 passed; failed: mutants, structure, crossings, record

Sign-off's own timer reads 46.1 ps of setup slack and 8.9 ps of hold slack over both
modes and corners, against 33.4 and 8.1 ps in the flow. The failing checks lie outside
the layout: ``structure`` (``apb_pready`` constant, 57 unread inputs not listed under
``[[allow]]``), ``crossings`` (no ``[[crossing]]`` entries yet, including the three
reset synchronizers), ``mutants`` (53% caught overall and 40% in control, against 85 and
70) and ``record`` (no row in ``runs/signoff.csv``). The drc check ran on 74 of the
die's 368 windows, and the macros are black boxes in drc and lvs.

Not checked in this run: the idle power ratio, which another script measures.
