Warrigal-OSPI interface
=======================

Warrigal-OSPI serves reads from one octal DDR flash device to four AHB-Lite read ports
through a 32 KB, 4-way cache with 32-byte lines. Misses and prefetches are fetched
through a PHY outside the block, two bytes per flash cycle in each direction. An APB4
register file holds the flash command configuration, the prefetch enables, the
invalidate control, two error counters and the interrupt. This document gives what can
be observed at the pins, and it is the reference for the testbench. The internal design
is in the specification.

Each functional interface is synchronous to the rising edge of its own clock. The three
functional clocks are asynchronous to one another. A cycle of a domain is the interval
between two rising edges of its clock, and a signal "in cycle n" is the value sampled at
the edge that ends cycle n.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``ahb_<p>_hsel``
     - in
     - core_clk
     - port select from the fabric decoder
   * - ``ahb_<p>_haddr[31:0]``
     - in
     - core_clk
     - byte address; bits 27:0 address the flash and bits 31:28 are ignored
   * - ``ahb_<p>_htrans[1:0]``
     - in
     - core_clk
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahb_<p>_hburst[2:0]``
     - in
     - core_clk
     - SINGLE, INCR, INCR4, INCR8, INCR16, WRAP4, WRAP8, WRAP16
   * - ``ahb_<p>_hsize[2:0]``
     - in
     - core_clk
     - transfer size, 0 to 3 accepted
   * - ``ahb_<p>_hwrite``
     - in
     - core_clk
     - 1 for a write, which is answered with ERROR
   * - ``ahb_<p>_hprot[3:0]``
     - in
     - core_clk
     - ignored
   * - ``ahb_<p>_hready``
     - in
     - core_clk
     - bus ready; an address phase completes in a cycle where it is 1
   * - ``ahb_<p>_hrdata[63:0]``
     - out
     - core_clk
     - read data, valid in a cycle with ``hreadyout`` 1 and ``hresp`` 0
   * - ``ahb_<p>_hreadyout``
     - out
     - core_clk
     - 0 inserts a wait state
   * - ``ahb_<p>_hresp``
     - out
     - core_clk
     - 0 OKAY, 1 ERROR
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock (1.25 ns) and its active-low asynchronous reset
   * - ``phy_cs_n``
     - out
     - flash_clk
     - flash chip select, 1 deselects
   * - ``phy_sck_en``
     - out
     - flash_clk
     - 1 lets the PHY clock the flash in this cycle
   * - ``phy_dq_out[15:0]``
     - out
     - flash_clk
     - two bytes to send in this cycle, the first on bits 15:8
   * - ``phy_dq_oe``
     - out
     - flash_clk
     - 1 when the PHY drives ``phy_dq_out`` onto the flash data lines
   * - ``phy_dq_in[15:0]``
     - in
     - flash_clk
     - two bytes received, the first on bits 15:8
   * - ``phy_dq_in_valid``
     - in
     - flash_clk
     - 1 when ``phy_dq_in`` holds a data beat
   * - ``flash_clk``, ``flash_rst_n``
     - in
     -
     - flash clock (5.0 ns) from the PHY and its active-low asynchronous reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB4 control
   * - ``apb_paddr[11:0]``
     - in
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - apb_clk
     - write data and byte strobes
   * - ``apb_pprot[2:0]``
     - in
     - apb_clk
     - ignored
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - read data, ready (always 1) and slave error
   * - ``irq``
     - out
     - apb_clk
     - interrupt, active high, level
   * - ``apb_clk``, ``apb_rst_n``
     - in
     -
     - APB clock (10.0 ns) and its active-low asynchronous reset
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     -
     - scan clock (10.0 ns) and test controls, both controls 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains

``<p>`` is one of ``i0``, ``i1``, ``d`` and ``dma`` (port index 0 to 3). The four ports
are identical and independent.

Each reset pin is synchronized in its domain by two flops that the pin clears. In the core
and APB domains a third flop without clear follows them, so these two domains enter reset
at the first rising edge of their clock after the pin falls, or at the second when the fall
comes within the setup time of that flop. The flash domain enters reset when its pin
falls, and its pins, which are driven by flops, change at the next rising edge of
``flash_clk``. Every output of the block therefore changes only just after a rising edge
of its own clock. A domain leaves reset at the second or third rising edge of its clock
after the pin rises. The cycle after that edge is called the first cycle after release
below.

Data layout
-----------

