r019: release 1.1 from the last code commit
===========================================

Run r019 repeats run r017 on commit 9d26490, the last commit that changes code: after
run r017 came CI's split into two parallel parts, ``make eco-picture``, and release 1.1's
stricter acknowledgement monitor (run r018), besides records and documents. It is
``make signoff SIGNOFF_FLAGS=--record`` followed by ``make handoff``, in a fresh clone
with an empty build folder, from 15:09 to 16:56, with a CI run of the same commit beside
it for its first 36 minutes. The power report was then written from this run (``make
power-report RUN=r019``), ``make handoff`` was run again to take it, and ``make
eco-picture`` drew the picture. Run r017's record gives the figures in full; every one
repeats here, and only what was read again is quoted.

.. image:: r019_routed.png
   :width: 400

The picture is byte for byte the same file as run r017's.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1647 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi (not signed off): 26 passed; open: mutants; not applicable: lock,
   frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1894 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN ospi_eco (not signed off): 27 passed; open: mutants; not applicable: lock,
   antenna, rebuilt, levels, faults, record

Survivors over all modules: release 1.0 3, 11, 23, 24 and 27 (4 proved equivalent);
release 1.1 4, 11, 23, 24 and 27 (3 proved equivalent). Control: 16 of 20 in both. The
sign-off's figures equal run r017's (``runs/signoff.csv`` did not change): setup slack
+104.4 ps in both, hold slack +8.6 ps (1.0) and +4.8 ps (1.1), 32,658 and 32,671 cells
after synthesis, cells added 508, removed 295, resized 1, moved 0, nets rerouted 1,306.

Own checks on release 1.1's database all pass (schedule, gating, floorplan and scan,
four-state run, SLVT 4.56% and hold buffers 2.23%, scan shift, proofs with the
acknowledgement's, the internal monitors with the stricter acknowledgement watch, idle
ratio 7.22%). On release 1.0's they pass but for the listed misses:

.. code-block:: text

   gray ack: FAIL, the acknowledgement changes two bits in one edge
   flash_reset,link_cancel FAIL   2.68 s
   invalidate,walk_end FAIL   3.60 s
   monitors: FAIL, logs in build/monitors/logs

The second hand-off ended ``PASS every view of ospi``, with 2,178 arcs in each functional
model and 1,802 in each shift model, the largest difference from flat timing -1.86 ps,
and 0 faults.

``signoff run ... --only lock`` passed for both configurations in the working copy of
the same files.

Exit criteria
-------------

As run r017: both configurations pass every sign-off group but the mutant score, every
own check passes on release 1.1's database, and neither release is signed off.
