Warrigal-OSPI specification
===========================

Warrigal-OSPI is an execute-in-place controller for one octal DDR flash device, in
ASAP7 at an 800 MHz core clock. Four AHB-Lite 64-bit read ports (two instruction ports,
one data port and one DMA port) share a 32 KB, 4-way cache with 32-byte lines. A lookup
pipeline takes one request per core cycle and returns a hit's first beat five cycles
after its address phase. Misses and prefetches go to a fetch sequencer, which sends one
command per line to a flash engine in the flash clock domain. The engine drives the PHY
outside the block with two bytes per flash cycle and writes the lines into a 16-slot
prefetch ring held in a two-clock register file. Lines are installed from the ring into
the cache by a refill unit. An APB4 register file holds the configuration and the error
counters. The chip carries two controllers, and this block is one of them.

The design is one flat level, ``ospi``, and everything seen at its pins is specified in
the interface document. Every figure is at the SS corner (0.63 V, 100 C) unless
stated. Cell counts and areas are estimates until the first synthesis, and timing
figures that rest on the macros' abstract, typical-only models are estimates too.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 9 53 16

   * - Unit
     - Domain
     - Contents
     - Estimated cells
   * - Port front-end (four, ``ospi_ahb_port``)
     - core
     - AHB-Lite slave, burst address counter, two 256-bit line buffers, beat multiplexer,
       wait and error responses, ``phase_open``
     - 10,000
   * - Lookup pipeline
     - core
     - round-robin arbiter, stages L1 to L4, SEC-DED check of four tag entries, tag
       compare, ring and in-flight compare, pseudo-LRU array (256 by 3 flops), two-level
       way multiplexer, beat parity check
     - 12,000
   * - Refill and invalidate unit (``ospi_refill``)
     - core
     - reads slots out of the prefetch macro, builds tag entries with SEC-DED and parity,
       writes the tag and data macros, scrubs entries, walks the 256 sets
     - 5,000
   * - Stream trackers, ``STREAM_TRACKERS`` = 8
     - core
     - per tracker: last line, signed stride, confidence, prefetch pointer, owner port
     - 8,000
   * - Fetch sequencer
     - core
     - in-flight table, command order, cancel and abort epoch, ring bookkeeping, command
       FIFO write side, invalidate sequence
     - 4,000
   * - Flash engine
     - flash
     - command phases, chip-select hold, clock stop, 16-to-64-bit assembly, ring writer
       and slot tags
     - 3,000
   * - Crossings
     - all
     - command FIFO (4 entries), Gray ring pointers, Gray epochs, link reset handshake,
       configuration handshakes, Gray event counts
     - 1,500
   * - APB register file
     - apb
     - registers, error counters, interrupt
     - 4,000

The units add up to 47,500 cells. Clock multiplexers, clock gates and reset synchronizers
add a few hundred. ``STREAM_TRACKERS`` is the sizing parameter, accepted from 4 to 12, and
each tracker is about 1,000 cells, so the total moves from about 43,500 to 51,500 cells
across that range. After the first synthesis it is set to the value that brings the total
nearest 50,000 cells. The units are grouped in three modules, ``ospi_cache`` (ports,
lookup pipeline, refill unit, the nine 256x128 macros), ``ospi_link`` (sequencer,
trackers, crossings, flash engine) and ``ospi_config`` (APB register file and its
crossings). The top ``ospi`` holds these, the prefetch macro, and the clock multiplexers
and reset synchronizers of the three domains.

Addresses
---------

The flash byte address is ``haddr[27:0]``. The line address is ``haddr[27:5]`` (23 bits),
the set is ``haddr[12:5]`` (8 bits, 256 sets), the tag is ``haddr[27:13]`` (15 bits) and
the beat is ``haddr[4:3]``. A line is 256 bits with the byte at line offset k in bits
8k+7 to 8k, and beat b is bits 64b+63 to 64b. The cache holds 256 sets of 4 ways of 32
bytes, which is the 32 KB of the requirements.

Lookup pipeline
---------------

