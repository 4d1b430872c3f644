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

<img src="runs/r019_routed.png" width="320" alt="routed layout of release 1.1, run r019">

**Releases 1.1 and 1.2 are signed off.** Release 1.2, the 900 MHz grade, is
signed off by run r030, from a fresh clone of commit 150303c with an empty build
folder, alone on the machine: `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_ECO_FLAGS=--release SIGNOFF_GRADE_FLAGS=--release`, then `make handoff
grade-handoff`. Release 1.1 is signed off by run r029 (a fresh clone of commit
b67804e, its sign-off with `--release -j 4`), and passed again in run r030.
Run r030's verdicts:

```
SIGNOFF OPEN ospi (not signed off): 27 passed; open: mutants
SIGNOFF PASS ospi_eco: 30 passed              (--release, -j 4)
SIGNOFF PASS ospi_900: 29 passed              (--release, -j 4)
```

Release 1.1 (configuration `ospi_eco`, a functional ECO on release 1.0's routed
database) and release 1.2 (configuration `ospi_900`) pass every check of the
sign-off in functional and scan shift modes with nothing pending, and every own
check on their databases; each meets the three exit criteria: sign-off passes,
the schedule table shows every offset within 20 ps (worst 8.1 ps and 19.6 ps
off), and the hold-buffer share (2.23%, 2.49%) and idle ratio (7.22%, 7.49% of
full load) are within target. The mutant check proves equivalent mutants under
a fixed CPU-time limit, so its score depends on the machine's load: release 1.1
failed it in run r029 with every core in use, and a release therefore runs its
sign-off with `-j 4`. The run records r029 and r030 give every result.

**Release 1.0 is not signed off.** It (configuration `ospi`) stays open on its
mutant score (25 of 30 in run r030, 26 needed; its row in `signoff/pending`
starts with `tool:` and gives every result, including a whole run that caught 26
when the proof of mutant 11 finished) and is superseded by release 1.1. The
surviving mutants are classed in the run records r028 to r030 and in the design
review (C-6).

**Release 1.3**, release 1.1 with spare cells for metal-only fixes, is built and
checked (below) but not yet released from a fresh clone.

Every own check passes on release 1.1's database. On release 1.0's, two fail and
stay in as listed misses of that release: the proof that the epoch
acknowledgement crosses to the core one bit at a time (`make proofs`,
`tests/proofs/gray_ack.sh`) and the bench with its internal monitors (`make
monitors`), which sees the same two-bit step in two of its runs. A cancel and an
invalidate close together move the epoch by two within one flash period, and
release 1.0's idle flash engine acknowledges both at one edge, changing two bits
of a Gray-coded count (design review C-5). Whether that can cause a wrong read
was not established. Release 1.1 mends it, and should be used in place of
release 1.0. The hand-off views are built from release 1.1's database.

## Release 1.1: the chip-select ECO

Release 1.1 adds CS_HIGH, TIMING bits 27:24, the least number of flash cycles
with `phy_cs_n` 1 between two commands that are not held (reset 4, 20 ns at
200 MHz; release 1.0 gave one cycle). The interface document's Chip-select
high time gives the rules. The change was made as a functional ECO on release
1.0's routed database (`flow/eco.mk`, `flow/eco.tcl`): the RTL and bench
patches in `eco/` are applied to copies under `build/eco`, the patched RTL is
synthesized with the release's settings, `scripts/eco_patch.py` brings the
changed registers' fan-in cones into the database, and the release's own route,
final and GDS stages follow. Ports, pins, pin order, outline and every placed
cell of release 1.0 are unchanged (the frozen check).

Release 1.1 also mends the crossing fault of release 1.0 above: the flash
engine's epoch acknowledgement now counts up one step at each quiet flash edge,
and holds while the link is down, in place of taking the synchronized epoch
whole, so that its Gray copy changes one bit an edge. The specification's Cancel,
Ring and Link reset sections give the rules, and the design review's section on
release 1.1's acknowledgement gives its findings. The same RTL patch carries
both changes.