The flash is byte-addressed, and the flash address of a transfer is ``haddr[27:0]``. A
line is the 32 bytes at a multiple of 32, and a beat is the 8 bytes at a multiple of 8.
Data is little-endian on every bus: the byte at flash address ``a`` is returned on
``hrdata[8k+7:8k]`` with ``k = a mod 8``. A read of any size up to 8 bytes returns the
whole beat that holds ``haddr``, and the port does not check the alignment of ``haddr``
against ``hsize``. On the PHY, the byte at the even address of a pair is on bits 15:8.

AHB read ports
--------------

Transfers
~~~~~~~~~

An address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are all 1 at a
rising edge of ``core_clk``. Its data phase starts in the next cycle and ends in the first
cycle with ``hreadyout`` 1. The port answers every address phase as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Address phase
     - Data phase
   * - ``hsel`` 0, or ``htrans`` IDLE or BUSY
     - no wait state, OKAY
   * - NONSEQ or SEQ with ``hwrite`` 1, or with ``hsize`` above 3
     - two-cycle ERROR: ``hreadyout`` 0 and ``hresp`` 1, then ``hreadyout`` 1 and
       ``hresp`` 1
   * - NONSEQ or SEQ read with ``hsize`` 0 to 3
     - ``hreadyout`` 0 until the beat is available, then one cycle with ``hreadyout`` 1,
       ``hresp`` 0 and the beat on ``hrdata``

A port with no data phase in progress drives ``hreadyout`` 1 and ``hresp`` 0. Each beat
of a burst is a separate address phase, and the port returns the beat that holds the
``haddr`` of that address phase. ``hburst`` and ``hsize`` are used only to decide which
lines are fetched ahead. A read with ``hsize`` 0 to 3 is answered with ERROR only after a
core reset (see `Core reset`_). Responses on different ports are independent, and their
relative order is free.

Latency and streaming
~~~~~~~~~~~~~~~~~~~~~

Each port holds two line buffers. A read whose line is held valid in one of them is
answered with no wait state, in the cycle after its address phase, with one exception.
The first beat of a burst that starts mid-line, on a line held in a buffer, and leaves
that line is held for 4 cycles less the burst's beats left in that line, when that is
more than 0 (``haddr[4:3]`` cycles for doublewords), unless the next line is also held,
so that beat comes by cycle A+4 at the latest. Any other read is a lookup in the cache
pipeline, which takes one lookup per core cycle from all sources together.

With the address phase in cycle A, an uncontended lookup that hits returns its beat in
cycle A+5, so ``hreadyout`` is 0 in cycles A+1 to A+4. This is the hit latency that
verification measures (figure ``hit_latency_cycles``, at most 5).

A port fetches ahead, into its other buffer, only the lines that a burst reaches by its
``hburst`` and ``hsize``. An INCR4, INCR8 or INCR16 burst covers its number of beats times
its transfer size in bytes from its first address. It fetches the next line when that
range runs past the end of its line, and again at each line that it enters while more than
32 bytes of the burst remain. A WRAP4, WRAP8 or WRAP16 burst wraps at its number of beats
times its transfer size. At 32 bytes or less it stays in its line and fetches nothing
ahead. At 64 bytes its next line is the other line of its 64-byte block, and at 128 bytes
(WRAP16 of doublewords) the next line within its 128-byte block. An INCR burst of
undefined length always counts as leaving its line, and SINGLE never does. An
uncontended burst over cached lines therefore delivers one beat per cycle after its first
beat, whether it starts on a line boundary or in mid-line, and whether or not the master
inserts BUSY cycles (figure ``hit_cycles_per_beat``, core cycles from the first to the
last beat of an INCR16 hit burst plus one, divided by 16, at most 1.0). A buffer is
overwritten only after its last beat has been returned. An INCR burst of undefined length
fetches the line after its last beat as well, and a miss on that line is sent as a demand
command.

When several ports request lookups in the same cycle they are granted round-robin, and a
port that is not granted waits one more cycle. Refill and invalidate work in the pipeline
also delays port lookups. The latency bound applies only without contention.

Lines held in completed prefetch slots are installed in the cache one at a time. When
ports read two such lines within two cycles of each other in an otherwise quiet system,
the first beat of the line installed second comes at most 10 core cycles after the last
beat returned from the other line, however many ports read that line. Each further port
that reads the line installed second gets its beat one cycle after the port before it.

Misses
~~~~~~

