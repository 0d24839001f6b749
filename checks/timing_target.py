#!/usr/bin/env python3
import json
import os
import re
import sys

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
    if len(sys.argv) != 5:
        fail("usage: timing_target.py SIGNOFF_DIR SETUP_MIN_NS HOLD_MIN_NS PORT_SKEW_MAX_NS")
    report_dir = sys.argv[1]
    try:
        setup_min, hold_min, skew_max = (float(text) for text in sys.argv[2:5])
    except ValueError:
        fail(f"targets {sys.argv[2:5]} are not all numbers")

    path = os.path.join(report_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    name = report.get("name", "?")

    # Each row: label, figure, bound, True where the bound is a minimum
    rows = [
        ("setup slack", figure(report, "setup_slack_ns"), setup_min, True),
        ("hold slack", figure(report, "hold_slack_ns"), hold_min, True),
        (f"clk port skew ({SKEW_ITEM})", item_ns(report, "clocks", SKEW_ITEM), skew_max, False),
    ]
    missed = 0
    for label, value, bound, is_minimum in rows:
        if value is None:
            print(f"TIMING TARGET: {label} has no figure in {path}, FAIL")
            missed += 1
            continue
        ok = value >= bound if is_minimum else value <= bound
        sense = "at least" if is_minimum else "at most"
        print(f"TIMING TARGET: {label} {value:.3f} ns, {sense} {bound:.3f} ns, {'PASS' if ok else 'FAIL'}")
        missed += not ok

    if missed:
        fail(f"{name}, {missed} of {len(rows)} targets missed")
    print(f"TIMING TARGET PASS: {name}")


main()
