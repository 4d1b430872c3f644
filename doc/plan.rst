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
stated. Cell counts and areas come from synthesis of the full RTL (runs r001 to r003).
The core outline is derived from the synthesized netlist and stays an estimate until it
is frozen into the limits, and timing figures that rest on the macros' abstract,
typical-only models are estimates too.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 9 53 16

   * - Unit
     - Domain
     - Contents
     - Planned cells
   * - Port front-end (four, ``ospi_ahb_port``)
     - core
     - AHB-Lite slave, burst address counter, two 256-bit line buffers, beat multiplexer,
       wait and error responses, ``phase_open``
     - 10,000
   * - Lookup pipeline (``ospi_lookup``)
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
   * - Stream trackers (``ospi_tracker_bank``), ``STREAM_TRACKERS`` = 12
     - core
     - per tracker: last line, signed stride, confidence, look-ahead count, owner port
     - 8,000 (at 8)
   * - Fetch sequencer (``ospi_fetch``)
     - core
     - in-flight table, command order, cancel and abort epoch, ring bookkeeping, command
       FIFO write side, invalidate sequence
     - 4,000
   * - Flash engine (``ospi_flash_engine``)
     - flash
     - command phases, chip-select hold, clock stop, 16-to-64-bit assembly, ring writer
       and slot tags
     - 3,000
   * - Crossings
     - all
     - command FIFO (4 entries), Gray ring pointers, Gray epochs, link reset handshake,
       configuration handshakes, Gray event counts
     - 1,500
   * - APB register file (``ospi_apb_regs``)
     - apb
     - registers, error counters, interrupt
     - 4,000

The planned figures add up to 47,500 cells. Synthesis of the full RTL with 12 trackers
gives 32,720 cells, 6,567 of them registers, and 17,111.4 um2 with the macros (run r003),
so the block is about 33,000 cells, not the 50,000 of the plan. A tracker costs about
300 cells rather than 1,000, and across the accepted range of 4 to 12 trackers the total
moves by only about 2,500 cells, so no accepted count comes near 50,000.
``STREAM_TRACKERS`` is set to 12, the nearest, which gives each port three trackers. The
estimate is corrected here, and no logic is added to reach a size.

The units are grouped in three modules, ``ospi_cache`` (ports, lookup pipeline, refill
unit, the nine 256x128 macros), ``ospi_link`` (sequencer, trackers, crossings, flash
engine) and ``ospi_config`` (APB register file and its crossings). The top ``ospi`` holds
these, the prefetch macro, and the clock multiplexers and reset synchronizers of the three
domains.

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
       with chip enable. The tag word is read at the edge that ends L1.
   * - A+2
     - L2
     - The four tag entries are checked (SEC-DED) and compared with the tag. The line is
       compared with the 16 ring slots, the 8 in-flight entries and the miss held in L3,
       and the room for a miss is judged. The pseudo-LRU bits of the set are read with a
       bypass of the update made in L3. The result and the hit way are registered.
   * - A+3
     - L3
     - A hit enables the two data macros of its way and updates the pseudo-LRU bits. An
       uncovered miss is registered for the sequencer, and a demand miss cancels
       speculative work. An install chooses its victim and writes the tag macro and both
       data macros of the victim way, and a scrub writes the tag macro.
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
       sequencer, as a demand miss for a port and a speculative miss for a probe. Without
       room nothing is registered and the port waits.

A waiting port keeps ``hreadyout`` 0 and repeats its lookup in the cycle after the next
``wake`` or ``refill_wake`` pulse. The sequencer pulses ``wake`` for one cycle when it
takes in a completed slot (kept or dropped), drops a ring slot, cancels, discards a miss
that it could not record, sees the link go down or come up, drops the ring during an
invalidate and ends an invalidate. The refill unit pulses ``refill_wake`` in the cycle
after the L3 cycle of every install and scrub, including an install that only consumes
its slot or is skipped. A port clears a wake flag when its lookup is granted and sets it
on any pulse while that lookup is in L2, L3 or L4. A WAIT that reaches the port with the
flag set, or in a cycle with a pulse, is replayed at once, so a pulse that arrives between
the grant and the result is never lost.

A repeated lookup is a fresh lookup, so no result is ever final. A port whose covering
entry was removed finds its line missing and records a demand miss, which is what settles
a port that waits on a speculative line when a cancel removes it.

Because L2 also compares the miss held in L3, two lookups of one line in consecutive
cycles are merged, so a line is never fetched twice nor placed in two ways.
``flight_room`` is 1 while the link is up, no invalidate runs, and at least two in-flight
entries are free after counting the miss held in L3 and any probe still in the pipeline.
Two entries are needed because the lookup in L3 can take one entry in the same cycle in
which the lookup in L2 is judged. A probe needs more (see `Stream trackers`_).

The tag word used in L2 is the one read at the edge that ends L1, and a write that lands
at that edge is not seen in it. Every install or scrub grant is therefore followed by two
cycles in which the arbiter grants nothing. The request's L2 read and L3 write then meet
no other macro access, and no later lookup reads the tag word from before the write. A
lookup granted in one of the two cycles before the install reads the old word, and its
data macro read in L3 still comes before the install's write. The walk writes its
all-zero word at the edge that ends its grant cycle, so walk writes need no idle cycles.
While the walk runs only walk writes are granted, one per cycle, and the walk of 256 sets
takes exactly 256 core cycles.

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
line. A read whose line is VALID in a buffer is served from it with no lookup. The
address-phase compare against both buffers is done in cycle A and registered, so
``hreadyout`` and the beat multiplexer select come from flops. A read whose line is
PENDING waits for it without a new lookup. Any other read requests a lookup into a buffer
that is EMPTY or VALID, preferably not the one that holds the next line of its burst, and
the port waits only while both buffers are PENDING. A PENDING buffer keeps its line and
repeats its lookup on every wake until the line arrives, even after its burst has ended,
because its miss may own a demand ring slot that only its replay installs. It then
becomes free.

The next line of a burst goes into the buffer that does not hold the current line. It is
requested from the NONSEQ beat and again at each line crossing, unless a buffer already
holds or waits for it. The request follows the bytes that the burst covers, its beats
times its transfer size (``hburst`` and ``hsize``). INCR bursts of undefined length always
request it and SINGLE never does. INCR4, INCR8 and INCR16 bursts request it when their
range runs past their line, and again at a crossing while more than 32 bytes remain. A
wrapping burst of 32 bytes or less never requests a next line, one of 64 bytes requests
the other line of its 64-byte block, and one of 128 bytes (WRAP16 of doublewords) the next
line within its 128-byte block. Without contention the next line is granted right after
the current line's grant, or in the first data-phase cycle when the first beat comes from
a buffer. Next-line and replay lookups are demand lookups. An INCR
of undefined length cannot know its end, so it fetches one line past it, and that line
completes into its buffer.

A burst that starts mid-line on a VALID buffer would reach its next line before that line
can land. Unless the next line is already VALID, its first beat is held for 4 cycles less
the burst's beats left in its line, when that is more than 0 (the start beat index for
doublewords), so it is returned by cycle A+4 at the latest, and the next line, asked for
in the first data-phase cycle, arrives when the burst reaches it.
From then on an uncontended burst keeps one beat per cycle, with or without BUSY cycles.
VALID buffers are emptied at the end of every walk (after reset and during an
invalidate) and whenever the port is reset. A write, or a read with ``hsize`` above 3,
gets the two-cycle ERROR response without a lookup.

``phase_open`` is a flop without reset that loads ``hsel & htrans[1]`` at every edge with
``hready`` 1 and runs during core reset. At release a port with ``phase_open`` 1 gives the
ERROR response. Its power-up value is set by the first edge with ``hready`` 1, which the
integration gives in the reset at power-up and the four-state simulation drives the same.
In a later reset it keeps its value. ``hreadyout`` and ``hresp`` are gated by the core
reset, which rises only just after a clock edge (see `Clocks, resets and modes`_), so
neither pin moves between edges.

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
syndrome (one or two bad bits) is treated as invalid for that lookup and is the preferred
victim. A lookup of any kind (port, probe, install or scrub) that sees at least one such
entry counts one tag check failure. The entry is not corrected in place, and the next
install in the set replaces it. The all-zero word that the walk writes is four invalid
entries with a clean syndrome.

A parity mismatch in L4 suppresses the port's line and counts one parity check failure.
The refill unit then scrubs the entry. A scrub is a refill-priority request that reads the
tag word in L2 and, if the way still holds the line, writes it back in L3 with that entry
set to zero, an invalid entry with a clean syndrome. ``refill_wake`` follows, the port's
repeated lookup misses, the line is fetched again, and the install takes the lowest
invalid way, which is the scrubbed way unless a lower way is free. Without the scrub the
install would find the line present with a clean syndrome and only consume its slot, and
the port would refetch for ever.

Refill and invalidate unit
--------------------------

The refill unit keeps install requests in a 16-bit mask with one bit per ring slot. When
it starts reading the prefetch macro it takes the lowest pending slot, clears its bit, and
keeps that slot and its line for the whole install, because a slot chosen again at the
grant could pair one slot's tag with another slot's data. It reads the slot's four words
on ``core_clk`` in four cycles (word k is beat k of the line, with its lowest byte on bits
7:0), builds the 256-bit line and its eight parity bits, and requests the pipeline.

In the install's L2 the slot is only consumed if a valid entry with a clean syndrome
already holds the line, and the install is skipped if the slot is no longer valid. A
skipped install still reports its slot as consumed, and the sequencer ignores that report.
Otherwise the victim is chosen in L3, and the new tag word is the word just read with the
victim's entry replaced (tag, valid, parity, SEC-DED). In L3 the tag macro and the
victim's two data macros are written and ``slot_consume_valid`` is asserted, so the
sequencer clears the slot at the same edge. ``refill_wake`` follows in the next cycle.

Error injection comes from ERR_INJECT through the configuration crossing. Bit 0 flips
entry bit 0 (tag bit 0) after the SEC-DED bits are computed, and bit 1 flips line bit 0
after the parity is computed. A request is taken by the next install that writes the
arrays, which reports it as taken. An install that only consumes its slot or is skipped
leaves it pending.

