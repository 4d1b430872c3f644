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

Balance points
--------------

The offset of each group follows from the timing of the routed and extracted layout in
the functional mode. The worst setup and hold slack is timed into the group's clock pins
(paths that end at a register or macro input that the group clocks) and out of them
(paths that start at the group), at SS and at FF. Paths with both ends in the group do
not move with its offset, and neither do the crossings, which are timed without clock
latency, so both are left out. Each corner is timed in a session of its own, because
with both corners loaded the worst FF setup slack out of the tag macro read higher than
with FF alone (549.5 ps against 548.6 ps on the r009 floorplan, and 527.3 ps against
525.2 ps in run r009, where it was reported on another path).

A later clock at a group adds to the setup slack of the paths into it and to the hold
slack of the paths out of it, and takes as much from the other two. The balance point
is the achieved offset plus half the difference between the setup slack out and the
setup slack in, each the worse of SS and FF. It is bounded to 150 ps from nominal, by the
FF hold slack less the 15 ps margin that hold repair works to, so that a move does not
eat the margin that repair would only restore (hold into the group bounds a later clock,
and hold out of it an earlier one), and by the earliest offset that the tree can build
for the group, where the schedule gives one. A group with paths on one side only moves
toward that side as far as a bound allows.

Where the balance point lies within 20 ps of nominal, the group stays at nominal.
Elsewhere the point, rounded toward nominal to the whole picosecond, becomes the
intended offset, so that a point set by hold keeps its margin. The schedule check recomputes each balance point from the run at hand, and fails a group
whose balance point lies outside the nominal band and more than 20 ps from its intended
offset.

Schedule
--------

==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======
Group               Clock      SS      SS     SS     SS     FF      FF     FF    FF     Balance  Set by       Reach  Intended  Achieved  Margin
                               setup   setup  hold   hold   setup   setup  hold  hold
                               in      out    in     out    in      out    in    out
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======
macros_ways01_low   core_clk   395.7   146.5  116.7  256.3  796.6   529.9  34.7  213.2  -30.0    tree reach   -30    -30       -28.6     18.6
macros_ways23_low   core_clk   313.9   217.5  112.1  226.6  759.1   568.0  30.4  195.9  -30.0    tree reach   -30    -30       -30.5     19.5
macro_tag           core_clk   189.6   152.8  90.9   146.4  653.9   530.7  21.6  155.0  -54.6    setup        -44    -46       -36.2     18.8
macros_ways01_high  core_clk   402.9   200.8  87.5   253.5  803.4   565.7  24.6  203.6  -30.0    tree reach   -30    -30       -30.9     19.1
macros_ways23_high  core_clk   310.3   239.6  86.1   241.3  755.7   578.7  23.2  202.8  -30.0    tree reach   -30    -30       -29.0     19.0
prefetch_read       core_clk   732.8   782.7  112.9  221.8  967.7   833.5  12.5  217.2  +23.8    FF hold in   none   +25       +26.3     18.7
prefetch_write      flash_clk  4423.1  none   139.7  none   4637.8  none   11.2  none   +1.9     FF hold in   none   0         +5.7      14.3
loop_lookup_miss    core_clk   140.2   555.9  83.1   84.9   586.2   893.4  21.9  32.8   +7.1     FF hold in   none   0         +0.2      19.8
loop_fetch_epoch    core_clk   477.9   388.0  56.5   55.3   848.1   794.0  16.7  17.3   -8.5     FF hold out  none   0         -6.2      13.8
loop_trackers       core_clk   97.2    80.7   42.1   38.1   601.4   560.4  15.5  15.8   +7.3     FF hold out  none   0         +8.1      11.9
loop_command_fifo   core_clk   430.5   255.9  61.7   62.7   817.0   748.1  17.5  19.3   -3.8     FF hold out  none   0         +0.5      19.5
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======

All figures are in picoseconds and come from run r010, release 1.0's layout, but for the
Reach and Intended columns of the tag macro, which release 1.4 sets (below). Release 1.4's schedule check, with every group's slacks, balance and achieved
offset, is in the record of run r033. Slack is the worst over the
group's paths, and "none" means that the group has no path on that side. The margin is
what is left of the 20 ps once the achieved offset is compared with the intended one.
The clock pins of each group are listed in the flow settings (``skew_schedule`` and
``abort_loop_groups``).

