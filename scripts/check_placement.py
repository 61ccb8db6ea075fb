#!/usr/bin/env python3
"""Placed slice against its floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# Targets of the specification
UTILIZATION = 53.0
UTILIZATION_MARGIN = 2.0
TOP_CHAIN_FLOPS = 1000
SLICES_PER_TOP_CHAIN = 2
SCAN_ENABLE_FANOUT = 64

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^INV")


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        text = Path(path).read_text()
        text = re.sub(r"^\s*#.*$", "", text, flags=re.M)
        text = re.sub(r"^\s*(END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
        statements = [s.strip() for s in text.split(";")]
        section = None
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) == 2:
                section = head
                continue
            if head == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words)
            elif section == "SPECIALNETS":
                self.special_layers.update(w for w in words if w in LAYERS)
            elif head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = [n / self.units for n in numbers]
            elif head == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.units, y / self.units, count * step / self.units))
        if not self.units or not self.die or not self.components or not self.pins or not self.nets:
            raise ValueError(f"{path} lacks units, die area, components, pins or nets")

    def _component(self, words):
        if words[0] != "-":
            raise ValueError(f"unread component statement: {' '.join(words[:4])}")
        name, master = unescape(words[1]), words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (status, float(words[at + 2]) / self.units, float(words[at + 3]) / self.units, words[at + 5])
        self.components[name] = (master, place)

    def _pin(self, words):
        name = unescape(words[1])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                place = (float(words[at + 2]) / self.units, float(words[at + 3]) / self.units)
        special = "SPECIAL" in words
        self.pins[name] = (layer, place, special)

    def _net(self, words):
        name = unescape(words[1])
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]))
        self.nets[name] = [(unescape(a), b) for a, b in members]


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size and pin directions of every LEF macro."""
    cells = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": None, "outputs": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif name and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return cells


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def box(design, cells, name):
    master, place = design.components[name]
    width, height = cells[master]["size"]
    if place[3] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (place[1], place[2], place[1] + width, place[2] + height)


def fanout(design, outputs, net):
    """Loads reached from a net through buffers and inverters, with the inversions on the way."""
    reached = []
    widest = 0
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            raise ValueError(f"buffer loop at net {net}")
        seen.add(net)
        members = [(c, p) for c, p in design.nets.get(net, []) if c == "PIN" or outputs.get(c) != net]
        widest = max(widest, len(members))
        for component, pin in members:
            master = design.components[component][0] if component != "PIN" else ""
            if (PASS_THROUGH.match(master) or INVERTER.match(master)) and component in outputs:
                pending.append((outputs[component], inversions + bool(INVERTER.match(master))))
            else:
                reached.append((component, pin, inversions))
    return reached, widest