The walk writes the all-zero word into sets 0 to 255, one per cycle, and clears the
pseudo-LRU bits of each set. It runs after core reset and when the sequencer asks for it
during an invalidate (``walk_start``). ``walk_busy`` rises in the cycle after
``walk_start``, which also clears the install request mask. A ``walk_start`` during the
reset walk starts the walk again from set 0, so an invalidate that reaches the core just
after a core reset finishes with the reset walk. The ports empty their VALID buffers when
a walk ends, and ``core_ready`` rises when the reset walk has finished.

Prefetch ring and link protocol
-------------------------------

The fetch sequencer and the flash engine share three structures: a command FIFO from the
core to the flash domain, the ring of 16 line slots in the prefetch macro with a slot-tag
array beside it in the flash domain, and two Gray-coded ring counts (completion and free)
with the free list of slot indices beside the free count. Every command and every
in-flight entry is marked demand or speculative, and every command carries the abort
epoch in which it was issued.

In-flight table and commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight table has 8 entries of {valid, line, critical beat, demand}, and an
entry's index is the command tag of its command. An entry is created when a miss from L3
is recorded and removed when its slot completes, when a cancel removes it (speculative
entries only) or when the link goes down (all entries).

Demand commands are sent first, in the order in which their misses were recorded, and
speculative commands after them, with the instruction ports' trackers ahead of the data
and DMA ports' trackers. A demand command is a WRAP read of one line starting at the
critical beat, and a speculative command is a CONT read of one line from its base. A
command FIFO entry is 33 bits: line (23), critical beat (2), demand (1), epoch (4) and
command tag (3). The FIFO has four entries with 3-bit Gray pointers. A command is pushed
only when the FIFO has space, because cancelled speculative commands stay in it until the
flash side pops and discards them, so the in-flight table does not bound its occupancy.
Speculative commands are pushed only while the flash side has acknowledged the current
epoch.

Cancel
~~~~~~

A demand miss that L2 found uncovered cancels speculative work in its L3 cycle, which is
the redirect in the next cycle that the requirements ask for. If any speculative in-flight
entry exists, every such entry is removed at once, speculative commands still queued in
the core are removed, the 4-bit abort epoch is incremented and ``wake`` is raised so that
every waiting port looks up again. Trackers with probes out are held until their port
reads their stream again (see `Stream trackers`_). Demand work is never touched, so a
cancel can never leave a port waiting for a demand line that nobody fetches.

The epoch crosses to the flash domain as a Gray-coded count, so two cancels in one flash
cycle move it by two and neither is lost. When the engine sees a new epoch while a
speculative command runs, it raises ``phy_cs_n`` at the next edge, about two to three
flash cycles after the core changed the epoch. It then waits, deselected, until every
clocked beat has returned from the PHY and rolls back the partly written slot. Only then
does its acknowledgement, also Gray-coded, move on. The engine's start, its drop of a
stale command, its hold of a CONT read and its early end all compare the synchronized
epoch, never the acknowledgement.

The acknowledgement counts up by one, modulo 16, at each quiet flash edge until it
equals the synchronized epoch. An edge is quiet when the link is up, no speculative
command runs, the engine is neither ending nor draining a command, and no line completes
at that edge or at the one before (``line_done``, and the completion pointer equal to the
receive pointer). Its Gray copy therefore changes in one bit at an edge, and each count
of lead costs one quiet flash cycle. Release 1.0 loads the acknowledgement with the
synchronized epoch at a quiet edge instead, so it jumps by two when the epoch has moved
by two, and its Gray copy then changes two bits at one edge (see `Crossing checks`_).
Speculative commands of an older epoch are discarded when they are popped, and a demand
command is never ended early.

Ring
~~~~

Slots are handed to the flash engine through a free list, a two-clock FIFO of 16 slot
indices. Entry k, modulo 16, names the slot of the engine's k-th line since the link came
up, and the list holds slots 0 to 15 in order when the link is cleared. The engine starts
a command, or continues a held read into its next line, only when its write count is less
than 16 lines ahead of the synchronized free count. The slot tag {line, command tag,
epoch, demand} is kept at entry k and written when the line is reserved. The ring writer
packs four 16-bit beats into a 64-bit word, with the lower address in the lower byte of
each beat ({``phy_dq_in[7:0]``, ``phy_dq_in[15:8]``}), and writes word {slot, word index}
of the prefetch macro on ``flash_clk``. Words are stored in line order, so a WRAP read
writes its critical beat first, at that beat's position. The completion pointer, a 5-bit
Gray count that the core synchronizes, advances one flash edge after the last word's macro
write.

The core reads each newly completed line's tag behind the completion pointer, where it is
stable, and takes its slot from the same entry of the free list. A speculative slot whose
epoch is not the current epoch, or that the core takes in during a cancel, belongs to a
cancelled command, including one that completed after the cancel, and is dropped at once
with a ``wake``. Any other slot becomes a valid ring slot that lookups compare against,
its in-flight entry is removed and ``wake`` is raised. A slot is consumed when the refill
unit has installed it or found its line present. The core frees slots in any order, one a
cycle, as they are consumed or dropped. It writes the slot's index into the free list at
its free count and advances the count, a 5-bit Gray count to the flash side, at the same
edge, so an entry is stable before the flash side can see it.

A port lookup that passes L3 on a ring slot marks the slot as installing. The mark clears
when the slot is consumed, or ages out after 32 to 64 cycles if no install follows. Every
in-flight entry needs a slot. When the completed lines not yet freed and the in-flight
entries together exceed 16, no slot is waiting to be freed and no completion is being
taken in, the core drops the unread speculative line that landed first, skipping slots
marked as installing. The drop does not wait for a port, so an unread speculative line
never stops a held read. Demand lines and installing lines are never dropped, and a
dropped line is fetched again if it is read later. A dropped slot is held for four cycles
before it is freed, so that a lookup that saw it valid just before the drop is still
caught as an install before the flash side can reuse it. A PENDING line buffer repeats its
lookup on every ``wake`` until its line arrives, so every demand slot is consumed.

Only equality of epochs is used, so a lead of the epoch over the acknowledgement under 16
counts is safe. The epoch counts on at a cancel, which needs a speculative in-flight
entry, and at the first step of an invalidate. A probe is raised only while the flash
side has acknowledged the current epoch, but a probe already in the lookup pipeline at a
cancel is still recorded after it, and the next demand miss cancels again. An invalidate
waits in its second step until the flash side has acknowledged. With the link up, a
bounded search on the whole-link harness of `Crossing checks`_ found the epoch leading
the flash side's acknowledgement by three (a cancel, a probe recorded after it, a second
cancel and an invalidate's), on release 1.0's RTL and on release 1.1's, and no lead of
four within 171 and 189 steps (run r016). No upper bound is proved. A
one-bit toggle is not enough, because a cancel and an invalidate in one flash cycle would
bring it back to the value that the flash side holds.

Flash engine
~~~~~~~~~~~~

Every ``phy_*`` output comes from a flop. The engine starts a command when ``phy_cs_n`` is
1, a slot is free and the chip-select high time has passed, or goes on at the end of a
held line; a stale speculative head is popped and dropped at any time in IDLE.
It copies the dummy count, address
length and mode from the flash shadow when the command starts, and sends the instruction
(opcode on bits 15:8), two address cycles, the optional mode cycle and the dummy cycles
with ``phy_dq_oe`` 0, then the 16 data cycles of the line. It counts clocked data cycles
and valid beats separately, ignores a valid beat with no clocked data cycle outstanding,
and never assumes the PHY's round trip, which is 1 to 4 flash cycles. Because a slot is
reserved before the first data cycle of each line is clocked, every beat in the PHY's
pipeline has room. ``phy_sck_en`` is 0 whenever ``phy_cs_n`` is 1.

Chip select is high for at least max(CS_HIGH, 1) cycles between commands (from release
1.1). A 4-bit counter, ``high``, counts the cycles with ``phy_cs_n`` 1 that have ended
since chip select last rose: it clears in every cycle with ``phy_cs_n`` 0 and in reset or
with the link down, and stops at 15. A command may start from IDLE only in a cycle in
which ``high`` is at least the flash shadow's CS_HIGH less one (0 and 1 both allow every
cycle), so the cycle of the decision is the last of the gap. The shadow's value in that
cycle is also the configuration the command copies, so a gap and the command after it
use one configuration. The engine's clock gate stays open while ``high`` is below 15, so
the count goes on in an idle gap and a miss after a long idle time never waits for it;
this adds at most 15 flash cycles of clock after each command.

Chip select is held only from a CONT read to a CONT read. At the end of the 16th data cycle
of a CONT line, the engine goes straight on with the next data cycle only when the FIFO
head is already a CONT command for the next line (not past the top line), with the same
command epoch, that epoch is still the current flash epoch, and no flash configuration
load waits (``load_wait``). If no slot is free at that point it keeps ``phy_cs_n`` 0 and
drives ``phy_sck_en`` 0 until a slot is freed. Since the core frees a slot of an unread
speculative line before the ring runs out (see `Ring`_), this stop lasts only while every
slot holds a demand line or a line being installed.
After a WRAP read chip select always rises, because the flash would go on wrapping within
the line. ``flash_load_ok`` is 1 in reset, while idle and while draining an ended
command, all with chip select high, and 0 during a command, so the flash shadow loads
only between commands.

Invalidate
~~~~~~~~~~

``invalidate_busy`` rises in the cycle after the request reaches the core, and the sequencer
then works through these steps:

#. It cancels speculative work with an unconditional epoch increment and stops recording
   misses (``flight_room`` is 0). A miss that is in L3 at that point or later is not
   recorded, and its port replays on a later wake.
#. It waits until no demand entry is in flight, no miss is being recorded, the flash side
   has acknowledged the epoch and no completed slot is still being taken in, or until the
   link is down, when the ring and the in-flight table are emptied anyway. Demand lines
   that land meanwhile are installed and returned to their ports.
#. It drops every completed slot and raises ``wake``.
#. It waits until no slot is marked as installing, so that a started install finishes,
   and starts the walk of the 256 sets.
#. When ``walk_busy`` has fallen it raises ``wake``, the ports empty their VALID line
   buffers, and the busy status clears.

