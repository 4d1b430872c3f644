r016: the mutant check again, and release 1.1's stepped acknowledgement
=======================================================================

The mutant check of release 1.0 was run again alone (``signoff run signoff/ospi.toml
--only mutants``, its own output folder, sign-off 1.6d), since its pending row is a
'tool:' row. It caught 25 of 30 over all modules in 517 s, with the same survivors as
runs r011 and r012 (3, 11, 23, 24 and 27), and 16 of 20 in control logic. The proof of
mutant 11 still runs under ``prlimit --cpu=20`` (``proofs/proof11.log.cmd``). The row
stays as it was.

Acknowledgement
---------------

Release 1.1's RTL patch now also steps the flash engine's epoch acknowledgement one
count at each quiet edge, and holds it while the link is down, in place of loading it
with the synchronized epoch (review row C-5). ``make proofs`` on the patched RTL:

.. code-block:: text

   gray ack: design: Property proved.  Time =     0.42 sec
   gray ack: binary: Output 0 of miter "binary" was asserted in frame 92. Time =    12.83 sec
   gray ack: PASS

On release 1.0's RTL the same check still finds the two-bit step at frame 100. The first
run on the patched RTL reported a failure although the bounded search had found nothing:
the script took "No output asserted in 160 frames" for a counterexample, because it
matched the word "asserted". All three proof scripts now match "was asserted", and the
check was seen to pass on the patched RTL and fail on release 1.0's.

Lead of the epoch
-----------------

A copy of the whole-link harness (``tests/proofs/gray_link.sv`` with its output
replaced, and the same build script as ``gray_ack.sh``) searched for a lead of the core's
epoch over the flash side's acknowledgement, counted from the first time the two agree
after the link is up on both sides:

.. code-block:: systemverilog

   assign lead = u_link.u_fetch.epoch - u_link.u_engine.ack;
   always_ff @(posedge core_clk)
     caught <= armed & flash_ready & u_link.core_up & (caught | (lead == 4'd0));
   assign bad = caught & flash_ready & u_link.core_up & (lead > 4'd LIMIT);

.. list-table::
   :header-rows: 1
   :widths: 14 20 33 33

   * - LIMIT
     - Engine
     - ``bmc3 -F 240 -T 900``
     - ``pdr -T 1500``
   * - 2
     - release 1.0, 1.1
     - counterexample at frame 93 in both
     -
   * - 3
     - release 1.0
     - none within 171 frames (time limit)
     -
   * - 3
     - release 1.1
     - none within 189 frames (time limit)
     - undecided
   * - 4
     - release 1.1
     -
     - undecided

The lead of three comes from a demand miss that cancels while a speculative entry
exists, a probe already in the pipeline that is recorded after it, a second demand miss
that cancels that entry, and an invalidate's cancel. Counted from link-up instead, the
lead reached four in release 1.1 (frame 137), because invalidates count the core's epoch
on after its clear while the flash side's acknowledgement holds at zero until the link
is up. No upper bound is proved. Only equality is compared, and no command of an older
epoch exists at link-up, so a lead under 16 is safe.

Bench
-----

The sign-off's bench may not reach inside the design, because it also runs on the
netlists. The new checks therefore sit behind ``OSPI_INTERNAL_CHECKS``, which only
``make monitors`` sets: one-bit steps of every crossing Gray count and agreement with its
binary copy, and still holding registers in the configuration crossing from request to
acknowledgement. Release 1.1's bench patch adds +test=epoch_steps (entry
+test=cancel,epoch_steps), which sweeps a demand miss 24 to 39 core cycles after an
INVALIDATE write while a held read runs, and with the monitors fails unless some
iteration moves the synchronized epoch by two.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make monitors`` on release 1.0's RTL and bench
     - FAIL in +test=invalidate,walk_end (``ack_gray changed in 2 bits at the edge of
       42689.4 ns, 1010 to 1001``) and +test=flash_reset,link_cancel (``0000 to 0011`` at
       157329.4 ns); every other run passes
   * - release 1.1's bench with the monitors, on release 1.0's RTL
     - +test=epoch_steps fails on the acknowledgement (``1100 to 1111`` at 68959.4 ns)
   * - the same on release 1.1's RTL with the stepping taken out
     - +test=cancel,epoch_steps fails, 4 errors, all from the acknowledgement monitor
   * - release 1.1's bench with the monitors, on release 1.1's RTL
     - all 12 entries pass; one of the 16 offsets (31) moves the epoch by two
   * - broken copies: epoch bit 2 stuck on a cancel; ``free_gray``, ``complete_gray``,
       ``epoch_gray``, ``write_gray``, ``read_gray``, ``ack_gray`` and an event count
       loaded in binary; holding registers reloading during a transfer
     - each caught by its monitor. The broken epoch step (as mutant 24) is caught in 15
       of 18 runs and by nothing else in the bench

In release 1.0 the double step is not limited to a cancel and an invalidate a core cycle
or two apart: the engine waits for the cancelled read's beats before it acknowledges, so
a demand miss up to about eight core cycles ahead of the invalidate leaves the epoch two
ahead as well. The monitors do not count toward the sign-off's mutant score, which runs
the bench without them, so mutant 24 still survives there.

ECO trial in the working copy
-----------------------------

The enlarged patch's estimate (``make eco-patch``): 459 cells added (443 copied gates and
16 registers), 296 freed and 1,152 nets touched, against 449, 256 and 1,102 for the
chip-select change alone. The goals were set again by the same factors before the ECO
stage ran: 574, 326, 46, 0 and 1,728. The ECO stage and the release's route, final and
GDS stages took about six minutes. The sign-off's layout groups on the result
(``--only`` every group but lock, design, bench, coverage, mutants, gatesim and power):
21 passed, and goals failed only on the three bench figures that a run without the
bench does not measure.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - r015 (chip select only)
     - This trial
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

Release 1.1 was then run from a fresh clone (run r017).
