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
with FF alone (549.5 ps against 548.6 ps in run RUNID, and 527.3 ps against 525.2 ps in
run r009, where it was reported on another path).

A later clock at a group adds to the setup slack of the paths into it and to the hold
slack of the paths out of it, and takes as much from the other two. The balance point
is the achieved offset plus half the difference between the setup slack out and the
setup slack in, each the worse of SS and FF. It is bounded to 150 ps from nominal and by
the FF hold slack, so that hold stays non-negative on both sides: hold into the group
bounds a later clock, and hold out of it an earlier one. A group with paths on one side
only moves toward that side as far as a bound allows.

Where the balance point lies within 20 ps of nominal, the group stays at nominal.
Elsewhere the point, rounded toward nominal to the whole picosecond, becomes the
intended offset, so that a point set by hold keeps hold non-negative. The intended
offsets below were derived from run r009, in which every group was intended at nominal.
The schedule check recomputes each balance point from the run at hand, and fails a group
whose balance point lies outside the nominal band and more than 20 ps from its intended
offset.

Schedule
--------

==================  =========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ===========  =====  ========  ========  ======
Group               Clock      SS      SS      SS      SS      FF      FF      FF      FF      Balance  Set by       Reach  Intended  Achieved  Margin
                               setup   setup   hold    hold    setup   setup   hold    hold                                 
                               in      out     in      out     in      out     in      out                                  
==================  =========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ===========  =====  ========  ========  ======
macros_ways01_low   core_clk   447.2   87.0    123.6   237.9   812.7   516.3   41.6    201.3   -150.0   range        -45    -45       -46.9     -83.1
macros_ways23_low   core_clk   432.3   120.9   82.7    214.3   803.8   537.6   19.4    189.1   -150.0   range        -45    -45       -48.8     -81.2
macro_tag           core_clk   145.2   117.7   104.3   130.7   637.1   548.6   28.5    139.3   -69.0    setup        none   -59       -55.2     16.2
macros_ways01_high  core_clk   455.4   151.9   114.8   216.7   820.0   549.5   29.7    190.4   -150.0   range        -45    -45       -49.7     -80.3
macros_ways23_high  core_clk   431.8   178.2   114.6   219.1   803.7   552.3   31.7    188.8   -150.0   range        -45    -45       -47.6     -82.4
prefetch_read       core_clk   734.8   764.4   103.0   223.0   972.7   828.8   9.4     218.3   +33.3    FF hold in   none   +25       +23.9     18.9
prefetch_write      flash_clk  4443.3  none    115.7   none    4650.6  none    15.7    none    +16.9    FF hold in   none   0         +1.2      18.8
loop_lookup_miss    core_clk   204.7   523.1   54.4    132.4   599.4   864.8   12.3    59.1    +28.9    FF hold in   none   +25       +16.6     11.6
loop_fetch_epoch    core_clk   512.2   326.0   63.3    64.2    875.1   792.4   17.8    13.4    -31.3    FF hold out  none   -32       -17.9     5.9
loop_trackers       core_clk   47.4    82.3    44.9    56.9    587.3   576.9   15.8    16.3    +14.2    FF hold in   none   0         -1.6      18.4
loop_command_fifo   core_clk   512.5   262.5   58.6    60.2    881.1   732.8   16.6    19.6    -13.6    FF hold out  none   0         +6.0      14.0
==================  =========  ======  ======  ======  ======  ======  ======  ======  ======  =======  ===========  =====  ========  ========  ======

All figures are in picoseconds and come from run RUNID. Slack is the worst over the
group's paths, and "none" means that the group has no path on that side. The margin is
what is left of the 20 ps once the achieved offset is compared with the intended one.
The clock pins of each group are listed in the flow settings (``skew_schedule`` and
``abort_loop_groups``).

In run r009 the balance points were -150 ps for the four data macro groups (the range
bound), -59.4 ps for the tag macro (setup), +25.1 ps for the prefetch read port and
+25.4 ps for the L3 miss register (both FF hold in), and -32.7 ps for the fetch epoch
group (FF hold out). The prefetch write port (+13.6 ps), the trackers (+13.0 ps) and the
command FIFO (-13.4 ps) lay inside the nominal band and stay at nominal. In run RUNID
every balance point lies within 20 ps of its intended offset or inside the band.

The data macros come out 100 to 103 ps later than intended, and the check fails them. The
paths out of them carry the read access time into the port buffers, while the paths into
them keep over 400 ps of setup slack at SS, so their balance points lie beyond the 150 ps
bound. The tree reaches no further than 47 to 50 ps early (see below). The offset is
kept as the timing gives it, so that the miss stays visible.

Macro groups
------------

The nine 256x128 macros are clocked through the gate of the macro group
(``u_cache.u_gate_macro``), which must stay in front of them for the idle power target.
Their clock pins are taken off before the tree is built, so that the tree builder does
not give them a tree of their own. After the tree, the gate stands in the middle of the
macro row and drives a trunk buffer, and the trunk drives one branch buffer for each
group. A tap buffer feeds the gate from the register tree. One tap serves all five
groups, so that they move together and differ only by their branches.

The root multiplexer of core_clk stands beside its pin at the north-east corner, and
the macro row lies along the south edge, 200 um away. The tap, the gate, the trunk and
the branch make four cells and a long wire between the multiplexer and the macro pins,
against four to five buffer levels on the register tree. With the tap on the
multiplexer's own output, the earliest net there is, the data macros came out 47 to
50 ps early and the tag macro 55 ps early in run RUNID, as run r004 had found 45 to
51 ps at global route. The clock reaches the multiplexer's output at 72.5 ps and the tag
macro at 222.9 ps, so that the macro branch takes 150 ps. An offset of 150 ps would
leave it about 55 ps.

The tap on the multiplexer's output drives 169 um of wire to the gate, and this wire
runs in idle. It holds about 21 fF in run RUNID, against 4.7 fF for the tap on
``clknet_leaf_0`` in run r009.

Paths that gain slack from the schedule lose it again to repair, which works to its
setup margin and sizes no further. ``macros_ways01_low`` came 48 ps earlier in run
RUNID than in run r009, but the setup slack of the paths out of it at SS went from
127.1 ps to 87.0 ps. The balance points of the macro groups therefore move little as
the macros are moved.

Ungated groups
--------------

The prefetch macro's read port (core_clk) and write port (flash_clk) are taken off the
tree like the other macros, and each is hung on its own tap buffer. In an earlier run
the write port came out 27 ps late, because its tap wire of 150 um was priced at the
double width of the clock rule, which the router wrote at single width. With a rule of
double spacing at single width the estimate and the extraction agree.

The read port is intended 25 ps late. Its paths in and out both have over 700 ps of
setup slack at SS, so the point is set by the FF hold of its address inputs, which is
9.4 ps in run RUNID. The write port has only paths into it, which start in the flash
engine, and its balance point lies inside the band.

The abort-loop groups stay on the register tree. A group of one register that the
repairs leave more than 10 ps off its intended offset gets a tap of its own, as the L3
miss register does. That register is intended 25 ps late, which is set by its FF hold
in, and the latest tree nets, with the weakest tap, bring it to +16.6 ps. The fetch
epoch group (35 registers) is intended 32 ps early and has no tap: the register tree
puts it 18 ps early. The trackers and the command FIFO stay at nominal.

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
prefetch write port came out 1.2 ps off its offset in run RUNID, against 7.6 ps in run
r009.
