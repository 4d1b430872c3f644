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

<img src="runs/r035_routed.png" width="320" alt="routed layout of release 1.4, run r035">

**Release 1.4 and its 900 MHz grade pass the sign-off command** in run r035,
from a fresh clone of commit 4641fca with an empty `build/`: `make signoff
SIGNOFF_FLAGS=--release` built both layouts, ran `signoff run
signoff/ospi.toml --release -j 4` and `signoff run signoff/ospi_900.toml
--release -j 4` and the own checks, in 72 minutes, in functional and scan shift
modes:

```
SIGNOFF PASS ospi: 29 passed
SIGNOFF PASS ospi_900: 29 passed
```

**The 900 MHz grade is signed off. Release 1.4 is not**: one of the project's
own checks, the schedule check, misses the balance point of the command FIFO's
write group by 2.8 ps, and the requirements sign a design off only when the
command passes and the own checks pass. The miss stands open in
`signoff/pending` with its figure (see Open items), and `make signoff` reports
that check as OPEN.

Each catches 27 of 30 mutants over all modules (90%) and 15 of 20 in control
logic. The three survivors are 4 (the flash reset of the link's acknowledgement
flop, proved equivalent in earlier releases' runs and undecided here), 23 and
24 (classed in the run records r028 to r030 and the design review, C-6). The
layouts are byte for byte those of runs r033 and r034, so the flow repeats
exactly from a clean checkout.

### Open items

- The schedule check fails the balance point of the command FIFO's write group
  on release 1.4's database: -22.8 ps, set by its FF hold out, 22.8 ps from its
  intended offset of 0 ps where the schedule allows 20 ps (run r035). Every
  achieved offset is within 9.6 ps of its intended one, as the requirements
  ask. The miss stands open in `signoff/pending` under
  `ospi/skew/loop_command_fifo.balance`, with its figure and the two layouts
  tried, so `make signoff` gives that check the verdict OPEN, and release 1.4
  is not signed off. `make handoff` writes the schedule view
  (`skew_schedule.txt`) with the check's failure line and the open row under
  it. Every other own check passes on both databases.
- The install mark that keeps the ring drop off a slot ages out 32 to 64
  cycles after it is set whatever the refill unit is doing, where the
  specification's Ring says it ages out only if no install follows; a directed
  RTL run with the internal monitors saw it happen under queued or running
  installs. The lookup pipeline model, run with marks that may age out at any
  time (`make model-pipeline-age-outs`), then finds a possible fault: a slot
  whose install starts late is dropped while installed, a port's replay fetches
  the line again as a demand miss, and the demand slot that lands holds a ring
  slot until the line leaves the cache, an invalidate or a link reset. No
  simulation has reached the drop (about 90 seeds), and no proof decides it.
  The specification's Protocol models section gives the trace. It is not
  mended.
- Release 1.4 has no spare cells. Release 1.3's spare stage was made for
  release 1.1's database and was not run on release 1.4's.
- The schedule table keeps release 1.0's figures but for the tag macro's reach
  and offset, because its generator needs a passing check.

## Release 1.4: the repair of release 1.1

Release 1.4 is release 1.1's design with six faults of its function mended at
their causes. `rtl/` and `tb/` hold it: release 1.1's RTL and bench patches are
folded into them, and the repair and its tests are made there. It is laid out in
one new run from synthesis, in release 1.1's outline, pins and pin order (the
pin table `flow/pins_release_1_1.txt`), at 800 MHz (`make gds`) and as the
900 MHz grade (`make grade-gds`), and both pass the sign-off command (run r035); the grade is
signed off, and release 1.4 has one own check open (above). Each fault has a test
in the bench that fails on release 1.1's RTL and passes on release 1.4's.

