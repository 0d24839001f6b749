#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import sys

from open_targets import PENDING, judge

CLASSES = ["clock", "sequential", "combinational", "macro", "leakage"]


def fail(message):
    print(f"POWER TARGET FAIL: {message}")
    sys.exit(1)


def unit_of(instance, cell):
    # Clock buffers are named after the net they drive, gates and flops
    # after their module path, and synthesized logic has no unit.
    name = instance.replace("\\", "")
    if name.startswith(("clkbuf_", "clkload", "clktrunk_", "clktap_")):
        return "clock tree"
    parts = name.split(".")
    if len(parts) < 2:
        return "unnamed logic"
    if parts[0] in ("u_enc", "u_dec") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("mode")
    parser.add_argument("key", help="key of the targets in the open-items list, e.g. eco-power-idle")
    parser.add_argument("--limit", type=float, help="total in mW")
    parser.add_argument("--clock-limit", type=float, help="clock class in mW")
    parser.add_argument("--reference", type=float, help="release 1.3's total in mW")
    parser.add_argument("--clock-reference", type=float, help="release 1.3's clock class in mW")
    parser.add_argument("--rise", type=float, help="room above release 1.3 in mW")
    parser.add_argument("--pending", default=PENDING)
    args = parser.parse_args()
    report_dir, mode = args.report_dir, args.mode

    path = os.path.join(report_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        fail(f"the power check of {path} did not pass")
    figures = report.get("figures", {})
    values = {}
    for name in ["power_mw"] + [f"{c}_power_mw" for c in CLASSES]:
        entry = figures.get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(value)

    print(f"power in mode {mode}: {values['power_mw']:.3f} mW")
    for name in CLASSES:
        print(f"  {name:14s} {values[name + '_power_mw']:7.2f} mW")

    table = os.path.join(report_dir, "power", "instances.tsv")
    units = collections.defaultdict(float)
    try:
        with open(table) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                units[unit_of(row["instance"], row["cell"])] += float(row["total_w"]) * 1000.0
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {table}: {error}")
    print("  largest units, without the fixed SRAM load:")
    for unit, value in sorted(units.items(), key=lambda item: -item[1])[:8]:
        print(f"    {unit:16s} {value:7.2f} mW")

    # The specification's bounds, and no more than the given room above
    # release 1.3. A mode without bounds is measured and stated only.
    bounds = []
    if args.limit is not None:
        bounds.append(("total", values["power_mw"], args.limit))
    if args.clock_limit is not None:
        bounds.append(("clock", values["clock_power_mw"], args.clock_limit))
    if args.rise is not None:
        if args.reference is None or args.clock_reference is None:
            fail("--rise needs --reference and --clock-reference")
        bounds.append(("total-rise", values["power_mw"], args.reference + args.rise))
        bounds.append(("clock-rise", values["clock_power_mw"], args.clock_reference + args.rise))
    if not bounds:
        print(f"POWER TARGET: {args.key} {values['power_mw']:.3f} mW, clock {values['clock_power_mw']:.3f} mW, measured with no bound")

    results = []
    for part, value, bound in bounds:
        met = value <= bound
        print(f"POWER TARGET: {args.key}-{part} {value:.3f} mW, at most {bound:.2f} mW, {'PASS' if met else 'MISSED'}")
        results.append((f"{args.key}-{part}", met))
    sys.exit(judge(f"POWER TARGET {mode}", results, f"{args.key}-", args.pending))


main()
