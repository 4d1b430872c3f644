r002: placement and early sign-off of the constraints
=====================================================

This run took the RTL through synthesis, floorplan, scan swap, power grid,
global placement, scan stitch and legalization, and then ran the early sign-off
on the placed DEF. It fixed the form of both mode constraints.

.. image:: r002_placed.png
   :width: 600

The core is 223.722 um by 149.040 um (1.5:1) at 53.6% utilization when
placement starts. The nine 256x128 macros stand flush with the south edge in
the planned order with 10.648 um channels, and the prefetch macro stands in the
east column above the row. Logic fills the channels of the ways 2 and 3 low
pair, the tag and the first high pair, and leaves the outer channels nearly
empty, so the first level of the way multiplexer sits north of the row there.

==========================================  ====================
Figure                                      Value
==========================================  ====================
cells after synthesis                       31,252
standard-cell area after scan swap          4,813.2 um2
registers                                   6,519
standard cells after placement              34,470
standard-cell area after placement          5,063.5 um2
utilization after placement                 53.8%
final global placement overflow             0.0988
scan flops (core, flash, APB chains)        6,513 (14 x 379 to 386, 849, 267)
SLVT share                                  3.2%
==========================================  ====================

Timing after placement at SS with 5% derates, 10% on the macros and ideal
clocks:

=============  ==========  ==========  =========
Group          Setup WNS   Setup TNS   Hold WNS
=============  ==========  ==========  =========
core_clk       49.5 ps     0 ps        21.7 ps
flash_clk      2209.0 ps   0 ps        36.3 ps
apb_clk        4025.0 ps   0 ps        24.7 ps
crossings      457.9 ps    0 ps
resets         1054.4 ps   0 ps
=============  ==========  ==========  =========

In the run table, WNS, TNS and hold are core_clk's, area is the standard-cell
area when placement starts, and cells are counted after synthesis. No routing
was done, so there is no DRC count.

The worst core_clk path runs from the L4 way register of the lookup
(``u_cache.u_lookup.l4_way``) to a port's buffer state, and the next ones from
the tracker line registers to another tracker's confidence and look-ahead
registers. The worst crossing runs from a command FIFO entry to the flash
engine's outstanding count.

Early sign-off
--------------

The first early run failed the sdc check on every port that the limits give no
entry. The scan pins in functional mode, and every functional pin in shift
mode, carried port delays, which sign-off holds to a budget. These pins are now
timed by a one-cycle ``set_max_delay`` alone, as the reset pins were, each with
its written reason. The remaining failures ask for a driver and a load on the
clock, reset and test pins in both modes, and on every pin in shift mode. Such
a port fails with a driving cell (no entry gives its driver) and fails without
one (no driving cell for both edges), so the configuration needs
``[[timing.port]]`` entries for them. A copy of the configuration with those
entries added passed the sdc check.

The lines that remain with the configuration as it stands::

  fail driver/func: apb_clk, apb_rst_n, core_clk and 19 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver
  fail load/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives load_ff (the SDC has 5)
  fail driver/shift: ahb_d_haddr[10], ahb_d_haddr[11], ahb_d_haddr[12] and 219 more: driven by BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

=====================================  ===========  ==============  ==============
Check                                  First run    Constraints     Entries added
                                                    reworked        (copy)
=====================================  ===========  ==============  ==============
lock                                   PASS         PASS            PASS
placement (taps)                       PASS         PASS            PASS
exceptions                             PASS         PASS            PASS
constrained                            PASS         PASS            PASS
sdc                                    17 of 25     21 of 25        25 of 25
=====================================  ===========  ==============  ==============

Not checked in this run: clock tree, routing, extracted parasitics, the fast
corner and slack in sign-off's own timer. Figures on macro paths rest on the
typical-only macro views and are estimates.
