r020: release 1.1 alone on the machine
=======================================

Run r020 is release 1.1's sign-off from a fresh clone of commit 8ac58c3 with an empty
build folder, with nothing else running on the machine. The commit holds the lock as it
now stands (the 900 MHz grade's limits included), the ECO configuration's own sign-off
flags, and a pending list without release 1.1's mutant row, since a release run may have
nothing open. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS="--record
--release"`` ran from 18:34 to 19:43, then ``make handoff`` to 19:46. The ECO
configuration's sign-off stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so ``signoff run signoff/ospi_eco.toml --release`` was run alone in the same clone and
build from 19:46 to 20:24. Everything else of ``make signoff`` ran as written: release
1.0's sign-off, its own checks, and every own check on release 1.1's database. The
Makefile now says that a release takes ``--release`` alone.

Verdicts
--------

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1575 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   FAIL  mutants      1 of 2 items passed, 2109 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ospi_eco (not signed off): 29 passed; failed: mutants; not applicable:
   antenna, rebuilt, levels, faults

The lock check compared the clone with the locked files beside it and passed in both
configurations (3 of 3 items). Release 1.1 fails only the mutant score, with the same
survivors as runs r017 and r019: 4, 11, 23, 24 and 27, and mutant 3 proved equivalent.
Control stays at 16 of 20. Release 1.0 keeps survivors 3, 11, 23, 24 and 27, with
mutant 4 proved. Mutant 4's proof on the patched RTL runs under ``prlimit --cpu=20`` and
its log is empty, as in runs r017 and r019.

A sign-off of commit ad94665 run alone on another machine of the same kind proved mutants
3 and 4 equivalent on the patched RTL and caught 26 of 30 (86.7%), so the mutant check
passed there, with the check taking 1,289 s against 2,109 s here. The check's proof
limit is CPU time, and the same proof finished on one machine and not on the other,
both without other work; the sign-off's own parallel runs kept the load average near 9
here. The mutant score of release 1.1 therefore depends on the machine that runs the
check as well as on its load, and on this machine it stops short even alone. The pending
row ``ospi_eco:mutants:all`` is back, with both results.

Own checks and hand-off
-----------------------

Every own check passes on release 1.1's database, with the figures of run r019:
schedule (11 groups), gating (18 gates, worst 321.4 ps setup at SS and 67.2 ps hold at
FF), floorplan and scan, four-state run, cell shares, scan shift, the refill-gate proof,
the Gray proofs with the acknowledgement's, the internal monitors, and the idle ratio
(7.22% of full load). Release 1.0's listed misses stay: its acknowledgement proof and
its monitors fail. ``make handoff`` ended ``PASS every view of ospi``, with a largest
difference from flat timing of -1.86 ps and 0 faults in each of the five models.

Sign-off figures of release 1.1: setup slack +104.4 ps (func, SS), hold slack +4.8 ps
(func, FF), IR drop 1.02% (7.12 mV), power 59.4 mW at TT with 51.6 mW in the macros
(estimates), equal to the record.

Exit criteria
-------------

Sign-off does not pass for release 1.1 (the mutant score) nor release 1.0. The schedule
table shows every offset within 20 ps, and the hold-buffer share (2.23%) and idle ratio
(7.22%) are within target. Release 1.1 is not signed off.
