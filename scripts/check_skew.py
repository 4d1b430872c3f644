#!/usr/bin/env python3
import argparse
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
OFFSET_TOLERANCE = 20.0
OFFSET_RANGE = 150.0


class CheckError(Exception):
    pass


def read_schedule(path):
    """Group name to (clock, intended offset) from the first simple table of the document."""
    try:
        with open(path) as document:
            lines = document.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    rules = [index for index, line in enumerate(lines)
             if line.startswith("=") and " " in line.strip() and set(line.replace(" ", "")) == {"="}]
    if len(rules) < 3:
        raise CheckError(f"{path}: no schedule table")
    spans = []
    column = None
    for position, char in enumerate(lines[rules[0]] + " "):
        if char == "=" and column is None:
            column = position
        elif char != "=" and column is not None:
            spans.append((column, position))
            column = None
    header = [lines[rules[0] + 1][start:end].strip().lower() for start, end in spans]
    try:
        group_column = header.index("group")
        clock_column = header.index("clock")
        intended_column = next(index for index, name in enumerate(header) if name.startswith("intended"))
    except (ValueError, StopIteration):
        raise CheckError(f"{path}: the schedule table needs Group, Clock and Intended columns")
    schedule = {}
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end].strip() if index < len(spans) - 1 else line[start:].strip()
                 for index, (start, end) in enumerate(spans)]
        if not cells[group_column]:
            continue
        try:
            intended = float(cells[intended_column])
        except ValueError:
            raise CheckError(f"{path}: group {cells[group_column]} has no intended offset")
        schedule[cells[group_column]] = (cells[clock_column], intended)
    if not schedule:
        raise CheckError(f"{path}: the schedule table is empty")
    return schedule


def read_arrivals(path):
    registers = {}
    scheduled = {}
    try:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "register" and len(words) == 4:
                        registers.setdefault(words[1], []).append(float(words[3]))
                    elif words[0] == "scheduled" and len(words) == 5:
                        scheduled.setdefault(words[1], (words[2], []))[1].append(float(words[4]))
                    elif words[0] != "clock":
                        raise ValueError
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return registers, scheduled


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and skew schedule of a routed design at SS.")
    parser.add_argument("arrivals", help="clock arrivals written by the final stage")
    parser.add_argument("--schedule", required=True, help="document with the schedule table")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    failures = 0
    try:
        schedule = read_schedule(args.schedule)
        registers, scheduled = read_arrivals(args.arrivals)
        if args.clock not in registers:
            raise CheckError(f"{args.arrivals}: no unscheduled {args.clock} register")

        nominal = {clock: sum(values) / len(values) for clock, values in registers.items()}
        arrivals = registers[args.clock]
        insertion = max(arrivals)
        skew = insertion - min(arrivals)
        print(f"{args.clock}: {len(arrivals)} unscheduled registers, insertion {min(arrivals):.1f} to {insertion:.1f} ps, "
              f"nominal {nominal[args.clock]:.1f} ps")
        print(f"FIGURE clock_insertion_max_ps {insertion:.1f}")
        print(f"FIGURE clock_skew_ps {skew:.1f}")
        if insertion > INSERTION_LIMIT:
            print(f"FAIL insertion {insertion:.1f} ps over {INSERTION_LIMIT:g} ps")
            failures += 1
        if skew > SKEW_LIMIT:
            print(f"FAIL skew {skew:.1f} ps over {SKEW_LIMIT:g} ps")
            failures += 1

        for group in sorted(set(schedule) | set(scheduled)):
            if group not in scheduled:
                raise CheckError(f"{args.arrivals}: no clock pin of group {group}")
            if group not in schedule:
                raise CheckError(f"{args.schedule}: group {group} is not in the schedule table")
            clock, intended = schedule[group]
            report_clock, values = scheduled[group]
            if clock != report_clock or clock not in nominal:
                raise CheckError(f"group {group}: clock {clock} in the table, {report_clock} in the report")
            achieved = sum(values) / len(values) - nominal[clock]
            error = achieved - intended
            print(f"FIGURE schedule_{group}_offset_ps {achieved:.1f}")
            status = "PASS"
            if abs(error) > OFFSET_TOLERANCE or abs(intended) > OFFSET_RANGE:
                status = "FAIL"
                failures += 1
            print(f"{status} {group}: intended {intended:+.1f} ps, achieved {achieved:+.1f} ps "
                  f"({len(values)} pins), off by {error:+.1f} ps")
    except CheckError as error:
        print(f"ERROR {error}")
        return 1

    if failures:
        print(f"FAIL {failures} figures out of limits")
        return 1
    print("PASS insertion, skew and schedule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