| ECO figure (runs r019 and r020) | Goal | Result |
|---|---|---|
| Cells added (copied gates, 16 registers, buffers) | 574 | 508 |
| Cells removed (old gates that drove nothing) | 326 | 295 |
| Cells resized | 46 | 1 |
| Start cells moved | 0 | 0 |
| Nets rerouted | 1,728 | 1,306 |

The goals follow from the patch's own estimate by fixed factors
(`signoff/ospi_eco.toml`), set again before the first ECO run of the enlarged
patch (run r016). Setup slack stays +104.4 ps and hold slack goes from +8.6 ps
to +4.8 ps; the idle ratio stays 7.22% of full load (15.21% to 15.47% of the
workload run, whose commands now wait four cycles between them). The APB chain
grows from 267 to 275 flops and one flash chain from 424 to 432. Runs r013 and
r016 record the ECO's trials, three of them failed; run r015 the first release
1.1, without the acknowledgement's fix.

## Release 1.2: the 900 MHz grade

Release 1.2 is release 1.1's design for the chip's performance variant, whose
fabric runs core_clk at 900 MHz: release 1.1's RTL and bench, implemented again
for a core_clk period of 1.111 ns in release 1.1's outline, pins and pin order.
flash_clk, apb_clk and scan_clk keep their periods. It builds under `build/g900`
from copies of release 1.1's patched RTL and bench (`make grade-gds`), with the
release's flow scripts and the grade's settings (`flow/grade_900.tcl`), and its
configuration `signoff/ospi_900.toml` includes the grade's locked limits. The
constraints are the release's files, whose core_clk period and one-cycle bounds
follow one variable (`CORE_CLK_PERIOD`, 1,250 ps unless a grade sets it). The
specification's Speed grade at 900 MHz derives the budgets at 1.111 ns, and the
design review's 900 MHz grade review (G-1 to G-8) gives what a fresh reviewer
found in them.

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Ports in synthesis | timed from the clock's source | timed from the registers' clock (run r021) |
| Input buffers | may be removed by repair | kept through repair (run r021) |
| Hold margin of the routed repair | 8 ps | 15 ps (run r023) |
| Pins | placed by the pin placer | placed from release 1.1's pin table (run r024) |
| Cells after synthesis | 32,671 | 33,500 |
| Standard-cell area | 5,482.8 um2 | 5,585.3 um2 |
| SLVT share | 4.56% | 5.38% |
| Hold-buffer share | 2.23% | 2.49% |
| Skew schedule | tag -35 ps, data macros -30 ps, prefetch read +25 ps | the same offsets, derived again (doc/schedule_900.rst) |
| Power at full load, TT (estimate) | 59.4 mW at 800 MHz | 66.5 mW at 900 MHz (doc/power_900.rst) |

The two path classes that limited release 1.1 at 1.25 ns were closed by
synthesis for the shorter period: the tracker's probe sum, still a ripple chain
but in SLVT cells, keeps 22.8 ps, and the observed line's fan-out into the
ring's flags 23.6 ps (run r024), where the new tree clocks the sequencer's
flops 5 ps after the trackers' rather than 8 ps before. The worst paths of the
grade are the AHB address inputs into the port registers that stay on the
ungated branch, the earliest registers of core_clk (runs r021 to r026).

