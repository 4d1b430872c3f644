#!/usr/bin/env python3
import argparse
import sys

HEADER = "gate corner setup hold startpoint"


def read_report(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].strip() != HEADER:
        raise ValueError(f"{path}: no header line '{HEADER}'")
    gates = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) not in (4, 5) or words[1] != corner:
            raise ValueError(f"{path}: unparsed line: {line}")
        gates[words[0]] = (words[2], words[3], words[4] if len(words) == 5 else "")
    if not gates:
        raise ValueError(f"{path}: no clock gate")
    return gates


def main():
    parser = argparse.ArgumentParser(description="Setup and hold into every clock gate's enable at SS and FF.")
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()

    try:
        reports = {"SS": read_report(args.slow, "SS"), "FF": read_report(args.fast, "FF")}
    except ValueError as error:
        print(f"ERROR {error}")
        print("gating: FAIL")
        return 1

    failed = False
    if set(reports["SS"]) != set(reports["FF"]):
        print(f"FAIL the corners list different gates: {sorted(set(reports['SS']) ^ set(reports['FF']))}")
        failed = True
    worst = {}
    for corner, gates in reports.items():
        for gate, (setup, hold, start) in sorted(gates.items()):
            for check, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    print(f"FAIL {gate} {corner} {check}: no timed path into the enable")
                    failed = True
                    continue
                slack = float(value)
                if slack < 0.0:
                    print(f"FAIL {gate} {corner} {check}: {slack:.1f} ps")
                    failed = True
                key = (corner, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, gate)
    for (corner, check), (slack, gate) in sorted(worst.items()):
        print(f"FIGURE gating_{check}_{corner.lower()}_ps {slack:.1f}")
        print(f"gating: worst {check} at {corner} {slack:.1f} ps into {gate}")
    print(f"gating: {'FAIL' if failed else 'PASS'}, {len(reports['SS'])} gates at SS and FF")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
