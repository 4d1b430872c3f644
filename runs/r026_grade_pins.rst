r026: the grade on release 1.1's pins
=====================================

A first release run of the grade (r025, ``make signoff SIGNOFF_FLAGS=--record`` on commit
d4d6833 in a fresh clone) was stopped during release 1.0's sign-off, when the floorplan
check against release 1.1's abstract, run by hand on run r024's database (the same
database, byte for byte, as the release run had just built), failed:

.. code-block:: text

   pass reference outline: die 229.068 x 154.170 um against the reference's 229.068 x 154.170 um
   pass reference pins: 618 pins against 618
   FAIL reference pin places: 276 of 618 on the reference's layer and shape, not
   ahb_d_haddr[0], ahb_d_haddr[10], ahb_d_haddr[11]
   FAIL reference pin order: differs on east, north, west

The floorplan gives each group of pins its stretch of an edge, and the pin placer orders
the pins inside it by the netlist's connections, so the grade's netlist moved 342 pins
(``ahb_d_haddr[0]`` from x = 171.852 um to 171.660 um) and changed their order on three
edges. The same check also failed the scan chains: chain 10 ran from ``scan_in[10]``
through the kept input buffer and eight hold buffers of the shift mode, one more
repeater than the check followed, so it was read as broken.

Run r026 (commit 703b51b's files, in a trial folder of the working copy) places every
pin from a table written from release 1.1's routed DEF (``make pin-table``,
``flow/pins_release_1_1.txt``), at its centre, layer and size, after the pin placer. The
chain trace follows up to 32 repeaters. On the placed and on the routed layout the check
passed every rule, with 618 of 618 pins on release 1.1's layer and shape and every edge
in release 1.1's order, and it failed a copy of the abstract with two pins swapped.

.. image:: r026_routed.png
   :width: 400

=====================================  ==========  ==========
Figure (sign-off timing, --only)       r024        r026
=====================================  ==========  ==========
Setup, func SS                         +10.9 ps    +8.0 ps
Setup, shift SS                        +239.1 ps   +253.9 ps
Hold, func FF                          +13.4 ps    +13.8 ps
Hold, shift FF                         +13.4 ps    +14.0 ps
Schedule check                         pass        pass
Skew of unscheduled core_clk flops     51.9 ps     60.1 ps
=====================================  ==========  ==========

The worst paths are still AHB address inputs into a port's lead-hold registers
(``ahb_i0_haddr[7]`` to ``lead_hold[0]``, +8.0 ps). The schedule check passed with the
command FIFO's write group 19.6 ps late against its intent of 0, 0.4 ps inside the
bound, and the gating check passed 18 gates with 205.9 ps of setup at SS. The release
run of the grade (r027) started on this commit.