| Fault of release 1.1 | Mend in release 1.4 | Test (bench entry) |
|---|---|---|
| A core reset pulse shorter than the flash side's synchronizer left the link handshake going up and down for good, and every miss waited | the core's clear lasts sixteen cycles and ends only when acknowledge and fault read 0 (`ospi_link_reset.sv`) | `link_pulse` (core_reset) |
| A held read stopped its clock with free slots, and with the ports idle never restarted, so an APPLY never completed | slots are freed in any order through a free list, and unread speculative lines are dropped without a waiting read (`ospi_fetch.sv`, `ospi_flash_engine.sv`) | `ring_free`, `ring_idle` (invalidate) |
| A flash or core reset loaded register values that no APPLY had taken | every load takes the applied configuration, kept in the APB domain; an APPLY in reset is loaded at the release (`ospi_config_sync.sv`) | `reload_applied` (flash_reset) |
| A reset moved `hreadyout`, `hresp`, `apb_prdata`, `apb_pslverr` and `irq` in mid-cycle, and the APB port completed transfers in its reset with OKAY | the core and APB domains enter reset at a clock edge (`ospi_reset_sync.sv`), and a transfer in the APB reset ends with PSLVERR (`ospi_apb_regs.sv`) | `reset_outputs`, `apb_in_reset` (apb_reset) |
| Every cancel restarted every tracker, and replayed lookups retrained burst streams to confidence 1 | a cancel holds trackers with probes out until their port looks up again, and a repeat trains nothing (`ospi_tracker.sv`) | `cancel_stale` (cancel), `burst_prefetch` (hits) |
| Narrow bursts fetched lines that they never reach | the look-ahead follows the burst's reach by `hburst` and `hsize` (`ospi_ahb_port.sv`) | `narrow_bursts` (hits) |

With streams prefetched as they should be, a sequential stream keeps one
continuous read held, and the flash shadow loads only with `phy_cs_n` 1; a
waiting load therefore ends a held read at its next line boundary
(`load_wait`), so an APPLY completes while a port streams. The interface
document and the specification state every rule of release 1.4, and the
design review's rows state the repaired design.

**Releases 1.0 to 1.3 keep these six faults.** They are not rebuilt with the
repair, and the chip takes release 1.4 in their place: release 1.4 at 800 MHz
for release 1.1 or 1.3, and its 900 MHz grade for release 1.2. Release 1.3's
spare cells are not in release 1.4 (see below). Their RTL, bench and patches,
the ECO and spare-cell flows (`flow/eco.mk`, `flow/eco.tcl`,
`scripts/eco_patch.py`, `flow/spare.mk`, `flow/spare.tcl`,
`scripts/spare_plan.py`, `scripts/check_spare.py`, `eco/`) and their sign-off
configurations (`signoff/ospi_eco.toml`, `signoff/ospi_spare.toml`) stay in the
tree, outside the build and CI, and run at commit 733b2a9:
`make old-releases` checks that commit out under `build/releases/733b2a9` and
runs its make there (`OLD_TARGETS`, by default `eco-gds grade-gds spare-gds`).
In run r032 it built releases 1.0 to 1.3 to their GDS in 13 minutes. Their
sign-offs (runs r029 to r031) and run records stand for those releases as
built at that commit.


## The 900 MHz grade

The grade is release 1.4's design for the chip's performance variant, whose
fabric runs core_clk at 900 MHz: the same RTL and bench, implemented again for a
core_clk period of 1.111 ns in release 1.4's outline, pins and pin order.
flash_clk, apb_clk and scan_clk keep their periods. It builds under `build/g900`
from copies of `rtl/` and `tb/` (`make grade-gds`), with the release's flow
scripts and the grade's settings (`flow/grade_900.tcl`), and its configuration
`signoff/ospi_900.toml` includes the grade's locked limits. The constraints are
the release's files, whose core_clk period and one-cycle bounds follow one
variable (`CORE_CLK_PERIOD`, 1,250 ps unless a grade sets it). The
specification's Speed grade at 900 MHz derives the budgets at 1.111 ns, and the
design review's 900 MHz grade review (G-1 to G-8) gives what a fresh reviewer
found in them. Its settings differ from the release's in synthesis (ports timed
from the registers' clock), in the hold margin of the routed repair (15 ps) and
in the skew schedule (doc/schedule_900.rst), where the tag macro stays at
-35 ps.

