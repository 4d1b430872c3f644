r021: the 900 MHz grade with release 1.1's settings
====================================================

Run r021 is the grade's first layout (``make grade-gds`` on commit 842ecb7, working copy
with the grade's make include and its copies of the patched RTL and bench): release
1.1's RTL, settings and floorplan, with only the core_clk period of the constraints set to
1,111 ps. It was run to read the paths before any setting of the grade was chosen.

Synthesis at the new period gave 33,674 cells against release 1.1's 32,671, met by its
own estimate with 2 ps to spare. The core_clk slack at the slow corner moved through the
stages as follows (the flow's own reports).

=================  =========  ======  ============  ======
Stage              Placement  Tree    Global route  Final
=================  =========  ======  ============  ======
core_clk setup SS  +55.9      +8.4    +1.5          +1.5
core_clk hold FF   +10.2      +35.9   +37.4         +13.4
=================  =========  ======  ============  ======

The sign-off's timing (``--only slack,clocks,electrical``) passed slack and clocks, with
+12.1 ps of setup (func, SS) and +11.2 ps of hold (shift, FF), and failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 289 s
           fail port_buffers: 10 ports meet logic with no buffer or pad between:
           ahb_d_haddr[4], ahb_d_hburst[1], ahb_d_hburst[2], ahb_dma_hburst[1], ...

The two path classes that limited release 1.1 at 1.25 ns are no longer the worst.
Synthesis for the shorter period rebuilt them with SLVT cells, and each keeps about
48 ps:

.. code-block:: text

   stride[0] -> probe_line[22]: 23 full-adder and majority cells in series, SLVT from the
     second, then the request choice                                   48.0 slack (MET)
   seen_line[10] -> slot_done[13]: an inverter tree of fanout 19 and 21, then 24 levels of
     compare, drop choice and ring logic                               49.1 slack (MET)

The sum is still a ripple chain. Synthesis builds a wider carry network only where its
estimate finds the chain late, which it did not at 1,111 ps.

The worst class was new: the AHB address inputs into each port's lead-hold, next-line and
recent registers, with -0.6 to +40 ps. In the worst path the input starts at the mean
clock arrival (264.3 ps), the lead_hold register behind the port's leaf clock gate is
clocked at 215.2 ps (early derate), the compare of haddr against the held line is ten
levels of OR5 and OA cells, and two hold buffers stand at the D pin. Synthesis had timed
this path from the clock's source, so it counted a 145 ps tree and more in the input's
favour and built the compare for area. Every listed port whose buffer was gone lay on
such a path: setup repair had removed the buffer from buffer_ports to gain time.

The schedule check failed one balance point: the L3 miss register balanced at +23.7 ps
(FF hold in), 23.7 ps from its intent of 0. Every achieved offset was within 20 ps, the
insertion of unscheduled flops was 238.4 to 270.4 ps (32.0 ps of skew), and the gating
check passed with 129.6 ps of setup at SS into port 0's leaf gate. The bench passed every
run at 1.111 ns (``--only lock,design,bench``): a hit's first beat after 5 cycles, 1.0
cycle a beat, and 16 flash cycles a line.

Fixes in the next runs: synthesis times the ports from the registers' clock (a clock
latency of 1 ps, under which its estimate counts no tree at the ports), the input
buffers are kept through repair, and the L3 miss register follows its balance point.
