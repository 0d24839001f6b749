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
def read_trace(path):
    events = []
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
                events.append((int(fields[2]), fields[0], int(fields[1]), fields[3:]))
            elif fields[0] == "end":
                end = tuple(int(field) for field in fields[1:])
    if names is None:
        raise ValueError(f"{path} has no port list")
    return names, events, end


def same_files(first_path, second_path):
    with open(first_path, "rb") as first, open(second_path, "rb") as second:
        while True:
            first_block = first.read(1 << 20)
            if first_block != second.read(1 << 20):
                return False
            if not first_block:
                return True


def trace_end(path):
    with open(path, "rb") as trace:
        names = trace.readline().split()[0] == b"ports"
        trace.seek(0, 2)
        trace.seek(max(trace.tell() - 200, 0))
        fields = trace.read().decode().splitlines()[-1].split()
    if not names or fields[0] != "end":
        raise ValueError(f"{path} is incomplete (no port list or no end line)")
    return tuple(int(field) for field in fields[1:])


def last_edges(events, end):
    # The end line gives each clock's edge count; a trace without one ends
    # at its own last line.
    if end is not None:
        return {"clk": end[1] - 1, "apb_pclk": end[2] - 1}
    last = {}
    for _, clock, edge, _ in events:
        last[clock] = edge
    return last


def compare(run, reference_path, design_path, limit=4):
    try:
        if same_files(reference_path, design_path):
            end = trace_end(reference_path)
            print(f"{run}: identical, {end[1]} clk and {end[2]} apb_pclk edges to {end[0]} ps")
            return True
        reference_names, reference_events, reference_end = read_trace(reference_path)
        design_names, design_events, design_end = read_trace(design_path)
    except (OSError, ValueError) as error:
        print(f"{run}: {error}")
        return False
    if reference_names != design_names:
        print(f"{run}: port lists differ: {reference_names} against {design_names}")
        return False

    # Both traces are walked edge by edge; a clock with no line at an edge
    # keeps the values of its previous line.
    reference_by_edge = {(clock, edge): (time, values) for time, clock, edge, values in reference_events}
    design_by_edge = {(clock, edge): (time, values) for time, clock, edge, values in design_events}
    reference_last = last_edges(reference_events, reference_end)
    design_last = last_edges(design_events, design_end)
    keys = sorted(set(reference_by_edge) | set(design_by_edge),
                  key=lambda key: ((reference_by_edge.get(key) or design_by_edge.get(key))[0], key))
    reference_now = {}
    design_now = {}
    differences = 0
    for key in keys:
        clock, edge = key
        time = (reference_by_edge.get(key) or design_by_edge.get(key))[0]
        if edge > reference_last.get(clock, -1) or edge > design_last.get(clock, -1):
            label = "reference" if edge > reference_last.get(clock, -1) else "design"
            print(f"{run}: the trace of the {label} ends before {clock} edge {edge} at {time} ps")
            differences += 1
            break
        if key in reference_by_edge:
            reference_now[clock] = reference_by_edge[key]
        if key in design_by_edge:
            design_now[clock] = design_by_edge[key]
        reference_time, reference_values = reference_now[clock]
        design_time, design_values = design_now[clock]
        if key in reference_by_edge and key in design_by_edge and reference_time != design_time:
            print(f"{run}: {clock} edge {edge} at {reference_time} ps in the reference, at {design_time} ps in the design")
            differences += 1
        else:
            for name, old, new in zip(reference_names, reference_values, design_values):
                if old != new:
                    print(f"{run}: {time} ps, {clock} edge {edge}: {name} is {old} in the reference, {new} in the design")
                    differences += 1
                    if differences >= limit:
                        break
        if differences >= limit:
            print(f"{run}: stopped after {limit} differences")
            return False
    for label, end in (("the reference", reference_end), ("the design", design_end)):
        if end is None:
            print(f"{run}: the trace of {label} has no end line, so its simulation stopped early")
            differences += 1
    if reference_end != design_end and None not in (reference_end, design_end):
        print(f"{run}: end (time ps, clk edges, apb_pclk edges) is {reference_end} in the reference, {design_end} in the design")
        differences += 1
    if differences:
        return False
    print(f"{run}: identical, {reference_end[1]} clk and {reference_end[2]} apb_pclk edges to {reference_end[0]} ps")
    return True


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "emit":
        emit(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        sys.exit(0 if compare(sys.argv[2], sys.argv[3], sys.argv[4]) else 1)
    else:
        sys.exit("usage: gating_trace.py emit TOP.sv INSTANCE | compare RUN REFERENCE DESIGN")


if __name__ == "__main__":
    main()
