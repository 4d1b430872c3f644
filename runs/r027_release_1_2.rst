r027: release 1.2 from a fresh clone
=====================================

Run r027 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 703b51b
with an empty build folder, alone on the machine from 21:42 until the end of release
1.1's sign-off at 23:22, and again for the grade's sign-off from 23:47 to 00:22. It builds release 1.0, release 1.1's ECO and the 900 MHz grade,
and runs the three configurations with their own checks, one after another. Its three
databases are byte for byte those of runs r020 (releases 1.0 and 1.1) and r026 (the
grade). A layout picture of run r026 was drawn in the run's first minute, while release
1.0 was in synthesis.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ospi_eco (not signed off): 28 passed; open: mutants; not applicable:
   antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ospi_900 (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The mutant check gave 25 of 30 over all modules in each release, and control passed
(16 of 20). Release 1.0's survivors were 3, 11, 23, 24 and 27, with mutant 4 set aside by
the check's rule this time, where run r020 proved it; release 1.1's were 4, 11, 23, 24 and
27, with mutant 3 proved, as in run r020. The grade's were those of release 1.1, 4, 11, 23, 24 and 27 with mutant 3 proved, at
25 of 30, with its bench at 1.111 ns.

Own checks
----------

Every own check of release 1.0 and release 1.1 gave run r020's result: release 1.1's
pass, and release 1.0's acknowledgement proof and monitors fail as its listed misses.

From 23:23, while release 1.1's own checks ran and before the grade's sign-off began, the
grade's own checks were run by hand on run r026's database, which is the same as this
run's grade database. The idle-ratio check failed to start there: its power analysis runs
in a folder of its own, where the grade's settings file, given by a relative path, could
not be read. Commit 3a1838c resolves that path from the project's root, and the check then
passed on the same database. This run was stopped once the grade's sign-off had ended, before
its own copy of the grade's checks and the grade's hand-off, which would have repeated
them on the same database at commit 703b51b with the idle-ratio fault. The power report
(``doc/power_900.rst``) was then written from those checks and this run's sign-off, and
the hand-off views were built by ``make grade-handoff`` in the working copy at commit
3a1838c, whose rebuilt grade database is again byte for byte this run's:

.. code-block:: text

   PASS every view of ospi
   func SS     2178 arcs compared, largest difference -1.88 ps (scan_in[1] setup fall), 0 faults
   shift FF    1802 arcs compared, largest difference -1.89 ps (scan_in[1] setup fall), 0 faults

The hand-off constraints state core_clk at 1.111 ns and the one-cycle bounds at
1,111 ps.

==========================================  =========================================
Own check on the grade's database           Result
==========================================  =========================================
Schedule (insertion, skew, 11 groups)       pass, 231.2 to 291.3 ps, skew 60.1 ps, worst offset 19.6 ps
Gating, 18 gates                            pass, 205.9 ps setup at SS, 59.6 ps hold at FF
Floorplan, scan and release 1.1's abstract  pass, 618 of 618 pins, longest chain +4.3%
Abstract with two pins swapped              rejected, as it must be
Four-state run                              pass, 15 control outputs known
Cell shares                                 SLVT 5.38%, hold buffers 2.49%
Scan shift, 16 chains                       pass (13 of 419, 428, 429, 275 flops)
Refill-gate and Gray proofs                 pass, the acknowledgement at 900 against 200 MHz
Bench with internal monitors, 1.111 ns      pass, 12 of 12 runs
Idle ratio at 900 MHz                       7.49% of full load (0.667 of 8.906 mW)
==========================================  =========================================

Sign-off figures of the grade
-----------------------------

=====================================  ======================  =========================
Figure                                 Release 1.1 (r020)      Release 1.2 (r027)
=====================================  ======================  =========================
core_clk period                        1.25 ns                 1.111 ns
Setup slack, func SS                   +104.4 ps               +8.0 ps
Setup slack, shift SS                  +291.6 ps               +253.9 ps
Hold slack, worst (FF)                 +4.8 ps                 +13.8 ps
Cells after synthesis                  32,671                  33,500
Standard-cell area                     5,482.8 um2             5,585.3 um2
Power at full load, TT                 59.4 mW (51.6 macros)   66.5 mW (57.8 macros)
Static IR drop                         1.02% (7.12 mV)         1.12% (7.86 mV)
Die area                               35,315 um2              35,315 um2
=====================================  ======================  =========================

Power and IR drop rest on the macros' typical-only views and are estimates. The worst
setup paths are the AHB address inputs into the ports' lead-hold registers, as in run
r026.

Exit criteria
-------------

Sign-off does not pass in any configuration: each is open on the mutant score alone. The
grade's schedule table shows every intended and achieved offset within 20 ps (the
command FIFO's write group 19.6 ps off), and its hold-buffer share (2.49%) and idle ratio
(7.49%) are within target. Release 1.2 is not signed off.
