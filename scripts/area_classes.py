#!/usr/bin/env python3
"""Slice cell area by class"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Names of the cells that the layout steps insert, with the masters that
# each step may use. A name that fits none of these and is not in the
# synthesized netlist fails the script.
INSERTED = [
    ("fill", re.compile(r"^FILLER_\d+_\d+$"), re.compile(r"^FILLER")),
    ("decap", re.compile(r"^FILLER_\d+_\d+$"), re.compile(r"^DECAP")),
    ("tap", re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)(_\d+)+(_(Left|Right)_\d+)?$"), re.compile(r"^TAPCELL_")),
    ("spare", re.compile(r"^spare_(inv|buf|nor2|ao22|oai21|aoi21|nand2|tie)_\d+$"), re.compile(r"^(INV|BUF|NOR2|AO22|OAI21|AOI21|NAND2|TIEHI|TIELO)x")),
    ("clock_tree", re.compile(r"^(clkbuf_(leaf_)?\d+_\S+|sram_clock_buffer_\d+)$"), re.compile(r"^(BUF|INV|CKINV)")),
    ("hold", re.compile(r"^hold\d+$"), re.compile(r"^(BUF|HB\d)")),
    ("port_buffers", re.compile(r"^(input\d+|output\d+|scan_out_buffer_\d+)$"), re.compile(r"^BUF")),
    ("repair_buffers", re.compile(r"^rebuffer\d+$"), re.compile(r"^(BUF|INV|CKINV|HB\d)")),
    ("slew_buffers", re.compile(r"^(load_slew|wire)\d+$"), re.compile(r"^(BUF|INV|CKINV)")),
    ("repair_logic", re.compile(r"^remap\d+$"), re.compile(r".")),
    ("eco", re.compile(r"^eco_cell_\d+$"), re.compile(r".")),
]

# Ties from the floorplan's tie fanout repair take the name of their load
# and a number
TIE_MASTER = re.compile(r"^TIE(HI|LO)x")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_IN_PINS = {"SI"}

CLASSES = [
    ("registers", "Registers (flops and latches, scan included)"),
    ("clock_gates", "Clock gates"),
    ("logic", "Logic at its synthesized size"),
    ("clock_tree", "Clock tree buffers"),
    ("repair_buffers", "Timing repair buffers (rebuffer)"),
    ("slew_buffers", "Slew, load and wire-length repair buffers (load_slew, wire)"),
    ("repair_logic", "Logic rebuilt by the timing repair (remap)"),
    ("upsized", "Upsizing of synthesized cells"),
    ("downsized", "Downsizing of synthesized cells"),
    ("hold", "Hold buffers"),
    ("port_buffers", "Port buffers"),
    ("spare", "Spare cells"),
    ("tie", "Tie cells"),
    ("tap", "Tap and end cells"),
    ("eco", "ECO cells"),
]
PHYSICAL = [("fill", "Fill cells"), ("decap", "Decap cells")]


class Failure(Exception):
    """An input that can't be read or an instance that fits no class."""


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    if not text.strip():
        raise Failure(f"{path} is empty")
    return text


