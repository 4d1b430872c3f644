r012: the mutant check alone at patience 10 and 30
==================================================

Release 1.0 (run r011) ended with one item open: the mutant check caught 25 of 30 mutants
over all modules, where 26 are needed. Mutant 11 (the refill clock gate's enable stuck at
1) is proved equivalent by ``make proofs``, but the check's own proof of it stayed
undecided, and an undecided mutant counts as a survivor. If that proof decided, the check
would replace mutant 11 with a new draw, which could be caught.

Run r012 ran ``signoff run ... --only mutants`` on the release RTL and bench, each in its
own output folder, with a copy of the sign-off configuration that differs only by
``patience``: 10 (on the release RTL and bench of commit ed867ac), then 30 (in a fresh
clone of commit 0e96c96, whose RTL and bench are the same, since the working tree then
held an unfinished bench change). Patience only raises time-outs, so
neither copy weakens the check.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Patience
     - Run time
     - All modules
     - Mutant 11
   * - 3 (run r011's attempt)
     - 423 s
     - 25 of 30, 83.3%
     - survived; ``proofs/proof11.log`` empty, limit ``prlimit --cpu=20``
   * - 10
     - 601 s
     - 25 of 30, 83.3%
     - survived; ``proofs/proof11.log`` empty, limit ``prlimit --cpu=20``
   * - 30
     - 568 s
     - 25 of 30, 83.3%
     - survived; ``proofs/proof11.log`` empty, limit ``prlimit --cpu=20``

The control-logic draw caught 16 of 20 (80%, passes) in every run, and the five
survivors over all modules were the same each time: 3, 11, 23, 24 and 27.

What the runs show: the check proves a mutant equivalent with ABC (``dprove`` after
``&scorr``) under a CPU limit of 20 seconds, written into each proof's command line
(``proofs/proofN.log.cmd``). That limit was 20 s at patience 3, 10 and 30 alike, and the
proof of mutant 11 was cut off each time before ABC printed anything. The sign-off's help
says that patience multiplies every tool's time-out; for this proof it did not. The
project's own proof of the same change (``tests/proofs/refill_gate.sh``, property-directed
reachability on a miter of the refill unit) proves it in about 7 s and refutes a miter
with a wrong enable.

No patience setting is kept in the sign-off configuration, since none made a difference.
The item stays open in ``signoff/pending``, with a reason that starts with ``tool:``: what
keeps the score under the bar is the check's undecided proof of a mutant that ``make
proofs`` shows equivalent, and the replacement that the check would draw in its place is
unknown, so it is not known whether the score would then reach 26.
