r008: make signoff from a clean checkout
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 14bb0da with an
empty build folder. It rebuilt synthesis, floorplan, placement, scan, clock trees,
routing and the GDS, then ran the whole sign-off in both modes at SS, TT and FF, then
the project's own checks. The layout came out identical to run r007's (the same slack,
wire length and cell counts to the last digit), so the flow repeats exactly at its
pinned thread count.

Verdict
-------

::

  PASS  placement    4 of 4 items passed, 60 s
  PASS  structure    7 of 7 items passed, 86 s
  PASS  bench        18 of 18 items passed, 148 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  equiv        6 of 6 items passed, 197 s
  PASS  crossings    10 of 10 items passed, 246 s
  PASS  rtl          6 of 6 items passed, 377 s
  PASS  slack        42 of 42 items passed, 381 s
  PASS  lvs          7 of 7 items passed, 485 s
  PASS  routing      5 of 5 items passed, 1076 s
  PASS  gatesim      24 of 24 items passed, 1096 s
  PASS  power        6 of 6 items passed, 1149 s
  PASS  clocks       13 of 13 items passed, 1469 s
  PASS  ir           2 of 2 items passed, 1476 s
  PASS  drc          3 of 3 items passed, 1491 s
  OPEN  mutants      0 of 2 items passed, 1669 s
          fail all: 53.333 % (at least 85), 16 of 30 caught
          fail control: 40 % (at least 70), 8 of 20 caught
  SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants

The structure and crossings checks, which failed in r007's sign-off run, pass with the
crossing and unread-input entries added to the sign-off configuration since then.

==========================================  =============
Figure                                      r008
==========================================  =============
setup slack, both modes, SS/TT/FF           +46.1 ps
hold slack, both modes, SS/TT/FF            +8.9 ps
clock latency (largest mean arrival)        365 ps (scan_clk, SS)
clock skew at port registers                48.5 ps
static IR drop                              1.01%
power on the workload, TT                   40.3 mW
core area                                   33,678 um2
utilization, final                          55.0%
router and DRC violations                   0 and 0
==========================================  =============

The own checks that followed passed: four-state run (15 control outputs known), SLVT
2.33%, hold buffers 2.70%, scan shift through all 16 chains, floorplan and scan targets,
insertion 288.6 ps and skew 47.6 ps with all eleven schedule groups within 20 ps. The
idle power check was stopped before it finished, once the idle clock gating below had
been merged. Its figure for this layout is run r007's, 37.2%.

The mutant score is the one open sign-off item. The idle ratio, 37.2% against 15%, is
the open item of the project's own checks.