The order of the acknowledgement and the late slot matters. The flash side acknowledges
only after every beat of the ended burst has returned and never at the edge of a
completion, so its acknowledgement changes at least one flash cycle (four core cycles)
after its last completion pointer update. Both pass two-flop synchronizers whose latencies
differ by at most one core cycle, so the core has seen the late slot by the time it sees
the acknowledgement, and the slot is dropped by its epoch or by the third step.

Link reset
~~~~~~~~~~

A reset of either domain takes the link down through the handshake in
``rtl/ospi_link_reset.sv``. It uses three signals, each passed through a two-flop
synchronizer: the core's request and the flash side's acknowledgement and fault. The
crossing flops of both halves (ring pointers, free list, epoch, acknowledgement and
command FIFO pointers) are not cleared by the domain reset. Each side clears its own half
in a clear step, taken only once the other side has stopped listening. The synchronizers
do see those jumps, but neither side uses what it samples until the link is up again (see
Crossing checks, reset-domain crossings).

The epoch acknowledgement holds while the link is down, the flash side's clear sets it to
zero, and it counts again only once the link is up. The flash side's link-up flag rises
only after the flash side has seen the core's request, and the core clears its
epoch before it requests the link (see below), so by then the flash side's synchronized
epoch is the core's epoch after its clear. An invalidate may still count that epoch on
before the link is up, and the acknowledgement then catches up one count a quiet edge.
No command of an older epoch exists at that point, since both sides have emptied their
queues. In release 1.0 the acknowledgement follows the core's stale epoch while the flash
side waits for the core's clear, and jumps.

A flash reset raises the fault flag and drops the acknowledgement, and ``phy_cs_n`` rises
at the next edge of ``flash_clk``. The core side drops its request and stops when it is
reset, sees the fault or loses the acknowledgement. While the link is down the core
empties the ring, the in-flight table and its command queues, and it raises ``wake``
whenever the link goes down or comes up. The core waits until both the acknowledgement and
the fault are low and no install is reading the prefetch macro. It then clears its half
for sixteen core cycles, and requests the link only if the acknowledgement and the fault
both read 0 at the end of the clear. Otherwise the clear runs again. The request therefore
stays low for at least seventeen core cycles (21.25 ns), longer than the flash side's
synchronizer and the way back, so an acknowledgement that the flash side gave to a request
that a short core reset withdrew is seen before the clear ends, and the flash side samples
cleared pointers before it can see the new request. A reset pulse of any width on either
side therefore brings the link up once after the last release. The flash side clears its
half in the flash cycle after it sees the request fall, and acknowledges a new request
only with ``flash_cfg_ready`` 1, that is once its shadow has loaded the applied
configuration. At power-on the flash side starts in its fault step and the core's request
is low, so the flash side's clear always comes before the first link-up. ``flash_ready``
is the acknowledged state of the link.

Stream trackers
~~~~~~~~~~~~~~~

``STREAM_TRACKERS`` is 12, and tracker i belongs to port i mod 4, so each port owns
three. A tracker holds the last line, a signed stride in lines (-8 to +8), a 2-bit
confidence and a look-ahead count. The trackers observe every port lookup that passes L3,
one cycle later. A lookup within eight lines of the last line of one of its port's
trackers is taken by the first such tracker. A lookup of the tracker's last line, or of the
line one stride before it, is a repeat, because a waiting port looks up both of its line
buffers again at every wake. A repeat changes neither the stride, the confidence nor the
last line. Another lookup at the same stride raises the tracker's confidence, and one at
another nonzero distance sets the new stride with confidence 1. A lookup that is near none
of its port's trackers restarts one of them, chosen in turn. From confidence 2 a tracker
asks to probe one and then two strides past its last line, if the PREFETCH bit of its port
is set.

A cancel, including the one that starts an invalidate, holds every tracker that has a
probe out. A held tracker asks for no probe until its port makes a lookup that the tracker
takes, repeat or not, and it then probes again from one stride past its last line. A
tracker with no probe out is not changed by a cancel. A cancelled speculative line is
therefore fetched again only after its port reads a line of its stream again, and with
the look-ahead by ``hburst`` and ``hsize`` of `Port front-end`_ a sequential stream read
with bursts of any kind is fetched ahead of its reads and never runs slower than demand
fetching. Requests are served instruction ports first, then the
data port, then the DMA port. A probe is a lookup of lowest priority, and its MISS
records a speculative miss.

A probe is raised only while the link is up, the core shadow is loaded, no invalidate
runs, the flash side has acknowledged the current epoch, and at least three in-flight
entries are free after counting the miss held in L3 and any probe still in the pipeline.
One probe at a time is in the pipeline, held for five cycles after its grant. Speculative
entries therefore never take the last two entries, and a demand miss always finds room
once earlier demand entries have landed.

Protocol models
---------------

The link protocol and the hazards of the lookup pipeline are model-checked in Murphi
with rumur. The link model (``model/link.m``) is a model of messages between the fetch
sequencer and the flash engine, and the pipeline model (``model/pipeline.m``) follows the
lookup pipeline, the refill unit and the sequencer's tables cycle by cycle. ``make
model`` runs both outside CI with four threads and a five-minute limit, and ``make
model-faults`` runs one copy of a model per fault switch, each of which must end with an
error. The model folder's own documents, Protocol models and Lookup pipeline model,
describe both in full.

Both models follow the ring of `Ring`_. Slots are handed out through the free list and
freed in any order, the ring drop waits for no port and skips slots marked as installing,
and a dropped slot is held before it is freed. Neither model checks the tracker hold of
`Stream trackers`_, since both let a probe be made for any line whenever the rules allow.

The requirements ask for the protocol to be model-checked before its RTL is written. That
was not done. The models were written and run while the sequencer, the flash engine and
the lookup RTL were being written. The lookup pipeline and the refill unit were written
first, and the pipeline model found them already following its rules for those units.
The sequencer and the flash engine took the rules of both models as they were written,
and those rules, which the models added to this specification, are listed below.

Size and result
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Model
     - Size (design value)
     - Last result
   * - link
     - 2 symmetric ports (4), 2 in-flight entries (8), command FIFO of 2 (4), ring of 2
       slots handed out through a free list, with counts modulo 4 (16, 32), 3 adjacent
       lines, epoch modulo 3 (16), 0 or 1 reset of either side and 0 or 1 invalidate per
       run
     - no error in three runs: 1,585,158 states in 32 s (no reset or invalidate),
       4,922,422 states in 112 s (one reset), 11,339,862 states in 122 s (one
       invalidate, without the liveness pass)
   * - pipeline
     - 1 set (256), 2 ways (4), 3 lines, 2 ports (4), ring of 2 slots freed in any order
       through a free list (16), drop hold of 4 cycles (4), 2 in-flight entries with the
       two-entry margin (8), 1 pseudo-LRU bit (3), prefetch read in 1 cycle (4), probes of
       any line in any cycle
     - no error: 6,418,403 states, 40,799,628 rules fired, 237 s. With install marks that
       may age out at any time, an error (see `What they leave out`_)

Every fault switch of ``make model-faults`` ended with the error that it guards against,
in both models. The link model's two drop faults also run with stuck states allowed, so
that each liveness property is seen to fail. The pipeline model's
FAULT_SPECULATIVE_BLOCKS_DEMAND was retired with the waited mark: with a drop that waits
for no port, speculative entries only delay a demand miss, and its run ended at the time
limit with no error.

What they check
~~~~~~~~~~~~~~~

The link model checks that the flash side writes a slot only while it is free, that an
install reads only a slot that the core holds, and that the core's ring states agree with
its counts. Every free list entry that the free count covers must name a free slot, no
slot may be named twice, and a sampled count moves by one step, never a jump. It checks
that a port is served the line it asked for, that a completed slot matches its in-flight
entry, that a line is held at most once in the ring and the in-flight table, that no
complete slot holds stale data after an invalidate, that every demand entry is backed by
its command, that the epoch never runs a full turn ahead of the flash side, and that every
reset handshake message arrives only where it is expected. Its liveness properties are
that from every state both ports can become idle, and that once new requests, probes,
resets and invalidates stop, the link drains with every port served.

The pipeline model checks that a line is never in two ways (counting entries with a
nonzero syndrome), that a covered line is never fetched again (counting a line whose
install goes on after its slot has left the ring), that a hit returns its own line's data,
that the tag word used in L2 equals the tag array, that the in-flight table never
overflows, and that an invalidate leaves no line fetched before it in the ways, the ring
or the in-flight table. It also checks that a consume report clears only the line that
its install read, which is what the hold of a dropped slot protects, and that the free
list holds every free slot once. In place of liveness it runs a drain check: from every
state with a port waiting, traffic stops, install marks with no install to come age out,
and the flash returns each in-flight line as soon as a slot is free. Every port must then
be idle within 55 cycles. The longest drain takes 48 cycles.

What they leave out
~~~~~~~~~~~~~~~~~~~

The link model leaves out cycle timing. Its lookup is atomic, and the four-cycle hold of a
dropped slot is modelled by letting any lookup inside the hold mark the slot as
installing. It also leaves out the core's stage that takes a completed slot in, the cache
itself (a served line is taken as evicted at once), the beats within a line, the critical
beat and the command phases, configuration loads, tracker behaviour (a probe may be made
for any line whenever the rules allow), resets of both sides at once, and a reset and an
invalidate in one run. It frees any slot that can be freed, where the RTL frees the
lowest-numbered one, and its invalidate keeps complete slots that are marked as
installing, where the RTL drops them too. Its ring has two slots and three lines, because
a line is held at most once in the ring and the in-flight table, so the drop can fire only
with more lines than slots; three slots with four lines did not finish in the time limit.
Its invalidate run checks invariants and stuck states but not liveness, because with the
liveness pass that run took 246 s of the five minutes. It loads the acknowledgement with the epoch, as
release 1.0 does, and counts the epoch modulo 3, so it cannot show the lead of three that
the search on the whole-link harness found (see `Ring`_).

