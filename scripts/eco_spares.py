#!/usr/bin/env python3
"""Metal-only ECO: the functional patch mapped onto placed spare gates

Reads the patch that eco_patch.py found between the routed netlist and the
netlist synthesized from the changed RTL, and rebuilds each rewired point
from the spare gates and tie nets of the routed layout, with no cell added,
removed, moved or resized. A spare gate's unused inputs keep their ties (its
AND side high, its OR side low), so each gate offers the functions of its
input subsets. The search takes nets of the routed netlist around the
changed point and tries one spare gate, then a gate behind a spare inverter,
then two gates in a row, and keeps the cheapest that gives the point's new
function on every simulated pattern. The gates come from the nearest spare
group within reach of the changed register. The rewired netlist is then
simulated against the new netlist at every compare point and each changed
point is proved with a SAT solver.

Fails if the patch needs a register, if no spare realization is found, if
no group within reach holds the gates, or if the check or proof fails.
"""

import argparse
import itertools
import json
import random
import re
import sys
from collections import defaultdict

import eco_patch as ep

# Spare classes of flow/spare_cells.tcl, with their inputs' tie levels
SPARE_CLASSES = {
    "inv": ("INVx2_ASAP7_75t_R", {"A": 0}),
    "buf": ("BUFx2_ASAP7_75t_R", {"A": 0}),
    "nor2": ("NOR2x1_ASAP7_75t_R", {"A": 0, "B": 0}),
    "ao22": ("AO22x1_ASAP7_75t_R", {"A1": 0, "A2": 0, "B1": 0, "B2": 0}),
    "oai21": ("OAI21x1_ASAP7_75t_R", {"A1": 0, "A2": 0, "B": 1}),
    "aoi21": ("AOI21x1_ASAP7_75t_R", {"A1": 1, "A2": 1, "B": 0}),
    "nand2": ("NAND2x1_ASAP7_75t_R", {"A": 1, "B": 1}),
}


def parse_patch(path):
    text = open(path).read()

    def block(name):
        match = re.search(r"^set " + name + r" \{\n(.*?)^\}", text, re.S | re.M)
        return match.group(1) if match else ""

    cells = {}
    for line in block("eco_cells").splitlines():
        match = re.match(r"\s*\{(\S+)\}\s+(\S+)\s+\{(.*)\}\s*$", line)
        if not match:
            if line.strip():
                raise SystemExit(f"eco_spares: unparsed patch cell: {line}")
            continue
        pins = dict(re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(3)))
        cells[match.group(1)] = (match.group(2), pins)
    registers = [line for line in block("eco_registers").splitlines() if line.strip()]
    rewires = []
    for line in block("eco_rewires").splitlines():
        match = re.match(r"\s*\{(.+)\}\s+(\S+)\s+\{([^}]*)\}\s*$", line)
        if not match:
            if line.strip():
                raise SystemExit(f"eco_spares: unparsed patch rewire: {line}")
            continue
        rewires.append((match.group(1), match.group(2), match.group(3)))
    return cells, registers, rewires


def read_def(path, wanted):
    """Location (um) of the named components, and every spare's"""
    places = {}
    dbu = 1000
    in_components = False
    pending = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                if line.lstrip().startswith("- "):
                    parts = line.split()
                    pending = (ep.unescape(parts[1].replace("\\", "")), parts[2])
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and pending:
                    name, master = pending
                    if name in wanted or name.startswith("spare_"):
                        places[name] = (master, int(match.group(2)) / dbu, int(match.group(3)) / dbu)
                    pending = None
    return places


