#!/usr/bin/env python3
"""Bound the arrival spread over the bits of each Gray-coded count that crosses a clock
domain.

Reads the reports that flow/gray_spread.tcl writes on a routed database, one for each
corner. A count is sampled whole only while at most one of its bits is in flight at the
first synchronizer stages, so for every count and corner the spread, the latest
effective arrival of any bit less the earliest of any bit (each as the capture domain
sees it), must stay below the shorter of the launch and capture clock periods. Every
count named with --count must be in every report, each with at least one bit, every bit
must reach at least one first stage in another domain, and every line must be read.

Exit 0 when every count passes, 1 on a failure, 2 on a report that can't be read.
"""
import argparse
import re
import sys

LINE_COUNT = re.compile(r"^count (\S+) bits (\d+)$")
LINE_BIT = re.compile(
    r"^bit (\S+) launch (\S+) ([\d.]+) capture (\S+) ([\d.]+) end (\S+) late (-?[\d.]+) early (-?[\d.]+)$")
LINE_REACHED = re.compile(r"^reached (\S+) (\d+)$")
LINE_CORNER = re.compile(r"^corner (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Returns (corner, {count: {"bits": n, "ends": [...], "reached": {bit: n}}})."""
    corner = None
    counts = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            where = f"{path}:{number}"
            match = LINE_CORNER.match(line)
            if match:
                if corner is not None:
                    raise ReportError(f"{where}: a second corner line")
                corner = match.group(1)
                continue
            if corner is None:
                raise ReportError(f"{where}: a line before the corner line: {line}")
            match = LINE_COUNT.match(line)
            if match:
                current = match.group(1)
                if current in counts:
                    raise ReportError(f"{where}: count {current} given twice")
                counts[current] = {"bits": int(match.group(2)), "ends": [], "reached": {}}
                continue
            if current is None:
                raise ReportError(f"{where}: a line outside any count: {line}")
            match = LINE_BIT.match(line)
            if match:
                bit, launch, launch_period, capture, capture_period, end, late, early = match.groups()
                counts[current]["ends"].append({
                    "bit": bit, "launch": launch, "launch_period": float(launch_period),
                    "capture": capture, "capture_period": float(capture_period),
                    "end": end, "late": float(late), "early": float(early)})
                continue
            match = LINE_REACHED.match(line)
            if match:
                counts[current]["reached"][match.group(1)] = int(match.group(2))
                continue
            raise ReportError(f"{where}: unparsed line: {line}")
    if corner is None:
        raise ReportError(f"{path}: no corner line")
    return corner, counts


def check(reports, names):
    failures = []
    lines = []
    corners = set()
    for path in reports:
        corner, counts = read_report(path)
        if corner in corners:
            raise ReportError(f"{path}: corner {corner} given twice")
        corners.add(corner)
        for name in names:
            if name not in counts:
                failures.append(f"FAIL {corner} {name}: not in the report")
                continue
        for name in sorted(counts):
            entry = counts[name]
            if name not in names:
                failures.append(f"FAIL {corner} {name}: a count that the check was not given")
                continue
            if entry["bits"] == 0:
                failures.append(f"FAIL {corner} {name}: no register of the count was found")
                continue
            if len(entry["reached"]) != entry["bits"]:
                failures.append(f"FAIL {corner} {name}: {len(entry['reached'])} of {entry['bits']} bits reported")
            for bit, reached in sorted(entry["reached"].items()):
                if reached == 0:
                    failures.append(f"FAIL {corner} {name}: {bit} reaches no first stage in another domain "
                                    "through buffers alone")
                found = sum(1 for end in entry["ends"] if end["bit"] == bit)
                if found != reached:
                    failures.append(f"FAIL {corner} {name}: {bit} has {found} ends listed, {reached} counted")
            ends = entry["ends"]
            if not ends:
                continue
            pairs = {(end["launch"], end["capture"]) for end in ends}
            if len(pairs) != 1:
                failures.append(f"FAIL {corner} {name}: its bits cross between different clocks {sorted(pairs)}")
                continue
            launch, capture = next(iter(pairs))
            bound = min(ends[0]["launch_period"], ends[0]["capture_period"])
            latest = max(ends, key=lambda end: end["late"])
            earliest = min(ends, key=lambda end: end["early"])
            spread = latest["late"] - earliest["early"]
            verdict = "pass" if spread < bound else "FAIL"
            text = (f"{verdict} {corner} {name}: {launch} to {capture}, {len(entry['reached'])} bits, "
                    f"spread {spread:.1f} ps against {bound:.1f} ps (margin {bound - spread:.1f}; "
                    f"latest {latest['bit']} {latest['late']:.1f}, earliest {earliest['bit']} {earliest['early']:.1f})")
            (lines if spread < bound else failures).append(text)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="gray_spread_CORNER.txt, one for each corner")
    parser.add_argument("--count", action="append", required=True,
                        help="a Gray-coded count's register name, once for each count")
    args = parser.parse_args()
    try:
        lines, failures = check(args.reports, set(args.count))
    except (OSError, ReportError) as error:
        print(f"ERROR gray spread: {error}")
        return 2
    for line in lines + failures:
        print(line)
    total = len(lines) + len(failures)
    if failures:
        print(f"gray spread: FAIL, {len(failures)} failures, {len(lines)} counts and corners pass")
        return 1
    print(f"gray spread: PASS, {total} counts and corners, each spread below the shorter clock period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
