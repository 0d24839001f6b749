#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from open_targets import PENDING, judge

SKEW_ITEM = "port_skew/func/ss_100C_1v60/clk"


def fail(message):
    print(f"TIMING TARGET FAIL: {message}")
    sys.exit(1)


def figure(report, name):
    entry = report.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    return float(value) if isinstance(value, (int, float)) else None


def item_ns(report, check, name):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    for item in items:
        if isinstance(item, dict) and item.get("name") == name:
            found = re.match(r"\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\b", str(item.get("text", "")))
            return float(found.group(1)) if found else None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", help="the sign-off's folder, which holds report.json")
    parser.add_argument("setup_min", type=float, help="ns")
    parser.add_argument("hold_min", type=float, help="ns")
    parser.add_argument("skew_max", type=float, help="ns")
    parser.add_argument("key", help="key of the targets in the open-items list, e.g. fix-timing")
    parser.add_argument("--pending", default=PENDING)
    args = parser.parse_args()

    path = os.path.join(args.report_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    name = report.get("name", "?")

    # Each row: target, label, figure, bound, True where the bound is a minimum
    rows = [
        ("setup", "setup slack", figure(report, "setup_slack_ns"), args.setup_min, True),
        ("hold", "hold slack", figure(report, "hold_slack_ns"), args.hold_min, True),
        ("port-skew", f"clk port skew ({SKEW_ITEM})", item_ns(report, "clocks", SKEW_ITEM), args.skew_max, False),
    ]
    missing = [label for _, label, value, _, _ in rows if value is None]
    if missing:
        fail(f"{path} has no figure for {', '.join(missing)}")

    results = []
    for target, label, value, bound, is_minimum in rows:
        met = value >= bound if is_minimum else value <= bound
        sense = "at least" if is_minimum else "at most"
        print(f"TIMING TARGET: {args.key}-{target} {label} {value:.3f} ns, {sense} {bound:.3f} ns, {'PASS' if met else 'MISSED'}")
        results.append((f"{args.key}-{target}", met))
    sys.exit(judge(f"TIMING TARGET {name}", results, f"{args.key}-", args.pending))


main()
