Clock skew schedule of the 900 MHz grade
========================================

The 900 MHz grade keeps release 1.1's clock structure, groups and rules, which the clock
skew schedule describes: the same balance points, bounds and 20 ps tolerance, derived
again from the grade's own routed slacks at a core_clk period of 1,111 ps. The table
gives each group's figures from the grade's run named below it.

Schedule
--------

==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======
Group               Clock      SS      SS     SS     SS     FF      FF     FF    FF     Balance  Set by       Reach  Intended  Achieved  Margin
                               setup   setup  hold   hold   setup   setup  hold  hold
                               in      out    in     out    in      out    in    out
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======
macros_ways01_low   core_clk   329.4   77.2   108.6  214.3  681.9   437.9  30.7  190.9  -30.0    tree reach   -30    -30       -32.0     18.0
macros_ways23_low   core_clk   304.1   125.0  107.9  210.7  677.3   458.9  28.4  188.8  -30.0    tree reach   -30    -30       -33.9     16.1
macro_tag           core_clk   120.5   61.4   102.2  150.9  530.4   441.4  32.4  149.4  -35.0    tree reach   -35    -35       -39.4     15.6
macros_ways01_high  core_clk   334.2   111.1  103.2  198.7  686.1   440.9  30.0  179.6  -30.0    tree reach   -30    -30       -34.5     15.5
macros_ways23_high  core_clk   294.2   100.0  107.3  231.3  668.2   429.5  28.6  196.0  -30.0    tree reach   -30    -30       -32.5     17.5
prefetch_read       core_clk   557.5   605.1  136.5  233.8  818.7   672.7  19.9  226.0  +31.4    FF hold in   none   +25       +26.5     18.5
prefetch_write      flash_clk  4389.3  none   115.2  none   4621.6  none   15.3  none   +5.9     FF hold in   none   0         +5.6      14.4
loop_lookup_miss    core_clk   68.7    418.1  80.2   81.9   490.8   754.7  18.9  28.1   +4.5     FF hold in   none   0         +0.6      19.4
loop_fetch_epoch    core_clk   396.4   286.6  58.4   59.9   754.2   689.0  16.6  15.2   -7.8     FF hold out  none   0         -7.6      12.4
loop_trackers       core_clk   35.0    29.6   58.6   43.4   507.6   511.2  16.2  15.4   -1.2     FF hold out  none   0         -0.8      19.2
loop_command_fifo   core_clk   348.9   306.8  77.8   111.7  725.5   680.2  28.5  48.5   -5.1     setup        none   0         +15.9     4.1
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======

All figures are in picoseconds and come from run r024, the grade's settings as released.
Every achieved offset lies within 20 ps of its intent, and every balance point lies
inside the nominal band, at the tree's reach or within 20 ps of its intent.

The data macros balance 124 to 150 ps early, as in release 1.1, and stay at the tree's
reach. The tag macro balances at -68.9 ps by setup (its L2 paths out keep 61.4 ps at SS)
and is held at -35 ps, the reach of the tap that it shares with the data macros, which
the schedule table gives as its reach. The L3 miss register balanced at +23.7 ps in run
r021, where synthesis still timed the ports from the clock's source, and at +4.5 ps here,
so it stays at nominal. The tracker loop balances at -1.2 ps, with 35.0 ps of setup into
the trackers and 29.6 ps out of them at SS, so no offset would gain it anything.

The unscheduled core_clk registers see 234.2 to 286.1 ps of insertion (nominal
268.1 ps), 51.9 ps of skew. The earliest are the port registers on the ungated branch
(``next_pending``, ``data_read`` and the buffer states), which the grade's worst paths
reach from the AHB inputs.