The pipeline serves one request per core cycle. Its requesters are the refill unit
(installs, scrubs and walk writes, highest priority), the four ports (round-robin among
themselves) and the tracker probes (lowest, granted only in a cycle with no other
request).

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Cycle
     - Stage
     - Work
   * - A
     - address
     - The port decodes the address phase, compares its line with the two line buffers,
       and registers ``haddr``, ``htrans``, ``hburst``, ``hsize`` and ``hwrite`` at the
       edge that ends the phase.
   * - A+1
     - L1
     - The arbiter grants one requester and drives the set onto the tag macro address
       with chip enable.
   * - A+2
     - L2
     - The four tag entries are checked (SEC-DED) and compared with the tag. The line is
       compared with the 16 ring slots, the 8 in-flight entries and the miss held in L3.
       The result, the hit way and the victim are registered.
   * - A+3
     - L3
     - A hit enables the two data macros of its way. An uncovered miss is registered for
       the sequencer, and a demand miss cancels speculative work. The pseudo-LRU bits of
       the set are updated. An install or walk writes the tag macro and, for an install,
       both data macros of its way.
   * - A+4
     - L4
     - The two-level way multiplexer selects the line and the parity check compares its
       eight 32-bit words with the entry's parity bits. The line is registered into the
       port's line buffer.
   * - A+5
     - beat
     - The port drives the beat from the line buffer with ``hreadyout`` 1.

The L2 result is one of four kinds.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Result
     - Action
   * - HIT
     - A valid entry with a clean syndrome holds the tag. The line goes to the port's
       buffer in L4 and the pseudo-LRU bits move away from the way.
   * - SLOT
     - The line is in completed ring slot s. The refill unit is asked to install slot s,
       and the port waits.
   * - COVERED
     - The line is in the in-flight table or is the miss held in L3. The port waits.
   * - MISS
     - None of the above. If ``flight_room`` is 1 the miss is registered for the
       sequencer as a demand miss (port) or a speculative miss (probe). Without room
       nothing is registered and the port waits.

A waiting port keeps ``hreadyout`` 0 and repeats its lookup after the next ``wake`` pulse.
The sequencer raises ``wake`` when a slot completes, when a slot is dropped, when in-flight
entries are removed (cancel, link reset) and when an invalidate finishes, and the refill
unit raises it when an install or scrub finishes. A repeated lookup is a fresh lookup, so
no result is ever final, and a port whose covering entry was removed finds its line
missing and records a demand miss. This is what settles a port that waits on a
speculative line when a cancel removes it.

Because L2 also compares the miss held in L3, two lookups of one line in consecutive
cycles are merged, so a line is never fetched twice nor placed in two ways.
``flight_room`` needs two free in-flight entries, because the lookup in L3 can take one
entry in the same cycle in which the lookup in L2 is judged.

Every refill grant (install, scrub or walk write) is followed by two cycles in which the
arbiter grants nothing. The request's L2 read and L3 write then meet no other macro
access, and no later lookup reads the tag word from before the write. A lookup granted in
one of the two cycles before the install reads the old word, and its data macro read in
L3 still comes before the install's write. During a walk only walk writes are granted,
so the walk of 256 sets takes 768 core cycles.

Victim and replacement
~~~~~~~~~~~~~~~~~~~~~~

The victim of a set is the lowest way whose entry is invalid or has a nonzero syndrome,
or else the pseudo-LRU way. The pseudo-LRU state is a 3-bit tree per set in flops. Bit 0
points to the pair of ways to replace (0 for ways 0 and 1, 1 for ways 2 and 3), bit 1
to the way within the first pair and bit 2 within the second. A hit or install of way w
sets the bits on its path to point away from w. The functions are in
``rtl/ospi_pkg.sv``.

Port front-end
~~~~~~~~~~~~~~

Each port has two 256-bit line buffers, each EMPTY, PENDING with a line, or VALID with a
line. A read whose line is VALID in a buffer is served in the cycle after its address
phase with no lookup. The address-phase compare against both buffers is done in cycle A
and registered, so ``hreadyout`` and the beat multiplexer select come from flops. A read
whose line is PENDING waits for it without a new lookup, and a PENDING buffer repeats
its own lookup on every ``wake`` until its line arrives. Any other read requests a lookup
into the buffer that is EMPTY or holds the older VALID line, and waits while both
buffers are PENDING.

While a burst continues past its current line (INCR, INCR4, INCR8, INCR16, or a WRAP8 or
WRAP16 reaching its next line), the port requests the next line right after the current
grant, into the other buffer. A buffer is overwritten only after its last beat has been
returned. With the next line requested in the cycle after the current grant, it arrives
four cycles later, while the current line still has beats to return, and a burst that
starts mid-line or is paused by BUSY keeps one beat per cycle. VALID buffers are emptied
when an invalidate finishes and whenever the port is reset. A write, or a read with
``hsize`` above 3, gets the two-cycle ERROR response without a lookup.

