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
# A unit is the instance path to two levels, and every register of a unit on
# one clock is folded into one hash at each edge of that clock.
def unit_of(register):
    path = register["instance"].split(".") if register["instance"] else []
    return ".".join(path[:2]) if path else "top"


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


def groups(registers):
    grouped = {}
    for register in registers:
        grouped.setdefault((register["clock"], unit_of(register)), []).append(register)
    return [(clock, unit, grouped[(clock, unit)]) for clock in CLOCKS for unit in sorted({u for c, u in grouped if c == clock})]


def bits(registers):
    return sum(register["width"] for register in registers)


# TRACE MODULE
# Sampling is done in the active region of the root clock's rising edge, so a
# value is the one held just before the edge. A gated register is sampled at
# every edge of its root clock, which also catches a change at an edge where
# the reference held. Each hash is chained over the edges and written once a
# window; the second pass dumps every register of one clock over one window.

def emit(common, macros, instance):
    lines = [
        "`timescale 1ps/1ps",
        "module fbc_register_trace;",
        "",
        "  int          file;",
        "  longint      window = 1024;",
        "  string       dump_clock = \"\";",
        "  longint      dump_from = -1;",
        "  longint      dump_to = -1;",
    ]
    units = groups(common)
    for clock in CLOCKS:
        lines.append(f"  longint      {clock}_edges = 0;")
    for index, (clock, unit, registers) in enumerate(units):
        words = (bits(registers) + 63) // 64
        lines.append(f"  logic [63:0] chain_{index} = 64'h0;  // {clock} {unit}")
        lines.append(f"  logic [{64 * words - 1}:0] value_{index};")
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
        "    string path;",
        '    if (!$value$plusargs("register_trace=%s", path))',
        '      path = "register_trace.txt";',
        '    void\'($value$plusargs("register_window=%d", window));',
        '    void\'($value$plusargs("register_dump_clock=%s", dump_clock));',
        '    void\'($value$plusargs("register_dump_from=%d", dump_from));',
        '    void\'($value$plusargs("register_dump_to=%d", dump_to));',
        '    file = $fopen(path, "w");',
    ]
    for clock in CLOCKS:
        names = " ".join(unit for c, unit, _ in units if c == clock)
        lines.append(f'    $fwrite(file, "units {clock} {names}\\n");')
    lines.append("  end")

    for clock in CLOCKS:
        members = [(index, registers) for index, (c, _, registers) in enumerate(units) if c == clock]
        hashes = " ".join("%h" for _ in members)
        chains = ", ".join(f"chain_{index}" for index, _ in members)
        lines += [
            "",
            f"  always @(posedge {instance}.{clock}) begin",
        ]
        for index, registers in members:
            words = (bits(registers) + 63) // 64
            concatenation = ", ".join(f"{instance}.{register['name']}" for register in registers)
            lines += [
                f"    value_{index} = {{{concatenation}}};",
                f"    for (int word = 0; word < {words}; word++)",
                f"      chain_{index} = mix(chain_{index}, value_{index}[64 * word +: 64]);",
            ]
        lines += [
            f"    if ({clock}_edges % window == window - 1)",
            f'      $fwrite(file, "{clock} %0d %0d {hashes}\\n", {clock}_edges, $time, {chains});',
            f'    if (dump_clock == "{clock}" && {clock}_edges >= dump_from && {clock}_edges <= dump_to) begin',
            f'      $fwrite(file, "dump {clock} %0d %0d", {clock}_edges, $time);',
        ]
        for _, registers in members:
            for register in registers:
                lines.append(f'      $fwrite(file, " %h", {instance}.{register["name"]});')
        lines += [
            '      $fwrite(file, "\\n");',
            "    end",
            f"    {clock}_edges = {clock}_edges + 1;",
            "  end",
        ]

    lines += ["", "  final begin"]
    for clock in CLOCKS:
        members = [index for index, (c, _, _) in enumerate(units) if c == clock]
        hashes = " ".join("%h" for _ in members)
        chains = ", ".join(f"chain_{index}" for index in members)
        lines.append(f'    $fwrite(file, "{clock} %0d %0d {hashes}\\n", {clock}_edges - 1, $time, {chains});')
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
        target.write(emit(common, design_macros, instance))
    with open(os.path.splitext(output)[0] + ".json", "w") as target:
        json.dump({"units": [[clock, unit, [register["name"] for register in registers]]
                             for clock, unit, registers in groups(common)]}, target, indent=0)

    print(f"gating-trace: registers compared: {len(common)} ({bits(common)} bits) in {len(groups(common))} units, "
          f"two-state, from zero at time 0")
    for label, own, other, variables in (("reference", reference, design, reference_variables),
                                         ("design", design, reference, design_variables)):
        left = sorted(set(own) - set(other)) + mismatched
        print(f"gating-trace: registers of the {label} left out: {len(left)} ({bits(own[name] for name in left)} bits)")
        for name in left:
            reason = "width or clock differs" if name in mismatched else f"not in the {'design' if label == 'reference' else 'reference'}"
            print(f"gating-trace:   {name} (width {own[name]['width']}), {reason}")
        if variables:
            print(f"gating-trace: block variables of the {label} skipped, not registers: {', '.join(variables)}")


