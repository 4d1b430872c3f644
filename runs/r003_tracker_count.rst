r003: stream tracker count
==========================

The requirements set the tracker count, accepted from 4 to 12, to the value that
brings the total nearest 50,000 cells after the first synthesis. With the whole
RTL in place (cache, flash link and configuration block), synthesis at SS gave
these counts for the two ends of the range that matter.

=================  ==========  ==========  ===================
STREAM_TRACKERS    cells       registers   synthesized area
=================  ==========  ==========  ===================
8                  31,494      6,435       16,937.2 um2
12                 32,720      6,567       17,111.4 um2
=================  ==========  ==========  ===================

Each tracker adds about 300 cells, so no accepted count comes near 50,000. The
count is set to 12, the nearest, which gives each port three trackers. The
specification's cell estimate is corrected to about 33,000 cells instead of
being met by padding. Both counts met 1,250 ps in synthesis's own layout
estimate (3 ps and 5 ps to spare).

All twelve testbench runs pass with 12 trackers, with bench figures
flash_cycles_per_line 16.00, hit_latency_cycles 5 and hit_cycles_per_beat 1.000.
