# Warrigal-OSPI

Warrigal-OSPI is an octal-flash execute-in-place controller for ASAP7. Four
AHB-Lite 64-bit read ports (two instruction, one data, one DMA) share a 32 KB,
4-way cache with 32-byte lines, held in nine 256x128 SRAM macros. Twelve stream
trackers prefetch sequential and strided fetches into a 16-line two-clock ring,
and a flash engine runs octal DDR commands through a PHY outside the block. The
core clock is 800 MHz; the flash clock (200 MHz) and the APB clock (100 MHz) are
asynchronous to it. The block is flat (top module `ospi`), is timed in
functional and scan shift modes, and is handed to chip integration as a hard
macro, one instance per flash device.

<img src="runs/r011_routed.png" width="320" alt="routed layout, run r011">

**Release 1.0 is not signed off.** Run r011, `make signoff
SIGNOFF_FLAGS=--record` and `make handoff` from a clean checkout of commit
9bd84d8, ends `SIGNOFF OPEN`: every layout, timing, DRC, LVS, power, IR,
structure, equivalence, crossing, bench, coverage and gate-level check passes in
both modes, and every project check passes. One item stands open in
`signoff/pending`: the mutant check catches 25 of 30 mutants over all modules,
where 26 are needed. The five survivors change no output at the block's pins
(one is proved equivalent by `make proofs`, the others are argued in the r010
record), and no better test can catch them, so the release was run without
`--release`. The hand-off views are built from that run's database.

## Targets and results

Figures are from run r011 (commit 9bd84d8). Figures marked *estimate* rest
on the typical-only views of the memory macros.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, extracted | 0 ps | +104.4 ps | sign-off |
| Hold slack, both modes, SS/TT/FF, extracted | 0 ps | +8.6 ps | sign-off |
| Core tree insertion, unscheduled core_clk flops | 350 ps | 265.5 ps | schedule check |
| Skew among unscheduled core_clk flops | 80 ps | 35.6 ps | schedule check |
| Scheduled offsets, achieved against intended | 20 ps | 11 of 11 groups, worst 8.1 ps | schedule check |
| Hold buffers, share of standard-cell area | 8% | 2.24% | cell check |
| SLVT share of cells | 28% | 4.53% | cell check |
| Idle power against full load (standard cells) | 15% | 7.22% | idle power check |
| Static IR drop per rail | 3% | 1.02% (estimate) | sign-off |
| Die area (outline goal) | 35,316 um2 | 35,315 um2 | sign-off |
| Utilization at the start of placement | 53% | 53.5% | floorplan check |
| Longest scan chain against the mean | 10% | +3.6% (425 flops) | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | floorplan check |
| Hit latency, first beat after address phase | 5 cycles | 5 | testbench |
| Hit burst, cycles per beat | 1.0 | 1.000 | testbench |
| Flash cycles per line, continuous burst | 16 | 16.00 | testbench |
| RTL line and branch coverage | 90% | 99.2% and 98.0% | sign-off |
| Mutants caught, all and control | 85% and 70% | 83.3% (open) and 80% | sign-off |

The three exit criteria of the requirements stand as follows. Sign-off passes in
both modes except the mutant score above. The schedule table
([doc/schedule.rst](doc/schedule.rst)) shows every intended and achieved offset
within 20 ps, with at least 11.9 ps to spare. The hold-buffer share (2.24%) and
the idle ratio (7.22% of full load, 15.21% of the flash-bound workload run) are
within target.

The core is 224.748 um by 149.850 um (33,678.5 um2), fixed at the RTL freeze,
with 32,658 cells after synthesis and 12,874 um2 of macros. Power at full load
is 59.4 mW at TT in the sign-off's power check, 51.6 mW of it in the macros
(*estimate*); [doc/power.rst](doc/power.rst) gives the breakdown and the
project's own figures.

What the sign-off command notes that it left out or estimated:

- DRC ran on 74 of the die's 368 windows, and 34,880 markers in 15 rules that
  stock blocks break too are not judged.
- ASAP7 has no LVS deck: the GDS's metal and vias are traced to the cells'
  pins and no device is extracted. The macros have no layout and are black
  boxes in DRC and LVS.
- Paths through the macros are timed on typical-only views, and one set of RC
  rules serves the slow and the fast corner.
- Macro power is only what the macros' Liberty states, so power and IR drop are
  estimates. IR drop is static, with ideal supplies at the M7 pins, and glitch
  power is left out, since the activity comes from a run without cell delays.
- The kit has no antenna rules. Nets with a non-default rule are held to the
  LEF's spacing, not to the rule's.
- Crossings are checked for structure only; those inside the prefetch macro are
  not seen, and the shift mode is not searched. The reset and scan pins are
  timed by their maximum delays alone.
- Equivalence and RTL checks compare with `scan_en` and `test_mode` at 0 and
  leave the scan outputs out.

## Building and testing

The repository builds from its own checkout and the installed tools. `build/`
holds every result and starts empty.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch, with timing at SS |
| `make final gds` | clock trees, routing, timing at SS and FF on extracted wires, and the GDS |
| `make signoff` | the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per mode and corner checked against flat timing, netlist, SPEF, SDC per mode, schedule, chains and power report |
| `make power-report RUN=rNNN` | the power report from a sign-off run's checks |
| `make sim-verilator` | every testbench run in Verilator |
| `make ci` | the test command: what continuous integration runs (`.ci/run`) |
| `make model` | the two Murphi protocol models (outside CI) |

The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst), the only place that names them. The
project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also uses Verilator, Yosys with its SystemVerilog reader and ABC,
OpenROAD, KLayout and rumur.

## Verification

The testbench (`tb/`) is written from the interface specification and has
thirteen tests in twelve bench entries: workload, idle, hits, core_reset,
flash_reset, apb_reset with checks, invalidate, cancel, contention, config,
errors and fullload. All pass in Verilator and in the four-state simulator. The
fullload test builds full load as the specification defines it, and the
sign-off's power and IR-drop analysis takes its steady window. The protocol
models (`model/`) check the flash link and the lookup pipeline. A Python
reference model gives the register map, the PHY commands and the expected read
data.

The project's own scripts cover what the sign-off command does not judge: the
floorplan, outline and scan targets (`scripts/check_floorplan.py`), a scan shift
through every chain (`scripts/check_scan.py`), a four-state run in which no
control output is unknown after reset (`tests/xprop_tb.sv`), the SLVT and
hold-buffer shares (`scripts/check_cells.py`), the clock skew schedule with each
group's balance point (`scripts/check_skew.py`), setup and hold into every clock
gate's enable (`scripts/check_gating.py`), the idle power ratio
(`scripts/check_idle_power.py`), the hand-off models against flat timing
(`scripts/check_models.py`) and an equivalence proof for one surviving mutant
(`tests/proofs/`). Each is seen to fail on a bad input under `tests/cases/` or
in its own script. The design is flat, so the sign-off command's own timing is
the flat timing.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, power intent and budgets
- [doc/interface.rst](doc/interface.rst): ports, PHY and registers, for verification
- [doc/design_review.rst](doc/design_review.rst): the design review and the tests that cover it
- [doc/schedule.rst](doc/schedule.rst): the clock skew schedule
- [doc/power.rst](doc/power.rst): the power report (generated)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each deciding run
