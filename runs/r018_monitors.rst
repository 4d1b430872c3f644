r018: release 1.1's monitor of the acknowledgement with the link down
=====================================================================

After run r017, release 1.1's bench patch (``eco/tb.patch``) takes the acknowledgement's
Gray monitor off its release 1.0 setting, which counted every edge with the link down as
part of the clear because release 1.0's acknowledgement follows the synchronized epoch
there. Release 1.1's acknowledgement holds while the link is down, so its monitor now
treats only the flash side's clear as a clear (design review A-2). The change lies inside
``OSPI_INTERNAL_CHECKS``, which the sign-off's bench does not define, so the sign-off's
bench, coverage and mutant runs of run r017 compile the same code.

``make monitors`` was run with release 1.1's bench from the new patch, each time in its
own output folder:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - RTL
     - Result
   * - release 1.1 (run r017's patched copy)
     - ``monitors: PASS``, all 12 entries
   * - release 1.1 with ``ack_next = ack + 4'd2`` whenever the link is down (a bad copy)
     - all 12 entries fail from power-on, ``u_link.u_engine.ack_gray changed in 2 bits at
       the edge of 4.4 ns, 0000 to 0011``
   * - release 1.1 with mutant 24 (bit 2 of ``epoch + 4'd1`` stuck at 1 on a cancel),
       with run r017's bench patch
     - 10 of 12 entries fail on ``u_link.u_fetch.epoch_gray`` (run r017)

The holding-register monitor of the configuration crossing was also tried with release
1.1's ``flash_hold_cs_high`` added to the flash side's registers. A bad copy that loads
that register at every edge of its gated clock, not only when the flash side's load
starts, passed all 12 entries: the gated clock runs only at the start of a load, and no
test writes a different CS_HIGH while APPLY_BUSY is 1. A watch that no bad copy was seen
to fail was not kept, so ``flash_hold_cs_high`` stays unwatched and is listed as such.
