Warrigal-OSPI integration notes
===============================

Warrigal-OSPI is delivered as one hard block, ``ospi``, of 229.068 um by 154.17 um in
ASAP7. It holds its ten memory macros (nine ``fakeram_256x128`` and one
``fakeregfile_64x64``), uses signal layers M1 to M7 and has a single supply. The chip
carries two copies, one for each flash device, and each copy is placed as the same
abstract. Everything seen at the pins is specified in the interface document.

``make handoff`` builds the views into ``build/handoff/`` from the routed and extracted
database of the last layout run. It then checks that every view exists, is not empty
and names each port of ``ospi``, and fails otherwise.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``ospi.gds``
     - Routed layout with the standard cells' own layouts. The macros are empty cells
       named after their masters, because the kit has no layout for them, so the chip's
       GDS merge must supply them.
   * - ``ospi.lef``
     - Abstract: outline, signal pins, ``VDD`` and ``VSS`` pins, and a blockage over the
       whole die on M1 to M7 and on the threshold implant layers.
   * - ``ospi_SS.lib``, ``ospi_TT.lib``, ``ospi_FF.lib``
     - Timing models of the functional mode, one for each corner (library names
       ``ospi_SS``, ``ospi_TT``, ``ospi_FF``, cell ``ospi``), in ps and fF.
   * - ``ospi.v``
     - Routed netlist, with the tap, fill and decap cells.
   * - ``ospi.spef``
     - Parasitics of the routed layout, in ns and pF.
   * - ``ospi_func.sdc``, ``ospi_shift.sdc``
     - The block's constraints for each mode, written out in full against ``ospi.v``
       with every port and pin named.
   * - ``schedule.rst``
     - The skew schedule table, with the intended and achieved offset of every group.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Corner
     - Supply
     - Temperature
     - Use
   * - SS
     - 0.63 V
     - 100 C
     - setup, and the corner of every budget below
   * - TT
     - 0.70 V
     - 25 C
     - power
   * - FF
     - 0.77 V
     - 0 C
     - hold

Each timing model is written in a session that loads its own corner only. With several
corners loaded, the timer gives every model the slow corner's clock-to-output, which
would hide hold misses at the top. The models are also written from the functional
constraints with their ``set_driving_cell`` line removed, so that no arc holds the delay
of an assumed driver and the top's own drivers are counted once. They keep the derates
of the constraints, 5% on cells and wires and 10% on the macros, whose views are typical
only.

The kit has one set of extraction rules, so the flow extracts once and all three models
read the same SPEF. Wire resistance and capacitance therefore do not change with the
corner.

The timer leaves exceptions given with ``-to`` or ``-through`` out of the models. The
exceptions on ``scan_out`` (a 1250 ps bound and no hold check in the functional mode)
are therefore missing, and those arcs are tighter in the models than in the block's own
constraints.

``scan_clk`` is held at 0 in the functional mode and has no arcs. Shift mode has no
model, and the top times it from ``ospi.v`` and ``ospi.spef`` with ``ospi_shift.sdc``.

The models carry the clock insertion delay of each clock as minimum and maximum
clock-tree paths, which the top's clock tree must allow for. At SS the nominal insertion
delay, the mean arrival at the registers, is 270 ps on core_clk, 237 ps on flash_clk and
154 ps on apb_clk.

Pins
----

Signal pins sit on the die edge, at least 4 um from each corner, on M5 on the north and
south edges and on M4 on the east and west edges. Each pin is 0.024 um wide and 0.084 um
deep.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - the four AHB ports (``ahb_i0_*``, ``ahb_i1_*``, ``ahb_d_*``, ``ahb_dma_*``),
       ``core_clk``, ``core_rst_n``
   * - east
     - M4
     - ``phy_*``, ``flash_clk``, ``flash_rst_n``
   * - west
     - M4
     - ``apb_*``, ``irq``, ``apb_clk``, ``apb_rst_n``
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Power
-----

The block has one supply, ``VDD`` with ground ``VSS``, and no power domains. Its grid has
rails on M1 and M2 along the rows, straps on M5 (0.12 um at a 5.4 um pitch) and M6
(0.288 um at 5.4 um), and straps on M7 (0.544 um at 21.6 um) that are the block's power
pins. The abstract gives eleven vertical M7 straps for each net, running from y = 2.151
um to y = 152.019 um, with ``VSS`` 0.128 um west of each ``VDD`` strap. The top feeds
them from straps on M8 across the block, connected by vias from M8 to M7. The top routes
signals across the block on M8 and M9 only.

