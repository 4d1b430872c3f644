Warrigal-OSPI integration notes
===============================

Warrigal-OSPI is delivered as one hard block, ``ospi``, in ASAP7. The chip carries two
instances, one for each flash device, and both are placed from the same views. The block
holds its ten memory macros (nine ``fakeram_256x128`` and one ``fakeregfile_64x64``),
routes signals on M1 to M7 and has a single supply. Everything seen at the pins is
specified in the interface document.

``make handoff`` builds the views of release 1.4 from its routed and extracted database
(``build/flow``) into ``HANDOFF`` (``build/handoff`` unless given), and ``make
grade-handoff`` those of its 900 MHz grade into ``build/handoff-900``. Release 1.4 keeps
release 1.1's outline, pins and pin order (see `Release 1.4`_). The hand-off fails unless
every view exists, names every port of ``ospi``, and every timing model matches the
block's flat timing
within the tolerance given under `Timing models`_.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``ospi.gds``
     - Routed layout with the standard cells' own layouts. The macros are empty cells
       named after their masters, because the kit has no layout for them, so the chip's
       GDS merge must supply them.
   * - ``ospi.lef``
     - Abstract with the outline, every signal pin, the ``VDD`` and ``VSS`` pins, and a
       blockage over the whole block on M1 to M7 and on the threshold implant layers.
   * - ``ospi_func_SS.lib``, ``ospi_func_TT.lib``, ``ospi_func_FF.lib``
     - Timing models of the functional mode (libraries ``ospi_func_SS`` and so on, cell
       ``ospi``), in ps and fF.
   * - ``ospi_shift_SS.lib``, ``ospi_shift_FF.lib``
     - Timing models of scan shift, clocked by ``scan_clk``.
   * - ``ospi.v``
     - Routed netlist, with the tap, fill and decap cells.
   * - ``ospi.spef``
     - Parasitics of the routed layout, in ns and pF.
   * - ``ospi_func.sdc``, ``ospi_shift.sdc``
     - The block's constraints for each mode, written out against ``ospi.v`` with every
       port and pin named and each reference pin resolved.
   * - ``model_arcs.rpt``
     - Every model against flat timing, port by port (see `Timing models`_).
   * - ``skew_schedule.txt``
     - Insertion delay, skew and the offset of each group of the clock skew schedule,
       intended and achieved, with each group's balance point, as the skew check reports
       them for this layout. A failure that stands open as a listed miss is kept, with
       its row under an ``OPEN`` line at the end.
   * - ``scan_chains.txt``
     - Domain, length and flops of each scan chain, from ``scan_in`` to ``scan_out``.
   * - ``power.rst``
     - The power report of the block.

Outline and pins
----------------

The die is 229.068 um by 154.17 um, with a core of 224.748 um by 149.850 um that was
frozen with the RTL (run r009) and is fixed in the flow settings. Both instances are
placed with ``place_macro``, which puts them on the routing tracks, in R0 or MY. MY puts
the PHY pins on the west edge.

Signal pins sit on the die edge, at least 4 um from each corner. Each pin is 0.024 um wide
and 0.084 um deep, on M5 on the north and south edges and on M4 on the east and west edges.
The positions of every pin are in ``ospi.lef``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins, west to east or south to north
   * - north
     - M5
     - ``ahb_i0_*``, ``ahb_i1_*``, ``core_clk`` and ``core_rst_n``, ``ahb_d_*``,
       ``ahb_dma_*``
   * - east
     - M4
     - ``phy_*``, ``flash_clk``, ``flash_rst_n``
   * - west
     - M4
     - ``apb_*``, ``irq``, ``apb_clk``, ``apb_rst_n``
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

The abstract blocks M1 to M7 over the whole block, so the top reaches each signal pin from
outside the outline on the pin's own layer. M8 and M9 are left to the top, for signals
routed across the block and for the power straps that feed it.

Power
-----

The block has one supply, ``VDD`` with ground ``VSS``, and no power domains. Its grid has
rails on M1 and M2 along the rows, straps on M5 (0.12 um at a 5.4 um pitch) and M6
(0.288 um at 5.4 um), and vertical straps on M7 (0.544 um at 21.6 um) that are the block's
power pins. The abstract gives eleven M7 straps for each net, from y = 2.151 um to
y = 152.019 um, with each ``VSS`` strap 0.128 um west of a ``VDD`` strap. The top runs M8
straps across the block and joins them to every M7 strap it crosses by vias.

