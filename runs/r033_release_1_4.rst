r033: release 1.4 and its 900 MHz grade, the first sign-off
===========================================================

Run r033 signs off release 1.4, release 1.1's design with six faults mended, laid out
from synthesis at 800 MHz and as the 900 MHz grade in release 1.1's outline and pins, in
a working copy at commit 1d6c3c1 whose layouts are those of run r032's last trial.

1. ``signoff run signoff/ospi.toml --record -j 4`` and ``signoff run
   signoff/ospi_900.toml --record -j 4``, side by side from 05:55 (their mutant checks ended 48 and 47 minutes in),
   with the own checks below on four more cores for part of that time.
2. ``make skew gating gray-spread check checks proofs monitors idle-ratio`` on release
   1.4's database, ``make grade-checks``, ``make -k handoff-views``, and ``make
   power-report RUN=r033`` with ``POWER_FROM=900`` for the grade.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
           note: 35650 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 2903 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 4 (all): rtl/ospi_link_reset.sv:142: u_config.u_sync.flash_rst stuck at 0
                 as the condition of 'if (flash_rst) begin', in the logic of u_link.u_reset.acknowledge
           note: survivor 11 (all): rtl/ospi_clock_gate.sv:8: u_cache.u_gate_refill.enable stuck at 1
           note: survivor 23 (all): rtl/ospi_refill.sv:125: bit 0 of a constant inverted in
                 'scrub_pending_next = 1'b0;'
           note: survivor 24 (all): rtl/ospi_fetch.sv:360: bit 2 of 'epoch + 4'd1' stuck at 1
           note: survivor 30 (all): rtl/ospi_tracker.sv:45: 'confidence != 2'd0' stuck at 0, in the
                 logic of u_link.u_trackers.g_tracker[5].u_tracker.replay
   SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants
   SIGNOFF FAIL ospi_900 (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4
     - 900 MHz grade
   * - Setup and hold slack, both modes, all corners
     - +51.0 ps, +10.7 ps
     - +27.0 ps, +11.9 ps
   * - Power at full load, TT (macros, estimate)
     - 59.47 mW (51.57 mW)
     - 66.44 mW (57.75 mW)
   * - Static IR drop (estimate)
     - 1.02% (7.12 mV)
     - 1.12% (7.86 mV)
   * - Line and branch coverage
     - 98.9%, 98.0%
     - 98.9%, 98.0%
   * - Mutants, all and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - Cells after synthesis, standard-cell area
     - 34,113, 5,667.7 um2
     - 34,223, 5,681.7 um2

Every other check passes in both configurations. The mutant check drew the same 30 in
both and left the same five. Mutants 11, 23 and 24 survived in earlier releases too.
Mutant 4 holds the link's acknowledgement for one flash edge into a flash reset, while
fault is already 1, and was proved equivalent by the check in earlier runs; here its
proof was left undecided. Mutant 30 holds the repeat rule of one tracker of port i1 at 0,
which the bench's burst streams, run on port d alone, do not reach: a test gap, answered
in the bench after this run. The release's row in ``signoff/pending`` gives the
survivors; the grade has none, hence FAIL.

Own checks
----------

Every own check passes on both databases but two. On release 1.4's, the schedule check
fails one balance point:

.. code-block:: text

   core_clk: 5537 unscheduled registers, insertion 236.2 to 285.1 ps, nominal 270.8 ps
   PASS loop_command_fifo: intended +0.0 ps, achieved +1.4 ps (6 pins), off by +1.4 ps, margin 18.6 ps
   FAIL loop_command_fifo balance: SS setup 370.6/164.3 hold 76.2/105.9  FF setup 803.5/698.8 hold 22.5/39.2 (in/out ps), balance -22.8 ps set by FF hold out, intended +0.0 ps is 22.8 ps from it
   PASS loop_fetch_epoch: intended +0.0 ps, achieved -4.0 ps (35 pins), off by -4.0 ps, margin 16.0 ps
   PASS loop_fetch_epoch balance: SS setup 488.1/268.4 hold 64.8/62.2  FF setup 862.0/753.4 hold 17.8/16.0 (in/out ps), balance -5.0 ps set by FF hold out, inside the nominal band, intended +0.0 ps
   PASS loop_lookup_miss: intended +0.0 ps, achieved -2.0 ps (1 pins), off by -2.0 ps, margin 18.0 ps
   PASS loop_lookup_miss balance: SS setup 200.8/449.4 hold 71.6/89.0  FF setup 595.6/841.8 hold 19.1/36.5 (in/out ps), balance +2.1 ps set by FF hold in, inside the nominal band, intended +0.0 ps
   PASS loop_trackers: intended +0.0 ps, achieved +8.4 ps (60 pins), off by +8.4 ps, margin 11.6 ps
   PASS loop_trackers balance: SS setup 42.7/38.0 hold 52.5/49.2  FF setup 592.8/544.8 hold 17.5/17.5 (in/out ps), balance +6.1 ps set by setup, inside the nominal band, intended +0.0 ps
   PASS macro_tag: intended -46.0 ps, achieved -44.5 ps (1 pins), off by +1.5 ps, margin 18.5 ps
   macro_tag: the two sides balance at -68.0 ps, beyond the tree's reach of -44.0 ps
   PASS macro_tag balance: SS setup 139.1/92.2 hold 112.3/146.1  FF setup 613.4/530.0 hold 35.0/145.2 (in/out ps), balance -44.0 ps set by tree reach, intended -46.0 ps
   PASS macros_ways01_high: intended -30.0 ps, achieved -39.5 ps (2 pins), off by -9.5 ps, margin 10.5 ps
   macros_ways01_high: the two sides balance at -150.0 ps, beyond the tree's reach of -30.0 ps
   PASS macros_ways01_high balance: SS setup 403.8/144.8 hold 105.4/227.1  FF setup 788.6/543.5 hold 35.0/193.6 (in/out ps), balance -30.0 ps set by tree reach, intended -30.0 ps
   PASS macros_ways01_low: intended -30.0 ps, achieved -37.6 ps (2 pins), off by -7.6 ps, margin 12.4 ps
   macros_ways01_low: the two sides balance at -150.0 ps, beyond the tree's reach of -30.0 ps
   PASS macros_ways01_low balance: SS setup 395.0/148.3 hold 122.1/224.4  FF setup 779.9/536.1 hold 42.9/188.7 (in/out ps), balance -30.0 ps set by tree reach, intended -30.0 ps
   PASS macros_ways23_high: intended -30.0 ps, achieved -37.4 ps (2 pins), off by -7.4 ps, margin 12.6 ps
   macros_ways23_high: the two sides balance at -108.2 ps, beyond the tree's reach of -30.0 ps
   PASS macros_ways23_high balance: SS setup 325.3/183.6 hold 102.7/235.4  FF setup 756.2/548.4 hold 32.2/191.6 (in/out ps), balance -30.0 ps set by tree reach, intended -30.0 ps
   PASS macros_ways23_low: intended -30.0 ps, achieved -39.6 ps (2 pins), off by -9.6 ps, margin 10.4 ps
   macros_ways23_low: the two sides balance at -123.9 ps, beyond the tree's reach of -30.0 ps
   PASS macros_ways23_low balance: SS setup 324.6/156.1 hold 116.7/202.2  FF setup 756.4/546.9 hold 39.2/177.4 (in/out ps), balance -30.0 ps set by tree reach, intended -30.0 ps
   PASS prefetch_read: intended +25.0 ps, achieved +24.0 ps (1 pins), off by -1.0 ps, margin 19.0 ps
   PASS prefetch_read balance: SS setup 752.6/760.7 hold 135.3/227.8  FF setup 986.1/826.6 hold 20.0/220.8 (in/out ps), balance +28.0 ps set by setup, intended +25.0 ps
   PASS prefetch_write: intended +0.0 ps, achieved +8.0 ps (1 pins), off by +8.0 ps, margin 12.0 ps
   PASS prefetch_write balance: SS setup 4496.8/none hold 115.7/none  FF setup 4666.6/none hold 17.3/none (in/out ps), balance +10.3 ps set by FF hold in, inside the nominal band, intended +0.0 ps
   FAIL 1 figures out of limits

On the grade's, the bench with the internal monitors fails ``epoch_steps``: ``no
iteration moved the synchronized epoch by two at one flash edge`` at 1.111 ns, so the
sweep no longer reaches the double step that it exists to exercise there; it does at
800 MHz, where the monitors pass, and the Gray proofs pass on both RTL copies.

.. code-block:: text

   gating: PASS, 18 gates at SS and FF
   gray spread: PASS, 16 counts and corners, each spread below the shorter clock period
   floorplan check passed
   xprop: PASS, 15 control outputs known in 12634 core cycles from 4200.0 ns to 20000.0 ns
   PASS slvt_pct 4.08 at most 28              (grade 5.64)
   PASS hold_buffer_pct 2.33 under 8          (grade 2.39)
   scan shift: PASS
   gray counts: PASS
   gray ack: PASS
   monitors: PASS                             (grade: FAIL, epoch_steps)
   idle power: PASS, idle is 7.96% of full load, at most 15%    (grade 7.23%)

The hand-off stops at the schedule view, which needs a passing schedule check. Every
other view was written, and the models match flat timing (``PASS every model matches
flat timing``), with no arc from a reset pin.

The layout
----------

.. image:: r033_routed.png
   :width: 600

Release 1.4's routed layout (``make picture``). The function grew from 32,671 to 34,113
cells after synthesis (the free list alone holds 64 flops); the share of each mend was not
measured. Utilization at the start of placement is 54.1%.

CI: ``.ci/run`` on a clean clone of commit c63791c with an empty HOME, alone on the
machine, passed in 555 s (``ci: 13 passed, 0 failed``); its sign-off step there took the
release's pending row of that commit.

Not run: the whole ``make signoff`` as one command, a release sign-off from a fresh clone,
and the grade's hand-off.
