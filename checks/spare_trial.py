#!/usr/bin/env python3
"""Spare-cell trial of a step-sized change.

Takes the cells that the step ECO added to the routed base (the ECO's final
DEF against its start DEF), rewrites each one as spare cells by the table
below, and gives each spare cell it needs a free spare of that kind in the
start layout, within the reach of the specification's Spare cells section,
by a maximum matching that tries the nearest spares first. It answers
whether the spare mix and its reach hold a change of that size; it builds
nothing, routes nothing and times nothing.

usage: spare_trial.py START.def ECO.def CELLS.lef CELLS.lib [--radius UM]

Exit 0 when every cell of the change, its repair buffers and antenna diodes
included, finds its spares within the radius, 1 when some do not, 2 when an
input cannot be read or a cell has no entry in the table.
"""
import argparse
import collections
import re
import sys

# Each added cell as spare cells of the group mix (flow/spare_check.tcl):
# its kind (the master without its drive), the spare kinds it takes, and
# the same function written with those cells, which --liberty checks
# against the library's function of every master met, input by input.
# Buffers of any strength take a spare buffer, a scan flop with reset the
# spare flop and an antenna diode a spare diode.
MAP = {
    'nand2': (['nand2'], 'nand2(A, B)'),
    'nor2': (['nor2'], 'nor2(A, B)'),
    'nand3': (['nand3'], 'nand3(A, B, C)'),
    'nor3': (['nor3'], 'nor3(A, B, C)'),
    'and2': (['and2'], 'and2(A, B)'),
    'or2': (['or2'], 'or2(A, B)'),
    'xor2': (['xor2'], 'xor2(A, B)'),
    'inv': (['inv'], 'inv(A)'),
    'clkinv': (['inv'], 'inv(A)'),
    'mux2': (['mux2'], 'mux2(A0, A1, S)'),
    'mux2i': (['mux2', 'inv'], 'inv(mux2(A0, A1, S))'),
    'a21o': (['a21o'], 'a21o(A1, A2, B1)'),
    'a21oi': (['a21oi'], 'a21oi(A1, A2, B1)'),
    'o21ai': (['o21ai'], 'o21ai(A1, A2, B1)'),
    'a22oi': (['and2', 'a21oi'], 'a21oi(A1, A2, and2(B1, B2))'),
    'o22ai': (['or2', 'o21ai'], 'o21ai(A1, A2, or2(B1, B2))'),
    'or4': (['nor2', 'nor2', 'nand2'], 'nand2(nor2(A, B), nor2(C, D))'),
    'nor4': (['or2', 'or2', 'nor2'], 'nor2(or2(A, B), or2(C, D))'),
    'o221ai': (['or2', 'or2', 'nand3'], 'nand3(or2(A1, A2), or2(B1, B2), C1)'),
    'a31oi': (['and2', 'a21oi'], 'a21oi(and2(A1, A2), A3, B1)'),
    'a211oi': (['or2', 'a21oi'], 'a21oi(A1, A2, or2(B1, C1))'),
    'o32a': (['nor3', 'nor2', 'nor2'], 'nor2(nor3(A1, A2, A3), nor2(B1, B2))'),
    'o22a': (['or2', 'or2', 'and2'], 'and2(or2(A1, A2), or2(B1, B2))'),
    'o21a': (['or2', 'and2'], 'and2(or2(A1, A2), B1)'),
    'o211a': (['nor2', 'nand2', 'nor2'], 'nor2(nor2(A1, A2), nand2(B1, C1))'),
    'nor4b': (['nor3', 'and2'], 'and2(nor3(A, B, C), D_N)'),
    'nor3b': (['nor2', 'and2'], 'and2(nor2(A, B), C_N)'),
    'and3': (['and2', 'and2'], 'and2(and2(A, B), C)'),
    'a32o': (['nand3', 'nand2', 'nand2'], 'nand2(nand3(A1, A2, A3), nand2(B1, B2))'),
    'a2bb2oi': (['nor2', 'a21oi'], 'a21oi(B1, B2, nor2(A1_N, A2_N))'),
    'o2bb2ai': (['nand2', 'o21ai'], 'o21ai(B1, B2, nand2(A1_N, A2_N))'),
    'o2111ai': (['and2', 'and2', 'o21ai'], 'o21ai(A1, A2, and2(and2(B1, C1), D1))'),
    'a22o': (['nand2', 'nand2', 'nand2'], 'nand2(nand2(A1, A2), nand2(B1, B2))'),
    'a221oi': (['a21o', 'a21oi'], 'a21oi(A1, A2, a21o(B1, B2, C1))'),
    'a21boi': (['inv', 'a21oi'], 'a21oi(A1, A2, inv(B1_N))'),
    'a21bo': (['inv', 'a21o'], 'a21o(A1, A2, inv(B1_N))'),
    'xnor2': (['xor2', 'inv'], 'inv(xor2(A, B))'),
    'and4': (['and2', 'and2', 'and2'], 'and2(and2(A, B), and2(C, D))'),
    'or3': (['or2', 'or2'], 'or2(or2(A, B), C)'),
    'nand4': (['and2', 'and2', 'nand2'], 'nand2(and2(A, B), and2(C, D))'),
    'a32oi': (['nand3', 'nand2', 'and2'], 'and2(nand3(A1, A2, A3), nand2(B1, B2))'),
    'o32ai': (['nor3', 'nor2', 'or2'], 'or2(nor3(A1, A2, A3), nor2(B1, B2))'),
    'maj3': (['nand2', 'o21ai', 'nand2'], 'nand2(nand2(A, B), o21ai(A, B, C))'),
    'nand2b': (['inv', 'nand2'], 'nand2(inv(A_N), B)'),
    'nor2b': (['inv', 'nor2'], 'nor2(A, inv(B_N))'),
    'o21bai': (['inv', 'o21ai'], 'o21ai(A1, A2, inv(B1_N))'),
    'nand3b': (['inv', 'nand3'], 'nand3(inv(A_N), B, C)'),
    'a221o': (['a21o', 'a21o'], 'a21o(A1, A2, a21o(B1, B2, C1))'),
    'or3b': (['inv', 'or2', 'or2'], 'or2(or2(A, B), inv(C_N))'),
    'o31a': (['or2', 'or2', 'and2'], 'and2(or2(or2(A1, A2), A3), B1)'),
    'a2bb2o': (['nor2', 'a21o'], 'a21o(B1, B2, nor2(A1_N, A2_N))'),
    'a2111oi': (['or2', 'or2', 'a21oi'], 'a21oi(A1, A2, or2(or2(B1, C1), D1))'),
    'buf': (['buf'], 'buf(A)'),
    'clkbuf': (['buf'], 'buf(A)'),
    'sdfrtp': (['sdfrtp'], None),
    'diode': (['diode'], None),
}
SPARE_FUNCTIONS = {
    'nand2': lambda a, b: not (a and b),
    'nor2': lambda a, b: not (a or b),
    'nand3': lambda a, b, c: not (a and b and c),
    'nor3': lambda a, b, c: not (a or b or c),
    'and2': lambda a, b: a and b,
    'or2': lambda a, b: a or b,
    'xor2': lambda a, b: a != b,
    'inv': lambda a: not a,
    'buf': lambda a: a,
    'mux2': lambda a0, a1, s: a1 if s else a0,
    'a21o': lambda a1, a2, b1: (a1 and a2) or b1,
    'a21oi': lambda a1, a2, b1: not ((a1 and a2) or b1),
    'o21ai': lambda a1, a2, b1: not ((a1 or a2) and b1),
}
LAYOUT_ONLY = re.compile(r'^(fill|decap|tapvpwrvgnd|fakediode)')
PREFIX = 'sky130_fd_sc_hd__'
CLASSES = {'sdfrtp': 'flop', 'buf': 'buffer', 'clkbuf': 'buffer', 'diode': 'diode'}
SPARE_NAME = re.compile(r'^spare_g(\d+)_([a-z0-9]+)_(\d+)$')