Static IR drop inside the block, with ideal supplies at its M7 pins, was 1.02% (7.1 mV) on
``VDD`` and 0.94% (6.6 mV) on ``VSS`` at TT (0.70 V) with 59.5 mW at full load (the
macros' share an estimate), in the sign-off of run r035. The specification allows 3% on
each rail from the bumps to the cells, and the chip's drop down to the M7 pins adds to the
block's. The chip's grid may therefore take at most 1.98% on ``VDD`` and 2.06% on ``VSS``
at each instance's pins.

Clocks
------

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

The three functional clocks are asynchronous to one another, and every crossing inside the
block is synchronized. A multiplexer at the root of each functional clock selects
``scan_clk`` when ``test_mode`` is 1.

The port budgets count from the mean arrival of each clock at the block's flops, so the
top must clock its own registers on an interface at the block's clock pin arrival plus
that mean, within its own skew. The models give the same latency as clock-tree arcs
(earliest and latest register) and inside every setup, hold and clock-to-output arc, so
a top timed with them sees any offset directly. The table gives the latency from each
clock pin, with derates, at a pin transition of 20 ps (run r035).

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 30 28

   * - Clock
     - Corner
     - Mean over the flops
     - Registers at the ports (early to late)
     - All registers (early to late)
   * - ``core_clk``
     - SS
     - 245.7 ps
     - 197.6 to 277.6 ps
     - 189.9 to 291.6 ps
   * - ``core_clk``
     - FF
     - 157.4 ps
     - 129.9 to 179.2 ps
     - 113.0 to 194.3 ps
   * - ``flash_clk``
     - SS
     - 201.7 ps
     - 159.0 to 231.4 ps
     - 156.2 to 231.4 ps
   * - ``flash_clk``
     - FF
     - 135.2 ps
     - 108.1 to 157.9 ps
     - 104.7 to 158.0 ps
   * - ``apb_clk``
     - SS
     - 145.3 ps
     - 122.5 to 166.8 ps
     - 121.0 to 166.8 ps
   * - ``apb_clk``
     - FF
     - 91.0 ps
     - 77.9 to 103.9 ps
     - 76.1 to 103.9 ps
   * - ``scan_clk``
     - SS
     - 336.2 ps
     - 274.3 to 383.8 ps
     - 266.6 to 394.8 ps
   * - ``scan_clk``
     - FF
     - 218.7 ps
     - 181.1 to 261.6 ps
     - 164.3 to 263.1 ps

Port budgets
------------

The block meets timing with the external delays below, counted from the mean arrival of
the clock at its flops. ``ospi_func.sdc`` expresses this with ``-reference_pin`` on the
register clock pin nearest that mean. Minimum input and output delays are 0 throughout.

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

In functional mode the reset pins and ``scan_in`` are bounded to 1250 ps to their first
flops, and ``scan_out`` to 1250 ps from its last flop, without hold checks. In shift mode
every port counts from ``scan_clk``. The scan pins have the same 1250 ps bound with hold
checked, and the functional pins, which the tester holds, have it without hold checks.
Setup uncertainty is 40 ps on core_clk, 150 ps on flash_clk and 300 ps on apb_clk and
scan_clk, and hold uncertainty is 10 ps on every clock.

Timing models
-------------

There is one model for each corner of each mode, written in a session that loads that
corner alone, since with several corners loaded the timer gives every model the slow
corner's clock-to-output and would hide hold misses at the top. The models are written from
each mode's constraints with the ``set_driving_cell`` lines removed, so that no arc holds
the delay of an assumed driver. Setup and hold arcs include the constraints' derates (5% on
cells and wires, 10% on the macros) and leave out the clock uncertainty, which is the top's.
Clock-to-output and clock-tree arcs are written without derates. The top's own cell derate
(``set_timing_derate -cell_delay``, 0.95 early and 1.05 late) applies to them as it does to
any cell and then gives the block's flat timing. A top without that derate sees
clock-to-output 5% short, about 43 ps on ``hrdata`` at SS.