def trace_chain(design, outputs, start_net, end_port):
    """Flops of the chain from a scan_in net to a scan_out port, in order."""
    flops = []
    net = start_net
    while True:
        reached, _ = fanout(design, outputs, net)
        if ("PIN", end_port) in [(c, p) for c, p, _ in reached]:
            return flops
        scan_inputs = [c for c, p, _ in reached if p == "SI"]
        if len(scan_inputs) != 1:
            raise ValueError(f"chain to {end_port} reaches {len(scan_inputs)} scan inputs from net {net}")
        flop = scan_inputs[0]
        if flop in flops:
            raise ValueError(f"chain to {end_port} loops at {flop}")
        flops.append(flop)
        net = outputs.get(flop)
        if net is None:
            raise ValueError(f"chain to {end_port} stops at {flop}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--plan", required=True, help="floorplan summary (JSON)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--limits", required=True, help="the level's limits (TOML)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--dont-use", default="", help="cell patterns barred from the layout")
    args = parser.parse_args()

    try:
        design = Def(args.def_file)
        cells = read_lef(args.lef)
        plan = json.loads(Path(args.plan).read_text())
        settings = read_make_settings(args.config)
        limits = tomllib.loads(Path(args.limits).read_text())
        synthesized = set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_\w+|fakeram\w*)\s", Path(args.netlist).read_text(), re.M))
    except (OSError, ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    print(f"Checking {args.def_file}: {len(design.components)} components, {len(design.pins)} pins")
    checks = Checks()
    missing = sorted({m for m, _ in design.components.values() if m not in cells})
    if missing:
        print(f"FAIL inputs: no LEF for {', '.join(missing[:5])}")
        return 1

    # Outline
    core = plan["core"]
    checks.report("outline", [round(v, 3) for v in design.die] == [round(v, 3) for v in plan["die"]],
                  f"die {design.die}, plan {plan['die']}")

    # Utilization: cells, taps and macros over the core
    area = 0.0
    unplaced = []
    for name, (master, place) in design.components.items():
        if place is None:
            unplaced.append(name)
            continue
        width, height = cells[master]["size"]
        if not master.startswith(("FILLER", "DECAP")):
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    checks.report("placed", not unplaced, f"{len(unplaced)} components unplaced")
    checks.report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_MARGIN,
                  f"{utilization:.1f}% of the core, target {UTILIZATION}% +/- {UTILIZATION_MARGIN}")

    # Macro stacks: side, orientation, flush with the core edge
    macros = {n for n, (m, _) in design.components.items() if cells[m]["class"] == "BLOCK"}
    claimed = set()
    for stack in plan["macros"]:
        pattern = re.compile(stack["pattern"].replace("*", ".*"))
        members = sorted(n for n in macros if pattern.fullmatch(n))
        claimed.update(members)
        ok = len(members) == len(stack["slots"])
        details = []
        for name in members:
            left, bottom, right, top = box(design, cells, name)
            orientation = ORIENTATIONS[design.components[name][1][3]]
            flush = abs(left - core[0]) < 1e-3 if stack["side"] == "west" else abs(right - core[2]) < 1e-3
            fixed = design.components[name][1][0] == "FIXED"
            ok = ok and flush and fixed and orientation == stack["orientation"]
            details.append(f"{name} {orientation} at ({left:.3f}, {bottom:.3f}){'' if fixed else ' not fixed'}")
        checks.report(f"macros {stack['side']}", ok,
                      f"{stack['orientation']} flush with the {stack['side']} core edge: " + "; ".join(details))
    checks.report("macros placed by plan", claimed == macros, f"{len(macros - claimed)} macros outside the stacks")

    # Keep-outs: no row and no standard cell within the halo of a macro
    halo = plan["halo_um"] - 1e-3
    keepouts = []
    for name in macros:
        left, bottom, right, top = box(design, cells, name)
        keepouts.append((left - halo, bottom - halo, right + halo, top + halo))
    intruders = []
    for name, (master, place) in design.components.items():
        if name in macros or place is None:
            continue
        left, bottom, right, top = box(design, cells, name)
        for k in keepouts:
            if left < k[2] and right > k[0] and bottom < k[3] and top > k[1]:
                intruders.append(name)
    rows_inside = [r for r in design.rows for k in keepouts
                   if r[0] < k[2] and r[0] + r[2] > k[0] and r[1] < k[3] and r[1] + 0.27 > k[1]]
    checks.report("keep-outs", not intruders and not rows_inside,
                  f"halo {plan['halo_um']} um: {len(intruders)} cells and {len(rows_inside)} rows inside"
                  + (f", such as {intruders[0]}" if intruders else ""))

    # Pin sides
    misplaced = []
    regions = plan["pins"]
    for name, (layer, place, special) in design.pins.items():
        if special:
            continue
        region = next((r for r in regions if any(re.fullmatch(p.replace("*", ".*"), name) for p in r["ports"])), None)
        if region is None or place is None:
            misplaced.append(f"{name} (no region or not placed)")
            continue
        x, y = place
        edge_y = design.die[1] if region["edge"] == "bottom" else design.die[3]
        if abs(y - edge_y) > 0.5 or not region["from"] - 1e-3 <= x <= region["to"] + 1e-3:
            misplaced.append(f"{name} at ({x:.3f}, {y:.3f})")
    checks.report("pin sides", not misplaced,
                  f"{len(misplaced)} of {len(design.pins)} pins off their planned edge"
                  + (f", such as {misplaced[0]}" if misplaced else ""))

    # Routing layers: the flow's top layer is the limit's, and nothing lies above it
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    flow_top = settings.get("MAX_ROUTING_LAYER")
    above = [n for n, (layer, _, special) in design.pins.items()
             if layer and LAYERS.index(layer) > LAYERS.index(supply_layer if special else top_layer)]
    high_supply = [layer for layer in design.special_layers if LAYERS.index(layer) > LAYERS.index(supply_layer)]
    supply_pins = {layer for _, (layer, _, special) in design.pins.items() if special}
    checks.report("routing layers",
                  flow_top == top_layer and not above and not high_supply and supply_pins == {supply_layer},
                  f"flow MAX_ROUTING_LAYER {flow_top}, limit {top_layer}; supply pins on {sorted(supply_pins)}, "
                  f"limit {supply_layer}; {len(above)} pins and {len(high_supply)} supply layers above")

    # Barred cells: only those that synthesis kept, such as instantiated clock
    # gates, and the scan flops of the swap
    barred = [re.compile(p.replace("*", ".*")) for p in args.dont_use.split()]
    brought = sorted({m for m, _ in design.components.values()
                      if m not in synthesized and not SCAN_FLOP.match(m) and any(b.fullmatch(m) for b in barred)})
    checks.report("barred cells", not brought,
                  f"{len(brought)} barred masters brought in by the flow" + (f", such as {brought[0]}" if brought else ""))

    # Corners of the flow
    checks.report("corners", settings.get("CORNERS") == "slow fast", f"CORNERS = {settings.get('CORNERS')}")

    # Scan chains: traced from each scan_in pin to its scan_out pin
    outputs = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if component != "PIN" and pin in cells[design.components[component][0]]["outputs"]:
                outputs[component] = net
    pin_nets = {}
    for net, members in design.nets.items():
        for component, pin in members:
            if component == "PIN":
                pin_nets[pin] = net
    inputs = sorted((int(m.group(1)), name) for name in design.pins
                    if (m := re.fullmatch(r"scan_in\[(\d+)\]", name)))
    chains = []
    try:
        for index, name in inputs:
            chains.append(trace_chain(design, outputs, pin_nets[name], f"scan_out[{index}]"))
    except (ValueError, KeyError) as error:
        checks.report("scan chains", False, str(error))
    else:
        lengths = [len(c) for c in chains]
        flops = {n for n, (m, _) in design.components.items() if SCAN_FLOP.match(m)}
        stitched = [f for c in chains for f in c]
        limit = TOP_CHAIN_FLOPS // SLICES_PER_TOP_CHAIN
        checks.report("scan chains", len(stitched) == len(set(stitched)) == len(flops) and chains,
                      f"{len(chains)} chains hold {len(set(stitched))} of {len(flops)} scan flops")
        checks.report("scan balance", chains and max(lengths) - min(lengths) <= 1,
                      f"lengths {min(lengths) if chains else 0} to {max(lengths) if chains else 0}")
        checks.report("scan length", chains and max(lengths) <= limit,
                      f"longest {max(lengths) if chains else 0}, at most {limit} so that a top chain through "
                      f"{SLICES_PER_TOP_CHAIN} slices holds at most {TOP_CHAIN_FLOPS}")

    # Scan enable: a tree of buffers and inverters from the port to every SE pin, upright
    try:
        reached, widest = fanout(design, outputs, pin_nets["scan_en"])
    except (ValueError, KeyError) as error:
        checks.report("scan enable tree", False, str(error))
    else:
        upright = {c for c, p, inversions in reached
                   if p == "SE" and SCAN_FLOP.match(design.components[c][0]) and inversions % 2 == 0}
        enables = {n for n, (m, _) in design.components.items() if SCAN_FLOP.match(m)}
        checks.report("scan enable tree", upright == enables and widest <= SCAN_ENABLE_FANOUT,
                      f"{len(upright)} of {len(enables)} scan flops reached upright, widest net {widest} loads, "
                      f"at most {SCAN_ENABLE_FANOUT}")

    print(f"{checks.failed} checks failed" if checks.failed else "All placement checks pass")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
