#!/usr/bin/env python3
"""Scan shift test of a gate netlist against its scan chain description"""

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

CELL_SUFFIX = re.compile(r"^(?P<base>.+_ASAP7_75t)_(?P<vt>R|L|SL)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", re.M | re.S)
PRIMITIVE = re.compile(r"^\s*primitive\s+([A-Za-z_]\w*)", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?"
                         r"(\[[^\]]+\])?\s*([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                      re.M | re.S)
INSTANCE_START = re.compile(r"^([ \t]*)([A-Za-z_]\w*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1", "tri", "logic", "parameter", "localparam", "always", "initial"}


def fail(message):
    print(f"scan: {message}")
    print("SCAN FAIL")
    sys.exit(1)


# Read the scan chains of a DEF SCANCHAINS section
def read_scandef(path):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    tokens = re.findall(r"\(|\)|;|[^\s();]+", text)
    divider = "/"
    for k, token in enumerate(tokens):
        if token == "DIVIDERCHAR":
            divider = tokens[k + 1].strip('"')
    if "SCANCHAINS" not in tokens:
        fail(f"{path} has no SCANCHAINS section")
    position = tokens.index("SCANCHAINS") + 1
    declared = int(tokens[position])
    position += 2
    chains = []

    def element_list(k):
        elements = []
        while tokens[k] not in ("+", ";"):
            element = {"name": unescape(tokens[k]), "in": None, "out": None, "bits": 1}
            k += 1
            while tokens[k] == "(":
                key, value = tokens[k + 1], tokens[k + 2]
                if tokens[k + 3] != ")":
                    fail(f"unexpected {tokens[k + 3]} after {key} {value} in {path}")
                if key == "IN":
                    element["in"] = value
                elif key == "OUT":
                    element["out"] = value
                elif key == "BITS":
                    element["bits"] = int(value)
                k += 4
            elements.append(element)
        return elements, k

    while tokens[position] == "-":
        chain = {"name": tokens[position + 1], "start": None, "stop": None, "elements": [],
                 "common_in": None, "common_out": None}
        position += 2
        while tokens[position] != ";":
            if tokens[position] != "+":
                fail(f"unexpected {tokens[position]} in chain {chain['name']} of {path}")
            keyword = tokens[position + 1]
            position += 2
            if keyword in ("START", "STOP"):
                if tokens[position] != "PIN":
                    fail(f"chain {chain['name']} starts or stops on an instance, not on a pin")
                chain[keyword.lower()] = unescape(tokens[position + 1])
                position += 2
            elif keyword in ("FLOATING", "ORDERED"):
                elements, position = element_list(position)
                chain["elements"] += elements
            elif keyword == "COMMONSCANPINS":
                while tokens[position] == "(":
                    chain["common_" + tokens[position + 1].lower()] = tokens[position + 2]
                    position += 4
            elif keyword == "PARTITION":
                position += 1
                if tokens[position] == "MAXBITS":
                    position += 2
            else:
                fail(f"unknown keyword {keyword} in chain {chain['name']}")
        position += 1
        if chain["start"] is None or chain["stop"] is None:
            fail(f"chain {chain['name']} lacks START or STOP")
        chains.append(chain)
    if len(chains) != declared:
        fail(f"{path} declares {declared} chains and lists {len(chains)}")
    return chains, divider


def unescape(name):
    return name.replace("\\", "")


# Read module ports and instances of a Verilog netlist or model file
def read_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1)
        end = text.find("endmodule", match.end())
        body = text[match.end():end]
        ports = {}
        for declaration in DECLARATION.finditer(body):
            direction, width = declaration.group(1), declaration.group(2) or ""
            for port in declaration.group(3).split(","):
                ports[port.strip()] = (direction, width.replace(" ", ""))
        order = [port.strip() for port in match.group(2).split(",") if port.strip()]
        instances = {}
        for instance in INSTANCE.finditer(body):
            kind, instance_name = instance.group(1), instance.group(2)
            if kind not in KEYWORDS:
                instances[unescape(instance_name).strip()] = kind
        modules[name] = {"order": order, "ports": ports, "instances": instances}
    primitives = set(PRIMITIVE.findall(text))
    return modules, primitives


def find_cell(modules, top, name, divider):
    instances = modules[top]["instances"]
    if name in instances:
        return instances[name]
    parts = name.split(divider)
    module = top
    for part in parts:
        kind = modules.get(module, {"instances": {}})["instances"].get(part)
        if kind is None:
            return None
        module = kind
    return module


