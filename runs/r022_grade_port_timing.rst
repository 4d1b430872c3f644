r022: the grade with the ports timed from the registers' clock
===============================================================

Run r022 is run r021 with one change in synthesis: the functional clocks get a latency
of 1 ps, under which synthesis times every port from the registers' clock, as the
constraints do once the tree is built (``synth_port_latency`` in the grade's settings).
It ran in a trial folder of the working copy, whose repair settings changed while it ran
(the input buffer setting of run r023 took effect only after its tree stage, so it did
not act here).

Synthesis gave 33,510 cells, met by its estimate with 4 ps to spare. Its estimate now
started the AHB inputs at their 560 ps, where it had started them about 215 ps earlier,
and ended the AHB outputs at the 500 ps budget less nothing, where it had taken off a
145 ps tree as well.

=====================================  ==========  ==========
Figure (SS unless named)               r021        r022
=====================================  ==========  ==========
Sign-off setup, func SS                +12.1 ps    +28.8 ps
Sign-off hold, worst (FF)              +11.2 ps    +10.4 ps
Worst AHB input to a port register     -0.6 ps     +29.6 ps (flow)
Worst AHB output                       +61.8 ps    +23.2 ps (flow)
Tracker loop, setup in and out         46.3, 54.5  37.7, 39.4
Skew of unscheduled core_clk flops     32.0 ps     56.5 ps
Sign-off electrical                    1 fail      pass
=====================================  ==========  ==========

The worst class moved from the AHB inputs to the AHB outputs (``addr_beat`` and
``match`` through the beat multiplexer to ``hrdata``), which synthesis had over-built while
it took a tree off their budget. The sign-off's slack, clocks and electrical groups all
passed.

The schedule check passed every offset but put the tag macro's balance at -57.0 ps by
setup, 22 ps from its intent of -35 ps. The tag shares its tap with the data macros,
whose reach is -30 ps, and it came out at -38.5 ps, so its reach on that tap is about
-35 ps, and the grade's schedule table now gives it. The L3 miss register, scheduled
23 ps late after run r021, came out at +7.0 ps with its balance at +14.9 ps, inside the
nominal band, so it goes back to nominal.