Static IR drop within the block, fed at its M7 straps, was 1.0% (7.1 mV) in the
sign-off of run r007. The specification allows 3% in all, so about 2% is left for the
chip's grid down to the M7 straps.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Source and use
   * - ``core_clk``
     - 1.25 ns
     - from the fabric, for the ports, cache, trackers and sequencer
   * - ``flash_clk``
     - 5.0 ns
     - from the PHY, for the flash engine and the prefetch macro's write port
   * - ``apb_clk``
     - 10.0 ns
     - for the APB register file and the interrupt
   * - ``scan_clk``
     - 10.0 ns
     - for every flop and macro in scan shift

The three functional clocks are asynchronous to one another, and every crossing inside
the block is synchronized. A multiplexer at the root of each functional clock selects
``scan_clk`` when ``test_mode`` is 1.

Each functional clock has an active-low reset pin. A reset is asserted asynchronously
and released through two flops in its domain, so a domain leaves reset at the second
or third rising edge of its clock after the pin rises. Each domain can be reset alone.
The pins need no timing of their own beyond a 1250 ps bound to the synchronizers, and
have no removal check. The top must give at least one rising edge of ``core_clk`` with
``hready`` 1 on every AHB port while ``core_rst_n`` is low, because each port's
``phase_open`` flop has no reset and is only defined after such an edge.

In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``scan_clk`` should be
held low. Scan shift needs both controls at 1. ``test_mode`` then keeps the reset
synchronizers inactive and the macros idle, so the reset pins have no effect during
shift. The 16 chains run from ``scan_in[n]`` to ``scan_out[n]`` and never mix domains.
In the current layout chain 0 is the APB chain of 267 flops, chain 3 is the flash chain
of 849 flops and the other fourteen are core chains of 388 or 389 flops, so a pattern
takes 849 shift cycles. Every scan flop passes its inverted output (QN) to the next
one, so the pattern tool must take the chain's inversions from the netlist.

Port budgets
------------

In functional mode, input and output delays are counted from the clock's mean arrival at
the block's registers, not from the clock pin, so the block's own insertion delay is not
charged to the interface. The hand-off constraints express this with ``-reference_pin``
on a register clock pin of each clock. Minimum input and output delays are 0 throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 16 16

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - AHB ports (north)
     - core_clk
     - 560 ps
     - 500 ps
     - BUFx2_ASAP7_75t_L
     - 5 fF
   * - PHY (east)
     - flash_clk
     - 1750 ps
     - 1750 ps
     - BUFx2_ASAP7_75t_L
     - 5 fF
   * - APB and ``irq`` (west)
     - apb_clk
     - 5000 ps
     - 5000 ps
     - BUFx2_ASAP7_75t_L
     - 10 fF

The reset pins and ``scan_in`` are bounded to 1250 ps to their first flops, and
``scan_out`` to 1250 ps from its last flop, without hold checks, since they are static
in functional mode. In shift mode every port is counted from ``scan_clk``. The scan pins
have a 1250 ps bound to and from their chains with hold checked, and the functional
pins, which the tester holds, have the same bound without hold checks. Setup uncertainty
is 40 ps on core_clk, 150 ps on flash_clk and 300 ps on apb_clk and scan_clk, and hold
uncertainty is 10 ps on every clock.

Power figures
-------------

The sign-off of run r007 gave 40.3 mW over the workload at TT, of which 36.6 mW is in
the macros. The idle-power check on the same layout gives standard-cell power of
1.485 mW with the ports idle against 3.996 mW at full load.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Idle power
     - Idle standard-cell power is 37.2% of full load, against a target of at most 15%.
       Some port and refill registers stay on ungated clocks.
   * - Testbench mutants
     - The testbench catches 53% of the drawn mutants (85% required) and 40% of those in
       control logic (70% required).
   * - Sign-off of run r007
     - The structure, crossings and record checks failed. Every layout check passed.
   * - Macros
     - The macros are black boxes in the GDS, in DRC and in LVS, and their timing views
       are typical only.
   * - Shift-mode model
     - No timing model of the shift mode is delivered.
