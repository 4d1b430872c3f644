r030: release 1.2 signed off
============================

Run r030 is the release run of every configuration from a fresh clone of commit 150303c
with an empty build folder, alone on the machine (sign-off command 1.6d, 15 cores). The
machine was new to the project: nothing was built on it before, so every result was made
from committed files.

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS=--release
   SIGNOFF_GRADE_FLAGS=--release``, from 14:31 to 17:18. It built release 1.0, release
   1.1's ECO and the 900 MHz grade (7 minutes for the three layouts), ran release 1.0's
   sign-off on every core and its own checks, then release 1.1's and the grade's
   sign-off with ``--release`` on four cores, each followed by its own checks. Make
   ended with an error, from release 1.0's two listed misses only.
2. ``make handoff grade-handoff`` in the same clone, from 17:18 to 17:26.

Release 1.1's and the grade's sign-off took 64 and 61 minutes on four cores; release
1.0's took 14 minutes on every core.

Verdicts
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 814 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   PASS  mutants      2 of 2 items passed, 3817 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ospi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 3623 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ospi_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults

**Release 1.2 is signed off** by this run: ``SIGNOFF PASS ospi_900`` with ``--release``,
nothing pending, and every own check passing on its database. **Release 1.1 passes
again** with ``--release`` (it was signed off by run r029). **Release 1.0 stays open** on
its mutant score and is not signed off.

==========  ======================  ======================  ======================
Mutant      ospi (release 1.0)      ospi_eco (1.1, -j 4)    ospi_900 (1.2, -j 4)
==========  ======================  ======================  ======================
3           survived                proved equivalent       proved equivalent
4           proved equivalent       proved equivalent       proved equivalent
11          survived (cut off)      proved equivalent       survived (cut off)
23, 24, 27  survived                survived                survived
all         25 of 30 (83.3%)        27 of 30 (90.0%)        26 of 30 (86.7%)
control     16 of 20 (80%)          passes                  passes
==========  ======================  ======================  ======================

Release 1.0's row ``ospi:mutants:all`` stays in ``signoff/pending`` with this run's
result beside the earlier ones: mutant 11's proof was cut off again, where one further
whole run from a fresh clone of 61526c9 with the same command had seen it finish (26 of
30). The score of the mutant check depends on the machine and its load through the
check's fixed CPU-time limit on the proofs of equivalent mutants; on four cores, release
1.1 and the grade both pass.

Exit criteria
-------------

==============================  =================  =================  =================
Criterion                       Release 1.0        Release 1.1        Release 1.2
==============================  =================  =================  =================
Sign-off with nothing open      no (mutants)       PASS               PASS
Schedule offsets within 20 ps   worst 8.1 ps       worst 8.1 ps       worst 19.6 ps
Hold buffers under 8%           2.24%              2.23%              2.49%
Idle ratio at most 15%          7.22%              7.22%              7.49%
Own checks                      two listed misses  all pass           all pass
==============================  =================  =================  =================

The grade's figures are run r027's: setup +8.0 ps and hold +13.8 ps (sign-off,
extracted, both modes, SS/TT/FF), insertion 291.3 ps and skew 60.1 ps among unscheduled
core_clk flops, SLVT 5.38% of cells, IR drop 1.12% (estimate), power 66.5 mW at full
load, 33,500 cells after synthesis. The command FIFO's write group sits 19.6 ps from its
intent (0.4 ps inside).

Own checks
----------

On each database: schedule (insertion, skew, every group's offset and balance), the
gating check (18 gates at SS and FF), Gray spread (16 counts and corners), the
floorplan and scan check, the four-state run (15 control outputs known), the cell shares,
the scan shift, the refill-gate proof, the Gray proofs, the acknowledgement's whole-link
proof, the bench's internal monitors and the idle ratio. On release 1.1's and the grade's
databases every one passed; the grade's reference check rejected the abstract with two
pins swapped, as it must, and its log now says so:

.. code-block:: text

   reference_swap: bad input rejected as expected: fail reference pin places: 616 of 618
   on the reference's layer and shape, not ahb_d_haddr[1], ahb_d_haddr[0]

On release 1.0's database two fail, as listed for that release: ``gray ack: FAIL, the
acknowledgement changes two bits in one edge`` and ``monitors: FAIL``
(``flash_reset,link_cancel`` and ``invalidate,walk_end``).

Hand-off
--------

Both hand-offs passed: every view of ``ospi`` present and naming every port, and every
timing model within 1.86 ps (release 1.1) and 1.89 ps (the grade) of flat timing
(``PASS every model matches flat timing``). The grade's routed layout:

.. image:: r030_grade_routed.png
   :width: 600