# Write modules for the L and SL cells that the kit models only as R
def write_aliases(path, used, models):
    lines = ["// Generated by tests/scan/scan_shift.py", "`timescale 1ns/1ps"]
    missing = []
    aliased = set()
    for cell in sorted(used):
        if cell in models:
            continue
        match = CELL_SUFFIX.match(cell)
        regular = f"{match.group('base')}_R" if match else None
        if regular not in models:
            missing.append(cell)
            continue
        order = models[regular]["order"]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {models[regular]['ports'][port][0]} {port};")
        connections = ", ".join(f".{port}({port})" for port in order)
        lines.append(f"  {regular} model ({connections});")
        lines.append("endmodule")
        aliased.add(cell)
    path.write_text("\n".join(lines) + "\n")
    return missing, aliased


# Delay the outputs of flops and latches by one step, so that the zero-delay clock buffers and
# clock gates of the netlist never let a flop see its neighbour's new value on the same edge
def write_delayed_cells(path, sequential, models, delay):
    lines = ["// Generated by tests/scan/scan_shift.py", "`timescale 1ns/1ps"]
    for cell in sorted(sequential):
        model = models[cell]
        order = model["order"]
        lines.append(f"module delayed_{cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {model['ports'][port][0]} {port};")
        outputs = [port for port in order if model["ports"][port][0] == "output"]
        for port in outputs:
            lines.append(f"  wire undelayed_{port};")
        connections = ", ".join(f".{port}({'undelayed_' + port if port in outputs else port})"
                                for port in order)
        lines.append(f"  {cell} model ({connections});")
        for port in outputs:
            lines.append(f"  assign #{delay} {port} = undelayed_{port};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def delay_netlist(netlist, sequential):
    def rename(match):
        if match.group(2) in sequential:
            return f"{match.group(1)}delayed_{match.group(2)}{match.group(3)}"
        return match.group(0)

    return INSTANCE_START.sub(rename, netlist.read_text())


def count_chain(chain, modules, top, divider, models, blocks):
    length = 0
    inversions = 0
    listed = set()
    for element in chain["elements"]:
        if element["name"] in listed:
            fail(f"element {element['name']} is listed twice")
        listed.add(element["name"])
        cell = find_cell(modules, top, element["name"], divider)
        if cell is None:
            fail(f"chain {chain['name']} element {element['name']} not found in the netlist")

        # A hardened block adds the chain between the two pins it is entered and left by
        if cell in blocks:
            stop, block_length, block_inversions = blocks[cell]["chains"].get(
                element["in"], (None, 0, 0))
            if stop != element["out"]:
                fail(f"{element['name']} ({cell}) has no chain from {element['in']} to {element['out']}")
            length += block_length
            inversions += block_inversions
            continue

        model = models.get(cell) or models.get(CELL_SUFFIX.sub(r"\g<base>_R", cell))
        if model is None:
            fail(f"no model of {cell}, the cell of {element['name']}")
        outputs = [port for port, (direction, _) in model["ports"].items() if direction == "output"]
        output = element["out"] or chain["common_out"] or outputs[0]
        if output not in outputs:
            fail(f"{element['name']} ({cell}) has no output {output}")
        if "SI" in model["ports"]:
            length += element["bits"]
        elif not re.match(r"D[HL]Lx", cell):
            fail(f"{element['name']} ({cell}) is neither a scan flop nor a lockup latch")
        if output.endswith("N"):
            inversions += 1
    return length, inversions


def write_bench(path, top, chains, patterns, total, args):
    lines = ["// Generated by tests/scan/scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", ""]
    for port in top["order"]:
        direction, width = top["ports"][port]
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {port};")
    connections = ", ".join(f".{port}({port})" for port in top["order"])
    lines += ["", f"  {args.top} dut ({connections});", ""]
    for index, chain in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  reg [{total - 1}:0] pattern{index} = {total}'b{bits};")
        lines.append(f"  reg [{total - 1}:0] seen{index};")
    half = args.period / 2.0
    lines += ["", "  integer cycle;", "", "  initial begin"]
    for port in top["order"]:
        if top["ports"][port][0] == "input":
            value = "1'b1" if port in (args.test_mode, args.scan_enable) else "0"
            lines.append(f"    {port} = {value};")
    lines += [f"    #{half};",
              f"    $display(\"scan: shifting {total} cycles with {args.test_mode} and "
              f"{args.scan_enable} at 1\");",
              f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
              f"      #{half / 2.0};"]

    # Sample every chain in the low phase, when the exit lockup latches are open, then drive
    for index, chain in enumerate(chains):
        lines.append(f"      seen{index}[cycle] = {chain['stop']};")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain['start']} = pattern{index}[cycle];")
    lines += [f"      #{half / 2.0} {args.clock} = 1'b1;",
              f"      #{half} {args.clock} = 1'b0;",
              "      if (cycle % 500 == 499) begin",
              "        $display(\"scan: %0d cycles shifted\", cycle + 1);",
              "        $fflush;",
              "      end",
              "    end"]
    for index in range(len(chains)):
        lines.append(f"    $display(\"stream {index} %b\", seen{index});")
    lines += ["    $finish;", "  end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


# Find the delay and polarity that the observed stream does fit
def diagnose(seen, pattern, length_limit, bits):
    for delay in range(length_limit + 1):
        window = range(delay, min(delay + bits, len(seen)))
        if len(window) < 16:
            break
        for invert in (0, 1):
            if all(seen[s] == str(pattern[s - delay] ^ invert) for s in window):
                return f"output fits length {delay}, {'inverted' if invert else 'not inverted'}"
    values = set(seen[length_limit:])
    if len(values) == 1:
        return f"output stays at {values.pop()}"
    return "output fits no length up to the longest chain"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--scandef", required=True, type=pathlib.Path)
    parser.add_argument("--top", help="top module, by default the scandef's design")
    parser.add_argument("--models", nargs="*", default=[], type=pathlib.Path,
                        help="cell and macro models")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST:SCANDEF",
                        help="hardened block whose chains stand as single elements")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--bits", type=int, default=64, help="pattern bits checked per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock-to-output", type=float, default=0.01,
                        help="delay added at flop and latch outputs in ns, 0 for none")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build threads")
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    tools = (args.iverilog, args.vvp) if args.simulator == "icarus" else (args.verilator,)
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in [args.netlist, args.scandef] + args.models:
        if not path.is_file():
            fail(f"{path} not found")

    # Read the chains and the netlist
    chains, divider = read_scandef(args.scandef)
    if args.top is None:
        design = re.search(r"\bDESIGN\s+(\S+)\s*;", args.scandef.read_text())
        if design is None:
            fail("no --top given and the scandef names no DESIGN")
        args.top = design.group(1)
    modules, _ = read_modules(args.netlist)
    if args.top not in modules:
        fail(f"module {args.top} not found in {args.netlist}")
    top = modules[args.top]
    for port in [args.clock, args.test_mode, args.scan_enable] + \
            [re.sub(r"\[\d+\]$", "", chain[end]) for chain in chains for end in ("start", "stop")]:
        if port not in top["ports"]:
            fail(f"{args.top} has no port {port}")
    print(f"scan: {args.netlist.name}, {len(top['instances'])} instances in {args.top}, "
          f"{len(chains)} chains in {args.scandef.name}")

    models = {}
    primitives = set()
    for path in args.models:
        found, found_primitives = read_modules(path)
        models.update(found)
        primitives |= found_primitives
    models.update({name: module for name, module in modules.items() if name != args.top})

    # Read the hardened blocks with their own chains
    blocks = {}
    for spec in args.block:
        match = re.fullmatch(r"(\w+)=([^:]+):(.+)", spec)
        if match is None:
            fail(f"--block {spec} is not MODULE=NETLIST:SCANDEF")
        name, block_netlist, block_scandef = match.group(1), pathlib.Path(match.group(2)), \
            pathlib.Path(match.group(3))
        for path in (block_netlist, block_scandef):
            if not path.is_file():
                fail(f"{path} not found")
        block_modules, _ = read_modules(block_netlist)
        if name not in block_modules:
            fail(f"module {name} not found in {block_netlist}")
        block_chains, block_divider = read_scandef(block_scandef)
        blocks[name] = {"netlist": block_netlist, "modules": block_modules, "chains": {}}
        for chain in block_chains:
            length, inversions = count_chain(chain, block_modules, name, block_divider, models, {})
            blocks[name]["chains"][chain["start"]] = (chain["stop"], length, inversions)
        models.update(block_modules)
        print(f"scan: block {name} with {len(block_chains)} chains from {block_scandef.name}")

    # Count the flops and the inverting outputs along every chain
    for chain in chains:
        chain["length"], chain["inversions"] = count_chain(chain, modules, args.top, divider, models,
                                                           blocks)
        chain["invert"] = chain["inversions"] % 2

    # Model the cells that the kit has only as R
    args.out.mkdir(parents=True, exist_ok=True)
    used = set()
    for module in list(modules.values()) + [module for block in blocks.values()
                                            for module in block["modules"].values()]:
        used |= set(module["instances"].values())
    used -= set(modules)
    for block in blocks.values():
        used -= set(block["modules"])
    aliases = args.out / "cell_aliases.v"
    missing, alias_names = write_aliases(aliases, used - primitives, models)
    if missing:
        fail(f"no model of {', '.join(missing[:10])}")

    # Draw one pseudo-random pattern per chain
    longest = max(chain["length"] for chain in chains)
    total = longest + args.bits
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(total)] for _ in chains]
    bench = args.out / "scan_shift_tb.v"
    write_bench(bench, top, chains, patterns, total, args)

    # Build and run the simulation
    # Verilator is two-state, so it starts the flops at random values instead of X
    netlists = [args.netlist] + [block["netlist"] for block in blocks.values()]
    extra = []
    if args.clock_to_output > 0:
        sequential = {cell for cell in used
                      if re.match(r"(SDF|DFF|DHL|DLL)", cell) and (cell in models or
                                                               cell in alias_names)}
        every_model = dict(models)
        every_model.update({cell: models[CELL_SUFFIX.sub(r"\g<base>_R", cell)]
                            for cell in alias_names})
        write_delayed_cells(args.out / "delayed_cells.v", sequential, every_model,
                            args.clock_to_output)
        extra.append(args.out / "delayed_cells.v")
        delayed = []
        for index, path in enumerate(netlists):
            copy = args.out / f"{path.stem}_delayed{index}.v"
            copy.write_text(delay_netlist(path, sequential))
            delayed.append(copy)
        netlists = delayed
        print(f"scan: {args.clock_to_output} ns added at the outputs of {len(sequential)} "
              f"flop and latch types")
    sources = [str(path) for path in [bench] + netlists + [aliases] + args.models + extra]
    if args.simulator == "icarus":
        simulation = args.out / "scan_shift.vvp"
        command = [args.iverilog, "-g2012", "-o", str(simulation), "-s", "scan_shift_tb"] + sources
        run = [args.vvp, "-n", str(simulation)]
    else:
        build = args.out / "obj_dir"
        command = [args.verilator, "--binary", "--timing", "--x-initial", "unique", "-Wno-fatal",
                   "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-j", str(args.jobs),
                   "--top-module", "scan_shift_tb", "-Mdir", str(build)] + sources
        run = [str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2",
               f"+verilator+seed+{args.seed}"]
    print(f"scan: building with {args.simulator} from {len(sources)} files", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (args.out / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if "error" in line.lower() or "assert" in line.lower()]
        print("\n".join(errors[:20]))
        fail(f"{command[0]} ended with status {result.returncode}")
    print(f"scan: running {total} shift cycles", flush=True)
    streams = {}
    with open(args.out / "run.log", "w") as log:
        process = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("stream "):
                _, index, bits = line.split()
                streams[int(index)] = bits[::-1]
            elif line.startswith("scan:"):
                print(line, end="", flush=True)
        process.wait()
    if process.returncode != 0 or len(streams) != len(chains):
        fail(f"{run[0]} ended with status {process.returncode} and {len(streams)} of "
             f"{len(chains)} streams")

    # Compare every chain's output with its pattern delayed by the chain's length
    passed = 0
    for index, chain in enumerate(chains):
        seen = streams[index]
        length = chain["length"]
        wrong = [s for s in range(length, length + args.bits)
                 if seen[s] != str(patterns[index][s - length] ^ chain["invert"])]
        detail = (f"{chain['name']}, {chain['start']} to {chain['stop']}, "
                  f"{chain['inversions']} inverting, expected {'inverted' if chain['invert'] else 'not inverted'}")
        if wrong:
            print(f"chain {index} length {length} FAIL ({detail}; {len(wrong)} of {args.bits} bits wrong, "
                  f"{diagnose(seen, patterns[index], longest, args.bits)})")
        else:
            passed += 1
            print(f"chain {index} length {length} PASS ({detail})")
    print(f"scan: {passed} of {len(chains)} chains pass")
    print("SCAN PASS" if passed == len(chains) else "SCAN FAIL")
    sys.exit(0 if passed == len(chains) else 1)


if __name__ == "__main__":
    main()
