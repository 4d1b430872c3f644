r031: release 1.3, spare cells on release 1.1's routed database
===============================================================

Run r031 is the first build of release 1.3 in a working copy whose build folder held run
r030's release 1.0 and release 1.1 databases (copied, byte for byte), at commits 4acb544
to da5906b. It was started after run r030's sign-off runs had ended, and its stage ran
beside run r030's own checks and hand-offs, which have no time limit on their verdicts.

1. ``make spare-gds`` (47 s): the plan from release 1.1's routed DEF, the spare stage and
   release 1.1's final and GDS stages in ``build/spare/flow``.
2. ``signoff run signoff/ospi_spare.toml --record -j 4`` from 17:14 to 18:10, alone on
   the machine but for run r030's hand-offs in its first 12 minutes.
3. ``make spare-checks`` twice (the first failed, below), ``make power-report
   POWER_FROM=1.3 RUN=r031`` and ``make spare-handoff``.

The plan and the stage
----------------------

.. code-block:: text

   spare plan: 75 groups, 1125 cells, 115.911 um2, 2.12% of 5479.689 um2; fill removed 1371;
   planned reach 14.74 um to a register, 14.34 um to a NAND2
   spare: cells added 1125, fill removed 1371, tie nets 75, start cells moved 0
   route: 0 violations left

The plan gave 50 tiles with registers one group each, and 25 more by weight. The
farthest cell of any group lies 6.9 um from its group's point (group 43, in the narrow
column beside the prefetch macro); most groups lie within 3 um. The detailed route of
the tie nets took 2 s.

.. image:: r031_spare_map.png
   :width: 600

Spares in red, their registers in yellow, macros in blue, function cells in grey, the
12 by 8 tile grid in dark green (``make spare-picture``).

Sign-off
--------

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 113 s
           note: clock_tree: frozen.except allows 75 changes
           note: netlist: frozen.except allows 1050 changes
   PASS  mutants      2 of 2 items passed, 3381 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ospi_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

The frozen check found no change to ports, pins, pin order, outline, placement, clock
tree or the function's netlist. Its figures: cells added 1,050 (the 75 tie-high cells,
whose output is open, are on no net and outside its count), removed 0, resized 0, moved
0, nets rerouted 202 (75 tie nets and 127 neighbours). The first goals, set from the plan
before the stage ran, allowed 1,371 removed cells for the fill; the check does not count
fill, so the goal was set to 0 before the sign-off run. The mutant check caught 27 of 30
(survivors 23, 24 and 27), as release 1.1's did in run r030. The 19 figures that
``--record`` wrote to ``runs/signoff.csv`` were copied into the repository from the
run's report, since the working copy was reset to the committed state after the run.

==============================  ===================  ===================
Figure                          Release 1.1 (r030)   Release 1.3 (r031)
==============================  ===================  ===================
Setup slack, sign-off           +104.4 ps            +104.3 ps
Hold slack, sign-off            +4.777 ps            +4.776 ps
Power at full load, TT          59.435 mW            59.436 mW
Standard-cell leakage, TT       1.3302 mW            1.3303 mW
Spare leakage, switching        none                 0.105 uW, 0
Cell area (sign-off)            5,482.8 um2          5,598.7 um2
Wire length                     362,770 um           363,414 um
Idle ratio                      7.22%                7.22%
SLVT share, hold buffers        4.56%, 2.23%         4.56%, 2.23% (with spares 4.43%, 2.18%)
==============================  ===================  ===================

Leakage is the sum over the sign-off power run's instance table at TT; the spares show
leakage and no internal or switching power.

Own checks
----------

The first ``make spare-checks`` failed the floorplan and scan check on scan coverage:
its 75 spare flops are scan flops on no chain, which the check had not been told to set
apart. The check now sets flops with the prefix ``spare_`` apart and fails a chain that
holds one (``tests/cases/floorplan_spare_on_chain.sed`` shows it failing). The second run
passed every own check: schedule (every group within 20 ps of its intent, worst 8.1 ps),
gating (18 gates), Gray spread (16 counts and corners), floorplan and scan (75 spare
flops set apart, none on a chain, 6,579 scan flops chained, chains unchanged against
release 1.1's list), four-state run, cell shares, scan shift through all 16 chains, the
refill-gate and Gray proofs, the acknowledgement's whole-link proof, the bench's
internal monitors, the idle ratio and the spare check with its six spoilt layouts:

.. code-block:: text

   reach to a spare register: apb_clk registers 9.94 um
   reach to a spare register: core_clk registers 14.74 um
   reach to a spare register: flash_clk registers 14.26 um
   reach to a spare NAND2: apb_clk registers 9.15 um
   reach to a spare NAND2: core_clk registers 14.34 um
   reach to a spare NAND2: flash_clk registers 13.23 um
   spare registers within 37.5 um of u_config.u_regs: 11
   spare registers within 37.5 um of u_link.u_engine: 28
   spare registers within 37.5 um of u_link.u_fetch: 46
   spare registers within 37.5 um of u_link.u_trackers: 37
   spare registers within 37.5 um of u_cache.g_port: 67
   spare check: PASS

Hand-off
--------

``make spare-handoff`` passed: every view of ``ospi`` present, every timing model within
1.86 ps of flat timing, and ``spare_map.txt`` beside the views.

Not done
--------

Release 1.3 is not released. Its release run, ``make signoff`` with the four
configurations from a fresh clone, ``SIGNOFF_SPARE_FLAGS=--release`` among the flags,
and the hand-offs, has not been run; the sign-off above is a working-copy run with
``--record``. No timed trial fix has used a spare.
