r036: make signoff with each own check judged against signoff/pending
=====================================================================

Run r036 runs ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
0f36422 with ``build/`` empty, from 09:36 to 12:04 (148 minutes, sharing the machine for
its first 70 minutes with a fresh clone of ec99c6a running ``make signoff``), then
``make -k handoff grade-handoff``.

The fresh clone of ec99c6a, with the former recipe, gave SIGNOFF PASS for both
configurations and exited 2, since the schedule check fails the command FIFO write
group's balance point. Run r036, with the same layouts (``final.def`` and ``final.v`` of
both configurations have the same digests in the two clones), exited 0:

.. code-block:: text

   SIGNOFF PASS ospi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ospi_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own check ospi/skew: OPEN
     open: ospi/skew/loop_command_fifo.balance: ... at -22.8 ps (set by its FF hold out ...
   own check ospi/gating: PASS
   own check ospi/gray-spread: PASS
   own check ospi/check: PASS
   own check ospi/checks: PASS
   own check ospi/proofs: PASS
   own check ospi/monitors: PASS
   own check ospi/idle-ratio: PASS
   own check ospi_900/grade-checks: PASS

The mutant check caught 26 of 30 in each configuration (86.7%, at least 85) and 15 of 20
in control logic; survivors 4, 11, 23 and 24. Mutant 11's proof did not finish inside the
check's CPU-time limit this time (it did in run r035). Release 1.4 is not signed off: its
schedule check stands open. The 900 MHz grade is signed off.

Both hand-offs write every view ("PASS every view of ospi" twice); the release's schedule
view ends with the check's ``FAIL 1 figures out of limits`` and the line
``OPEN ospi/skew/loop_command_fifo.balance: ...``.

CI: ``.ci/run`` on a clean clone of 0f36422 with an empty HOME passed, "ci: 14 passed,
0 failed". Not run: a picture (the layouts equal run r035's, ``r035_routed.png``).