The pipeline model leaves out line buffers and bursts, beat parity errors and their
scrub, tag errors seen on one read only, the tracker algorithm, epochs and late
completions (which the link model covers), command order, the four-cycle prefetch read,
and more than one set. Its walk writes in L3 behind two idle cycles like an install,
whereas the RTL walk writes in its grant cycle with none. Its demand miss is given room
when two entries are free or speculative, whereas the RTL gives a probe three free
entries (see `Stream trackers`_), so the RTL's form of that rule has been checked only by
the link model. Its flash may write a freed slot at the next edge, sooner than the design
can, and its link reset is taken only while no install is requested, running or marked,
because one edge stands for the whole time the link is down.

Its install marks age out only while no install of their slot is to come. In the RTL a
mark ages out 32 to 64 cycles after it is set, whatever the refill unit is doing, so an
install that starts more than 32 cycles after its lookup can outlive its mark. With marks
allowed to age out at any time (``make model-pipeline-age-outs``) the model fails "a
covered line is never fetched again": the ring drop takes a speculative slot whose install
has already read its line, a port's replay records a demand miss for that line, and the
demand slot that lands later is never asked for while the line stays cached, so it holds
a ring slot until the line is evicted, an invalidate or a link reset. The model's trace
rests on its simplifications (two slots, a one-cycle prefetch read), so it shows a
possible fault of release 1.4, not a reached one. A directed run at RTL with the internal
monitors (about 90 seeds and step periods) saw marks age out while their slot's install
was queued or running in every run, 32 to 101 times, against the rule of `Ring`_ that a
mark ages out only if no install follows. In none of those cycles was the ring over 16
lines, so no installing slot was dropped and no line was fetched twice. The bench does
not hold that run, whose end checks were not seen to fail on a bad input, and no bounded
proof decides whether the state can be reached. This is open.

Rules the models forced
~~~~~~~~~~~~~~~~~~~~~~~

These rules were added to the sequencer and flash engine because of the models:

* A probe is raised only while the flash side has acknowledged the current epoch. The
  first link run found the epoch running ahead of the flash side without bound, through
  repeated probes and cancels, until a cancelled command's epoch looked current.
* The ring drop must not wait for a demand line alone. Both models deadlocked when it
  fired only for a demand entry, with a port waiting on a speculative line behind a ring
  of unread prefetches. The models' first form of the rule was the waited mark. Both now
  follow the RTL's drop, which waits for no port (see `Ring`_). With the waited mark put
  back, the link model stops new traffic and is left with a command waiting for a slot
  while both ports are idle. The installing mark and the hold of a dropped slot came with
  the RTL, not from the models, and the pipeline model fails without either.
* Speculative entries never fill the in-flight table (three free entries for a probe).
  The link model cannot show this failure, because its free probes always rescue the
  state, and the pipeline model's form of the rule is described above.
* ``wake`` is raised when the link comes up after a reset of either side. The link model
  deadlocks without it (FAULT_NO_READY_WAKE).
* The crossing flops are cleared only by the clear step of the handshake, after the other
  side has stopped listening. With the flash side clearing at once, a demand entry was
  left with no command behind it.
* The core takes the link down only when no install is reading the prefetch macro, and a
  started install is never dropped by the ring drop or by the invalidate.
* A command is pushed only when the command FIFO has space, and epochs are compared only
  for equality.
* A completed slot that is not a late speculative slot must match its in-flight entry.
  The RTL removes the entry only on a match, and no assertion flags a mismatch yet.

The lookup pipeline and the refill unit already followed these rules of the pipeline
model: the two idle cycles after an install, the ``refill_wake`` timing, the wake flag
armed from the grant, the install that keeps its slot, the syndrome in the install's
present check and victim choice, the walk that waits for a started install, the
invalidate that drains demand entries before its walk, the two-entry margin, and a miss
at the edge of a link reset that is not recorded. The scrub before a parity refetch was
in this specification before the models, which confirm that it is needed but do not
check it.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample becomes a testbench case. The table gives the testbench runs whose
traffic contains each case, and whether a run forces it on purpose.

.. list-table::
   :header-rows: 1
   :widths: 30 40 18 12

   * - Fault
     - Case
     - Runs
     - Directed
   * - link FAULT_PROBE_BEFORE_ACK
     - probe, cancel, probe again before the acknowledgement, cancel, invalidate
     - invalidate, cancel
     - no
   * - link FAULT_DROP_DEMAND_ONLY
     - unread prefetch at the ring head, two ports wait on a line a tracker has in flight
     - cancel, workload
     - no
   * - link FAULT_HOLD_AFTER_WRAP
     - WRAP read of line L, CONT read of L+1 queued before L ends
     - config
     - yes
   * - link FAULT_KEEP_LATE_SLOT
     - speculative line completes just after a demand miss cancels it
     - cancel, invalidate
     - partly
   * - link FAULT_KEEP_SLOTS
     - invalidate with slots in the ring and demand reads in flight, flash reprogrammed
     - invalidate
     - yes
   * - link FAULT_ABORT_DEMAND
     - invalidate before the flash side pops a demand command, and two ports missing 1
       to 40 cycles apart
     - invalidate, cancel
     - partly
   * - link FAULT_CANCEL_DEMAND
     - two ports miss different lines in turn while a probe runs
     - cancel
     - yes
   * - link FAULT_NO_HANDSHAKE
     - flash reset while a demand command is still queued
     - flash_reset
     - no
   * - link FAULT_NO_CLOCK_STOP
     - held CONT stream fills the ring while nothing is read
     - hits, invalidate, workload
     - no
   * - link EPOCH_COUNT = 2
     - probe running, demand miss and invalidate in one flash cycle
     - none
     - no
   * - pipeline FAULT_NO_L3_COMPARE
     - two ports read one line one cycle apart
     - contention
     - yes
   * - pipeline FAULT_VICTIM_IGNORES_SYNDROME
     - injected tag error, line read twice, TAG_ERRORS stops rising
     - checks
     - yes
   * - pipeline FAULT_ONE_IDLE_CYCLE
     - back-to-back misses of one set from two ports, a lookup right behind the install
     - contention
     - partly
   * - pipeline FAULT_UNLATCHED_SLOT
     - two ports waiting on two completed slots with overlapping installs
     - workload, contention
     - no
   * - pipeline FAULT_LATE_WAKE_ARM
     - a port reads a line exactly as its prefetch completes
     - cancel, workload
     - no
   * - pipeline FAULT_WALK_BEFORE_DRAIN
     - invalidate during demand bursts, then new flash contents read
     - invalidate
     - yes
   * - pipeline FAULT_PRESENT_IGNORES_SYNDROME
     - injected tag error, the line is read and must complete
     - checks
     - yes
   * - pipeline FAULT_NO_FLIGHT_MARGIN
     - eight misses outstanding with probes
     - workload
     - no
   * - pipeline FAULT_DROP_FOR_DEMAND_ONLY
     - ring full of a stream, branch away, read a line a tracker has in flight
     - cancel
     - no
   * - link FAULT_DROP_WAITS_FOR_PORT
     - a held stream fills the ring with unread prefetches while the ports are idle
     - invalidate (ring_free, ring_idle)
     - yes
   * - link FAULT_NO_READY_WAKE
     - a port waits while the link comes up after a reset
     - core_reset, flash_reset
     - no
   * - link FAULT_EARLY_FREE_COUNT
     - a later slot freed before an older unread one
     - invalidate (ring_free)
     - partly
   * - link FAULT_NO_DROP_HOLD, pipeline FAULT_FREE_AT_ONCE and FAULT_NO_RECENT_CATCH
     - a lookup compares on a slot just as the drop takes it
     - none
     - no
   * - link FAULT_FREE_INSTALLING, pipeline FAULT_DROP_INSTALLING
     - a slot marked as installing when the ring drop fires
     - none
     - no

Release 1.1's +test=epoch_steps sweeps a demand miss against an invalidate while a held
read runs, so that the epoch moves by two before the flash side acknowledges. Cases
without a directed test yet are a flash reset while a demand command is still queued, the epoch running
ahead through repeated probes and cancels (no run checks how far ahead), two ports
waiting on a prefetched line behind a full ring, a held stream that fills the ring while
nothing is read, overlapping installs of two completed slots, a read that meets its
prefetch exactly as it completes, and eight misses outstanding with probes. A flash reset with both ports
waiting and the trackers idle, and a probe stream that fills the in-flight table while a
port misses, are worth tests for the two rules that the link model cannot show.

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

Each domain has an active-low asynchronous reset pin, synchronized by ``ospi_reset_sync``.
Two flops that the pin clears (``stage1_n``, ``stage2_n``) give an active-high reset that
is released at the second or third rising edge of the domain's clock after the pin rises.
In the core and APB domains a third flop without clear (``held``, loaded with the inverse
of ``stage2_n``) gates the reset, so the domain enters reset only just after a clock edge:
the first rising edge after the pin falls, or the second when the fall comes within that
flop's setup time. Those two domains drive pins from their reset through gates
(``hreadyout``, ``hresp``, ``apb_prdata``, ``apb_pslverr`` and ``irq``), and no pin moves
between edges. The flash domain's synchronizer has no third flop (``EDGE_ASSERT`` 0), so
its reset acts at once, and its pins are flops with a synchronous reset. The cleared flops
are the only flops with an asynchronous clear and stay out of the scan chains. Control
flops use the synchronous reset, and datapath flops have none. In test mode the
synchronizer output is forced inactive so that shift is never reset. ``phase_open``, the
acknowledge flops of the configuration handshakes and the synchronizer flops have no
reset. The crossing flops of the link are cleared by the link handshake, not by a domain
reset (see `Link reset`_).

There are two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift``
both are 1, every flop and macro pin is clocked by scan_clk, and the macro wrappers hold
chip enable and write enable low.

Configuration and event crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

APPLY takes OPCODE, TIMING and PREFETCH as they are at its write into the applied
configuration (``applied_*``), APB registers beside the holding registers. Every transfer,
an APPLY or a reload, loads the holding registers from the applied configuration, and
they load the core shadow (PREFETCH) and the flash shadow (OPCODE and TIMING) through a
request and acknowledge handshake with each domain, so register values that no APPLY has
taken never reach a shadow. The holding registers do not change while a transfer runs,
so their multi-bit paths to the shadows are timed as datapath-only maximum delays of at
most one period of the receiving clock. The flash side loads and acknowledges only while
``flash_load_ok`` is 1, which must hold whenever chip select is high, in reset too. While
a flash load waits (``flash_load_wait``, the synchronized request not yet acknowledged)
the engine does not continue a held read into its next line, so the read ends at its line
boundary and the load follows with chip select high. The core shadow loads about 23 ns
after the APPLY write and the flash shadow about 32.5 ns after it, plus any wait for
``flash_load_ok``.

