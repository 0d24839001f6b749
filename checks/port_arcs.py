#!/usr/bin/env python3
"""Print the port arcs of the hand-off Liberty views for a few ports."""
import bisect
import re
import sys

CORNERS = ["slow", "typical", "fast"]

# PORTS
# One input and one output of each interface, with the load the constraints
# give the output (pF).
PORTS = [
    ("west", "pix_in_valid", None),
    ("west", "pix_in_ready", 0.010),
    ("east", "pix_out_line_start", None),
    ("east", "pix_out_valid", 0.010),
    ("north", "fm_rd_data_valid", None),
    ("north", "fm_wr_valid", 0.020),
    ("APB", "apb_psel", None),
    ("APB", "apb_pready", 0.010),
]
CLOCK_SLEW = 0.1
DATA_SLEW = 0.1


def block_after(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block_after(text, match.start())
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = {name: numbers(values) for name, values in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
        found[match.group(1)] = (variables, indices)
    return found


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    weight = (point - low) / (high - low)
    return values[upper - 1] + weight * (values[upper] - values[upper - 1])


def lookup(table_text, template, point_of):
    variables, indices = template
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_text, re.S).group(1))
    # A table may give its own indices in place of the template's
    own = {name: numbers(vals) for name, vals in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", table_text)}
    first = own.get("index_1", indices.get("index_1", [0.0]))
    second = own.get("index_2", indices.get("index_2", [0.0]))
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    across = [interpolate(second, row, point_of(variables.get("variable_2"))) for row in rows]
    return interpolate(first, across, point_of(variables.get("variable_1")))


def arcs(text, tables, port, load):
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(port), text)
    if not match:
        raise SystemExit(f"port-arcs: no pin {port}")
    pin = block_after(text, match.start())

    def point_of(variable):
        if variable in ("related_pin_transition", "input_net_transition"):
            return CLOCK_SLEW
        if variable == "constrained_pin_transition":
            return DATA_SLEW
        if variable == "total_output_net_capacitance":
            return load
        raise SystemExit(f"port-arcs: {port} has a table over {variable}")

    result = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        body = block_after(pin, timing.start())
        kind = re.search(r"timing_type\s*:\s*(\w+)", body).group(1)
        related = re.search(r"related_pin\s*:\s*\"(\w+)\"", body).group(1)
        for table in re.finditer(r"(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)", body):
            value = lookup(block_after(body, table.start()), tables[table.group(2)], point_of)
            key = (related, kind)
            result[key] = max(result.get(key, value), value)
    return result


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: port_arcs.py FINAL_DIR")
    views = {}
    for corner in CORNERS:
        path = f"{sys.argv[1]}/fbc_{corner}.lib"
        text = open(path).read()
        views[corner] = (text, templates(text))
    print(f"port arcs in ns at a clock transition of {CLOCK_SLEW} ns and a data transition of {DATA_SLEW} ns;")
    print("setup and hold are the larger of rise and fall, clock to output the later edge at the load given")
    print(f"{'interface':9} {'port':20} {'arc':22} " + " ".join(f"{corner:>8}" for corner in CORNERS))
    for interface, port, load in PORTS:
        rows = {}
        for corner in CORNERS:
            text, tables = views[corner]
            for (related, kind), value in arcs(text, tables, port, load or 0.0).items():
                name = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}.get(kind, kind)
                rows.setdefault(f"{name} ({related})" if load is None else f"{name} {load * 1000:.0f} fF", {})[corner] = value
        for arc, values in rows.items():
            cells = " ".join(f"{values[c]:8.3f}" if c in values else f"{'-':>8}" for c in CORNERS)
            print(f"{interface:9} {port:20} {arc:22} {cells}")
            interface = ""
            port = ""


if __name__ == "__main__":
    main()