``phase_open`` is a flop without reset that loads ``hsel & htrans[1]`` at every edge with
``hready`` 1 and runs during core reset. At release a port with ``phase_open`` 1 gives the
ERROR response. Its power-up value is set by the first edge with ``hready`` 1, which the
AHB protocol provides during reset, and the four-state simulation drives the same.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 18 38

   * - Group
     - Macro
     - Count
     - Clock
     - Contents
   * - Data
     - fakeram_256x128
     - 8
     - core_clk
     - way w: line bits 127:0 in ``u_data<2w>``, bits 255:128 in ``u_data<2w+1>``,
       address = set
   * - Tag
     - fakeram_256x128
     - 1
     - core_clk
     - ``u_tag``: four 32-bit entries per set, way w at bits 32w+31 to 32w
   * - Prefetch
     - fakeregfile_64x64
     - 1
     - rclk core_clk, wclk flash_clk
     - ``u_prefetch``: 16 slots of four 64-bit words, word {slot, word index}

Every macro is reached through its wrapper (``ospi_sram_256x128``,
``ospi_regfile_64x64``), which holds chip enable and write enable low in test mode. Read
data is valid in the cycle after the read. The 256x128 macro has no write mask, so a
change of one tag entry is a read-modify-write of the whole word. The project supplies
simulation models of both macro types that overwrite the stored word, because the kit's
256x128 model ORs each write into it and the kit's 64x64 model does not match its
Liberty ports.

Tag entry
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - tag
     - ``haddr[27:13]`` of the line
   * - 15
     - valid
     - 1 when the entry holds a line
   * - 23:16
     - parity
     - bit i is the even parity (XOR) of line bits 32i+31 to 32i
   * - 28:24
     - Hamming
     - check bit k at bit 24+k
   * - 29
     - overall
     - makes the XOR of bits 29:0 zero
   * - 31:30
     - spare
     - 0

The SEC-DED code is a Hamming(29,24) code over bits 23:0 with an overall parity bit. Data
bit i takes the i-th code position from 1 to 29 that is not a power of two, and check bit
k covers the positions with bit k set. The syndrome is nonzero when the recomputed check
bits differ from bits 28:24 or bits 29:0 have odd parity. An entry with a nonzero
syndrome (one or two bad bits) is treated as invalid for that lookup, is the preferred
victim and counts as one tag check failure. It is not corrected in place, and the next
install in the set replaces it. The all-zero word that the walk writes is four invalid
entries with a clean syndrome.

A parity mismatch in L4 suppresses the port's line and counts one parity check failure.
The refill unit then scrubs the entry (a refill-priority request that reads the tag word
in L2 and writes it back in L3 with that entry's valid bit cleared and its check bits
recomputed) and raises ``wake``. The port's repeated lookup misses, the line is fetched
again, and the install takes the lowest invalid way, normally the scrubbed one.

Refill and invalidate unit
--------------------------

An install of ring slot s reads the slot's four words from the prefetch macro on
``core_clk``, builds the 256-bit line and its eight parity bits, and requests the
pipeline. In the install's L2, if the line is present in a valid way with a clean
syndrome the slot is only consumed. Otherwise the victim is chosen, and the new tag word
is the word just read with the victim's entry replaced (tag, valid, parity, SEC-DED).
In L3 the tag macro and the victim's two data macros are written. The unit then reports
the slot as consumed and raises ``wake``. An install is skipped, and the slot consumed,
when the slot is no longer valid. Install requests wait in a 16-bit mask with one bit per
slot and are served lowest slot first.

Error injection comes from ERR_INJECT through the configuration crossing. Bit 0 flips
entry bit 0 (tag bit 0) after the SEC-DED bits are computed, and bit 1 flips line bit 0
after the parity is computed, each on the next install, which reports it as taken.

The walk writes the all-zero word into sets 0 to 255, one per grant. It runs after core
reset and when the sequencer asks for it during an invalidate (``walk_start``,
``walk_busy``). ``core_ready`` rises when the reset walk has finished.

Prefetch ring and link protocol
-------------------------------

