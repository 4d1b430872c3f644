r017: release 1.1 with the stepped acknowledgement, and release 1.0 again
========================================================================

Run r017 is ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in a
fresh clone of commit 9e251ce with an empty build folder, on a machine whose build cache
started empty. ``make signoff`` built release 1.0's database from the RTL, then the ECO
of release 1.1 on it, ran the sign-off on both configurations (``ospi`` and
``ospi_eco``, sign-off 1.6d) and the project's own checks on both databases. It ran from
12:19 to 14:11, with a CI run of the same commit beside it for its first 34 minutes;
``make handoff`` took two minutes. The power report was then written from this run
(``make power-report RUN=r017``) and ``make handoff`` was run again in the clone to take
it. Nothing else in the clone was changed. The run was made without ``--release``,
because both configurations have a pending row.

An earlier start of the same command in a clone of commit 6d36fb6 was cut off by a
machine restart during release 1.0's sign-off, with every group run until then passing;
it left no record.

.. image:: r017_routed.png
   :width: 400

The picture is release 1.1's routed database (``build/eco/flow/final.def``), drawn with
``flow/picture.tcl`` at a width of 600; ``make eco-picture``, added after the run, draws
the same file byte for byte from the run's build.

Release 1.0 (``ospi``)
----------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed, 1652 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi (not signed off): 26 passed; open: mutants; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record

Setup slack +104.4 ps, hold slack +8.6 ps, 32,658 cells after synthesis, as in runs r011
and r015. The mutant survivors are again 3, 11, 23, 24 and 27 (control: 16 of 20
caught), so the pending row stays a 'tool:' row: the check's own proof of mutant 11,
which ``make proofs`` proves equivalent, is still cut off at 20 s.

Own checks on release 1.0's database: schedule (insertion 265.5 ps, skew 35.6 ps, every
group within 20 ps of its intent), gating (18 gates), floorplan and scan (longest chain
425, +3.6%), four-state run, SLVT 4.53% and hold buffers 2.24%, scan shift, refill-gate
proof, the Gray proofs of seven counts and the idle ratio (7.22% of full load) pass. Two
own checks fail on this RTL, as they must, and stay listed misses of release 1.0:

.. code-block:: text

   gray ack: design: Output 0 of miter "design" was asserted in frame 100.
   gray ack: FAIL, the acknowledgement changes two bits in one edge
   flash_reset,link_cancel FAIL   2.75 s
   invalidate,walk_end FAIL   3.18 s
   monitors: FAIL, logs in build/monitors/logs

Both monitor failures are the acknowledgement's Gray count (``ack_gray changed in 2 bits
at the edge of 157329.4 ns, 0000 to 0011`` and ``... 42689.4 ns, 1010 to 1001``).

Release 1.1 (``ospi_eco``)
--------------------------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        6 of 6 items passed
   PASS  goals        9 of 9 items passed
   OPEN  mutants      1 of 2 items passed, 1876 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi_eco (not signed off): 27 passed; open: mutants; not applicable: lock,
   antenna, rebuilt, levels, faults, record

The mutant survivors over all modules are 4, 11, 23, 24 and 27 (control: 16 of 20).
Mutant 3 of this draw, the completion pointer's clear value that survived on release
1.0, is proved equivalent by the check on the patched RTL. Mutants 4 and 11 are
equivalent (4 proved by the check on release 1.0's RTL, 11 by ``make proofs``), and the
check's proofs of both are cut off at 20 s on the patched RTL.

Mutant 24 (bit 2 of ``epoch + 4'd1`` stuck at 1 on a cancel) was made by hand in a copy
of release 1.1's RTL and run with ``make monitors`` on release 1.1's bench: 10 of the 12
entries fail, each on the epoch's Gray count (``u_link.u_fetch.epoch_gray changed in 3
bits at the edge of 1118.4 ns, 0000 to 0111``); contention and fullload pass. The
sign-off's bench runs without the monitors, so the mutant still survives there.

Line and branch coverage pass, power at full load is 59.4 mW at TT (an estimate, most of
it in the macros), static IR drop passes.

Own checks on release 1.1's database, all passing: schedule (insertion 265.5 ps, skew
35.5 ps, worst group 8.1 ps from its intent), gating (18 gates), floorplan and scan (16
chains, APB 275 and flash 432, longest +5.1% on the mean), four-state run, SLVT 4.56% and
hold buffers 2.23%, scan shift through every chain, refill-gate proof, the Gray proofs
of seven counts, the acknowledgement's Gray proof, the bench with its internal monitors
and the idle ratio:

.. code-block:: text

   gray ack: design: Property proved.  Time =     0.65 sec
   gray ack: binary: Output 0 of miter "binary" was asserted in frame 92.
   gray ack: PASS
   monitors: PASS
   idle power: PASS, idle is 7.22% of full load, at most 15%

ECO figures against their goals (the goals of the enlarged patch, set before its first
ECO run, run r016):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - r015 (chip select only)
     - r017
   * - Cells added
     - 574
     - 482
     - 508
   * - Cells removed
     - 326
     - 255
     - 295
   * - Cells resized
     - 46
     - 0
     - 1
   * - Start cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 1,728
     - 1,230
     - 1,306
   * - Setup / hold slack
     -
     - +104.4 / +4.9 ps
     - +104.4 / +4.8 ps

32,671 cells after synthesis of the patched RTL; standard-cell area 5,482.8 um2.

Hand-off
--------

The second ``make handoff`` ended:

.. code-block:: text

   PASS every view of ospi
   func SS     2178 arcs compared, largest difference -1.84 ps (scan_in[1] setup rise), 0 faults
   func TT     2178 arcs compared, largest difference -1.86 ps (scan_in[1] setup rise), 0 faults
   func FF     2178 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults
   shift SS    1802 arcs compared, largest difference -1.85 ps (scan_in[1] setup rise), 0 faults
   shift FF    1802 arcs compared, largest difference -1.86 ps (scan_in[1] setup fall), 0 faults

Each Liberty model is written in a session with one corner loaded, from the mode's
constraints without their driving cells.

Lock
----

The clone had no copy of the locked limits beside it, so its lock check had nothing to
compare (N/A). ``signoff run ... --only lock`` passed for both configurations in the
working copy of the same files, after the run.

Exit criteria
-------------

Both configurations pass every sign-off group but the mutant score, which stays open with
a 'tool:' reason. Every own check passes on release 1.1's database; on release 1.0's the
acknowledgement's proof and the internal monitors fail, the fault that release 1.1 mends.
Neither release is signed off.
