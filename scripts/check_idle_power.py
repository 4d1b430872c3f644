#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CheckError, read_text, write_cell_library  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

def bench_files(folder):
    """The bench in the order it compiles: package, its parts, the top, then the dump."""
    parts = sorted(f for f in os.listdir(folder) if f.endswith(".sv") and f not in ("ospi_tb_pkg.sv", "ospi_tb.sv"))
    return [os.path.join(folder, f) for f in ["ospi_tb_pkg.sv"] + parts + ["ospi_tb.sv"]] + ["tests/power_dump.sv"]


BENCH = bench_files("tb")
MODELS = ["sim/fakeram_256x128.v", "sim/fakeregfile_64x64.v", "sim/ICGx2_ASAP7_75t_L.v"]
SCOPE = "power_dump/bench/dut"
RUNS = ("idle", "fullload", "workload")
# the ratio is judged against full load and given against the flash-bound workload too
FULL_LOAD = "fullload"

# latest stage first; only the final stage has extracted parasitics
STAGES = [("final", "final.spef"), ("routed", None), ("grouted", None), ("cts", None), ("placed", None)]

# clock ports and their periods at the source, in ns
CLOCKS = {"core_clk": 1.25, "flash_clk": 5.0, "apb_clk": 10.0}

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)
WINDOW_LINE = re.compile(r"^power_dump: window ([\d.]+) ns to ([\d.]+) ns, (\d+) core cycles, test (\w+), (.*)$", re.M)


def pick_stage(stage_dir):
    # a later stage older than the placement belongs to an earlier netlist
    placed = os.path.join(stage_dir, "placed.def")
    placed_time = os.path.getmtime(placed) if os.path.isfile(placed) else 0.0
    for stage, spef in STAGES:
        paths = [os.path.join(stage_dir, f"{stage}.{kind}") for kind in ("def", "v")]
        if all(os.path.isfile(path) for path in paths):
            if os.path.getmtime(paths[0]) < placed_time:
                print(f"power: {paths[0]} is older than {placed}, skipped")
                continue
            spef_path = os.path.join(stage_dir, spef) if spef else None
            if spef_path and not os.path.isfile(spef_path):
                spef_path = None
            if spef_path and os.path.getmtime(spef_path) < os.path.getmtime(paths[0]):
                raise CheckError(f"{spef_path} is older than {paths[0]}, so the stage is still running")
            return stage, paths[0], paths[1], spef_path
    raise CheckError(f"no placed or later layout in {stage_dir}")


def snapshot(paths, folder):
    # the flow may rewrite its results while the simulations run
    if any(path and os.path.dirname(os.path.abspath(path)) == os.path.abspath(folder) for path in paths):
        raise CheckError(f"the layout is already in {folder}; give another --out")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in paths:
        if path is None:
            copies.append(None)
            continue
        copy = os.path.join(folder, os.path.basename(path))
        shutil.copyfile(path, copy)
        copies.append(copy)
    return copies