The fetch sequencer and the flash engine share three structures: a command FIFO from the
core to the flash domain, the ring of 16 line slots in the prefetch macro with a slot-tag
array beside it in the flash domain, and two Gray-coded ring pointers. Every command and
every in-flight entry is marked demand or speculative, and carries the abort epoch in
which it was issued.

In-flight table and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight table has 8 entries of {valid, line, demand, epoch}, and an entry's index is
the command tag of its command. An entry is created when a miss from L3 is recorded and
removed when its slot completes, when a cancel removes it (speculative entries only) or
when the link resets (all entries).

Demand commands are sent first, in the order in which their misses were recorded, and
speculative commands after them, with the instruction ports' trackers ahead of the data
and DMA ports' trackers. A demand command is a WRAP read of one line starting at the
critical beat, and a speculative command is a CONT read of one line from its base. A
command FIFO entry is 33 bits: line (23), critical beat (2), demand (1), command tag (3)
and epoch (4). The FIFO has four entries with 3-bit Gray pointers. Speculative commands
are held in the core until the flash side has acknowledged the current epoch.

Cancel
~~~~~~

A demand miss that L2 found uncovered cancels speculative work in its L3 cycle, which is
the redirect in the next cycle that the requirements ask for. Every speculative in-flight
entry is removed at once, speculative commands still queued in the core are removed, and
``wake`` is raised so that every waiting port looks up again. The 4-bit abort epoch is
incremented if any speculative work of the current epoch exists. Demand work is never
touched, so a cancel can never leave a port waiting for a demand line that nobody fetches.

The epoch crosses to the flash domain as a Gray-coded count, so two cancels in one flash
cycle move it by two and neither is lost. When the flash side sees a new epoch while a
speculative command runs, it raises ``phy_cs_n`` in the next flash cycle, releases the
partly written slot without completing it, and discards the beats still returning from
the PHY. Speculative commands of an older epoch are discarded when they are popped. The
flash side then returns the epoch as its acknowledgement, also Gray-coded.

Ring
~~~~

The flash engine reserves slots in ring order. It starts a command, or continues a held
read into its next line, only when a slot is free, which is when the write pointer is
less than 16 slots ahead of the synchronized free pointer. The ring writer packs four
16-bit beats into a 64-bit word, the first byte of each beat into the lower byte, and
writes word {slot, word index} of the prefetch macro on ``flash_clk``. For a WRAP read the
first word written is the critical beat. After the 16th beat it writes the slot tag
{line, command tag, epoch, demand} and advances the completion pointer, a 5-bit Gray count
that the core synchronizes.

The core reads each newly completed slot's tag behind the completion pointer, where it is
stable. A speculative slot whose epoch is not the current epoch belongs to a cancelled
command, including one that completed after the cancel, and is dropped at once.
Otherwise the slot becomes a valid ring slot that lookups compare against, its in-flight
entry is removed and ``wake`` is raised. A slot is consumed when the refill unit has
installed it or found its line present. The free pointer, a 5-bit Gray count to the flash
side, advances in order over consumed and dropped slots.

While the ring is full and any demand in-flight entry waits, the oldest unconsumed
speculative slot is dropped, so a demand line can always land. A PENDING line buffer
repeats its lookup on every ``wake`` until its line arrives, even when the burst that
asked for it has ended, so every demand slot is consumed.

Four epoch bits are enough because only equality matters. A speculative line of an old
epoch completes within one line time of the cancel, an invalidate waits for the flash
side's acknowledgement, and a line that passed through an epoch wrap would still hold
correct flash data.

Flash engine
~~~~~~~~~~~~

The engine pops a command when ``phy_cs_n`` is 1 or when the held read reaches the end of
a line. It sends the instruction, address, mode and dummy phases with the flash shadow's
configuration, then the 16 data cycles of the line. It counts clocked data cycles and
valid beats separately and never assumes the PHY's round trip, which is 1 to 4 flash
cycles. Because a slot is reserved before the first data cycle of each line is clocked,
every beat in the PHY's pipeline has room.

At the last data cycle of a CONT line, the engine holds chip select only when the next
FIFO entry is present, is also a CONT read, starts at the next line, and carries the same
epoch. If no slot is free at that point it keeps ``phy_cs_n`` 0 and drives ``phy_sck_en`` 0
until a slot is freed. After a WRAP read chip select always rises, because the flash
would go on wrapping within the line. The flash shadow may load only while ``phy_cs_n`` is
1 between commands (``flash_load_ok``).