Figures of run r027, release 1.2 from a fresh clone of commit 703b51b, whose
grade database is byte for byte run r026's; run r030, the grade's release run,
gave the same sign-off figures (setup +8.0 ps, hold +13.8 ps, IR 1.12%, 33,500
cells) and the same own-check figures:

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, extracted, at 1.111 ns | 0 ps | +8.0 ps | sign-off |
| Hold slack, both modes, SS/TT/FF, extracted | 0 ps | +13.8 ps | sign-off |
| Core tree insertion, unscheduled core_clk flops | 350 ps | 291.3 ps | schedule check |
| Skew among unscheduled core_clk flops | 80 ps | 60.1 ps | schedule check |
| Scheduled offsets, achieved against intended | 20 ps | 11 of 11 groups, worst 19.6 ps | schedule check |
| Hold buffers, share of standard-cell area | 8% | 2.49% | cell check |
| SLVT share of cells | 28% | 5.38% | cell check |
| Idle power against full load (standard cells), 900 MHz | 15% | 7.49% | idle power check |
| Static IR drop per rail | 3% | 1.12% (estimate) | sign-off |
| Die area, outline, pins and pin order | release 1.1's | equal, 618 of 618 pins | sign-off, floorplan check |
| Longest scan chain against the mean | 10% | +4.3% (429 flops) | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | floorplan check |
| Hit latency, cycles per beat, flash cycles per line | 5, 1.0, 16 | 5, 1.000, 16.00 at 1.111 ns | testbench |
| Mutants caught, all and control | 85% and 70% | 86.7% and passing on four cores (run r030, release run); 83.3% and 80% on every core (run r027) | sign-off |

**Release 1.2 is signed off** by run r030 (a fresh clone of commit 150303c,
its sign-off with `--release -j 4`): `SIGNOFF PASS ospi_900: 29 passed`, every
own check on its database passing, and the hand-off views within 1.89 ps of flat
timing. Its mutant check caught 26 of 30 (survivors 11, 23, 24 and 27). Its
release run before that, r027, had ended `SIGNOFF OPEN` on the mutant score with
every core in use (25 of 30), and its mutant check alone on four cores passed in
run r028. The setup margin is thin (+8.0 ps, on AHB address inputs into port
registers that the tree clocks 30 to 40 ps early), and so is the command FIFO's
write group in the schedule (19.6 ps from its intent, 0.4 ps inside its 20 ps).

## Release 1.3: spare cells

Release 1.3 is release 1.1 with spare cells in its base layers, so that a fix
after tape-out can be made in metal alone; the chip takes it in place of release
1.1 once it is released. Its RTL, bench, pins, outline, floorplan, power grid,
clock tree, scan chains and every placed cell are release 1.1's. The
specification's section Spare cells gives the groups, their number and places,
the reach and how a metal fix uses them, and the design review's spare-cell
section (S-1 to S-18) what a fresh reviewer found in that plan before the first
run. `scripts/spare_plan.py` writes the plan from release 1.1's routed DEF and
`flow/spare_settings.tcl`; the spare stage (`flow/spare.tcl`, `make spare-gds`)
removes the fill under each spare, places the spares without moving any start
cell, ties them, fills the gaps, routes the tie nets with no repair, and runs
release 1.1's final and GDS stages. Its configuration `signoff/ospi_spare.toml`
freezes ports, pins, pin order, outline, placement, clock tree and the
function's netlist against release 1.1's final DEF, with the spares (`spare_*`)
excepted.

<img src="runs/r031_spare_map.png" width="480" alt="spare cells of release 1.3 marked on the placement, run r031">

| Figure (run r031) | Release 1.1 | Release 1.3 |
|---|---|---|
| Spare cells (75 groups of 15, RVT) | none | 1,125, 115.9 um2, 2.12% of the function's 5,479.7 um2 |
| Function's cells after synthesis | 32,671 | 32,671 (spares counted apart) |
| Setup slack, sign-off | +104.4 ps | +104.3 ps |
| Hold slack, sign-off | +4.8 ps | +4.8 ps |
| Standard-cell leakage at TT (sign-off power run) | 1.3302 mW | 1.3303 mW (spares 0.1 uW, no switching) |
| Idle ratio | 7.22% | 7.22% |
| SLVT share, hold-buffer share (without / with spares) | 4.56%, 2.23% | 4.56%, 2.23% / 4.43%, 2.18% |
| Nets rerouted (frozen check) | | 202 (goal at most 1,200) |
| Start cells moved, removed, resized | | 0, 0, 0 |
| Reach to a spare register / NAND2 | | 14.7 um / 14.3 um (limit 37.5 um) |

