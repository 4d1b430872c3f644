r024: the grade with routed hold repaired to 15 ps
==================================================

Run r024 is run r023 with the routed hold repair at 15 ps (``routed_hold_margin``), on
commit 0476ffe in a fresh clone. Its pins turned out not to be release 1.1's (run r026).

.. image:: r024_routed.png
   :width: 400

=====================================  ==========  ==========
Figure (sign-off timing, --only)       r023        r024
=====================================  ==========  ==========
Setup, func SS                         +14.1 ps    +10.9 ps
Setup, shift SS                        +249.3 ps   +239.1 ps
Hold, func FF                          +9.1 ps     +13.4 ps
Hold, shift FF                         +9.1 ps     +13.4 ps
Schedule check                         1 fail      pass
=====================================  ==========  ==========

The sign-off's slack and electrical groups passed, and the schedule check passed every
group: every achieved offset within 20 ps of its intent (the command FIFO's write group
the closest, +15.9 ps against 0), and every balance point inside the nominal band or at
the tree's reach. The gating check passed 18 gates, with 209.5 ps of setup at SS into
port 1's leaf gate and 46.9 ps of hold at FF.

The worst paths at sign-off are AHB address inputs into the port registers that decide
a line's next request and lead hold:

.. code-block:: text

   0.0109 ahb_dma_haddr[7] -> u_cache.g_port[3].u_port.next_pending
   0.0128 ahb_d_haddr[27]  -> u_cache.g_port[2].u_port.lead_hold[0]
   0.0141 ahb_i1_haddr[26] -> u_cache.g_port[1].u_port.next_pending

The input starts at the mean clock arrival (259.4 ps at the late derate), and the
register is clocked 194.5 ps after the edge at the early derate: these registers sit on
the ungated branch of each port, the earliest registers of core_clk (234.2 ps against a
nominal 268.1 ps), and the 5% derate on both trees adds the rest. The logic from the pin
is 12 cells and a hold buffer. The next step, had the margin been too small, would have
been to take these registers to nominal through a tap of their own, as the schedule does
for small abort-loop groups. Every other class keeps more than 22 ps: the tracker's probe
sum 22.8 ps, the observed line to the ring's flags 23.6 ps, and the AHB outputs 29.0 ps.