Invalidate
~~~~~~~~~~

An invalidate runs in five steps. The sequencer first cancels speculative work with an
unconditional epoch increment and stops recording misses (``flight_room`` is 0). It then
waits until no demand entry is in flight and the flash side has acknowledged the epoch.
Demand lines that land meanwhile are installed and forwarded to their ports. Next every
completed slot is dropped, and the refill unit walks the 256 sets. Finally ``wake`` is
raised, the ports empty their VALID line buffers, and the busy status clears.

The order of the acknowledgement and the late slot matters. The flash side changes its
acknowledgement no earlier than one flash cycle (four core cycles) after its last
completion pointer update, and both pass two-flop synchronizers whose latencies differ by
at most one core cycle, so the core has seen the late slot by the time it sees the
acknowledgement. The slot is then
dropped by its epoch or by the third step.

Link reset
~~~~~~~~~~

A reset of either domain resets both halves of every core and flash crossing through the
handshake in ``rtl/ospi_link_reset.sv``. The flash side raises a fault flag when it is
reset. The core side, when it is reset or sees the fault, drops its request, clears its
halves for eight core cycles (longer than one flash cycle, so the flash side samples
cleared pointers before it can see a new request), and then requests the link again. The
flash side clears its halves once the request is gone, and acknowledges a new request
once its shadow has reloaded. While the link is down the core empties the ring, the
in-flight table and its command queue and raises ``wake``. No Gray pointer is ever seen
jumping, because both of its ends are cleared before either is used again.

Stream trackers
~~~~~~~~~~~~~~~

``STREAM_TRACKERS`` trackers are assigned to the ports in turn, two per port at the
planned 8. Each holds the last line, a signed stride in lines (-8 to +8, nonzero), a
2-bit confidence, a prefetch pointer and its owner port. The trackers observe every port
lookup that passes L3. An observation that continues a tracker's stride raises its
confidence, and one that matches neither of the port's trackers reallocates the one with
lower confidence, the older on a tie. From confidence 2 a tracker probes the lines along
its stride up to two lines ahead of the last observed line, if the PREFETCH bit of its
port is set. A probe is a lookup of lowest priority, and its MISS records a speculative
miss. The fetch unit raises a probe only when it can take a speculative miss.

Protocol models
~~~~~~~~~~~~~~~

The ring, command and abort rules and the pipeline's hazards are model-checked in Murphi
(``model/link.m``, ``model/pipeline.m``, run by ``make model`` outside CI). The link model
has two commands, one abort and a ring of three slots. The pipeline model has one set of
two ways, two ports, a ring of two slots and the refill writes. Both check data, order,
slot ownership and deadlock, and an unexpected message is an error. Each counterexample
becomes a testbench case.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 13 10 14 63

   * - Clock
     - Period
     - Setup uncertainty
     - Drives
   * - core_clk
     - 1.25 ns
     - 40 ps
     - ports, lookup pipeline, refill unit, trackers, sequencer, core side of the
       crossings, the nine 256x128 macros, read port of the prefetch macro
   * - flash_clk
     - 5.0 ns
     - 150 ps
     - flash engine, flash side of the crossings, write port of the prefetch macro
   * - apb_clk
     - 10.0 ns
     - 300 ps
     - APB register file, interrupt
   * - scan_clk
     - 10.0 ns
     - 300 ps
     - every flop and macro in shift mode

Hold uncertainty is 10 ps on every clock, and the three functional clocks are mutually
asynchronous. No figure is given for scan_clk, so the APB figure at the same rate is
used. A clock multiplexer (``ospi_clock_mux``) at the root of each functional domain
selects scan_clk when ``test_mode`` is 1.

Each domain has an active-low asynchronous reset pin, released through
``ospi_reset_sync``: two flops with asynchronous clear that give an active-high reset,
synchronous to the domain. They are the only flops with an asynchronous clear and stay
out of the scan chains. Control flops use that synchronous reset, and datapath flops have
none. In test mode the synchronizer output is forced inactive so that shift is never
reset. ``phase_open``, the acknowledge flops of the configuration handshakes and the
synchronizer flops have no reset.

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift``
both are 1, every flop and macro pin is clocked by scan_clk, and the macro wrappers hold
chip enable and write enable low.

