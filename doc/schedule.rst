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
macros_ways01_low   core_clk   -60       -61.6     L2 and L4 start at a macro output with 240
                                                   ps of access time and end at a register.
macros_ways23_low   core_clk   -60       -62.3     As for ways 0 and 1.
macro_tag           core_clk   -60       -66.0     L2 starts here, and L1 ends here with 50 ps
                                                   of setup and little logic.
macros_ways01_high  core_clk   -60       -61.4     As for the low halves.
macros_ways23_high  core_clk   -60       -60.7     As for the low halves.
prefetch_read       core_clk   0         -1.4      The ring read has no tight path.
prefetch_write      flash_clk  0         -3.6      The ring write has a full flash cycle.
loop_lookup_miss    core_clk   0         -1.3      Abort loop, L3 miss register.
loop_fetch_epoch    core_clk   0         +4.6      Abort loop, epoch and taken miss.
loop_trackers       core_clk   0         +1.8      Abort loop, tracker confidence and state.
loop_command_fifo   core_clk   0         -1.1      Abort loop, command FIFO write pointer.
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
and the macro row lies along the south edge, so the earliest point of the tree is about
200 um from the macro gate. The tap buffer, that wire, the gate, the trunk and the
branch take about 160 ps from the multiplexer output, which puts the macros about 65 ps
ahead of a nominal insertion of about 270 ps and no earlier. The schedule therefore
applies 60 ps early to all nine macros and keeps the small remainder for routing. The
timing after routing meets setup at SS with this offset, and hold at FF.

Ungated groups
--------------

The prefetch macro's read port (core_clk) and write port (flash_clk) are taken off the
tree like the other macros, and each is hung on its own tap buffer at nominal. The
abort-loop groups stay on the register tree at nominal. They are listed, and reported
after routing, so that they can be moved if the loop becomes tight.
