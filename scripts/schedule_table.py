#!/usr/bin/env python3
import argparse
import re
import sys

OFFSET = re.compile(r"^(PASS|FAIL) (\w+): intended (\S+) ps, achieved (\S+) ps \((\d+) pins\), off by (\S+) ps, margin (\S+) ps$")
BALANCE = re.compile(r"^(PASS|FAIL) (\w+) balance: SS setup (\S+)/(\S+) hold (\S+)/(\S+)  FF setup (\S+)/(\S+) hold (\S+)/(\S+) "
                     r"\(in/out ps\), balance (\S+) ps set by ([a-zA-Z ]+?), ")
HEADER = ["Group", "Clock", "SS", "SS", "SS", "SS", "FF", "FF", "FF", "FF", "Balance", "Set by", "Reach", "Intended",
          "Achieved", "Margin"]
SUBHEADERS = [["", "", "setup", "setup", "hold", "hold", "setup", "setup", "hold", "hold"],
              ["", "", "in", "out", "in", "out", "in", "out", "in", "out"]]


def main():
    parser = argparse.ArgumentParser(description="Rewrite the schedule table of the clock skew schedule from a schedule check.")
    parser.add_argument("check", help="output of the schedule check")
    parser.add_argument("document")
    args = parser.parse_args()

    text = open(args.check).read()
    if "PASS insertion, skew and schedule" not in text:
        print(f"ERROR {args.check} is not a passing schedule check")
        return 1
    offsets = {match.group(2): match.groups() for match in map(OFFSET.match, text.splitlines()) if match}
    balances = {match.group(2): match.groups() for match in map(BALANCE.match, text.splitlines()) if match}

    lines = open(args.document).read().split("\n")
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        print(f"ERROR {args.document}: no schedule table")
        return 1
    start, header_end, end = rules[:3]
    header = lines[start + 1]
    groups = []
    for line in lines[header_end + 1:end]:
        words = line.split()
        if not words:
            continue
        reach = line[header.index("Reach"):].split()[0]
        clock = words[1]
        groups.append((words[0], clock, reach))

    rows = []
    for group, clock, reach in groups:
        if group not in offsets or group not in balances:
            print(f"ERROR {args.check} has no figures for group {group}")
            return 1
        _, _, intended, achieved, _, _, margin = offsets[group]
        figures = balances[group][2:10]
        point, bound = balances[group][10], balances[group][11]
        intended_value = float(intended)
        rows.append([group, clock] + list(figures) + [f"{float(point):+.1f}", bound, reach,
                                                     f"{intended_value:+.0f}" if intended_value else "0",
                                                     f"{float(achieved):+.1f}", f"{float(margin):.1f}"])

    table = [HEADER] + [row + [""] * (len(HEADER) - len(row)) for row in SUBHEADERS]
    widths = [max(len(str(row[column])) for row in table + rows) for column in range(len(HEADER))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    block = [rule] + [format_row(row) for row in table] + [rule] + [format_row(row) for row in rows] + [rule]
    lines[start:end + 1] = block
    with open(args.document, "w") as handle:
        handle.write("\n".join(lines))
    print(f"schedule table: {len(rows)} groups written to {args.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
