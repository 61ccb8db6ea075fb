#!/usr/bin/env python3
"""Functional ECO patch from a routed netlist and a new synthesized netlist

Both netlists are simulated from the same random register and input values.
Each net of the new netlist is paired with a net of the routed one that has
the same function, first by structure (same cell function on paired inputs)
and then by simulated signature. Compare points (register D pins, macro and
clock gate inputs, outputs) whose function differs are driven from copies of
the new netlist's unpaired cells. New registers become scan flops.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if brace != -1 and brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        body = text[start:index]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            pin_start = pin.end()
            depth = 1
            pin_index = pin_start
            while depth:
                brace = body.find("{", pin_index)
                close = body.find("}", pin_index)
                if brace != -1 and brace < close:
                    depth += 1
                    pin_index = brace + 1
                else:
                    depth -= 1
                    pin_index = close + 1
            pin_body = body[pin_start:pin_index]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            clock = re.search(r"\bclock\s*:\s*true", pin_body)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "input",
                "function": function.group(1) if function else None,
                "clock": bool(clock),
            }
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            window = body[bus.end():bus.end() + 400]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", window)
            pins[bus.group(1)] = {
                "direction": direction.group(1) if direction else "input",
                "function": None,
                "clock": False,
            }
        sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body)) or \
            bool(re.search(r"\bmemory\s*\(", body))
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    # a constant 1 is every pattern's 1, not the integer
    text = re.sub(r"\b1\b", "M", text)
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) == "M" else f"v['{m.group(1)}']", text)
    for name in re.findall(r"v\['(\w+)'\]", text):
        if name not in inputs:
            raise ValueError(f"function {expression} names {name}, not an input")
    return eval(f"lambda v, M: ({text}) & M")


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*)\bendmodule", text, re.S)
        self.name = module.group(1)
        body = module.group(3)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                rest = statement[len(word):].strip()
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = (bus.group(3) if bus else rest).split(",")
                for raw in names:
                    base = unescape(raw)
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        bits = [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [base]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            if word in ("wire", "reg", "assign", "supply0", "supply1"):
                if word == "assign":
                    raise SystemExit(f"eco_patch: {path} has an assign statement: {statement[:80]}")
                continue
            match = re.match(r"(\w+)\s+(\\\S+|[\w\$\.\[\]]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_patch: unparsed statement in {path}: {statement[:120]}")
            master, instance, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for bus in re.finditer(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", connections):
                bits = [unescape(b) for b in bus.group(2).split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{bus.group(1)}[{index}]"] = net
            connections = re.sub(r"\.(\w+)\s*\(\s*\{[^}]*\}\s*\)", "", connections)
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]\.\$]+)?\s*\)", connections):
                if pin.group(2) is None:
                    continue
                net = unescape(pin.group(2))
                if re.fullmatch(r"\d+'b[01]", net):
                    raise SystemExit(f"eco_patch: constant pin in {path}: {instance}")
                pins[pin.group(1)] = net
            self.instances[instance] = (master, pins)
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty for {master} ({instance})")
            for pin, net in pins.items():
                info = pin_info(cell, pin, None)
                if info is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin}")
                if info["direction"] == "output":
                    if net in self.drivers:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in self.inputs:
            self.drivers[port] = ("", port)


def pin_info(cell, pin, default=KeyError):
    info = cell["pins"].get(pin)
    if info is None and "[" in pin:
        info = cell["pins"].get(pin.split("[", 1)[0])
    if info is None and default is KeyError:
        raise KeyError(pin)
    return info


def register_key(name):
    return name.split("$", 1)[0]


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------


class Simulation:
    def __init__(self, netlist, values, mask, constants):
        self.netlist = netlist
        self.mask = mask
        self.value = {}
        library = netlist.library
        for port in netlist.inputs:
            self.value[port] = constants.get(port, values(("port", port)))
        order = []
        pending = {}
        ready = []
        for instance, (master, pins) in netlist.instances.items():
            cell = library[master]
            if cell["sequential"] or master not in COMBINATIONAL:
                for pin, net in pins.items():
                    info = pin_info(cell, pin)
                    if info["direction"] == "output":
                        self.value[net] = source_value(netlist, instance, master, pin, values, mask)
                continue
            inputs = [net for pin, net in pins.items() if pin_info(cell, pin)["direction"] != "output"]
            pending[instance] = len(inputs)
            if not inputs:
                ready.append(instance)
        waiting = defaultdict(list)
        for instance in pending:
            master, pins = netlist.instances[instance]
            cell = library[master]
            for pin, net in pins.items():
                if pin_info(cell, pin)["direction"] != "output":
                    waiting[net].append(instance)
        known = set(self.value)
        for net in list(known):
            for instance in waiting.get(net, []):
                pending[instance] -= 1
                if pending[instance] == 0:
                    ready.append(instance)
        while ready:
            instance = ready.pop()
            order.append(instance)
            master, pins = netlist.instances[instance]
            cell = library[master]
            local = {pin: self.value.get(net, 0) for pin, net in pins.items()
                     if pin_info(cell, pin)["direction"] != "output"}
            for pin, net in pins.items():
                if pin_info(cell, pin)["direction"] == "output":
                    self.value[net] = COMBINATIONAL[master][pin](local, mask)
                    for load in waiting.get(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        stuck = [i for i, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit(f"eco_patch: {len(stuck)} cells in a loop or undriven, e.g. {stuck[:3]}")
        self.order = order


COMBINATIONAL = {}


def source_value(netlist, instance, master, pin, values, mask):
    if master.startswith("TIEHI"):
        return mask
    if master.startswith("TIELO"):
        return 0
    if pin == "QN":
        return ~values(("reg", register_key(instance))) & mask
    if pin == "Q":
        return values(("reg", register_key(instance)))
    return values(("pin", instance, pin))


def compare_points(netlist):
    """Sinks whose function the ECO must give: name -> net"""
    points = {}
    library = netlist.library
    for instance, (master, pins) in netlist.instances.items():
        cell = library[master]
        if master.startswith(("SDFH", "DFFHQN")):
            points[("D", register_key(instance))] = pins["D"]
        elif cell["sequential"] or master not in COMBINATIONAL:
            for pin, net in pins.items():
                info = pin_info(cell, pin)
                if info["direction"] != "output" and not info["clock"] and pin not in ("SE", "SI"):
                    points[("pin", instance, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


# ---------------------------------------------------------------------------
# Pairing and patch
# ---------------------------------------------------------------------------


class Prover:
    """Proves with a SAT solver that paired nets are equal for every value of
    the registers, inputs and macro outputs, so that the patch rests on no
    pair that simulation alone matched"""

    def __init__(self, routed, new, library, constants, reset, seconds):
        import z3
        self.z3 = z3
        self.netlists = {"routed": routed, "new": new}
        self.library = library
        self.constants = constants
        self.reset = reset
        self.milliseconds = int(seconds * 1000)
        self.one = z3.BitVecVal(1, 1)
        self.zero = z3.BitVecVal(0, 1)
        self.cache = {}
        self.proved = set()

    def source(self, name):
        return self.z3.BitVec(name, 1)

    def expression(self, which, net, forced=None):
        key = (which, net, tuple(sorted((forced or {}).items())))
        if key in self.cache:
            return self.cache[key]
        netlist = self.netlists[which]
        stack = [net]
        while stack:
            current = stack[-1]
            current_key = (which, current, key[2])
            if current_key in self.cache:
                stack.pop()
                continue
            if forced and current in forced:
                self.cache[current_key] = self.one if forced[current] else self.zero
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                raise SystemExit(f"eco_patch: proof meets undriven net {current}")
            instance, pin = driver
            if not instance:
                if current in self.constants:
                    value = self.one if self.constants[current] else self.zero
                else:
                    value = self.source("port:" + current)
                self.cache[current_key] = value
                stack.pop()
                continue
            master, pins = netlist.instances[instance]
            cell = self.library[master]
            if cell["sequential"] or master not in COMBINATIONAL:
                if master.startswith(("DFFHQN", "SDFH")) and pin == "QN":
                    value = ~self.source("reg:" + register_key(instance))
                elif master.startswith(("DFFHQN", "SDFH")) and pin == "Q":
                    value = self.source("reg:" + register_key(instance))
                else:
                    value = self.source(f"pin:{instance}/{pin}")
                self.cache[current_key] = value
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if pin_info(cell, p)["direction"] != "output"}
            missing = [n for n in inputs.values() if (which, n, key[2]) not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            local = {p: self.cache[(which, n, key[2])] for p, n in inputs.items()}
            self.cache[current_key] = COMBINATIONAL[master][pin](local, self.one)
            stack.pop()
        return self.cache[key]

    def equal(self, first, second):
        solver = self.z3.Solver()
        solver.set("timeout", self.milliseconds)
        solver.add(first != second)
        return solver.check() == self.z3.unsat

    def check_pairs(self, used, pair):
        unproved = []
        for new_net, old_net in used.items():
            if (new_net, old_net) in self.proved:
                continue
            if self.equal(self.expression("new", new_net), self.expression("routed", old_net)):
                self.proved.add((new_net, old_net))
            else:
                unproved.append(new_net)
        print(f"ECO patch: {len(self.proved)} pairs proved, {len(unproved)} not", flush=True)
        return unproved

    def check_unchanged(self, routed_points, new_points, changed, patterns):
        # compare points of the named registers that simulation found unchanged
        moved = []
        checked = 0
        for key, old_net in routed_points.items():
            if key in changed or ("same", key) in self.proved:
                continue
            name = key[1] if key[0] != "pin" else f"{key[1]}/{key[2]}"
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            checked += 1
            if self.equal(self.expression("routed", old_net), self.expression("new", new_points[key])):
                self.proved.add(("same", key))
            else:
                moved.append(key)
        print(f"ECO patch: {checked} compare points proved or moved, {len(moved)} moved", flush=True)
        return moved

    def check_resets(self, gated_nets, reset_value):
        # the reset gate stands only where the reset alone sets the register
        unproved = []
        for net in sorted(gated_nets):
            kind = reset_value(net)
            if ("reset", net) in self.proved:
                continue
            value = self.expression("new", net, {self.reset: 0})
            if self.equal(value, self.one if kind else self.zero):
                self.proved.add(("reset", net))
            else:
                raise SystemExit(f"eco_patch: the register at {net} is not set by the reset alone")
        return unproved


def function_key(library, master):
    pins = library[master]["pins"]
    outputs = tuple(sorted((pin, info["function"]) for pin, info in pins.items() if info["direction"] == "output"))
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--scan-flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--reset", default="rst_n", help="synchronous reset, active low")
    parser.add_argument("--prove-seconds", type=float, default=20.0, help="time for each proof")
    parser.add_argument("--prove-unchanged", action="append", default=[], metavar="PATTERN",
                        help="registers, pins or ports whose sameness is proved, not only simulated")
    parser.add_argument("--scan-only", action="append", default=[], metavar="PATTERN",
                        help="cells of the routed netlist that serve only the scan path, such as lockup "
                             "latches, and are no compare points")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--inv-cell", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="patch as Tcl lists")
    parser.add_argument("--report", required=True, help="patch summary as JSON")
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        library.update(liberty_cells(path))
    for master, cell in library.items():
        if cell["sequential"]:
            continue
        outputs = {pin: info for pin, info in cell["pins"].items() if info["direction"] == "output"}
        if not outputs or any(info["function"] is None for info in outputs.values()):
            continue
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] != "output"]
        COMBINATIONAL[master] = {pin: compile_function(info["function"], inputs) for pin, info in outputs.items()}

    print("ECO patch: reading netlists", flush=True)
    routed = Netlist(args.routed, library)
    new = Netlist(args.new, library)

    mask = (1 << args.patterns) - 1
    generator = random.Random(args.seed)
    cache = {}

    def values(key):
        if key not in cache:
            cache[key] = generator.getrandbits(args.patterns)
        return cache[key]

    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = mask if value == "1" else 0

    print("ECO patch: simulating both netlists", flush=True)
    routed_sim = Simulation(routed, values, mask, constants)
    new_sim = Simulation(new, values, mask, constants)

    routed_points = compare_points(routed)
    scan_only = [key for key in routed_points
                 if key[0] == "pin" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.scan_only)]
    for key in scan_only:
        del routed_points[key]
    if args.scan_only:
        print(f"ECO patch: {len(scan_only)} inputs of scan-only cells are no compare points", flush=True)
    new_points = compare_points(new)
    missing = [key for key in routed_points if key not in new_points]
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} compare points of the routed netlist are gone, e.g. {missing[:3]}")
    added_registers = sorted(key[1] for key in new_points if key not in routed_points and key[0] == "D")
    other_added = [key for key in new_points if key not in routed_points and key[0] != "D"]
    if other_added:
        raise SystemExit(f"eco_patch: new compare points other than registers: {other_added[:3]}")

    routed_registers = {}
    for instance, (master, pins) in routed.instances.items():
        if master.startswith(("SDFH", "DFFHQN")):
            routed_registers[register_key(instance)] = instance

    # Roots of the routed netlist's buffer chains
    def is_buffer(master):
        return master in COMBINATIONAL and function_key(library, master) in BUFFER_KEYS

    buffer_keys = set()
    for master in COMBINATIONAL:
        pins = library[master]["pins"]
        outs = [info["function"] for info in pins.values() if info["direction"] == "output"]
        ins = [pin for pin, info in pins.items() if info["direction"] != "output"]
        if len(outs) == 1 and len(ins) == 1 and outs[0].replace("(", "").replace(")", "").strip() == ins[0]:
            buffer_keys.add(function_key(library, master))
    BUFFER_KEYS.update(buffer_keys)

    def root(net):
        seen = 0
        while True:
            driver = routed.drivers.get(net)
            if not driver or not driver[0]:
                return net
            master, pins = routed.instances[driver[0]]
            if not is_buffer(master):
                return net
            net = next(n for p, n in pins.items() if pin_info(library[master], p)["direction"] != "output")
            seen += 1
            if seen > 1000:
                return net

    # Signatures of the routed netlist's root nets
    by_signature = defaultdict(list)
    for net, value in routed_sim.value.items():
        if root(net) == net:
            by_signature[value].append(net)

    # Structure of the routed netlist: cell function on root inputs
    structure = {}
    for instance, (master, pins) in routed.instances.items():
        if master not in COMBINATIONAL or is_buffer(master):
            continue
        cell = library[master]
        inputs = tuple(sorted((pin, root(net)) for pin, net in pins.items() if pin_info(cell, pin)["direction"] != "output"))
        for pin, net in pins.items():
            if pin_info(cell, pin)["direction"] == "output":
                structure[(function_key(library, master), pin, inputs)] = net

    # Pair the new netlist's nets, inputs first. Signatures that are almost
    # constant pair nothing, since rare values would let unequal nets match.
    threshold = max(4, args.patterns // 512)
    pair = {}
    for port in new.inputs:
        pair[port] = port
    for instance, (master, pins) in new.instances.items():
        cell = library[master]
        if cell["sequential"] or master not in COMBINATIONAL:
            for pin, net in pins.items():
                if pin_info(cell, pin)["direction"] != "output":
                    continue
                if master.startswith(("DFFHQN", "SDFH")):
                    key = register_key(instance)
                    if key in routed_registers:
                        pair[net] = routed.instances[routed_registers[key]][1]["QN"]
                elif instance in routed.instances and pin in routed.instances[instance][1]:
                    pair[net] = routed.instances[instance][1][pin]
    unpaired = []
    for instance in new_sim.order:
        master, pins = new.instances[instance]
        cell = library[master]
        inputs = tuple(sorted((pin, pair.get(net)) for pin, net in pins.items() if pin_info(cell, pin)["direction"] != "output"))
        for pin, net in pins.items():
            if pin_info(cell, pin)["direction"] != "output":
                continue
            found = None
            if all(old is not None for _, old in inputs):
                found = structure.get((function_key(library, master), pin, tuple((p, root(o)) for p, o in inputs)))
            value = new_sim.value[net]
            ones = bin(value).count("1")
            if found is not None and routed_sim.value[found] != value:
                found = None
            if found is None and threshold <= ones <= args.patterns - threshold:
                candidates = by_signature.get(value)
                if candidates:
                    found = candidates[0]
            if found is not None:
                pair[net] = found
            else:
                unpaired.append(net)

    # Drop pairs that differ on a second, independent set of values
    second_generator = random.Random(args.seed + 500)
    second_cache = {}

    def second_values(key):
        if key not in second_cache:
            second_cache[key] = second_generator.getrandbits(args.patterns)
        return second_cache[key]

    new_second = Simulation(new, second_values, mask, constants)
    routed_second = Simulation(routed, second_values, mask, constants)
    dropped = [net for net, old in pair.items()
               if net in new_second.value and new_second.value[net] != routed_second.value.get(old)]
    for net in dropped:
        del pair[net]
    print(f"ECO patch: {len(pair)} nets paired, {len(dropped)} pairs dropped on a second set of values", flush=True)

    # Compare points whose function changed
    undriven = [net for net in list(routed_points.values()) if net not in routed_sim.value]
    undriven += [net for net in new_points.values() if net not in new_sim.value]
    if undriven:
        raise SystemExit(f"eco_patch: compare points on undriven nets, e.g. {undriven[:5]}")
    changed = set()
    for key, old_net in routed_points.items():
        new_net = new_points[key]
        if routed_sim.value[old_net] != new_sim.value[new_net] or \
                routed_second.value[old_net] != new_second.value[new_net]:
            changed.add(key)
    print(f"ECO patch: {len(changed)} changed compare points, {len(added_registers)} new registers, "
          f"{len(unpaired)} unpaired nets of {len(new_sim.value)}", flush=True)

    # Registers with a synchronous reset get the reset as the last gate, so
    # that the reset's late arrival does not pass through the copied cones.
    # The cones are copied with the reset held inactive.
    reset = args.reset
    depends = {reset: True}
    only_reset = {reset: True}
    for instance, (master, pins) in new.instances.items():
        cell = library[master]
        if cell["sequential"] or master not in COMBINATIONAL:
            for pin, net in pins.items():
                if pin_info(cell, pin)["direction"] == "output":
                    depends[net] = False
                    only_reset[net] = master.startswith(("TIEHI", "TIELO"))
    for port in new.inputs:
        depends.setdefault(port, False)
        only_reset.setdefault(port, False)
    for instance in new_sim.order:
        master, pins = new.instances[instance]
        cell = library[master]
        inputs = [net for pin, net in pins.items() if pin_info(cell, pin)["direction"] != "output"]
        for pin, net in pins.items():
            if pin_info(cell, pin)["direction"] == "output":
                depends[net] = any(depends[n] for n in inputs)
                only_reset[net] = all(only_reset[n] for n in inputs)
    active = Simulation(new, values, mask, {**constants, reset: mask})
    asserted = Simulation(new, values, mask, {**constants, reset: 0})

    def reset_value(net):
        if not depends.get(net):
            return None
        value = asserted.value[net]
        if value == 0:
            return 0
        if value == mask:
            return 1
        return None

    def used_pairs(cells, registers_list, rewire_list):
        used = {}
        reverse = {}
        for net, old in pair.items():
            reverse.setdefault(old, []).append(net)
        for master, connections in cells.values():
            for p, n in connections.items():
                if pin_info(library[master], p)["direction"] != "output" and not n.startswith("eco_"):
                    for new_net in reverse.get(n, []):
                        used[new_net] = n
        for _, target, _ in registers_list:
            for new_net in reverse.get(target, []):
                used[new_net] = target
        for _, _, target in rewire_list:
            for new_net in reverse.get(target, []):
                used[new_net] = target
        return used

    prover = Prover(routed, new, library, constants, args.reset, args.prove_seconds)
    gated_nets = set()

    sys.setrecursionlimit(100000)
    check_constants = None
    for attempt in range(24):
        # Copy the cones behind changed points and new registers
        new_cells = {}
        new_nets = set()

        def need(net):
            if net in pair and pair[net] is not None:
                return pair[net]
            driver = new.drivers.get(net)
            if driver is None:
                raise SystemExit(f"eco_patch: new net {net} has no driver")
            instance, pin = driver
            master, pins = new.instances[instance]
            if instance in new_cells:
                return f"eco_{net}"
            if master.startswith(("DFFHQN", "SDFH")):
                new_nets.add(f"eco_{net}")
                return f"eco_{net}"
            if library[master]["sequential"] or master not in COMBINATIONAL:
                raise SystemExit(f"eco_patch: unpaired output of {master} {instance}")
            new_cells[instance] = None
            connections = {}
            for p, n in pins.items():
                if pin_info(library[master], p)["direction"] == "output":
                    connections[p] = f"eco_{n}"
                    new_nets.add(f"eco_{n}")
                else:
                    connections[p] = need(n)
            new_cells[instance] = (master, connections)
            return f"eco_{net}"

        def need_active(net):
            if only_reset.get(net):
                return "eco_tie_high" if active.value[net] == mask else "eco_tie_low"
            if not depends.get(net):
                return need(net)
            name = f"eco_{net}_active"
            if name in new_nets:
                return name
            instance, pin = new.drivers[net]
            master, pins = new.instances[instance]
            connections = {}
            for p, n in pins.items():
                if pin_info(library[master], p)["direction"] == "output":
                    connections[p] = f"eco_{n}_active"
                    new_nets.add(f"eco_{n}_active")
                else:
                    connections[p] = need_active(n)
            new_cells[instance + "_active"] = (master, connections)
            return name

        def gated(net):
            kind = reset_value(net)
            if kind is None:
                return need(net)
            gated_nets.add(net)
            data = need_active(net)
            name = f"eco_{net}_gated"
            new_nets.add(name)
            if kind == 0:
                new_cells[net + "_gate"] = (args.and_cell, {"A": reset, "B": data, "Y": name})
            else:
                new_nets.add(f"eco_{net}_reset")
                new_cells[net + "_reset"] = (args.inv_cell, {"A": reset, "Y": f"eco_{net}_reset"})
                new_cells[net + "_gate"] = (args.or_cell, {"A": f"eco_{net}_reset", "B": data, "Y": name})
            return name

        sys.setrecursionlimit(100000)
        rewires = []
        for key in sorted(changed):
            target = gated(new_points[key]) if key[0] == "D" else need(new_points[key])
            if key[0] == "D":
                rewires.append((routed_registers[key[1]], "D", target))
            elif key[0] == "pin":
                rewires.append((key[1], key[2], target))
            else:
                driver = routed.drivers[key[1]]
                master, pins = routed.instances[driver[0]]
                if not is_buffer(master):
                    raise SystemExit(f"eco_patch: changed output {key[1]} is not driven by a buffer")
                in_pin = next(p for p in pins if pin_info(library[master], p)["direction"] != "output")
                rewires.append((driver[0], in_pin, target))

        registers = []
        for key in added_registers:
            instance = next(i for i in new.instances if register_key(i) == key and new.instances[i][0].startswith("DFFHQN"))
            master, pins = new.instances[instance]
            registers.append([instance, gated(pins["D"]), pins["QN"]])
        for register in registers:
            register[2] = f"eco_{register[2]}" if f"eco_{register[2]}" in new_nets else None

        # Check the patch by simulating the patched routed netlist on fresh values
        check_patterns = 4096
        check_mask = (1 << check_patterns) - 1
        check_generator = random.Random(args.seed + 1000 + attempt)
        check_cache = {}

        def check_values(key):
            if key not in check_cache:
                check_cache[key] = check_generator.getrandbits(check_patterns)
            return check_cache[key]

        check_constants = {p: (check_mask if v else 0) for p, v in constants.items()}
        new_check = Simulation(new, check_values, check_mask, check_constants)
        old_check = Simulation(routed, check_values, check_mask, check_constants)
        value = dict(old_check.value)
        value["eco_tie_high"] = check_mask
        value["eco_tie_low"] = 0
        for instance, _, qn in registers:
            if qn:
                value[qn] = ~check_values(("reg", register_key(instance))) & check_mask
        driver_of = {}
        for instance, (master, connections) in new_cells.items():
            for p, n in connections.items():
                if pin_info(library[master], p)["direction"] == "output":
                    driver_of[n] = (instance, master, connections)

        def value_of(name):
            if name in value:
                return value[name]
            instance, master, connections = driver_of[name]
            local = {p: value_of(n) for p, n in connections.items() if pin_info(library[master], p)["direction"] != "output"}
            for p, n in connections.items():
                if pin_info(library[master], p)["direction"] == "output":
                    value[n] = COMBINATIONAL[master][p](local, check_mask)
            return value[name]

        failures = []
        rewired = {(inst, pin): target for inst, pin, target in rewires}
        for key, old_net in routed_points.items():
            new_net = new_points[key]
            expected = new_check.value[new_net]
            if key[0] == "D":
                target = rewired.get((routed_registers[key[1]], "D"))
            elif key[0] == "pin":
                target = rewired.get((key[1], key[2]))
            else:
                driver = routed.drivers[key[1]]
                target = None
                for (inst, pin), t in rewired.items():
                    if inst == driver[0]:
                        target = t
            got = value_of(target) if target else old_check.value[old_net]
            if got != expected:
                failures.append(key)
        for instance, d_net, qn in registers:
            key = ("D", register_key(instance))
            if value_of(d_net) != new_check.value[new_points[key]]:
                failures.append(key)
        print(f"ECO patch: check {attempt + 1} on {check_patterns} fresh patterns: {len(failures)} compare points differ",
              flush=True)
        if not failures:
            moved = prover.check_unchanged(routed_points, new_points, changed, args.prove_unchanged)
            if moved:
                changed.update(moved)
                print(f"ECO patch: {len(moved)} compare points not proved unchanged, now patched", flush=True)
                continue
            unproved = prover.check_pairs(used_pairs(new_cells, registers, rewires), pair)
            unproved += prover.check_resets(gated_nets, reset_value)
            if not unproved:
                break
            for net in unproved:
                pair.pop(net, None)
            print(f"ECO patch: {len(unproved)} pairs or resets not proved, dropped", flush=True)
            continue
        wrong = [net for net, old in pair.items()
                 if net in new_check.value and new_check.value[net] != old_check.value.get(old)]
        for net in wrong:
            del pair[net]
        grown = [key for key in failures if key not in changed]
        changed.update(grown)
        print(f"ECO patch: {len(wrong)} pairs dropped, {len(grown)} compare points found changed", flush=True)
    else:
        for key in failures[:20]:
            print(f"ECO patch: FAIL {key}")
        raise SystemExit("eco_patch: the patch still differs or is unproved after 24 rounds")

    # Write the patch for the router
    def tcl(word):
        return "{" + word + "}"

    with open(args.out, "w") as handle:
        handle.write("# Functional ECO patch, generated by scripts/eco_patch.py\n")
        handle.write("set eco_nets {\n")
        for net in sorted(new_nets):
            handle.write(f"  {tcl(net)}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for index, (instance, (master, connections)) in enumerate(sorted(new_cells.items())):
            pins = " ".join(f"{p} {tcl(n)}" for p, n in sorted(connections.items()))
            handle.write(f"  {tcl('eco_cell_' + str(index))} {master} {{{pins}}}\n")
        handle.write("}\n")
        handle.write("set eco_registers {\n")
        for instance, d_net, qn in registers:
            handle.write(f"  {tcl(instance)} {args.scan_flop} {tcl(d_net)} {tcl(qn or '')}\n")
        handle.write("}\n")
        used = set()
        for master, connections in new_cells.values():
            used.update(n for n in connections.values() if not n.startswith("eco_"))
        used.update(d for _, d, _ in registers if not d.startswith("eco_"))
        used.update(t for _, _, t in rewires if not t.startswith("eco_"))
        handle.write("set eco_equivalents {\n")
        for net in sorted(used):
            members = []
            frontier = [net]
            while frontier:
                current = frontier.pop()
                members.append(current)
                for instance, pin in routed.loads.get(current, []):
                    master, pins = routed.instances[instance]
                    if is_buffer(master):
                        out = next(n for p, n in pins.items() if pin_info(library[master], p)["direction"] == "output")
                        frontier.append(out)
            if len(members) > 1:
                handle.write(f"  {tcl(net)} {{{' '.join(tcl(m) for m in members)}}}\n")
        handle.write("}\n")
        handle.write("set eco_rewires {\n")
        for instance, pin, target in rewires:
            handle.write(f"  {tcl(instance)} {pin} {tcl(target)}\n")
        handle.write("}\n")

    driver_cell = {}
    for instance, (master, connections) in new_cells.items():
        for p, n in connections.items():
            if pin_info(library[master], p)["direction"] == "output":
                driver_cell[n] = instance
    owner = {}
    for instance, pin, target in rewires + [(r[0], "D", r[1]) for r in registers]:
        group = re.sub(r"\[\d+\]", "[]", register_key(instance))
        stack = [target]
        while stack:
            net = stack.pop()
            cell = driver_cell.get(net)
            if cell is None or cell in owner:
                continue
            owner[cell] = group
            stack.extend(n for p, n in new_cells[cell][1].items()
                         if pin_info(library[new_cells[cell][0]], p)["direction"] != "output")
    groups = defaultdict(int)
    for cell, group in owner.items():
        groups[group] += 1
    for group, count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"ECO patch: {count:5d} new cells first needed by {group}")
    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    summary = {
        "changed_points": len(changed),
        "changed_registers": sorted({key[1] for key in changed if key[0] == "D"}),
        "changed_pins": sorted(f"{key[1]}/{key[2]}" for key in changed if key[0] == "pin"),
        "changed_ports": sorted(key[1] for key in changed if key[0] == "port"),
        "new_registers": [instance for instance, _, _ in registers],
        "new_cells": len(new_cells),
        "new_nets": len(new_nets),
        "masters": dict(sorted(masters.items())),
        "unpaired_nets": len(unpaired),
        "check_patterns": check_patterns,
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"ECO patch: {len(new_cells)} new cells, {len(registers)} new registers, {len(rewires)} rewired pins", flush=True)


BUFFER_KEYS = set()

if __name__ == "__main__":
    main()
