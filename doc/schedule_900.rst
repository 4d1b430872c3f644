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
macros_ways01_low   core_clk   395.7   146.5  116.7  256.3  796.6   529.9  34.7  213.2  -30.0    tree reach   -30    -30       -28.6     18.6
macros_ways23_low   core_clk   313.9   217.5  112.1  226.6  759.1   568.0  30.4  195.9  -30.0    tree reach   -30    -30       -30.5     19.5
macro_tag           core_clk   189.6   152.8  90.9   146.4  653.9   530.7  21.6  155.0  -54.6    setup        -35    -35       -36.2     18.8
macros_ways01_high  core_clk   402.9   200.8  87.5   253.5  803.4   565.7  24.6  203.6  -30.0    tree reach   -30    -30       -30.9     19.1
macros_ways23_high  core_clk   310.3   239.6  86.1   241.3  755.7   578.7  23.2  202.8  -30.0    tree reach   -30    -30       -29.0     19.0
prefetch_read       core_clk   732.8   782.7  112.9  221.8  967.7   833.5  12.5  217.2  +23.8    FF hold in   none   +25       +26.3     18.7
prefetch_write      flash_clk  4423.1  none   139.7  none   4637.8  none   11.2  none   +1.9     FF hold in   none   0         +5.7      14.3
loop_lookup_miss    core_clk   140.2   555.9  83.1   84.9   586.2   893.4  21.9  32.8   +7.1     FF hold in   none   0         +0.2      19.8
loop_fetch_epoch    core_clk   477.9   388.0  56.5   55.3   848.1   794.0  16.7  17.3   -8.5     FF hold out  none   0         -6.2      13.8
loop_trackers       core_clk   97.2    80.7   42.1   38.1   601.4   560.4  15.5  15.8   +7.3     FF hold out  none   0         +8.1      11.9
loop_command_fifo   core_clk   430.5   255.9  61.7   62.7   817.0   748.1  17.5  19.3   -3.8     FF hold out  none   0         +0.5      19.5
==================  =========  ======  =====  =====  =====  ======  =====  ====  =====  =======  ===========  =====  ========  ========  ======

All figures are in picoseconds. The table above still holds release 1.1's figures (run
r010), as the grade's starting intent, until a grade run replaces them.