def spare_functions():
    """(class, used pins, function of the used pins' values) for every
    subset of a spare's inputs, the others at their ties"""
    functions = []
    for cls, (master, ties) in SPARE_CLASSES.items():
        pins = list(ties)
        for size in range(1, len(pins) + 1):
            for used in itertools.combinations(pins, size):
                functions.append((cls, used))
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--patch", required=True, help="patch of eco_patch.py (Tcl lists)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--scan-only", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--reach", type=float, default=60.0,
                        help="largest distance (um, Manhattan) from a changed register to a spare gate")
    parser.add_argument("--depth", type=int, default=3, help="levels of fan-in searched for input nets")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prove-seconds", type=float, default=60.0)
    parser.add_argument("--out", required=True, help="rewiring as Tcl lists")
    parser.add_argument("--report", required=True, help="summary as JSON")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = {}
    for path in args.lib:
        library.update(ep.liberty_cells(path))
    for master, cell in library.items():
        if cell["sequential"]:
            continue
        outputs = {pin: info for pin, info in cell["pins"].items() if info["direction"] == "output"}
        if not outputs or any(info["function"] is None for info in outputs.values()):
            continue
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] != "output"]
        ep.COMBINATIONAL[master] = {pin: ep.compile_function(info["function"], inputs) for pin, info in outputs.items()}

    cells, registers, rewires = parse_patch(args.patch)
    if registers:
        raise SystemExit(f"eco_spares: the patch needs {len(registers)} new registers, and the spare groups hold "
                         "no flop: this change needs the base layers")
    if not rewires:
        raise SystemExit("eco_spares: the patch rewires nothing")

    print("ECO spares: reading netlists", flush=True)
    routed = ep.Netlist(args.routed, library)
    new = ep.Netlist(args.new, library)
    mask = (1 << args.patterns) - 1
    constants = {}
    for item in args.hold:
        port, value = item.split("=")
        constants[port] = mask if value == "1" else 0

    def make_values(seed):
        generator = random.Random(seed)
        cache = {}

        def values(key):
            if key not in cache:
                cache[key] = generator.getrandbits(args.patterns)
            return cache[key]
        return values

    values = make_values(args.seed)
    routed_sim = ep.Simulation(routed, values, mask, constants)
    sig = dict(routed_sim.value)

    # The patch's cells on the routed netlist's values
    remaining = dict(cells)
    while remaining:
        progress = False
        for name, (master, pins) in list(remaining.items()):
            cell = library[master]
            ins = {p: n for p, n in pins.items() if ep.pin_info(cell, p)["direction"] != "output"}
            if all(n in sig for n in ins.values()):
                local = {p: sig[n] for p, n in ins.items()}
                for p, n in pins.items():
                    if ep.pin_info(cell, p)["direction"] == "output":
                        sig[n] = ep.COMBINATIONAL[master][p](local, mask)
                del remaining[name]
                progress = True
        if not progress:
            raise SystemExit(f"eco_spares: patch cells with undriven inputs: {sorted(remaining)[:3]}")

    # Spare groups: each gate's group is the tie net on its inputs
    spare_cells = {}
    for instance, (master, pins) in routed.instances.items():
        if not instance.startswith("spare_") or instance.startswith("spare_tie"):
            continue
        cls = instance.split("_")[1]
        if cls not in SPARE_CLASSES or SPARE_CLASSES[cls][0] != master:
            raise SystemExit(f"eco_spares: spare {instance} is a {master}, not a {cls} of the spare group")
        groups = {re.sub(r"spare_(low|high)_", "", n) for p, n in pins.items()
                  if ep.pin_info(library[master], p)["direction"] != "output"}
        if len(groups) != 1 or not all(n.startswith("spare_") for p, n in pins.items()
                                       if ep.pin_info(library[master], p)["direction"] != "output"):
            continue  # already used by an earlier ECO
        if any(ep.pin_info(library[master], p)["direction"] == "output" for p in pins):
            continue
        spare_cells[instance] = (cls, groups.pop())
    ties = {}
    for instance, (master, pins) in routed.instances.items():
        if instance.startswith("spare_tie"):
            for p, n in pins.items():
                ties[n] = instance
    registers_wanted = {inst for inst, _, _ in rewires}
    places = read_def(args.def_file, registers_wanted)
    missing = [name for name in list(registers_wanted) + list(spare_cells) if name not in places]
    if missing:
        raise SystemExit(f"eco_spares: no placement in the DEF for {missing[:3]}")
    print(f"ECO spares: {len(spare_cells)} free spare gates in "
          f"{len({g for _, g in spare_cells.values()})} groups", flush=True)

    functions = spare_functions()

    def evaluate(cls, used, inputs):
        master, tie_levels = SPARE_CLASSES[cls]
        local = {p: (mask if level else 0) for p, level in tie_levels.items()}
        for p, value in zip(used, inputs):
            local[p] = value
        return ep.COMBINATIONAL[master]["Y"](local, mask)

    clock_like = re.compile(r"clknet|clock_|^tck$|^clk$")
    used_spares = set()
    connections = []
    reg_rewires = []
    new_nets = []
    report_points = []

    for point, (instance, pin, target) in enumerate(rewires):
        target_value = sig[target]
        old_net = routed.instances[instance][1][pin]
        rx, ry = places[instance][1], places[instance][2]

        # Input nets: the old point's fan-in and the patch's inputs, a few levels deep
        candidates = {}

        def add(net, depth):
            if net in candidates and candidates[net] <= depth:
                return
            if clock_like.search(net) or net not in sig:
                return
            candidates[net] = depth
            if depth >= args.depth:
                return
            driver = routed.drivers.get(net)
            if not driver or not driver[0]:
                return
            master, pins = routed.instances[driver[0]]
            if library[master]["sequential"] or master not in ep.COMBINATIONAL:
                return
            for p, n in pins.items():
                if ep.pin_info(library[master], p)["direction"] != "output":
                    add(n, depth + 1)

        add(old_net, 0)
        for master, pins in cells.values():
            for p, n in pins.items():
                if ep.pin_info(library[master], p)["direction"] != "output" and n in routed_sim.value:
                    add(n, 1)
        # one net for each value, the shallowest
        by_value = {}
        for net, depth in sorted(candidates.items(), key=lambda item: (item[1], item[0])):
            by_value.setdefault(sig[net], net)
        nets = list(by_value.values())
        values_of = [sig[n] for n in nets]
        print(f"ECO spares: {instance}/{pin}: {len(nets)} distinct input nets within {args.depth} levels", flush=True)

        solutions = []
        # one gate
        for cls, used in functions:
            for combo in itertools.permutations(range(len(nets)), len(used)):
                if len(used) > 3:
                    break
                if evaluate(cls, used, [values_of[i] for i in combo]) == target_value:
                    solutions.append([(cls, used, [nets[i] for i in combo])])
            if solutions:
                break
        # a gate behind a spare inverter on one input
        if not solutions:
            inverted = [(~v) & mask for v in values_of]
            for cls, used in functions:
                if len(used) > 3 or cls in ("inv", "buf"):
                    continue
                for combo in itertools.permutations(range(len(nets)), len(used)):
                    for slot in range(len(used)):
                        inputs = [values_of[i] for i in combo]
                        inputs[slot] = inverted[combo[slot]]
                        if evaluate(cls, used, inputs) == target_value:
                            names = [nets[i] for i in combo]
                            names[slot] = ("inv", nets[combo[slot]])
                            solutions.append([("inv", ("A",), [nets[combo[slot]]]), (cls, used, names)])
                    if len(solutions) > 20:
                        break
                if solutions:
                    break
        if not solutions:
            raise SystemExit(f"eco_spares: no realization of {instance}/{pin} with at most two spare gates "
                             f"on {len(nets)} nets within {args.depth} levels")

        # Nearest group with the gates, within reach of the register
        def group_choice(solution):
            need = defaultdict(int)
            for cls, _, _ in solution:
                need[cls] += 1
            best = None
            by_group = defaultdict(list)
            for name, (cls, group) in spare_cells.items():
                if name not in used_spares:
                    by_group[group].append(name)
            for group, names in by_group.items():
                chosen = []
                distance = 0.0
                ok = True
                for cls, count in need.items():
                    members = sorted((n for n in names if spare_cells[n][0] == cls),
                                     key=lambda n: abs(places[n][1] - rx) + abs(places[n][2] - ry))
                    if len(members) < count:
                        ok = False
                        break
                    chosen += [(cls, n) for n in members[:count]]
                if not ok:
                    continue
                distance = max(abs(places[n][1] - rx) + abs(places[n][2] - ry) for _, n in chosen)
                if distance <= args.reach and (best is None or distance < best[0]):
                    best = (distance, group, chosen)
            return best

        choices = [(len(s), group_choice(s), s) for s in solutions]
        choices = [c for c in choices if c[1] is not None]
        if not choices:
            raise SystemExit(f"eco_spares: no spare group within {args.reach} um of {instance} holds the gates of "
                             f"any of {len(solutions)} realizations")
        choices.sort(key=lambda c: (c[0], c[1][0]))
        _, (distance, group, chosen), solution = choices[0]
        pool = defaultdict(list)
        for cls, name in chosen:
            pool[cls].append(name)
        outputs = {}
        gates = []
        for step, (cls, used, ins) in enumerate(solution):
            name = pool[cls].pop(0)
            used_spares.add(name)
            out_net = f"eco_spare_net_{point}_{step}"
            new_nets.append(out_net)
            outputs[step] = out_net
            inputs = []
            for p, n in zip(used, ins):
                net = outputs[0] if isinstance(n, tuple) else n
                connections.append((name, p, net))
                inputs.append(f"{p}={net}")
            connections.append((name, "Y", out_net))
            gates.append({"instance": name, "master": SPARE_CLASSES[cls][0], "group": int(group),
                          "x_um": places[name][1], "y_um": places[name][2],
                          "distance_um": round(abs(places[name][1] - rx) + abs(places[name][2] - ry), 3),
                          "inputs": inputs, "output": out_net})
        final_net = outputs[len(solution) - 1]
        reg_rewires.append((instance, pin, final_net, old_net))
        report_points.append({"register": instance, "pin": pin, "old_net": old_net, "new_net": final_net,
                              "register_x_um": rx, "register_y_um": ry, "group": int(group),
                              "gates": gates, "realizations_found": len(solutions)})
        print(f"ECO spares: {instance}/{pin} from {len(solution)} spare gates of group {group}, "
              f"at most {distance:.1f} um away: " +
              "; ".join(f"{g['instance']} {g['master']} {' '.join(g['inputs'])} -> {g['output']}" for g in gates),
              flush=True)

    # The rewired netlist
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    for name, p, net in connections:
        instances[name][1][p] = net
    for name, p, net, _ in reg_rewires:
        instances[name][1][p] = net
    rewired = ep.Netlist.__new__(ep.Netlist)
    rewired.name = routed.name
    rewired.inputs = routed.inputs
    rewired.outputs = routed.outputs
    rewired.instances = instances
    rewired.library = library
    rewired.drivers = {}
    rewired.loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for p, net in pins.items():
            if ep.pin_info(library[master], p)["direction"] == "output":
                if net in rewired.drivers:
                    raise SystemExit(f"eco_spares: net {net} would have two drivers")
                rewired.drivers[net] = (name, p)
            else:
                rewired.loads[net].append((name, p))
    for port in rewired.inputs:
        rewired.drivers[port] = ("", port)

    # Every compare point against the new netlist, on fresh values
    routed_points = ep.compare_points(rewired)
    new_points = ep.compare_points(new)
    for key in list(routed_points):
        if key[0] == "pin" and any(__import__("fnmatch").fnmatchcase(key[1], pattern) for pattern in args.scan_only):
            del routed_points[key]
    differ = []
    for seed in (args.seed + 1000, args.seed + 2000):
        check_values = make_values(seed)
        a = ep.Simulation(rewired, check_values, mask, constants)
        b = ep.Simulation(new, check_values, mask, constants)
        for key, net in routed_points.items():
            if key not in new_points:
                raise SystemExit(f"eco_spares: compare point {key} is missing from the new netlist")
            if a.value[net] != b.value[new_points[key]]:
                differ.append(key)
    if differ:
        raise SystemExit(f"eco_spares: {len(set(differ))} compare points differ after the rewiring, "
                         f"e.g. {sorted(set(differ))[:3]}")
    print(f"ECO spares: {len(routed_points)} compare points equal on 2 x {args.patterns} fresh patterns", flush=True)

    prover = ep.Prover(rewired, new, library, constants, "rst_n", args.prove_seconds)
    for instance, p, net, _ in reg_rewires:
        key = ("D", ep.register_key(instance)) if p == "D" else ("pin", instance, p)
        if not prover.equal(prover.expression("routed", net), prover.expression("new", new_points[key])):
            raise SystemExit(f"eco_spares: the rewired {instance}/{p} is not proved equal to the new netlist")
    print(f"ECO spares: {len(reg_rewires)} rewired points proved equal to the new netlist", flush=True)

    # Nets whose pins change
    touched = set(new_nets)
    for name, p, net in connections:
        old = routed.instances[name][1].get(p)
        if old:
            touched.add(old)
        touched.add(net)
    for name, p, net, old in reg_rewires:
        touched.add(old)
        touched.add(net)

    with open(args.out, "w") as handle:
        handle.write("# Metal-only ECO on spare gates, generated by scripts/eco_spares.py\n")
        handle.write("set spare_nets {\n" + "".join(f"  {{{n}}}\n" for n in new_nets) + "}\n")
        handle.write("set spare_connections {\n" +
                     "".join(f"  {{{name}}} {p} {{{net}}}\n" for name, p, net in connections) + "}\n")
        handle.write("set spare_rewires {\n" +
                     "".join(f"  {{{name}}} {p} {{{net}}}\n" for name, p, net, _ in reg_rewires) + "}\n")
        handle.write("set spare_touched_nets {\n" + "".join(f"  {{{n}}}\n" for n in sorted(touched)) + "}\n")
    free = defaultdict(int)
    for name, (cls, group) in spare_cells.items():
        if name not in used_spares:
            free[cls] += 1
    summary = {
        "points": report_points,
        "spares_used": len(used_spares),
        "spares_free": dict(sorted(free.items())),
        "groups_with_free_gates": len({g for n, (c, g) in spare_cells.items() if n not in used_spares}),
        "nets_created": new_nets,
        "nets_touched": sorted(touched),
        "compare_points_checked": len(routed_points),
        "check_patterns": 2 * args.patterns,
        "reach_um": args.reach,
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"ECO spares: {len(used_spares)} spare gates used, {len(new_nets)} nets created, "
          f"{len(touched)} nets touched", flush=True)


def report_query():
    """cells REPORT: --cell options for each spare gate used; window --margin UM
    REPORT: the box (um) around the gates and registers"""
    parser = argparse.ArgumentParser(prog="eco_spares.py " + sys.argv[1])
    parser.add_argument("report")
    parser.add_argument("--margin", type=float, default=30.0)
    args = parser.parse_args(sys.argv[2:])
    with open(args.report) as handle:
        points = json.load(handle)["points"]
    if not points:
        raise SystemExit(f"eco_spares: no rewired point in {args.report}")
    if sys.argv[1] == "cells":
        print(" ".join(f"--cell {gate['instance']}" for point in points for gate in point["gates"]))
        return
    xs = [point["register_x_um"] for point in points] + [g["x_um"] for point in points for g in point["gates"]]
    ys = [point["register_y_um"] for point in points] + [g["y_um"] for point in points for g in point["gates"]]
    print(f"{min(xs) - args.margin:.3f} {min(ys) - args.margin:.3f} {max(xs) + args.margin:.3f} {max(ys) + args.margin:.3f}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] in ("cells", "window"):
        report_query()
    else:
        main()