Run r031 built release 1.3 in a working copy and ran its sign-off with
`--record` on four cores: `SIGNOFF PASS ospi_spare: 29 passed` (record not
applicable, since it wrote the figures). Every own check passed on its database
once the floorplan and scan check set the spare flops apart (its first run
failed scan coverage on them), and its hand-off passed with the spare map
beside the other views. **Release 1.3 is not yet released**: its release run,
`make signoff` from a fresh clone with `SIGNOFF_SPARE_FLAGS=--release` beside
the others, then the hand-offs, has not been run.

## Targets and results

Figures are from run r029, release 1.1's database, unless marked 1.0 (runs r019,
r020, r027 and r030 gave the same). Figures marked *estimate* rest on the typical-only views of the memory
macros.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, extracted | 0 ps | +104.4 ps | sign-off |
| Hold slack, both modes, SS/TT/FF, extracted | 0 ps | +4.8 ps (1.0: +8.6 ps) | sign-off |
| Core tree insertion, unscheduled core_clk flops | 350 ps | 265.5 ps | schedule check |
| Skew among unscheduled core_clk flops | 80 ps | 35.5 ps (1.0: 35.6 ps) | schedule check |
| Scheduled offsets, achieved against intended | 20 ps | 11 of 11 groups, worst 8.1 ps | schedule check |
| Hold buffers, share of standard-cell area | 8% | 2.23% (1.0: 2.24%) | cell check |
| SLVT share of cells | 28% | 4.56% (1.0: 4.53%) | cell check |
| Idle power against full load (standard cells) | 15% | 7.22% | idle power check |
| Static IR drop per rail | 3% | 1.02% (estimate) | sign-off |
| Die area (outline goal) | 35,316 um2 | 35,315 um2 | sign-off |
| Utilization at the start of placement (1.0) | 53% | 53.5% | floorplan check |
| Longest scan chain against the mean | 10% | +5.1% (432 flops; 1.0: +3.6%) | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | floorplan check |
| Hit latency, first beat after address phase | 5 cycles | 5 | testbench |
| Hit burst, cycles per beat | 1.0 | 1.000 | testbench |
| Flash cycles per line, continuous burst | 16 | 16.00 | testbench |
| RTL line and branch coverage | 90% | 99.3% and 98.0% | sign-off |
| Mutants caught, all and control | 85% and 70% | 86.7% and 80% (run r030: 90.0%; 1.0: 83.3%, open, and 80%) | sign-off |

The three exit criteria of the requirements stand as follows. Sign-off passes in
both modes for release 1.1 (run r029, `--release -j 4`); release 1.0 passes every
check but the mutant score above. The schedule table
([doc/schedule.rst](doc/schedule.rst)) shows every intended and achieved offset
within 20 ps, with at least 11.9 ps to spare; the ECO touches no core_clk
register, and each group's achieved offset on release 1.1's database lies within
0.3 ps of release 1.0's. The
hold-buffer share (2.23%) and the idle ratio (7.22% of full load) are within
target.