def stem(master):
    if not master.startswith(PREFIX):
        return None
    return re.sub(r'_\d+$', '', master[len(PREFIX):])


def read_def(path):
    """Components by name: (master, x, y) in DEF units, and the units."""
    cells = {}
    units = None
    inside = False
    with open(path) as f:
        for line in f:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside and line.lstrip().startswith('- '):
                m = re.match(r'\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', line)
                if not m:
                    raise SystemExit(f'spare trial: unread component line in {path}: {line.strip()}')
                cells[m.group(1)] = (m.group(2), int(m.group(4)), int(m.group(5)))
    if units is None or not cells:
        raise SystemExit(f'spare trial: no units or no components in {path}')
    return cells, units


def read_sizes(path):
    sizes = {}
    name = None
    with open(path) as f:
        for line in f:
            m = re.match(r'\s*MACRO (\S+)', line)
            if m:
                name = m.group(1)
            m = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if m and name:
                sizes[name] = (float(m.group(1)), float(m.group(2)))
    if not sizes:
        raise SystemExit(f'spare trial: no cell sizes in {path}')
    return sizes


def read_functions(path):
    """The output function of every cell of a Liberty file, by master."""
    functions = {}
    cell = None
    with open(path) as f:
        for line in f:
            m = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if m:
                cell = m.group(1)
                continue
            m = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if m and cell and cell not in functions:
                functions[cell] = m.group(1)
    if not functions:
        raise SystemExit(f'spare trial: no cell functions in {path}')
    return functions