def read_lef(paths):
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
                cells[name]["class"] = [word for word in words[1:] if word != ";"]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                # bus pins also go in under their base name, as the netlist joins them
                for key in {pin, re.sub(r"\[\d+\]$", "", pin)}:
                    cells[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(key)
            elif name and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    if not cells:
        raise Failure("no LEF macro was read")
    return cells


def area_of(cells, master, where):
    cell = cells.get(master)
    if cell is None or cell["size"] is None:
        raise Failure(f"{where}: master {master} has no size in the LEFs")
    return cell["size"][0] * cell["size"][1]


def read_def(path):
    components = {}
    rows = []
    units = None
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
            components[words[1].replace("\\", "")] = words[2]
        elif section is None and words[0] == "UNITS":
            units = float(words[3])
        elif section is None and words[0] == "ROW":
            rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
    if not units or not rows or not components:
        raise Failure(f"{path} lacks its units, rows or components")
    return components, rows, units


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    """Instances with their pin nets, output ports and net aliases of a flat netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, not one flat module")
    instances = {}
    outputs = set()
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "input", "inout", "supply0", "supply1"):
            continue
        if head == "output":
            for name in re.sub(r"^output\s*(\[[^\]]*\])?", "", statement).split(","):
                outputs.add(net_name(name))
            continue
        if head == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            if statement.startswith("endmodule") and not statement[len("endmodule"):].strip():
                continue
            raise Failure(f"{path}: can't read the statement '{statement[:80]}'")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value.strip("{}").split(",") if part.strip()]
            else:
                nets = [net_name(value)] if value else []
            pins[pin.group(1)] = nets
        instances[name] = (master, pins)
    if not instances:
        raise Failure(f"{path} holds no instance")
    return instances, outputs, aliases


def is_output_port(net, outputs):
    return net in outputs or re.sub(r"\[\d+\]$", "", net) in outputs


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

def classify(components, cells, synth, eco_synth):
    """Class of every component and the synthesized master of those that kept their name."""
    classes = {}
    for name, master in components.items():
        cell = cells.get(master)
        if cell is None:
            raise Failure(f"instance {name} is a {master}, which no LEF holds")
        if cell["class"][:1] == ["BLOCK"]:
            classes[name] = "sram"
            continue
        if name in synth:
            if REGISTER_MASTER.match(master):
                classes[name] = "registers"
            elif CLOCK_GATE_MASTER.match(master):
                classes[name] = "clock_gates"
            elif TIE_MASTER.match(master):
                classes[name] = "tie"
            elif cell["class"][:2] == ["CORE"] or cell["class"][:1] == ["CORE"]:
                classes[name] = "logic"
            else:
                raise Failure(f"instance {name} is a {master} of LEF class {' '.join(cell['class'])}")
            continue
        found = None
        for label, name_pattern, master_pattern in INSERTED:
            if name_pattern.match(name) and master_pattern.match(master):
                found = label
                break
        if found is None and TIE_MASTER.match(master) and re.sub(r"_\d+$", "", name) in synth:
            found = "tie"
        if found is None and name in eco_synth:
            found = "eco"
        if found is None:
            raise Failure(f"instance {name} ({master}) fits no class: its name is neither in the synthesized "
                          f"netlist nor of a known inserting step")
        classes[name] = found
    return classes


def measure(options):
    cells = read_lef(options.lef)
    components, rows, units = read_def(options.def_file)
    print(f"area: {len(components)} components in {options.def_file}", flush=True)
    synth, _, _ = read_netlist(options.synth)
    synth = {name: master for name, (master, _) in synth.items()}
    print(f"area: {len(synth)} instances in the synthesized netlist {options.synth}", flush=True)
    eco_synth = {}
    if options.eco_synth:
        eco_synth = {name: master for name, (master, _) in read_netlist(options.eco_synth)[0].items()}
        eco_synth = {name: master for name, master in eco_synth.items() if name not in synth}
        print(f"area: {len(eco_synth)} instances only in the ECO's synthesized netlist", flush=True)
    classes = classify(components, cells, synth, eco_synth)

    # Sum areas, logic at its synthesized size
    area = Counter()
    count = Counter()
    resized = Counter()
    for name, label in classes.items():
        master = components[name]
        final = area_of(cells, master, name)
        if label == "logic":
            start = area_of(cells, synth[name], name)
            area["logic"] += start
            if final > start:
                area["upsized"] += final - start
                count["upsized"] += 1
            elif final < start:
                area["downsized"] += final - start
                count["downsized"] += 1
            if master != synth[name]:
                resized["vt" if master.rsplit("_", 1)[0] == synth[name].rsplit("_", 1)[0]
                        else "drive"] += 1
            count["logic"] += 1
            continue
        area[label] += final
        count[label] += 1

    removed = [name for name, master in synth.items() if name not in components]
    removed_area = sum(area_of(cells, synth[name], name) for name in removed)
    removed_kinds = Counter("logic" if not REGISTER_MASTER.match(synth[name]) else "registers" for name in removed)
    if removed_kinds["registers"]:
        raise Failure(f"{removed_kinds['registers']} synthesized registers are missing from the layout")

    # Vt mix over the cell area
    vt_area = Counter()
    vt_count = Counter()
    for name, label in classes.items():
        if label in ("sram", "fill", "decap"):
            continue
        master = components[name]
        match = VT_SUFFIX.search(master)
        if not match:
            raise Failure(f"instance {name} is a {master}, which has no Vt suffix")
        vt_area[match.group(1)] += area_of(cells, master, name)
        vt_count[match.group(1)] += 1

    # Utilization as the own check counts it: standard cells without fill,
    # decap and taps, with the SRAMs, over the row area's bounding box
    height = min(cell["size"][1] for cell in cells.values()
                 if cell["size"] and cell["class"][:1] == ["CORE"] and cell["class"][1:2] != ["WELLTAP"])
    xs = [x / units for x, *_ in rows] + [(x + number * step) / units for x, _, number, step in rows]
    ys = [y / units for _, y, *_ in rows] + [y / units + height for _, y, *_ in rows]
    core_area = (max(xs) - min(xs)) * (max(ys) - min(ys))
    cell_area = sum(area[label] for label, _ in CLASSES)
    utilization = 100.0 * (cell_area - area["tap"] + area["sram"]) / core_area
    print(f"area: cell area {cell_area:.1f} um2, SRAMs {area['sram']:.1f} um2, core {core_area:.1f} um2, "
          f"utilization {utilization:.2f}%")

    dead = dead_logic(options, cells, components, classes, synth)
    return {
        "def": str(options.def_file), "netlist": str(options.netlist), "synth": str(options.synth),
        "eco_synth": str(options.eco_synth or ""),
        "area": {label: round(area[label], 4) for label, _ in CLASSES + PHYSICAL + [("sram", "")]},
        "count": {label: count[label] for label, _ in CLASSES + PHYSICAL + [("sram", "")]},
        "cell_area": round(cell_area, 4), "core_area": round(core_area, 4), "utilization_pct": round(utilization, 2),
        "resized_logic": dict(resized),
        "removed_by_repair": {"count": len(removed), "area": round(removed_area, 4)},
        "vt": {vt: {"count": vt_count[vt], "area": round(vt_area[vt], 4)} for vt in ("R", "L", "SL")},
        **dead,
    }


# ---------------------------------------------------------------------------
# Dead logic and where the repair cells lead
# ---------------------------------------------------------------------------

def unit_of(name):
    if "." not in name:
        return "mrg_slice"
    return re.sub(r"\[\d+\]", "[*]", name.split(".", 1)[0])


def dead_logic(options, cells, components, classes, synth):
    instances, outputs, aliases = read_netlist(options.netlist)
    print(f"area: {len(instances)} instances in the routed netlist {options.netlist}", flush=True)
    missing = [name for name in classes if classes[name] not in ("fill", "decap", "tap") and name not in instances]
    if missing:
        raise Failure(f"{len(missing)} DEF components are not in the routed netlist, such as {missing[0]}")
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net
    for left, right in aliases:
        parent[root(left)] = root(right)

    # Drivers and loads of every net
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        if name not in classes:
            raise Failure(f"netlist instance {name} is not in the DEF")
        cell = cells[master]
        for pin, nets in pins.items():
            if pin in cell["outputs"]:
                for net in nets:
                    drivers[root(net)].append(name)
            elif pin in cell["inputs"]:
                for net in nets:
                    loads[root(net)].append((name, pin))
            else:
                raise Failure(f"{name}: {master} has no pin {pin} in the LEFs")
    port_nets = {root(net) for net in list(drivers) + list(loads) if is_output_port(net, outputs)}
    for net in [net for net in outputs if net in parent]:
        port_nets.add(root(net))

    sequential = {name for name, label in classes.items() if label in ("registers", "clock_gates", "sram")}
    sequential |= {name for name in instances if REGISTER_MASTER.match(instances[name][0])}

    # Endpoint labels: unit of the register or macro, or the output port
    labels = {}

    def bit(label):
        if label not in labels:
            labels[label] = 1 << len(labels)
        return labels[label]

    def pin_kind(name, pin):
        if classes[name] == "sram":
            return "macro pin"
        if pin in SCAN_IN_PINS:
            return "scan input"
        if pin in ("SE",):
            return "scan enable"
        if classes[name] == "clock_gates":
            return "clock gate enable"
        return "register data"

    mask = defaultdict(int)
    pending = []
    for net in set(loads) | port_nets:
        value = 0
        for name, pin in loads.get(net, []):
            if name in sequential:
                value |= bit("unit " + unit_of(name)) | bit("pin " + pin_kind(name, pin))
        if net in port_nets:
            value |= bit("unit output ports") | bit("pin output port")
        if not value:
            continue
        for driver in drivers.get(net, []):
            if driver not in sequential and mask[driver] | value != mask[driver]:
                mask[driver] |= value
                pending.append(driver)
    while pending:
        name = pending.pop()
        master, pins = instances[name]
        for pin, nets in pins.items():
            if pin not in cells[master]["inputs"]:
                continue
            for net in nets:
                for driver in drivers.get(root(net), []):
                    if driver not in sequential and mask[driver] | mask[name] != mask[driver]:
                        mask[driver] |= mask[name]
                        pending.append(driver)

    # Sequential cells are live when their own output reaches an endpoint
    for name in sequential:
        master, pins = instances[name]
        for pin, nets in pins.items():
            if pin in cells[master]["outputs"]:
                for net in nets:
                    net = root(net)
                    if net in port_nets:
                        mask[name] |= bit("unit output ports")
                    for load, load_pin in loads.get(net, []):
                        mask[name] |= mask[load] if load not in sequential else bit("unit " + unit_of(load))

    # Dead cells by class, spares apart
    dead_area = Counter()
    dead_count = Counter()
    for name in instances:
        if mask[name]:
            continue
        label = classes[name]
        master = instances[name][0]
        dead_count[label] += 1
        dead_area[label] += area_of(cells, master, name)

    # Where repair and hold cells lead
    names = {value: label for label, value in labels.items()}
    lead = {}
    for label in ("repair_buffers", "repair_logic", "hold", "slew_buffers", "upsized"):
        reach = Counter()
        only = Counter()
        members = [name for name in instances if classes[name] == label]
        if label == "upsized":
            members = [name for name in instances if classes[name] == "logic"
                       and area_of(cells, components[name], name) > area_of(cells, synth[name], name)]
        for name in members:
            units = [names[value] for value in names if mask[name] & value and names[value].startswith("unit ")]
            kinds = [names[value] for value in names if mask[name] & value and names[value].startswith("pin ")]
            for item in units + kinds:
                reach[item] += 1
            if len(units) == 1:
                only[units[0]] += 1
            if len(kinds) == 1:
                only[kinds[0]] += 1
        lead[label] = {"cells": len(members), "reach": dict(reach.most_common()), "only": dict(only.most_common())}
    print(f"area: {sum(dead_count.values())} cells reach no register, port or macro "
          f"({sum(dead_area.values()):.1f} um2)")
    return {"dead": {label: {"count": dead_count[label], "area": round(dead_area[label], 4)} for label in dead_count},
            "lead": lead}


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def table(columns, titles, source_lines, command):
    def row(cells_in_row):
        return "   * - " + "\n     - ".join(cells_in_row)

    def header(names, widths):
        return (".. list-table::\n   :header-rows: 1\n   :widths: " + " ".join(str(w) for w in widths) + "\n\n"
                + row(names))

    lines = ["=" * 32, "Slice cell area by class", "=" * 32, "",
             f".. This file is generated by ``{command}``. Do not edit it.", ""]
    for paragraph in source_lines:
        lines += [paragraph, ""]

    lines += ["Area by class", "-------------", "",
              "Areas are in um2 and percent of the cell area. The cell area counts every standard cell but fill and "
              "decap cells. Logic counts each synthesized cell at its synthesized size, and the repair's resizing "
              "stands in the lines of upsizing and downsizing.", ""]
    lines.append(header(["Class"] + titles, [40] + [20] * len(titles)))
    for label, title in CLASSES:
        values = []
        for column in columns:
            area = column["area"][label]
            values.append(f"{area:,.1f} ({100 * area / column['cell_area']:.1f}%), {column['count'][label]:,}"
                          if column["count"][label] or area else "none")
        lines.append(row([title] + values))
    lines.append(row(["Cell area"] + [f"{column['cell_area']:,.1f}" for column in columns]))
    for label, title in PHYSICAL + [("sram", "SRAM macros")]:
        lines.append(row([f"{title} (not in cell area)"]
                         + [f"{column['area'][label]:,.1f}, {column['count'][label]:,}" for column in columns]))
    lines.append(row(["Core area"] + [f"{column['core_area']:,.1f}" for column in columns]))
    lines.append(row(["Utilization (cells without taps, with SRAMs)"]
                     + [f"{column['utilization_pct']:.2f}%" for column in columns]))
    lines.append(row(["Synthesized logic removed by the repair (not in cell area)"]
                     + [f"{column['removed_by_repair']['area']:,.1f}, {column['removed_by_repair']['count']:,}"
                        for column in columns]))
    lines.append("")
    lines += ["Each entry gives the area and, after the comma, the number of cells.", ""]

    lines += ["Vt mix", "------", "", "The Vt mix covers the cell area.", ""]
    lines.append(header(["Vt"] + titles, [40] + [20] * len(titles)))
    for vt, title in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        values = []
        for column in columns:
            entry = column["vt"][vt]
            total_count = sum(item["count"] for item in column["vt"].values())
            values.append(f"{100 * entry['area'] / column['cell_area']:.1f}% of area, "
                          f"{100 * entry['count'] / total_count:.1f}% of cells ({entry['count']:,})")
        lines.append(row([title] + values))
    lines.append("")

    lines += ["Dead logic", "----------", "",
              "A cell is dead when no path from its outputs through combinational cells reaches a register, latch "
              "or clock gate input, an SRAM pin or an output port. Scan inputs count as register inputs, so every "
              "flop on a chain is live. Dead cells count at their size in the layout. Spare cells are dead by design and "
              "stand apart.", ""]
    lines.append(header(["Class"] + titles, [40] + [20] * len(titles)))
    labels = [label for label, _ in CLASSES if label != "spare"
              and any(label in column["dead"] for column in columns)]
    titles_by_label = dict(CLASSES)
    for label in labels:
        lines.append(row([titles_by_label[label]] + [
            f"{column['dead'][label]['area']:,.1f}, {column['dead'][label]['count']:,}" if label in column["dead"]
            else "none" for column in columns]))
    lines.append(row(["Dead cells without spares"] + [
        f"{sum(entry['area'] for label, entry in column['dead'].items() if label != 'spare'):,.1f}, "
        f"{sum(entry['count'] for label, entry in column['dead'].items() if label != 'spare'):,}"
        for column in columns]))
    lines.append(row(["Spare cells"] + [
        f"{column['dead'].get('spare', {'area': 0})['area']:,.1f}, {column['dead'].get('spare', {'count': 0})['count']:,}"
        for column in columns]))
    lines.append("")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="classify one routed slice")
    run.add_argument("--def", dest="def_file", required=True)
    run.add_argument("--netlist", required=True, help="routed netlist")
    run.add_argument("--synth", required=True, help="synthesized netlist of the layout's start")
    run.add_argument("--eco-synth", help="synthesized netlist of an ECO, whose new cells the layout holds")
    run.add_argument("--lef", nargs="+", required=True)
    run.add_argument("--json", required=True)
    write = commands.add_parser("table", help="write the table of one or more measured slices")
    write.add_argument("--column", nargs=2, action="append", required=True, metavar=("TITLE", "JSON"))
    write.add_argument("--source", action="append", default=[], help="a paragraph on the build that was measured")
    write.add_argument("--command", required=True, help="the command that writes the table")
    write.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        if options.command == "measure":
            result = measure(options)
            Path(options.json).parent.mkdir(parents=True, exist_ok=True)
            Path(options.json).write_text(json.dumps(result, indent=1) + "\n")
            print(f"area: wrote {options.json}", flush=True)
        else:
            columns = [json.loads(read_text(path)) for _, path in options.column]
            text = table(columns, [title for title, _ in options.column], options.source, options.command)
            Path(options.out).parent.mkdir(parents=True, exist_ok=True)
            Path(options.out).write_text(text)
            print(f"area: wrote {options.out}", flush=True)
    except Failure as failure:
        print(f"area: FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