The core is 224.748 um by 149.850 um (33,678.5 um2), fixed at the RTL freeze,
with 32,658 cells after synthesis of release 1.0 (32,671 for 1.1's RTL) and
12,874 um2 of macros. Power at full load is 59.4 mW at TT in the sign-off's
power check, 51.6 mW of it in the macros (*estimate*);
[doc/power.rst](doc/power.rst) gives the breakdown and the project's own
figures.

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
  timed by their maximum delays alone. The project's proofs cover the Gray
  coding of the counts that cross (see above).
- Equivalence and RTL checks compare with `scan_en` and `test_mode` at 0 and
  leave the scan outputs out.
- The lock check of run r029 compared the clone with the locked files beside it
  and passed in both configurations.

## Building and testing

The repository builds from its own checkout and the installed tools. `build/`
holds every result and starts empty.

A release sign-off runs alone on the machine, with no CI or other run beside it. The mutant check proves
a mutant equivalent under a fixed CPU-time limit, so whether the proof of an
equivalent mutant finishes, and with it the mutant score, depends on the
machine's load, the sign-off's own parallel runs included, and on the machine
itself (runs r020, r028 and r029), so `make signoff` gives release 1.1's, the
grade's and release 1.3's sign-off four cores (`SIGNOFF_RELEASE_JOBS`). A
release is `make signoff SIGNOFF_FLAGS=--record SIGNOFF_ECO_FLAGS=--release
SIGNOFF_GRADE_FLAGS=--release SIGNOFF_SPARE_FLAGS=--release` from a fresh clone,
then `make handoff grade-handoff spare-handoff`. Run r030 took 2 h 47 min for
`make signoff` with three configurations and 8 minutes for two hand-offs;
release 1.3 adds about 70 minutes to `make signoff` (its build 1 minute, its
sign-off 57 minutes on four cores and its own checks about 10 in run r031), so
`make signoff` takes about 3 h 55 min alone on the machine, within the four
hours that a release session allows, and the three hand-offs about 15 minutes
more. These are sums of measured parts; the four configurations have not yet
run as one `make signoff`. A release compares its figures with `runs/signoff.csv` and may
not write them, so `--record` goes only to a configuration that is not
released.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch, with timing at SS |
| `make final gds` | clock trees, routing, timing at SS and FF on extracted wires, and the GDS |
| `make signoff` | the whole sign-off and the project's own checks, for release 1.0's database, release 1.1's ECO on it, the 900 MHz grade (release 1.2) and release 1.1 with spare cells (release 1.3) |
| `make eco` | release 1.1: the patched RTL, its synthesis, the ECO on release 1.0's routed database, route, final timing and GDS under `build/eco` |
| `make eco-checks` | the project's own checks on release 1.1's database |
| `make eco-picture` | the picture of release 1.1's routed database, as the run records keep it |
| `make handoff` | release 1.1's views: GDS, LEF, Liberty per mode and corner checked against flat timing, netlist, SPEF, SDC per mode, schedule, chains and power report (`make handoff-1.0` for release 1.0's) |
| `make grade-gds` | release 1.2, the 900 MHz grade: synthesis of release 1.1's patched RTL at 1.111 ns and every layout stage to the GDS, under `build/g900` (each stage also as `make grade-STAGE`) |
| `make grade-checks` | the project's own checks on the grade's database, with its floorplan, outline and pins checked against release 1.1's abstract |
| `make grade-handoff` | the grade's views, as `make handoff` gives release 1.1's, into `build/handoff-900` |
| `make spare-gds` | release 1.3: the spare plan from release 1.1's routed DEF, the spare stage, final timing and GDS under `build/spare` |
| `make spare-checks` | the project's own checks on release 1.3's database, with the spare check (`make spare-check`) and its six spoilt layouts |
| `make spare-handoff` | release 1.3's views into `build/handoff-1.3`, with the spare map `spare_map.txt` |
| `make proofs` | the refill-gate equivalence and the Gray steps of every count that crosses a domain |
| `make monitors` | every bench run with the internal monitors compiled in (one-bit steps of every crossing Gray count, stable holding registers of the configuration crossing) |
| `make gray-spread` | the arrival spread over the bits of every crossing Gray count into its first synchronizer stage, at SS and FF on the routed database, against the shorter of its two clock periods (`make gray-spread-fails` shows it rejecting spoilt reports; CI runs that) |
| `make power-report RUN=rNNN` | the power report from a sign-off run's checks |
| `make sim-verilator` | every testbench run in Verilator |
| `make ci` | the test command: what continuous integration runs (`.ci/run`) |
| `make model` | the two Murphi protocol models (outside CI) |

