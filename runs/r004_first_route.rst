r004: first clock tree and route
================================

This run took the placed design through the clock trees, the skew schedule, repair at
SS and FF, global route, fill and detailed route, with the macros scheduled 60 ps early.
It settled the shape of the trees and found two floorplan faults that stopped or broke
the detailed route.

Clock trees
-----------

The first tree put 250 ps of skew on core_clk and 360 ps of mean insertion. Synthesis
maps each root multiplexer to an OA222 gate that takes the clock port on two pins, and
the tree builder then built three buffer levels on the port net, about 110 ps, in front
of the multiplexer::

  clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)          39.2
  clkbuf_1_0__f_core_clk/Y (BUFx8_ASAP7_75t_L)      90.5
  clkbuf_leaf_1_core_clk/Y (BUFx4_ASAP7_75t_L)     117.0
  _34123_/Y (OA222x2_ASAP7_75t_SL)                 159.8

Each multiplexer now stands beside its clock pin, the port nets are left untouched, the
tree uses SLVT buffers with clusters of 40 sinks, and the tree builder's skew bound is
set. Building a tree on each root and gate net alone was tried too and gave 271 ps of
skew, because such trees are not balanced against each other.

===============================  ===========  ===========
core_clk registers, SS, placed   First tree   This run
===============================  ===========  ===========
mean insertion                   360 ps       270 ps
insertion, least to most         354-398 ps   258-270 ps
===============================  ===========  ===========

Schedule
--------

The macro gate was fed by a tap buffer from the earliest net of the tree, the root
multiplexer's output, and the macros still came out only 45 to 51 ps early at global
route (intended 60). The plan's 80 to 120 ps cannot be built from a root in the
north-east corner with the macro row on the south edge. Setup at global route was also
worse with the early macros (18 ps at SS) than in the next run at nominal (39 ps), since
the paths into the macros lost more than the paths out of them gained.

Route
-----

Global route ended without overflow (12% of the tracks used, the tightest gcell at 119%
of what detailed routing can fill, at a channel mouth of the macro row). Detailed
routing first stopped with DRT-0073 on all 208 pins of the prefetch macro, whose M4
pins lay 0.096 um off the M4 tracks, and then left three M4 spacing markers where the
256x128 macros abut back to back::

  violation type: Metal Spacing
    srcs: inst:u_cache.u_data2.u_macro inst:u_cache.u_data4.u_macro
    bbox = (52.1980, 2.1600) - (52.2180, 86.1600) on Layer M4

The floorplan now puts the prefetch macro on a multiple of eight rows, which is also a
whole number of M4 tracks, and leaves two sites between back edges in the macro row.
The route then closed with no violation.

The final timing of this run was read before the extracted SPEF was loaded, so its
figures had no wire delay and are not kept. The final stage now reads the SPEF for each
corner.

Not checked in this run: sign-off, extracted timing, and the shift mode after routing.
