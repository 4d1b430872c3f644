r014: written test attempts at mutants 23 and 3
===============================================

Two of release 1.0's surviving mutants were argued unobservable in run r010. Run r014
makes one written attempt at each, checked only against what the interface
specification fixes at the pins, with two new bench tests that pass on the released RTL.
Each mutant was made by hand in a copy of the RTL, exactly as the mutant check describes
it, and the bench was run on the copy in Verilator (seeds 1 to 3, with the random start
that the sign-off uses, and PHY round trips of 1 to 4 cycles) and in the four-state
simulator. Neither mutant is caught. The tests stay in the bench, in the entries
``+test=invalidate,walk_end`` and ``+test=flash_reset,link_cancel``.

Each new check was seen to fail once on a bad copy of the RTL: a line completed at beat 7
("read of 0f000010 returned ... which no flash command delivered in full"), CORE_READY
reset to 1 ("CORE_READY read 1 in a setup cycle 101.4 ns after release, before the reset
walk can have finished"), and ``phy_cs_n`` driven 0 while the link is down ("chip select
low at flash edge 1 after the reset pin rose").

Mutant 23: a scrub after every walk
-----------------------------------

The mutant (``ospi_refill.sv`` line 125, ``scrub_pending_next`` set to 1 where the
released RTL clears it) scrubs one tag entry after every walk. The set has just been
written invalid, so the scrub writes and counts nothing, and it holds port lookups for up
to three core cycles.

``walk_end`` turns prefetch off and sweeps a miss, alone and together with a second read,
across the last cycles of the reset walk (24 rounds, address phases 252 to 263 core
cycles after release) and of an invalidate (48 rounds, 280 to 303 cycles after the
INVALIDATE write). It checks every beat, STATUS throughout (CORE_READY may not read 1
before the walk can have ended, INVALIDATE_BUSY rises and falls, INVALIDATE_DONE and
``irq`` follow), that the line cached before the invalidate reads the new data after it,
and that the error counters stay 0. It prints, and does not judge, each read's
chip-select edge and first beat, since these reads may fall inside the walk.

Full pin traces of the mutant and the released RTL differ in two places only. A read
with its address phase at INVALIDATE write + 294, after the walk's last cycle (write +
293) but while INVALIDATE_BUSY is still 1 (to cycle 295), saw chip select fall at the
fifth flash edge instead of the fourth and its first beat four cycles later. A second
read taken during the reset walk (address phase at release + 252 to 256, two ports
contending) returned its first beat two cycles later. Single reads, and every read from
release + 257 on, are identical. STATUS, the counters and every other pin are identical.

The specification leaves both timings free. Invalidate: "A read taken while the
invalidate runs may return old or new data." Collisions, INVALIDATE during traffic:
"Speculative work is cancelled and new misses wait." Core reset: "a read taken during the
walk waits until the walk has finished and its line has been fetched." The latency bound
of a hit holds only without contention, and the changed read still meets the miss timing
("drives phy_cs_n 0 from the fourth or fifth rising edge of flash_clk"). STATUS can't place
a read inside the pause, since each bit follows its source two to three APB cycles later.
No hit can fall in the pause, because each walk leaves the cache, the ring and the line
buffers empty. The class of mutant 23 is therefore timing that the specification leaves
free.

Mutant 3: the completion pointer's clear value
----------------------------------------------

The mutant (``ospi_flash_engine.sv``, in ``if (link_clear)``, ``complete`` cleared to 2
instead of 0) changes the completion pointer for the first flash cycle after the link's
clear, while the link is down on both sides; its only effect is that the epoch
acknowledge does not briefly take the old epoch there. The two designs agree again at
least 14 ns before the core's link comes up, and the core reads the acknowledge and
records a miss only with the link up (Resets of one domain, ``flash_rst_n``: "Misses wait
until both domains are out of reset and the flash shadow has reloaded").

``link_cancel`` streams code on one port and cuts a continuous read in its data phase with
a flash reset of 3 to 7 flash cycles, 48 times. Another port then misses 0 to 15 core
cycles after the reset pin rises, and every 20 cycles up to cycle 636, so that from
about cycle 300 on the miss cancels speculative commands issued after the link came back.
A bench mode gives every flash command its own data, and every returned beat must match a
line that some command delivered in all 16 data cycles, so no byte of a cancelled
command can pass. It also checks that ``phy_cs_n`` stays 1 at the first three flash edges
after the reset pin rises, that the missed line is read by exactly one WRAP command and no
continuous command, and that STATUS reads 0xC.

The mutant's pin trace over the 48 flash resets (127,752 edges) is identical to the
released RTL's, and so is the bench's whole output. The class of mutant 3 is a change of
state that no pin shows: it lives only while the link is down on both sides. This was
seen in simulation and argued from the RTL; it was not proved.
