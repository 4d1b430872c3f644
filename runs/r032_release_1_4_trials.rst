r032: release 1.4, the first layouts of the repaired RTL
========================================================

Run r032 is the set of trial layouts of release 1.4, release 1.1's design with six
faults mended, in a working copy at commits 6413309 to 7351dc9, on a new machine whose
build folder started empty. Each layout ran from synthesis (``make gds`` and ``make
grade-gds``, about 3.5 minutes each, side by side), and each was judged with the
sign-off's checks that need no bench (``--only`` size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions) and the project's schedule check. Release 1.4's sign-off run
is r033.

Before the repair, release 1.1's RTL alone was laid out with the main flow and release
1.1's pin table (``build/base``), to try the flow with the table: 618 pins placed from
the table, slow setup +48.2 ps and fast hold +8.4 ps in the flow's own timing, no
routing violation. ``make old-releases`` built releases 1.0 to 1.3 at commit 733b2a9
under ``build/releases/733b2a9`` in 13 minutes (exit 0).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Trial
     - Found
     - Changed for the next
   * - 1
     - Structure: five unread-input entries (``haddr[2:0]``, ``hsize[1:0]``) match
       nothing, since the look-ahead now reads them. Electrical: repair took the buffer
       off nine late AHB inputs (port_buffers).
     - Allow list trimmed; ``port_buffers_kept 1`` for the release, as the grade has.
   * - 2
     - Grade crossings: scan chain 12 ended on ``u_link.u_reset.fault``, which the core
       samples, and the check took ``scan_out[12]`` as a second load. Main passes.
     - The scan stitch keeps crossing sources off the end of a chain.
   * - 3
     - Every listed check passes in both. The schedule check fails two balance points
       of the release: the tag macro at -68.0 ps against -35 ps intended (setup,
       139.1 ps in and 92.2 ps out at SS) and the command FIFO's write group at -22.8 ps
       against 0 (FF hold out).
     - Tag macro asked for -68 ps, write group for -22 ps.
   * - 4
     - The tag macro came out at -42.1 ps, the write group unmoved at +1.4 ps, since
       only groups of one register get a tap.
     - Tag macro -46 ps, taps for groups of up to six registers.
   * - 5
     - Tag macro -43.5 ps, write group -22.6 ps on its tap, whose balance point followed
       to -43.2 ps (FF hold out 35.6 ps). The release's sign-off, started on this
       layout, failed equiv: the next states of the six write-pointer registers differ
       from the synthesized netlist.
     - Taps back to one-register groups, the write group at nominal. The tag macro's
       reach is -44 ps (three layouts at -35, -68 and -46 ps gave -42.1 to -44.5 ps) and
       it stays at -46 ps.

The layout after trial 5 gives trial 3's flow timing and schedule figures to the tenth
of a picosecond (the shared macro tap is chosen the same whether the tag macro asks for
-35 or -46 ps; the files were not compared), and is the one that run r033 signs off. The
grade's final DEF of trial 5 equals trial 2's byte for byte (compared). In the grade's
sign-off on trial 3, the coverage build failed ``core_reset,link_pulse`` (``port i0:
hreadyout 1 hresp 0 during core reset``): the AHB master required hreadyout 0 at the
second edge that saw the pin low, where the interface allows the domain to enter reset
at the second edge after the fall. The master now allows it from the third, as the APB
master already did.

Timing of the last trial, in the flow's own reports (slow setup, fast hold, core_clk):

.. code-block:: text

   release  slow  core_clk  setup wns  38.0 ps   fast  core_clk  hold wns  12.8 ps
   grade    slow  core_clk  setup wns  15.6 ps   fast  core_clk  hold wns  15.0 ps
   floorplan: cells 5162.3 um2, macros 12874.4 um2, core 224.748 x 149.850 um, utilization 53.6%
   floorplan: 618 pins placed from flow/pins_release_1_1.txt
   route: 0 violations left

Unchecked here: the bench-based sign-off checks, which run r033 makes, and the tap's
effect on the write group, which was read from the equivalence report alone and not
traced further.
