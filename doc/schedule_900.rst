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
macros_ways01_low   core_clk   310.2   109.3  117.6  211.7  671.6   455.6  48.3  188.3  -30.0    tree reach   -30    -30       -35.5     14.5
macros_ways23_low   core_clk   327.5   134.7  87.5   221.5  680.9   472.4  32.1  188.8  -30.0    tree reach   -30    -30       -37.6     12.4
macro_tag           core_clk   115.6   83.0   89.2   149.3  520.5   442.5  27.2  143.3  -35.0    tree reach   -35    -35       -43.3     11.7
macros_ways01_high  core_clk   314.1   136.9  89.3   221.4  675.1   459.2  33.7  180.9  -30.0    tree reach   -30    -30       -38.6     11.4
macros_ways23_high  core_clk   324.2   126.8  86.8   227.9  677.6   447.6  30.7  178.2  -30.0    tree reach   -30    -30       -36.4     13.6
prefetch_read       core_clk   580.1   618.7  124.3  221.5  816.7   686.9  19.7  212.8  +26.4    FF hold in   none   +25       +21.7     16.7
prefetch_write      flash_clk  4442.1  none   101.7  none   4633.1  none   17.5  none   +2.3     FF hold in   none   0         -0.2      19.8
loop_lookup_miss    core_clk   141.2   368.7  86.7   82.3   504.6   732.6  24.6  30.4   +2.9     FF hold in   none   0         -6.7      13.3
loop_fetch_epoch    core_clk   194.4   281.0  66.2   64.7   653.4   680.7  16.0  15.8   -5.7     FF hold in   none   0         -6.7      13.3
loop_trackers       core_clk   39.7    54.5   51.9   59.9   504.9   533.1  17.0  19.3   -5.2     FF hold in   none   0         -7.2      12.8
loop_command_fifo   core_clk   246.4   192.8  75.7   85.0   674.4   616.9  17.6  36.1   -1.5     FF hold out  none   0         +19.6     0.4
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======

All figures are in picoseconds and come from run r026, the grade's settings as released.
Every achieved offset lies within 20 ps of its intent, and every balance point lies
inside the nominal band, at the tree's reach or within 20 ps of its intent. The command
FIFO's write group came out 19.6 ps late, 0.4 ps inside the bound. It has six clock
pins, and only groups of one pin get a tap of their own, so nothing holds it nearer;
a tap for it was not tried.

The data macros balance 124 to 150 ps early, as in release 1.1, and stay at the tree's
reach. The tag macro's two sides balance beyond the reach of the tap that it shares with
the data macros (-68.9 ps by setup in run r024), so it is held at -35 ps, which the
schedule table gives as its reach. The L3 miss register balanced at +23.7 ps in run
r021, where synthesis still timed the ports from the clock's source, and at +2.9 ps
here, so it stays at nominal. The tracker loop balances at -5.2 ps, with 39.7 ps of
setup into the trackers and 54.5 ps out of them at SS.

The unscheduled core_clk registers see 231.2 to 291.3 ps of insertion (nominal
270.7 ps), 60.1 ps of skew. The earliest are the port registers on the ungated branch
(``next_pending``, ``data_read`` and the buffer states), which the grade's worst paths
reach from the AHB inputs.
