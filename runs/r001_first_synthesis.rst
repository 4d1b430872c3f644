r001: first synthesis and placement
===================================

The first synthesis of the full RTL sized the floorplan. Synthesis ran at SS
(0.63 V, 100 C) with LVT, RVT and SLVT cells, every register kept, and the
eleven instantiated clock gates kept. The flow then ran through floorplan, scan
swap, power grid, global placement, scan stitch and legalization, and timed the
placed design at SS with the 5% and 10% derates and ideal clocks.

==========================================  ====================
Figure                                      Value
==========================================  ====================
cells after synthesis                       29,806
registers                                   6,443
synthesized area, macros included           16,804.3 um2
standard-cell area after scan swap          4,660.8 um2
macro area (nine 256x128, one 64x64)        12,874.4 um2
core at 53% and 1.5:1                       222.750 x 148.500 um
channel beside each macro pin edge          10.454 um
scan flops swapped                          6,437
chains (core, flash, APB)                   14, 1, 1
==========================================  ====================

The cell count is well under the planned 50,000, and the standard-cell area is
well under the plan's 6,900 um2, so the core comes out about 14 um narrower than
the plan's 236 um. The macro row still fits, with five channels of 10.5 um
instead of about 13 um. The core size is derived from the netlist on every run
until the outline joins the limits.

Timing after placement (SS, ideal clocks):

=============  ==========  ==========  =========
Group          Setup WNS   Setup TNS   Hold WNS
=============  ==========  ==========  =========
core_clk       61.1 ps     0 ps        -1.0 ps
flash_clk      2550.6 ps   0 ps        33.6 ps
apb_clk        4108.7 ps   0 ps        21.6 ps
=============  ==========  ==========  =========

The worst core_clk path ended on an AHB read-data output (ahb_i0_hrdata), whose
500 ps output budget leaves 710 ps of the cycle. The worst path under a
crossing bound ran from scan_in[15] to the head of the flash chain, and the
worst between flops from a command FIFO entry to the flash engine's outstanding
count.

Synthesis's own timing report showed a worst slack of -280 ps at SS, which the
placer's timing repair closed. The picture of this run was not kept.

Not checked in this run: clock tree, routing, hold after the tree, and the fast
corner. The macros have a typical view only, so every figure on a macro path is
an estimate.
