#!/usr/bin/env python3
"""Stage slew and delay of the clock trunk at ss_100C_1v60, by calculation."""
import os
import re
import sys

LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")

# Layer RC of the platform's setRC.tcl, per um
WIRE = {"met3": (0.157, 0.215e-3), "met4": (0.157, 0.148e-3)}   # ohm, pF


def tables(text, cell, pin_out):
    start = text.index('cell ("sky130_fd_sc_hd__%s")' % cell)
    end = text.find('\n    cell (', start + 10)
    body = text[start:end if end > 0 else len(text)]
    caps = {m.group(1): float(m.group(2)) for m in
            re.finditer(r'pin \("(\w+)"\) \{[^}]*?capacitance : ([0-9.]+)', body)}
    found = {}
    for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        index = re.search(kind + r'\s*\(\s*"', body).start()
        block = body[index:index + 4000]
        slews = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', block).group(1).split(",")]
        loads = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', block).group(1).split(",")]
        rows = re.search(r'values\s*\((.*?)\);', block, re.S).group(1)
        values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', rows)]
        found[kind] = (slews, loads, values)
    return caps, found


def lookup(table, slew, load):
    slews, loads, values = table

    def bracket(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    u = (slew - slews[i]) / (slews[i + 1] - slews[i])
    v = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


def stage(text, cell, slew_in, layer, length, pins):
    caps, found = tables(text, cell, None)
    resistance, capacitance = WIRE[layer]
    wire_c = capacitance * length
    load = wire_c + pins
    delay = max(lookup(found["cell_rise"], slew_in, load), lookup(found["cell_fall"], slew_in, load))
    slew = max(lookup(found["rise_transition"], slew_in, load), lookup(found["fall_transition"], slew_in, load))
    # Elmore delay of the wire, and its share of the slew (ln 9 of the RC)
    wire_r = resistance * length
    elmore = wire_r * (wire_c / 2 + pins) * 1e-3
    slew = (slew ** 2 + (2.2 * elmore) ** 2) ** 0.5
    return load, delay + elmore, slew


def main():
    text = open(LIB).read()
    inverter = 0.0408          # clkinv_16 input
    buffer = 0.0079            # clkbuf_16 input
    delay = 0.0022             # clkbuf_4 input, the delay cell
    gate_clk = 0.0040          # sdlclkp_4 CLK
    stages = [
        ("pin to spine", "clkinv_16", "met4", 392, inverter),
        ("spine to hub", "clkinv_16", "met4", 385, 3 * inverter + 2 * delay),
        ("arm, per pitch", "clkinv_16", "met3", 400, 2 * inverter + 4 * delay),
        ("arm, last junction", "clkinv_16", "met3", 400, inverter + 2 * delay),
        ("rib hub, 6 ribs", "clkinv_16", "met3", 60, 3 * inverter + 3 * delay),
        ("rib, 900 um of wire", "clkinv_16", "met4", 900, 2 * gate_clk),
        ("rib, 400 um of wire", "clkinv_16", "met4", 400, 2 * gate_clk),
        ("column driver", "clkinv_16", "met3", 150, 4 * buffer),
        ("gate to branch root", "sdlclkp_4", "met3", 20, buffer),
        ("delay cell", "clkbuf_4", "met3", 5, inverter),
    ]
    slew = 0.20
    print("%-22s %-10s %-6s %7s %9s %9s %9s" % ("stage", "cell", "layer", "wire um", "load pF", "delay ns", "slew ns"))
    for name, cell, layer, length, pins in stages:
        load, delay, out = stage(text, cell, slew, layer, length, pins)
        print("%-22s %-10s %-6s %7d %9.3f %9.3f %9.3f" % (name, cell, layer, length, load, delay, out))
        if name.startswith("pin") or name.startswith("spine") or name.startswith("arm"):
            slew = out
    return 0


if __name__ == "__main__":
    sys.exit(main())
