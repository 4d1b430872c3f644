#!/usr/bin/env python3
import argparse
import math
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT = 80.0
OFFSET_TOLERANCE = 20.0
OFFSET_RANGE = 150.0
# hold that a move must leave on each side at FF: the margin that hold repair works to
HOLD_MARGIN = 15.0
SLACK_COLUMNS = ["group", "clock", "corner", "setup_in", "setup_out", "hold_in", "hold_out"]
CORNERS = ("SS", "FF")


class CheckError(Exception):
    pass


def read_schedule(path):
    """Group name to (clock, intended offset, reach) from the first simple table of the document."""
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
        reach_column = next((index for index, name in enumerate(header) if name.startswith("reach")), None)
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
        reach = None
        if reach_column is not None and cells[reach_column] not in ("", "none"):
            try:
                reach = float(cells[reach_column])
            except ValueError:
                raise CheckError(f"{path}: group {cells[group_column]} has an unreadable reach {cells[reach_column]}")
        schedule[cells[group_column]] = (cells[clock_column], intended, reach)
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


def read_slack(paths):
    """Group name to (clock, corner to figures) from the slack reports of the final layout."""
    groups = {}
    for path in paths:
        try:
            with open(path) as report:
                lines = report.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        if not lines or lines[0].split() != SLACK_COLUMNS:
            raise CheckError(f"{path}: the first line must name the columns {' '.join(SLACK_COLUMNS)}")
        for number, line in enumerate(lines[1:], 2):
            words = line.split()
            if not words:
                continue
            try:
                if len(words) != len(SLACK_COLUMNS) or words[2] not in CORNERS:
                    raise ValueError
                values = [None if word == "none" else float(word) for word in words[3:]]
                if any(value is not None and not math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            group, clock, corner = words[:3]
            report_clock, corners = groups.setdefault(group, (clock, {}))
            if clock != report_clock or corner in corners:
                raise CheckError(f"{path}:{number}: group {group} is given twice or with two clocks")
            corners[corner] = dict(zip(SLACK_COLUMNS[3:], values))
    for group, (clock, corners) in groups.items():
        for corner in CORNERS:
            if corner not in corners:
                raise CheckError(f"{' '.join(paths)}: group {group} has no {corner} line")
    return groups


def balance_point(achieved, corners, reach=None):
    """Offset from nominal at which setup into and out of the group balance, and what set it.

    The figures were timed with the group at its achieved offset. A later clock adds to
    the setup slack of the paths into the group and to the hold slack of the paths out of
    it, and takes the same from the other two. A side without paths sets no bound.
    """
    def worst(name):
        values = [figures[name] for figures in corners.values() if figures[name] is not None]
        return min(values) if values else None

    setup_in = worst("setup_in")
    setup_out = worst("setup_out")
    if setup_in is None and setup_out is None:
        raise CheckError("no setup path into or out of the group")
    if setup_in is None:
        shift = -math.inf
    elif setup_out is None:
        shift = math.inf
    else:
        shift = (setup_out - setup_in) / 2

    earliest, earliest_bound = -OFFSET_RANGE - achieved, "range"
    latest, latest_bound = OFFSET_RANGE - achieved, "range"
    hold_in = corners["FF"]["hold_in"]
    hold_out = corners["FF"]["hold_out"]
    if hold_out is not None and HOLD_MARGIN - hold_out > earliest:
        earliest, earliest_bound = HOLD_MARGIN - hold_out, "FF hold out"
    if reach is not None and reach - achieved > earliest:
        earliest, earliest_bound = reach - achieved, "tree reach"
    if hold_in is not None and hold_in - HOLD_MARGIN < latest:
        latest, latest_bound = hold_in - HOLD_MARGIN, "FF hold in"
    if earliest > latest:
        return None, None
    if shift < earliest:
        return achieved + earliest, earliest_bound
    if shift > latest:
        return achieved + latest, latest_bound
    return achieved + shift, "setup"


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Insertion delay, skew and skew schedule of a routed design, and the balance point of each group.")
    parser.add_argument("arrivals", help="clock arrivals written by the final stage")
    parser.add_argument("--schedule", required=True, help="document with the schedule table")
    parser.add_argument("--slack", required=True, nargs="+",
                        help="worst slack into and out of each group at SS and FF, written after extraction")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    failures = 0
    try:
        schedule = read_schedule(args.schedule)
        registers, scheduled = read_arrivals(args.arrivals)
        slack = read_slack(args.slack)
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

        for group in sorted(set(schedule) | set(scheduled) | set(slack)):
            if group not in scheduled:
                raise CheckError(f"{args.arrivals}: no clock pin of group {group}")
            if group not in schedule:
                raise CheckError(f"{args.schedule}: group {group} is not in the schedule table")
            if group not in slack:
                raise CheckError(f"{' '.join(args.slack)}: no slack of group {group}")
            clock, intended, reach = schedule[group]
            report_clock, values = scheduled[group]
            if clock != report_clock or clock not in nominal:
                raise CheckError(f"group {group}: clock {clock} in the table, {report_clock} in the report")
            if slack[group][0] != clock:
                raise CheckError(f"group {group}: clock {clock} in the table, {slack[group][0]} in the slack report")
            achieved = sum(values) / len(values) - nominal[clock]
            error = achieved - intended
            margin = OFFSET_TOLERANCE - abs(error)
            print(f"FIGURE schedule_{group}_offset_ps {achieved:.1f}")
            print(f"FIGURE schedule_{group}_margin_ps {margin:.1f}")
            status = "PASS"
            if abs(error) > OFFSET_TOLERANCE or abs(intended) > OFFSET_RANGE:
                status = "FAIL"
                failures += 1
            print(f"{status} {group}: intended {intended:+.1f} ps, achieved {achieved:+.1f} ps "
                  f"({len(values)} pins), off by {error:+.1f} ps, margin {margin:.1f} ps")

            corners = slack[group][1]
            try:
                point, bound = balance_point(achieved, corners, reach)
                free_point, _ = balance_point(achieved, corners)
            except CheckError as problem:
                raise CheckError(f"group {group}: {problem}")
            figures = "  ".join(
                f"{corner} setup {format_slack(corners[corner]['setup_in'])}/{format_slack(corners[corner]['setup_out'])} "
                f"hold {format_slack(corners[corner]['hold_in'])}/{format_slack(corners[corner]['hold_out'])}"
                for corner in CORNERS)
            if point is None:
                print(f"FAIL {group} balance: {figures} (in/out ps), no offset keeps FF hold non-negative on both sides")
                failures += 1
                continue
            print(f"FIGURE schedule_{group}_balance_ps {point:.1f}")
            if reach is not None and free_point is not None and free_point < point:
                print(f"{group}: the two sides balance at {free_point:+.1f} ps, beyond the tree's reach of {reach:+.1f} ps")
            status = "PASS"
            if abs(point) <= OFFSET_TOLERANCE:
                verdict = f"inside the nominal band, intended {intended:+.1f} ps"
            elif abs(intended - point) <= OFFSET_TOLERANCE:
                verdict = f"intended {intended:+.1f} ps"
            else:
                verdict = f"intended {intended:+.1f} ps is {abs(intended - point):.1f} ps from it"
                status = "FAIL"
                failures += 1
            print(f"{status} {group} balance: {figures} (in/out ps), balance {point:+.1f} ps set by {bound}, {verdict}")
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
