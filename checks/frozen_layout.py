#!/usr/bin/env python3
import re
import sys


# BLOCK MASTERS
def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master and words[1] == "BLOCK":
                    masters.add(master)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return masters


# DEF SECTIONS
# Each statement of COMPONENTS and SPECIALNETS ends with a semicolon and may
# run over several lines. Statements are kept with their blanks evened out.
def read_def(path, masters):
    macros = {}
    special_nets = {}
    section = None
    statement = []
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                if text.split()[2] in masters:
                    macros[name] = text
            else:
                special_nets[name] = text
    return macros, special_nets


def compare(kind, start, final):
    differences = []
    for name in sorted(set(start) | set(final)):
        if name not in final:
            differences.append(f"{kind} {name} is missing from the final layout")
        elif name not in start:
            differences.append(f"{kind} {name} is new in the final layout")
        elif start[name] != final[name]:
            differences.append(f"{kind} {name} differs: {shorten(start[name], final[name])}")
    return differences


# The first word that differs, with a few words around it
def shorten(first, second):
    first_words = first.split()
    second_words = second.split()
    index = 0
    while index < min(len(first_words), len(second_words)) and first_words[index] == second_words[index]:
        index += 1
    start = max(index - 4, 0)
    return "start '" + " ".join(first_words[start:index + 6]) + "', final '" + " ".join(second_words[start:index + 6]) + "'"


def main():
    if len(sys.argv) < 4:
        print("usage: frozen_layout.py START.def FINAL.def MACRO.lef...", file=sys.stderr)
        return 2
    start_def, final_def = sys.argv[1:3]
    masters = block_masters(sys.argv[3:])
    if not masters:
        print("frozen layout: the LEF files name no block", file=sys.stderr)
        return 2
    start_macros, start_nets = read_def(start_def, masters)
    final_macros, final_nets = read_def(final_def, masters)
    if not start_macros or not start_nets:
        print(f"frozen layout: {start_def} has no macros or no special nets", file=sys.stderr)
        return 2

    differences = compare("macro", start_macros, final_macros) + compare("special net", start_nets, final_nets)
    wires = sum(len(re.findall(r"\b(?:ROUTED|NEW)\b", text)) for text in start_nets.values())
    print(f"frozen layout: {len(start_macros)} macros and {len(start_nets)} special nets ({wires} wire statements) compared")
    for difference in differences:
        print(f"frozen layout: {difference}")
    if differences:
        print(f"FROZEN LAYOUT FAIL: {len(differences)} differences")
        return 1
    print("FROZEN LAYOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