Configuration and event crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APPLY copies the APB registers into holding registers, which load the core shadow
(PREFETCH) and the flash shadow (OPCODE and TIMING) through a request and acknowledge
handshake with each domain. The flash side loads and acknowledges only while
``flash_load_ok`` is 1. Each domain asks for a reload when it leaves reset, and its ready
flag (``core_cfg_ready``, ``flash_cfg_ready``) stays 0 until the reload is done, so no
command uses a default configuration after a lone reset. Error injection and the
invalidate request use handshakes of the same form.

Each check failure kind is counted in the core by a 6-bit Gray counter that advances at
most once per core cycle. The APB domain synchronizes it and adds the difference since
its last sample to the 16-bit counter. At most nine increments fall between two APB
samples, far fewer than the 64 that would wrap the count, so the difference is exact.
A Gray count sampled while it changes reads as the old or the new value, because the
bits change at least one core period apart and the crossing's wire and logic delay is
held under 1.25 ns. The core epoch and the ring pointers cross on the same principle.

Clock gating
------------

Each domain's tree starts at its clock multiplexer, and root-level clock gates
(``ospi_clock_gate``, test enable on ``scan_en``) follow it for each port front-end, the
lookup pipeline, the refill unit, the tracker bank, the sequencer, the tag macro, the
low-half and high-half data macro groups, the flash engine and the APB register file.
Each gate sits inside its group module. Its enable comes only from registered
request-detect and stage-valid flops, never combinationally from an input pin. The
request-detect flops of the ports, the synchronizers and the gates' own enable flops stay
on ungated branches. With the ports idle, the flash deselected and the clocks running,
every gate is closed and only those branches toggle.

A gate near the root receives its clock about 230 ps before the flops at nominal
insertion that drive its enable. Its enable path therefore has 1,210 - 230 = 980 ps from
the launching edge to the gate's edge, less the gate's setup of about 30 ps, which leaves
950 ps, of which the flop's clock-to-output takes 105 ps. A combinational path from an
AHB input would have had 1,210 - 560 - 230 - 30 = 390 ps, which is why no enable is taken
from a pin. This is the path that the gating check at SS watches.

Timing budgets
--------------

The core clock has a period of 1,250 ps, and its 40 ps setup uncertainty leaves 1,210 ps
per stage. Cell and net delays carry a 5% late derate and the macros a 10% late derate.
The budgets use these figures from the kit's SS libraries and the macro abstracts:

* scan flop (LVT, x2): clock-to-output about 100 ps, 105 ps derated, setup about 30 ps
* 256x128 macro: clock-to-output 218 ps, 240 ps derated, setup 50 ps
* skew schedule: tag macro clock 100 ps early, data macro clocks 120 ps early

.. list-table::
   :header-rows: 1
   :widths: 11 25 10 10 10 12 11 11

   * - Stage
     - Path
     - Launch
     - Capture
     - Schedule
     - Left, derated
     - Estimated need
     - Margin
   * - L1
     - port or refill register, arbiter, set multiplexer, tag macro address
     - 105
     - 50
     - -100
     - 955
     - 340
     - 615
   * - L2
     - tag macro, SEC-DED and tag compare, result priority, result register
     - 240
     - 30
     - +100
     - 1,040
     - 520
     - 520
   * - L3
     - hit way register, enables and set address across the macro row
     - 105
     - 50
     - -120
     - 935
     - 240
     - 695
   * - L4
     - data macros, two-level way multiplexer, run to the line buffers, parity check
     - 240
     - 30
     - +120
     - 1,060
     - 580
     - 480
   * - abort
     - L3 miss register, in-flight table, epoch, command queue and FIFO write
     - 105
     - 30
     - 0
     - 1,075
     - 420
     - 655

All figures are in picoseconds. "Left, derated" is 1,210 ps less the derated launch
delay and the capture setup, adjusted by the schedule, and is the derated time for
logic and wire. The estimated need is derated too. It counts about 35 ps per gate level
at SS and about 1 ps per micrometre of buffered wire, and it includes the row crossings
of the floorplan: about 60 um to the tag macro in L1, 150 um across the row in L3, and
about 200 um from the row to the far line buffers in L4. Without the schedule, L2 and L4
would keep only 420 and 360 ps of margin while L1 and L3 held over 700 ps. The macro
figures come from abstract, typical-only models, so these budgets are estimates, and the
first routed timing replaces them.