A read that misses the cache holds ``hreadyout`` 0 until its line has been fetched from
the flash and installed. There is no time-out and no ERROR for a slow read. Every read
taken while both the core and flash domains are out of reset completes, and the
testbench treats a wait beyond its own limit as a hang. A line that is cached, held in a
completed prefetch slot or already being fetched is fetched a second time only after its
fetch was cancelled, its unread slot was dropped, the cached copy failed a check, or an
invalidate or a flash reset removed it (see `Collisions`_).

With its PREFETCH bit set, a port that reads a sequential stream has the stream fetched
ahead of its reads, whatever kind of burst it reads with (SINGLE, INCR, INCR4, INCR8,
INCR16, WRAP4, WRAP8 or WRAP16), and prefetching never makes a stream slower than demand
fetching. A speculative line whose fetch was cancelled is fetched again only after a port
reads a line of its stream again.

When the other ports are idle and ``phy_cs_n`` has been 1 for at least 64 flash cycles, a
read that misses with its address phase in core cycle A drives ``phy_cs_n`` 0 from the
fourth or fifth rising edge of ``flash_clk`` after the end of core cycle A+5.

Core reset
~~~~~~~~~~

While the core domain is in reset every port drives ``hreadyout`` 0 and ``hresp`` 0, so a
master that samples it completes no data phase. Both are 0 from just after the first
rising edge of ``core_clk`` after ``core_rst_n`` falls (see `Pins`_), so a master first
samples 0 at the edge after that one.

Each port keeps one flop, ``phase_open``, that has no reset and keeps running during the
reset. At every rising edge of ``core_clk`` at which ``hready`` is 1 it loads
``hsel & htrans[1]``. It is therefore 1 at release exactly when an address phase was taken
and its data phase has not ended, whether that address phase came before the reset or
during it (the fabric can complete an address phase on a shared bus while another
slave drives ``hready``). At release, a port with ``phase_open`` 1 ends that data phase
with the two-cycle ERROR response, starting in the first cycle after release, and never
with OKAY. A port with ``phase_open`` 0 drives ``hreadyout`` 1 in the first cycle after
release and takes an address phase in that cycle.

``phase_open`` is unknown at power-up until the first edge with ``hready`` 1, so in the
reset at power-up the integration must give at least one rising edge of ``core_clk`` with
``hready`` 1 while ``core_rst_n`` is low. The testbench and the four-state simulation do
the same. In a later reset ``phase_open`` keeps its value and goes on running, and no such
edge is needed. While a data phase of the port is open, ``hready`` is the port's own
``hreadyout``, which is 0 in reset, so ``phase_open`` stays 1 and that data phase ends with
ERROR after release.

After a core reset the cache is empty. The core first writes every tag set invalid (the
reset walk, 256 core cycles), and a read taken during the walk waits until the walk has
finished and its line has been fetched.

Flash PHY
---------

Commands
~~~~~~~~

