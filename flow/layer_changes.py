#!/usr/bin/env python3

import argparse
import sys
from collections import Counter, defaultdict

CUT_NAMES = {
    "L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4",
}


def tech_vias(lef_path):
    """Cut layer of each via that the technology LEF defines."""
    cut_layers = set()
    vias = {}
    layer = via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].startswith("CUT"):
                cut_layers.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                layer = None
            elif words[0] == "LAYER" and via is not None:
                if words[1].rstrip(";") in cut_layers:
                    vias[via] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    return vias


def tokens(path):
    with open(path) as handle:
        for line in handle:
            yield from line.split()


def read_def(path, via_cuts):
    cells = {}
    wiring = defaultdict(Counter)   # (net, layer) -> elements
    pins = {}
    section = None
    stream = tokens(path)
    for word in stream:
        if word == "VIAS" and section is None:
            section = "VIAS"
        elif word == "COMPONENTS" and section is None:
            section = "COMPONENTS"
        elif word in ("NETS", "SPECIALNETS") and section is None:
            section = word
        elif word == "END" and section is not None:
            following = next(stream)
            if following == section:
                section = None
        elif word == "-" and section == "VIAS":
            name = next(stream)
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            if "LAYERS" in statement:
                via_cuts[name] = statement[statement.index("LAYERS") + 2]
            else:
                for index, item in enumerate(statement):
                    if item in ("RECT", "POLYGON") and statement[index - 1] == "+":
                        layer = statement[index + 1]
                        if layer.startswith("via") or layer == "mcon":
                            via_cuts[name] = layer
        elif word == "-" and section == "COMPONENTS":
            statement = [next(stream)]
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            name, master = statement[0], statement[1]
            place = None
            for index, item in enumerate(statement):
                if item in ("PLACED", "FIXED", "COVER"):
                    place = (item, statement[index + 2], statement[index + 3], statement[index + 5])
            cells[name] = (master, place)
        elif word == "-" and section in ("NETS", "SPECIALNETS"):
            statement = []
            for item in stream:
                if item == ";":
                    break
                statement.append(item)
            read_net(statement, section, via_cuts, wiring, pins)
    return cells, wiring, pins


ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_net(statement, section, via_cuts, wiring, pins):
    name = statement[0]
    index = 1
    connections = []
    while index < len(statement) and statement[index] == "(":
        close = statement.index(")", index)
        connections.append(" ".join(statement[index + 1:close]))
        index = close + 1
    if section == "NETS":
        pins[name] = frozenset(connections)
    while index < len(statement):
        if statement[index] == "+" and statement[index + 1] in ROUTE_KEYWORDS:
            index += 2
            path = []
            while index < len(statement) and statement[index] != "+":
                if statement[index] == "NEW":
                    add_path(name, section, path, via_cuts, wiring)
                    path = []
                else:
                    path.append(statement[index])
                index += 1
            add_path(name, section, path, via_cuts, wiring)
        else:
            index += 1


def via_cut(name, via_cuts):
    if name in via_cuts:
        return via_cuts[name]
    for prefix, layer in CUT_NAMES.items():
        if name.startswith(prefix):
            return layer
    return "unknown_via"


def add_path(net, section, path, via_cuts, wiring):
    if not path:
        return
    layer = path[0]
    index = 1
    attributes = []
    while index < len(path) and path[index] != "(":
        if path[index] in ("+", "SHAPE", "MASK", "STYLE", "TAPERRULE") or path[index].isdigit() or path[index] == "TAPER":
            attributes.append(path[index])
            index += 1
        else:
            break
    style = " ".join(attributes)
    last = None
    points = []
    while index < len(path):
        item = path[index]
        if item == "(":
            close = path.index(")", index)
            values = path[index + 1:close]
            x = last[0] if values[0] == "*" else values[0]
            y = last[1] if values[1] == "*" else values[1]
            last = (x, y)
            points.append(last)
            index = close + 1
        elif item == "RECT":
            close = path.index(")", index)
            wiring[(net, layer)][f"rect {last} {' '.join(path[index + 2:close])}"] += 1
            index = close + 1
        elif item == "VIRTUAL":
            close = path.index(")", index + 1)
            values = path[index + 2:close]
            last = (values[0] if values[0] != "*" else last[0], values[1] if values[1] != "*" else last[1])
            index = close + 1
        else:
            wiring[(net, via_cut(item, via_cuts))][f"via {item} {last}"] += 1
            index += 1
    for start, end in zip(points, points[1:]):
        ends = sorted([start, end])
        wiring[(net, layer)][f"wire {section} {style} {ends[0]} {ends[1]}"] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("tech_lef")
    parser.add_argument("--frozen", default="")
    parser.add_argument("--list", type=int, default=20)
    arguments = parser.parse_args()

    via_cuts = tech_vias(arguments.tech_lef)
    start_cells, start_wiring, start_pins = read_def(arguments.start, dict(via_cuts))
    final_cells, final_wiring, final_pins = read_def(arguments.final, dict(via_cuts))
    if not start_cells or not final_cells or not start_pins or not final_pins:
        print("layers: a DEF has no cells or no nets")
        return 1

    # CELLS
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    print(f"layers: cells {len(final_cells)} against {len(start_cells)}: "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:arguments.list]:
            print(f"layers: cell {label} {name}")

    # CONNECTIONS
    reconnected = sorted(net for net in set(start_pins) | set(final_pins)
                         if start_pins.get(net) != final_pins.get(net))
    print(f"layers: {len(reconnected)} nets with other pins")
    for net in reconnected[:arguments.list]:
        gained = sorted(final_pins.get(net, frozenset()) - start_pins.get(net, frozenset()))
        lost = sorted(start_pins.get(net, frozenset()) - final_pins.get(net, frozenset()))
        print(f"layers: net {net} gained {gained} lost {lost}")

    # WIRING
    changed = defaultdict(set)
    for key in set(start_wiring) | set(final_wiring):
        if start_wiring.get(key, Counter()) != final_wiring.get(key, Counter()):
            changed[key[1]].add(key[0])
    rerouted = set().union(*changed.values()) if changed else set()
    print(f"layers: {len(rerouted)} nets rerouted")
    layer_order = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
    for layer in sorted(changed, key=lambda name: layer_order.index(name) if name in layer_order else 99):
        names = sorted(changed[layer])
        shown = " ".join(names[:arguments.list]) + (" ..." if len(names) > arguments.list else "")
        print(f"layers: {layer} changed on {len(names)} nets: {shown}")

    frozen = [layer for layer in arguments.frozen.split(",") if layer]
    faults = len(added) + len(removed) + len(resized) + len(moved)
    for layer in frozen:
        if changed.get(layer):
            print(f"layers: FAIL {layer} is frozen and changed on {len(changed[layer])} nets")
            faults += 1
    if faults:
        print("layers: FAIL")
        return 1
    print(f"layers: PASS, cells unchanged" + (f", {', '.join(frozen)} unchanged" if frozen else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