Hold is eased at the macro inputs, whose clocks are early. A macro output to a flop loses
the schedule offset, and the macros' early clock-to-output of 196 ps (218 ps less 10%)
covers the 120 ps with room to spare.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Interface
     - Outside
     - Inside
     - Use
   * - AHB inputs
     - 560 ps
     - 620 ps
     - pins to the port's address registers, with the phase decode and the line-buffer
       compare (30 ps setup)
   * - AHB outputs
     - 500 ps
     - 605 ps
     - line buffer through the beat multiplexer to ``hrdata``, and ``hreadyout`` and
       ``hresp`` from flops (105 ps clock-to-output)
   * - PHY inputs and outputs
     - 1,750 ps
     - 3,100 ps
     - flops at the pins, from 5,000 ps less 150 ps of uncertainty
   * - APB inputs and outputs
     - 5,000 ps
     - 4,700 ps
     - from 10,000 ps less 300 ps of uncertainty

An AHB input-to-output path would have 1,210 - 560 - 500 = 150 ps, so no AHB output
depends on an input in the same cycle, and ``hreadyout``, ``hresp`` and the beat select
come from flops. An APB input-to-output path would need 10,000 ps of the 9,700 ps
available, so ``apb_prdata`` and ``apb_pslverr`` are registered in the setup cycle and
``apb_pready`` is constant. Every path between two functional clocks passes a synchronizer
or a Gray-coded value and is held to a maximum delay of 1,250 ps, with hold unchecked
between unrelated edges. The longest crossing, from the east column to the centre band,
is about 230 um, which is about 250 ps buffered.

Skew schedule
-------------

Unscheduled core_clk flops see at most 350 ps of insertion delay and at most 80 ps of
skew among themselves, which calls for clock routing on M5 and above with a non-default
rule. The schedule gives each SRAM clock pin group and each abort-loop register group an
intended offset from the nominal insertion delay, within 150 ps of it. After routing,
the project's own script reports every intended and achieved offset, and each must be met
within 20 ps.

The first intent puts the tag and data macros early, because L2 and L4 start at a macro
output with 240 ps of access time, while L1 and L3 end at a macro input with 50 ps of
setup and carry less logic. The data macros go further than the tag macro because L4
carries the way multiplexer and the run to the line buffers. The abort-loop groups start
at nominal, since their margin is large, and are listed so that they can be moved if
the first clock tree shows the loop tight.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Group
     - Clock pins
     - Intended offset
     - Achieved
   * - tag macro
     - ``u_tag``
     - -100 ps
     - not yet routed
   * - data macros, low halves
     - ``u_data0``, ``u_data2``, ``u_data4``, ``u_data6``
     - -120 ps
     - not yet routed
   * - data macros, high halves
     - ``u_data1``, ``u_data3``, ``u_data5``, ``u_data7``
     - -120 ps
     - not yet routed
   * - prefetch macro, read port
     - ``u_prefetch`` rclk
     - 0 ps
     - not yet routed
   * - prefetch macro, write port (flash_clk)
     - ``u_prefetch`` wclk
     - 0 ps
     - not yet routed
   * - L2 result registers
     - result kind, hit way, victim, ring slot
     - 0 ps
     - not yet routed
   * - abort loop, core side
     - L3 miss register, in-flight table, epoch, command FIFO write side
     - 0 ps
     - not yet routed
   * - abort loop, trackers
     - tracker state
     - 0 ps
     - not yet routed

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is tall, at 53% utilization counting
standard cells after scan insertion and macros. The area is set at the first synthesis,
and the figures here start from the estimate of 6,900 um2 of cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - nine 256x128 macros, 16.72 um by 84 um each
     - 9 x 1,404.48 = 12,640.32 um2
   * - one 64x64 macro, 8.36 um by 28 um
     - 234.08 um2
   * - standard cells after scan (estimate)
     - 6,900 um2
   * - total
     - 19,774.40 um2
   * - core at 53%
     - 19,774.40 / 0.53 = 37,310 um2

The width is the square root of 1.5 x 37,310 um2, which gives 236.6 um by 157.7 um. Rounded
to the 0.054 um site and the 0.27 um row, the core is 236.574 um by 157.68 um. The
standard cells then have 24,430 um2 outside the macros, of which they fill 28%, and the
spare room goes to the macro channels and the clock and hold buffers.

Macro row
~~~~~~~~~