def same_function(liberty, expression):
    """True when the spare cells' expression equals the library's function
    on every input value; raises ValueError on a function it cannot read."""
    if not re.fullmatch(r'[A-Za-z0-9_!&|() ]+', liberty):
        raise ValueError(f'cannot read the function "{liberty}"')
    pins = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', liberty)))
    used = set(re.findall(r'\b([A-Z][A-Za-z0-9_]*)\b', expression))
    if not used <= set(pins):
        raise ValueError(f'pins {sorted(used - set(pins))} are not inputs of "{liberty}"')
    library = re.sub(r'!', ' not ', liberty).replace('&', ' and ').replace('|', ' or ')
    for values in range(2 ** len(pins)):
        env = {pin: bool(values >> k & 1) for k, pin in enumerate(pins)}
        if bool(eval(library, {}, env)) != bool(eval(expression, dict(SPARE_FUNCTIONS), env)):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('eco')
    parser.add_argument('lef')
    parser.add_argument('liberty')
    parser.add_argument('--radius', type=float, default=300.0)
    args = parser.parse_args()

    try:
        start, units = read_def(args.start)
        eco, eco_units = read_def(args.eco)
        sizes = read_sizes(args.lef)
        functions = read_functions(args.liberty)
    except (OSError, SystemExit) as error:
        print(error)
        return 2
    if units != eco_units:
        print('spare trial: the two DEFs have different units')
        return 2

    def centre(entry):
        master, x, y = entry
        if master not in sizes:
            raise KeyError(master)
        w, h = sizes[master]
        return x / units + w / 2, y / units + h / 2

    # SUPPLY: the spares of the start layout, each kind by its name
    supply = []
    for name, entry in start.items():
        m = SPARE_NAME.match(name)
        if not m:
            continue
        kind = stem(entry[0])
        if kind != m.group(2):
            print(f'spare trial: {name} is a {entry[0]}, not its name\'s kind')
            return 2
        supply.append((name, m.group(2), centre(entry)))
    if not supply:
        print('spare trial: the start layout has no spare cells')
        return 2
    for name, _, _ in supply:
        if name not in eco:
            print(f'spare trial: spare {name} is missing in the ECO layout')
            return 2

    # DEMAND: every cell that the ECO added, rewritten as spare kinds
    added = sorted(n for n in eco if n not in start)
    removed = sorted(n for n in start if n not in eco)
    demand = []      # (cell, kind, centre, class)
    checked_masters = set()
    by_master = collections.Counter()
    for name in added:
        master = eco[name][0]
        kind = stem(master)
        if kind is None:
            print(f'spare trial: {name} has a master outside the cell library: {master}')
            return 2
        if LAYOUT_ONLY.match(kind):
            continue
        by_master[kind] += 1
        if kind not in MAP:
            print(f'spare trial: no entry for {master} ({name}) in the table')
            return 2
        cls = CLASSES.get(kind, 'logic')
        checked_masters.add((master, kind))
        for spare_kind in MAP[kind][0]:
            demand.append((name, spare_kind, centre(eco[name]), cls))
    # FUNCTIONS: every master met and every spare master, against the library
    for name, kind, _ in supply:
        if kind in MAP:
            checked_masters.add((start[name][0], kind))
    checked = 0
    for master, kind in sorted(checked_masters):
        expression = MAP[kind][1]
        if expression is None:
            continue
        checked += 1
        if master not in functions:
            print(f'spare trial: {master} has no function in {args.liberty}')
            return 2
        try:
            same = same_function(functions[master], expression)
        except ValueError as error:
            print(f'spare trial: {master}: {error}')
            return 2
        if not same:
            print(f'spare trial: {master} is not {expression}: the table is wrong')
            return 2
    print(f'spare trial: {checked} masters checked against the library function on every input value')
    removed_logic = [n for n in removed if not LAYOUT_ONLY.match(stem(start[n][0]) or '')]

    # ASSIGNMENT: a maximum matching of the demand to the free spares in
    # reach, kind by kind (the classes use disjoint kinds). Demands are
    # taken with the fewest spares in reach first, each trying its spares
    # nearest first, and a demand that finds them all taken moves an
    # earlier one to another spare in its reach where it can (augmenting
    # paths), so a cell goes short only when no assignment within the reach
    # serves every cell of its kind.
    by_kind = collections.defaultdict(list)
    for name, kind, xy in supply:
        by_kind[kind].append((name, xy))

    def in_reach(kind, xy):
        found = []
        for name, (sx, sy) in by_kind[kind]:
            d = ((sx - xy[0]) ** 2 + (sy - xy[1]) ** 2) ** 0.5
            if d <= args.radius:
                found.append((d, name))
        return sorted(found)

    reach = [in_reach(kind, xy) for _, kind, xy, _ in demand]
    holder = {}      # spare name -> demand index
    sys.setrecursionlimit(max(10000, 4 * len(demand) + 100))

    def place(i, seen):
        for d, name in reach[i]:
            if name in seen:
                continue
            seen.add(name)
            if name not in holder or place(holder[name], seen):
                holder[name] = i
                return True
        return False

    for i in sorted(range(len(demand)), key=lambda i: (len(reach[i]), i)):
        place(i, set())
    results = {i: (None, None) for i in range(len(demand))}
    for name, i in holder.items():
        d = next(dist for dist, spare in reach[i] if spare == name)
        results[i] = (name, d)

    # REPORT
    added_cells = [n for n in added if not LAYOUT_ONLY.match(stem(eco[n][0]))]
    print(f'spare trial: {len(added_cells)} cells added by the ECO (fill left out) and {len(removed_logic)} removed, '
          f'{len(supply)} spare cells in the start layout, reach {args.radius:.0f} um')
    print('spare trial: added by master: ' + ', '.join(f'{k} {c}' for k, c in sorted(by_master.items())))
    status = 0
    # Each cell counts to the unit of the nearest flop that the ECO added.
    flops = [(n.rsplit('.', 1)[0], centre(eco[n])) for n in added if stem(eco[n][0]) == 'sdfrtp']
    def unit_of(xy):
        if not flops:
            return 'all'
        return min(flops, key=lambda f: (f[1][0] - xy[0]) ** 2 + (f[1][1] - xy[1]) ** 2)[0]
    for unit in sorted({unit_of(item[2]) for item in demand}):
        items = [i for i, item in enumerate(demand) if item[3] == 'logic' and unit_of(item[2]) == unit]
        dists = [results[i][1] for i in items if results[i][0] is not None]
        short = sum(1 for i in items if results[i][0] is None)
        print(f'spare trial: logic near {unit}: {len({demand[i][0] for i in items})} cells as {len(items)} spare cells'
              + (f', worst {max(dists):.1f} um' if dists else '') + (f', {short} short' if short else ''))
    for cls in ('logic', 'flop', 'buffer', 'diode'):
        items = [i for i, item in enumerate(demand) if item[3] == cls]
        if not items:
            print(f'spare trial: {cls}: no cells added')
            continue
        cells = sorted({demand[i][0] for i in items})
        need = collections.Counter(demand[i][1] for i in items)
        short = collections.Counter(demand[i][1] for i in items if results[i][0] is None)
        dists = [results[i][1] for i in items if results[i][0] is not None]
        line = (f'spare trial: {cls}: {len(cells)} cells as {len(items)} spare cells ('
                + ', '.join(f'{k} {c}' for k, c in sorted(need.items())) + ')')
        if dists:
            line += f', distance mean {sum(dists) / len(dists):.1f} um, worst {max(dists):.1f} um'
        print(line)
        if short:
            print(f'spare trial: {cls}: SHORT within {args.radius:.0f} um: '
                  + ', '.join(f'{k} {c}' for k, c in sorted(short.items())))
            status = 1
        groups = sorted({results[i][0].split('_')[1] for i in items if results[i][0]})
        print(f'spare trial: {cls}: spares from {len(groups)} groups')
    for i, (cell, kind, xy, cls) in enumerate(demand):
        name, d = results[i]
        where = f'{name} at {d:.1f} um' if name else 'none in reach'
        print(f'  {cls:6s} {cell:40s} {kind:7s} ({xy[0]:8.1f}, {xy[1]:8.1f}) -> {where}')
    verdict = 'PASS' if status == 0 else 'FAIL'
    print(f'SPARE TRIAL {verdict}: the change with its repair buffers and diodes '
          + ('fits' if status == 0 else 'does not fit')
          + f' the spares within {args.radius:.0f} um')
    return status


if __name__ == '__main__':
    sys.exit(main())