``make handoff`` compares every arc of every model with flat timing of the routed block at
the same corner, in a session of its own. Setup and hold of an input count from the edge
at its clock pin, clock-to-output counts to the pin with the load of the constraints, and
every input is driven with a transition of 20 ps. An arc fails when it is more than 3 ps
looser or more than 10 ps tighter than flat timing, or is missing. A loose arc hides a
miss at the top, while a tight one only costs margin. ``model_arcs.rpt`` lists for each
interface the input with the latest setup and the output with the latest clock-to-output.
Run r035 gave the following.

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Model
     - Arcs
     - Largest difference (positive where the model is tighter)
     - Faults
   * - func SS
     - 2258
     - -1.76 ps, ``scan_in[14]`` setup
     - 0
   * - func TT
     - 2258
     - -1.77 ps, ``scan_in[14]`` setup
     - 0
   * - func FF
     - 2258
     - -1.78 ps, ``scan_in[14]`` setup
     - 0
   * - shift SS
     - 1842
     - -1.77 ps, ``scan_in[14]`` setup
     - 0
   * - shift FF
     - 1842
     - -1.78 ps, ``scan_in[14]`` setup
     - 0

The arcs of the functional model at SS that bind each interface, worst edge, were as
follows (run r035).

.. list-table::
   :header-rows: 1
   :widths: 12 26 12 16 16 18

   * - Interface
     - Port
     - Arc
     - Flat
     - Model
     - Difference
   * - AHB i0
     - ``ahb_i0_haddr[18]``
     - setup
     - 336.6 ps
     - 336.6 ps
     - +0.00 ps
   * - AHB i0
     - ``ahb_i0_hrdata[19]``
     - max
     - 875.4 ps
     - 875.6 ps
     - +0.20 ps
   * - AHB i1
     - ``ahb_i1_haddr[5]``
     - setup
     - 323.8 ps
     - 323.7 ps
     - -0.10 ps
   * - AHB i1
     - ``ahb_i1_hrdata[23]``
     - max
     - 881.6 ps
     - 881.7 ps
     - +0.10 ps
   * - AHB d
     - ``ahb_d_hburst[1]``
     - setup
     - 322.8 ps
     - 322.9 ps
     - +0.10 ps
   * - AHB d
     - ``ahb_d_hrdata[22]``
     - max
     - 873.1 ps
     - 873.1 ps
     - +0.00 ps
   * - AHB dma
     - ``ahb_dma_haddr[15]``
     - setup
     - 324.6 ps
     - 324.4 ps
     - -0.20 ps
   * - AHB dma
     - ``ahb_dma_hrdata[19]``
     - max
     - 882.2 ps
     - 882.2 ps
     - +0.00 ps
   * - PHY
     - ``phy_dq_in_valid``
     - setup
     - 337.8 ps
     - 337.7 ps
     - -0.10 ps
   * - PHY
     - ``phy_dq_out[13]``
     - max
     - 716.3 ps
     - 716.4 ps
     - +0.10 ps
   * - APB
     - ``apb_paddr[5]``
     - setup
     - 455.4 ps
     - 455.4 ps
     - +0.00 ps
   * - APB
     - ``apb_prdata[3]``
     - max
     - 653.8 ps
     - 654.2 ps
     - +0.40 ps
   * - scan
     - ``scan_in[0]``
     - setup
     - 66.4 ps
     - 66.3 ps
     - -0.10 ps
   * - scan
     - ``scan_out[4]``
     - max
     - 760.7 ps
     - 761.1 ps
     - +0.40 ps

The hold arcs of the same inputs matched flat timing within 0.1 ps, and the early
clock-to-output arcs of the same outputs within 0.7 ps.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The bounds of 1250 ps that the constraints put on the scan pins and the reset pins in
  functional mode, and on every port in shift mode. A model times these ports as ordinary
  setup arcs and clock-to-output arcs against the clock pin. The top takes the bounds from
  ``ospi_func.sdc`` and ``ospi_shift.sdc`` where it needs them.
* Hold checks that the constraints remove. There is no hold arc on the reset pins, on
  ``scan_in`` in functional mode or on the functional inputs in shift mode. The early
  clock-to-output arcs of outputs whose hold the constraints remove are kept.
* ``test_mode`` and ``scan_en``, which have no arcs. The top must hold both at 0 with
  ``scan_clk`` at 0 in functional mode, and both at 1 with the functional clocks at 0 in
  shift mode, by case analysis as the block's constraints do.
* The clock uncertainty of the block, and its paths between registers and across clock
  domains. The reset pins carry only the recovery check of their synchronizers, written as a
  setup arc.
* Any difference between corners in the wires, since the kit has one set of extraction
  rules and every model reads the same SPEF.
* The macros' own variation, since their views are typical only and the models carry them
  with the 10% derate.

