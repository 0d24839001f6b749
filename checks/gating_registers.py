import json
import os
import re
import subprocess
import sys

CLOCKS = ("clk", "apb_pclk")
FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre")
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr")
GATE = "fbc_clock_gate"
NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$")


# REGISTER LIST
# Each revision is elaborated flat with the clock gate and the SRAM macros as
# black boxes, so the macro models' own registers are never listed. A register
# is named by the variable or element that its flop drives, and its clock is
# followed back through the clock gates to a port.
def elaborate(top, kit, models, files, work):
    netlist = os.path.join(work, "elaborated.json")
    script = "; ".join([
        f"read_verilog -lib -DFUNCTIONAL -DUNIT_DELAY= {kit}",
        "read_verilog -lib " + " ".join(models),
        f"read_slang --top {top} --ignore-assertions --blackboxed-module {GATE} " + " ".join(files),
        "proc",
        "flatten",
        "setattr -set keep 1 t:$*dff* t:$*dlatch*",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(work, "elaborated.log")
    with open(log, "w") as output:
        status = subprocess.call(["yosys", "-q", "-l", log, "-p", script], stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        sys.exit(f"gating_registers: elaboration failed, see {log}")
    with open(netlist) as source:
        return json.load(source)["modules"][top]


def clock_of(bit, drivers, ports):
    for _ in range(8):
        if bit in ports:
            return ports[bit]
        cell = drivers.get(bit)
        if cell is None or cell["type"] != GATE:
            return None
        bit = cell["connections"]["clk"][0]
    return None


def list_registers(module):
    ports = {}
    for name, port in module["ports"].items():
        if len(port["bits"]) == 1 and port["direction"] == "input":
            ports[port["bits"][0]] = name
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell
    scopes = set()
    for name, net in module["netnames"].items():
        words = net["attributes"].get("hdlname", name).split()
        for depth in range(1, len(words)):
            scopes.add(".".join(words[:depth]))

    registers = []
    variables = []
    macros = []
    problems = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$") and kind != GATE:
            macros.append(".".join(cell["attributes"].get("hdlname", cell_name).split()))
        if kind in LATCHES:
            problems.append(f"latch {cell_name}")
            continue
        if kind not in FLOPS:
            continue
        name = cell_name.removeprefix("$driver$")
        if name != cell_name and "$" in name:
            variables.append(name)
            continue
        if name == cell_name or not NAME.match(name):
            problems.append(f"flop {cell_name} has no usable variable name")
            continue
        if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
            problems.append(f"{name} is clocked on the falling edge")
            continue
        clock = clock_of(cell["connections"]["CLK"][0], drivers, ports)
        if clock not in CLOCKS:
            problems.append(f"{name} has a clock that does not come from {' or '.join(CLOCKS)}")
            continue
        words = name.split(".")
        prefixes = [".".join(words[:depth]) for depth in range(len(words) - 1, 0, -1)]
        instance = next((prefix for prefix in prefixes if prefix in scopes), "")
        registers.append({"name": name, "width": len(cell["connections"]["Q"]), "clock": clock, "instance": instance})

    for memory_name, memory in module.get("memories", {}).items():
        writes = [cell for cell in module["cells"].values()
                  if cell["type"].startswith("$memwr") and cell["parameters"].get("MEMID") == "\\" + memory_name]
        clocks = {clock_of(cell["connections"]["CLK"][0], drivers, ports) for cell in writes}
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            problems.append(f"memory {memory_name} is not written on exactly one of {' or '.join(CLOCKS)}")
            continue
        clock = clocks.pop()
        instance = memory["attributes"].get("hdlname", memory_name).split()[:-1]
        first = memory.get("start_offset", 0)
        for index in range(first, first + memory["size"]):
            registers.append({"name": f"{memory_name}[{index}]", "width": memory["width"],
                              "clock": clock, "instance": ".".join(instance)})
    return sorted(registers, key=lambda register: register["name"]), sorted(variables), sorted(macros), problems


def command_list(arguments):
    top, kit, output = arguments[:3]
    if "--" not in arguments[3:]:
        sys.exit("gating_registers: list needs the SRAM models, then --, then the RTL files")
    split = arguments.index("--", 3)
    models = arguments[3:split]
    files = arguments[split + 1:]
    work = os.path.dirname(os.path.abspath(output))
    registers, variables, macros, problems = list_registers(elaborate(top, kit, models, files, work))
    for problem in problems:
        print(f"gating_registers: {problem}")
    if problems or not registers:
        sys.exit(1)
    with open(output, "w") as target:
        json.dump({"registers": registers, "block_variables": variables, "macros": macros}, target, indent=0)


# COMMON REGISTERS
def read_list(path):
    with open(path) as source:
        listing = json.load(source)
    return {register["name"]: register for register in listing["registers"]}, listing["block_variables"], listing["macros"]


def common_registers(reference, design):
    common = []
    mismatched = []
    for name in sorted(set(reference) & set(design)):
        if (reference[name]["width"], reference[name]["clock"]) != (design[name]["width"], design[name]["clock"]):
            mismatched.append(name)
        else:
            common.append(reference[name])
    return common, mismatched


def by_clock(registers):
    return {clock: [register for register in registers if register["clock"] == clock] for clock in CLOCKS}


def bits(registers):
    return sum(register["width"] for register in registers)


# TRACE MODULE
# Sampling is done in the active region of the root clock's rising edge, so a
# value is the one held just before the edge. A gated register is sampled at
# every edge of its root clock, which also catches a change at an edge where
# the reference held. Every register has its own hash, started afresh in each
# window of edges and written at the window's end, so that every window in
# which a register differs is known. The second pass dumps the registers that
# differ at every edge of the windows that a request file names.
def hash_lines(clock, index, register, instance):
    path = f"{instance}.{register['name']}"
    width = register["width"]
    if width <= 64:
        return [f"    {clock}_hash[{index}] = mix({clock}_hash[{index}], 64'({path}));"]
    lines = []
    for low in range(0, width, 64):
        high = min(low + 63, width - 1)
        lines.append(f"    {clock}_hash[{index}] = mix({clock}_hash[{index}], 64'({path}[{high}:{low}]));")
    return lines


def emit(common, instance):
    registers = by_clock(common)
    lines = [
        "`timescale 1ps/1ps",
        "module fbc_register_trace;",
        "",
        "  int          file;",
        "  longint      window = 1024;",
    ]
    for clock in CLOCKS:
        count = max(len(registers[clock]), 1)
        lines += [
            f"  longint      {clock}_edges = 0;",
            f"  logic [63:0] {clock}_hash [{count}];",
            f"  bit          {clock}_dump_register [{count}];",
            f"  bit          {clock}_dump_window [longint];",
        ]
    # Each step maps the hash one to one for a given word, so a single
    # difference is never cancelled by the words that follow it.
    lines += [
        "",
        "  function automatic logic [63:0] mix(logic [63:0] hash, logic [63:0] word);",
        "    logic [63:0] product;",
        "    product = (hash ^ word) * 64'h9e3779b97f4a7c15;",
        "    return product ^ (product >> 29);",
        "  endfunction",
        "",
        "  initial begin",
        "    string  path;",
        "    string  request;",
        "    string  kind;",
        "    string  clock;",
        "    longint number;",
        "    int     source;",
        '    if (!$value$plusargs("register_trace=%s", path))',
        '      path = "register_trace.txt";',
        '    void\'($value$plusargs("register_window=%d", window));',
        '    if ($value$plusargs("register_dump=%s", request)) begin',
        '      source = $fopen(request, "r");',
        '      while ($fscanf(source, "%s %s %d", kind, clock, number) == 3) begin',
    ]
    for clock in CLOCKS:
        lines += [
            f'        if (kind == "window" && clock == "{clock}")',
            f"          {clock}_dump_window[number] = 1;",
            f'        if (kind == "register" && clock == "{clock}")',
            f"          {clock}_dump_register[number] = 1;",
        ]
    lines += [
        "      end",
        "      $fclose(source);",
        "    end",
        '    file = $fopen(path, "w");',
    ]
    for clock in CLOCKS:
        lines.append(f'    $fwrite(file, "registers {clock} %0d\\n", {len(registers[clock])});')
    lines.append("  end")

    for clock in CLOCKS:
        members = registers[clock]
        lines += [
            "",
            f"  always @(posedge {instance}.{clock}) begin",
            f"    if ({clock}_edges % window == 0)",
            f"      foreach ({clock}_hash[index])",
            f"        {clock}_hash[index] = 64'h0;",
        ]
        for index, register in enumerate(members):
            lines += hash_lines(clock, index, register, instance)
        lines += [
            f"    if ({clock}_edges % window == window - 1) begin",
            f'      $fwrite(file, "{clock} %0d %0d", {clock}_edges, $time);',
            f"      foreach ({clock}_hash[index])",
            f'        $fwrite(file, " %h", {clock}_hash[index]);',
            '      $fwrite(file, "\\n");',
            "    end",
            f"    if ({clock}_dump_window.exists({clock}_edges / window)) begin",
            f'      $fwrite(file, "dump {clock} %0d %0d", {clock}_edges, $time);',
        ]
        for index, register in enumerate(members):
            lines += [
                f"      if ({clock}_dump_register[{index}])",
                f'        $fwrite(file, " {index}:%h", {instance}.{register["name"]});',
            ]
        lines += [
            '      $fwrite(file, "\\n");',
            "    end",
            f"    {clock}_edges = {clock}_edges + 1;",
            "  end",
        ]

    # The last window is written even when it is not full.
    lines += ["", "  final begin"]
    for clock in CLOCKS:
        lines += [
            f"    if ({clock}_edges % window != 0) begin",
            f'      $fwrite(file, "{clock} %0d %0d", {clock}_edges - 1, $time);',
            f"      foreach ({clock}_hash[index])",
            f'        $fwrite(file, " %h", {clock}_hash[index]);',
            '      $fwrite(file, "\\n");',
            "    end",
        ]
    lines += [
        '    $fwrite(file, "end %0d %0d %0d\\n", $time, clk_edges, apb_pclk_edges);',
        "    $fclose(file);",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def command_emit(arguments):
    reference_path, design_path, instance, output = arguments
    reference, reference_variables, reference_macros = read_list(reference_path)
    design, design_variables, design_macros = read_list(design_path)
    if reference_macros != design_macros:
        sys.exit("gating_registers: the revisions do not have the same SRAM macros")
    common, mismatched = common_registers(reference, design)
    if not common:
        sys.exit("gating_registers: the revisions have no register in common")
    with open(output, "w") as target:
        target.write(emit(common, instance))
    registers = by_clock(common)
    with open(os.path.splitext(output)[0] + ".json", "w") as target:
        json.dump({clock: [register["name"] for register in registers[clock]] for clock in CLOCKS}, target, indent=0)

    print(f"gating-trace: registers compared: {len(common)} ({bits(common)} bits), "
          f"{len(registers['clk'])} on clk and {len(registers['apb_pclk'])} on apb_pclk, two-state, from zero at time 0")
    for label, own, other, variables in (("reference", reference, design, reference_variables),
                                         ("design", design, reference, design_variables)):
        left = sorted(set(own) - set(other)) + mismatched
        print(f"gating-trace: registers of the {label} left out: {len(left)} ({bits(own[name] for name in left)} bits)")
        for name in left:
            reason = "width or clock differs" if name in mismatched else f"not in the {'design' if label == 'reference' else 'reference'}"
            print(f"gating-trace:   {name} (width {own[name]['width']}, {own[name]['clock']}), {reason}")
        if variables:
            print(f"gating-trace: block variables of the {label} skipped, not registers: {', '.join(variables)}")


# FIRST PASS
# The window hashes of both revisions are paired by clock and edge. Where one
# run is longer, only the windows that both have are compared.
def read_windows(path):
    counts = {}
    windows = {}
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "registers":
                counts[fields[1]] = int(fields[2])
            elif fields[0] in CLOCKS:
                windows[(fields[0], int(fields[1]))] = (int(fields[2]), fields[3:])
            elif fields[0] == "end":
                end = tuple(int(field) for field in fields[1:])
    if end is None:
        raise ValueError(f"{path} has no end line, so its simulation stopped early")
    return counts, windows, end


def command_windows(arguments):
    run, listing, reference_path, design_path, window, dump_windows, request_path, output = arguments
    window = int(window)
    dump_windows = int(dump_windows)
    with open(listing) as source:
        names = json.load(source)
    try:
        reference_counts, reference_windows, _ = read_windows(reference_path)
        design_counts, design_windows, _ = read_windows(design_path)
    except (OSError, ValueError) as error:
        print(f"{run}: {error}")
        sys.exit(2)
    for clock in CLOCKS:
        if reference_counts.get(clock) != len(names[clock]) or design_counts.get(clock) != len(names[clock]):
            print(f"{run}: the register traces do not list the {len(names[clock])} {clock} registers")
            sys.exit(2)

    differing = {}
    for key in sorted(set(reference_windows) & set(design_windows)):
        clock, edge = key
        _, reference_hashes = reference_windows[key]
        _, design_hashes = design_windows[key]
        for index, (old, new) in enumerate(zip(reference_hashes, design_hashes)):
            if old != new:
                differing.setdefault((clock, index), []).append(edge // window)
    with open(output, "w") as target:
        json.dump({f"{clock} {index}": windows for (clock, index), windows in differing.items()}, target)
    if not differing:
        return

    # Each register that differs is dumped over its first windows that differ.
    requested = set()
    with open(request_path, "w") as request:
        for (clock, index), windows in sorted(differing.items()):
            request.write(f"register {clock} {index}\n")
            requested.update((clock, number) for number in windows[:dump_windows])
        for clock, number in sorted(requested):
            request.write(f"window {clock} {number}\n")
    sys.exit(1)


# SECOND PASS
def read_dump(path):
    dumps = {}
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if fields and fields[0] == "dump":
                values = dict(field.split(":") for field in fields[4:])
                dumps[(fields[1], int(fields[2]))] = (int(fields[3]), values)
    return dumps


def command_differences(arguments):
    run, listing, windows_path, reference_path, design_path, window, output = arguments
    window = int(window)
    with open(listing) as source:
        names = json.load(source)
    with open(windows_path) as source:
        differing = {tuple(key.split()): windows for key, windows in json.load(source).items()}
    reference = read_dump(reference_path)
    design = read_dump(design_path)
    present = {clock: {edge // window for c, edge in reference if c == clock} for clock in CLOCKS}
    records = []
    for (clock, index), windows in sorted(differing.items(), key=lambda item: (item[0][0], int(item[0][1]))):
        name = names[clock][int(index)]
        dumped = set(windows) & present[clock]
        first = None
        count = 0
        missing = 0
        for edge in sorted(edge for c, edge in reference if c == clock and edge // window in dumped):
            if (clock, edge) not in design:
                missing += 1
                continue
            time, old_values = reference[(clock, edge)]
            new = design[(clock, edge)][1].get(index)
            if old_values.get(index) != new:
                count += 1
                if first is None:
                    first = (edge, time, old_values.get(index), new)
        if first is None:
            note = "hash differs but the dump shows no difference" if not missing else "second pass incomplete"
            records.append((f"{name}", -1, clock, windows[0] * window, 0, note))
            continue
        note = f"{first[2]} in the reference, {first[3]} in the design"
        if len(windows) > len(dumped):
            note += f"; {len(windows)} windows of {window} edges differ, {len(dumped)} dumped"
            count = f"{count}+"
        records.append((name, first[1], clock, first[0], count, note))
    with open(output, "w") as target:
        for record in records:
            target.write("\t".join(str(field) for field in record) + "\n")


def main():
    commands = {"list": command_list, "emit": command_emit, "windows": command_windows,
                "differences": command_differences}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        sys.exit("usage: gating_registers.py list TOP KIT OUT.json MODELS... -- FILES... | emit REFERENCE.json DESIGN.json "
                 "INSTANCE OUT.sv | windows RUN LIST.json REFERENCE DESIGN WINDOW DUMPS REQUEST OUT.json | "
                 "differences RUN LIST.json WINDOWS.json REFERENCE DESIGN WINDOW OUT.tsv")
    commands[sys.argv[1]](sys.argv[2:])


if __name__ == "__main__":
    main()
