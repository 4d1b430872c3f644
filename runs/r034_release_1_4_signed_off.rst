r034: release 1.4 and its 900 MHz grade pass the sign-off command
=================================================================

Run r034 repeats run r033's sign-off of both configurations on the same layouts, at
commit b576a22, after the bench's ``burst_prefetch`` was made to run its burst streams on
every port, and with the release's pending row removed. Nothing else ran beside the two.

1. ``signoff run signoff/ospi.toml --record -j 4`` from 06:56:57 to 07:35:03 and
   ``signoff run signoff/ospi_900.toml --record -j 4`` from 06:56:47 to 07:33:56.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2291 s
           note: survivor 4 (all): rtl/ospi_link_reset.sv:142: u_config.u_sync.flash_rst stuck at 0
                 as the condition of 'if (flash_rst) begin', in the logic of u_link.u_reset.acknowledge
           note: survivor 11 (all): rtl/ospi_clock_gate.sv:8: u_cache.u_gate_refill.enable stuck at 1
           note: survivor 23 (all): rtl/ospi_refill.sv:125: bit 0 of a constant inverted in
                 'scrub_pending_next = 1'b0;'
           note: survivor 24 (all): rtl/ospi_fetch.sv:360: bit 2 of 'epoch + 4'd1' stuck at 1
   SIGNOFF PASS ospi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ospi_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both caught 26 of 30 mutants (86.7%) and 15 of 20 in control logic, where run r033 had
caught 25: mutant 30 is now caught by ``burst_prefetch`` on port i1. Every other figure
equals run r033's (setup +51.0 ps and +27.0 ps, hold +10.7 ps and +11.9 ps, power 59.47
and 66.44 mW, IR drop 1.02% and 1.12%, coverage 98.9% of lines and 98.0% of branches),
and ``--record`` wrote the same figures to ``runs/signoff.csv``.

The own checks were not run again: the bench change touches only ``burst_prefetch``, and
the monitors' and the idle ratio's runs of run r033 are of the bench before it. Not run:
a sign-off from a fresh clone and ``make signoff`` as one command. CI (``.ci/run`` on a
clean clone of commit f97213e, which records this run, with an empty HOME) passed in
431 s, ``ci: 13 passed, 0 failed``, its mutant check passing on ten cores.
