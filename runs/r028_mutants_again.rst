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

What follows
------------

- ``ospi_eco:mutants:all`` is removed from ``signoff/pending``, since this run shows
  nothing under it, and release 1.1's sign-off is run again from a fresh clone with
  ``--release`` (run r029). If its mutant check stops short there, the row comes back with
  every run's result.
- ``ospi_900:mutants:all`` stays, with this run's result added.
- ``ospi:mutants:all`` (release 1.0) was not run again here; release 1.0's RTL draws
  other mutants, and its survivors stay as recorded.