In run r009 the shift-mode setup arc of ``ahb_dma_haddr[6]`` was 7.0 ps tighter than
flat timing at SS, for a cause that was not traced. In run r035 every arc of both shift
models is within 1.8 ps.

Resets
------

Each functional clock has an active-low reset pin. A reset is asserted asynchronously and
synchronized in its domain by two flops that the pin clears. In the core and APB domains a
third flop without clear follows them, so those domains enter reset at the first rising
edge of their clock after the pin falls, and the flash domain's pins are flops with a
synchronous reset. Every output therefore changes only just after a rising edge of its
own clock, in reset too. A domain leaves reset at the second or third rising edge of its
own clock after the pin rises. Its clock must run for it to leave reset, and in the core
and APB domains also to enter it. The pins need no timing of their own beyond the 1250 ps
bound to the synchronizers, and have no removal check.

Each reset pin may be pulsed low for any width, at any time and in any order, and each
domain can be reset alone while the others run. After the last release the link comes up
once and stays up, and the block is ready for traffic once the STATUS register reads
0x0000000C, which follows the last of the three releases by the core's reset walk (256
core cycles) and the load of the shadows. In the reset at power-up the top must give at
least one rising edge of ``core_clk`` with ``hready`` 1 on every AHB port while
``core_rst_n`` is low, because each port's ``phase_open`` flop has no reset and is unknown
until then. A later core reset needs no such edge: ``phase_open`` keeps its value, and a
data phase of the port that is open at the reset ends with ERROR after release.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect of a reset of that domain alone
   * - ``core_rst_n``
     - Every port drives ``hreadyout`` 0, and a data phase still open at release ends with
       ERROR. A running flash command ends and the command queue and ring are emptied. After
       release the cache is written invalid, the core shadow loads the applied
       configuration and reads are served from an empty cache. APB accesses continue,
       with CORE_READY 0 until the walk ends.
   * - ``flash_rst_n``
     - ``phy_cs_n`` rises and the flash side stops. Hits are still served, and misses wait
       until the flash domain is out of reset and its shadow has loaded the applied
       configuration. FLASH_READY is 0 until then.
   * - ``apb_rst_n``
     - The registers and the applied configuration return to their reset values and
       ``irq`` falls. Traffic continues with the configuration applied before the reset,
       and the ready flags keep their values. A later reset of the core or flash domain
       loads the reset configuration into that domain's shadow unless an APPLY has been
       written since. APB transfers made during the reset are refused with
       ``apb_pslverr`` 1.

Test mode and scan
------------------

In functional mode ``test_mode`` and ``scan_en`` must be 0 and ``scan_clk`` should be held
low. Scan shift needs both controls at 1. ``test_mode`` then keeps the reset synchronizers
inactive and the macros idle, so the reset pins have no effect during shift. Every flop
but the two cleared flops of each reset synchronizer is a scan flop, and every flop and
macro is clocked by ``scan_clk``.

The 16 chains run from ``scan_in[n]`` to ``scan_out[n]`` and never mix domains, so no
lockup latch is needed. They are stitched by location, with the chains of one domain
within one flop of each other. Every scan flop passes its inverted output (QN) to the next
one, so the pattern tool must take each chain's inversions from ``ospi.v``, and
``scan_chains.txt`` gives the order of the flops in every chain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Domain
     - Chains
     - Flops in each chain
     - Flops in the domain
   * - core
     - 13
     - 433 or 434
     - 5,637
   * - flash
     - 2
     - 428 and 429
     - 857
   * - APB
     - 1
     - 331
     - 331

The figures are release 1.4's (run r035). A pattern takes 434 shift cycles, 4.34 us at
10 ns.

Release 1.4
-----------

Release 1.4 is release 1.1's function with six faults mended (the README lists them),
laid out again from synthesis. The chip takes it in place of releases 1.1 and 1.3, and
its 900 MHz grade in place of release 1.2. The outline, every signal pin's layer, shape
and position, the pin order, the supply straps and the port budgets are release 1.1's:
the pins are placed from a table written from release 1.1's routed database. The
netlist, parasitics, GDS, scan chains and timing models are release 1.4's own, and cell
and net names inside the block differ from release 1.1's.

What integration sees differently from release 1.1:

* The core and APB domains enter reset at the first rising edge of their clock after
  the reset pin falls, or the second, rather than at once, and every output changes
  only just after an edge of its own clock. The flash domain is unchanged. A reset pulse
  of any width is allowed (see `Resets`_).
