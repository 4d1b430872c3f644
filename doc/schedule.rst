Clock skew schedule
===================

Every clock of the block has its own tree, built from the root multiplexer that selects
``scan_clk`` in shift mode. The register tree of each functional clock is balanced, and
a few groups of clock pins are placed off the nominal insertion delay on purpose. The
nominal insertion delay of a clock is the mean late arrival, at SS with derates, over
its register clock pins outside the schedule. An offset is the mean arrival of a group's
clock pins less that nominal, so a negative offset is an early clock.

The requirements, Targets, bound the unscheduled core_clk registers to 350 ps of
insertion delay and 80 ps of skew, every offset to 150 ps from nominal, and every
achieved offset to 20 ps from the intended one after routing.

Schedule
--------

==================  =========  ========  ========  ==========================================
Group               Clock      Intended  Achieved  Reason
==================  =========  ========  ========  ==========================================
macros_ways01_low   core_clk   0         +11.8     Nominal, since the tree cannot clock the
                                                   macros early (see below).
macros_ways23_low   core_clk   0         +9.9      As for ways 0 and 1.
macro_tag           core_clk   0         +4.3      As for the data macros.
macros_ways01_high  core_clk   0         +9.3      As for the low halves.
macros_ways23_high  core_clk   0         +11.3     As for the low halves.
prefetch_read       core_clk   0         -1.8      The ring read has no tight path.
prefetch_write      flash_clk  0         -2.2      The ring write has a full flash cycle.
loop_lookup_miss    core_clk   0         -1.8      Abort loop, L3 miss register.
loop_fetch_epoch    core_clk   0         -15.0     Abort loop, epoch and taken miss.
loop_trackers       core_clk   0         +5.7      Abort loop, tracker confidence and state.
loop_command_fifo   core_clk   0         +17.0     Abort loop, command FIFO write pointer.
==================  =========  ========  ========  ==========================================

Offsets are in picoseconds. The achieved column is read from the routed and extracted
layout at SS, and the clock pins of each group are listed in the flow settings
(``skew_schedule`` and ``abort_loop_groups``).

Macro groups
------------

The nine 256x128 macros are clocked through the gate of the macro group
(``u_cache.u_gate_macro``), which must stay in front of them for the idle power target.
Their clock pins are taken off before the tree is built, so that the tree builder does
not give them a tree of their own. After the tree, the gate stands in the middle of the
macro row and drives a trunk buffer, and the trunk drives one branch buffer for each
group. A tap buffer feeds the gate from the register tree, and the flow times each of
the tree nets whose arrival comes nearest to the intended offset and keeps the best. It
does so once after the tree and again after each repair, so that the schedule follows
the tree as it is sized.

The plan's first intent was 100 ps early for the tag macro and 120 ps for the data
macros. The root multiplexer of core_clk stands beside its pin at the north-east corner,
and the macro row lies along the south edge, 200 um away. The tap buffer, that wire, the
gate, the trunk and the branch make four cells and a long wire between the multiplexer
and the macro pins, against four to five buffer levels on the register tree. With the
tap on the multiplexer's own output, the earliest net there is, the macros came out 45
to 51 ps early at global route, so no offset of 80 ps or more can be built. Setup at SS
was also worse with the macros 60 ps early (18 ps of slack at global route) than at
nominal (39 ps), because the paths into the macros lost more than the paths out of them
gained. The macros are therefore clocked at nominal.

Ungated groups
--------------

The prefetch macro's read port (core_clk) and write port (flash_clk) are taken off the
tree like the other macros, and each is hung on its own tap buffer at nominal. In an
earlier run the write port came out 27 ps late, because its tap wire of 150 um was
priced at the double width of the clock rule, which the router wrote at single width.
With a rule of double spacing at single width the estimate and the extraction agree.

The abort-loop groups stay on the register tree at nominal. They are listed, and reported
after routing, so that they can be moved if the loop becomes tight. A group of one
register that the repairs leave more than 10 ps off nominal gets a tap of its own, as
the L3 miss register does, since the spread of the register tree alone put it 28 ps
early.
