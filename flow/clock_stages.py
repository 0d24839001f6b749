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
    inverter = 0.0384         # clkinv_16 input
    small_inverter = 0.0204   # clkinv_8 input
    buffer = 0.0075           # clkbuf_16 input
    delay = 0.0021            # clkbuf_1 input, the delay cell
    gate_clk = 0.0043         # sdlclkp_4 CLK
    # A junction carries the next arm inverter, the column driver, up to six
    # gates, one hub buffer and the heads of five delay chains.
    junction = 2 * inverter + 6 * gate_clk + buffer + 5 * delay
    stages = [
        ("pin to spine", "clkinv_16", "met4", 392, inverter),
        ("spine to hub", "clkinv_16", "met4", 385, junction),
        ("arm, per pitch", "clkinv_16", "met3", 400, junction),
        ("arm, last junction", "clkinv_16", "met3", 400, inverter + 6 * gate_clk + buffer + 3 * delay),
        ("hub, 12 gates", "clkbuf_16", "met3", 120, 12 * gate_clk),
        ("hub inverter, 12 gates", "clkinv_16", "met3", 120, 12 * gate_clk),
        ("gate to rib inverter", "sdlclkp_4", "met3", 20, small_inverter),
        ("gate to rib buffer", "sdlclkp_4", "met3", 20, buffer),
        ("rib, clkinv_8 stage", "clkinv_8", "met4", 340, inverter),
        ("rib, clkbuf_16 stage", "clkbuf_16", "met4", 400, inverter),
        ("rib, clkinv_16 stage", "clkinv_16", "met4", 400, inverter),
        ("rib end to branch", "clkinv_16", "met4", 400, 3 * buffer),
        ("column driver", "clkinv_16", "met3", 150, 4 * buffer),
        ("delay cell", "clkbuf_1", "met3", 10, delay),
        ("delay cell to rib", "clkbuf_4", "met3", 10, small_inverter),
        ("delay cell to arm", "clkbuf_8", "met3", 10, inverter),
    ]
    slew = 0.20
    print("%-22s %-10s %-6s %7s %9s %9s %9s" % ("stage", "cell", "layer", "wire um", "load pF", "delay ns", "slew ns"))
    for name, cell, layer, length, pins in stages:
        load, delay_ns, out = stage(text, cell, slew, layer, length, pins)
        print("%-22s %-10s %-6s %7d %9.3f %9.3f %9.3f" % (name, cell, layer, length, load, delay_ns, out))
        if name.startswith("pin") or name.startswith("spine") or name.startswith("arm"):
            slew = out
    return 0


if __name__ == "__main__":
    sys.exit(main())
