r005: routed at nominal, first layout sign-off
==============================================

This run is r004 with the macros clocked at nominal, the floorplan fixes, estimates that
follow the extraction rules, and hold repair on extracted wires after the detailed
route. It was the first to reach a routed DEF without router violations, and the layout
checks of sign-off ran on it (slack, clocks, electrical, placement, routing).

.. image:: r005_routed.png
   :width: 500

Figures
-------

Timing is from the final stage on the extracted SPEF, read once for each corner.

=============  ======  ===============  ==============  =============
Clock          Corner  Setup WNS (ps)   Hold WNS (ps)   Hold TNS (ps)
=============  ======  ===============  ==============  =============
core_clk       SS      37.4             49.9            0
core_clk       FF      332.4            18.3            0
flash_clk      SS      2,550.3          54.7            0
flash_clk      FF      2,802.0          16.4            0
apb_clk        SS      4,166.8          48.9            0
apb_clk        FF      4,450.3          15.0            0
scan_clk       SS      7,967.6          13.1            0
scan_clk       FF      8,855.4          -7.8            -7.9
=============  ======  ===============  ==============  =============

==========================================  ====================
Figure                                      Value
==========================================  ====================
global route overflow                       0 (12.4% of tracks)
detailed route violations                   0
signal wire length                          369,092 um
standard cells (fill, taps, ties aside)     38,823, 5,505.5 um2
hold buffers                                2,825, 4.02% of area
SLVT cells                                  2.53%
core_clk insertion, unscheduled registers   224.2 to 278.0 ps
core_clk skew, unscheduled registers        53.8 ps
==========================================  ====================

The skew check failed two of eleven groups: the single L3 miss register of the abort
loop came out 28.0 ps early, and the prefetch macro's write clock 30.7 ps late. Every
macro group was within 15 ps of nominal.

Sign-off
--------

::

  PASS  placement    4 of 4 items passed, 28 s
  FAIL  electrical   10 of 13 items passed, 249 s
          fail slew/func/SS: 15 pins over; worst _36513_/A1 0.4019 ns (at most 0.32), _51991_/B1 0.4011 ns (at most 0.32)
          fail slew/shift/SS: 15 pins over; worst _36513_/A1 0.4019 ns (at most 0.32), _51991_/B1 0.4011 ns (at most 0.32)
          fail port_buffers: 293 ports meet logic with no buffer or pad between: ahb_d_haddr[10], ...
  FAIL  slack        41 of 42 items passed, 250 s
          fail hold/shift/FF: -0.000317 ns (at least 0), scan_in[11] to u_cache.g_port[3].u_port.buf_data[392]$_DFFE_PP_/SI
  PASS  routing      5 of 5 items passed, 471 s
  PASS  clocks       13 of 13 items passed, 793 s
  SIGNOFF FAIL ospi (not signed off): 3 passed; failed: slack, electrical; not run: lock, design, ...

Setup and hold in the functional mode pass at SS and FF in sign-off's own timer.

Causes and fixes
----------------

The 15 slow pins all hang on one net, the inverted ``test_mode`` (``_07795_``), which
reaches the three root multiplexers since these stand beside their clock pins in three
corners of the die: 45 fF on an INVx2. ``test_mode`` is constant in both modes, so
repair leaves the net alone, and the flow's own timer gave it no slew, while sign-off
holds it to the limit. The next run repairs the test control nets once with their case
analysis lifted, and keeps a 25% slew margin in every repair.

No data port had a buffer, since placement keeps the netlist's port nets. The next run
puts one on every data port before the tree.

The one hold miss in shift mode is the path from ``scan_in[11]`` to the head of its
chain. The port's delay counts from the mean arrival of scan_clk (219 ps at FF), and
that chain head is clocked 40 ps after the mean. Hold in shift mode was repaired only
on estimated wires after the tree, so the next run also repairs it on extracted wires
after the detailed route.

Not checked in this run: drc and lvs on the GDS, power and IR drop, and the other
checks of the full sign-off.
