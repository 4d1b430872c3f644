r006: routed with port buffers and routed hold repair in both modes
===================================================================

This run is r005 with a buffer on every data port, the test control nets repaired once
with their case analysis lifted, a 25% slew margin in every repair, hold repair in the
shift mode on extracted wires after the detailed route, and hold repair that pads only
the ends that miss the margin. It is the layout that the flow now builds with
``make final gds``.

.. image:: r006_routed.png
   :width: 400

Figures
-------

Timing is from the final stage on the extracted SPEF, read once for each corner.

=============  ======  ===============  ==============  ==========================
Clock          Corner  Setup WNS (ps)   Hold WNS (ps)   r005 setup / hold (ps)
=============  ======  ===============  ==============  ==========================
core_clk       SS      60.7             34.2            37.4 / 49.9
core_clk       FF      336.8            8.7             332.4 / 18.3
flash_clk      SS      2,551.4          51.6            2,550.3 / 54.7
flash_clk      FF      2,807.0          4.5             2,802.0 / 16.4
apb_clk        SS      4,059.4          53.4            4,166.8 / 48.9
apb_clk        FF      4,394.7          14.5            4,450.3 / 15.0
scan_clk       SS      7,957.5          34.2            7,967.6 / 13.1
scan_clk       FF      8,858.0          4.5             8,855.4 / -7.8
=============  ======  ===============  ==============  ==========================

TNS is 0 in every group. The worst core_clk path runs from a tracker's stride register
(``u_link.u_trackers.g_tracker[8].u_tracker.stride[1]``) to the sequencer's probe line.

==========================================  ==================  ==================
Figure                                      r005                r006
==========================================  ==================  ==================
global route overflow                       0                   0 (12.6% of tracks)
detailed route violations                   0                   0
signal wire length                          369,092 um          374,492 um
standard cells (fill, taps, ties aside)     38,823              38,781
standard-cell area                          5,505.5 um2         5,509.8 um2
hold buffers, share of area                 2,825, 4.02%        2,012, 2.86%
SLVT cells                                  2.53%               5.74%
core_clk insertion, unscheduled registers   224.2 to 278.0 ps   220.8 to 270.4 ps
core_clk skew, unscheduled registers        53.8 ps             49.6 ps
schedule groups within 20 ps                9 of 11             10 of 11
==========================================  ==================  ==================

The clock nets carry 13,491 um of wire, 97% of it on M5 to M7 and the rest in the vias
and stubs down to the pins. The router wrote 12,887 um of it as taper, at the layers'
least width and without the rule's double spacing, because the cuts under a double-width
wire would have to be as wide as the metal. The non-default rule is therefore held in
name only on most of the tree. A rule of double spacing at single width is the next
thing to try. ``scan_en`` is a buffer tree of 13 levels with at most 41 loads a net.

The skew check (``make skew``) reports::

  core_clk: 5345 unscheduled registers, insertion 220.8 to 270.4 ps, nominal 254.2 ps
  FIGURE clock_insertion_max_ps 270.4
  FIGURE clock_skew_ps 49.6
  PASS loop_lookup_miss: intended +0.0 ps, achieved -7.3 ps (1 pins), off by -7.3 ps
  FAIL prefetch_write: intended +0.0 ps, achieved +27.2 ps (1 pins), off by +27.2 ps

The write clock of the prefetch macro hangs on a tap whose flash_clk driver stands
150 um west of the macro. The estimate put it 2 ps from nominal, and extraction reads it
27 ps late. The tap search now charges 0.1 ps per um of tap wire, which did not move
this tap.

Sign-off
--------

From ``signoff run signoff/ospi.toml --only slack,clocks,electrical,placement,routing``::

  PASS  placement    4 of 4 items passed, 32 s
  FAIL  electrical   10 of 13 items passed, 222 s
          fail slew/func/SS: 10 pins over; worst rebuffer162/A 0.3313 ns (at most 0.32), rebuffer158/A 0.3311 ns (at most 0.32)
          fail slew/shift/SS: 10 pins over; worst rebuffer162/A 0.3313 ns (at most 0.32), rebuffer158/A 0.3311 ns (at most 0.32)
          fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_clk, core_clk, flash_clk
  FAIL  slack        40 of 42 items passed, 222 s
          fail hold/func/FF: -0.001376 ns (at least 0), u_link.u_engine.pf_wdata[42]$_DFFE_PP_/QN to u_prefetch.u_macro/wdata_in[42]; 2 of 14381 endpoints miss
          fail hold/shift/FF: -0.001376 ns (at least 0), u_link.u_engine.pf_wdata[42]$_DFFE_PP_/QN to u_prefetch.u_macro/wdata_in[42]; 2 of 14429 endpoints miss

Against r005, the slow test control net is gone and the data ports have their buffers.
The ten slow pins are the inputs of buffers that placement put on the ``scan_en`` and
``test_mode`` nets, which the global routes lengthened after their one repair before
the tree. The clock pins still meet their root multiplexers directly. The two hold
misses of 1.4 ps at FF are on the prefetch macro's write data, where the flow's own
extraction read 4.5 ps of slack: the post-route hold margin of 3 ps was too small for
the difference between the two extractions.

The next run repairs the test control nets again on the global routes, puts a buffer
between each clock pin and its multiplexer, raises the post-route hold margin to 8 ps,
and uses a clock rule of double spacing at single width. A trial of that rule alone
left 222 um of taper instead of 12,887 um, and met every schedule group.

Not checked in this run: drc, lvs, power, IR drop and the rest of the full sign-off.
