r015: release 1.1 (the chip-select ECO) and release 1.0 again
==============================================================

Run r015 is ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in a
fresh clone of commit 132312e with an empty build folder. ``make signoff`` builds release
1.0's database from the RTL, then the ECO of release 1.1 on it, runs the sign-off on both
configurations (``ospi`` and ``ospi_eco``) and the project's own checks on both
databases.

The first pass of ``make signoff`` ran the ECO's configuration before the copies of the
patched RTL and bench existed, so its bench, coverage, mutant, gate-level, power and IR
checks stopped at once (``there is no file build/eco/tb/ospi_tb_pkg.sv``); its layout,
timing, equivalence and frozen checks had passed. ``make signoff`` now makes the copies
first (commit 0be0aeb). The ECO's configuration was then run again in the same clone,
after the own checks had made the copies, with ``signoff run signoff/ospi_eco.toml
--record --out build/signoff-eco``; the build was not otherwise touched, and the layout
is the same file as in run r013d. In the same pass the ECO's acknowledgement proof
stopped in its trace printer on the patched RTL, since the proof's link wrapper lacked
the new port; commit 73a6a64 holds that port at its reset value, and ``make proofs`` was
run again on the ECO's RTL in the clone. Neither fix touches the design, the layout or a
check's bar.

.. image:: r015_routed.png
   :width: 400

Release 1.0 (``ospi``)
----------------------

Every figure repeats run r011's::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  power        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  SIGNOFF OPEN ospi (not signed off): 26 passed; open: mutants; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

The clone had no copy of the locked limits beside it, so the lock check had nothing to
compare (N/A); ``signoff run ... --only lock`` passed for both configurations in the
working copy of the same files.

Own checks on release 1.0's database: schedule (insertion 265.5 ps, skew 35.6 ps, every
group within 20 ps of its intent), gating (18 gates), floorplan and scan, four-state run,
SLVT 4.53% and hold buffers 2.24%, scan shift, refill-gate proof, the Gray proofs of
seven counts and the idle ratio (7.22% of full load, 15.21% of the workload run) pass.
The acknowledgement's Gray check fails, as it must on this RTL::

  gray ack: design: Output 0 of miter "design" was asserted in frame 100.
  gray ack: FAIL, the acknowledgement changes two bits in one edge

Release 1.1 (``ospi_eco``)
--------------------------

The second pass of the ECO's configuration ended::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        6 of 6 items passed
  PASS  goals        9 of 9 items passed
  OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF OPEN ospi_eco (not signed off): 27 passed; open: mutants; not applicable: lock,
  antenna, rebuilt, levels, faults, record
  figures: cells_added=482 cells_removed=255 cells_resized=0 cells_moved=0
           nets_rerouted=1230 setup_slack_ns=0.104438 hold_slack_ns=0.004934

The mutant survivors over all modules are 3, 4, 11, 23, 24 and 27; the control draw
caught 15 of 20 (75%, passes). Line and branch coverage are 99.3% and 98.0%, power at
full load 59.4 mW at TT (51.6 mW in the macros, an estimate), and static IR drop 1.02%.

Own checks on release 1.1's database: schedule (insertion 265.5 ps, skew 35.6 ps, worst
group 8.1 ps from its intent, as in release 1.0, since the ECO touches no core_clk
register), gating (18 gates), floorplan and scan (16 chains, APB 275 and flash 432,
longest +5.1% on the mean), four-state run, SLVT 4.55% and hold buffers 2.23%, scan
shift through every chain, refill-gate proof, the Gray proofs of seven counts, and the
idle ratio (idle 0.578 mW, 7.22% of full load at 8.008 mW, 15.47% of the workload run)
pass. The acknowledgement's Gray check fails, as on release 1.0.

ECO figures, against their goals: cells added 482 (561), removed 255 (282), resized 0
(45), moved 0 (0), nets rerouted 1,230 (1,653). Setup slack stays +104.4 ps; hold slack
goes from +8.6 to +4.9 ps.

Hand-off
--------

``make handoff`` built release 1.1's views from the ECO's database: every view, each
Liberty model checked against flat timing per mode and corner, the schedule, the chain
list and the power report. The power report (``doc/power.rst``) was then written from
this run's ECO checks and sign-off (``make power-report RUN=r015``), and the hand-off
was run again in the clone to take it.

The second hand-off ended::

  PASS every view of ospi
  func SS     2178 arcs compared, largest difference -1.85 ps (scan_in[1] setup rise), 0 faults
  func TT     2178 arcs compared, largest difference -1.85 ps (scan_in[1] setup fall), 0 faults
  func FF     2178 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults
  shift SS    1802 arcs compared, largest difference -1.85 ps (scan_in[1] setup rise), 0 faults
  shift FF    1802 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults

Exit criteria
-------------

Sign-off passes in both modes on both databases except the mutant score. Every group of
the skew schedule is within 20 ps of its intent (worst 8.1 ps, at least 11.9 ps to
spare). Hold buffers are 2.23% of standard-cell area and the idle ratio is 7.22% of full
load. Neither release is signed off.
