import fnmatch
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(\[(\d+):0\])?\s*(\w+)\s*,?\s*(//.*)?$")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b")
CLOCKS = ("clk", "apb_pclk")


def read_ports(path):
    ports = []
    with open(path) as source:
        for line in source:
            if line.strip().startswith(");"):
                break
            match = PORT.match(line)
            if match:
                width = int(match.group(3)) + 1 if match.group(3) else 1
                ports.append((match.group(4), width))
            elif DIRECTION.match(line):
                sys.exit(f"gating_trace: {path}: cannot read the port line '{line.strip()}'")
    if not ports:
        sys.exit(f"gating_trace: no ports found in {path}")
    return ports


# TRACE MODULE
# Every port is sampled at each rising edge of either clock, in the active
# region of that edge, so the values are those that the edge's registers load.
# A line is written only where the sample differs from the previous one of the
# same clock, and each line carries the edge's number and time.
def emit(top_path, instance):
    ports = read_ports(top_path)
    names = [name for name, _ in ports]
    total = sum(width for _, width in ports)
    header = " ".join(f"{name}:{width}" for name, width in ports)
    concatenation = ", ".join(f"{instance}.{name}" for name in names)
    formats = " ".join("%h" for _ in names)
    arguments = ", ".join(f"{instance}.{name}" for name in names)
    lines = [
        "`timescale 1ps/1ps",
        "module fbc_port_trace;",
        "",
        "  int          file;",
        f"  logic [{total - 1}:0] sample;",
    ]
    for clock in CLOCKS:
        lines.append(f"  logic [{total - 1}:0] {clock}_last;")
        lines.append(f"  longint      {clock}_edges = 0;")
    lines += [
        "",
        "  initial begin",
        "    string path;",
        '    if (!$value$plusargs("port_trace=%s", path))',
        '      path = "port_trace.txt";',
        '    file = $fopen(path, "w");',
        f'    $fwrite(file, "ports {header}\\n");',
        "  end",
    ]
    for clock in CLOCKS:
        lines += [
            "",
            f"  always @(posedge {instance}.{clock}) begin",
            f"    sample = {{{concatenation}}};",
            f"    if ({clock}_edges == 0 || sample != {clock}_last)",
            f'      $fwrite(file, "{clock} %0d %0d {formats}\\n", {clock}_edges, $time, {arguments});',
            f"    {clock}_last = sample;",
            f"    {clock}_edges = {clock}_edges + 1;",
            "  end",
        ]
    lines += [
        "",
        "  final begin",
        '    $fwrite(file, "end %0d %0d %0d\\n", $time, clk_edges, apb_pclk_edges);',
        "    $fclose(file);",
        "  end",
        "",
        "endmodule",
    ]
    print("\n".join(lines))


# COMPARISON
# Each difference is a record: signal, first time (ps), clock, first edge,
# number of edges, note. Ports are named port:NAME, a clock edge that comes at
# another time timing:CLOCK, and a run that ends elsewhere end.
def read_trace(path):
    events = {clock: [] for clock in CLOCKS}
    names = None
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "ports":
                names = [field.split(":")[0] for field in fields[1:]]
            elif fields[0] in CLOCKS:
                events[fields[0]].append((int(fields[1]), int(fields[2]), fields[3:]))
            elif fields[0] == "end":
                end = tuple(int(field) for field in fields[1:])
    if names is None:
        raise ValueError(f"{path} has no port list")
    if end is None:
        raise ValueError(f"{path} has no end line, so its simulation stopped early")
    return names, events, end


def same_files(first_path, second_path):
    with open(first_path, "rb") as first, open(second_path, "rb") as second:
        while True:
            first_block = first.read(1 << 20)
            if first_block != second.read(1 << 20):
                return False
            if not first_block:
                return True


def compare(run, reference_path, design_path, output):
    records = []
    try:
        if same_files(reference_path, design_path):
            _, _, end = read_trace(reference_path)
            open(output, "w").close()
            print(f"{run}: ports compared to clk edge {end[1]} and apb_pclk edge {end[2]} ({end[0]} ps)")
            return True
        names, reference_events, reference_end = read_trace(reference_path)
        design_names, design_events, design_end = read_trace(design_path)
    except (OSError, ValueError) as error:
        print(f"{run}: {error}")
        return False
    if names != design_names:
        print(f"{run}: port lists differ: {names} against {design_names}")
        return False

    # Both traces are walked edge by edge up to the last edge that both
    # reached. A line stands until the next line of its clock, so a value that
    # differs counts at every edge up to the next line of either side.
    last_edges = {"clk": min(reference_end[1], design_end[1]), "apb_pclk": min(reference_end[2], design_end[2])}
    first = {}
    counts = {}
    for clock in CLOCKS:
        reference_lines = {edge: (time, values) for edge, time, values in reference_events[clock]}
        design_lines = {edge: (time, values) for edge, time, values in design_events[clock]}
        edges = sorted(edge for edge in set(reference_lines) | set(design_lines) if edge < last_edges[clock])
        reference_now = None
        design_now = None
        for position, edge in enumerate(edges):
            following = edges[position + 1] if position + 1 < len(edges) else last_edges[clock]
            reference_now = reference_lines.get(edge, reference_now)
            design_now = design_lines.get(edge, design_now)
            if reference_now is None or design_now is None:
                continue
            time = reference_now[0] if edge in reference_lines else design_now[0]
            if edge in reference_lines and edge in design_lines and reference_lines[edge][0] != design_lines[edge][0]:
                signal = f"timing:{clock}"
                counts[signal] = counts.get(signal, 0) + 1
                first.setdefault(signal, (time, clock, edge, f"{reference_lines[edge][0]} ps in the reference, "
                                                            f"{design_lines[edge][0]} ps in the design"))
            for name, old, new in zip(names, reference_now[1], design_now[1]):
                if old != new:
                    signal = f"port:{name}"
                    counts[signal] = counts.get(signal, 0) + following - edge
                    first.setdefault(signal, (time, clock, edge, f"{old} in the reference, {new} in the design"))
    for signal, (time, clock, edge, note) in sorted(first.items(), key=lambda item: item[1][0]):
        records.append((signal, time, clock, edge, counts[signal], note))
    if reference_end != design_end:
        records.append(("end", min(reference_end[0], design_end[0]), "clk", last_edges["clk"], 0,
                        f"the reference ends at {reference_end[0]} ps after {reference_end[1]} clk and "
                        f"{reference_end[2]} apb_pclk edges, the design at {design_end[0]} ps after {design_end[1]} "
                        f"and {design_end[2]}"))
    with open(output, "w") as target:
        for record in records:
            target.write("\t".join(str(field) for field in record) + "\n")
    print(f"{run}: ports compared to clk edge {last_edges['clk']} and apb_pclk edge {last_edges['apb_pclk']} "
          f"({min(reference_end[0], design_end[0])} ps)")
    return True


# EXPECTED DIFFERENCES
# Each line of the list is a run pattern, a signal pattern and the cause.
def read_expected(path):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                sys.exit(f"gating_trace: {path}:{number}: a line needs a run, a signal and a cause")
            entries.append((number, fields[0], fields[1], fields[2]))
    return entries


def judge(run, expected_path, record_paths, listing_path, shown=12):
    entries = [entry for entry in read_expected(expected_path) if fnmatch.fnmatchcase(run, entry[1])]
    records = []
    for path in record_paths:
        with open(path) as source:
            for line in source:
                signal, time, clock, edge, count, note = line.rstrip("\n").split("\t")
                records.append((signal, int(time), clock, int(edge), count, note))
    records.sort(key=lambda record: (record[1], record[0]))
    unlisted = 0
    used = set()
    lines = []
    missing = []
    for signal, time, clock, edge, count, note in records:
        match = next((entry for entry in entries if fnmatch.fnmatchcase(signal, entry[2])), None)
        if match:
            used.add(match[0])
            cause = match[3]
        else:
            unlisted += 1
            cause = "NOT LISTED"
        edges = f"at least {count[:-1]}" if count.endswith("+") else count
        edges += " edge" if edges.endswith(" 1") or edges == "1" else " edges"
        where = f"first at {time} ps, {clock} edge {edge}, {edges}" if time >= 0 else f"{clock} window from edge {edge}"
        line = f"{run}:   {signal}: {where} ({note}): {cause}"
        lines.append(line)
        if not match:
            missing.append(line)
    with open(listing_path, "w") as target:
        target.write("\n".join(lines) + ("\n" if lines else ""))
    if not records:
        print(f"{run}: identical")
    else:
        # Unlisted differences are shown first.
        print(f"{run}: {len(records)} signals differ, {len(records) - unlisted} listed and {unlisted} not")
        chosen = missing[:shown] + [line for line in lines if line not in missing][:max(shown - len(missing), 0)]
        for line in chosen:
            print(line)
        if len(lines) > len(chosen):
            print(f"{run}:   and {len(lines) - len(chosen)} more, see {listing_path}")
    with open(listing_path + ".used", "w") as target:
        target.write("".join(f"{number}\n" for number in sorted(used)))
    return unlisted == 0


def unused(expected_path, used_paths):
    used = set()
    for path in used_paths:
        with open(path) as source:
            used.update(int(line) for line in source if line.strip())
    stale = [entry for entry in read_expected(expected_path) if entry[0] not in used]
    for number, run, signal, cause in stale:
        print(f"gating-trace: listed difference seen in no run: line {number}, {run} {signal}: {cause}")
    return not stale


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "emit":
        emit(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 6 and sys.argv[1] == "compare":
        sys.exit(0 if compare(*sys.argv[2:6]) else 2)
    elif len(sys.argv) >= 5 and sys.argv[1] == "judge":
        sys.exit(0 if judge(sys.argv[2], sys.argv[3], sys.argv[5:], sys.argv[4]) else 1)
    elif len(sys.argv) >= 3 and sys.argv[1] == "unused":
        sys.exit(0 if unused(sys.argv[2], sys.argv[3:]) else 1)
    else:
        sys.exit("usage: gating_trace.py emit TOP.sv INSTANCE | compare RUN REFERENCE DESIGN OUT.tsv | "
                 "judge RUN EXPECTED LISTING RECORDS... | unused EXPECTED USED...")


if __name__ == "__main__":
    main()
