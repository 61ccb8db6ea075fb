#!/usr/bin/env python3
"""Layer-by-layer comparison of two layouts"""

# Compares the top cell of two GDS files and names each mask layer whose
# flattened geometry differs, by the names of the platform's layer map. The
# comparison walks the hierarchy: every cell under the top in both files has
# its own shapes compared layer by layer, and its instances compared by cell
# name, transformation and array. An instance found in one file only changes
# every layer that its cell holds shapes on, at any depth. A flat XOR of each
# changed layer, within the boxes of its differences, gives the changed area.
# With --xor all, every layer is XORed over the whole top in deep mode as
# well, and a difference there that the walk did not find fails.
# The comparison fails when a layer outside the allowed routing layers
# differs, when a file can't be read, or when a layer has no name in the map.

import argparse
import hashlib
import json
import multiprocessing
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

EXAMPLES = 5

# Layouts of both sides, set before the workers fork so that they share them
LAYOUTS = {}
CELL_NAMES = {}


class CheckError(Exception):
    pass


def progress(message):
    print(f"gds_layers: {message}", flush=True)


# Layer names

def layer_map(tech_path):
    """(layer, datatype) to (name, purpose) from the technology's own files"""
    try:
        tech_root = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{tech_path}: can't be read ({error})")
    properties_name = tech_root.findtext("layer-properties_file")
    if not properties_name:
        raise CheckError(f"{tech_path}: names no layer properties file")
    properties_path = Path(tech_path).parent / properties_name.strip()
    try:
        properties_root = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"{properties_path}: can't be read ({error})")
    names = {}

    # Display names such as "19 / 251 M1 pin"
    for entry in properties_root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        title = re.fullmatch(r"\d+\s*/\s*\d+\s+(\S+)\s*(.*)", (entry.findtext("name") or "").strip())
        if source and title:
            key = (int(source[1]), int(source[2]))
            names.setdefault(key, (title[1], title[2].strip().lower(), properties_path.name))

    # LEF/DEF layer map of the stream-out, such as 'M1.PIN : 19/251'
    mapping = tech_root.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", mapping):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing", Path(tech_path).name))
    if not names:
        raise CheckError(f"{tech_path}: no layer names found")

    # Layers that the DEF reader makes by name alone (placement blockages,
    # regions) get their numbers only when the DEF is read, so a small DEF is
    # read with the technology's own options to learn them
    for key, name in reader_layers(tech_path).items():
        names.setdefault(key, (name, "", "DEF reader"))
    return names


PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
REGIONS 1 ;
  - region ( 0 0 ) ( 1000 1000 ) ;
END REGIONS
BLOCKAGES 1 ;
  - PLACEMENT RECT ( 2000 2000 ) ( 3000 3000 ) ;
