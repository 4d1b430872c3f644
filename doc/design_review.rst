Design review
=============

The architecture plan was reviewed twice by reading it against the requirements and
working concrete cases through it, the first time before design work (cases DR-1 to
DR-10) and the second time later (cases R2-1 to R2-5). Every case below failed on the
plan as it then stood, except where the fix column says that it was already handled by a
rule the plan held. The fixes are part of the specification and of the interface
document.

The last column names the testbench run (``+test=NAME``), protocol model or check that
covers the case. All twelve testbench runs pass on the current RTL (run r003), and every
run of the link and pipeline models ends with no error (see the specification, Protocol
models). The models follow the ring freed in slot order with a waited mark on in-flight
entries, and were not updated to the free list and the drop that waits for no port. A
named model fault is the fault switch whose counterexample is the case.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A miss on one port cancels the running demand burst of another port, which is
       never reissued, so that port waits for ever. Two cancels within one flash cycle
       flip an abort toggle twice and neither is seen.
     - high
     - Commands and lines in flight are marked demand or speculative, and a cancel
       touches only speculative work. The abort epoch crosses as a Gray-coded count.
     - test=cancel (pass), link model (clean, faults FAULT_CANCEL_DEMAND and
       FAULT_ABORT_DEMAND, EPOCH_COUNT = 2)
   * - DR-2
     - Two ports look up one line in consecutive cycles. The second lookup does not see
       the first miss, which is still in L3, so the line is fetched twice and can be
       installed in two ways.
     - high
     - L2 also compares the miss held in L3.
     - test=contention (pass, no line fetched twice), pipeline model (clean, fault
       FAULT_NO_L3_COMPARE)
   * - DR-3
     - After a taken branch an unread prefetched line stays at the head of the ring. Once
       the ring fills, the flash clock stops and a demand waiting for a line in flight
       never completes.
     - high
     - Slots are freed in any order through a free list. When the completed lines not
       yet freed and the lines in flight together exceed 16, the unread speculative line
       that landed first is dropped, whether or not a port waits.
     - test=cancel, test=ring_free and test=ring_idle (pass), link model (clean, fault
       FAULT_DROP_DEMAND_ONLY and FAULT_DROP_WAITS_FOR_PORT), pipeline model (clean, fault
       FAULT_DROP_FOR_DEMAND_ONLY), both models on the free list
   * - DR-4
     - With one line buffer per port a hit burst that starts mid-line gets wait states,
       and a BUSY cycle lets the next line overwrite the buffer before its last beat, which
       is then returned from the wrong line with OKAY.
     - high
     - Two line buffers per port. The next line is requested from the first beat of the
       burst, a buffer waiting for its line is never reassigned, and the first beat of a
       burst that starts mid-line on a buffered line is held by up to three cycles.
     - test=hits (pass, figures hit_cycles_per_beat 1.000 and hit_latency_cycles 5)
   * - DR-5
     - The kit's 256x128 model ORs each write into the stored word. A refill over an old
       line fails parity and refetches for ever, and in a four-state run the reset walk
       cannot clear unknown tags.
     - high
     - The project writes overwrite models of both macro types and names them in its
       sign-off configuration.
     - test=contention and test=checks (pass), four-state simulation after reset
       (``make xprop``, pass: no control output unknown)
   * - DR-6
     - A lone flash reset zeroes the completion pointer while the core's free count is
       unchanged, so the core reads a Gray pointer that jumps several codes and sees
       more than 16 lines in the ring. A reset command queue replays stale commands.
     - high
     - A reset of either side resets both halves of every crossing through a handshake.
       The core empties the ring and the table of lines in flight, and misses are issued
       again once both sides are up.
     - test=flash_reset (pass), link model (clean in the reset run, fault
       FAULT_NO_HANDSHAKE)
   * - DR-7
     - A core reset arrives during a data phase. After release the idle port raises
       HREADYOUT and the master takes stale data with OKAY.
     - high
     - HREADYOUT is low during reset, and a data phase open at release ends with the
       two-cycle ERROR response.
     - test=core_reset (pass)
   * - DR-8
     - After software sets 20 dummy cycles, a lone flash reset returns the flash
       configuration to 8 and the next line is sampled during the dummy phase and cached
       with valid checks. A change of the dummy count during a dummy phase does the same.
     - high
     - Each domain loads the applied configuration, the registers at the last APPLY, into
       its shadow registers when it leaves reset, before any command. The flash shadow
       loads only between commands with chip select high.
     - test=config, test=flash_reset, test=apb_reset and test=reload_applied (pass)
   * - DR-9
     - Lines prefetched before the flash was reprogrammed stay in the ring through an
       invalidate and are installed afterwards, so old code is returned.
     - medium
     - An invalidate cancels speculative work, lets demand lines in flight land, drops
       every completed slot, and only then walks the 256 sets.
     - test=invalidate (pass), link model (clean in the invalidate run, fault
       FAULT_KEEP_SLOTS), pipeline model (clean, fault FAULT_WALK_BEFORE_DRAIN)
   * - DR-10
     - Clock-gate enable flops on an early branch sit about 230 ps ahead of the other
       flops. That breaks the 80 ps skew target, and a path from an input pin to a gate
       enable loses the same 230 ps and is left with under 400 ps.
     - medium
     - Gate enables come only from registered request-detect and stage-valid flops at
       nominal insertion, with no combinational path from an input pin.
     - skew report of run r007 (unscheduled core_clk skew 47.6 ps) and sign-off's
       gating check at SS on run r007 (pass)
   * - R2-1
     - A port waits on a line that a speculative command is fetching. A demand miss on
       another port cancels that command, the lookup is not repeated, and the first port
       waits for ever.
     - high
     - Already handled by wake and replay. Every removal of a line in flight (cancel or
       link reset) raises a wake, and every waiting port repeats its lookup, which then
       misses and issues a demand command.
     - test=cancel (pass), link model (clean)
   * - R2-2
     - On a shared bus, another slave's HREADY completes an address phase to this
       controller while its core is in reset. The request is not recorded, and after
       release the port answers the open data phase with OKAY and meaningless data.
     - high
     - Handled by the ``phase_open`` flops. Each port has one that keeps running during
       reset, and a data phase open at release ends with ERROR, whether it opened before
       or during the reset.
     - test=core_reset (pass)
   * - R2-3
     - A cancelled speculative line completes in the flash domain before the new epoch
       arrives there. It appears as a valid slot after an invalidate has dropped every
       slot, so old data is returned and cached, or after a cancel it duplicates a line
       being fetched again.
     - high
     - Handled by dropping late slots of an old epoch and by the invalidate's wait for the
       acknowledgement. The core drops every completed speculative slot whose epoch is not
       current, including late ones, and an invalidate waits for the flash side's
       acknowledgement of the epoch before it drops slots and walks.
     - test=invalidate and test=cancel (pass), link model (clean, fault
       FAULT_KEEP_LATE_SLOT)
   * - R2-4
     - A continuous read of line N+1 follows a wrap read of line N. Chip select is held
       because the address continues, but the flash is still wrapping within line N, so
       line N is stored and later returned as line N+1.
     - high
     - Handled by holding chip select only from CONT to CONT. After a wrap read chip
       select always rises and the next command sends its instruction and address.
     - test=config (pass), link model (clean, fault FAULT_HOLD_AFTER_WRAP)
   * - R2-5
     - Two check failures two core cycles apart flip an event toggle and back within one
       APB cycle. The APB side sees no change, so neither failure is counted and no
       interrupt is raised.
     - medium
     - Handled by Gray-coded event counts. The core keeps a 6-bit Gray-coded count of
       each event kind, and the APB side adds the difference since its last sample to
       its counter.
     - test=checks (pass)

