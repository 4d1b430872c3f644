Warrigal-OSPI
=============

Warrigal-OSPI is an execute-in-place controller for one octal DDR flash device, built in
ASAP7 at an 800 MHz core clock. Four AHB-Lite read ports share a 32 KB, 4-way cache, and
misses and prefetches are fetched over a 16-bit-per-cycle link to a flash PHY outside the
block.

* `Specification <plan.rst>`_ gives the design, its floorplan, clocking and budgets, and
  what the protocol models check and found.
* `Interface <interface.rst>`_ gives everything seen at the pins and registers, and is the
  reference for the testbench.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes
  and the runs that cover them.
* `Clock skew schedule <schedule.rst>`_ gives each scheduled group's intended and achieved
  clock offset.
* `Integration notes <integration.rst>`_ describe the hand-off views, pins, clocks, power
  and the open items for chip integration.
