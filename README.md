# Warrigal-OSPI

Warrigal-OSPI is an octal-flash execute-in-place controller for ASAP7. Four
AHB-Lite 64-bit read ports (two instruction, one data, one DMA) share a 32 KB,
4-way cache with 32-byte lines, held in nine 256x128 SRAM macros. Twelve stream
trackers prefetch sequential and strided fetches into a 16-line two-clock ring,
and a flash engine runs octal DDR commands through a PHY outside the block. The
core clock is 800 MHz; the flash clock (200 MHz) and the APB clock (100 MHz) are
asynchronous to it. The block is flat (top module `ospi`) and is signed off in
functional and scan shift modes.

<img src="runs/r006_routed.png" width="320" alt="routed layout, run r006">

The design is **not signed off**. The figures below come from run r006 (routed
layout) and run r003 (synthesis), on the commit that added their records; the
open items are listed in `signoff/pending`.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, extracted | 0 ps | +60.7 ps | r006 |
| hold, FF, extracted (all clocks) | 0 ps | +4.5 ps | r006 |
| Hit latency, first beat after address phase | 5 cycles | 5 | testbench |
| Hit burst, cycles per beat | 1.0 | 1.000 | testbench |
| Flash cycles per line, continuous burst | 16 | 16.00 | testbench |
| Core tree insertion, unscheduled flops | 350 ps | see r006 | r006 |
| Skew, unscheduled core_clk flops | 80 ps | see r006 | r006 |
| Scheduled offsets, achieved against intended | 20 ps | see doc/schedule.rst | r006 |
| Hold buffers, share of standard-cell area | 8% | see r006 | r006 |
| SLVT share of cells | 28% | see r006 | r006 |
| Idle power against full load | 15% | not yet measured | |
| Static IR drop per rail | 3% | not yet measured | |
| Utilization at the start of placement | 53% | 53.6% | r002 |
| RTL line and branch coverage | 90% | 99.1% and 97.7% | sign-off coverage |

## Building

Everything is rebuilt from the committed files and the installed tools. The
build folder `build/` starts empty.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch, with timing at SS |
| `make final gds` | clock trees, routing, timing at SS and FF on extracted wires, and the GDS |
| `make sim-verilator` | every testbench run in Verilator |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |
| `make signoff` | the whole sign-off and the project's own checks |
| `make model` | the two Murphi protocol models (outside CI) |

The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst), which is the only place that names them.
The project also needs the `signoff` command, which is the project's sign-off:
only its `SIGNOFF PASS` counts as signed off. Synthesis, the router, the
simulator and equivalence checking are named there too. Verilator, Yosys with
its SystemVerilog reader, OpenROAD, KLayout and rumur are used where the table
says.

## Verification

The testbench (`tb/`) is written from the interface specification and has twelve
runs: workload, idle, hits, core_reset, flash_reset, apb_reset, checks,
invalidate, cancel, contention, config and errors. All twelve pass in Verilator
and in the four-state simulator. The protocol models (`model/`) check the flash
link and the lookup pipeline; a Python reference model gives the register map,
the PHY commands and the expected read data.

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
- [runs/](runs/): the run table and a record of each deciding run