Each domain raises its reload request (``core_reload``, ``flash_reload``) in its first
cycle out of reset and keeps it until its shadow has loaded, about 40 ns later in the core
and 55 ns in the flash domain. No reload runs during reset. The domain's ready flag
(``core_cfg_ready``, ``flash_cfg_ready``) stays 0 until the load, so no command uses a
default configuration after a lone reset. A lone APB reset returns the registers and the
applied configuration to their reset values but leaves the shadows and the ready flags as
they are. The acknowledge flops of these handshakes have no reset. They follow the
synchronized request as a third stage, so that a reset of one side cannot strand the
other, and a domain in reset acknowledges a transfer at once and loads nothing. The
applied configuration that it loads on leaving reset includes any APPLY written during
the reset. Error injection and the invalidate request use handshakes of the same form.

Each check failure kind is counted in the core by a 6-bit Gray counter that advances at
most once per core cycle. The APB domain synchronizes it and adds the difference since
its last sample to the 16-bit counter. At most nine increments fall between two APB
samples, far fewer than the 64 that would wrap the count, so the difference is exact.
A Gray count sampled while it changes reads as the old or the new value, because the
bits change at least one core period apart and the crossing's wire and logic delay is
held under 1.25 ns. The core epoch and the ring pointers cross on the same principle.
After a core reset the core counts nothing until the APB side has returned its cleared
count, about five APB cycles, which fall within the reset walk.

Crossing checks
~~~~~~~~~~~~~~~

The sign-off's crossing check judges the structure of each crossing in its configuration,
not the behaviour that its scheme relies on. The table gives every crossing of the
configuration, grouped as the configuration groups them, and what checks the rest.
``make proofs`` proves, from any state after a clear and with every other input and clock
free, that each Gray count changes in at most one bit at an edge of its clock, and it
refutes a copy of each count loaded in binary. Its proof of the epoch acknowledgement
assumes that the synchronized epoch equals the acknowledgement or leads it by one, so the
acknowledgement is checked again on the whole link from power-on, with both clocks at
their specified periods, at every flash edge with the link up. That check passes on
release 1.1's RTL and fails on release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 32 13 55

   * - Crossings
     - Scheme
     - Left to other checks
   * - Reset pins ``core_rst_n``, ``flash_rst_n`` and ``apb_rst_n`` into ``stage1_n``
       and ``stage2_n`` of ``u_core_reset_sync``, ``u_flash_reset_sync`` and
       ``u_apb_reset_sync`` (func mode)
     - ``reset``
     - A reset of one domain while the others run is exercised by +test=core_reset,
       +test=flash_reset and +test=apb_reset. Apart from power-up and the reset of all
       three after shift mode in +test=idle, no test resets two domains at once.
   * - Gray counts ``write_gray`` and ``read_gray`` of ``u_link.u_cmd_fifo``,
       ``epoch_gray`` and ``free_gray`` of ``u_link.u_fetch``, ``complete_gray`` and
       ``ack_gray`` of ``u_link.u_engine``, and ``core_gray`` of
       ``u_config.u_parity_events`` and ``u_config.u_tag_events``
     - ``synchroniser``
     - ``make proofs`` proves the one-bit steps of every count. ``ack_gray`` is proved
       on release 1.1's RTL and fails on release 1.0's. There a cancel and an invalidate up
       to about eight core cycles apart, while the engine still waits for the cancelled
       read's beats, leave the epoch two ahead, and the engine acknowledges both at one
       edge, which changes two bits. The bench's internal monitors (``make monitors``)
       check the same one-bit steps in every test and fail on release 1.0's RTL in
       +test=invalidate and +test=flash_reset,link_cancel. Release 1.0's bench lets the
       acknowledgement jump while the link is down, where it follows the synchronized
       epoch; release 1.1's bench watches it at every edge but the flash side's clear,
       since it holds while the link is down. The proofs leave out
       the clears of the link counts, which
       +test=core_reset and +test=flash_reset run, and the return of an event count to
       zero at a core reset, which no test runs with a nonzero count. The crossing bound
       limits each bit's delay alone. ``make gray-spread`` times every bit into its
       first synchronizer stage on the routed database, at SS and FF one corner a
       session, with the launch and capture clock latencies in each arrival, and fails
       a count whose spread (the latest late arrival less the earliest early one)
       reaches the shorter of its two clock periods, or a bit that reaches the other
       domain through other logic than buffers and inverters. ``make signoff`` runs it
       on all three databases.
   * - Handshake levels ``request``, ``acknowledge``, ``fault`` and ``flash_up`` of
       ``u_link.u_reset``, ``core_req``, ``core_ack``, ``core_reload``, ``flash_req``,
       ``flash_ack``, ``flash_reload``, ``inject_req``, ``inject_ack``,
       ``invalidate_request`` and ``invalidate_ack`` of ``u_config.u_sync``, and
       ``core_valid`` and ``echo`` of both event counters
     - ``synchroniser``
     - The bench's internal monitors (``make monitors``) check that ``core_hold`` and the
       ``flash_hold_*`` registers stay still from the rise of their request until its
       acknowledgement is seen, and +test=config writes PREFETCH, OPCODE and TIMING while
       APPLY_BUSY is 1 to give them a case. ``flash_hold_cs_high`` of release 1.1 is not
       watched. The sign-off's bench leaves the monitors out, and the testbench's flash
       model rejects a command that matches neither the new nor the previous
       configuration, so there a torn load is seen only when it makes such a command.
   * - Status levels ``core_ready`` of ``u_cache.u_refill``, and ``core_cfg_ready`` and
       ``flash_cfg_ready`` of ``u_config.u_sync``
     - ``synchroniser``
     - The APB side reads them only in STATUS (CORE_READY, FLASH_READY), and the
       testbench waits for both bits after every power-up.
   * - Holding registers ``core_hold``, ``flash_hold_opcode``, ``flash_hold_mode_en``,
       ``flash_hold_mode_byte``, ``flash_hold_dummy``, ``flash_hold_addr4`` and
       ``flash_hold_cs_high`` of ``u_config.u_sync``
     - ``qualified``
     - Not covered, as for the handshake levels. Their paths are timed as datapath-only
       maximum delays.
   * - Data words ``slot_tag`` of ``u_link.u_engine``, read behind the completion
       pointer, ``free_list`` of ``u_link.u_fetch``, read behind the free count, and
       ``entry`` of ``u_link.u_cmd_fifo``, read behind the write pointer
     - ``qualified``
     - That a word is written before its pointer moves and is not rewritten while it can
       be read is not covered on the RTL. The link model checks it for ring slots freed
       in order, not for the free list (see `Protocol models`_).
   * - Any flop (``u_*``) into ``scan_out`` (func mode)
     - ``other``
     - Read only in shift mode, where the chains are timed (see `Scan`_).
   * - Reset-domain crossings
     -
     - The link counts are cleared by the handshake, each side while the other is down
       (see `Link reset`_). In release 1.0, while the flash side waits for the core's
       clear, its acknowledgement follows the core's stale epoch and jumps, and the core
       ignores it until the link is up. From release 1.1 it holds at zero. +test=core_reset and +test=flash_reset run these clears. The
       link model checks their order at the level of messages (see `Protocol models`_),
       and nothing checks it on the RTL.
   * - Reconvergence
     -
     - ``acknowledge`` and ``fault`` share one synchronizer and can be seen a core cycle
       apart, and each event count crosses beside its valid flag, one stage behind it.
       The link model checks the handshake's messages but not their RTL timing, and
       nothing checks the RTL for a decision taken on two such levels seen in different
       cycles.

Clock gating
------------

Each domain's tree starts at its clock multiplexer, and root-level clock gates
(``ospi_clock_gate``, test enable on ``scan_en``) follow it. Each gate sits inside its
group module. A root gate's enable is decoded from the domain's reset and from
registered request-detect, stage-valid and command-pending flops, never from an input
pin. No flop drives the enable of the gate that clocks it, except the ``seen``
registers of the event counters, whose difference from the synchronized count holds the
APB gate open until they have caught up. With the ports idle, the flash deselected, the
APB bus quiet and the clocks running, every gate is closed and only the ungated branches
toggle.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Gate
     - Registers behind it
     - Enable
   * - ``u_cache.g_port[p].u_gate``
     - line buffers of port p
     - ``l4_fill[p]``
   * - ``u_gate_control`` in each port
     - address, burst, buffer tag, match, lead hold, kept next line, replay
     - see below
   * - ``u_cache.u_gate_lookup``
     - arbiter, L2 and L3 registers other than the stage-valid flops below, L4
       registers, pseudo-LRU array, scrub address
     - port requests, ``req``, ``probe_valid``, ``walk_busy``, ``l2_valid``,
       ``l3_valid``, ``l4_fill``
   * - ``u_cache.u_gate_macro``
     - the nine 256x128 macros
     - as the lookup gate
   * - ``u_cache.u_gate_refill``
     - install queue (``pending``), ``state``, ``scrub_pending``, ``read_valid``,
       ``core_ready``, scrub line, read word, slot, slot check, line assembly, tag
       entry, walk counter
     - ``active``, ``l3_slot``, ``parity_fail_q``, ``walk_start``, ``walk_busy``
   * - ``u_link.u_tracker_gate``
     - ``seen_valid``, ``seen_port``, ``seen_line``, trackers, victims
     - ``tracker_request_q``, ``l3_obs``
   * - ``u_link.u_fetch_gate``
     - sequencer, command FIFO write side, ``u_reset.clear_count``
     - ``fetch_request_q``, ``core_clear``, ``core_up`` low
   * - ``u_link.u_fetch.u_capture_gate``
     - ``miss_taken``, ``miss_taken_line``, ``miss_taken_word``,
       ``miss_taken_demand``, ``consume_taken``, ``consume_taken_index``,
       ``invalidate_taken``
     - ``l3_miss``, ``slot_consume_valid``, ``invalidate_req``, ``fetch_request_q``
   * - ``u_config.u_core_gate``
     - core shadow (``pf_enable``, ``core_cfg_ready``), ``core_gray``
       of both event counters
     - ``core_req_sync`` with ``core_ack`` low, ``l3_tag_fail``, ``parity_fail_q``
   * - ``u_link.u_engine_gate``
     - flash engine, command FIFO read side
     - ``engine_request_q``, ``flash_clear``, ``flash_up`` low
   * - ``u_config.u_sync.u_flash_gate``
     - flash shadow (``flash_opcode``, ``flash_dummy``, ``flash_addr4``,
       ``flash_mode_en``, ``flash_mode_byte``, ``flash_cs_high`` from release 1.1,
       ``flash_cfg_ready``)
     - ``flash_req_sync`` with ``flash_ack`` low
   * - ``u_config.u_regs_gate``
     - configuration and interrupt registers, applied configuration (``applied_*``),
       holding registers, APB side of the event counters
     - ``access_pending``, a handshake start or finish, a pending event count

