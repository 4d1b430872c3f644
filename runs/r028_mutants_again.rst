r028: the mutant check again, alone on the machine
==================================================

Run r028 is the sign-off's mutant check of release 1.1 and of the 900 MHz grade, each
alone on the machine in the working copy at commit 31b52ea (sign-off command 1.6d), one
after the other: ``signoff run signoff/ospi_eco.toml --only mutants`` from 00:48 to 01:00,
then ``signoff run signoff/ospi_900.toml --only mutants`` from 01:06 to 01:20. Both
configurations keep release 1.1's patched RTL and bench, so the check draws the same
mutants in both, and only the grade's bench period differs (1.111 against 1.25 ns).
During the first, the Gray-spread timing script was run six times on copies of run r027's
databases, each for about 4 s on 4 threads; nothing else ran during the second.

Results
-------

.. code-block:: text

   ospi_eco (release 1.1)
   PASS  mutants      2 of 2 items passed, 698 s
           note: nothing fails under the pending row ospi_eco:mutants:all in signoff 1.6d:
           remove the row if its fault is mended

   ospi_900 (the 900 MHz grade)
   OPEN  mutants      1 of 2 items passed, 808 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

==========  ===========================  ===========================
Mutant      ospi_eco                     ospi_900
==========  ===========================  ===========================
3           proved equivalent            proved equivalent
4           proved equivalent            survived (proof cut off)
11          survived                     survived
23, 24, 27  survived                     survived
all         26 of 30 (86.7%), pass       25 of 30 (83.3%), open
control     16 of 20 (80%), pass         16 of 20 (80%), pass
==========  ===========================  ===========================

Mutant 4 (``flash_rst`` held off the link acknowledge) is the same mutant of the same RTL
in both configurations, and its proof runs under ``prlimit --cpu=20``. It finished in the
first run and not in the second, with the machine as quiet in the second as in the first.
Whether the proof of mutant 4 finishes is therefore not settled by running alone: on
this machine it finished once (here) and was cut off in runs r017, r019, r020 and r027
and in the grade's run here; on another machine of the same kind it finished alone.

Third run: the grade on four cores
----------------------------------

After run r029 had shown release 1.1's check passing on four cores where it failed on
every core, the grade's check was run once more in the same working copy, alone, with
``signoff run signoff/ospi_900.toml --only mutants -j 4`` from 04:42 to 05:03 (commit
b67804e, whose design inputs are those of 31b52ea):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1222 s
           note: all: set aside by rule, without proof, and redrawn: 4. Each changes
           only a RAM's idle pins, unused reads or order of words, or scan mode
           note: nothing fails under the pending row ospi_900:mutants:all in signoff
           1.6d: remove the row if its fault is mended

26 of 30 over all modules (86.7%) and 16 of 20 in control (80%). The check's first
proof of mutant 4 ended ("Property proved", 12.3 s) and its stricter one was cut off
(its log ends at 6.5 s), so the check set mutant 4 aside by its rule rather than as
proved, and the mutant drawn in its place was caught. Mutant 3 was proved; 11, 23, 24
and 27 survived, as in release 1.1. ``ospi_900:mutants:all`` is therefore removed from
``signoff/pending``, and ``make signoff`` runs the sign-off of release 1.1 and of the
grade on four cores. No whole sign-off of the grade has run with ``--release`` since, so
release 1.2 is not signed off.

What followed the first two runs
--------------------------------

- ``ospi_eco:mutants:all`` is removed from ``signoff/pending``, since this run shows
  nothing under it, and release 1.1's sign-off is run again from a fresh clone with
  ``--release`` (run r029). If its mutant check stops short there, the row comes back with
  every run's result.
- ``ospi_900:mutants:all`` stayed, with this run's result added, until the third run.
- ``ospi:mutants:all`` (release 1.0) was not run again here; release 1.0's RTL draws
  other mutants, and its survivors stay as recorded.
