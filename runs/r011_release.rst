r011: release 1.0
=================

Run r011 is release 1.0: ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make
handoff``, in a fresh clone of commit 9bd84d8 with an empty build folder. It differs from
run r010 only by the testbench's flash model, which no longer decodes chip select before
the first flash reset has acted. The layout is the same, and every layout, timing and
power figure repeats r010's exactly (``runs/signoff.csv`` is unchanged, and the routed
picture is the same).

The release was run without ``--release``. One item stands in ``signoff/pending`` after
three attempts on it: the testbench work that caught mutants 14, 22 and 26, a study of the
five survivors that found no test at the pins to catch them (run r010's record gives
the reasons), and a mutant run with three times the sign-off's patience, in which the
check's own proof of mutant 11 still did not finish. ``make proofs`` proves mutant 11
equivalent. The block is therefore not signed off.

.. image:: r011_routed.png
   :width: 400

Sign-off ended::

  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        6 of 6 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
          all fail 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Every own check of ``make signoff`` passed::

  PASS insertion, skew and schedule
  gating: PASS, 18 gates at SS and FF
  floorplan check passed
  xprop: PASS, 15 control outputs known in 12634 core cycles from 4200.0 ns to 20000.0 ns
  scan shift: PASS
  refill gate proof: PASS
  PASS slvt_pct 4.53 at most 28
  PASS hold_buffer_pct 2.24 under 8
  idle power: PASS, idle is 7.22% of full load, at most 15%

The three exit criteria of the requirements:

=====================================================  =============================  ========
Criterion                                              Figure                         Met
=====================================================  =============================  ========
sign-off passes in both modes                          27 checks pass, mutants open   no
every intended and achieved offset within 20 ps        11 of 11, worst 8.1 ps off     yes
hold-buffer share and idle ratio within target         2.24% (under 8%), 7.22% (15%)  yes
=====================================================  =============================  ========

Main figures: setup slack +104.4 ps and hold slack +8.6 ps at sign-off in both modes,
insertion 265.5 ps and skew 35.6 ps for the unscheduled core_clk flops, static IR drop
1.02% on VDD and 0.94% on VSS, power 59.4 mW at TT at full load (51.6 mW of it in the
macros, an estimate), die area 35,315 um2 against the goal of 35,316 um2, longest scan
chain 425 flops.

``make handoff`` built every view from this run's database and checked it: the GDS, the
abstract, the netlist and SPEF, the SDC of each mode, Liberty models of the functional mode
at SS, TT and FF and of scan shift at SS and FF, each compared arc by arc with flat timing
(largest difference 1.86 ps, no fault), the schedule, the chain list and the power
report.

The bad-input runs, which ``make signoff`` does not include, were run on this layout
afterwards. ``make cells-fails``, ``gating-fails`` and ``handoff-fails`` passed as they
stood. ``make skew-fails`` rejected its good case, which still carried the offsets of the
r009 floorplan, and ``make idle-ratio-fails`` stopped before a ratio, because holding the
flash engine's gate open moved an idle miss a flash cycle earlier and the idle run's
latency check failed. Both cases were brought up to date (commits ab98ee6 and 4820431);
every bad case now fails for its own reason, and idle with the 15 core_clk gates held
open reads 113.9% of full load.