* An APB transfer whose setup or access cycle falls in the APB reset completes with
  ``apb_pslverr`` 1, where release 1.1 gave OKAY. A bus that starts APB traffic right
  after releasing ``apb_rst_n`` must wait for the domain to leave reset, three edges of
  ``apb_clk``.
* A reset of the core or flash domain loads the configuration last applied, never
  register values written without APPLY, so software need not repeat a configuration
  after such a reset.
* An APPLY written while APPLY_BUSY is 1 takes the register values at its own write and
  runs after the current one; release 1.1 took the values when the queued APPLY ran. A
  driver that writes OPCODE, TIMING or PREFETCH after such an APPLY must write APPLY
  again for those values to load (see the interface document, section Applying the
  configuration).
* While a flash load waits, a held continuous read ends at its next line boundary, the
  flash shadow loads with ``phy_cs_n`` 1, and a new command starts, so an APPLY completes
  while a port streams. Release 1.1 kept the held read going and APPLY_BUSY at 1 until
  the read ended.
* The chip-select high time, the commands and the register map are release 1.1's.
* Release 1.4 has no spare cells. Release 1.3's spare stage was made for release 1.1's
  database and has not been run on release 1.4's.

Release 1.1 added the programmable chip-select high time, CS_HIGH in TIMING bits 27:24
(reset 4, 20 ns at 200 MHz), and mended release 1.0's epoch acknowledgement, which could
change two bits of its Gray count at one flash edge. Software written for release 1.0
that writes the whole TIMING register sets CS_HIGH to 0 and so gets a one-cycle gap: it
should keep bits 27:24 at the device's time, or write TIMING with ``apb_pstrb[3]`` 0.

900 MHz grade
-------------

The chip's performance variant runs core_clk at 900 MHz. The grade is release 1.4's
function, built again for a core_clk period of 1.111 ns, in release 1.4's outline, pins
and pin order. The project's floorplan check holds the grade's layout to release 1.4's
abstract. ``make grade-handoff`` builds its views under the same names as release
1.4's. The timing models and ``ospi_func.sdc`` state core_clk at 1.111 ns, and the
one-cycle bounds of the reset and scan pins in both modes are 1,111 ps. flash_clk,
apb_clk and scan_clk are unchanged. Its netlist, parasitics, GDS and scan chains are its
own, and its power at full load is given in ``doc/power_900.rst``.

Earlier releases
----------------

Releases 1.0 to 1.3 keep the six faults that release 1.4 mends. Release 1.1 was a
functional ECO on release 1.0's routed database, release 1.2 its 900 MHz grade, and
release 1.3 release 1.1 with 1,125 spare cells for metal fixes. Their flows and views
build at commit 733b2a9 (``make old-releases``), and their integration notes are those
of that commit.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Sign-off
     - Release 1.4 and its 900 MHz grade pass the sign-off command for release (run
       r035, from a fresh clone by ``make signoff``, 27 of 30 mutants caught in each).
       The grade is signed off. Release 1.4 is not, since one of the project's own
       checks, the schedule check, stands open (below). Releases 1.1 and 1.2 were
       signed off at commit 733b2a9 (runs r029 and r030) and keep the faults that
       release 1.4 mends.
   * - Schedule and hand-off
     - The command FIFO's write group has its balance point at -22.8 ps on release 1.4's
       database, 2.8 ps beyond the schedule's rule of 20 ps from its intended offset of
       0 ps; its achieved offset, +1.4 ps, is within 20 ps of the intended one. The miss
       stands open in ``signoff/pending``. ``make handoff`` writes every view, the
       schedule view (``skew_schedule.txt``) with the failure and its open row. The
       grade's hand-off (``make grade-handoff``) is complete and has no open row.
   * - Ring drop during a late install
     - A slot marked as installing loses its mark 32 to 64 core cycles after the mark
       is set even while its install is queued or running, and the ring drop could then
       take it. In the lookup pipeline model's trace on its simplified ring (the
       specification's Protocol models) the line is then read from flash a second time,
       and that demand line holds a ring slot until the line leaves the cache, an
       invalidate or a core or flash reset. By reasoning, read data stay correct, since
       the install has read its line before the drop; no run checks it. No simulation has
       reached the drop, and release 1.4 does not mend it.
   * - Spare cells
     - Release 1.4 has no spare cells.
   * - Macros
     - The macros are black boxes in the GDS, in DRC and in LVS, and their timing views
       are typical only.
