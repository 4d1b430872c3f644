#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_scan import CheckError, read_pin_directions, read_text  # noqa: E402
from check_idle_power import read_instances  # noqa: E402

# unit groups by the hierarchical name that the registers and macros keep, first match wins
UNITS = [
    ("macros", r"^u_(cache\.u_(tag|data\d)|prefetch)\.u_macro$"),
    ("ports", r"^u_cache\.g_port\[\d\]\."),
    ("lookup", r"^u_cache\.u_(lookup|gate_lookup|gate_macro)\."),
    ("refill", r"^u_cache\.u_(refill|gate_refill)\."),
    ("trackers", r"^u_link\.(u_trackers|u_tracker_gate)\."),
    ("crossings", r"(^u_link\.u_(cmd_fifo|reset|epoch_sync|free_sync|ack_sync|complete_sync)\.|^u_config\.u_sync\.|_sync\.|reset_sync\.)"),
    ("sequencer", r"^u_link\.(u_fetch\.|u_fetch_gate\.|\w+_request_q)"),
    ("flash engine", r"^u_link\.(u_engine|u_engine_gate)\."),
    ("APB", r"^u_config\."),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MACRO = ("fakeram", "fakeregfile")
GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("core_clk", "flash_clk", "apb_clk")
POWER_LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
COLUMNS = ("internal", "switching", "leakage", "total")


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def read_power(path):
    power = {}
    for line in read_text(path, "instance power").splitlines():
        match = POWER_LINE.match(line)
        if match is None:
            raise CheckError(f"{path}: unparsed line: {line}")
        power[match.group(1).replace("\\", "")] = [float(value) for value in match.group(3, 4, 5, 6)]
    if not power:
        raise CheckError(f"{path}: no instances")
    return power


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def main():
    parser = argparse.ArgumentParser(description="Power by unit group, clock domain and clock tree segment.")
    parser.add_argument("netlist")
    parser.add_argument("power", help="instance power: name, master, internal, switching, leakage, total in W")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--run", default="")
    parser.add_argument("--json", help="write the tables here too")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME", "")
        patterns = args.lef or [os.path.join(flow_home, "platforms/asap7/lef/*.lef")]
        lefs = [path for pattern in patterns for path in sorted(glob.glob(pattern))]
        if not lefs:
            raise CheckError(f"no LEF file matches {' '.join(patterns)}")
        directions = read_pin_directions(lefs)
        instances = read_instances(args.netlist)
        power = read_power(args.power)
    except CheckError as error:
        print(f"ERROR {error}")
        return 1

    masters = {}
    pins_of = {}
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for master, name, pins in instances:
        name = name.replace("\\", "")
        masters[name] = master
        pins_of[name] = pins
        if master not in directions:
            print(f"ERROR no LEF pin directions for {master}")
            return 1
        for pin, net in pins.items():
            direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction == "OUTPUT":
                drivers[net] = name
                outputs[name].append(net)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    missing = [name for name in masters if name not in power]
    if missing:
        print(f"ERROR {len(missing)} instances have no power figure, first {missing[0]}")
        return 1

    # clock network: from each clock port through buffers, multiplexers and gates; a
    # segment is a domain's ungated branch or the branch behind one gate
    segment = {}
    sinks = {}
    for port in CLOCK_PORTS:
        queue = [(port, "ungated")]
        seen = {port}
        while queue:
            net, label = queue.pop()
            for inst, pin in loads.get(net, []):
                master = masters[inst]
                if SEQUENTIAL.match(master) or master.startswith(MACRO):
                    if pin in ("CLK", "clk", "rclk", "wclk"):
                        sinks.setdefault(inst, (port, label))
                    continue
                if GATE.match(master) and pin != "CLK":
                    continue
                segment.setdefault(inst, (port, label))
                following = f"behind {inst.rsplit('.u_icg', 1)[0]}" if GATE.match(master) else label
                for out in outputs[inst]:
                    if out not in seen:
                        seen.add(out)
                        queue.append((out, following))

    # registers and macros give their unit and domain to the logic in front of them
    unit = {}
    domain = {}
    for name in masters:
        if name in sinks:
            unit[name] = unit_of(name) or "other"
            domain[name] = sinks[name][0]
        elif name in segment:
            domain[name] = segment[name][0]
    queue = [name for name in sinks]
    while queue:
        inst = queue.pop()
        master = masters[inst]
        for pin, net in pins_of[inst].items():
            if directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "INPUT":
                continue
            driver = drivers.get(net)
            if driver is None or driver in unit or driver in segment or driver in sinks:
                continue
            unit[driver] = unit[inst]
            domain[driver] = domain[inst]
            queue.append(driver)

    tables = {"units": defaultdict(lambda: [0.0] * 4), "domains": defaultdict(lambda: [0.0] * 4),
              "segments": defaultdict(lambda: [0.0] * 4), "kinds": defaultdict(lambda: [0.0] * 4)}
    counts = {key: defaultdict(int) for key in tables}
    sink_counts = defaultdict(int)
    for name, master in masters.items():
        values = power[name]
        if all(value == 0.0 for value in values) and master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if name in segment:
            port, label = segment[name]
            group = "clock network"
            kind = "clock tree, ungated" if label == "ungated" else "clock tree, gated"
            key = f"{port} {label}"
            add(tables["segments"][key], values)
            counts["segments"][key] += 1
        else:
            group = unit.get(name) or "other"
            kind = "macros" if master.startswith(MACRO) else "registers" if SEQUENTIAL.match(master) else "logic"
        add(tables["units"][group], values)
        counts["units"][group] += 1
        add(tables["kinds"][kind], values)
        counts["kinds"][kind] += 1
        dom = domain.get(name, "unclocked")
        add(tables["domains"][dom], values)
        counts["domains"][dom] += 1
    for name, (port, label) in sinks.items():
        sink_counts[f"{port} {label}"] += 1

    total = [0.0] * 4
    for values in power.values():
        add(total, values)
    print(f"breakdown: run {args.run}, {len(masters)} instances, total {total[3] * 1e3:.4f} mW, "
          f"leakage {total[2] * 1e3:.4f} mW")
    for key, title in (("units", "unit group"), ("domains", "clock domain"), ("kinds", "kind")):
        print()
        print(f"{title:<44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        for label, values in sorted(tables[key].items(), key=lambda item: -item[1][3]):
            print(f"{label:<44} {counts[key][label]:>7} " + " ".join(f"{value * 1e3:>9.4f}" for value in values))
    print()
    print(f"{'clock segment':<44} {'cells':>7} {'sinks':>7} {'total mW':>9}")
    for label, values in sorted(tables["segments"].items(), key=lambda item: -item[1][3]):
        print(f"{label:<44} {counts['segments'][label]:>7} {sink_counts[label]:>7} {values[3] * 1e3:>9.4f}")
    print()
    print("registers on ungated branches, by unit group")
    ungated = defaultdict(list)
    for name, (port, label) in sinks.items():
        if label == "ungated" and not masters[name].startswith(MACRO):
            ungated[(port, unit.get(name) or "other")].append(name)
    for (port, group), members in sorted(ungated.items(), key=lambda item: (item[0][0], -len(item[1]))):
        stems = defaultdict(int)
        for name in members:
            stems[re.sub(r"(\[\d+\])?\$_.*$", "", name)] += 1
        listed = ", ".join(f"{stem} ({n})" for stem, n in sorted(stems.items(), key=lambda item: -item[1]))
        print(f"{port:<10} {group:<13} {len(members):>4} {sum(power[n][3] for n in members) * 1e3:>8.4f}  {listed}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"run": args.run, "total": dict(zip(COLUMNS, total)),
                       "tables": {key: {label: dict(zip(COLUMNS, values), cells=counts[key][label])
                                        for label, values in table.items()} for key, table in tables.items()},
                       "sinks": dict(sink_counts),
                       "ungated": {f"{port} {group}": len(members) for (port, group), members in ungated.items()}},
                      handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
