# Warrigal-OSPI

Warrigal-OSPI is an octal-flash execute-in-place controller for ASAP7. Four
AHB-Lite 64-bit read ports (two instruction, one data, one DMA) share a 32 KB,
4-way cache with 32-byte lines, held in nine 256x128 SRAM macros. Twelve stream
trackers prefetch sequential and strided fetches into a 16-line two-clock ring,
and a flash engine runs octal DDR commands through a PHY outside the block. The
core clock is 800 MHz; the flash clock (200 MHz) and the APB clock (100 MHz) are
asynchronous to it. The block is flat (top module `ospi`) and is timed in
functional and scan shift modes.

<img src="runs/r009_routed.png" width="320" alt="routed layout, run r009">

**The design is not signed off.** Run r009, `make signoff` from a clean checkout
of commit 9f17398, passes every layout, timing, DRC, LVS, power, IR and
equivalence check in both modes; with the testbench of commit fb4c65c the
bench, coverage and mutant checks pass on the same layout too. The idle power
ratio misses its target and stands in `signoff/pending`, and no single clean
run has yet given `SIGNOFF PASS`. The RTL is frozen at commit 90ca1f3. Figures
below are from run r009 unless the last column says otherwise.

| Target (requirements) | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, both modes, SS/TT/FF, extracted | 0 ps | +35.6 ps | sign-off |
| Hold slack, both modes, SS/TT/FF, extracted | 0 ps | +6.3 ps | sign-off |
| Core tree insertion, unscheduled core_clk flops | 350 ps | 278.0 ps | skew report |
| Skew among unscheduled core_clk flops | 80 ps | 37.0 ps | skew report |
| Scheduled offsets, achieved against intended | 20 ps | 11 of 11 groups, worst 18.8 ps | skew report |
| Hold buffers, share of standard-cell area | 8% | 3.03% | cell check |
| SLVT share of cells | 28% | 2.30% | cell check |
| Idle power against full load | 15% | 19.25% (open) | idle power check |
| Static IR drop per rail | 3% | 1.01% | sign-off |
| Utilization at the start of placement | 53% | 53.5% | floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | floorplan check |
| Hit latency, first beat after address phase | 5 cycles | 5 | testbench |
| Hit burst, cycles per beat | 1.0 | 1.000 | testbench |
| Flash cycles per line, continuous burst | 16 | 16.00 | testbench |
| RTL line and branch coverage | 90% | 99.2% and 98.0% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 75% | sign-off, bench of fb4c65c |

The core is 224.7 um by 149.9 um (33,678 um2) with 32,826 cells after synthesis
and 12,874 um2 of macros. Total power on the workload is 40.0 mW at the typical
corner, 36.6 mW of it in the macros.

## Building and testing

The repository builds from its own checkout and the installed tools. `build/`
holds every result and starts empty.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch, with timing at SS |
| `make final gds` | clock trees, routing, timing at SS and FF on extracted wires, and the GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make sim-verilator` | every testbench run in Verilator |
| `make ci` | the test command: what continuous integration runs (`.ci/run`) |
| `make signoff` | the whole sign-off and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst), the only place that names them. The
project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS`
counts. It also uses Verilator, Yosys with its SystemVerilog reader, OpenROAD,
KLayout and rumur.

## Verification

The testbench (`tb/`) is written from the interface specification and has twelve
runs: workload, idle, hits, core_reset, flash_reset, apb_reset, checks,
invalidate, cancel, contention, config and errors. All twelve pass in Verilator
and in the four-state simulator. The protocol models (`model/`) check the flash
link and the lookup pipeline; they were written while the RTL was being written,
and the specification lists the rules they forced. A Python reference model
gives the register map, the PHY commands and the expected read data.

The project's own scripts cover what the sign-off command does not judge: the
floorplan and scan targets (`scripts/check_floorplan.py`), a scan shift through
every chain (`scripts/check_scan.py`), a four-state run in which no control
output is unknown after reset (`tests/xprop_tb.sv`), the SLVT and hold-buffer
shares (`scripts/check_cells.py`), the clock skew schedule
(`scripts/check_skew.py`) and the idle power ratio
(`scripts/check_idle_power.py`). Each is seen to fail on a bad input under
`tests/cases/`. The design is flat, so the sign-off command's own timing is the
flat timing.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, PHY and registers, for verification
- [doc/design_review.rst](doc/design_review.rst): the design review and the tests that cover it
- [doc/schedule.rst](doc/schedule.rst): the clock skew schedule
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/](runs/): the run table and a record of each deciding run
