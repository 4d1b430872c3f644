#!/usr/bin/env python3
"""Run one of the project's own checks and judge it against the open items of signoff/pending.

A miss that the project cannot meet yet stands in signoff/pending with its figure, in a row
whose key has no colon: CONFIG/CHECK/ITEM, for example

    ospi/skew/loop_command_fifo.balance   balance -22.8 ps, 22.8 ps from the intended 0 ps (run r035)

CONFIG/CHECK is the name given to this script. ITEM is the text of a failure line of the
check between its leading FAIL and the first colon, with every space written as a dot.

The check's output is printed as it runs, and kept in --log when one is given. Verdicts:

* PASS: the check exits 0. A row of the check is then stale, and the verdict is FAIL.
* OPEN: the check fails, and every failure line it prints is a listed item, the count line
  that closes a check ("FAIL 1 figures out of limits"), or make's line for one of the
  --target names. Each listed item must appear. Exit 0, as the sign-off's own OPEN.
* FAIL: anything else, among them an ERROR line, a traceback, a failure of another make
  target, or a failing check that printed no listed item. Exit 1.
"""
import argparse
import os
import re
import subprocess
import sys

MAKE_ERROR = re.compile(r"^make(\[\d+\])?: \*\*\* (?P<what>.*)")
TARGET_ERROR = re.compile(r"^\[[^\]]*?(?P<target>[^\]:\s]+)\] Error \d+$")
FAILURE = re.compile(r"^(FAIL|ERROR)\b")
COUNT_LINE = re.compile(r"^FAIL \d+ ")


def read_rows(path, name):
    """Items and reasons of the rows of signoff/pending that belong to check NAME."""
    rows = {}
    try:
        with open(path) as pending:
            for number, line in enumerate(pending, 1):
                words = line.split(None, 1)
                if not words:
                    continue
                key = words[0]
                if ":" in key or not key.startswith(name + "/"):
                    continue
                item = key[len(name) + 1:]
                reason = words[1].strip() if len(words) > 1 else ""
                if not item or not reason:
                    raise ValueError(f"{path}:{number}: row {key} needs an item and a reason")
                rows[item] = reason
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    return rows


def item_of(line):
    """The item a FAIL line names: its text up to the first colon, spaces as dots."""
    text = line[len("FAIL"):].strip()
    if ":" not in text:
        return None
    return ".".join(text.split(":", 1)[0].split())


def judge(name, status, lines, rows, targets):
    """Verdict, and the lines that explain it."""
    if status == 0:
        if rows:
            return "FAIL", [f"row {name}/{item} lists a miss, but the check passed: remove the row" for item in rows]
        return "PASS", []
    seen = set()
    problems = []
    for line in lines:
        if line.startswith("Traceback"):
            problems.append(f"the check crashed: {line}")
            continue
        make_error = MAKE_ERROR.match(line)
        if make_error:
            target_error = TARGET_ERROR.match(make_error.group("what"))
            if not target_error or target_error.group("target") not in targets:
                problems.append(f"make failed outside the check: {line}")
            continue
        if not FAILURE.match(line):
            continue
        if line.startswith("ERROR"):
            problems.append(f"the check could not judge: {line}")
        elif COUNT_LINE.match(line):
            continue
        else:
            item = item_of(line)
            if item in rows:
                seen.add(item)
            else:
                problems.append(f"not listed: {line}")
    for item in rows:
        if item not in seen:
            problems.append(f"row {name}/{item} lists a miss that this run does not show")
    if not seen:
        problems.append(f"the check exited {status} and printed no listed miss")
    if problems:
        return "FAIL", problems
    return "OPEN", [f"{name}/{item}: {rows[item]}" for item in sorted(seen)]


def main():
    parser = argparse.ArgumentParser(description="Run an own check and judge it against the open items of signoff/pending.")
    parser.add_argument("name", help="CONFIG/CHECK, the rows' key without its item")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the check's command")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--log", help="file that keeps the check's output")
    parser.add_argument("--summary", help="file to which the verdict and its notes are added")
    parser.add_argument("--target", action="append", default=[],
                        help="make target whose error line belongs to the check itself (default: CHECK)")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    targets = set(args.target) or {args.name.rsplit("/", 1)[-1]}
    try:
        rows = read_rows(args.pending, args.name)
    except ValueError as error:
        print(f"own check {args.name}: FAIL, {error}")
        return 1

    lines = []
    log = None
    try:
        if args.log:
            os.makedirs(os.path.dirname(args.log) or ".", exist_ok=True)
            log = open(args.log, "w")
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            if log:
                log.write(line)
            lines.append(line.rstrip("\n"))
        status = process.wait()
    except OSError as error:
        print(f"own check {args.name}: FAIL, cannot run {command[0]} or keep its log: {error.strerror}")
        return 1
    finally:
        if log:
            log.close()

    verdict, notes = judge(args.name, status, lines, rows, targets)
    report = [f"  {verdict.lower()}: {note}" for note in notes] + [f"own check {args.name}: {verdict}"]
    print("\n".join(report))
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "a") as summary:
            summary.write("\n".join(report[-1:] + report[:-1]) + "\n")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
