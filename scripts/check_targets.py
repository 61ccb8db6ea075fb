#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure."""

import argparse
import hashlib
import json
import os
import re
import sys
from pathlib import Path

# Limits of the specification
INSERTION_PS = 590.0
SKEW_PS = 100.0
UTILIZATION_PCT = 53.0
CHANNEL_UM = 12.0
SLVT_PCT = 28.0
HOLD_AREA_PCT = 8.0
TOP_CHAIN_FLOPS = 1000
SLICE_CHAIN_SPREAD = 1
IR_DROP_PCT = 3.0
IR_POWER_FACTOR = 1.25
SRAM_MW = 2.0

HOLD_BUFFER = re.compile(r"^hold\d+$")
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = {"A": "Y", "D": "Q"}
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV|DLL)")
SLVT_CELL = re.compile(r"_SL$")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}


class Failure(Exception):
    """An input that is missing or can't be read, which fails the check."""


class Result:
    def __init__(self, name, met="every target met"):
        self.name = name
        self.met = met
        self.missed = 0

    def judge(self, label, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.name} {label}: {detail}")
        if not passed:
            self.missed += 1

    def finish(self):
        if self.missed:
            print(f"{self.name}: {self.missed} miss{'es' if self.missed > 1 else ''}")
            return 1
        print(f"{self.name}: {self.met}")
        return 0


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text


# ---------------------------------------------------------------------------
# Figures of the flat sessions
# ---------------------------------------------------------------------------

def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    if figures.get("complete") != "1":
        raise Failure(f"{path} stops before its last figure, so its session did not finish")
    return figures


