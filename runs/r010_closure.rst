r010: idle power, balanced chains and a schedule taken from the timing
======================================================================

Run r009 missed one target: standard-cell idle power was 19.25% of the workload run
against at most 15%. A breakdown of r009's idle run by clock tree segment put 0.37 mW of
the 0.744 mW in the ungated core_clk tree, which ran from a root at the north-east corner
across the die to 237 core_clk and 87 flash_clk registers that took every edge. The RTL
now gates the sequencer's capture registers, the trackers' observation, the refill state
and the configuration copies (commit 128a511, whose reason is r009's idle power check);
the core_clk pins stand in the middle of the north edge with the root gates placed beside
the multiplexer; and full load is the fullload run that the specification defines. The
flash domain has two scan chains and the core domain thirteen. The skew schedule takes
each group's offset from its slack into and out of its clock pins. The outline is fixed
at the frozen size.

The run is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 1ec97f0,
with an empty build folder.

.. image:: r010_routed.png
   :width: 400

=============================================  ==============  ==============
Figure                                         r009            r010
=============================================  ==============  ==============
registers clocked in idle (core, flash, APB)   237, 87, 117    141, 38, 117
idle standard-cell power                       0.744 mW        0.578 mW
full-load standard-cell power (fullload run)   not measured    8.005 mW
workload standard-cell power                   3.862 mW        3.799 mW
idle ratio against full load (at most 15%)     not measured    7.22%
idle ratio against the workload run            19.25%          15.21%
ungated core_clk tree in idle                  0.371 mW        0.308 mW
setup slack, sign-off, both modes              +35.6 ps        +104.4 ps
hold slack, sign-off, both modes               +6.3 ps         +8.6 ps
insertion, unscheduled core_clk flops          278.0 ps        265.5 ps
skew, unscheduled core_clk flops               37.0 ps         35.6 ps
least schedule margin (20 ps less the error)   1.2 ps          11.9 ps
longest scan chain                             849 flops       425 flops
hold buffers, share of area                    3.03%           2.24%
SLVT share of cells                            2.30%           4.53%
static IR drop                                 1.01%           1.02%
power at TT (sign-off activity)                40.0 mW         59.4 mW
cells after synthesis                          32,826          32,658
=============================================  ==============  ==============

Power at TT in sign-off is now taken over the fullload run's steady window, so 59.4 mW
is full load and is not comparable with r009's 40.0 mW on the workload run. Macro power
(51.6 mW) rests on typical-only views and is an estimate. The idle figures are the
project's own check (the idle-ratio check of ``make signoff``), which the power report
breaks down.

Sign-off ended::

  PASS  slack        42 of 42 items passed
  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  FAIL  gatesim      0 of 24 items passed
  FAIL  mutants      1 of 2 items passed
  SIGNOFF FAIL ospi (not signed off): 26 passed; failed: mutants, gatesim

The own checks passed: the schedule (every group within 20 ps of intent, every balance
point within 20 ps of its intent or inside the band), the gating check (18 gates, worst
setup 321.4 ps at SS and hold 67.2 ps at FF), the floorplan and scan targets, the
four-state run, the shift through all 16 chains, the SLVT and hold-buffer shares, and
the idle ratio.

Gatesim failed every run from the second random start with ``flash: unknown instruction
6cf6 (cycle 0)`` at 4.4 ns. The testbench's flash model decoded commands before the first
flash reset had acted, when chip select is still at its random power-up value. The model
now takes chip select as high until the reset has acted, as its pin checks already did.

The mutant check caught 25 of 30 mutants over all modules (85% needed) and 16 of 20 in
control logic. The draw changed with the RTL. The five survivors over all modules were
examined one by one, and no test at the block's pins catches them:

- 11, the refill gate's enable stuck at 1, is equivalent. ``make proofs`` proves that the
  refill unit with its gate forced open gives the same outputs from a start of zeros for
  every input sequence in which the walk grant is driven as the lookup drives it, and a
  miter with a wrong enable is refuted. The sign-off's own proof of it ran out of time.
- 27 inverts the touched term of in-flight entry 7. A probe's miss is allocated only with
  two entries free, so entry 7 only ever holds a demand miss, whose demand bit hides the
  term.
- 23 adds a scrub of an all-zero set after each walk. Zero is a valid tag code word, so
  the scrub writes and counts nothing, and its pause of at most three cycles never moves
  a miss out of its flash cycle.
- 3 holds the epoch acknowledge back by one flash cycle while the link is down, when the
  core does not use it.
- 24 breaks the Gray coding of the epoch count. Zero-delay simulation samples every bit on
  one edge, and only equality of epochs is used, which no item survives eight cancels to
  misjudge.