The intended offsets come from the balance points of unrecorded layout runs on the
same floorplan, and run r010 confirms them. The four data macro groups balance beyond
the tree's reach and are intended at it. The prefetch read port is intended 25 ps late,
where its FF hold in sets the point. Every other group balances inside the 20 ps band and
stays at nominal, but for two groups of release 1.4.

Release 1.4's first layout (run r032), with release 1.1's offsets, put the tag macro's
balance point at -68.0 ps (setup, 139.1 ps in and 92.2 ps out at SS) and the command
FIFO's write group at -22.9 ps (its FF hold out). The tag macro came out 42.1 to 44.5 ps
early in three layouts that asked for -35, -68 and -46 ps, so -44 ps is its reach, and
it is intended at -46 ps. The write group stays at nominal, on the register tree. A tap
of its own took it to -22.6 ps in a trial, but its balance point followed to -43.2 ps,
still set by its FF hold out, and with that tap, which is taken from the nearest tree net
whatever gate drives it, the sign-off's equivalence check found the next states of the
group's six registers changed. The schedule check therefore fails that group's balance
point by 2.8 ps (runs r033 and r035), a miss that stands open in ``signoff/pending``
with its figure.

A group set by hold drifts from run to run as hold repair pads its paths again, and a
group set by setup drifts as repair sizes the paths out of it only to its margin. In run
r009, on the floorplan with the clock root at the north-east corner, the same rule gave
-59 ps for the tag macro, +25 ps for the L3 miss register and -32 ps for the fetch epoch
group, which the move of the root took back inside the band.

Macro groups
------------

The nine 256x128 macros are clocked through the gate of the macro group
(``u_cache.u_gate_macro``), which must stay in front of them for the idle power target.
Their clock pins are taken off before the tree is built, so that the tree builder does
not give them a tree of their own. After the tree, the gate stands in the middle of the
macro row and drives a trunk buffer, and the trunk drives one branch buffer for each
group. A tap buffer feeds the gate from the register tree. One tap serves all five
groups, so that they move together and differ only by their branches.

The paths out of the data macros carry the read access time into the port buffers, while
the paths into them keep over 300 ps of setup slack at SS, so the two sides balance 115 to
150 ps early, at or beyond the 150 ps bound. The tree cannot build that. The root
multiplexer of core_clk stands beside its pin in the middle of the north edge, and the
macro gate about 63 um south of it. The tap on the multiplexer's own output, the earliest
net there is, the gate, the trunk and the branch make four cells and a long wire between
the multiplexer and the macro pins, against four to five buffer levels on the register
tree, and bring the data macros 29 to 31 ps early in run r010. That is the tree's reach,
and the schedule takes it as the bound of the balance point (the Reach column). Run r004
and run r009, with the root at the north-east corner 200 um from the row, reached 45 to
51 ps, against a later nominal insertion.

Paths that gain slack from the schedule lose it again to repair, which works to its
setup margin and sizes no further, so the balance points of the macro groups move little
as the macros are moved.

Ungated groups
--------------

The prefetch macro's read port (core_clk) and write port (flash_clk) are taken off the
tree like the other macros, and each is hung on its own tap buffer. In an earlier run
the write port came out 27 ps late, because its tap wire of 150 um was priced at the
double width of the clock rule, which the router wrote at single width. With a rule of
double spacing at single width the estimate and the extraction agree.

The read port's paths in and out both have over 700 ps of setup slack at SS, so its point
is set by the FF hold of its address inputs. The write port has only paths into it, which
start in the flash engine, and its balance point lies inside the band.

The abort-loop groups stay on the register tree. A group of one register that the
repairs leave more than 10 ps off its intended offset gets a tap of its own, as the L3
miss register does in run r010. The fetch epoch group, the trackers and the command FIFO
have no tap.

Taps
----

Each tap buffer stands at the driver of the tree net that it takes, so that the long
wire to its pins loads no tree net. The flow times the tap on each of the tree nets
whose arrival comes nearest to the intended offset, each priced at 0.1 ps per um of
distance from the pins, and keeps the best. The three best nets are then tried with
weaker taps, down to BUFx3, since a weaker tap adds a few picoseconds where no tree net
comes near. A weaker tap is refused if it gives its pins an edge slower than 120 ps,
which keeps it off a long wire. This is done once after the tree and again after each
repair, so that the schedule follows the tree as it is sized. With the tap sizes the
prefetch write port came out 1.2 ps off its offset in a run on the r009 floorplan,
against 7.6 ps with the strongest tap alone.
