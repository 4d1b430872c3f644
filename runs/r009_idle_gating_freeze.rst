r009: idle clock gating, RTL freeze
===================================

Run r007's idle power check gave 37.2% against the 15% target. In the idle run 671 of
the 6,567 flops still took every core clock edge: 102 in each port front-end, whose
address, burst and data-phase registers sat on the ungated clock and loaded on an
enable, and 72 in the refill unit and 52 in the lookup, written in the same always
blocks as their gates' enable flops. Commit 90ca1f3 moves those registers behind
gates: a leaf gate in each port that opens on an address phase (HSEL, HTRANS and HREADY
straight from the pins), an open data phase, a buffer in flight or reset, and wider
enables for the refill and lookup gates. Every output of all twelve testbench runs was
compared cycle for cycle before and after, and is unchanged.

The run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 9f17398,
with an empty build folder.

.. image:: r009_routed.png
   :width: 400

=============================================  ==============  ==============
Figure                                         r007 / r008     r009
=============================================  ==============  ==============
flops clocked in idle                          671             441
idle standard-cell power                       1.485 mW        0.744 mW
workload standard-cell power                   3.996 mW        3.862 mW
idle ratio (target at most 15%)                37.2%           19.25%
setup slack, sign-off, both modes              +46.1 ps        +35.6 ps
hold slack, sign-off, both modes               +8.9 ps         +6.3 ps
core_clk setup at SS, flow                     33.4 ps         26.5 ps
insertion, unscheduled core_clk flops          288.6 ps        278.0 ps
skew, unscheduled core_clk flops               47.6 ps         37.0 ps
worst schedule offset against intent           17.0 ps         18.8 ps
hold buffers, share of area                    2.70%           3.03%
SLVT share of cells                            2.33%           2.30%
static IR drop                                 1.01%           1.01%
power on the workload, TT                      40.3 mW         40.0 mW
cells after synthesis                          32,710          32,826
=============================================  ==============  ==============

The worst core setup path at SS is now a tracker path (``last_line`` to
``confidence``), 26.5 ps, not one that the change touched. The new port gates meet the
gating check with at least 292.6 ps of setup at SS and 75.5 ps of hold at FF. The
worst is ``ahb_i0_hready`` to a port gate's enable.

Sign-off ended ``SIGNOFF FAIL ospi (not signed off): 26 passed; failed: crossings;
open: mutants``. The crossings failure was a new chain-end flop driving ``scan_out``,
which the configuration had named flop by flop; the entry now covers any chain end.
The idle ratio still misses: what is left is the ungated core_clk tree that reaches
the synchronizers, request-detect, gate-enable and abort-loop flops (0.32 mW of the
0.744 mW), and a workload that is bound by the flash, so that full load is low.

With the testbench of commit 09ddf00, which checks prefetch streams, replacement order,
exact wait states and register timing, a second run (``--only bench,coverage,mutants,
gatesim,crossings --record``) on the same layout gave::

  PASS  bench        18 of 18 items passed, 139 s
  PASS  coverage     3 of 3 items passed, 149 s
  PASS  crossings    10 of 10 items passed, 153 s
  PASS  gatesim      24 of 24 items passed, 569 s
  OPEN  mutants      1 of 2 items passed, 629 s
          fail all: 83.333 % (at least 85), 25 of 30 caught

The control draw passes with 16 of 20 (bar 14). Lines and branches are covered at
99.2% and 98.0%. Two more checks followed in the idle run, stated in the interface
specification first: the flash-edge latency from a quiet miss to chip select, and
the order in which two prefetched lines read together are installed. With them and
the bench of commit fb4c65c, ``--only bench,mutants`` on the same layout gave::

  PASS  bench        18 of 18 items passed, 78 s
  PASS  mutants      2 of 2 items passed, 227 s

with 27 of 30 caught (90%) and 15 of 20 in control logic (75%). With the crossings
entry fixed, every sign-off check has now passed on this layout, across these runs.
No single clean run has yet given SIGNOFF PASS, and the idle ratio still misses.

RTL freeze
----------

The RTL is frozen at commit 90ca1f3. The frozen netlist has 32,826 cells after
synthesis and 5,488.8 um2 of standard cells after routing; at 53% utilization with the
ten macros the core is 224.748 um by 149.850 um (33,678.5 um2), which is the outline to
join the limits. From here an RTL change needs a reason from a report, a review or a
failing test.