## Targets and results

Figures of run r035, the sign-off and own checks of both configurations from
a fresh clone, whose figures equal runs r033 and r034 but for the mutant score. Figures
marked *estimate* rest on the typical-only views of the memory macros.

| Target (requirements) | Limit | Release 1.4, 800 MHz | 900 MHz grade | Source |
|---|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, extracted | 0 ps | +51.0 ps | +27.0 ps | sign-off |
| Hold slack, both modes, SS/TT/FF, extracted | 0 ps | +10.7 ps | +11.9 ps | sign-off |
| Core tree insertion, unscheduled core_clk flops | 350 ps | 285.1 ps | 273.7 ps | schedule check |
| Skew among unscheduled core_clk flops | 80 ps | 48.9 ps | 43.2 ps | schedule check |
| Scheduled offsets, achieved against intended | 20 ps | 11 of 11 groups, worst 9.6 ps | 11 of 11, worst 8.9 ps | schedule check |
| Balance points outside the nominal band, against intended | 20 ps | 10 of 11; command FIFO write group 22.8 ps (miss) | 11 of 11 | schedule check |
| Hold buffers, share of standard-cell area | 8% | 2.33% | 2.39% | cell check |
| SLVT share of cells | 28% | 4.08% | 5.64% | cell check |
| Idle power against full load (standard cells) | 15% | 7.96% | 7.23% | idle power check |
| Static IR drop per rail | 3% | 1.02% (estimate) | 1.12% (estimate) | sign-off |
| Power at full load, TT | | 59.5 mW, 51.6 mW of it in the macros (estimate) | 66.4 mW (estimate) | sign-off |
| Die area (outline goal) | 35,316 um2 | 35,315 um2 | 35,315 um2 | sign-off |
| Outline, pins and pin order | release 1.1's | 618 pins from release 1.1's table | equal to release 1.4's abstract | floorplan check |
| Longest scan chain against the mean | 10% | +1.7% (434 flops) | +1.7% (434 flops) | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | floorplan check |
| Hit latency, cycles per beat, flash cycles per line | 5, 1.0, 16 | 5, 1.000, 16.00 | 5, 1.000, 16.00 | testbench |
| RTL line and branch coverage | 90% | 98.9% and 98.0% | 98.9% and 98.0% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90.0% and 75% | 90.0% and 75% | sign-off |
| Cells after synthesis | | 34,113 | 34,223 | sign-off |

The core is 224.748 um by 149.850 um (33,678.5 um2), fixed at release 1.0's RTL
freeze, with 12,874 um2 of macros; standard cells take 5,667.7 um2 after
placement (54.1% utilization at its start against the 53% of release 1.0's
plan). [doc/power.rst](doc/power.rst) and
[doc/power_900.rst](doc/power_900.rst) give the power breakdowns. The schedule
table ([doc/schedule.rst](doc/schedule.rst)) keeps release 1.0's figures, but
for the tag macro's reach and offset, and the record of run r033 gives release
1.4's schedule check whole.

The three exit criteria of the requirements stand as follows. The sign-off
command passes in both modes for both configurations (run r035). Every achieved
offset is within 20 ps of its intended one (worst 9.6 ps and 8.9 ps), though
one balance point of the release is 2.8 ps beyond the schedule's rule, a miss
of the project's own schedule check that keeps release 1.4 from being signed
off. The hold-buffer share and the idle ratio are within target.

What the sign-off command notes that it left out or estimated:

- DRC ran on a share of the die's windows, and markers in rules that stock
  blocks break too are not judged (the run record gives the counts).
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
  coding of the counts that cross.
- Equivalence and RTL checks compare with `scan_en` and `test_mode` at 0 and
  leave the scan outputs out.

## Building and testing

The repository builds from its own checkout and the installed tools. `build/`
holds every result and starts empty.

