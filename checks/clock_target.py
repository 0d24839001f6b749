#!/usr/bin/env python3
import argparse
import re
import sys

from open_targets import PENDING, judge

TARGET_LINE = re.compile(r"CLOCK REPORT TARGET ([a-z-]+): (.*), (PASS|MISSED)$")
DONE_LINE = re.compile(r"CLOCK REPORT DONE \((\w+)\)")


def fail(message):
    print(f"CLOCK TARGET FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="start of the targets' keys in the open-items list, e.g. eco-clock")
    parser.add_argument("logs", nargs="+", help="the clock report's log of each mode")
    parser.add_argument("--pending", default=PENDING)
    args = parser.parse_args()

    results = []
    for log in args.logs:
        try:
            with open(log) as handle:
                lines = [line.rstrip("\n") for line in handle]
        except OSError as error:
            fail(f"cannot read {log}: {error}")
        modes = [found[1] for found in map(DONE_LINE.match, lines) if found]
        if not modes:
            fail(f"{log} has no end line, so the report did not finish")
        mode = modes[0]
        targets = [found for found in map(TARGET_LINE.match, lines) if found]
        names = [found[1] for found in targets]
        wanted = [f"slew-{mode}"] + (["insertion-mean", "insertion-spread"] if mode == "func" else [])
        if sorted(names) != sorted(wanted):
            fail(f"{log} judges {', '.join(names) or 'nothing'} where {', '.join(wanted)} are wanted")
        for found in targets:
            key = f"{args.key}-{found[1]}"
            print(f"CLOCK TARGET: {key} {found[2]}, {found[3]}")
            results.append((key, found[3] == "PASS"))
    sys.exit(judge("CLOCK TARGET", results, f"{args.key}-", args.pending))


main()