# COMPARISON
def read_windows(path):
    units = {}
    windows = []
    end = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "units":
                units[fields[1]] = fields[2:]
            elif fields[0] in CLOCKS:
                windows.append((fields[0], int(fields[1]), int(fields[2]), fields[3:]))
            elif fields[0] == "end":
                end = tuple(int(field) for field in fields[1:])
    if end is None:
        raise ValueError(f"{path} has no end line, so its simulation stopped early")
    return units, windows, end


def command_compare(arguments):
    run, reference_path, design_path, window = arguments
    window = int(window)
    try:
        reference_units, reference_windows, reference_end = read_windows(reference_path)
        design_units, design_windows, design_end = read_windows(design_path)
    except (OSError, ValueError) as error:
        print(f"{run}: {error}")
        sys.exit(1)
    if reference_units != design_units:
        print(f"{run}: the unit lists differ")
        sys.exit(1)
    first = {}
    for reference, design in zip(reference_windows, design_windows):
        clock, edge, time, reference_hashes = reference
        if design[:2] != (clock, edge):
            print(f"{run}: the traces part at {clock} edge {edge}")
            sys.exit(1)
        if clock in first:
            continue
        differing = [unit for unit, old, new in zip(reference_units[clock], reference_hashes, design[3]) if old != new]
        if differing:
            first[clock] = (edge, time, differing)
    if len(reference_windows) != len(design_windows) or reference_end != design_end:
        print(f"{run}: end (time ps, clk edges, apb_pclk edges) is {reference_end} in the reference, {design_end} in the design")
        if not first:
            sys.exit(1)
    if not first:
        print(f"{run}: registers identical at {reference_end[1]} clk and {reference_end[2]} apb_pclk edges")
        return
    for clock, (edge, time, differing) in first.items():
        start = edge - edge % window
        print(f"{run}: {clock} window of edges {start} to {edge} (to {time} ps): "
              f"registers differ in {', '.join(differing)}")
        print(f"dump {clock} {start} {edge}")
    sys.exit(1)


def read_dump(path, clock):
    dumps = []
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if fields and fields[0] == "dump" and fields[1] == clock:
                dumps.append((int(fields[2]), int(fields[3]), fields[4:]))
    return dumps


def command_locate(arguments):
    run, listing, clock, reference_path, design_path = arguments
    limit = 8
    with open(listing) as source:
        units = json.load(source)["units"]
    names = [name for c, _, members in units if c == clock for name in members]
    owner = {name: unit for c, unit, members in units if c == clock for name in members}
    reference = read_dump(reference_path, clock)
    design = read_dump(design_path, clock)
    if not reference or len(reference) != len(design):
        print(f"{run}: the second pass gave {len(reference)} and {len(design)} {clock} edges")
        sys.exit(1)
    reported = 0
    for (edge, time, old_values), (_, _, new_values) in zip(reference, design):
        for name, old, new in zip(names, old_values, new_values):
            if old != new:
                print(f"{run}: {time} ps, {clock} edge {edge}: {owner[name]} register {name} "
                      f"is {old} in the reference, {new} in the design")
                reported += 1
                if reported == limit:
                    print(f"{run}: stopped after {limit} registers")
                    break
        if reported:
            break
    if not reported:
        print(f"{run}: the second pass found no register that differs in the window")
    sys.exit(1)


def main():
    commands = {"list": command_list, "emit": command_emit, "compare": command_compare, "locate": command_locate}
    if len(sys.argv) < 2 or sys.argv[1] not in commands:
        sys.exit("usage: gating_registers.py list TOP KIT OUT.json MODELS... -- FILES... | emit REFERENCE.json DESIGN.json "
                 "INSTANCE OUT.sv | compare RUN REFERENCE DESIGN WINDOW | locate RUN LIST.json CLOCK REFERENCE DESIGN")
    commands[sys.argv[1]](sys.argv[2:])


if __name__ == "__main__":
    main()