def read_instances(path):
    text = read_text(path, "netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+ospi\b.*?\);(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise CheckError(f"{path}: no module ospi")
    instances = []
    for master, name, connections in INSTANCE.findall(match.group(1)):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                nets = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        instances.append((master, name, pins))
    if not instances:
        raise CheckError(f"{path}: no cell instances")
    return instances


def def_component_count(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{path}: no COMPONENTS section")


def simulate(run, netlist, cells, out, simulator, windows):
    folder = os.path.abspath(os.path.join(out, run))
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join([os.path.join(ROOT, path) for path in BENCH] + [cells, os.path.abspath(netlist)]) + "\n")
    settle, window = windows[run]
    activity = os.path.join(folder, "nets.vcd")
    if os.path.exists(activity):
        os.remove(activity)
    command = shlex.split(simulator) + ["-f", files, "--top", "power_dump", f"+test={run}",
                                        f"+period_ns={CLOCKS['core_clk']}",
                                        f"+activity={activity}", f"+settle_cycles={settle}",
                                        f"+window_cycles={window}"]
    log_path = os.path.join(folder, "sim.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder).returncode
    log = read_text(log_path, "simulation log")
    match = WINDOW_LINE.search(log)
    if status != 0:
        raise CheckError(f"{run}: the simulation ended with status {status}, see {log_path}")
    if "BENCH PASS" not in log.splitlines() or "BENCH FAIL" in log:
        raise CheckError(f"{run}: the testbench did not pass on the netlist, see {log_path}")
    if match is None:
        raise CheckError(f"{run}: no activity window was dumped, see {log_path}")
    if match.group(5) != "steady":
        raise CheckError(f"{run}: the run left its steady phase inside the window, see {log_path}")
    start_ns, end_ns = float(match.group(1)), float(match.group(2))
    return activity, start_ns, end_ns


def read_header(handle, path):
    header = []
    for line in handle:
        header.append(line)
        if line.startswith("$enddefinitions"):
            return header
    raise CheckError(f"{path}: no $enddefinitions, the activity file is cut short")


# The analyzer annotates cell pins, not nets, so every pin of a net gets a variable under
# its instance that shares the net's identifier code. Port buses are split into bits, and
# times start at the window.
def convert_activity(source, target, instances):
    if not os.path.isfile(source) or os.path.getsize(source) == 0:
        raise CheckError(f"activity file {source} is missing or empty")
    codes = {}
    buses = {}
    scale = None
    with open(source) as handle:
        header = read_header(handle, source)
        text = " ".join(header)
        timescale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if timescale is None:
            raise CheckError(f"{source}: no timescale")
        scale = int(timescale.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[timescale.group(2)]
        for line in header:
            words = line.split()
            if words[:1] != ["$var"]:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                codes[name] = code
            else:
                high, low = (int(value) for value in words[5][1:-1].split(":"))
                buses[code] = (high, low)
                for bit in range(min(high, low), max(high, low) + 1):
                    codes[f"{name}[{bit}]"] = f"{code}#{bit}"
        if not codes:
            raise CheckError(f"{source}: no signals in the activity file")

        pins = 0
        with open(target, "w") as out:
            out.write("$timescale 1 ps $end\n")
            for scope in SCOPE.split("/"):
                out.write(f"$scope module {scope} $end\n")
            for name, code in codes.items():
                out.write(f"$var wire 1 {code} {name} $end\n")
            for master, name, connections in instances:
                found = [(pin, codes[net]) for pin, net in connections.items() if net in codes]
                if not found:
                    continue
                out.write(f"$scope module {name} $end\n")
                for pin, code in found:
                    out.write(f"$var wire 1 {code} {pin} $end\n")
                out.write("$upscope $end\n")
                pins += len(found)
            out.write("$upscope $end\n" * len(SCOPE.split("/")))
            out.write("$enddefinitions $end\n")

            start = None
            last = 0
            changes = 0
            values = {}
            for line in handle:
                line = line.strip()
                if not line:
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    start = time if start is None else start
                    last = time - start
                    out.write(f"#{round(last * scale)}\n")
                elif line.startswith("$dumpoff"):
                    break
                elif line[0] == "$":
                    continue
                elif line[0] in "bB":
                    value, code = line[1:].split()
                    high, low = buses[code]
                    size = abs(high - low) + 1
                    value = value.rjust(size, value[0] if value[0] in "xXzZ" else "0")
                    previous = values.get(code)
                    for position in range(size):
                        if previous is None or previous[position] != value[position]:
                            out.write(f"{value[position]}{code}#{high - position if high >= low else high + position}\n")
                    values[code] = value
                    changes += 1
                elif line[0] in "01xXzZ":
                    out.write(line + "\n")
                    changes += 1
    if start is None or changes == 0:
        raise CheckError(f"{source}: no value changes in the activity file")
    return pins, last * scale


def clock_periods(path, window_ps):
    # transitions of the clock ports over the window
    codes = {}
    counts = {}
    with open(path) as handle:
        for line in read_header(handle, path):
            words = line.split()
            if words[:1] == ["$var"] and words[4] in CLOCKS:
                codes.setdefault(words[3], words[4])
        for line in handle:
            if line[:1] in "01" and line[1:].strip() in codes:
                name = codes[line[1:].strip()]
                counts[name] = counts.get(name, 0) + 1
    periods = {}
    for name in CLOCKS:
        edges = counts.get(name, 0)
        periods[name] = 2.0 * window_ps / 1000.0 / edges if edges else float("inf")
    return periods


def analyze(run, design, activity, out, analyzer):
    definition, spef = design
    folder = os.path.join(out, run)
    log_path = os.path.join(folder, "power.log")
    environment = dict(os.environ, POWER_DEF=os.path.abspath(definition), POWER_SPEF=os.path.abspath(spef) if spef else "",
                       POWER_SDC=os.path.join(ROOT, "constraints/func.sdc"), POWER_SCOPE=SCOPE,
                       POWER_RUN=run, POWER_ACTIVITY=os.path.abspath(activity),
                       POWER_INSTANCES=os.path.abspath(os.path.join(folder, "instances.txt")))
    command = shlex.split(analyzer) + [os.path.join(ROOT, "scripts/check_idle_power.tcl")]
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment, cwd=folder).returncode
    log = read_text(log_path, "analysis log")
    if status != 0:
        raise CheckError(f"{run}: the power analysis ended with status {status}, see {log_path}")
    rows = {name: float(total) for name, _, _, _, total in POWER_ROW.findall(log)}
    if "Total" not in rows or "Macro" not in rows:
        raise CheckError(f"{run}: no power report in {log_path}")
    annotated = re.search(r"^vcd\s+(\d+)", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log, re.M)
    if annotated is None or unannotated is None:
        raise CheckError(f"{run}: no activity annotation report in {log_path}")
    return rows, int(annotated.group(1)), int(unannotated.group(1))


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the workload run.")
    parser.add_argument("--stage-dir", default="build/flow", help="flow results; the latest stage is taken")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--simulator", required=True, help="simulator command; it gets -f FILES --top power_dump")
    parser.add_argument("--analyzer", required=True, help="OpenROAD command that runs a Tcl script")
    parser.add_argument("--models", help="folder of the kit's RVT cell models")
    parser.add_argument("--idle-netlist-script", help="sed script applied to the netlist of the idle simulation only")
    parser.add_argument("--idle-activity", help="net-level VCD used as the idle run instead of simulating")
    parser.add_argument("--workload-activity", help="net-level VCD used as the workload run instead of simulating")
    parser.add_argument("--fullload-activity", help="net-level VCD used as the full-load run instead of simulating")
    parser.add_argument("--fullload-window", type=int, nargs=2, default=[4000, 6000], metavar=("SETTLE", "CYCLES"))
    parser.add_argument("--idle-window", type=int, nargs=2, default=[200, 6000], metavar=("SETTLE", "CYCLES"))
    parser.add_argument("--workload-window", type=int, nargs=2, default=[8000, 12000], metavar=("SETTLE", "CYCLES"))
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--bench-dir", default="tb", help="testbench folder (the ECO's patched copy)")
    parser.add_argument("--min-annotated-pct", type=float, default=90.0)
    parser.add_argument("--core-period", type=float, default=CLOCKS["core_clk"],
                        help="core_clk period in ns (a speed grade's)")
    args = parser.parse_args()
    global BENCH
    BENCH = bench_files(args.bench_dir)
    CLOCKS["core_clk"] = args.core_period

    try:
        stage, definition, netlist, spef = pick_stage(args.stage_dir)
        definition, netlist, spef = snapshot([definition, netlist, spef], os.path.join(args.out, "design"))
        print(f"power: layout {stage} ({os.path.join(args.stage_dir, stage + '.def')}), "
              f"parasitics {'extracted (' + os.path.basename(spef) + ')' if spef else 'estimated from placement'}")

        instances = read_instances(netlist)
        components = def_component_count(definition)
        if components != len(instances):
            raise CheckError(f"the netlist holds {len(instances)} instances and the DEF {components}: not one stage")

        flow_home = os.environ.get("FLOW_HOME", "")
        model_dir = args.models or os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
        cells = os.path.join(os.path.abspath(args.out), "cells.v")
        write_cell_library(cells, {master for master, _, _ in instances}, model_dir,
                           [os.path.join(ROOT, path) for path in MODELS])

        netlists = {run: netlist for run in RUNS}
        if args.idle_netlist_script:
            edited = os.path.join(args.out, "design", "idle_edited.v")
            with open(edited, "w") as handle:
                status = subprocess.run(["sed", "-E", "-f", args.idle_netlist_script, netlist], stdout=handle).returncode
            if status != 0 or open(edited).read() == open(netlist).read():
                raise CheckError(f"{args.idle_netlist_script} changes nothing in the netlist")
            netlists["idle"] = edited
            print(f"power: idle run on a netlist edited by {args.idle_netlist_script}")

        given = {"idle": args.idle_activity, "workload": args.workload_activity, "fullload": args.fullload_activity}
        windows = {"idle": args.idle_window, "workload": args.workload_window, "fullload": args.fullload_window}
        nets = {}
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(simulate, run, netlists[run], cells, args.out, args.simulator, windows)
                    for run in RUNS if not given[run]}
            for run in RUNS:
                if given[run]:
                    nets[run] = given[run]
                    print(f"power: {run} activity taken from {given[run]}")
                else:
                    nets[run], start, end = jobs[run].result()
                    print(f"power: {run} window {start:.1f} ns to {end:.1f} ns on the netlist")

        activities = {}
        for run in RUNS:
            activity = os.path.join(args.out, run, "pins.vcd")
            os.makedirs(os.path.dirname(activity), exist_ok=True)
            pins, length = convert_activity(nets[run], activity, instances)
            periods = clock_periods(nets[run], length)
            print(f"power: {run} activity {length / 1000.0:.1f} ns, {pins} pins, clock periods "
                  + ", ".join(f"{name} {period:.3f} ns" for name, period in periods.items()))
            for name, period in periods.items():
                if abs(period - CLOCKS[name]) > 0.01 * CLOCKS[name]:
                    raise CheckError(f"{run}: {name} runs at {period:.3f} ns, not {CLOCKS[name]} ns at its source")
            activities[run] = activity

        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            jobs = {run: pool.submit(analyze, run, (definition, spef), activities[run], args.out, args.analyzer)
                    for run in RUNS}
            results = {run: jobs[run].result() for run in RUNS}
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        print("idle power: FAIL")
        return 1

    failed = False
    power = {}
    for run in RUNS:
        rows, annotated, unannotated = results[run]
        share = 100.0 * annotated / max(annotated + unannotated, 1)
        power[run] = (rows["Total"] - rows["Macro"]) * 1e3
        print(f"power: {run} total {rows['Total'] * 1e3:.3f} mW, macros {rows['Macro'] * 1e3:.3f} mW, "
              f"standard cells {power[run]:.3f} mW (sequential {rows['Sequential'] * 1e3:.3f}, "
              f"combinational {rows['Combinational'] * 1e3:.3f}, clock {rows['Clock'] * 1e3:.3f}), "
              f"{annotated} pins annotated, {unannotated} not ({share:.1f}%)")
        if share < args.min_annotated_pct:
            print(f"ERROR {run}: only {share:.1f}% of the pins have activity from the simulation")
            failed = True
        if power[run] <= 0.0:
            print(f"ERROR {run}: standard-cell power is {power[run]:.6f} mW")
            failed = True
    if failed:
        print("idle power: FAIL")
        return 1

    # where the idle power goes, by unit group and clock tree segment
    for run in RUNS:
        folder = os.path.join(args.out, run)
        command = [sys.executable, os.path.join(ROOT, "scripts/power_breakdown.py"), netlist,
                   os.path.join(folder, "instances.txt"), "--run", run, "--json", os.path.join(folder, "breakdown.json")]
        with open(os.path.join(folder, "breakdown.txt"), "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print(f"ERROR {run}: the power breakdown failed, see {os.path.join(folder, 'breakdown.txt')}")
            failed = True
    if failed:
        print("idle power: FAIL")
        return 1

    ratio = 100.0 * power["idle"] / power[FULL_LOAD]
    print(f"FIGURE idle_power_mw {power['idle']:.3f}")
    print(f"FIGURE fullload_power_mw {power[FULL_LOAD]:.3f}")
    print(f"FIGURE workload_power_mw {power['workload']:.3f}")
    print(f"FIGURE idle_ratio_workload_pct {100.0 * power['idle'] / power['workload']:.2f}")
    print(f"FIGURE idle_ratio_pct {ratio:.2f}")
    if ratio > args.limit_pct:
        print(f"idle power: FAIL, idle is {ratio:.2f}% of full load, above {args.limit_pct:g}%")
        return 1
    print(f"idle power: PASS, idle is {ratio:.2f}% of full load, at most {args.limit_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