A gate near the root receives its clock about 230 ps before the flops at nominal
insertion that drive its enable. Its enable path therefore has 1,210 - 230 = 980 ps from
the launching edge to the gate's edge, less the gate's setup of about 30 ps, which leaves
950 ps, of which the flop's clock-to-output takes 105 ps. A combinational path from an
AHB input would have had 1,210 - 560 - 230 - 30 = 390 ps, which is why no enable is taken
from a pin. The root gates stand beside their root multiplexer, and the gating check
times setup and hold into the enable of every gate at SS and FF. In run r011 the worst
root gate (the refill gate) had 381.7 ps of setup at SS, and the worst of all 18 gates
were 321.4 ps of setup at SS and 67.2 ps of hold at FF, both at a port's leaf gate,
whose enable takes the AHB pins.

Each port front-end also has a leaf gate (``u_gate_control``) in front of its address,
burst, buffer tag, match, lead hold, kept next line and replay registers. It opens on a
reset, an address phase (``hsel``, ``htrans[1]`` and ``hready`` from the pins), an open
data phase or error response, a pending next-line request, a buffer in REQ, FLIGHT or
WAIT, or a flush. A match, a lead hold and a kept next line only exist during an open
data phase, so every cycle in which one of those registers can load is covered. The
gate stands among its flops and receives its clock about 110 ps before the flops at
nominal insertion, against which the AHB inputs are timed, so the address decode has
about 1,210 - 560 - 110 - 50 = 490 ps. The flops that drive this
enable (``data_read``, ``data_error``, ``next_pending`` and the buffer states) stay on
the ungated branch with ``phase_open`` and ``data_error_last``.

The capture gate opens on ``l3_miss``, ``slot_consume_valid`` and ``invalidate_req``
themselves, so each input register loads on the same edge as on the free clock, and a
miss still redirects the sequencer in the cycle after ``l3_miss``. Those flops also set
``fetch_request_q`` on that edge, which holds the gate open for the edge that clears the
taken flags. The sequencer gate is not widened for these registers, because its install
mark age counter advances on every edge that the gate passes.

The refill unit's queue and sequence sit behind the refill gate, so that gate and the
lookup gate take registered copies of their activity instead. ``active`` and ``req`` are
loaded on the free clock from the next state of the queue and sequence, and they equal
the decoded values in every cycle. The tracker gate opens on ``l3_obs``, the refill
gate on ``l3_slot`` and the core configuration gate on ``l3_tag_fail``, so these three
stage-valid flops are on the ungated branch with ``l2_valid``, ``l3_valid``,
``l3_miss``, ``l4_fill`` and ``parity_fail_q``. An edge that only these wider enables
pass changes nothing else behind the gate, because no tracker moves without a lookup,
take or restart, and the refill registers hold while the unit is idle.

The one-cycle strobes (``refill_wake``, ``slot_consume_valid``, ``err_inject_taken``,
``walk_done`` and ``parity_fail_q``) stay ungated, because they must clear in the cycle
after the refill gate's enable can drop. The synchronizer stages, the acknowledge flops
of the handshakes, the reload requests (``core_reload``, ``flash_reload``), the link
handshake state and the reset synchronizers stay ungated as well. ``prdata_q``,
``pslverr_q`` and ``access_index`` load at the end of the APB setup phase, which only the
pins announce, so they stay on the ungated APB branch.

The flops that take every edge in idle are counted on the synthesized netlist. A flop
counts when its clock pin traces back through the clock net drivers to its domain's
root multiplexer without passing a clock gate, and the reset synchronizers are included.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Domain
     - Flops, run r010
     - Clocked in idle, run r009
     - Clocked in idle, run r010
   * - core_clk
     - 5,449
     - 237
     - 140
   * - flash_clk
     - 851
     - 87
     - 38
   * - apb_clk
     - 269
     - 117
     - 117
   * - all
     - 6,569
     - 441
     - 295

Of the 140 core flops, 60 are the request-detect flops of the ports and 46 are
synchronizer stages, handshake acknowledge flops and reset synchronizer flops. The
other 34 are gate-enable flops, strobes, the link handshake state and the injection and
invalidate handshakes.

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

The first intent put the tag and data macros 100 ps and 120 ps early, because L2 and L4
start at a macro output with 240 ps of access time, while L1 and L3 end at a macro input
with 50 ps of setup and carry less logic. That intent could not be built: the macro
branch (tap, gate, trunk and branch buffers) is as deep as the register tree, and tapped
at the root multiplexer's own output the macros came out only 45 to 51 ps early (run
r004, with the root at the north-east corner).

The schedule now takes each group's offset from the timing. The worst setup and hold
slack into and out of each group's clock pins at SS and FF gives the offset at which the
two sides balance, bounded by 150 ps, by the FF hold slack less the 15 ps margin of hold
repair, and by the earliest offset that the tree can build. A group whose balance point
lies within 20 ps of nominal stays there. The clock skew schedule gives the figures, the
balance points, the intended and achieved offsets and the margin of each group.

Speed grade at 900 MHz
----------------------

The performance variant of the chip runs its fabric, and so core_clk, at 900 MHz. The
grade is release 1.1's RTL implemented again for a core_clk period of 1,111 ps, in
release 1.1's outline, pins and pin order, so that it can take release 1.1's place.
flash_clk (200 MHz), apb_clk and scan_clk keep their periods, and every target of the
requirements holds at the new period. The outside budgets of the ports stay the same in
picoseconds, because the crossbar hop, the PHY and the APB wires do not change with the
clock, so the grade's margin comes out of the time inside the block.

Stage budgets
~~~~~~~~~~~~~

A core cycle of 1,111 ps less the 40 ps setup uncertainty leaves 1,071 ps per stage,
139 ps less than at 800 MHz. The cell figures are those of `Timing budgets`_. The
schedule column is release 1.1's achieved offsets (data macros 29 to 31 ps early, tag
macro 36 ps early), because the first intent of 100 to 120 ps could not be built, and
the grade derives its own schedule from its own slacks.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 11 12 12 17 20

   * - Stage
     - Launch
     - Capture
     - Schedule
     - Left at 1,111
     - Estimated need
     - Release 1.1, routed worst at 1,250
     - Left at 1,111 from the routed worst
   * - L1
     - 105
     - 50
     - -35
     - 881
     - 340
     - 189.6 into the tag macro
     - 50.6
   * - L2
     - 240
     - 30
     - +35
     - 836
     - 520
     - 152.8 out of the tag macro
     - 13.8
   * - L3
     - 105
     - 50
     - -30
     - 886
     - 240
     - 310.3 into the data macros
     - 171.3
   * - L4
     - 240
     - 30
     - +30
     - 831
     - 580
     - 146.5 out of the data macros
     - 7.5
   * - abort
     - 105
     - 30
     - 0
     - 936
     - 420
     - 140.2 into the L3 miss register
     - 1.2
   * - trackers
     - 105
     - 30
     - 0
     - 936
     -
     - 97.2 into, 80.7 out of the trackers
     - -41.8 and -58.3

All figures are in picoseconds and derated as in `Timing budgets`_. The routed worst
is the worst setup slack at SS into or out of the group's clock pins in the clock skew
schedule (run r010), at the 800 MHz period. Release 1.1 keeps release 1.0's core_clk
logic and placement, so these paths are unchanged in it. The estimate of need at
800 MHz left 390 to 785 ps of margin where the routed layout kept 140 to 310 ps, so the
last column, the routed slack less 139 ps, is the figure that the grade starts from.

