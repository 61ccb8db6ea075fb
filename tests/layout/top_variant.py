#!/usr/bin/env python3
"""Bad copies of a top GDS for the layer comparison"""

import argparse
import sys

import klayout.db as db

# Width of the asap7sc7p5t site
SITE_UM = 0.054

# Extra wires: layer, datatype, width and length in um. Layer 200 is in no
# layer map of the platform.
WIRES = {
    "m3-shape": (30, 0, 0.072, 0.576),
    "m8-shape": (80, 0, 0.32, 1.6),
    "unmapped-shape": (200, 0, 0.072, 0.576),
}
SPACING_UM = 5.0


def move_cell(layout, top):
    # Take the lowest, then leftmost, logic cell, so that the choice is the
    # same on every run
    skip = ("FILLER", "DECAP", "TAPCELL")
    chosen = None
    for instance in top.each_inst():
        name = instance.cell.name
        if "_ASAP7_75t_" not in name or name.startswith(skip) or instance.size() != 1:
            continue
        place = instance.dcplx_trans.disp
        if chosen is None or (place.y, place.x) < chosen[0]:
            chosen = ((place.y, place.x), instance)
    if chosen is None:
        raise SystemExit("top_variant: no standard cell in the top")
    instance = chosen[1]
    before = str(instance.dcplx_trans)
    instance.transform(db.DTrans(SITE_UM, 0))
    return f"moved {instance.cell.name} from {before} to {instance.dcplx_trans} (one site)"


def add_wire(layout, top, case):
    layer, datatype, width, length = WIRES[case]
    layer_index = layout.layer(layer, datatype)
    bounds = top.dbbox()

    # Put the wire where the layer is empty, so that it shows in the XOR
    y = bounds.bottom + SPACING_UM
    while y + length < bounds.top:
        x = bounds.left + SPACING_UM
        while x + width < bounds.right:
            box = db.DBox(x, y, x + width, y + length)
            window = box.enlarged(SPACING_UM / 10, SPACING_UM / 10).to_itype(layout.dbu)
            if top.begin_shapes_rec_touching(layer_index, window).at_end():
                top.shapes(layer_index).insert(box)
                return f"added a {width} x {length} um box on {layer}/{datatype} at {box}"
            x += SPACING_UM
        y += SPACING_UM
    raise SystemExit(f"top_variant: no free place on {layer}/{datatype}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--case", required=True, choices=["copy", "moved-cell", *WIRES])
    args = parser.parse_args()

    print(f"top_variant: reading {args.source}", flush=True)
    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"top_variant: no cell {args.top} in {args.source}")

    # Make the change
    if args.case == "moved-cell":
        change = move_cell(layout, top)
    elif args.case in WIRES:
        change = add_wire(layout, top, args.case)
    else:
        change = "copied unchanged"
    print(f"top_variant: {args.case}: {change}", flush=True)

    layout.write(args.target)
    print(f"top_variant: wrote {args.target}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
