#!/usr/bin/env python3
import collections
import csv
import json
import os
import sys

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
    if len(sys.argv) != 5:
        fail("usage: power_target.py REPORT_DIR MODE MAX_MW CLOCK_MAX_MW")
    report_dir, mode = sys.argv[1], sys.argv[2]
    limits = []
    for text in sys.argv[3:5]:
        try:
            limits.append(float(text))
        except ValueError:
            fail(f"target {text!r} is not a number")
    limit, clock_limit = limits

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

    print(f"power in mode {mode}: {values['power_mw']:.2f} mW (target at most {limit:.1f} mW)")
    print(f"power in mode {mode}, clock class: {values['clock_power_mw']:.2f} mW (target at most {clock_limit:.1f} mW)")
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

    misses = []
    if values["power_mw"] > limit:
        misses.append(f"{values['power_mw']:.2f} mW in mode {mode} is over its target of {limit:.1f} mW")
    if values["clock_power_mw"] > clock_limit:
        misses.append(f"the clock class's {values['clock_power_mw']:.2f} mW in mode {mode}"
                      f" is over its target of {clock_limit:.1f} mW")
    if misses:
        fail(", and ".join(misses))
    print(f"POWER TARGET PASS: {mode}")


main()