A sign-off runs with nothing else heavy on the machine. The mutant check proves
a mutant equivalent under a fixed CPU-time limit, so whether the proof of an
equivalent mutant finishes, and with it the mutant score, depends on the
machine's load (runs r020, r028 and r029), so `make signoff` gives each
configuration four cores (`SIGNOFF_JOBS`, `SIGNOFF_RELEASE_JOBS`). `make signoff
SIGNOFF_FLAGS=--record` builds both layouts and runs both sign-offs and every own
check one after another; a release then gives `--release` in place of
`--record` (`SIGNOFF_GRADE_FLAGS` for the grade), since a release compares its
figures with `runs/signoff.csv` and may not write them, and runs `make handoff
grade-handoff`. From a fresh clone, `make signoff SIGNOFF_FLAGS=--release`
took 72 minutes (run r035): 5 minutes for synthesis and both layouts, 30 and 30
minutes for the two sign-offs, and 4 minutes for each configuration's own
checks.

`make signoff` runs every own check, even after one has failed, and judges
each against `signoff/pending` (`scripts/own_check.py`). A row there whose key
has no colon, `CONFIG/CHECK/ITEM`, lists a miss of an own check, with its
figure; ITEM is the check's failure line up to its first colon, spaces written
as dots. A check passes; is OPEN when it fails and every failure line it prints
is a listed miss, as the sign-off command's own SIGNOFF OPEN; or fails, also
when it crashes, cannot read its input, or passes under a row. The make ends
with every own verdict, and exits non-zero on a sign-off FAIL or ERROR and on a
failing own check. A design is signed off only with SIGNOFF PASS and no own
check open.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan with release 1.1's pins, scan swap, power grid, placement and scan stitch, with timing at SS |
| `make final gds` | clock trees, routing, timing at SS and FF on extracted wires, and the GDS |
| `make signoff` | the whole sign-off and the project's own checks, for release 1.4 and its 900 MHz grade |
| `make handoff` | release 1.4's views: GDS, LEF, Liberty per mode and corner checked against flat timing, netlist, SPEF, SDC per mode, schedule, chains and power report |
| `make grade-gds` | the 900 MHz grade: synthesis at 1.111 ns and every layout stage to the GDS, under `build/g900` (each stage also as `make grade-STAGE`) |
| `make grade-checks` | the project's own checks on the grade's database, with its floorplan, outline and pins checked against release 1.4's abstract |
| `make grade-handoff` | the grade's views, as `make handoff` gives release 1.4's, into `build/handoff-900` |
| `make old-releases` | releases 1.0 to 1.3 at commit 733b2a9, in `build/releases/733b2a9` (`OLD_TARGETS` names the targets there) |
| `make proofs` | the refill-gate equivalence and the Gray steps of every count that crosses a domain |
| `make monitors` | every bench run with the internal monitors compiled in (one-bit steps of every crossing Gray count, stable holding registers of the configuration crossing) |
| `make gray-spread` | the arrival spread over the bits of every crossing Gray count into its first synchronizer stage, at SS and FF on the routed database (`make gray-spread-fails` shows it rejecting spoilt reports; CI runs that) |
| `make power-report RUN=rNNN` | the power report from a sign-off run's checks (`POWER_FROM=900` for the grade's) |
| `make sim-verilator` | every testbench run in Verilator |
| `make ci` | the test command: what continuous integration runs (`.ci/run`) |
| `make model` | the two Murphi protocol models (outside CI) |
| `make model-pipeline-age-outs` | the pipeline model with install marks that age out as the RTL's do; it fails on release 1.4 (see Open items) |

CI runs release 1.4's sign-off checks (lock, design, bench, coverage and
mutants) beside the 900 MHz grade's (lock, design and bench at 1.111 ns, then
its flow through global placement with its checks and the early sign-off), then
release 1.4's flow through global placement with its checks, the equivalence
proof of that netlist, the early sign-off, the floorplan, four-state, scan and
reference-model checks, the Gray-spread check against its spoilt reports, and
the judge of own checks against its cases (`make own-check-fails`).
`.ci/run` on a clean clone with an empty HOME passed in 555 s on commit c63791c,
in 431 s on commit f97213e and in 367 s on commit 9b95b0e, which records run
r035 ("ci: 13 passed, 0 failed"), and in a clean clone of 0f36422 ("ci: 14 passed, 0 failed", run r036), against the requirements' aim of 20 minutes.