def number(figures, name, source):
    if name not in figures:
        raise Failure(f"{source} has no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Failure(f"{source}: figure {name} is '{figures[name]}', not a number")


def check_timing(options):
    result = Result("flat timing")
    print(f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    rows = []
    for path in options.figures:
        figures = read_figures(path)
        values = [number(figures, name, path) for name in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")]
        rows.append((figures.get("mode", "?"), figures.get("corner", "?"), values, figures, path))
        print(f"{rows[-1][0]:8} {rows[-1][1]:6} {values[0]:10.1f} {values[1]:12.1f} {values[2]:10.1f} {values[3]:12.1f}")
    expected = {(mode, corner) for mode in options.modes for corner in options.corners}
    found = {(mode, corner) for mode, corner, *_ in rows}
    for mode, corner in sorted(expected - found):
        result.judge(f"{mode}/{corner}", False, "no session of this mode and corner")
    for mode, corner, (setup_wns, setup_tns, hold_wns, hold_tns), figures, path in rows:
        label = f"{mode}/{corner}"
        restated = int(number(figures, "restated_exceptions", path))
        if restated:
            print(f"note {label}: {restated} exceptions on slice pins were restated as -through")
        if figures.get("top_parasitics", "none") == "none":
            print(f"note {label}: the top's own wires are ideal, because no top parasitics were read")
        if figures.get("clocks") != "propagated":
            result.judge(f"{label} clocks", options.allow_ideal, "clocks are ideal in this session"
                         + (", as asked" if options.allow_ideal else ", so its slack leaves out the clock trees"))
        min_setup = options.min_slack if options.min_setup is None else options.min_setup
        min_hold = options.min_slack if options.min_hold is None else options.min_hold
        result.judge(f"{label} setup", setup_wns >= min_setup,
                     f"WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps, worst at {figures.get('setup_endpoint', '?')}"
                     + (f", against at least {min_setup:g} ps" if min_setup else ""))
        result.judge(f"{label} hold", hold_wns >= min_hold,
                     f"WNS {hold_wns:.1f} ps, TNS {hold_tns:.1f} ps, worst at {figures.get('hold_endpoint', '?')}"
                     + (f", against at least {min_hold:g} ps" if min_hold else ""))
        misses = int(number(figures, "slice_case_misses", path))
        result.judge(f"{label} slice case values", misses == 0,
                     f"{misses} slice pins differ from the slice's own case analysis")
        if mode in options.scan_enable_modes:
            if "scan_en_setup_ps" not in figures or "scan_en_hold_ps" not in figures:
                result.judge(f"{label} scan_en", False,
                             f"no path from scan_en is timed (held at {figures.get('scan_en_held', '?')})")
                continue
            for name in ("setup", "hold"):
                slack = number(figures, f"scan_en_{name}_ps", path)
                result.judge(f"{label} scan_en {name}", slack >= 0,
                             f"worst path from scan_en {slack:.1f} ps, at {figures.get(f'scan_en_{name}_endpoint', '?')}")
    return result.finish()


def clock_slew_limit(sdc_paths):
    """The set_max_transition -clock_path limit that any mode sets, in ps, or None."""
    limits = []
    for path in sdc_paths:
        for line in read_text(path).splitlines():
            line = line.split("#")[0]
            if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line:
                values = [w for w in line.split()[1:] if re.fullmatch(r"[0-9.]+", w)]
                if len(values) != 1:
                    raise Failure(f"{path}: can't read the limit in '{line.strip()}'")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def check_clock(options):
    result = Result("clock")
    limit = clock_slew_limit(options.sdc)
    if options.clock_slew_ps is not None:
        limit = options.clock_slew_ps
        print(f"clock-tree slew limit {limit:.1f} ps, given on the command line")
    elif limit is None:
        print("no mode sets set_max_transition -clock_path, so the slew at the clock-tree pins is not held to a limit")
    else:
        print(f"clock-tree slew limit {limit:.1f} ps, from the mode constraints")
    by_corner = {}
    for path in options.figures:
        figures = read_figures(path)
        by_corner.setdefault(figures.get("corner", "?"), []).append((figures, path))
    for corner in options.corners:
        if corner not in by_corner:
            result.judge(corner, False, "no session at this corner")
    for corner, sessions in sorted(by_corner.items()):
        for figures, path in sessions:
            label = f"{figures.get('mode', '?')}/{corner}"
            if figures.get("clocks") != "propagated":
                result.judge(label, False, "clocks are ideal in this session, so insertion delay and skew are not measured")
                continue
            insertion = number(figures, "insertion_ps", path)
            skew = number(figures, "skew_ps", path)
            registers = int(number(figures, "registers", path))
            macros = int(number(figures, "macro_clock_pins", path))
            result.judge(f"{label} insertion", insertion <= options.max_insertion,
                         f"{insertion:.1f} ps (at most {options.max_insertion:.0f}) at {figures.get('insertion_pin')}, "
                         f"over {registers} register and {macros} SRAM clock pins")
            result.judge(f"{label} skew", skew <= options.max_skew,
                         f"{skew:.1f} ps (at most {options.max_skew:.0f}) between "
                         f"{figures.get('register_arrival_min_pin')} at {number(figures, 'register_arrival_min_ps', path):.1f} and "
                         f"{figures.get('register_arrival_max_pin')} at {number(figures, 'register_arrival_max_ps', path):.1f}")
            if limit is not None:
                read_limit = number(figures, "clock_slew_limit_ps", path)
                if abs(read_limit - limit) > 0.05:
                    raise Failure(f"{path} read the clock-tree slew against {read_limit} ps, not {limit} ps")
                over = int(number(figures, "clock_slew_pins_over", path))
                result.judge(f"{label} clock slew", over == 0,
                             f"{over} of {int(number(figures, 'clock_tree_pins', path))} clock-tree pins over {limit:.1f} ps, "
                             f"worst {number(figures, 'clock_slew_max_ps', path):.1f} ps at {figures.get('clock_slew_max_pin')}")
    return result.finish()


# ---------------------------------------------------------------------------
# Layout: DEF, LEF and netlists
# ---------------------------------------------------------------------------

def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_lef(paths):
    """Size, class and pin directions of every LEF macro."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "class": [], "outputs": set(), "inputs": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = [w for w in words[1:] if w != ";"]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
            elif name and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    if not cells:
        raise Failure("no LEF macro was read")
    return cells


class Def:
    """Outline, rows and components of a DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        section = None
        text = re.sub(r"#[^\n]*", "", read_text(path))
        text = re.sub(r"^\s*(END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in words:
                        at = words.index(status)
                        place = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                self.components[words[1].replace("\\", "")] = (words[2], place)
            elif section is None and words[0] == "UNITS":
                self.units = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                self.die = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            elif section is None and words[0] == "ROW":
                self.rows.append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
        if not self.units or not self.die or not self.components or not self.rows:
            raise Failure(f"{path} lacks its units, die area, rows or components")
        self.die = [value / self.units for value in self.die]

    def size(self):
        xs, ys = self.die[0::2], self.die[1::2]
        return max(xs) - min(xs), max(ys) - min(ys)


def classify(design, cells):
    """Standard, physical-only and block instances, with their areas."""
    groups = {"standard": [], "physical": [], "block": []}
    for name, (master, _) in design.components.items():
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            raise Failure(f"{design.path}: {name} is a {master}, which no LEF gives a size")
        width, height = cell["size"]
        kind = cell["class"][:2]
        if kind[:1] == ["BLOCK"]:
            group = "block"
        elif kind[:1] == ["CORE"] and len(kind) > 1 and kind[1] in PHYSICAL_CLASSES:
            group = "physical"
        elif kind[:1] == ["CORE"]:
            group = "standard"
        else:
            raise Failure(f"{design.path}: {name} is a {master} of class {' '.join(kind)}, which no check expects")
        groups[group].append((name, master, width * height))
    return groups


def check_slice_area(options):
    result = Result("slice outline")
    design = Def(options.def_file)
    cells = read_lef(options.lef)
    groups = classify(design, cells)
    width, height = design.size()
    row_area = sum(count * step * cells_height(design, cells) for _, _, count, _, step in design.rows) / design.units ** 2
    core = core_box(design, cells)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    standard = sum(area for *_, area in groups["standard"])
    blocks = sum(area for *_, area in groups["block"])
    utilization = 100.0 * (standard + blocks) / core_area
    print(f"outline {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
          f"({core_area:.1f} um2, rows {row_area:.1f} um2)")
    print(f"standard cells {len(groups['standard'])} ({standard:.1f} um2), SRAMs {len(groups['block'])} ({blocks:.1f} um2), "
          f"taps and fillers {len(groups['physical'])} left out")
    result.judge("rectangle", len(design.die) == 4,
                 f"the die outline has {len(design.die) // 2} points"
                 + (", the two corners of a rectangle" if len(design.die) == 4 else ", so it is no rectangle"))
    result.judge("utilization", abs(utilization - options.utilization) <= options.utilization_tolerance,
                 f"{utilization:.2f}% of the core (target {options.utilization:.0f}%, "
                 f"within {options.utilization_tolerance:.1f} points)")
    return result.finish()


def cells_height(design, cells):
    heights = {cell["size"][1] for cell in cells.values()
               if cell["size"] and cell["class"][:1] == ["CORE"] and cell["class"][1:2] != ["WELLTAP"]}
    if not heights:
        raise Failure("no standard cell in the LEFs")
    return min(heights) * design.units


def core_box(design, cells):
    height = cells_height(design, cells)
    xs = [x for x, *_ in design.rows] + [x + count * step for x, _, count, _, step in design.rows]
    ys = [y for _, y, *_ in design.rows] + [y + height for _, y, *_ in design.rows]
    return [value / design.units for value in (min(xs), min(ys), max(xs), max(ys))]


def check_channels(options):
    result = Result("top channels")
    design = Def(options.def_file)
    cells = read_lef(options.lef)
    width, height = design.size()
    print(f"top die {width:.3f} x {height:.3f} um")
    slices = []
    for name, (master, place) in sorted(design.components.items()):
        if master != options.block:
            continue
        if place is None:
            raise Failure(f"{design.path}: {name} is not placed")
        block_width, block_height = cells[master]["size"]
        if place[2] in ("W", "E", "FW", "FE"):
            block_width, block_height = block_height, block_width
        x, y = place[0] / design.units, place[1] / design.units
        slices.append((name, x, y, x + block_width, y + block_height))
    if len(slices) < 2:
        raise Failure(f"{design.path} holds {len(slices)} {options.block} instances, too few for a channel")
    channels = []
    spines = []
    for a in slices:
        for b in slices:
            if a is b:
                continue
            beside = min(a[4], b[4]) - max(a[2], b[2]) > 0
            above = min(a[3], b[3]) - max(a[1], b[1]) > 0
            if beside and b[1] >= a[3]:
                between = [c for c in slices if c not in (a, b) and c[1] >= a[3] and c[3] <= b[1]
                           and min(c[4], a[4]) - max(c[2], a[2]) > 0]
                if not between:
                    channels.append((b[1] - a[3], a[0], b[0]))
            elif above and b[2] >= a[4]:
                between = [c for c in slices if c not in (a, b) and c[2] >= a[4] and c[4] <= b[2]
                           and min(c[3], a[3]) - max(c[1], a[1]) > 0]
                if not between:
                    spines.append((b[2] - a[4], a[0], b[0]))
    if not channels:
        raise Failure(f"{design.path}: no two slices stand side by side in a row")
    for gap, west, east in channels:
        result.judge(f"{west}-{east}", gap <= options.max_channel,
                     f"{gap:.3f} um between the slices (at most {options.max_channel:.0f})")
    for gap, south, north in spines:
        print(f"spine between {south} and {north}: {gap:.3f} um (the rows face each other across it)")
    return result.finish()


def check_cells(options):
    result = Result(f"{options.level} cells")
    design = Def(options.def_file)
    cells = read_lef(options.lef)
    groups = classify(design, cells)
    standard = groups["standard"]
    if not standard:
        raise Failure(f"{design.path} has no standard cell")
    slvt = [name for name, master, _ in standard if SLVT_CELL.search(master)]
    unknown = [master for _, master, _ in standard if not re.search(r"_(R|L|SL)$", master)]
    if unknown:
        raise Failure(f"{design.path}: {len(unknown)} cells of no known Vt, first {unknown[0]}")
    area = sum(a for *_, a in standard)
    hold = [(name, master, a) for name, master, a in standard if HOLD_BUFFER.match(name)]
    not_buffers = [f"{name} ({master})" for name, master, _ in hold if not re.match(r"^(BUF|HB)", master)]
    hold_area = sum(a for *_, a in hold)
    print(f"{len(standard)} standard cells, {area:.1f} um2; {len(groups['physical'])} taps, fillers and decaps "
          f"and {len(groups['block'])} blocks left out")
    result.judge("SLVT share", 100.0 * len(slvt) / len(standard) <= options.max_slvt,
                 f"{len(slvt)} of {len(standard)} cells, {100.0 * len(slvt) / len(standard):.2f}% (at most {options.max_slvt:.0f}%)")
    result.judge("hold buffers", 100.0 * hold_area / area < options.max_hold and not not_buffers,
                 f"{len(hold)} cells named hold<N>, {hold_area:.1f} um2, {100.0 * hold_area / area:.2f}% of cell area "
                 f"(under {options.max_hold:.0f}%)" + (f"; not buffers: {', '.join(not_buffers[:3])}" if not_buffers else ""))
    return result.finish()


class Module:
    """Ports, instances and nets of one module of a structural netlist."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head == "endmodule":
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            head = statement.split()[0]
        if head == "module":
            module = Module(statement.split()[1].split("(")[0])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                high, low = match.group(2), match.group(3)
                bits = range(int(low), int(high) + 1) if high is not None else [None]
                module.ports[unescape(name.strip())] = (match.group(1), list(bits))
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            left, right = statement[len("assign"):].split("=")
            module.aliases[net_name(left)] = net_name(right)
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise Failure(f"{path}: unread statement '{statement[:80]}'")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", match.group(3), re.S):
                pins[pin] = [net_name(part) for part in split_concatenation(expression)]
            module.instances[unescape(match.group(2))] = (match.group(1), pins)
    if not modules:
        raise Failure(f"{path} holds no module")
    return modules


def split_concatenation(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [part for part in re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])]
    return [expression]


def net_name(text):
    text = text.strip()
    return unescape(text) if text.startswith("\\") else text.replace(" ", "")


def connect(module, cells, blocks):
    """Driver and loads of every net, with bus pins of blocks split by bit."""
    drivers = {}
    loads = {}
    for name, (master, pins) in module.instances.items():
        for pin, nets in pins.items():
            if master in blocks:
                direction, bits = blocks[master].ports[pin]
                labels = [f"{pin}[{bit}]" for bit in reversed(bits)] if bits != [None] else [pin]
                if len(labels) != len(nets):
                    raise Failure(f"{name}.{pin} joins {len(nets)} nets to {len(labels)} bits")
                output = direction == "output"
            elif master in cells:
                known = cells[master]["outputs"] | cells[master]["inputs"]
                labels = [pin] if pin in known else bus_bits(known, pin)
                if len(labels) != len(nets):
                    raise Failure(f"{name}: {master} has no pin {pin} of {len(nets)} bits in the LEFs")
                output = labels[0] in cells[master]["outputs"]
            else:
                raise Failure(f"{name} is a {master}, which neither the LEFs nor the netlist define")
            for label, net in zip(labels, nets):
                net = module.aliases.get(net, net)
                if output:
                    drivers[(name, label)] = net
                else:
                    loads.setdefault(net, []).append((name, label))
    return drivers, loads


def bus_bits(pins, bus):
    """Bits of a bus pin of a LEF macro, most significant first, as a concatenation lists them."""
    bits = [int(match.group(1)) for pin in pins for match in [re.fullmatch(re.escape(bus) + r"\[(\d+)\]", pin)] if match]
    return [f"{bus}[{bit}]" for bit in sorted(bits, reverse=True)]


def trace(module, cells, blocks, drivers, loads, start, chain_lengths):
    """Flops and latches of the chain from a scan_in net, and the port that it leaves by."""
    flops = through = latches = 0
    seen = set()
    net = start
    while True:
        stops = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                raise Failure(f"chain from {start} comes back to net {current}")
            seen.add(current)
            port = re.sub(r"\[\d+\]$", "", current)
            if port.startswith("scan_out") and module.ports.get(port, ("",))[0] == "output":
                stops.append(("port", current))
            for instance, pin in loads.get(current, []):
                master = module.instances[instance][0]
                if master in blocks and pin.startswith("scan_in"):
                    stops.append(("block", instance, pin))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance))
                elif PASS_CELL.match(master) and pin in PASS_THROUGH:
                    output = drivers.get((instance, PASS_THROUGH[pin]))
                    if output is not None:
                        pending.append(output)
                        if master.startswith("DLL"):
                            latches += 1
        if len(stops) != 1:
            raise Failure(f"chain from {start} reaches {len(stops)} scan inputs or ports after net {net}: {stops[:3]}")
        stop = stops[0]
        if stop[0] == "port":
            return flops + through, latches, stop[1], flops
        if stop[0] == "flop":
            flops += 1
            net = drivers.get((stop[1], "QN")) or drivers.get((stop[1], "Q"))
        else:
            index = int(re.search(r"\[(\d+)\]", stop[2]).group(1))
            through += chain_lengths[index]
            net = drivers.get((stop[1], f"scan_out[{index}]"))
        if net is None:
            raise Failure(f"chain from {start} stops at {stop[1]}, whose output drives no net")


def chains_of(module, cells, blocks, chain_lengths):
    drivers, loads = connect(module, cells, blocks)
    chains = {}
    for port, (direction, bits) in module.ports.items():
        if port != "scan_in":
            continue
        for bit in bits:
            start = f"scan_in[{bit}]" if bit is not None else "scan_in"
            chains[bit] = trace(module, cells, blocks, drivers, loads, start, chain_lengths)
    if not chains:
        raise Failure(f"{module.name} has no scan_in port")
    flops = sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
    return chains, flops


def read_listing(path):
    lengths = {}
    for line in read_text(path).splitlines():
        match = re.match(r"chain (\d+) (\d+) ", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise Failure(f"{path} lists no chain")
    return lengths


def check_chains(options):
    result = Result(f"{options.level} scan chains")
    cells = read_lef(options.lef)
    slice_modules = read_netlist(options.slice_netlist)
    if "mrg_slice" not in slice_modules:
        raise Failure(f"{options.slice_netlist} holds no mrg_slice module")
    slice_chains, slice_flops = chains_of(slice_modules["mrg_slice"], cells, {}, {})
    slice_lengths = {index: flops for index, (flops, *_) in slice_chains.items()}
    for index, (flops, latches, port, _) in sorted(slice_chains.items()):
        if port != f"scan_out[{index}]":
            result.judge(f"slice chain {index}", False, f"enters at scan_in[{index}] and leaves by {port}")
    if options.level == "slice":
        lengths = sorted(slice_lengths.values())
        print(f"slice: {len(lengths)} chains of {lengths[0]} to {lengths[-1]} flops, {slice_flops} scan flops in the netlist")
        result.judge("balance", lengths[-1] - lengths[0] <= options.max_spread,
                     f"{lengths[-1] - lengths[0]} flops between the longest and shortest chain (at most {options.max_spread})")
        result.judge("every scan flop", sum(lengths) == slice_flops,
                     f"{sum(lengths)} flops on chains, {slice_flops} scan flops in the netlist")
        chains = slice_chains
    else:
        top_modules = read_netlist(options.netlist)
        if "mrg_top" not in top_modules:
            raise Failure(f"{options.netlist} holds no mrg_top module")
        top = top_modules["mrg_top"]
        blocks = {"mrg_slice": slice_modules["mrg_slice"]}
        chains, own_flops = chains_of(top, cells, blocks, slice_lengths)
        slices = sum(1 for master, _ in top.instances.values() if master == "mrg_slice")
        on_chains = sum(own for *_, own in chains.values())
        through_slices = sum(flops - own for flops, _, _, own in chains.values())
        lengths = sorted(flops for flops, *_ in chains.values())
        print(f"top: {len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, "
              f"{sum(latches for _, latches, *_ in chains.values())} lockup latches")
        for index, (flops, latches, port, _) in sorted(chains.items()):
            print(f"  chain {index}: {flops} flops, {latches} lockup latches, out by {port}")
            if port != f"scan_out[{index}]":
                result.judge(f"chain {index}", False, f"enters at scan_in[{index}] and leaves by {port}")
        result.judge("longest chain", lengths[-1] <= options.max_chain,
                     f"{lengths[-1]} flops (at most {options.max_chain})")
        result.judge("every scan flop", on_chains == own_flops and through_slices == slices * slice_flops,
                     f"{on_chains} of the top's {own_flops} own scan flops and {through_slices} of the "
                     f"{slices * slice_flops} in {slices} slices are on chains")
    if options.listing:
        listed = read_listing(options.listing)
        traced = {index: flops for index, (flops, *_) in chains.items()}
        if options.level == "top":
            traced = {index: flops for index, flops in traced.items() if index in listed}
        differ = [index for index in listed if traced.get(index) != listed[index]]
        result.judge("listing", not differ,
                     f"{len(listed)} chains in {options.listing}, {len(differ)} differ from the netlist"
                     + (f" (first chain {differ[0]}: listed {listed[differ[0]]}, traced {traced.get(differ[0])})" if differ else ""))
    return result.finish()


# ---------------------------------------------------------------------------
# IR drop at the specification's power
# ---------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_pct"):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if match:
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not value:
                raise Failure(f"{path}: unread IR item '{item.get('text')}'")
            rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise Failure(f"{path} has no IR drop by rail")
    if abs(max(rails.values()) - figures["ir_drop_pct"]) > 1e-3:
        raise Failure(f"{path}: the rails' worst drop {max(rails.values())}% is not ir_drop_pct {figures['ir_drop_pct']}%")
    return figures["power_mw"], rails


def check_ir(options):
    result = Result("IR drop")
    figures = read_figures(options.power)
    srams = {name.split("/", 1)[1]: int(value) for name, value in figures.items() if name.startswith("shift_srams/")}
    shift = {name.split("/", 1)[1]: float(value) + options.sram_mw * srams.get(name.split("/", 1)[1], 0)
             for name, value in figures.items() if name.startswith("shift_cells_mw/")}
    slices = [name for name in shift if name != "top"]
    if "top" not in shift or not slices:
        raise Failure(f"{options.power} lacks the shift power of the top or of the slices")
    period = number(figures, "shift_period_ps", options.power)
    print(f"shift power at {1e6 / period:.0f} MHz, scan flops toggling in half the cycles, {options.sram_mw:g} mW a SRAM:")
    for name in ["top"] + sorted(slices):
        print(f"  {name:10} {shift[name]:8.2f} mW ({srams.get(name, 0)} SRAMs)")
    slice_shift = max(shift[name] for name in slices)
    die_shift = sum(shift.values())

    slice_power, slice_rails = read_report(options.slice_report)
    levels = [("slice", slice_power, slice_shift, slice_rails, "the heaviest slice")]
    try:
        top_power, top_rails = read_report(options.top_report)
    except Failure as error:
        result.judge("top", False, str(error))
        top_power = None
    if top_power is not None:
        if top_power >= len(slices) * slice_power:
            levels.append(("top", top_power, die_shift, top_rails, "the die, since the top's workload power holds the slices'"))
        else:
            levels.append(("top", top_power, shift["top"], top_rails, "the top's own cells, since its workload power is below the slices' sum"))

    total = {}
    print(f"{'level':6} {'workload':>9} {'shift':>9} {'factor':>7}  rail drops at sign-off -> scaled")
    for level, measured, shifted, rails, basis in levels:
        factor = options.power_factor * max(measured, shifted) / measured
        scaled = {rail: drop * factor for rail, drop in rails.items()}
        print(f"{level:6} {measured:8.2f}  {shifted:8.2f}  {factor:7.3f}  "
              + ", ".join(f"{rail} {rails[rail]:.3f}% -> {scaled[rail]:.3f}%" for rail in sorted(rails)) + f"  (shift of {basis})")
        for rail, drop in scaled.items():
            total[rail] = total.get(rail, 0.0) + drop
    if top_power is None:
        print("the top's drop is missing, so the sum below is the slice's alone")
    for rail in sorted(total):
        result.judge(rail, total[rail] <= options.max_ir and top_power is not None,
                     f"{total[rail]:.3f}% summed over {', '.join(level for level, *_ in levels)} (at most {options.max_ir:.1f}%)")
    return result.finish()


# ---------------------------------------------------------------------------
# Inputs that belong to the layout under check
# ---------------------------------------------------------------------------

PHYSICAL_MASTER = re.compile(r"^(DECAP|FILLER|TAPCELL)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fx]+$", re.I)
SPEF_ESCAPE = re.compile(r"\\(.)")
VIEW_ROLES = {".def": "def", ".v": "netlist", ".spef": "parasitics"}


def checksum(path, checked):
    """sha256 of a file, noted in checked under the path as given."""
    path = str(path)
    if path not in checked:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        checked[path] = digest.hexdigest()
    return checked[path]


def signoff_inputs(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict) or not inputs:
        raise Failure(f"{path} has no inputs with their checksums")
    for name, digest in inputs.items():
        if not isinstance(digest, str) or not re.fullmatch(r"[0-9a-f]{64}", digest):
            raise Failure(f"{path}: input {name} has no sha256 but '{digest}'")
    return inputs


def listed_input(inputs, path, report):
    """The report's name for a file: the input whose path ends most like it, or None."""
    parts = Path(os.path.abspath(path)).parts
    best, best_length, tied = None, 0, False
    for name in inputs:
        name_parts = Path(name).parts
        length = 0
        while length < min(len(parts), len(name_parts)) and parts[-1 - length] == name_parts[-1 - length]:
            length += 1
        if length > best_length:
            best, best_length, tied = name, length, False
        elif length and length == best_length:
            tied = True
    if tied:
        raise Failure(f"{report} lists more than one input that could be {path}")
    return best


def spef_connections(path):
    """Design name and the pins of every net of a SPEF, its names unescaped."""
    names = {}
    nets = {}
    design = None
    section = None
    pins = None
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        for line in stream:
            if not line.startswith("*"):
                continue
            key = line.split(None, 1)[0]
            if key == "*DESIGN":
                design = line.split('"')[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = line.split()[1]
                pins = nets[SPEF_ESCAPE.sub(r"\1", names.get(name, name))] = set()
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES", "*END", "*PORTS"):
                section = key
            elif section == "map":
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "conn" and key in ("*I", "*P"):
                node = line.split()[1]
                instance, pin = node.rsplit(":", 1) if key == "*I" else ("", node)
                pins.add((SPEF_ESCAPE.sub(r"\1", names.get(instance, instance)) if instance else "",
                          pin if instance else SPEF_ESCAPE.sub(r"\1", names.get(pin, pin))))
    if design is None or not nets:
        raise Failure(f"{path} has no *DESIGN line or no net")
    return design, nets


def netlist_connections(module):
    """Instance pins and ports of every net of a module, bus pins split by bit."""
    nets = {}
    for name, (master, pins) in module.instances.items():
        for pin, connected in pins.items():
            for index, net in enumerate(connected):
                if CONSTANT.match(net):
                    continue
                label = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                nets.setdefault(module.aliases.get(net, net), set()).add((name, label))
    for port, (_, bits) in module.ports.items():
        for bit in bits:
            label = port if bit is None else f"{port}[{bit}]"
            nets.setdefault(module.aliases.get(label, label), set()).add(("", label))
    return nets


def def_components(path):
    """Master of every component of a DEF, read up to the end of its COMPONENTS."""
    components = {}
    declared = None
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif declared is not None and words[:1] == ["-"]:
                if len(words) < 3:
                    raise Failure(f"{path}: unread component line '{line.strip()}'")
                components[words[1].replace("\\", "")] = words[2]
    if declared is None or len(components) != declared:
        raise Failure(f"{path}: read {len(components)} components, its COMPONENTS line gives {declared}")
    return components


def top_module(path):
    modules = read_netlist(path)
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path} holds {len(tops)} modules that no other instantiates, not one")
    return tops[0]


def first(names):
    return f" (first {sorted(names)[0]})" if names else ""


def check_signoff_run(result, options, checked):
    folder = Path(options.report).parent
    if not folder.exists() and not options.require_report:
        print(f"note: {options.name} has no sign-off run in {folder}, so the flow's final files stand in")
        return
    inputs = signoff_inputs(options.report)
    print(f"sign-off run {folder} lists {len(inputs)} inputs with their checksums")
    for label, path in (("GDS", options.gds), ("DEF", options.def_file)):
        if path is None:
            raise Failure(f"the {label} under check is not given")
        name = listed_input(inputs, path, options.report)
        if name is None:
            result.judge(f"sign-off {label}", False, f"{options.report} lists no input for {path}")
            continue
        on_disk = checksum(path, checked)
        if on_disk == inputs[name]:
            result.judge(f"sign-off {label}", True, f"{path} has sha256 {on_disk}, as sign-off judged it")
        else:
            result.judge(f"sign-off {label}", False, f"{path} has sha256 {on_disk}, but sign-off judged {name} "
                         f"at {inputs[name]} ({options.report}), so {folder} belongs to another layout")
    checksum(options.report, checked)
    for path in options.also:
        name = listed_input(inputs, path, options.report)
        if name is None:
            print(f"note: {options.report} lists no {Path(path).name}, so {path} is not compared with it")
            continue
        on_disk = checksum(path, checked)
        result.judge(f"sign-off {Path(path).name}", on_disk == inputs[name],
                     f"{path} has sha256 {on_disk}"
                     + (", as sign-off read it" if on_disk == inputs[name] else f", but sign-off read {name} at {inputs[name]}"))


def check_netlist(result, options, checked):
    module = top_module(options.netlist)
    checksum(options.netlist, checked)
    components = def_components(options.def_file)
    instances = {name: master for name, (master, _) in module.instances.items()}
    absent = [name for name in instances if name not in components]
    other = [name for name in instances if name in components and components[name] != instances[name]]
    extra = [name for name, master in components.items() if name not in instances and not PHYSICAL_MASTER.match(master)]
    result.judge("netlist and DEF", not absent and not other and not extra,
                 f"{len(instances)} instances of {options.netlist} against {len(components)} components of {options.def_file}: "
                 f"{len(absent)} missing{first(absent)}, {len(other)} of another cell{first(other)}, "
                 f"{len(extra)} functional cells not in the netlist{first(extra)}")
    nets = netlist_connections(module)

    # Parasitics estimated from the placement leave out the nets of tie cells
    tied = {net for net, pins in nets.items()
            if any(instance and TIE_MASTER.match(module.instances[instance][0]) for instance, _ in pins)}
    verdicts = {}
    for path in options.spef:
        digest = checksum(path, checked)
        if digest in verdicts:
            print(f"{path} holds the same bytes as {verdicts[digest]}")
            continue
        verdicts[digest] = path
        design, parasitics = spef_connections(path)
        if design != module.name:
            result.judge(f"parasitics {Path(path).name}", False, f"{path} is of design {design}, the netlist's is {module.name}")
            continue
        unknown = [net for net in parasitics if net not in nets]
        unextracted = [net for net, pins in nets.items() if len(pins) > 1 and net not in parasitics and net not in tied]
        rewired = [net for net, pins in parasitics.items() if net in nets and pins != nets[net]]
        result.judge(f"parasitics {Path(path).name}", not unknown and not unextracted and not rewired,
                     f"{len(parasitics)} nets of {path} against {options.netlist}: {len(unknown)} not in the netlist"
                     f"{first(unknown)}, {len(unextracted)} netlist nets of two or more pins missing{first(unextracted)} "
                     f"({len(tied)} tie-cell nets need not be extracted), "
                     f"{len(rewired)} joined to other pins{first(rewired)}")


def check_views(result, options, checked):
    folder = Path(options.views)
    path = folder / "manifest.json"
    try:
        manifest = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    views = manifest.get("views") if isinstance(manifest, dict) else None
    sources = manifest.get("written_from") if isinstance(manifest, dict) else None
    if not isinstance(views, dict) or not views or not isinstance(sources, dict):
        raise Failure(f"{path} lacks its views or the files that they were written from")
    checksum(path, checked)
    unlisted = sorted(view.name for view in list(folder.glob("*.lef")) + list(folder.glob("*.lib")) if view.name not in views)
    result.judge("views listed", not unlisted, f"{len(views)} views in {path}"
                 + (f", but {', '.join(unlisted)} not among them" if unlisted else ""))
    for name, digest in sorted(views.items()):
        on_disk = checksum(folder / name, checked)
        result.judge(f"view {name}", on_disk == digest, f"sha256 {on_disk}"
                     + (", as written" if on_disk == digest else f", but written as {digest}"))
    for path in options.flow_final:
        role = VIEW_ROLES.get(Path(path).suffix)
        if role is None:
            raise Failure(f"{path} is no DEF, netlist or SPEF")
        source = sources.get(role)
        if not isinstance(source, dict) or "sha256" not in source:
            result.judge(f"views from {role}", False, f"{folder / 'manifest.json'} names no {role} that the views were written from")
            continue
        on_disk = checksum(path, checked)
        result.judge(f"views from {role}", on_disk == source["sha256"], f"{path} has sha256 {on_disk}, "
                     + ("as when the views were written" if on_disk == source["sha256"] else
                        f"but the views were written beside {source.get('path')} at {source['sha256']}"))


def check_belongs(options):
    result = Result(f"{options.name} inputs", "every input belongs to the layout under check")
    checked = {}
    record = Path(options.record) if options.record else None
    try:
        if options.report:
            check_signoff_run(result, options, checked)
        else:
            print(f"note: no sign-off run is named for {options.name}, so its layout is judged on the flow's files alone")
        if options.netlist:
            check_netlist(result, options, checked)
        if options.views:
            check_views(result, options, checked)
    except Failure:
        if record:
            record.unlink(missing_ok=True)
        raise
    status = result.finish()
    if record and status:
        record.unlink(missing_ok=True)
    elif record:
        text = "".join(f"{digest}  {path}\n" for path, digest in sorted(checked.items()))
        if not record.is_file() or record.read_text() != text:
            record.parent.mkdir(parents=True, exist_ok=True)
            record.write_text(text)
            print(f"{options.name} inputs: checksums written to {record}")
    return status


def write_manifest(options):
    checked = {}
    sources = {}
    for role, path in (("database", options.database), ("def", options.def_file), ("netlist", options.netlist),
                       ("parasitics", options.parasitics)):
        if path is None:
            continue
        if not Path(path).is_file():
            print(f"view manifest: no {role} at {path}, so none is listed")
            continue
        sources[role] = {"path": str(path), "sha256": checksum(path, checked)}
    out = Path(options.out)
    if any(Path(path).parent.resolve() != out.parent.resolve() for path in options.views):
        raise Failure(f"every view must stand in {out.parent}, beside its manifest")
    views = {Path(path).name: checksum(path, checked) for path in options.views}
    out.write_text(json.dumps({"written_from": sources, "views": views}, indent=1, sort_keys=True) + "\n")
    print(f"view manifest: {len(views)} views written from {', '.join(sorted(sources))}, in {out}")
    return 0


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing", help="setup and hold of the flat sessions")
    timing.add_argument("figures", nargs="+")
    timing.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "mbist"])
    timing.add_argument("--corners", nargs="+", default=["SS", "FF"])
    timing.add_argument("--min-slack", type=float, default=0.0, help="ps")
    timing.add_argument("--min-setup", type=float, help="ps, in place of --min-slack for setup")
    timing.add_argument("--min-hold", type=float, help="ps, in place of --min-slack for hold")
    timing.add_argument("--allow-ideal", action="store_true", help="accept sessions with ideal clocks")
    timing.add_argument("--scan-enable-modes", nargs="*", default=["shift"],
                        help="modes whose sessions must time scan_en")

    clock = commands.add_parser("clock", help="insertion delay, skew and clock-tree slew of the flat sessions")
    clock.add_argument("figures", nargs="+")
    clock.add_argument("--sdc", nargs="+", required=True, help="every mode's constraints and the files they source")
    clock.add_argument("--corners", nargs="+", default=["SS", "FF"])
    clock.add_argument("--max-insertion", type=float, default=INSERTION_PS, help="ps")
    clock.add_argument("--max-skew", type=float, default=SKEW_PS, help="ps")
    clock.add_argument("--clock-slew-ps", type=float, help="hold the clock tree to this slew, whatever the modes set")

    slew = commands.add_parser("slew-limit", help="print the -clock_path slew limit that the modes set, if any")
    slew.add_argument("sdc", nargs="+")

    area = commands.add_parser("slice-area", help="slice outline and utilization")
    area.add_argument("--def", dest="def_file", required=True)
    area.add_argument("--lef", nargs="+", required=True)
    area.add_argument("--utilization", type=float, default=UTILIZATION_PCT)
    area.add_argument("--utilization-tolerance", type=float, default=2.0, help="points")

    channels = commands.add_parser("channels", help="top die and the channels between slices")
    channels.add_argument("--def", dest="def_file", required=True)
    channels.add_argument("--lef", nargs="+", required=True)
    channels.add_argument("--block", default="mrg_slice")
    channels.add_argument("--max-channel", type=float, default=CHANNEL_UM, help="um")

    cell_check = commands.add_parser("cells", help="SLVT share and hold-buffer area of one level")
    cell_check.add_argument("--level", choices=["slice", "top"], required=True)
    cell_check.add_argument("--def", dest="def_file", required=True)
    cell_check.add_argument("--lef", nargs="+", required=True)
    cell_check.add_argument("--max-slvt", type=float, default=SLVT_PCT, help="percent of cells")
    cell_check.add_argument("--max-hold", type=float, default=HOLD_AREA_PCT, help="percent of cell area")

    chains = commands.add_parser("chains", help="scan chains traced through the netlists")
    chains.add_argument("--level", choices=["slice", "top"], required=True)
    chains.add_argument("--slice-netlist", required=True)
    chains.add_argument("--netlist", help="the top's netlist")
    chains.add_argument("--lef", nargs="+", required=True)
    chains.add_argument("--listing", help="scan_chains.txt of the stitch, compared with the netlist")
    chains.add_argument("--max-chain", type=int, default=TOP_CHAIN_FLOPS)
    chains.add_argument("--max-spread", type=int, default=SLICE_CHAIN_SPREAD)

    ir = commands.add_parser("ir", help="static IR drop of both levels at the specification's power")
    ir.add_argument("--power", required=True, help="figures of the flat shift-power session")
    ir.add_argument("--slice-report", required=True)
    ir.add_argument("--top-report", required=True)
    ir.add_argument("--power-factor", type=float, default=IR_POWER_FACTOR)
    ir.add_argument("--sram-mw", type=float, default=SRAM_MW)
    ir.add_argument("--max-ir", type=float, default=IR_DROP_PCT, help="percent of the supply, per rail")

    belongs = commands.add_parser("belongs", help="prove by content that a level's sign-off run, netlist, parasitics "
                                  "and views belong to the layout under check")
    belongs.add_argument("name", help="the level, as its sign-off folder is named")
    belongs.add_argument("--def", dest="def_file", required=True, help="the level's DEF under check")
    belongs.add_argument("--gds", help="the level's GDS under check")
    belongs.add_argument("--report", help="report.json of the level's sign-off run; where its folder is absent, "
                         "the flow's files stand in")
    belongs.add_argument("--require-report", action="store_true", help="fail where the sign-off run is absent")
    belongs.add_argument("--also", nargs="+", default=[], help="other files, compared where the report lists them")
    belongs.add_argument("--netlist", help="the netlist that the checks read")
    belongs.add_argument("--spef", nargs="+", default=[], help="the parasitics that the checks read with the netlist")
    belongs.add_argument("--views", help="views folder with its manifest.json")
    belongs.add_argument("--flow-final", nargs="+", default=[], help="the flow's final DEF, netlist and SPEF of the level")
    belongs.add_argument("--record", help="sha256 list of every file checked, rewritten only when it changes")

    manifest = commands.add_parser("manifest", help="list views with the files that they were written from")
    manifest.add_argument("views", nargs="+")
    manifest.add_argument("--out", required=True)
    manifest.add_argument("--database", required=True)
    manifest.add_argument("--def", dest="def_file")
    manifest.add_argument("--netlist")
    manifest.add_argument("--parasitics")

    options = parser.parse_args()
    if options.command == "chains" and options.level == "top" and not options.netlist:
        parser.error("chains --level top needs --netlist")
    if options.command == "belongs" and options.spef and not options.netlist:
        parser.error("belongs --spef needs --netlist")
    if options.command == "belongs" and bool(options.views) != bool(options.flow_final):
        parser.error("belongs --views and --flow-final go together")
    try:
        if options.command == "slew-limit":
            limit = clock_slew_limit(options.sdc)
            print("" if limit is None else f"{limit:g}")
            return 0
        run = {"timing": check_timing, "clock": check_clock, "slice-area": check_slice_area,
               "channels": check_channels, "cells": check_cells, "chains": check_chains, "ir": check_ir,
               "belongs": check_belongs, "manifest": write_manifest}
        return run[options.command](options)
    except Failure as error:
        print(f"FAIL {options.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
