#!/usr/bin/env python3
"""Draw the clk tree of a final DEF over the macro outlines as a PNG.

Usage: clock_map.py DEF PNG

Each net between two cells of the tree is drawn as straight lines from its
driver to each of its loads, coloured by the driver: the trunk, hubs, column
drivers and taps that run in every cycle in red, the gates and their ribs in
green, delay cells in magenta, the builder's cells above the gates in orange
and below them in blue; the gates are white squares. Nets into registers and macro pins are
left out. ImageMagick draws the picture.
"""
import collections
import re
import subprocess
import sys

WIDTH = 1200
OUTPUTS = {"X", "Y", "GCLK"}


def read_def(path):
    units = 1000
    die = None
    cells = {}
    macros = []
    nets = {}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA[^;]*;", text).group(0))]
    die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        cells[name] = (master, x / units, y / units)
        if "sky130_sram_" in master:
            size = (683.1, 416.54) if "32x512" in master else (479.78, 397.5)
            orient = match.group(5)
            if orient in ("E", "W", "FE", "FW"):
                size = (size[1], size[0])
            macros.append((x / units, y / units, size[0], size[1]))
    body = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for block in re.split(r"\n\s*- ", body)[1:]:
        if "+ USE CLOCK" not in block:
            continue
        name = block.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        nets[name] = pins
    return die, cells, macros, nets


def kind(name, master):
    if "sdlclkp" in master or "dlclkp" in master:
        return "gate"
    if name.startswith("clkdelay_"):
        return "delay"
    if name.startswith("clktrunk_") or name.startswith("clktap_"):
        return "trunk"
    if re.search(r"__(clkbuf|clkinv|buf|inv)_", master):
        return "builder"
    return "sink"


def main(def_path, png_path):
    die, cells, macros, nets = read_def(def_path)
    driver_of = {}
    output_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in OUTPUTS:
                driver_of[net] = inst
                output_of[inst] = net
    # Walk from the clk port; below a gate everything is gated.
    gated = {}
    start = [net for net, pins in nets.items() if ("PIN", "clk") in pins]
    if len(start) != 1:
        sys.exit("clock_map: no single net on the clk port")
    queue = collections.deque([(start[0], False)])
    seen = set()
    edges = []
    while queue:
        net, below = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = driver_of.get(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or inst == source:
                continue
            master = cells[inst][0]
            what = kind(inst, master)
            if what == "sink":
                continue
            gated[inst] = below
            if source is not None:
                edges.append((source, inst))
            if inst in output_of:
                queue.append((output_of[inst], below or what == "gate"))
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)

    def point(inst):
        x, y = cells[inst][1], cells[inst][2]
        return (x - die[0]) * scale, height - (y - die[1]) * scale

    colours = {("trunk", False): "#ff3030", ("trunk", True): "#30d040", ("delay", False): "#ff40ff",
               ("delay", True): "#ff40ff", ("builder", False): "#ffa020", ("builder", True): "#4060ff"}
    command = ["convert", "-size", "%dx%d" % (WIDTH, height), "xc:black",
               "-fill", "#303030", "-stroke", "#808080", "-strokewidth", "1", "-draw",
               " ".join("rectangle %.1f,%.1f %.1f,%.1f" % ((x - die[0]) * scale, height - (y - die[1] + h) * scale,
                                                          (x - die[0] + w) * scale, height - (y - die[1]) * scale)
                        for x, y, w, h in macros)]
    groups = collections.defaultdict(list)
    for source, inst in edges:
        what = kind(source, cells[source][0])
        key = ("trunk", True) if what == "gate" else (what, gated[source])
        x0, y0 = point(source)
        x1, y1 = point(inst)
        groups[key].append("line %.1f,%.1f %.1f,%.1f" % (x0, y0, x1, y1))
    command += ["-fill", "none"]
    for key in [("builder", True), ("builder", False), ("delay", True), ("delay", False), ("trunk", True), ("trunk", False)]:
        if groups[key]:
            command += ["-stroke", colours[key], "-strokewidth", "2" if key[0] == "trunk" else "1",
                        "-draw", " ".join(groups[key])]
    gates = [point(inst) for inst in gated if kind(inst, cells[inst][0]) == "gate"]
    command += ["-fill", "white", "-stroke", "white", "-strokewidth", "1", "-draw",
                " ".join("rectangle %.1f,%.1f %.1f,%.1f" % (x - 2.5, y - 2.5, x + 2.5, y + 2.5) for x, y in gates),
                "-colors", "32", png_path]
    subprocess.run(command, check=True)
    counts = collections.Counter((kind(i, cells[i][0]), gated[i]) for i in gated)
    print("clock map: %d tree cells, %d edges; %s" % (len(gated), len(edges),
          ", ".join("%s%s %d" % (k, " gated" if g else "", n) for (k, g), n in sorted(counts.items()))))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