The nine 256x128 macros form one row flush with the south core edge. Each has its pins
on one long edge on M4 and obstructs M1 to M4. Macros are never rotated, only mirrored
(R0 or MY), so that each pair faces a shared channel. From west to east the row holds the
four low-half macros as two facing pairs (``u_data0`` with ``u_data2``, ways 0 and 1, then
``u_data4`` with ``u_data6``, ways 2 and 3), the tag macro facing east into the tag-stage
logic, and the four high-half macros as two facing pairs in the same order. The macros
take 9 x 16.72 = 150.48 um. With 6 um kept at the west end and 14 um at the east end for
the flash column's routing, the remaining 66.1 um makes five channels of 13.2 um, one
for each facing pair and one in front of the tag macro. Each channel holds 9.2 um of
placement rows inside the 2 um halos.

The first level of the way multiplexer sits in each pair's channel and reduces 256 read
bits to 128. The second level sits between the two channels of each half, so the 1,024
read bits become 256 within the row. The port line buffers sit just north of the row,
and ``hrdata`` runs north to the pins.

Bands and pins
~~~~~~~~~~~~~~

The port front-ends fill the north band in port order from west to east (i0, i1, d,
dma), each under its own pins. The lookup pipeline, the trackers and the sequencer are
placed in the centre band above the tag macro, so that the abort loop stays within one
cluster. The flash engine, the read side of the command FIFO and the prefetch macro form
an east column beside the PHY pins, with the prefetch macro 6 um above the row. The APB
register file sits on the west edge beside its pins, and the test pins are on the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Contents
   * - north
     - 454
     - four AHB ports of 113 pins each, ``core_clk``, ``core_rst_n``
   * - east
     - 38
     - PHY (36), ``flash_clk``, ``flash_rst_n``
   * - west
     - 91
     - APB (88), ``irq``, ``apb_clk``, ``apb_rst_n``
   * - south
     - 35
     - ``scan_clk``, ``test_mode``, ``scan_en``, 16 ``scan_in`` and 16 ``scan_out``

Each AHB port gets about 55 um of the north edge for its 113 pins, which is 0.48 um or
ten M5 tracks per pin.

Signals are routed on M1 to M7. The power grid has M1 rails, M5 and M6 straps at a
5.4 um pitch that also cross the macros' M4 rails, and M7 straps at 21.6 um that carry
the block's supply pins. Static IR drop must stay within 3% per rail (19 mV at 0.63 V)
with 3.0 mW for each 256x128 macro and 1.2 mW for the prefetch macro, 28.2 mW in all.
The block is one level, so the whole 3% is its own.

Scan
----

Every functional flop becomes a scan flop after the floorplan, and 16 chains are stitched
by location after the first global placement: fourteen for the core domain, one for the
flash domain and one for the APB domain. Chains never mix domains, so no lockup latch is
needed. The reset synchronizers, which have an asynchronous clear, stay out of the
chains, and no chain ends on a synchronizer's first stage. Clock gates take ``scan_en``
on their test enable, the root multiplexers select scan_clk, the reset synchronizers are
held inactive and the macros are held idle, all by ``test_mode``.

The design has about 6,200 flops by estimate: 5,200 in the core (of which 2,048 in the
line buffers and 768 in the pseudo-LRU array), 750 in the flash domain (of which 496 in
the 16-entry slot-tag array) and 250 in the APB domain. The core chains are then about
370 flops long, and the single flash chain, at about 750, sets the shift length of about
7.5 us per pattern at 10 ns. A shift simulation through every chain is one of the
project's own checks.

Power intent
------------

Standard-cell idle power must be at most 15% of full load, measured with the ports idle,
the flash deselected and all three clocks running at their sources. Full load is the
activity of the workload run. In idle every root gate is closed, and what remains is the
clock tree up to the gates, about 170 ungated flops (request detection, synchronizers,
gate enables and reset synchronizers, about 3% of all flops) and leakage. The estimate is
about 5% of full load for the ungated clock and about 3% for leakage, about 8% in all,
which leaves 7 points of margin. The idle run and the power report measure it.

LVT is the default threshold. SLVT is used only on paths that need it, such as L2, L4
and the way multiplexer, and is held to at most 28% of cells. RVT is used where it saves
leakage without cost, mainly in the flash and APB domains, whose stages have several
nanoseconds of slack. Hold buffers must stay under 8% of standard-cell area.