END BLOCKAGES
END DESIGN
"""


def reader_layers(tech_path):
    technology = db.Technology()
    technology.load(str(tech_path))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The reader numbers new layers after those of the technology LEF, which
    # the technology names relative to the flow's home
    lef_files = []
    for name in config.lef_files:
        found = [folder / name for folder in Path(tech_path).resolve().parents if (folder / name).is_file()]
        if not found:
            raise CheckError(f"{tech_path}: LEF {name} not found")
        lef_files.append(str(found[0]))
    config.lef_files = lef_files
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "probe.def"
        path.write_text(PROBE_DEF)
        layout = db.Layout()
        layout.read(str(path), options)
    return {(info.layer, info.datatype): info.name for info in layout.layer_infos()
            if info.name and info.layer >= 0}


def name_set(text, known):
    names = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        span = re.fullmatch(r"([A-Za-z_]+)(\d+)-(?:\1)?(\d+)", item)
        if span:
            first, last = int(span[2]), int(span[3])
            if first > last:
                raise CheckError(f"layer range {item} runs backwards")
            names.update(f"{span[1]}{number}" for number in range(first, last + 1))
        else:
            names.add(item)
    unknown = sorted(names - known)
    if unknown:
        raise CheckError(f"layers not in the layer map: {', '.join(unknown)}")
    return names


# Reading

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: can't be read ({str(error).splitlines()[0]})")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path}: no cell {top_name}")
    return layout


# Shape and instance keys. Properties (net names) are left out, since they
# are no part of a mask.

def shape_key(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    raise CheckError(f"shape of an unknown kind: {shape}")


def shape_micron(shape):
    if shape.is_box():
        return f"box {shape.dbox}"
    if shape.is_path():
        return f"path {shape.dpath}"
    if shape.is_text():
        return f"text {shape.dtext}"
    if shape.is_edge():
        return f"edge {shape.dedge}"
    return f"polygon {shape.dpolygon}"


def instance_key(names, instance):
    array = instance.cell_inst
    transform = array.cplx_trans if array.is_complex() else array.trans
    key = f"{names[array.cell_index]} {transform}"
    if array.is_regular_array():
        key += f" array {array.a} {array.na} {array.b} {array.nb}"
    return key


def instance_micron(names, instance):
    array = instance.cell_inst
    text = f"{names[array.cell_index]} at {instance.dcplx_trans}"
    if array.is_regular_array():
        text += f" array {instance.da} x{array.na} {instance.db} x{array.nb}"
    return text


def digest(keys):
    return hashlib.sha256("\n".join(keys).encode()).hexdigest()


# One cell of one side, run in a worker

def summarize(task):
    side, index, part = task
    layout = LAYOUTS[side]
    cell = layout.cell(index)
    if part == "shapes":
        result = {}
        for layer_index in layout.layer_indexes():
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            keys = sorted(shape_key(shape) for shape in shapes.each())
            info = layout.get_info(layer_index)
            result[(info.layer, info.datatype)] = (len(keys), digest(keys))
        return side, cell.name, part, result
    names = CELL_NAMES[side]
    keys = []
    children = Counter()
    for instance in cell.each_inst():
        keys.append(instance_key(names, instance))
        children[names[instance.cell_index]] += instance.size()
    keys.sort()
    return side, cell.name, part, (len(keys), digest(keys), dict(children))


def summarize_both(top_name, threads):
    tasks = []
    reached = {}
    for side, layout in LAYOUTS.items():
        top = layout.cell(top_name)
        indexes = [top.cell_index()] + list(top.called_cells())
        reached[side] = {layout.cell(index).name for index in indexes}
        for index in indexes:
            cell = layout.cell(index)
            size = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            tasks.append((size, (side, index, "shapes")))
            if cell.child_instances():
                tasks.append((cell.child_instances(), (side, index, "instances")))
    tasks = [task for _, task in sorted(tasks, reverse=True)]

    own = {side: defaultdict(dict) for side in LAYOUTS}
    placed = {side: {} for side in LAYOUTS}
    context = multiprocessing.get_context("fork")
    with context.Pool(threads) as pool:
        for side, name, part, result in pool.imap_unordered(summarize, tasks):
            if part == "shapes":
                own[side][name] = result
            else:
                placed[side][name] = result
    for side in LAYOUTS:
        for name in reached[side]:
            placed[side].setdefault(name, (0, digest([]), {}))
    return reached, own, placed


# Counts through the hierarchy

def placements(layout, top_name, placed):
    """How often each cell is placed in the flattened top"""
    count = Counter({top_name: 1})
    for index in layout.each_cell_top_down():
        name = layout.cell(index).name
        if count[name]:
            for child, times in placed.get(name, (0, "", {}))[2].items():
                count[child] += count[name] * times
    return count


def flat_counts(layout, own, placed):
    """Shapes per layer of each cell with everything below it"""
    flat = {}
    for index in layout.each_cell_bottom_up():
        name = layout.cell(index).name
        if name not in placed:
            continue
        total = Counter({key: value[0] for key, value in own.get(name, {}).items()})
        for child, times in placed[name][2].items():
            for key, value in flat.get(child, {}).items():
                total[key] += value * times
        flat[name] = total
    return flat


# Differences

def items_of(side, cell_name, key):
    """Shapes of one layer, or instances where key is None, with their keys"""
    layout = LAYOUTS[side]
    if not layout.has_cell(cell_name):
        return [], []
    cell = layout.cell(cell_name)
    if key is None:
        names = CELL_NAMES[side]
        return list(cell.each_inst()), [instance_key(names, instance) for instance in cell.each_inst()]
    layer_index = layout.find_layer(*key)
    if layer_index is None:
        return [], []
    shapes = list(cell.shapes(layer_index).each())
    return shapes, [shape_key(shape) for shape in shapes]


def difference(cell_name, key):
    """Items only in one side, with a sample of each in microns and its box"""
    found = {side: items_of(side, cell_name, key) for side in LAYOUTS}
    counts = {side: Counter(keys) for side, (_, keys) in found.items()}
    removed = counts["before"] - counts["after"]
    added = counts["after"] - counts["before"]
    samples = {}
    for side, wanted in (("before", removed), ("after", added)):
        items, keys = found[side]
        names = CELL_NAMES[side]
        for item, item_key in zip(items, keys):
            if item_key in wanted and item_key not in samples:
                if key is None:
                    samples[item_key] = {"text": instance_micron(names, item), "box": item.bbox(),
                                         "child": names[item.cell_index], "size": item.size()}
                else:
                    samples[item_key] = {"text": shape_micron(item), "box": item.bbox()}
    return removed, added, samples


def compare_structure(reached, own, placed, times, flat, top_name):
    """Changed shapes by layer, the differences, and the windows that hold
    them in the top (None where a difference lies in a cell below the top)"""
    changed = Counter()
    windows = defaultdict(list)
    differences = []
    common = sorted(reached["before"] & reached["after"])
    for name in common:
        # Own shapes by layer
        keys = set(own["before"].get(name, {})) | set(own["after"].get(name, {}))
        for key in sorted(keys):
            if own["before"].get(name, {}).get(key) == own["after"].get(name, {}).get(key):
                continue
            removed, added, samples = difference(name, key)
            changed[key] += sum(removed.values()) * times["before"][name] + sum(added.values()) * times["after"][name]
            if name != top_name:
                windows[key] = None
            elif windows[key] is not None:
                windows[key] += [samples[item]["box"] for item in [*removed, *added]]
            differences.append({
                "cell": name, "kind": "shapes", "layers": [f"{key[0]}/{key[1]}"],
                "removed": sum(removed.values()), "added": sum(added.values()),
                "placements": {"before": times["before"][name], "after": times["after"][name]},
                "examples": [f"removed {samples[item]['text']}" for item in sorted(removed)[:EXAMPLES]]
                + [f"added {samples[item]['text']}" for item in sorted(added)[:EXAMPLES]],
            })

        # Instances
        if placed["before"][name][1] == placed["after"][name][1]:
            continue
        removed, added, samples = difference(name, None)
        layers = set()
        for items, side in ((removed, "before"), (added, "after")):
            for item, number in items.items():
                sample = samples[item]
                for key, count in flat[side].get(sample["child"], {}).items():
                    if not count:
                        continue
                    changed[key] += count * sample["size"] * number * times[side][name]
                    layers.add(key)
                    if name != top_name:
                        windows[key] = None
                    elif windows[key] is not None:
                        windows[key].append(sample["box"])
        differences.append({
            "cell": name, "kind": "instances",
            "layers": [f"{key[0]}/{key[1]}" for key in sorted(layers)],
            "removed": sum(removed.values()), "added": sum(added.values()),
            "placements": {"before": times["before"][name], "after": times["after"][name]},
            "examples": [f"removed {samples[item]['text']}" for item in sorted(removed)[:EXAMPLES]]
            + [f"added {samples[item]['text']}" for item in sorted(added)[:EXAMPLES]],
        })
    return changed, windows, differences


def xor_layer(key, top_name, store, boxes):
    """Area and polygon count of the XOR, over the whole top or within boxes"""
    window = None
    if boxes is not None:
        window = db.Region()
        for box in boxes:
            window.insert(box.enlarged(1, 1))
        window.merge()
    regions = []
    for layout in LAYOUTS.values():
        layer_index = layout.find_layer(*key)
        top = layout.cell(top_name)
        if layer_index is None:
            regions.append(db.Region())
        elif window is None:
            regions.append(db.Region(top.begin_shapes_rec(layer_index), store))
        else:
            regions.append(db.Region(db.RecursiveShapeIterator(layout, top, layer_index, window, True)))
    result = regions[0] ^ regions[1]
    if window is not None:
        result &= window
    dbu = LAYOUTS["before"].dbu
    return result.area() * dbu * dbu, result.count()


# Report

def layer_label(entry):
    return f"{entry['name']} {entry['purpose']}".strip() + f" ({entry['gds']})"


def write_text(path, report):
    columns = ["Layer", "GDS", "Class", "Allowed", "Changed", "Top before", "Top after",
               "Flat before", "Flat after", "Diff shapes", "XOR um2"]
    rows = []
    for entry in report["layers"]:
        area = entry["xor_area_um2"]
        rows.append([
            f"{entry['name']} {entry['purpose']}".strip(), entry["gds"], entry["class"],
            "yes" if entry["allowed"] else "no", "CHANGED" if entry["changed"] else "no",
            str(entry["top_shapes"]["before"]), str(entry["top_shapes"]["after"]),
            str(entry["flat_shapes"]["before"]), str(entry["flat_shapes"]["after"]),
            str(entry["difference_shapes"]), "-" if area is None else f"{area:.6f}",
        ])
    widths = [max(len(column), *(len(row[number]) for row in rows)) if rows else len(column)
              for number, column in enumerate(columns)]
    lines = [f"Layer comparison of {report['top']}",
             f"Before: {report['before']}", f"After:  {report['after']}",
             f"Layer map: {report['tech']}",
             f"Allowed to change: {', '.join(report['allowed'])}", ""]
    lines.append("  ".join(column.ljust(width) for column, width in zip(columns, widths)))
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append("")
    lines.append("Changed layers: " + (", ".join(report["changed_layers"]) or "none"))
    for difference in report["differences"]:
        where = ", ".join(difference["layers"])
        lines.append(f"Difference in {difference['cell']} ({difference['kind']} on {where}): "
                     f"{difference['removed']} removed, {difference['added']} added")
        lines += [f"  {example}" for example in difference["examples"]]
    lines += [f"Note: {note}" for note in report["notes"]]
    lines += [f"FAIL {failure}" for failure in report["failures"]]
    lines.append(f"Verdict: {report['verdict']}")
    lines.append("Time: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in report["seconds"].items()))
    text = "\n".join(lines) + "\n"
    if path:
        Path(path).write_text(text)
    return text


def finish(report, args):
    report["verdict"] = "FAIL" if report["failures"] else "PASS"
    if args.json:
        Path(args.json).write_text(json.dumps(report, indent=1) + "\n")
    text = write_text(args.text, report)
    if report.get("layers"):
        sys.stdout.write(text)
    for failure in report["failures"]:
        progress(f"FAIL {failure}")
    if not report["failures"]:
        changed = ", ".join(report["changed_layers"]) or "no layer"
        progress(f"PASS changed: {changed}")
    return 1 if report["failures"] else 0


def compare(args):
    start = time.time()
    report = {"top": args.top, "before": str(args.before), "after": str(args.after), "tech": str(args.tech),
              "allowed": [], "routing": [], "layers": [], "changed_layers": [], "differences": [],
              "notes": [], "failures": [], "seconds": {}}
    try:
        compare_files(args, report, start)
    except CheckError as error:
        report["failures"].append(str(error))
    report["seconds"]["total"] = time.time() - start
    return finish(report, args)


def compare_files(args, report, start):
    names = layer_map(args.tech)
    known = {name for name, _, _ in names.values()}
    routing = name_set(args.routing, known)
    allowed = name_set(args.allowed, known)
    if allowed - routing:
        raise CheckError(f"allowed layers that are no routing layers: {', '.join(sorted(allowed - routing))}")
    report["routing"] = sorted(routing)
    report["allowed"] = sorted(allowed)
    progress(f"layer map: {len(names)} layers from {args.tech}")

    for side, path in (("before", args.before), ("after", args.after)):
        progress(f"reading {side}: {path}")
        LAYOUTS[side] = read_layout(path, args.top)
        CELL_NAMES[side] = [LAYOUTS[side].cell(index).name for index in range(LAYOUTS[side].cells())]
    if LAYOUTS["before"].dbu != LAYOUTS["after"].dbu:
        raise CheckError(f"database units differ: {LAYOUTS['before'].dbu} and {LAYOUTS['after'].dbu}")
    report["seconds"]["read"] = time.time() - start
    progress(f"read both files in {report['seconds']['read']:.1f} s")

    for side, layout in LAYOUTS.items():
        others = sorted(cell.name for cell in layout.top_cells() if cell.name != args.top)
        if others:
            report["notes"].append(f"{side} holds top cells outside {args.top}, not compared: {', '.join(others)}")

    # Walk the hierarchy of both sides
    step = time.time()
    reached, own, placed = summarize_both(args.top, args.threads)
    times = {side: placements(layout, args.top, placed[side]) for side, layout in LAYOUTS.items()}
    flat = {side: flat_counts(layout, own[side], placed[side]) for side, layout in LAYOUTS.items()}
    changed, windows, differences = compare_structure(reached, own, placed, times, flat, args.top)
    report["differences"] = differences
    report["seconds"]["structure"] = time.time() - step
    progress(f"compared {len(reached['before'] & reached['after'])} cells in "
             f"{report['seconds']['structure']:.1f} s, {len(differences)} differences")

    # Every layer of either file
    keys = sorted({(info.layer, info.datatype) for layout in LAYOUTS.values() for info in layout.layer_infos()})
    for key in keys:
        name, purpose, source = names.get(key, ("unnamed", "", ""))
        entry = {
            "name": name, "purpose": purpose, "gds": f"{key[0]}/{key[1]}", "map": source,
            "class": "routing" if name in routing else "base", "allowed": name in allowed,
            "changed": key in changed,
            "top_shapes": {side: own[side].get(args.top, {}).get(key, (0,))[0] for side in LAYOUTS},
            "flat_shapes": {side: flat[side][args.top].get(key, 0) for side in LAYOUTS},
            "difference_shapes": changed.get(key, 0), "xor_area_um2": None, "xor_polygons": None,
            "xor_window": None, "xor_seconds": None,
        }
        report["layers"].append(entry)
        if key not in names:
            report["failures"].append(f"layer {key[0]}/{key[1]} is not in the layer map")

    # Flat XOR of the chosen layers
    step = time.time()
    store = db.DeepShapeStore()
    store.threads = args.threads
    for entry, key in zip(report["layers"], keys):
        if args.xor == "none" or (args.xor == "changed" and not entry["changed"]):
            continue
        layer_start = time.time()
        boxes = windows.get(key) if args.xor == "changed" else None
        area, polygons = xor_layer(key, args.top, store, boxes)
        entry["xor_area_um2"] = area
        entry["xor_polygons"] = polygons
        entry["xor_window"] = "die" if boxes is None else f"{len(boxes)} boxes"
        entry["xor_seconds"] = time.time() - layer_start
        progress(f"XOR of {layer_label(entry)} over the {entry['xor_window']}: {area:.6f} um2 in "
                 f"{polygons} polygons, {entry['xor_seconds']:.1f} s")
        if polygons and not entry["changed"]:
            report["failures"].append(f"the XOR of {layer_label(entry)} differs where the hierarchy was found "
                                      "equal, so the comparison can't be trusted")
        if entry["changed"] and not polygons:
            report["notes"].append(f"{layer_label(entry)} differs in its texts, its hierarchy or the form of "
                                   "its shapes, but not in its merged area")
    report["seconds"]["xor"] = time.time() - step

    # Verdict
    report["changed_layers"] = [layer_label(entry) for entry in report["layers"] if entry["changed"]]
    base = [layer_label(entry) for entry in report["layers"] if entry["changed"] and entry["class"] == "base"]
    outside = [layer_label(entry) for entry in report["layers"]
               if entry["changed"] and entry["class"] == "routing" and not entry["allowed"]]
    if base:
        report["failures"].append(f"base layers changed: {', '.join(base)}")
    if outside:
        report["failures"].append(f"routing layers outside the allowed set changed: {', '.join(outside)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare", help="compare two GDS files layer by layer")
    command.add_argument("--before", required=True, type=Path, help="GDS of the earlier release")
    command.add_argument("--after", required=True, type=Path, help="GDS of the later release")
    command.add_argument("--top", required=True, help="top cell")
    command.add_argument("--tech", required=True, type=Path,
                         help="KLayout technology file of the platform, which names its layer properties")
    command.add_argument("--routing", default="M1-M9,V1-V9",
                         help="metal and via layers; every other layer is a base layer")
    command.add_argument("--allowed", required=True, help="routing layers that may change, e.g. M1-M7,V1-V6")
    command.add_argument("--xor", choices=["changed", "all", "none"], default="changed",
                         help="flat XOR of the changed layers within the boxes of their differences, "
                         "of every layer over the whole top, or of none")
    command.add_argument("--threads", type=int, default=4)
    command.add_argument("--json", help="report as JSON")
    command.add_argument("--text", help="report as text")
    args = parser.parse_args()
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
