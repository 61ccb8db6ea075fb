#!/usr/bin/env python3
"""Scan chains and stimulus for the netlist benches."""

import argparse
import collections
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import sim_cells  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")

# Cells that a chain may pass through, by master name
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP_LATCH = re.compile(r"^D[LH]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\d+(p\d+)?)_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")

# Names that need no escape in a hierarchical reference, and the shift
# cycles at which the scan test compares every cell with the description
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CELL_CHECK_CYCLES = 16

# Ports that the benches drive themselves, and outputs that must never be unknown after reset
CLOCK_PORTS = ("clk", "tck")
CONTROL_INPUTS = re.compile(r"(valid|ready|^rst_n|^trst_n|^scan_en|^test_mode|^mbist_start|^tms|^tdi|^scan_in)$")
CONTROL_OUTPUTS = re.compile(r"(valid|ready|^key_done|^mbist_done|^mbist_fail|^tdo)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        """Bit names of a net, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def drivers(self, library):
        """Map from each bit to what drives it."""
        if self._drivers is not None:
            return self._drivers
        drivers = {}
        for direction, port in self.ports:
            if direction == "input":
                for bit in self.bits(port):
                    drivers[bit] = ("port", port, bit)
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                if library.direction(master, pin) != "output":
                    continue
                width = len(bits)
                for offset, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    drivers[bit] = ("cell", name, pin, width - 1 - offset)
        for target, source in self.assigns:
            for bit, from_bit in zip(target, source):
                drivers[bit] = ("assign", from_bit)
        self._drivers = drivers
        return drivers


class Library:
    """Pin directions of the kit cells, the project's models and the netlist's own modules."""

    def __init__(self, kit, models, modules):
        self.pins = {}
        for source in sorted(pathlib.Path(kit).glob("asap7sc7p5t_*.v")):
            for match in sim_cells.BLOCK.finditer(source.read_text()):
                if match.group(1) != "module":
                    continue
                name = match.group(2)
                directions = dict((port, kind) for kind, port in sim_cells.port_directions(match.group(0)))
                stem = name[: -len("R")] if name.endswith("_ASAP7_75t_R") else None
                for variant in ([stem + suffix for suffix in sim_cells.VT_SUFFIXES] if stem else [name]):
                    self.pins[variant] = directions
        for path in models:
            text = pathlib.Path(path).read_text()
            for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
                self.pins[name] = dict(
                    (port, kind) for kind, port in
                    re.findall(r"(input|output)\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body))
        for module in modules.values():
            self.pins[module.name] = dict((port, kind) for kind, port in module.ports)

    def direction(self, master, pin):
        if master not in self.pins:
            raise NetlistError(f"no model of cell {master}")
        return self.pins[master].get(pin)


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def parse_netlists(paths):
    """Read structural Verilog as written by the router."""
    modules = {}
    for path in paths:
        words = tokens(pathlib.Path(path).read_text())
        position = 0

        def take(expected=None):
            nonlocal position
            word = words[position]
            if expected is not None and word != expected:
                raise NetlistError(f"{path}: expected '{expected}' at '{' '.join(words[position:position + 8])}'")
            position += 1
            return word

        def name_of(word):
            return "\\" + word[1:] if word.startswith("\\") else word

        def expression(module):
            """Bits of a net expression, most significant first."""
            word = take()
            if word == "{":
                bits = []
                while True:
                    bits.extend(expression(module))
                    if take() == "}":
                        return bits
            if word[0].isdigit() or word[0] == "'":
                width_text, _, value = word.partition("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(width_text) if width_text else 32
                bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
                if bits_per_digit is None:
                    text_bits = format(int(digits), f"0{width}b")
                else:
                    text_bits = "".join(
                        format(int(digit, 16), f"0{bits_per_digit}b") if digit not in "xXzZ?" else digit.lower() * bits_per_digit
                        for digit in digits)
                text_bits = text_bits[-width:].rjust(width, "0")
                return ["'" + bit for bit in text_bits]
            net = name_of(word)
            if position < len(words) and words[position] == "[":
                take("[")
                high = int(take())
                if words[position] == ":":
                    take(":")
                    low = int(take())
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{net}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{net}[{high}]"]
            return module.bits(net)

        while position < len(words):
            take("module")
            module = Module(name_of(take()))
            take("(")
            port_order = []
            while words[position] != ")":
                word = take()
                if word != ",":
                    port_order.append(name_of(word))
            take(")")
            take(";")
            directions = {}
            while words[position] != "endmodule":
                word = words[position]
                if word in ("input", "output", "inout", "wire"):
                    take()
                    span = None
                    if words[position] == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        span = (high, low)
                    while True:
                        net = name_of(take())
                        if span is not None:
                            module.ranges[net] = span
                        if word != "wire":
                            directions[net] = word
                        if take() == ";":
                            break
                elif word == "assign":
                    take()
                    target = expression(module)
                    take("=")
                    source = expression(module)
                    take(";")
                    if len(target) != len(source):
                        raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                    module.assigns.append((target, source))
                else:
                    master = take()
                    if words[position] == "#":
                        raise NetlistError(f"{module.name}: parameters on instance of {master}")
                    name = name_of(take())
                    take("(")
                    pins = {}
                    while words[position] != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = expression(module) if words[position] != ")" else []
                        take(")")
                        if words[position] == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances[name] = (master, pins)
            take("endmodule")
            module.ports = [(directions[port], port) for port in port_order]
            modules[module.name] = module
    return modules


class Tracer:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library

    def to_input(self, module, bit, path, visited=None):
        """Follow a bit back to an input port; returns the port bit, the cells passed and the inversions."""
        visited = set() if visited is None else visited
        cells = []
        inversions = 0
        drivers = module.drivers(self.library)
        while True:
            if (module.name, path, bit) in visited:
                raise NetlistError(f"loop at {path}{bit}")
            visited.add((module.name, path, bit))
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"{path}{bit} has no driver")
            if driver[0] == "port":
                return bit, cells, inversions
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("'"):
                    raise NetlistError(f"{path}{bit} is a constant")
                continue
            _, name, pin, index = driver
            master, pins = module.instances[name]
            if master in self.modules:
                child = self.modules[master]
                child_bits = child.bits(pin)
                child_port, child_cells, child_inversions = self.to_input(
                    child, child_bits[len(child_bits) - 1 - index], f"{path}{name}/", visited)
                cells.extend(child_cells)
                inversions += child_inversions
                port_name = child_port.partition("[")[0]
                child_port_bits = child.bits(port_name)
                offset = child_port_bits.index(child_port)
                bit = pins[port_name][offset]
                continue
            if SCAN_FLOP.match(master) and pin == "QN":
                cells.append(("flop", path + name, master))
                inversions += 1
                next_pin = "SI"
            elif LOCKUP_LATCH.match(master) and pin == "Q":
                cells.append(("latch", path + name, master))
                next_pin = "D"
            elif BUFFER.match(master):
                next_pin = "A"
            elif INVERTER.match(master):
                inversions += 1
                next_pin = "A"
            else:
                raise NetlistError(f"{path}{bit} is driven by {path}{name} ({master}) pin {pin}")
            connection = pins.get(next_pin, [])
            if len(connection) != 1:
                raise NetlistError(f"{path}{name} pin {next_pin} is not connected")
            bit = connection[0]
            if bit.startswith("'"):
                raise NetlistError(f"{path}{name} pin {next_pin} is tied to {bit[1:]}")

    def flops(self, module, path=""):
        """Every flop below a module, by instance path."""
        found = {}
        for name, (master, _) in module.instances.items():
            if master in self.modules:
                found.update(self.flops(self.modules[master], f"{path}{name}/"))
            elif FLOP.match(master):
                found[path + name] = master
        return found


def trace_chains(modules, library, top):
    """Every chain from scan_out back to scan_in, listed from scan_in."""
    module = modules[top]
    tracer = Tracer(modules, library)
    outputs = module.bits("scan_out")
    chains = []
    for bit in outputs:
        index = int(bit[len("scan_out["):-1])
        try:
            start, cells, inversions = tracer.to_input(module, bit, "")
        except NetlistError as error:
            raise NetlistError(f"chain {index}: {error}") from None
        if start != f"scan_in[{index}]":
            raise NetlistError(f"chain {index}: scan_out[{index}] traces back to {start}")
        cells.reverse()
        length = len([cell for cell in cells if cell[0] == "flop"])
        chains.append({"index": index, "cells": cells, "length": length, "invert": inversions % 2})
    chains.sort(key=lambda chain: chain["index"])

    # Every scan flop must sit on exactly one chain
    flops = tracer.flops(module)
    seen = {}
    for chain in chains:
        for kind, name, _ in chain["cells"]:
            if kind != "flop":
                continue
            if name in seen:
                raise NetlistError(f"{name} is on chains {seen[name]} and {chain['index']}")
            seen[name] = chain["index"]
    scan_flops = {name for name, master in flops.items() if SCAN_FLOP.match(master)}
    plain = sorted(name for name, master in flops.items() if not SCAN_FLOP.match(master))
    off_chain = sorted(scan_flops - set(seen))
    return chains, plain, off_chain


def write_harness(module, path):
    """Port declarations, the instance and the input tasks for the bench."""
    lines = [f"// Generated by scripts/netlist_stimulus.py from the {module.name} netlist; do not edit", ""]
    for direction, port in module.ports:
        span = module.ranges.get(port)
        width = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"logic {width}{port};")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  .{port}({port})" for _, port in module.ports))
    lines.append(");")
    lines.append("")

    inputs = [port for direction, port in module.ports if direction == "input" and port not in CLOCK_PORTS]
    control = [port for port in inputs if CONTROL_INPUTS.search(port)]
    data = [port for port in inputs if port not in control]
    outputs = [port for direction, port in module.ports if direction == "output" and CONTROL_OUTPUTS.search(port)]

    clocks = [port for direction, port in module.ports if port in CLOCK_PORTS]
    lines.append("task automatic idle_clocks();")
    lines.extend(f"  {port} = 1'b0;" for port in clocks)
    lines.append("endtask")
    lines.append("")
    lines.append(f"localparam bit HAS_TCK = {int('tck' in clocks)};")
    lines.append("task automatic toggle_tck();")
    if "tck" in clocks:
        lines.append("  tck = ~tck;")
    lines.append("endtask")
    lines.append("")
    resets = [port for port in inputs if port in ("rst_n", "trst_n")]
    lines.append("task automatic release_resets();")
    lines.extend(f"  {port} = 1'b1;" for port in resets)
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic idle_inputs();")
    lines.extend(f"  {port} = '0;" for port in inputs)
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic random_data_inputs();")
    for port in data:
        span = module.ranges.get(port)
        width = abs(span[0] - span[1]) + 1 if span else 1
        words = (width + 31) // 32
        value = "{" + ", ".join(["$urandom()"] * words) + "}" if words > 1 else "$urandom()"
        lines.append(f"  {port} = {value};")
    lines.append("endtask")
    lines.append("")
    count = len(outputs)
    lines.append(f"localparam int CONTROL_OUTPUTS = {count};")
    names = ", ".join(f'"{port}"' for port in outputs)
    lines.append(f"localparam string CONTROL_NAMES [CONTROL_OUTPUTS] = '{{{names}}};")
    lines.append("")
    for function, test in (("control_unknown", "$isunknown({port})"),
                           ("control_high", "{port} !== '0")):
        lines.append(f"function automatic logic [CONTROL_OUTPUTS-1:0] {function}();")
        lines.append(f"  logic [CONTROL_OUTPUTS-1:0] result;")
        for index, port in enumerate(outputs):
            lines.append(f"  result[{index}] = {test.format(port=port)};")
        lines.append("  return result;")
        lines.append("endfunction")
        lines.append("")
    path.write_text("\n".join(lines) + "\n")
    return outputs


def read_description(path, top):
    """Chains of a scan description, indexed from 0 without a gap."""
    description = json.loads(pathlib.Path(path).read_text())
    if description.get("format") != "mrg-scan-description":
        raise NetlistError(f"{path} is no scan description")
    if description.get("design") != top:
        raise NetlistError(f"{path} describes {description.get('design')}, not {top}")
    chains = sorted(description["chains"], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise NetlistError(f"{path}: chain indices are not 0 to {len(chains) - 1}")
    for chain in chains:
        flops = [cell for cell in chain["cells"] if cell["type"] == "flop"]
        if len(flops) != chain["length"]:
            raise NetlistError(f"{path}: chain {chain['index']} lists {len(flops)} flops for length {chain['length']}")
    return description, chains


def plain_path(path):
    """Instance path of the tracer with the escapes of the netlist removed."""
    return "/".join(part[1:] if part.startswith("\\") else part for part in path.split("/"))


def check_coverage(description, chains, modules, library, top):
    """Every flop and latch of the netlist is on a chain or listed as off every chain."""
    tracer = Tracer(modules, library)
    netlist_cells = {plain_path(name) for name in tracer.flops(modules[top])}
    netlist_cells |= {plain_path(name) for name in latches(modules, modules[top])}
    described = [cell["instance"] for chain in chains for cell in chain["cells"]]
    described += [cell["instance"] for cell in description["off_chain"]]
    twice = [name for name, count in collections.Counter(described).items() if count > 1]
    if twice:
        raise NetlistError(f"the description lists {len(twice)} cells twice, the first {sorted(twice)[0]}")
    missing = sorted(netlist_cells - set(described))
    unknown = sorted(set(described) - netlist_cells)
    if missing:
        raise NetlistError(f"{len(missing)} flops or latches of the netlist are not in the description, "
                           f"the first {missing[0]}")
    if unknown:
        raise NetlistError(f"{len(unknown)} cells of the description are not in the netlist, the first {unknown[0]}")


def latches(modules, module, path=""):
    found = []
    for name, (master, _) in module.instances.items():
        if master in modules:
            found.extend(latches(modules, modules[master], f"{path}{name}/"))
        elif LOCKUP_LATCH.match(master):
            found.append(path + name)
    return found


def reference(instance, pin):
    """Hierarchical reference to a cell pin below the bench's dut."""
    parts = [part if SIMPLE_NAME.match(part) else f"\\{part} " for part in instance.split("/")]
    return "dut." + ".".join(parts) + "." + pin


def write_cell_checks(chains, streams, out):
    """Cell pins in description order, and the values that they must show while the shift stops."""
    first_cycle = max(chain["length"] for chain in chains)
    most = max(len(chain["cells"]) for chain in chains)
    header = "// Generated by scripts/netlist_stimulus.py from the scan description; do not edit"
    lines = [header,
             f"localparam int SCAN_CHECK_FIRST = {first_cycle};",
             f"localparam int SCAN_CHECK_CYCLES = {CELL_CHECK_CYCLES};",
             f"localparam int SCAN_CELLS_MOST = {most};",
             "localparam int SCAN_CELLS [SCAN_CHAINS] = '{" + ", ".join(str(len(c["cells"])) for c in chains) + "};",
             "",
             "function automatic logic [SCAN_CELLS_MOST-1:0] scan_cell_values(int chain);",
             "  case (chain)"]
    for chain in chains:
        pins = [reference(cell["instance"], cell["output"]) for cell in reversed(chain["cells"])]
        lines.append(f"    {chain['index']}: return {{" + ",\n      ".join(pins) + "};")
    lines += ["    default: return 'x;", "  endcase", "endfunction"]
    (out / "scan_cells.svh").write_text("\n".join(lines) + "\n")

    # A flop shows its state on QN inverted; a latch stands open while the clock is low.
    digits = (most + 3) // 4
    expect_lines = [header]
    for check in range(CELL_CHECK_CYCLES):
        cycle = first_cycle + check
        for chain, stream in zip(chains, streams):
            value = 0
            for position, cell in enumerate(chain["cells"]):
                bit = stream[cycle - 1 - cell["bit"]] ^ int(cell["inverted"])
                if cell["output"] == "QN":
                    bit ^= 1
                value |= bit << position
            expect_lines.append(format(value, f"0{digits}x"))
    (out / "scan_cells.hex").write_text("\n".join(expect_lines) + "\n")
    return first_cycle


def write_scan_stimulus(chains, out, seed, margin):
    """Shift data for every chain and the unload that it must give."""
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + margin
    generator = random.Random(seed)

    # Start each stream with two pairs of zeros and ones, then random bits
    streams = []
    for chain in chains:
        stream = [(cycle // 2) % 2 for cycle in range(8)]
        stream += [generator.getrandbits(1) for _ in range(cycles - len(stream))]
        streams.append(stream)

    digits = (count + 3) // 4
    scan_in_lines = []
    expect_lines = []
    mask_lines = []
    for cycle in range(cycles):
        value = expect = mask = 0
        for chain, stream in zip(chains, streams):
            bit = 1 << chain["index"]
            if stream[cycle]:
                value |= bit
            length = chain["length"]
            if cycle >= length:
                mask |= bit
                if stream[cycle - length] ^ int(chain["scan_out_inverted"]):
                    expect |= bit
        scan_in_lines.append(format(value, f"0{digits}x"))
        expect_lines.append(format(expect, f"0{digits}x"))
        mask_lines.append(format(mask, f"0{digits}x"))

    header = "// Generated by scripts/netlist_stimulus.py; do not edit"
    (out / "scan_in.hex").write_text(header + "\n" + "\n".join(scan_in_lines) + "\n")
    (out / "scan_expect.hex").write_text(header + "\n" + "\n".join(expect_lines) + "\n")
    (out / "scan_mask.hex").write_text(header + "\n" + "\n".join(mask_lines) + "\n")
    (out / "scan_params.svh").write_text(
        f"{header}\nlocalparam int SCAN_CHAINS = {count};\nlocalparam int SCAN_CYCLES = {cycles};\n"
        f"localparam int SCAN_LONGEST = {longest};\n")
    write_cell_checks(chains, streams, out)
    return cycles


def prepare(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"netlist_stimulus: reading {', '.join(args.netlist)}")
    modules = parse_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in the netlists")
    library = Library(args.kit, args.model, modules)
    top = modules[args.top]

    outputs = write_harness(top, out / "netlist_dut.svh")
    print(f"netlist_stimulus: {args.top} has {len(top.ports)} ports, {len(outputs)} control outputs")

    if args.harness_only:
        return

    if args.scan_description is None:
        raise NetlistError("the scan test needs --scan-description")
    print(f"netlist_stimulus: reading the scan description {args.scan_description}")
    description, chains = read_description(args.scan_description, args.top)
    check_coverage(description, chains, modules, library, args.top)
    lengths = [chain["length"] for chain in chains]
    latch_count = sum(chain["lockup_latches"] for chain in chains)
    inverting = sum(1 for chain in chains if chain["scan_out_inverted"])
    print(f"netlist_stimulus: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops and {latch_count} lockup latches on chains, {inverting} chains inverting, "
          f"{len(description['off_chain'])} flops or latches on no chain")

    cycles = write_scan_stimulus(chains, out, args.seed, args.margin)
    print(f"netlist_stimulus: {cycles} shift cycles and {CELL_CHECK_CYCLES} cell checks in {out}")


def corrupt(args):
    """A copy of a scan description with one deliberate fault, for the scan test's own check."""
    description = json.loads(pathlib.Path(args.scan_description).read_text())
    chain = [chain for chain in description["chains"] if chain["index"] == args.chain]
    if len(chain) != 1:
        raise NetlistError(f"no chain {args.chain} in {args.scan_description}")
    flops = [cell for cell in chain[0]["cells"] if cell["type"] == "flop"]
    middle = flops[len(flops) // 2]
    if args.fault == "swap":
        # Swap the middle flop with the next one of the same polarity, so that only the order is wrong
        partner = next((cell for cell in flops[len(flops) // 2 + 1:] if cell["inverted"] == middle["inverted"]), None)
        if partner is None:
            raise NetlistError(f"chain {args.chain} has no flop to swap with {middle['instance']}")
        for key in ("instance", "cell"):
            middle[key], partner[key] = partner[key], middle[key]
        print(f"netlist_stimulus: chain {args.chain} lists {middle['instance']} at bit {middle['bit']} "
              f"and {partner['instance']} at bit {partner['bit']}, swapped")
    else:
        middle["inverted"] = not middle["inverted"]
        print(f"netlist_stimulus: chain {args.chain} bit {middle['bit']} ({middle['instance']}) "
              f"has its inversion flipped")
    pathlib.Path(args.out).write_text(json.dumps(description, indent=1) + "\n")
    print(f"netlist_stimulus: corrupted description in {args.out}")


def mutate(args):
    """A copy of a netlist with one deliberate fault, for the benches' own checks."""
    text = pathlib.Path(args.netlist[0]).read_text()
    modules = parse_netlists(args.netlist)
    module = modules[args.top]
    library = Library(args.kit, args.model, modules)

    if args.skip_flop is not None:
        # Take SI of the flop after the middle one from the middle flop's SI, so one flop drops out
        chains, _, _ = trace_chains(modules, library, args.top)
        flops = [cell[1] for cell in chains[args.skip_flop]["cells"] if cell[0] == "flop" and "/" not in cell[1]]
        if len(flops) < 2:
            raise NetlistError(f"chain {args.skip_flop} has fewer than two flops in {args.top} itself")
        middle = len(flops) // 2
        skipped, target = flops[middle], flops[middle + 1]
        source = module.instances[skipped][1]["SI"][0]
        instance, pin, net = target, "SI", source
        print(f"netlist_stimulus: chain {args.skip_flop} bypasses {skipped}")
    else:
        # Feed the flop behind a control output from a net that nothing drives
        drivers = module.drivers(library)
        bit = module.bits(args.float_flop_of)[0]
        while True:
            driver = drivers.get(bit)
            if driver is None or driver[0] != "cell":
                raise NetlistError(f"{args.float_flop_of} has no flop behind it")
            _, name, pin, _ = driver
            master, pins = module.instances[name]
            if FLOP.match(master):
                break
            inputs = [p for p in pins if library.direction(master, p) == "input"]
            bit = pins[inputs[0]][0]
        instance, pin, net = name, "D", "mutant_floating_net"
        text = re.sub(r"\n(\s*wire\s)", r"\n wire mutant_floating_net;\n\1", text, count=1)
        print(f"netlist_stimulus: {name} ({master}) takes D from an undriven net")

    # Rewrite the one pin connection in the text
    start = text.find(f" {instance} ")
    if start < 0:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.find(";", start)
    body = text[start:end]
    net_text = net + " " if net.startswith("\\") else net
    new_body, replaced = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net_text})", body, count=1)
    if replaced != 1:
        raise NetlistError(f"pin {pin} of {instance} not found in the text")
    pathlib.Path(args.out).write_text(text[:start] + new_body + text[end:])
    print(f"netlist_stimulus: mutant netlist in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--top", required=True)
    common.add_argument("--kit", required=True, help="folder of the kit's behavioural cell models")
    common.add_argument("--model", action="append", default=[], help="a project simulation model")

    ready = commands.add_parser("prepare", parents=[common], help="harness, chain list and shift data")
    ready.add_argument("--netlist", action="append", required=True, help="netlist files, the top one first")
    ready.add_argument("--out", required=True)
    ready.add_argument("--seed", type=int, default=1)
    ready.add_argument("--margin", type=int, default=16, help="shift cycles beyond twice the longest chain")
    ready.add_argument("--harness-only", action="store_true", help="skip the chains")
    ready.add_argument("--scan-description", help="scan description of the level, for the scan test")

    change = commands.add_parser("mutate", parents=[common], help="a netlist copy with one fault")
    change.add_argument("--netlist", action="append", required=True,
                        help="netlist files, the one to change first")
    change.add_argument("--out", required=True)
    fault = change.add_mutually_exclusive_group(required=True)
    fault.add_argument("--skip-flop", type=int, metavar="CHAIN", help="bypass one flop of a chain")
    fault.add_argument("--float-flop-of", metavar="PORT", help="leave the flop behind an output without input")

    spoil = commands.add_parser("corrupt", help="a scan description copy with one fault")
    spoil.add_argument("--scan-description", required=True)
    spoil.add_argument("--chain", type=int, required=True)
    spoil.add_argument("--fault", choices=("swap", "invert"), required=True,
                       help="swap two flops of one polarity, or flip one flop's inversion")
    spoil.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"prepare": prepare, "mutate": mutate, "corrupt": corrupt}[args.command](args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        sys.exit(f"netlist_stimulus: FAIL {error}")


if __name__ == "__main__":
    main()