The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst), the only place that names them. The
project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also uses Verilator, Yosys with its SystemVerilog reader and ABC,
OpenROAD, KLayout and rumur.

## Verification

The testbench (`tb/`) is written from the interface specification and has 26
tests in twelve bench entries: workload; idle; hits with burst_prefetch and
narrow_bursts; core_reset with link_pulse; flash_reset with link_cancel and
reload_applied; apb_reset with checks, apb_in_reset and reset_outputs;
invalidate with walk_end, ring_free and ring_idle; cancel with epoch_steps and
cancel_stale; contention; config with cs_high; errors; and fullload. The tests
run in four processes, one for each group, because the simulator's compiler
took 25 minutes over one function that held them all; the bench now builds in
about a minute and a half. The nine tests of the repair each fail on release
1.1's RTL (run r032 and the commit that added them give the failing lines) and
pass on release 1.4's. Every test passes in Verilator and in the four-state
simulator on release 1.4's RTL.

The bench also holds internal monitors, which the sign-off's bench leaves out
because it may not reach inside the design (it runs on the netlists too): every
Gray count that crosses a domain must change one bit an edge and agree with its
binary copy, and the configuration crossing's holding registers must stay still
from request to acknowledgement. `make monitors` compiles them in
(`OSPI_INTERNAL_CHECKS`) and runs every bench entry. They do not count toward
the sign-off's mutant score. The holding register of the chip-select high time
(`flash_hold_cs_high`) is not watched, and neither is the free list's entries,
which are checked only by the crossing's structure. The fullload test builds
full load as the specification defines it, and the sign-off's power and IR-drop
analysis takes its steady window. The protocol models (`model/`) check the
flash link and the lookup pipeline with release 1.4's ring: the free list, the
drop that waits for no port, the install mark and the hold of a dropped slot.
The pipeline model, run with install marks that may age out at any time
(`make model-pipeline-age-outs`), finds an open fault of release 1.4 (see
Open items). A Python reference model gives the register map, the PHY commands and
the expected read data.

The project's own scripts cover what the sign-off command does not judge: the
floorplan, outline and scan targets (`scripts/check_floorplan.py`), a scan
shift through every chain (`scripts/check_scan.py`), a four-state run in which
no control output is unknown after reset (`tests/xprop_tb.sv`), the SLVT and
hold-buffer shares (`scripts/check_cells.py`), the clock skew schedule with
each group's balance point (`scripts/check_skew.py`), setup and hold into every
clock gate's enable (`scripts/check_gating.py`), the arrival spread over the
bits of each crossing Gray count (`scripts/check_gray_spread.py`), the idle
power ratio (`scripts/check_idle_power.py`), the judge of each own check
against the listed misses (`scripts/own_check.py`), the hand-off models against flat
timing (`scripts/check_models.py`), an equivalence proof for one surviving
mutant and proofs that every Gray-coded count that crosses a domain steps one
bit at a time (`tests/proofs/`). Each is seen to fail on a bad input under
`tests/cases/` or in its own script. The design is flat, so the sign-off
command's own timing is the flat timing.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking, power intent and budgets
- [doc/interface.rst](doc/interface.rst): ports, PHY and registers, for verification
- [doc/design_review.rst](doc/design_review.rst): the design review and the tests that cover it
- [doc/schedule.rst](doc/schedule.rst): the clock skew schedule
- [doc/schedule_900.rst](doc/schedule_900.rst): the clock skew schedule of the 900 MHz grade
- [doc/power.rst](doc/power.rst): the power report (generated)
- [doc/power_900.rst](doc/power_900.rst): the 900 MHz grade's power report (generated)
- [doc/power_1_3.rst](doc/power_1_3.rst): release 1.3's power report, with its spare cells (generated at commit 733b2a9's run r031)
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each deciding run