CI runs release 1.0's sign-off checks (lock, design, bench, coverage and
mutants) beside release 1.1's patched copy (lock, design and bench) and the
900 MHz grade (lock, design and bench at 1.111 ns, then its flow through global
placement with its checks and the early sign-off), then release 1.0's flow
through global placement with its checks, the equivalence proof of that
netlist, the early sign-off, the floorplan, four-state, scan and reference-model
checks, and the Gray-spread check against its spoilt reports (it needs a routed
database to run on the design). The grade's coverage, mutants, layout, timing, gate-level and power
checks and its own checks run only in `make signoff`. The grade's part alone
took 1,046 s on a clean clone of commit f6b7af3, with other work on the machine;
the whole of CI with it passed in 983 s (16 min 23 s) on commit 31b52ea, in
8 min 39 s on a clean clone of commit da5906b with an empty HOME (with the
spare-cell cases of the floorplan and scan checks), and in
13 min 27 s on a clean clone of commit 7c44be1 with an empty HOME ("ci: 14
passed, 0 failed"). On a clean clone of commit 86828ac with an empty HOME, `.ci/run` passed
in 16 min 40 s (release 1.0's sign-off checks 618 s, the patched copy's 649 s
beside them), against the requirements' aim of 20 minutes. It passed again on
commit 9d26490, run beside release run r019 with fewer cores.

The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst), the only place that names them. The
project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also uses Verilator, Yosys with its SystemVerilog reader and ABC,
OpenROAD, KLayout and rumur.

## Verification

The testbench (`tb/`) is written from the interface specification and has
fifteen tests in twelve bench entries: workload, idle, hits, core_reset,
flash_reset with link_cancel, apb_reset with checks, invalidate with walk_end,
cancel, contention, config, errors and fullload. The config test also writes the
configuration while APPLY_BUSY is 1. Release 1.1's bench patch adds a
chip-select gap monitor to every test, the cs_high test beside config, and the
epoch_steps test beside cancel, which sweeps a demand miss against an invalidate
until the epoch moves by two. All pass in Verilator and in the four-state
simulator, on both releases' RTL.

The bench also holds internal monitors, which the sign-off's bench leaves out
because it may not reach inside the design (it runs on the netlists too): every
Gray count that crosses a domain must change one bit an edge and agree with its
binary copy, and the configuration crossing's holding registers must stay still
from request to acknowledgement. `make monitors` compiles them in
(`OSPI_INTERNAL_CHECKS`) and runs every bench entry. They pass on release 1.1's
RTL and fail on release 1.0's (runs r017 and r019). They do not count toward the
sign-off's mutant score: mutant 24, a broken step of the epoch, fails 10 of the
12 runs with the monitors and survives the sign-off's bench. The holding
register of release 1.1's chip-select high time (`flash_hold_cs_high`) is not
watched. The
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
gate's enable (`scripts/check_gating.py`), the arrival spread over the bits of
each crossing Gray count (`scripts/check_gray_spread.py`), the idle power ratio
(`scripts/check_idle_power.py`), the hand-off models against flat timing
(`scripts/check_models.py`), an equivalence proof for one surviving mutant and
proofs that every Gray-coded count that crosses a domain steps one bit at a
time (`tests/proofs/`). Each is seen to fail on a bad input under `tests/cases/` or
in its own script. The design is flat, so the sign-off command's own timing is
the flat timing.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, power intent and budgets
- [doc/interface.rst](doc/interface.rst): ports, PHY and registers, for verification
- [doc/design_review.rst](doc/design_review.rst): the design review and the tests that cover it
- [doc/schedule.rst](doc/schedule.rst): the clock skew schedule
- [doc/schedule_900.rst](doc/schedule_900.rst): the clock skew schedule of the 900 MHz grade
- [doc/power.rst](doc/power.rst): the power report (generated)
- [doc/power_900.rst](doc/power_900.rst): the 900 MHz grade's power report (generated)
- [doc/power_1_3.rst](doc/power_1_3.rst): release 1.3's power report, with its spare cells (generated)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each deciding run
