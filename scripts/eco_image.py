#!/usr/bin/env python3
"""Picture of an ECO layout with the cells that it added or rewired marked

Reads the start and the final DEF, draws the die, the macros, every cell of
the final layout in grey, the cells that the start lacks and the cells
named with --cell in red, the wires of the nets named in --nets in orange,
and writes a PNG through KLayout.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def components(path):
    """Instance name -> (master, x, y) in database units, and the die box"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)), int(place.group(2)))
    return cells, die, units


def draw_wires(path, names, shapes, half):
    """Draw the routed segments of the named nets as lines; returns their count"""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    count = 0
    found = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        name = match.group(1).replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|NEW", match.group(2))[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement)
            last = None
            for x, y in points:
                x = int(x) if x != "*" else last[0]
                y = int(y) if y != "*" else last[1]
                if last is not None and "RECT" not in statement:
                    box = db.Box(min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                    shapes.insert(box.enlarged(half, half))
                    count += 1
                last = (x, y)
    missing = names - found
    if missing:
        raise SystemExit(f"eco_image: no net {sorted(missing)[0]} in {path}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the cell sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--mark", type=float, default=0.0,
                        help="draw each new cell at least this many um wide and high, so that a few stay visible")
    parser.add_argument("--cell", action="append", default=[], help="a start cell to mark, such as a rewired spare")
    parser.add_argument("--nets", help="file of net names, one a line, whose wires are drawn")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the die (um)")
    args = parser.parse_args()

    sizes = {}
    blocks = set()
    for path in args.lef:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"^\s*CLASS BLOCK\b", macro.group(2), re.M):
                blocks.add(macro.group(1))

    start, _, _ = components(args.start)
    final, die, units = components(args.final)
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "cell", "new", "wire"])}
    top.shapes(layers["die"]).insert(db.Box(die[0], die[1], die[2], die[3]))
    added = 0
    for name, (master, x, y) in final.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        box = db.Box(x, y, x + int(width * units), y + int(height * units))
        if master in blocks:
            top.shapes(layers["macro"]).insert(box)
        elif name in start and name not in args.cell:
            top.shapes(layers["cell"]).insert(box)
        else:
            grow = max(0, int(args.mark * units) - min(box.width(), box.height())) // 2
            top.shapes(layers["new"]).insert(box.enlarged(grow, grow))
            added += 1

    missing = [name for name in args.cell if name not in final]
    if missing:
        raise SystemExit(f"eco_image: no cell {missing[0]} in {args.final}")
    wires = 0
    if args.nets:
        names = {line.strip() for line in open(args.nets) if line.strip()}
        wires = draw_wires(args.final, names, top.shapes(layers["wire"]), max(1, int(args.mark * units / 8)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    colours = {"die": 0xffffff, "macro": 0x6a7fb5, "cell": 0xc8c8c8, "new": 0xd62020, "wire": 0xf08c00}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = 0x000000 if name == "die" else colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    if args.window:
        x0, y0, x1, y1 = args.window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = int(args.width * (y1 - y0) / (x1 - x0))
    else:
        view.zoom_fit()
        height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"ECO picture: {added} new or named cells marked, {wires} wire segments drawn, in {args.out}")


if __name__ == "__main__":
    main()
