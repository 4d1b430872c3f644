r029: release 1.1 signed off
============================

Run r029 is release 1.1's sign-off from a fresh clone of commit b67804e with an empty
build folder, alone on the machine (sign-off command 1.6d). The commit has no pending
row for release 1.1, since run r028 showed nothing under it.

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS=--release`` from 01:24. It
   built release 1.0, release 1.1's ECO and the 900 MHz grade, ran release 1.0's
   sign-off and own checks, release 1.1's sign-off with ``--release`` at the command's
   default of every core, and every own check on release 1.1's database. It was stopped
   at 03:02, as the grade's sign-off began: release 1.2 stands as run r027 left it, and
   at that commit the grade kept its mutant row, so its sign-off could not have changed
   its verdict. The grade's own checks were not run again.
2. ``signoff run signoff/ospi_eco.toml --release -j 4`` in the same clone and build, from
   03:02 to 04:41.
3. ``make handoff`` in the same clone.

The netlists, DEFs and SPEFs of releases 1.0 and 1.1 are byte for byte run r027's, and
the GDS files differ from r027's only in their date records.

Verdicts
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1429 s
   SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   step 1, every core:
   FAIL  mutants      1 of 2 items passed, 1873 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL ospi_eco (not signed off): 29 passed; failed: mutants; not applicable:
   antenna, rebuilt, levels, faults

   step 2, four cores:
   PASS  mutants      2 of 2 items passed, 5940 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ospi_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

**Release 1.1 is signed off** by step 2: ``SIGNOFF PASS`` with ``--release``, every
check of the configuration passing in functional and scan shift modes, and nothing
pending. Step 1 ran the same check on the same database and failed it; both verdicts
stand in this record.

What differed between the two steps is the proof of mutant 4 (``flash_rst`` held off the
link acknowledge), which the check runs under ``prlimit --cpu=16``. Its log shows the
same steps in each run, each slower the more the machine's cores were shared: in run
r028's mutant run of release 1.1 and in step 2 the proof ended ("Property proved") at
9.6 and 10.7 s; in step 1, in runs r020 and r027 and in run r028's grade run it had
reached the same fifth step only at 6.2 to 7.8 s, where the proved runs were at 4.4 and
5.1 s, and its log ends there with no verdict. With every core in use, the sign-off's own parallel simulations slow each core
enough that the proof of this equivalent mutant runs out of its fixed CPU time. A release
of release 1.1 or of the grade therefore runs its sign-off with ``-j 4``.

==========  ======================  ======================  ======================
Mutant      r020, r027, r029 step 1  r028 (alone, mutants)   r029 step 2 (-j 4)
==========  ======================  ======================  ======================
3           proved equivalent       proved equivalent       proved equivalent
4           survived (cut off)      proved equivalent       proved equivalent
11          survived                survived                survived
23, 24, 27  survived                survived                survived
all         25 of 30 (83.3%)        26 of 30 (86.7%)        26 of 30 (86.7%)
control     16 of 20 (80%)          16 of 20 (80%)          16 of 20 (80%)
==========  ======================  ======================  ======================

The four survivors keep their classes (the sign-off configuration's mutant rows of
earlier runs, and the design review's C-6): 11 equivalent, proved by ``make proofs``;
27 redundant under a design rule; 24 a broken Gray step of the epoch, covered by the Gray
proof and ``make monitors``; 23 a pause whose timing the specification leaves free.

Release 1.0 stays open on its mutant score (25 of 30; survivors 3, 11, 23, 24 and 27,
with mutant 4 proved) and is not signed off; it is superseded by release 1.1.

Own checks and hand-off
-----------------------

Every own check passed on release 1.1's database in step 1, with run r020's figures:
schedule (11 groups, worst 8.1 ps off, insertion 265.5 ps, skew 35.5 ps), gating (18
gates, 321.4 ps setup at SS, 67.2 ps hold at FF), the new Gray-spread check (16 counts
and corners, widest spread 133.3 ps against 1,250 ps), floorplan and scan, four-state
run (15 control outputs known), SLVT 4.56% and hold buffers 2.23%, scan shift through
16 chains, the refill-gate proof, the Gray proofs with the acknowledgement's, the bench
with internal monitors, and the idle ratio (7.22% of full load). Release 1.0's own
checks gave run r020's results, with its acknowledgement proof and its monitors failing
as its listed misses, and its Gray spread passing (widest 132.8 ps).

``make handoff`` built release 1.1's views from the same database:

.. code-block:: text

   PASS every view of ospi
   func SS     2178 arcs compared, largest difference -1.84 ps (scan_in[1] setup rise), 0 faults
   func TT     2178 arcs compared, largest difference -1.86 ps (scan_in[1] setup rise), 0 faults
   func FF     2178 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults
   shift SS    1802 arcs compared, largest difference -1.85 ps (scan_in[1] setup rise), 0 faults
   shift FF    1802 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults

Each Liberty view is written in a session of its own corner and mode, from constraints
without driving cells. The layout is run r019's, whose picture (``r019_routed.png``) the
README shows.

Sign-off figures of release 1.1, equal to the record: setup slack +104.4 ps (func, SS),
hold slack +4.8 ps (func, FF), IR drop 1.02%, power 59.4 mW at TT (the last two are
estimates on the macros' typical-only views).

Exit criteria
-------------

- Sign-off passes in both modes: ``SIGNOFF PASS ospi_eco`` (step 2).
- The schedule table shows every intended and achieved offset within 20 ps (worst
  8.1 ps off, the trackers' group, 11.9 ps to spare).
- The hold-buffer share (2.23%, under 8%) and the idle ratio (7.22% of full load, at
  most 15%) are within target.

Release 1.1 meets all three.