L1 and L2 together keep 64.4 ps and L3 and L4 together 178.8 ps, so the tag and data
macro offsets can balance each pair. The grade's schedule sets them at the balance points
of its own routed slacks (the tag macro near 54 ps early by release 1.1's figures), and
each side must keep more than the 20 ps that an achieved offset may lie from its intent.
L2 and L4 start at a macro output, so they rest on the macros' typical-only view with its
10% derate and are estimates.

The tracker loop cannot be balanced by the clock: its two sides sum to -100.1 ps, and an
offset of the tracker registers moves slack from one side to the other. Both sides are
single-cycle logic behind registers. Into the trackers, the observed line fans out to a
23-bit difference in each of the twelve trackers, the near tests and the claim priority.
Out of them, each tracker's probe line is a 23-bit sum of its last line and its stride,
and a priority choice over the twelve requests feeds the sequencer's probe register,
beside the observed line's compare against the 16 ring slots. At 800 MHz synthesis built
the sums as ripple-carry chains, which met that clock, and the grade closes the loop by
synthesis for the shorter period, placement and threshold choice alone, with the RTL
unchanged. The abort loop's L3 miss register, with 1.2 ps to spare, is closed the same way.

Floorplan, pins and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's outline, macro row, prefetch macro, power grid and pin
sides. The pin placer orders the pins of each edge by the netlist, which the grade
changes, so the grade places every signal pin from a table written from release 1.1's
routed database, at its layer, centre and size. The grade's synthesis times the ports
from the registers' mean clock arrival, as the constraints do once the tree is built,
because a port register's budget at 1.111 ns leaves no room for the tree's depth that
synthesis would otherwise credit to the inputs.

Clock gate enables
~~~~~~~~~~~~~~~~~~

A root gate receives its clock about 230 ps before the flops at nominal insertion that
drive its enable, so its enable path has 1,071 - 230 - 30 = 811 ps from the launching
edge, of which the flop's clock-to-output takes 105 ps. A port's leaf gate receives its
clock about 110 ps early, and the address decode from the AHB pins has
1,071 - 560 - 110 - 50 = 351 ps, against 490 ps at 800 MHz. The worst gate enables of
release 1.0 (321.4 ps at a port's leaf gate and 381.7 ps at the refill gate, run r011)
would keep about 182 and 243 ps at 1,111 ps.

Port budgets at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 42

   * - Interface
     - Outside
     - Inside at 800 MHz
     - Inside at 900 MHz
     - Derivation
   * - AHB inputs
     - 560 ps
     - 620 ps
     - 481 ps
     - 1,111 - 40 - 560 - 30 (setup of the port register)
   * - AHB outputs
     - 500 ps
     - 605 ps
     - 466 ps
     - 1,111 - 40 - 500 - 105 (clock-to-output of the port flop)
   * - PHY inputs and outputs
     - 1,750 ps
     - 3,100 ps
     - 3,100 ps
     - 5,000 - 150 - 1,750, flash_clk unchanged
   * - APB inputs and outputs
     - 5,000 ps
     - 4,700 ps
     - 4,700 ps
     - 10,000 - 300 - 5,000, apb_clk unchanged

The port budgets count from the mean clock arrival at the registers of each check, with
its derates, so the insertion delay of the tree drops out, and only a port register's
own offset from that mean comes off its budget. The sign-off holds the registers on port
paths within 5% of the period or 30 ps of the mean on ASAP7. Taking the tighter 30 ps,
the inside budgets net of an offset are 451 ps for AHB inputs and 436 ps for AHB outputs,
and the leaf gate's decode keeps 321 ps, all tighter than at 800 MHz, so a port register
that passed at 800 MHz is timed again. An AHB input-to-output path would have
1,071 - 560 - 500 = 11 ps, so the rule that no AHB output depends on an input in the same
cycle holds more firmly. Every crossing between the functional clocks, each reset pin and
each scan pin is held to one core cycle, 1,111 ps, in both modes, and the longest
crossing (about 230 um, about 250 ps buffered) keeps over 850 ps.

Hold on a same-edge check does not depend on the period, but the grade's own schedule
and its closure do move it. A macro clock taken earlier takes as much from the hold of
the paths out of the macro, SLVT cells added for setup shorten the FF delays, and a hold
buffer added on L2 or L4 costs setup where little is left. Hold is therefore timed again
at FF in both modes on the grade's database, each offset stays within the FF hold slack
less the 15 ps margin of hold repair, and the hold-buffer share is reported against 8%.

Latency, power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline and the bench figures are counted in cycles and are unchanged: a hit's first
beat five core cycles after its address phase (5.56 ns), one beat per cycle, and a line
every 16 flash cycles. What changes is the ratio of the clocks. A flash cycle now holds
four or five core edges and an APB cycle nine or ten, against four and eight, and the
phase between core and flash edges drifts from cycle to cycle, so the bench, its internal
monitors and the full-load run are run at 1.111 ns. The synchronizers of the crossings
take two core cycles, which are shorter now, and the counts that the specification gives
in core cycles against a slower clock (a flash cycle, the APB samples of the event
counters) grow by one.

Dynamic power scales with the clock by 900/800, and the macro figures for the IR drop are
3.375 mW per 256x128 macro and 1.35 mW for the prefetch macro. Release 1.1's static drop
was 1.02% (7.12 mV on the 0.7 V supply of the sign-off's power analysis, an estimate), so
at 9/8 of the current it is about 1.15% (8.0 mV), against the limit of 3%. The ungated
tree and the
full-load activity both scale with the clock while leakage does not, so the idle ratio
changes little from release 1.1's 7.22%, and SLVT cells added for closure add leakage
to both sides.

Floorplan
---------

The core is a rectangle 1.5 times as wide as it is tall, at 53% utilization counting
standard cells after scan insertion and macros. Its size was derived from the synthesized
netlist on every run until the RTL freeze, and is now fixed at 224.748 um by 149.850 um
in the flow settings, so that a later netlist cannot move it. The die, with its 2.16 um
margin, is 229.068 um by 154.170 um (35,315 um2), within the locked goal of 35,316 um2.
The figures below, from run r002, show how the size was derived.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - nine 256x128 macros, 16.72 um by 84 um each
     - 9 x 1,404.48 = 12,640.32 um2
   * - one 64x64 macro, 8.36 um by 28 um
     - 234.08 um2
   * - standard cells after scan swap (run r002)
     - 4,813.2 um2
   * - total
     - 17,687.6 um2
   * - core at 53%
     - 17,687.6 / 0.53 = 33,373 um2

The width is the square root of 1.5 x 33,373 um2, which gives 223.7 um by 149.2 um.
Rounded down to the 0.054 um site and the 0.27 um row, the core is 223.722 um by
149.040 um, and run r002 starts placement at 53.6% utilization. Run r001, on an earlier
netlist, gave 222.750 um by 148.500 um. The standard cells have about 20,470 um2 outside
the macros, of which they fill about 24%, and the spare room goes to the macro channels
and the clock and hold buffers. The plan's first estimate of 6,900 um2 of cells gave
236.6 um by 157.7 um, and the smaller netlist narrows the core by about 13 um.

Macro row
~~~~~~~~~

The nine 256x128 macros form one row flush with the south core edge. Each has its pins
on one long edge on M4 and obstructs M1 to M4. Macros are never rotated, only mirrored
(R0 or MY), so that each pair faces a shared channel. From west to east the row holds the
four low-half macros as two facing pairs (``u_data0`` with ``u_data2``, ways 0 and 1, then
``u_data4`` with ``u_data6``, ways 2 and 3), the tag macro facing east into the tag-stage
logic, and the four high-half macros as two facing pairs in the same order. The macros
take 9 x 16.72 = 150.48 um. With 6 um kept at the west end and 14 um at the east end for
the flash column's routing, the remaining 53.2 um makes five channels of 10.648 um, one
for each facing pair and one in front of the tag macro. Each channel holds about 6.6 um
of placement rows inside the 2 um halos.

The first level of the way multiplexer is meant for each pair's channel, where it reduces
256 read bits to 128. In run r002 the placer filled the channels of the ways 2 and 3
low pair, the tag macro and the first high pair, and left the outer channels nearly
empty, so the first level sits north of the row there. The second level sits between the two channels of each half, so the 1,024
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
edge. ``core_clk`` and ``core_rst_n`` stand in the middle of the north edge, between the
i1 and d ports and over the lookup pipeline, so that the root multiplexer and the root
gates beside it are close to the abort loop and the ungated branch of the tree is short.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Contents
   * - north
     - 454
     - four AHB ports of 113 pins each, with ``core_clk`` and ``core_rst_n`` between i1 and d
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
by location after the first global placement: thirteen for the core domain, two for the
flash domain and one for the APB domain. Chains never mix domains, so no lockup latch is
needed. The flops of the reset synchronizers that the pins clear stay out of the chains,
and no chain ends on a synchronizer's first stage. Clock gates take ``scan_en``
on their test enable, the root multiplexers select scan_clk, the reset synchronizers are
held inactive and the macros are held idle, all by ``test_mode``.

Synthesis gives 6,567 registers with 12 trackers (run r003). The line buffers take 2,048
of them, the pseudo-LRU array 768 and the 16-entry slot-tag array in the flash domain
496. A shift simulation through every chain is one of the project's own checks.

The longest chain sets the shift length, and the chains are balanced against it. Every
chain of the core and flash domains must be within 10% of the mean length of those
15 chains, and the longest chain must be within 10% of the mean of all 16. The APB chain
holds the whole APB domain and can't be lengthened without mixing domains. It is shorter
than the mean and does not set the shift length, and the check reports it as such.

Run r010 stitched 6,563 scan flops, all 6,569 registers but the six of the reset
synchronizers. The thirteen core chains hold 419 flops each and the flash chains 424 and
425, against a mean of 419.7 over those fifteen. The longest chain is 3.6% over the mean of
all 16 chains (410.2 flops), so a pattern shifts in about 4.3 us at 10 ns.
Run r002, with one flash chain of 849 flops and fourteen core chains of 379 to 386, took
about 8.5 us. The chains take the scan pins from west to east.

Release 1.1 adds 16 flops by a functional ECO, and the ECO stage puts each on the nearest
leaf of its own clock and into that leaf's chain, after a neighbour: the APB chain grows
to 275 and flash chain 1 to 432. Every core and flash chain then lies within 10% of their
mean of 420.3 flops (378.2 to 462.3), and the longest is 5.1% over the mean of all 16 (411.2),
so a pattern shifts in about 4.3 us. The table gives release 1.0's lengths, with 1.1's
where they differ.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0
     - APB
     - 267 (275 in release 1.1)
   * - 1
     - flash
     - 424 (432 in release 1.1)
   * - 2
     - core
     - 419
   * - 3
     - core
     - 419
   * - 4
     - core
     - 419
   * - 5
     - core
     - 419
   * - 6
     - core
     - 419
   * - 7
     - flash
     - 425
   * - 8
     - core
     - 419
   * - 9
     - core
     - 419
   * - 10
     - core
     - 419
   * - 11
     - core
     - 419
   * - 12
     - core
     - 419
   * - 13
     - core
     - 419
   * - 14
     - core
     - 419
   * - 15
     - core
     - 419

Power intent
------------

Standard-cell idle power must be at most 15% of full load, measured with the ports idle,
the flash deselected and all three clocks running at their sources.

Full load is the block's highest sustained activity. Every port issues bursts back to
back, with no idle cycle between the end of one burst and the address phase of the next.
The two instruction ports read lines that are resident in a warm cache, so every access
hits and each returns a beat every cycle. The data and DMA ports read ascending lines that
are not cached, so the flash engine streams continuous reads with chip select held, one
32-byte line per 16 flash cycles, and every line is installed. The APB bus is quiet. The
testbench run ``fullload`` builds this state, and its steady window is the full-load
activity for the power and IR-drop analysis. The flash-bound workload run is reported
beside it.

In idle every root gate is closed, and what remains is the ungated part of each clock
tree, the registers on it and leakage. The root gates stand beside their root
multiplexer, and the core_clk root is in the middle of the north edge, so the ungated
core_clk branch runs from there to the gates and to the 141 core_clk registers that stay
clocked (request detection, synchronizers, gate enables and one-cycle strobes). 38
flash_clk and 117 apb_clk registers stay clocked too. The first estimate was about 5%
of full load for the ungated clock and about 3% for leakage.

The measurement did not bear the estimate out at first. Run r007 gave 37.2% against the
workload run, with 671 flops clocked in idle, and run r009 gave 19.25% with 441, the
ungated core_clk tree taking 0.37 mW of the 0.744 mW idle figure from a root at the
north-east corner. Run r010, with the gates and the root placement above, gives
0.578 mW in idle, 7.22% of full load (8.005 mW) and 15.21% of the workload run. The
ungated core_clk tree still takes most of the idle figure (0.308 mW). The power report gives the breakdown by clock domain, unit group and
tree segment.

LVT is the default threshold. SLVT is used only on paths that need it, such as L2, L4
and the way multiplexer, and is held to at most 28% of cells. RVT is used where it saves
leakage without cost, mainly in the flash and APB domains, whose stages have several
nanoseconds of slack. Hold buffers must stay under 8% of standard-cell area.

The layouts do not follow that default. Synthesis, given all three thresholds, maps most
cells to RVT, and repair adds LVT and SLVT where paths need them: in run r030's release
1.1 database RVT holds about 88% of the standard-cell area, LVT about 7% and SLVT about
5% (4.56% of cells). The LVT figures of the timing budgets are therefore on the fast side
for most cells, and the signed-off timing of each release is the measure.

Spare cells
-----------

Release 1.1 is signed off for the chip's tape-out. After tape-out a fix to the block is
made in metal alone, by rewiring cells that already stand in the base layers, because new
base masks mean a re-spin. Release 1.3 is release 1.1 with spare cells added to its routed
database, so that such a fix is possible. The spares help only in the database that is
taped out: the chip takes release 1.3 in place of release 1.1 once release 1.3 is signed
off, and the integration notes say so. Its function, RTL, bench, pins, outline,
floorplan, power grid, clock tree, scan chains and every placed cell are release 1.1's.
The 900 MHz grade (release 1.2) has no spares.

Groups
~~~~~~

A spare group holds the cells that the usual small fixes need: an inverted or gated
condition, a changed select, a parity or compare bit, a reset value, or one more register.
Every cell is RVT, the class that the design mostly uses (RVT cells hold 88% of release
1.1's standard-cell area in run r030's database), at the drives that synthesis takes (no
cell under x1). The cells take the name prefix ``spare_`` with the group's number, such as
``spare_g07_nand2_1``, so that every check finds them by name.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Cell
     - Count
     - Use in a fix
   * - ``TIELOx1``
     - 1
     - the group's tie: drives every spare input of the group, on the net
       ``spare_gNN_tie_lo``
   * - ``TIEHIx1``
     - 1
     - a constant one for a fix (an XOR as an inverter, an AND as a buffer); its output
       is left unconnected
   * - ``INVx1``
     - 3
     - an inverted condition or reset; the select complement of the multiplexer
   * - ``BUFx2``
     - 1
     - a buffer for a long new wire, or a delay for a hold fix
   * - ``NAND2x1``
     - 2
     - a gated condition; two make an AND-OR with the NOR
   * - ``NOR2x1``
     - 1
     - a combined condition; the reset of a register that resets to one
   * - ``AND2x2``
     - 1
     - the reset of a register that resets to zero, or a qualified enable
   * - ``AOI21x1``
     - 1
     - a condition with an override, inverted
   * - ``OAI21x1``
     - 1
     - the same with the other polarity
   * - ``XOR2x1``
     - 1
     - a parity or compare bit, or a conditional inversion
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one ``INVx1`` on its select; the kit's library
       here has no multiplexer cell
   * - ``SDFHx1``
     - 1
     - a register of the design's kind: D, scan input SI, scan enable SE, clock CLK,
       inverted output QN

A group takes 106 sites (5.724 um of row) and 1.545 um2. The design's registers are
muxed-scan flip-flops without a reset pin (``SDFHx1`` in 6,185 of release 1.1's 6,579
scan flops), and their reset is synchronous: every unit takes an active-high ``rst``
from its domain's reset synchronizer, and synthesis gates D with it. A spare register that
resets to zero takes D from the group's ``AND2x2`` of the new value and the inverted
``rst`` (one ``INVx1``); one that resets to one takes D = new OR ``rst``, the group's
``NOR2x1`` followed by an ``INVx1``. The output is QN, inverted,
as in the design's own registers. The six flops of the reset synchronizers, which have an
asynchronous clear, have no spare, and a fix in them needs base layers.

Ties and idle state
~~~~~~~~~~~~~~~~~~~

Every input of a spare cell, the register's D, SI, SE and clock included, is tied low
through the group's own ``TIELOx1``: never to a signal net and never straight to a rail,
so that a fix cuts one tie connection in metal and keeps the rail intact. Every spare
output is left unconnected, the ``TIEHIx1``'s too. The register's clock is held low, so
it never clocks, and its scan enable is held low; it is on no scan chain. With every input
still, the spares draw leakage only, and that leakage is in the power and IR-drop figures
of release 1.3, since the spares are in its netlist. The tie net of a group reaches its 28
inputs over the group's cells, which lie within a few microns of the group's point where
the tile has free sites (the plan reports the farthest cell of each group).

How many and where
~~~~~~~~~~~~~~~~~~

The spares take about 2% of the function's standard-cell area. Release 1.1's function
has 5,479.7 um2 of standard cells (fill, taps, ties and macros aside, by the cell check
on run r030's database), and 75 groups take 115.9 um2, 2.12% of it (1,125 cells). The
function's cell counts in the README and every share the checks bound are counted without
the spares; the cell check gives the shares with them too.

The core is cut into 12 by 8 tiles of 18.73 um by 18.73 um. Every tile that holds a
register gets one group, so that every register has a group within its own tile: 50 of
the 96 tiles, the others lying over the macros. The remaining 25 groups go to the tiles
in proportion to a weight by the largest remainder. The weight is the tile's registers,
with the control registers of the units that fixes most often touch counted twice: the
APB register file ``u_config.u_regs``, the flash engine ``u_link.u_engine``, the fetch
sequencer ``u_link.u_fetch``, the trackers ``u_link.u_trackers`` and the port front-ends
``u_cache.g_port``. Their data arrays count once, since fixes rarely touch them: the
ports' line buffers, the slot-tag array, the prefetch write data and the engine's line
assembly. A tile with k groups has its registers sorted from west to east and cut into k
slices of equal count, and each group's point is the mean place of its slice's
registers, so that groups sit where registers are dense.

Each cell of a group, the largest first, goes to the free sites nearest its group's point:
sites held only by fill, in any row. No cell of release 1.1 moves, only the fill under a
spare is removed, and the release's detailed-route stage fills the gaps that are left.
The router reroutes the new tie nets and any wire of release 1.1 that crossed a spare's
pins; the sign-off's frozen check counts those nets. The placement is written by
``scripts/spare_plan.py`` from release 1.1's routed DEF and the settings, and the spare
stage carries it out.

Reach
~~~~~

The reach is the largest distance, along the axes, from any register of core_clk,
flash_clk or apb_clk to the nearest spare register and to the nearest spare NAND2. From
the grid, every register shares its tile with a group, so it lies within one tile's width
plus its height of that group's point, 37.5 um. The spare check measures both distances
on the routed layout and fails a reach beyond 37.5 um; a failure means a denser grid or
more groups, not a wider limit. It also reports the reach to every other spare kind, and
the number of spare registers within 37.5 um of each control unit's registers, which
bounds a fix that touches every copy of a replicated unit, such as all twelve trackers.
The plan on release 1.1's routed database gives 14.7 um to a spare register and 14.3 um
to a spare NAND2.

Metal fix
~~~~~~~~~

A fix after tape-out takes these steps, all in the layers above the base:

1. Find the groups nearest the point of change in the spare map of the hand-off (every
   spare's instance, cell, place and group).
2. For each spare input that the fix uses, cut its connection to the tie net and connect
   it to the fix's net. Inputs that the fix leaves alone stay tied.
3. Connect the spare's output to its loads. Where the changed signal has many loads, the
   spare goes upstream of the signal's sized driver, which keeps driving them.
4. For a register, connect its clock to the leaf net of the clock gate that clocks the
   registers it works with, not merely the nearest leaf: a register behind another gate,
   or ungated, updates on other edges. The added load and wire move that leaf's skew, so
   the skew and schedule checks run again, and a short path from a neighbour into D needs
   the hold check at FF (the group's ``BUFx2`` is the delay). A new crossing between
   domains needs two registers in one group's reach, from two groups.
5. A register left out of the chains is not scanned and, clocked by scan_clk in shift,
   captures an unknown value: the fix either puts it in the chain of its own domain, by
   connecting its SI to a neighbour's output, its SE to the neighbour's scan enable and
   the next flop's SI to its output, with the chain list updated, or the test notes list
   it as unscanned.
6. In the fixed database a used spare is renamed without the ``spare_`` prefix, so that it
   joins the function's cell counts and shares.
7. Route the changed nets on the routed database with every base layer held (the
   sign-off's frozen base layers), and sign off the result as a release.

A fix on a path with little slack pays for the spare's distance and its x1 drive. By the
figures of the timing budgets (about 35 ps per gate level and about 1 ps per um of
buffered wire, for LVT), a spare 15 um away costs about 65 ps on a core_clk path, more
in RVT and at x1, so core_clk paths with less slack than that are not fixable by spares
alone: a timed trial fix has not been run. Spares of one threshold cannot be changed to
another in metal. A clock gate has no spare.