The controller drives ``phy_cs_n``, ``phy_sck_en``, ``phy_dq_oe`` and ``phy_dq_out`` in
every flash cycle. Each flash read command reads exactly one 32-byte line, except that a
continuous read can be extended by further lines (see `Chip-select hold`_). A command is
sent with ``phy_cs_n`` 0 and ``phy_sck_en`` 1 in every cycle, in these phases.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 66

   * - Phase
     - Cycles
     - dq_oe
     - ``phy_dq_out``
   * - instruction
     - 1
     - 1
     - {opcode, extension} from OPCODE, the opcode on bits 15:8
   * - address
     - 2
     - 1
     - ADDR4 1: {A[31:24], A[23:16]}, then {A[15:8], A[7:0]}, with A[31:28] 0.
       ADDR4 0: {A[23:16], A[15:8]}, then {A[7:0], 8'h00}
   * - mode
     - 1 or 0
     - 1
     - {MODE_BYTE, MODE_BYTE}, present only when MODE_EN is 1
   * - dummy
     - DUMMY_CYCLES (0 to 31)
     - 0
     - 0
   * - data
     - 16 per line
     - 0
     - 0

A is the byte address of the first byte read, taken from ``haddr[27:0]`` of the line. With
ADDR4 0 the flash sees only A[23:0] and the 16 MB window repeats across the 256 MB
address space, so ADDR4 0 needs a device of at most 16 MB. ``phy_dq_out`` is 0 in every
cycle in which ``phy_dq_oe`` is 0. After the last data cycle ``phy_cs_n`` is 1 for at least max(CS_HIGH, 1) cycles, unless chip select
is held (see `Chip-select high time`_). While ``phy_cs_n`` is 1, ``phy_sck_en`` and ``phy_dq_oe``
are 0.

There are two kinds of command. A demand command reads the line of a miss. It uses the
WRAP opcode and extension (OPCODE bits 23:16 and 31:24) and starts at the beat that was
asked for, A = line base + 8 c for critical beat c, and the flash returns the line
wrapping at its 32-byte boundary. Data cycle i (0 to 15) then carries the bytes at line
offsets (8c + 2i) mod 32 and (8c + 2i + 1) mod 32. A speculative command reads a line
for a stream tracker. It uses the CONT opcode and extension (OPCODE bits 7:0 and 15:8),
starts at the line base, and its data cycle i carries line offsets 2i and 2i + 1.

A demand command with the reset configuration (4-byte address, no mode cycle, 8 dummy
cycles), for critical beat 2 of the line at 0x0012340, runs as follows. Cycle 0 is the
first cycle with ``phy_cs_n`` 0.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 14 42

   * - Cycle
     - cs_n
     - sck_en
     - dq_oe
     - dq_out
     - Phase
   * - 0
     - 0
     - 1
     - 1
     - 0x0CF3
     - instruction, WRAP opcode 0x0C and extension 0xF3
   * - 1
     - 0
     - 1
     - 1
     - 0x0001
     - address, A = 0x00012350
   * - 2
     - 0
     - 1
     - 1
     - 0x2350
     - address
   * - 3 to 10
     - 0
     - 1
     - 0
     - 0x0000
     - dummy
   * - 11 to 26
     - 0
     - 1
     - 0
     - 0x0000
     - data, line offsets 0x10 and 0x11 first, wrapping after 0x1F to 0x00
   * - 27 to 30
     - 1
     - 0
     - 0
     - 0x0000
     - deselected, CS_HIGH cycles (4 with the reset configuration)
   * - 31
     - 0
     - 1
     - 1
     - opcode
     - instruction of the next command, at the earliest

A single-line command therefore takes 1 + 2 + MODE_EN + DUMMY_CYCLES + 16 cycles with
chip select low, 27 with the reset configuration, and two single-line commands start at
least 1 + 2 + MODE_EN + DUMMY_CYCLES + 16 + max(CS_HIGH, 1) cycles apart, 31 with the
reset configuration.

Read data
~~~~~~~~~

The PHY returns one beat on ``phy_dq_in`` with ``phy_dq_in_valid`` 1 for each data cycle
that was clocked (``phy_cs_n`` 0 and ``phy_sck_en`` 1 in the data phase), in order, a
fixed number of flash cycles after that data cycle. This round trip is 1 to 4 cycles and
is a property of the PHY. The controller counts valid beats and never assumes the round
trip. ``phy_dq_in_valid`` is 0 in every other cycle, including the dummy phase. Beats of a
command that was ended early are discarded.

Chip-select hold
~~~~~~~~~~~~~~~~

Chip select is held only from one continuous read to the next. At the end of the 16th data
cycle of a line of a continuous read, the controller keeps ``phy_cs_n`` 0 only when the
next command is already queued, is also a continuous read, starts at the next line
address (not past the top of the address space), and was issued in the same abort epoch
with no cancel since. It then sends that line's 16 data cycles at once, with no
instruction, address, mode or dummy phase. After a demand (WRAP) command ``phy_cs_n``
always rises, because the flash would continue inside the wrapped line. A held continuous
read delivers one line every 16 flash cycles, which is 32 bytes in 80 ns or 400 MB/s
(figure ``flash_cycles_per_line``, flash cycles per line during the data phase of the
longest continuous read of the workload run, at most 16).

Clock stop
~~~~~~~~~~

A data cycle is clocked only when a prefetch slot is reserved for its line, so every
clocked beat has room in the ring whatever the PHY's round trip. A command is not started
until a slot is reserved for its first line, and the 16 data cycles of a line are never
interrupted. When chip select is held at a line boundary and every slot holds a demand
line or a line being installed, the controller keeps ``phy_cs_n`` 0 and drives
``phy_sck_en`` 0 until a slot is freed, then continues with the next data cycle. The
clock never stops for a slot that holds an unread speculative line, so with every port
idle a held read runs to its end and chip select rises. ``phy_sck_en`` is 0 in no other
cycle with ``phy_cs_n`` 0.

Ending a command early
~~~~~~~~~~~~~~~~~~~~~~

A speculative command is ended early when the core cancels speculative work (see
`Collisions`_). ``phy_cs_n`` then rises at most five flash cycles after the core cycle of
the cancel, in any phase of the command, and the partly read line is discarded. The next
command starts only after every beat of the ended command has been returned, and no
earlier than max(CS_HIGH, 1) cycles after ``phy_cs_n`` rose. A demand miss that comes
during a gap, or that caused the cancel, waits for the rest of it: at CS_HIGH 15 the gap
after a cancel is at least 15 cycles (75 ns), where release 1.0 needed only the drain. A demand
command is never ended early by a cancel. A reset ends the running command of either
kind. ``phy_cs_n`` is 1 from the first rising edge of ``flash_clk`` after ``flash_rst_n``
falls, and at most five flash cycles after ``core_rst_n`` falls. It stays 1 until both
domains are out of reset and, after a flash reset, the flash configuration has been
reloaded.

Chip-select high time
~~~~~~~~~~~~~~~~~~~~~

Flash devices need chip select high for a minimum time between two commands, typically
10 to 20 ns. Release 1.0 kept ``phy_cs_n`` 1 for at least one cycle; release 1.1 makes the
time programmable. CS_HIGH (TIMING bits 27:24) is the minimum number of flash cycles with
``phy_cs_n`` 1 between the end of one command and the start of the next. Values 1 to 15
are taken as they are, and 0 acts as 1. The reset value 4 gives 20 ns at 200 MHz.

The count starts with the first cycle in which ``phy_cs_n`` is 1 after a command, and the
next command's first cycle with ``phy_cs_n`` 0 comes after at least max(CS_HIGH, 1) such
cycles. This holds after every command that ends: after the last data cycle of a
continuous or a demand (WRAP) command, and after a speculative command ended early by a
cancel, where the gap also lasts until every beat has returned. A held continuous read
has no deselect and is unchanged, so a held line still arrives every 16 flash cycles. A
gap may be longer than CS_HIGH when no command is waiting, no prefetch slot is free or
FLASH_READY is 0. After a flash or core reset the count starts again once
the link is up, so the first command after a reset also follows at least CS_HIGH cycles
with ``phy_cs_n`` 1.

CS_HIGH travels with OPCODE and TIMING through APPLY into the flash shadow and follows
`Configuration changes`_. A command follows at least max(CS_HIGH, 1) cycles with
``phy_cs_n`` 1 of the CS_HIGH in the configuration that it is sent with (its opcodes,
dummy cycles, address length and mode). When a new configuration loads during a gap, its
CS_HIGH therefore governs the rest of the gap, and the cycles already spent with
``phy_cs_n`` 1 count towards it: raising CS_HIGH lengthens the current gap, and lowering
it can end the gap sooner, never below the new value. A configuration that loads at the
edge that starts a command applies from the command after it.

Two single-line commands that are not held start at least 31 cycles apart with the reset
value, against 28 in release 1.0, and 42 at CS_HIGH 15; a held continuous read is not
slowed. Software written for release 1.0 that writes the whole TIMING register with
bits 27:24 at 0 gets the one-cycle gap of that release: keep bits 27:24 at the device's
chip-select high time, or write TIMING with ``apb_pstrb[3]`` 0.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

The flash side takes a new configuration (opcodes, dummy cycles, address length, mode,
chip-select high time) only between commands, in a cycle with ``phy_cs_n`` 1. Every
command is sent wholly with one configuration, its gap before it included, and a held
continuous read keeps the configuration it started with.

APB registers
-------------

The register file is an APB4 slave with no wait states (``apb_pready`` is always 1).
``apb_prdata`` and ``apb_pslverr`` are registered in the setup cycle and valid in the
access cycle, and ``apb_prdata`` is 0 in every other cycle. A write takes effect at the
edge that ends the access cycle. An access outside the map (offsets 0x02C to 0xFFF) or a
write to a read-only register gets ``apb_pslverr`` 1, reads 0 and has no effect.
``apb_paddr[1:0]`` and ``apb_pprot`` are ignored. A write changes only the bytes whose
``apb_pstrb`` bit is 1, except where the table says otherwise. Bits not named in the table
read 0 and ignore writes.

A transfer is refused when the APB domain is in reset in its setup cycle or its access
cycle. It completes with ``apb_pslverr`` 1, a read returns 0 and a write changes nothing.
``apb_prdata`` and ``irq`` are 0 while the domain is in reset, from just after the first
rising edge of ``apb_clk`` after ``apb_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 8 15 12 12 53

   * - Offset
     - Name
     - Access
     - Reset
     - Fields and side effects
   * - 0x000
     - ID
     - RO
     - 0x4F535049
     - block identifier
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - bit 0 APPLY: start loading the core and flash shadows from OPCODE, TIMING and
       PREFETCH. Bit 1 INVALIDATE: start a cache invalidate. Writing 0 has no effect, and
       both bits may be set in one write.
   * - 0x008
     - STATUS
     - RO
     - see text
     - bit 0 APPLY_BUSY (also 1 while a shadow reloads after a reset), bit 1
       INVALIDATE_BUSY, bit 2 CORE_READY (core domain out of reset, reset walk finished,
       core shadow loaded), bit 3 FLASH_READY (flash domain out of reset, link up, flash
       shadow loaded). The reset walk does not set INVALIDATE_BUSY.
   * - 0x00C
     - OPCODE
     - RW
     - 0xF30C11EE
     - [7:0] CONT opcode, [15:8] CONT extension, [23:16] WRAP opcode, [31:24] WRAP
       extension
   * - 0x010
     - TIMING
     - RW
     - 0x04000108
     - [4:0] DUMMY_CYCLES, [8] ADDR4 (1 for a 4-byte address), [12] MODE_EN,
       [23:16] MODE_BYTE, [27:24] CS_HIGH (least number of flash cycles with ``phy_cs_n``
       1 between two commands that are not held, 0 acts as 1)
   * - 0x014
     - PREFETCH
     - RW
     - 0x0000000F
     - [3:0] stream tracker enable, bit n for port n
   * - 0x018
     - INT_STATUS
     - RW1C
     - 0
     - bit 0 CHECK_FAIL (a tag or parity check failure was counted, also while its
       counter is saturated), bit 1 INVALIDATE_DONE (an invalidate finished). Writing 1
       clears a bit, and an event in the same cycle as the clear sets it again.
   * - 0x01C
     - INT_ENABLE
     - RW
     - 0
     - bit 0 and bit 1 enable the INT_STATUS bits onto ``irq``
   * - 0x020
     - TAG_ERRORS
     - RO, write clears
     - 0
     - [15:0] tag check failures, saturating at 0xFFFF. Any write clears it, whatever
       ``apb_pwdata`` and ``apb_pstrb``, with ``apb_pslverr`` 0.
   * - 0x024
     - PARITY_ERRORS
     - RO, write clears
     - 0
     - [15:0] beat parity check failures, saturating at 0xFFFF, cleared as TAG_ERRORS
   * - 0x028
     - ERR_INJECT
     - RW
     - 0
     - bit 0: corrupt the tag entry of the next install. Bit 1: corrupt the line parity of
       the next install. A write with ``apb_pstrb[0]`` 1 replaces both bits. Each bit
       reads 1 until the core takes it and then returns to 0 (see `Error counters and
       injection`_).

STATUS reads 0x0000000C once the core and flash domains are out of reset, the reset walk
has finished and no apply or invalidate is pending. APPLY_BUSY and INVALIDATE_BUSY read 1
from the first access after their write. Every other change of a STATUS bit is
synchronized into the APB domain and follows its source two to three APB cycles later.

The reset value of OPCODE selects the CONT opcode 0xEE with extension 0x11 and the WRAP
opcode 0x0C with extension 0xF3. The reset value of TIMING selects 8 dummy cycles, a
4-byte address, no mode cycle and a chip-select high time of 4 flash cycles.

Applying the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to OPCODE, TIMING or PREFETCH changes only the APB register and has no effect on
traffic. APPLY takes the three registers, TIMING with CS_HIGH, as they are at the APPLY
write into the applied configuration, and loads it into the core shadow (PREFETCH) and the
flash shadow (OPCODE and TIMING) through a request and acknowledge handshake with each
domain. APPLY_BUSY is 1 from the write until both domains have acknowledged, about 12 APB
cycles when no command runs. The flash shadow loads only in a cycle with ``phy_cs_n`` 1.
While a load waits, a held continuous read ends at its next line boundary, so the load
waits at most for the end of the running command or held line. An APPLY written while
APPLY_BUSY is 1 is kept and runs after the current one, with the register values at its
own write. Writes to the three registers after an APPLY write take effect only with a
later APPLY.

When the core or flash domain leaves reset, its shadow loads the applied configuration
before that domain issues a command. Register values that no APPLY has taken are never
loaded. A domain in reset acknowledges an APPLY at once, so APPLY_BUSY can fall while the
domain is still in reset. The domain then loads the applied configuration when it leaves
reset, before any command, and CORE_READY or FLASH_READY shows when it has. An APB reset
returns the registers and the applied configuration to their reset values. The shadows
keep their values, so traffic continues with the configuration applied before the APB
reset, and a later reset of the core or flash domain loads the reset values into that
domain's shadow unless an APPLY has been written since.

A second APPLY that is queued behind a first and written within about two APB cycles
(20 ns) of the rise of ``flash_rst_n`` can let the first APPLY's configuration load into
the flash shadow first. The second then follows about 90 ns later. This window is the
uncertainty of the flash reset synchronizer.

Invalidate
~~~~~~~~~~

INVALIDATE empties the cache and the prefetch ring, so that later reads return data read
from the flash after the invalidate started. INVALIDATE_BUSY is 1 from the write until the
invalidate has finished, and INVALIDATE_DONE is then set. A read whose address phase
comes after INVALIDATE_BUSY has returned to 0 returns data read by a flash command that
was issued after the INVALIDATE write. A read taken while the invalidate runs may return
old or new data. An INVALIDATE written while INVALIDATE_BUSY is 1 queues exactly one more
invalidate after the first, and further writes before it starts merge into it. An
invalidate cancels speculative work as a demand miss does (see `Collisions`_), so a stream
whose speculative lines it removed is fetched ahead again only after a port reads it again.

An INVALIDATE written during a core reset, or one that a core reset interrupts, finishes
with the reset walk. INVALIDATE_BUSY falls when the walk has finished, 256 to about 320
core cycles after the release, and INVALIDATE_DONE is then set. Reads after that return
data fetched after the write, since the walk empties the cache and the link reset
empties the ring.

Error counters and injection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag check failure is counted for every lookup, of a port, a prefetch or the cache's own
refill, that reads at least one tag entry whose SEC-DED syndrome is nonzero. A beat parity failure is counted for every line read from the cache
whose stored parity does not match its data. Neither returns data to the port. The read
waits, the line is fetched again and installed over the failed entry, and the read
completes with the correct data. The number of failures counted for one corrupted entry
is at least 1 and grows with the number of lookups of its set before the refetch, so a
test checks for at least one. The core counts at most one failure of each kind per core
cycle, and two failures one core cycle apart are both counted. A failure reaches its
counter four to five APB cycles after it occurs. A write that clears a counter in the
same cycle as new failures arrive keeps those failures, and a counter keeps its value
through a core reset. Failures in the last three core cycles before a core reset may be
lost, and the core counts nothing for about five APB cycles after release, while the
reset walk runs.

ERR_INJECT bit 0 flips tag bit 0 of the entry written by the next install, after its
SEC-DED bits are computed, so the next lookup of that set fails the tag check. Bit 1 flips
bit 0 of the line written by the next install, after its parity is computed, so the next
read of that line fails the parity check. Only an install that writes a line takes a bit.
Each bit applies to one install and reads 1 until an install takes it, and a write in the
same cycle as the take wins. An install less than two APB cycles after the write may miss
it, and the bit reads 0 at most five APB cycles after the take. Writing 0 before the take
cancels the injection. A bit still pending at a core reset is delivered after the reset,
and one already taken is not repeated. APPLY is not needed for injection.

Interrupt
~~~~~~~~~

``irq`` is 1 while any bit of INT_STATUS is set together with its INT_ENABLE bit. It is a
level, synchronous to ``apb_clk``, and is cleared by writing 1 to the INT_STATUS bit.

Resets of one domain
--------------------

Each domain can be reset alone while the others run. The table gives what each lone
reset does, and the first access after it is made in the first cycle after release.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every port drives ``hreadyout`` 0 and takes no read, and open data phases end with
       ERROR after release (see `Core reset`_). The core halves of the core and flash
       crossings reset, and the flash halves follow through the link handshake, so a
       running command ends and the command queue and ring are emptied. After release the
       reset walk runs, the core shadow loads the applied configuration, and reads are
       then served from an empty cache. APB accesses continue normally, and CORE_READY is 0
       until the walk has finished.
   * - ``flash_rst_n``
     - ``phy_cs_n`` rises and the flash side stops. Both halves of every core and flash
       crossing reset through the link handshake. The core empties the ring and the table
       of lines being fetched, and every read waiting for a line looks up again. Hits are
       served throughout. Misses wait until both domains are out of reset and the flash
       shadow has reloaded, and are then fetched. FLASH_READY is 0 until then.
   * - ``apb_rst_n``
     - The registers and the applied configuration return to their reset values, and the
       APB halves of the configuration and event crossings reset. The core and flash
       shadows and the ready flags keep their values, so traffic continues with the
       configuration applied before the reset (see `Applying the configuration`_).
       Transfers during the reset are refused (see `APB registers`_). Check failures that
       occur during the reset are not counted.

Collisions
----------

The table gives the outcome wherever two requests can meet on one address or resource.
Where it says the order is free, the testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports read the same line in the same cycle or a few cycles apart
     - The lookups are granted one per cycle. The first that misses starts one fetch, and
       every later lookup of the line waits for it, including one granted in the next
       cycle. One flash command reads the line, and it is installed in one way only.
       Both reads return the same bytes. Which port receives its beat first is free.
   * - A read of a line that sits in a completed prefetch slot
     - The line is installed into the cache from the slot and the read is then served as
       a hit. If the line is also cached, the cached copy is returned and the slot is
       released without a second install.
   * - A read of a line that is being fetched
     - The read waits and is served once the line has arrived and been installed. No
       second command is sent for the line.
   * - A read of a line being fetched speculatively when a cancel removes that fetch
     - The waiting read looks up again after the cancel, misses, and its line is fetched
       by a demand command. It completes with the correct data.
   * - An install and a lookup of the same set
     - A lookup granted before the install reads the set as it was, and one granted after
       it reads the new tag word. The read returns the line it addressed either way. A
       lookup is delayed by up to three cycles by each install.
   * - A port lookup and a tracker probe
     - A probe is granted only in a cycle in which no port and no refill requests, so
       probes never delay a port.
   * - A demand miss while a speculative command runs (cancel)
     - Every speculative fetch is cancelled. A running speculative command ends early (see
       `Ending a command early`_), queued speculative commands are discarded, and a line
       of a cancelled command that completes after the cancel is dropped. No byte of a
       cancelled command is ever returned. The demand command is sent next. A stream
       whose speculative lines were cancelled is fetched ahead again only after a port
       reads a line of it again.
   * - A demand miss while a demand command runs, or two demand misses close together
     - Demand work is never cancelled. Demand commands are sent in the order in which
       their misses were found, and every waiting read completes.
   * - The completed lines in the prefetch slots and the fetches in flight together need
       more than the 16 slots, and some slots hold unread speculative lines
     - The unread speculative line that landed first, of those that no read has started
       to install, is dropped to make room, whether or not a read waits. No read waits
       behind a full ring, and no held read stops its clock for an unread line (see
       `Clock stop`_). Demand lines are never dropped, and a dropped line is fetched
       again if it is read later.
   * - INVALIDATE during traffic
     - Speculative work is cancelled and new misses wait. Demand fetches already issued
       complete and their reads are answered. Every completed slot is then dropped and all
       256 sets are written invalid, during which no port lookup is granted. Waiting reads
       then look up again and fetch new data, and every line buffer is emptied. Reads
       taken during the invalidate may return old or new data (see `Invalidate`_).
   * - APPLY while a command or a held continuous read runs
     - A held continuous read ends at its next line boundary, and the flash shadow loads
       at the first cycle with ``phy_cs_n`` 1, between two commands. Commands sent before
       it use the old configuration and commands after it the new one. Lines already in
       the ring or the cache are kept, so software invalidates when the new configuration
       changes the data read.
   * - APPLY and INVALIDATE in one write
     - Both run, and the order in which they finish is free.
   * - A PREFETCH change while trackers are active
     - Trackers of a disabled port stop issuing fetches once the core shadow has loaded.
       Speculative fetches already queued are completed.
   * - Error injection while traffic runs
     - The injection applies to the next install that writes a line, whichever port or
       prefetch caused it.
       The corrupted entry is found by the next lookup of its set (tag) or the next read
       of its line (parity), and counted as in `Error counters and injection`_. No port
       ever receives corrupted data.
   * - A check failure and a clear of its counter in one APB cycle
     - The failure is counted after the clear.
   * - Core reset during traffic
     - Every port is treated alike, as in `Core reset`_ and `Resets of one domain`_.
   * - Flash reset during traffic
     - Hits continue. Reads that were waiting for a fetch look up again and are fetched
       once the link is up. A line partly read when the reset came is never returned.
   * - APB reset during traffic
     - Reads and fetches continue with the applied configuration. An APPLY or INVALIDATE
       that had not yet reached its domain is lost. One that had reached it completes,
       but its status and INVALIDATE_DONE are not reported. An INVALIDATE written while
       that one still runs merges into it and is reported when it finishes.
   * - Reset during an invalidate
     - After a core reset the invalidate finishes with the reset walk, and
       INVALIDATE_DONE is then set (see `Invalidate`_). A flash reset removes the
       fetches that the invalidate waits for, and the invalidate then finishes.