Closure findings
----------------

Four more cases came from the closure runs, each found by reading a report of the
routed layout against the requirements. They are fixed in the specification, the RTL or
the flow, and the last column names the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - In idle, the ungated branch of the core_clk tree ran from a root at the north-east
       corner across the die to 237 registers that took every edge (request detection,
       the sequencer's capture registers, the trackers' observation, the refill state
       and the configuration copies), and 87 flash_clk registers did the same. The tree
       took 0.37 mW of the 0.744 mW idle figure, so idle was 19.25% of the workload.
     - medium
     - The root stands in the middle of the north edge with the root gates beside it,
       and every register whose next state cannot change while the ports, the flash and
       the APB bus are quiet sits behind a gate whose enable comes from a registered
       flop. 141 core_clk and 38 flash_clk registers stay clocked.
     - idle power check and its breakdown by clock segment (run r010), gating check
   * - C-2
     - Full load was the workload run, whose ports wait on the flash most of the time.
       A ratio against it judges idle against a light load, and IR drop was judged at
       that activity too.
     - medium
     - Full load is defined in the specification (Power intent) as every port bursting
       back to back, the instruction ports hitting and the flash streaming a line every
       16 flash cycles. The fullload run builds it, and the sign-off power and IR-drop
       analysis take its activity.
     - test=fullload (pass), idle power check (run r010)
   * - C-3
     - One flash chain of 849 flops against fourteen core chains of about 380 set the
       shift time of every pattern at about 8.5 us.
     - low
     - Thirteen core chains and two flash chains over the same 16 pin pairs. Every core
       and flash chain lies within 10% of their mean, and the longest chain within 10% of
       the mean of all 16.
     - floorplan and scan check, scan shift through every chain (run r010)
   * - C-4
     - Every intended offset of the skew schedule was 0 with no figure behind it, and the
       worst achieved offset was 18.8 ps against 20.
     - low
     - Each group's worst setup and hold slack into and out of its clock pins at SS and
       FF gives the offset at which the two sides balance, bounded by 150 ps, by the
       hold margin and by the tree's reach. That point becomes the intended offset
       outside the 20 ps band around nominal.
     - schedule check (run r010), the clock skew schedule
   * - C-5
     - Nothing checked that a count crossing a clock domain in Gray code changes one bit
       at a time: the crossings check judges structure only, and mutant 24 (a broken
       Gray step of the epoch) survives zero-delay simulation. Checked, the epoch
       acknowledgement changes two bits at one flash edge when a cancel and an invalidate
       come a core cycle or two apart, since the idle engine loads it from the
       synchronized epoch, which has moved by two; the epoch can also lead the
       acknowledgement by three, where the specification says two.
     - medium
     - ``make proofs`` proves the one-bit steps of every other Gray count and refutes a
       binary copy of each. Release 1.0's RTL is frozen and keeps the fault. Release 1.1
       steps the acknowledgement one count an edge (rows A-1 to A-10). Whether a torn
       sample of it can do harm in release 1.0 was not established.
     - make proofs (the acknowledgement's check fails on release 1.0's RTL, a listed
       miss, and passes on release 1.1's), make monitors, crossing table in the
       specification
   * - C-6
     - The mutant score stayed one short (25 of 30 over all modules, 26 needed), and the
       five survivors were all described as changing no output at the pins, which is
       not true of a broken Gray step in silicon.
     - low
     - Each survivor has its class. 11 is equivalent, proved by make proofs; the check's
       own proof of it is cut off by a 20-second limit that its patience setting does not
       raise. 27 is redundant under a design rule: in-flight entry 7 only ever holds a
       demand miss. 24 is unobservable in zero-delay simulation and covered by the Gray
       proof. 23 is timing that the specification leaves free. 3 changes state only while
       the link is down on both sides, and no pin showed it. On the patched RTL of
       release 1.1 mutant 4, which the check proved equivalent on the release RTL, joins
       them for the same time limit whenever the cores are busy; with the sign-off on
       four cores the check proves it, and release 1.1 passes at 26 of 30.
     - runs r012 (patience), r014 (test=walk_end and test=link_cancel, which pass and
       catch neither 23 nor 3), r013 (the patched RTL's draw), make proofs, r028 and
       r029 (mutant 4 proved on four cores)

The first review also recomputed the core area, the width of the macro row, the
north-edge pin count, the stage budgets and the longest crossing, and found them to hold.
The specification derives each of these figures.

Release 1.1 review
------------------

The chip-select high time (release 1.1) reaches the flash engine and a crossing, so the
change was given to one reviewer who had no part in it, with only the requirements, the
specification and the RTL patch. The reviewer worked cases by hand and on a bench of its
own around the patched engine, and found no case where the RTL breaks the specification;
E-1 to E-8 are the gaps it found in the specification and the change's collateral.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The 16 new flops (CS_HIGH in TIMING, its holding register, the flash shadow and
       the engine's count) would be on no scan chain.
     - medium
     - The ECO stage puts each new flop on the nearest leaf of its own clock and into
       that leaf's scan chain: the APB chain becomes 275 flops and one flash chain 432.
     - floorplan and scan check, scan shift through every chain, on the ECO's database
   * - E-2
     - The crossing from ``flash_hold_cs_high`` to the flash shadow could be left
       unlisted or untimed.
     - medium
     - It is listed with the other holding registers in the ECO's sign-off
       configuration, and the clock-to-clock maximum delay of the constraints covers it.
     - crossings and slack checks of the ECO's sign-off
   * - E-3
     - "The cycle in which the next command is started" can be read at the pins as the
       first cycle with ``phy_cs_n`` 0.
     - low
     - Chip-select high time now says that a command follows at least max(CS_HIGH, 1)
       cycles of the CS_HIGH in the configuration it is sent with, and that a load at the
       edge that starts a command applies from the command after it.
     - test=cs_high (CS_HIGH applied at 15, 0, 9, 1 and 4 under traffic, with the gap
       monitor taking the shortest candidate while a load may be in flight; the
       reviewer's test that pairs each gap with its dummy count is not written)
   * - E-4
     - Commands and Ending a command early said "CS_HIGH cycles" where 0 acts as 1, and
       the TIMING field did not say that a held read has no gap.
     - low
     - Both say max(CS_HIGH, 1); the field reads "between two commands that are not
       held".
     - test=cs_high at CS_HIGH 0 (one-cycle gaps)
   * - E-5
     - The specification said that the engine pops a command only after the gap, but it
       pops and drops a stale speculative head at any time.
     - low
     - Flash engine says so.
     - no test aims at it
   * - E-6
     - A demand miss after a cancel now waits for the longer of the drain and the gap,
       with no figure given.
     - low
     - Ending a command early gives it: at least 15 cycles (75 ns) at CS_HIGH 15.
     - test=cs_high (early ends at four points at each CS_HIGH value, minimum only)
   * - E-7
     - Commands that are not held come 31 cycles apart at the reset value (28 before)
       and 42 at CS_HIGH 15, which lowers the demand-bound line rate and may move the
       full-load activity.
     - low
     - Chip-select high time gives the figures; a held read is not slowed.
     - test=cs_high (exact spacing of queued demand misses at 1, 4, 15 and 0), idle
       power check on the ECO's database
   * - E-8
     - Software written for release 1.0 that writes the whole TIMING register sets
       CS_HIGH to 0 and gets one-cycle gaps.
     - low
     - Chip-select high time warns to keep bits 27:24 or write TIMING without
       ``apb_pstrb[3]``.
     - test=cs_high (byte strobes of TIMING, CS_HIGH 0)

The reviewer also worked, and found no fault in: the gaps after a normal end at CS_HIGH
1, 4, 15 and 0, the example command table, the gap after a WRAP command and after an
early end, the first command after a flash or core reset, an APPLY that raises or lowers
CS_HIGH during a gap, the engine's clock gate during a gap, the held continuous read, the
reset values in the register, holding register and flash shadow, and the timing and
gating rules of the new paths.

Release 1.1 review, epoch acknowledgement
-----------------------------------------

Release 1.1 also steps the epoch acknowledgement one count an edge (C-5). The change
reaches the flash engine and a crossing, so it was given to another reviewer who had no
part in it, with only the requirements, the specification and the change. The reviewer
found no case where the stepped acknowledgement is wrong while the link is up, and found
the one-bit step to hold at every edge but a clear. A-1 to A-10 are its findings. The
reviewer could not see the RTL outside the change, so A-6, A-7, A-8 and A-10 were
settled against the RTL, as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - Crossing checks still said that the acknowledgement is loaded from the
       synchronized epoch, against the new Cancel text.
     - text
     - Crossing checks says which proof covers the acknowledgement in each release.
     - make proofs (gray ack passes on release 1.1's RTL, fails on release 1.0's)
   * - A-2
     - "Holds at zero while the link is down" is wrong: it holds its last value until the
       flash side's clear, and an invalidate can move the core's epoch after its clear.
     - text
     - Link reset gives the hold, the clear and the catch-up after link-up.
     - release 1.1's internal monitor of the acknowledgement (make monitors) watches every edge but the flash side's clear, so a change of more than one bit while the link is down fails it (run r018); no test aims at an invalidate while the link is down
   * - A-3
     - Cancel still said that the engine returns the epoch, and "quiet edge" was not
       defined.
     - text
     - Cancel defines the quiet edge and the count modulo 16.
     - no test aims at the wording
   * - A-4
     - The lead argument rested on a probe being recorded only while acknowledged, which
       the specification contradicts elsewhere, and gave no number.
     - text
     - Ring gives the sources of the lead and the lead of three that a bounded search
       found, and says that no bound is proved. Rules the models forced says "raised".
     - run r016 (bounded search)
   * - A-5
     - The lead bound is found by search, not proved, and the link model, with its epoch
       modulo 3 and a loaded acknowledgement, cannot represent it.
     - risk
     - Open. A bounded search on the whole-link harness found a lead of three with the
       link up and none of four within 171 steps (release 1.0) and 189 (release 1.1);
       an unbounded proof of a lead of at most three or four was undecided after 25
       minutes. Only equality is compared, so any lead under 16 is safe. What they
       leave out says what the link model cannot show.
     - run r016
   * - A-6
     - If no link clear came after power-on, the acknowledgement would stay unknown or
       start at a random value.
     - risk
     - Settled by the RTL: the flash side starts in its fault step, the core's request is
       low at power-on, and the flash side's clear comes before the first link-up. Link
       reset says so.
     - the four-state run of every test on release 1.1's RTL, which starts with every flop unknown
   * - A-7
     - The link-up flag must stay low from the flash side's clear until the core's
       cleared epoch has arrived, or the acknowledgement runs ahead.
     - risk
     - Settled by the RTL: the flag rises only from the synchronized request, after the
       sixteen-cycle clear. Link reset says so.
     - no test aims at it; the bounded search of run r016 found no lead above three with the link up
   * - A-8
     - An invalidate's wait step could now wait on an acknowledgement that holds while
       the link is down.
     - risk
     - Settled by the RTL: the wait step ends when the core's link is down. Invalidate
       says so.
     - no test aims at the wait step with the link down
   * - A-9
     - The case that motivated the change had no directed test.
     - risk
     - A directed test sweeps an invalidate against a demand cancel.
     - test=epoch_steps in release 1.1's bench (entry +test=cancel,epoch_steps): 16 offsets of a demand miss against an invalidate, one of which moves the synchronized epoch by two; with the internal monitors (make monitors) it fails on release 1.0's RTL and on 1.1's with the fix taken out
   * - A-10
     - The acknowledgement now matches later, by one quiet flash cycle a count of lead,
       and the specification did not say which epoch the engine compares.
     - risk
     - Cancel says that the engine's start, stale drop, hold and early end compare the
       synchronized epoch, never the acknowledgement, and gives the cost of the lead.
     - no test measures the delay

900 MHz grade review
--------------------

The grade's timing budgets and port budgets at 1.111 ns (the specification, Speed grade
at 900 MHz) were given to another reviewer who had no part in them, with only the
requirements, the specification and the derivation, to break them against budgets
across boundaries and corners. The reviewer found the arithmetic of every table right and
G-1 to G-8 below. The specification was corrected for G-2, G-3, G-4, G-6 and G-8 before
the grade's first layout.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The tracker loop kept 97.2 ps into the trackers and 80.7 ps out of them at
       1.25 ns, so both sides miss by 42 and 58 ps at 1.111 ns as release 1.1 is built,
       and no clock offset can mend both, since one moves slack from one side to the
       other.
     - high
     - Synthesis for the shorter period, placement and threshold choice, with the RTL
       unchanged. The derivation states the loop's two sides.
     - run r021 (48.0 ps from a tracker's stride to the probe register, 49.1 ps from the
       observed line to the ring's done flags, both routed at SS), and the grade's
       sign-off slack (+8.0 ps, run r027, on AHB inputs; the tracker loop keeps 39.7 ps
       in and 54.5 ps out)
   * - G-2
     - The stage table's estimated margins (251 to 646 ps) were far from the routed
       margins, which leave L2, L4 and the abort loop 13.8, 7.5 and 1.2 ps at 1.111 ns,
       less than an offset may lie from its intent.
     - medium
     - The table starts from release 1.1's routed slack less 139 ps, and the grade sets
       its schedule at the balance points of its own routed slacks.
     - the schedule check and table of the grade (the clock skew schedule of the 900 MHz
       grade)
   * - G-3
     - The port budgets did not take off the port registers' offset from the mean clock
       arrival, which the sign-off allows up to 30 ps or 5% of the period, and which at
       1.111 ns leaves less than at 1.25 ns.
     - medium
     - The specification gives the budgets net of a 30 ps offset (451 ps in, 436 ps out,
       321 ps for the leaf gate's decode).
     - the sign-off's clocks and slack checks (port skew and port paths), run r021 and
       on
   * - G-4
     - "The FF corner keeps release 1.1's margins" does not follow: the grade's schedule,
       its SLVT cells and its hold buffers all move hold at FF.
     - medium
     - Hold is timed again at FF in both modes, each offset within the FF hold slack
       less 15 ps, and the hold-buffer share reported.
     - the sign-off's hold slack in both modes, the schedule check and the cell check on
       the grade's database
   * - G-5
     - The whole-link acknowledgement check and the bench ran at 4 core edges a flash
       cycle. At 1.111 ns a flash cycle holds 4 or 5, and the phase drifts.
     - medium
     - The bench, its internal monitors and the full-load run run at 1.111 ns, and the
       acknowledgement's whole-link proof has a harness at 900 MHz against 200 MHz.
     - the grade's bench (every run at 1.111 ns passes, run r021), make monitors at
       1.111 ns, and the proof with tests/proofs/gray_link_clocks_900.v, which passes on
       release 1.1's RTL and fails on release 1.0's
   * - G-6
     - The IR drop statement gave no figure to scale from.
     - low
     - Release 1.1's drop (1.02%) scaled by 9/8 is about 1.15%, against 3%.
     - the grade's sign-off IR check (1.12%, run r027)
   * - G-7
     - Each Gray-coded count is bounded as a whole by one core cycle, so two of its bits
       could in principle arrive far enough apart to be sampled on different edges. The
       fault is older than the grade.
     - low
     - None in the design: the Gray counts' paths are short (a register and a
       synchronizer's first stage, through inverters at most). A check of the spread
       over each count's bits, clock latencies included, against the shorter of its two
       clock periods was added after release 1.2 (the specification, Crossing checks).
     - make gray-spread, on run r027's routed databases at SS: widest spread 172.9 ps
       (the grade's epoch count, against 1,111 ps), 133.3 ps in release 1.1 and
       132.8 ps in release 1.0 (against 1,250 ps); every count passes at SS and FF
   * - G-8
     - Counts that the specification gives in core cycles against slower clocks (four
       core cycles a flash cycle, the APB samples of the event counts) change at
       1.111 ns.
     - low
     - The specification says that these counts grow by one, and the bench runs at
       1.111 ns.
     - the grade's bench, test=config and test=checks

Spare cells (release 1.3)
-------------------------

The specification's section on spare cells was given, before the first spare run, to a
reviewer who had no part in it, with only the requirements and the specification, to
break it with fixes worked through it: a register's reset value changed in the APB
registers, a gate added in the flash engine's command path, a flop added to a tracker,
and a fix on a core_clk path with little slack. The first fix fitted in one group. The
reviewer found S-1 to S-18 below. The section was corrected as the Fix column says before
the spare stage first ran.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Spares added to release 1.3 are not in the base layers of release 1.1, which the
       section named as the taped-out database.
     - high
     - The chip takes release 1.3 in place of release 1.1 once release 1.3 is signed
       off; the specification and the integration notes say so.
     - the integration notes
   * - S-2
     - The section's "10 to 20 ps" for a spare 19 um away was untimed and contradicts
       the timing budgets' figures (about 35 ps a gate and 1 ps per um of buffered
       wire), which give about 65 ps at 15 um, more in RVT at x1.
     - high
     - The estimate now follows the budgets and says that core_clk paths with less slack
       are not fixable by spares. No faster or stronger spares were added: the job asks
       for the design's main threshold, and a threshold cannot be changed in metal.
     - none: no timed trial fix has been run; listed as open
   * - S-3
     - The section's RVT claim contradicts the power intent's "LVT is the default".
     - medium
     - The power intent now states the measured shares (RVT about 88% of area in run
       r030's release 1.1 database).
     - the cell check's shares
   * - S-4
     - A fix to every copy of a replicated unit (twelve trackers, four ports) needs one
       spare per copy, and the plan gave no count near each unit.
     - high
     - The spare check reports the spare registers within the 37.5 um reach of each
       control unit's registers.
     - make spare-check on release 1.3's database (run r031: 11 spare registers
       within reach of the APB registers, 28 of the flash engine, 46 of the fetch
       sequencer, 37 of the trackers and 67 of the ports)
   * - S-5
     - A spare flop's clock rule ("the nearest leaf") can put it behind another clock
       gate; the added load moves the leaf's skew and schedule; a short path into D is a
       hold risk; there is no spare clock gate.
     - high
     - The metal-fix steps name the leaf of the clock gate that clocks the registers the
       spare works with, and require the skew, schedule and FF hold checks again, with
       the group's BUFx2 as a delay. No spare clock gate: the design's clock gates are
       kept out of repair, and the section says that no gate has a spare.
     - the specification, Metal fix; not exercised by a fix
   * - S-6
     - The units' reset is active-high, so "AND2 for the reset" needs an inverter, and
       "NOR with the inverted reset" did not give a reset value of one; a reset, a
       multiplexer and an output inversion need three inverters, the group had two.
     - medium
     - The text gives D = new AND NOT rst and D = new OR rst (NOR2 then INV), the
       output QN, and the group holds three INVx1.
     - the specification, Groups
   * - S-7
     - Putting a used spare flop on a chain needs SE on the scan enable too, within one
       domain's chain; an unscanned flop captures an unknown in shift.
     - medium
     - The metal-fix steps give the chain rewire with SE, and the choice of listing the
       register as unscanned.
     - the specification, Metal fix
   * - S-8
     - A flop with its clock tied low is an unclocked endpoint, which constraints or the
       chain checks may flag.
     - medium
     - The scan check sets spares apart by their prefix and fails a spare on a chain;
       the sign-off's own handling of tied flops is taken as it reports it.
     - run r031: the sign-off passed with no entry for the spares; the floorplan and
       scan check first failed scan coverage on the 75 spare flops and now sets them
       apart
   * - S-9
     - One TIELOx1 drives all the group's inputs, and a fix had no constant one.
     - medium
     - A TIEHIx1 joins each group, its output open. The tie's fanout is left to the
       sign-off's electrical check, since a constant net does not switch.
     - run r031's electrical check passed (it notes that neither Liberty nor the SDC
       limits fanout)
   * - S-10
     - The reach bounded only the spare register and NAND2, from registers.
     - medium
     - The check reports the reach to every spare kind; the bound stays on the two kinds
       that the job names, from registers.
     - make spare-check (run r031: 13.9 to 15.6 um for the other kinds)
   * - S-11
     - Counting whole control units twice put groups among data arrays (line buffers,
       slot tags).
     - medium
     - Data arrays inside the control units count once (settings spare_data_arrays).
     - the spare plan's tile table (run r031)
   * - S-12
     - "Connect the spare's output to the loads" would hang a many-load signal on an x1
       spare.
     - medium
     - The spare goes upstream of the signal's sized driver.
     - the specification, Metal fix
   * - S-13
     - Placing into a routed database reroutes wires over the new cells; the layers a fix
       may change were not named.
     - medium
     - The section says that the router reroutes the tie nets and any wire that crossed
       a spare's pins, counted by the frozen check, and that a fix holds every base layer.
     - run r031's frozen check: 202 nets rerouted, no start cell moved
   * - S-14
     - A used spare keeps its prefix and would stay out of the function's counts.
     - medium
     - The metal-fix steps rename a used spare without the prefix.
     - the specification, Metal fix
   * - S-15
     - A reset-value fix of a multi-bit field needs a NOR2 and an INV per bit.
     - low
     - None beyond the reach count: such a fix takes one group per bit.
     - make spare-check's count per unit
   * - S-16
     - A new crossing needs two flops near each other, and a group has one.
     - low
     - None in the groups; the metal-fix steps say that a synchronizer takes two groups.
     - the specification, Metal fix
   * - S-17
     - The 900 MHz grade has no spares.
     - medium
     - None in this release; the specification says so.
     - open
   * - S-18
     - Whether spare leakage is in the power figures was not said.
     - low
     - It is: the spares are in release 1.3's netlist, and its power and IR-drop figures
       include their leakage.
     - run r031: spare leakage 0.105 uW at TT and no switching; idle ratio 7.22%
