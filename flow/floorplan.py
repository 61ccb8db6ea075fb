#!/usr/bin/env python3
"""Floorplan generator for the slice and the top."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

# ASAP7 grid: site 0.054 x 0.270 um; tracks M4 0.048 (y), M5 0.048 (x), M6 0.064 (y)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
X_GRID = 0.432
Y_GRID = 8.640
CORE_MARGIN = 2.160
MACRO_Y_GRID = 0.048

SCAN_FLOPS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
TAP_MASTER = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25.0


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                sizes[name] = [0.0, 0.0, None]
            elif name and words[0] == "CLASS":
                sizes[name][2] = words[1]
            elif name and words[0] == "SIZE":
                sizes[name][0:2] = [float(words[1]), float(words[3])]
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return {name: tuple(size) for name, size in sizes.items()}


def count_instances(netlist, top):
    """Master of every leaf instance of the flat top module."""
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S))
    if top not in modules:
        fail(f"module {top} not found in {netlist}")
    if len(modules) > 1:
        fail(f"{netlist} holds {len(modules)} modules; the floorplan needs a flat netlist")
    body = modules[top]
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    masters = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not match or match.group(1) in keywords:
            continue
        instance = match.group(2)
        masters[instance] = match.group(1)
    return masters


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def main():
    parser = argparse.ArgumentParser(description="Compute the slice outline, macro places and pin regions.")
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--top", default="mrg_slice")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--repair-growth", type=float, default=0.04,
                        help="share of standard-cell area that placement repair adds")
    parser.add_argument("--halo", type=float, default=2.16, help="keep-out round each macro stack, um")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="outline fixed at RTL freeze, um; the utilization follows from it")
    parser.add_argument("--out", required=True, help="Tcl file for the flow hooks")
    parser.add_argument("--summary", help="JSON file with the figures, for the checks")
    args = parser.parse_args()

    print(f"floorplan: reading {args.netlist}")
    sizes = read_lef_sizes(args.lef)
    masters = count_instances(args.netlist, args.top)

    # Measured areas
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    macros = {}
    for instance, master in masters.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({instance})")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros[instance] = master
            continue
        cell_area += width * height
        base = master.rsplit("_ASAP7_75t_", 1)
        if base[0] in SCAN_FLOPS:
            flops += 1
            scan_master = f"{SCAN_FLOPS[base[0]]}_ASAP7_75t_{base[1]}"
            scan_width, scan_height, _ = sizes[scan_master]
            scan_growth += scan_width * scan_height - width * height
    if not macros:
        fail("no macro found in the netlist")
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())
    print(f"floorplan: {len(masters) - len(macros)} cells of {cell_area:.1f} um2, {flops} flops, "
          f"{len(macros)} macros of {macro_area:.1f} um2")

    # Core outline at the target utilization, taps found by iteration
    placed_area = (cell_area + scan_growth) * (1.0 + args.repair_growth)
    tap_width, tap_height, _ = sizes[TAP_MASTER]
    tap_area = 0.0
    for _ in range(5):
        core_area = (placed_area + tap_area + macro_area) / args.utilization
        side = math.sqrt(core_area)
        die_height = snap_up(side + 2 * CORE_MARGIN, Y_GRID)
        core_height = die_height - 2 * CORE_MARGIN
        die_width = snap_up(core_area / core_height + 2 * CORE_MARGIN, X_GRID)
        core_width = die_width - 2 * CORE_MARGIN
        rows = round(core_height / ROW_HEIGHT)
        tap_area = rows * (core_width / TAP_DISTANCE + 2) * tap_width * tap_height

    # Keep the frozen outline, on the same grid
    if args.die:
        die_width, die_height = args.die
        for value, grid in ((die_width, X_GRID), (die_height, Y_GRID)):
            if abs(value / grid - round(value / grid)) > 1e-6:
                fail(f"frozen outline {value} um is off the {grid} um grid")
        print(f"floorplan: outline {die_width:.3f} x {die_height:.3f} um as frozen; derived "
              f"{core_width + 2 * CORE_MARGIN:.3f} x {core_height + 2 * CORE_MARGIN:.3f} um")
        core_width = die_width - 2 * CORE_MARGIN
        core_height = die_height - 2 * CORE_MARGIN
        rows = round(core_height / ROW_HEIGHT)
        tap_area = rows * (core_width / TAP_DISTANCE + 2) * tap_width * tap_height

    core_area = core_width * core_height
    utilization = (placed_area + tap_area + macro_area) / core_area
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"planned utilization {100 * utilization:.1f}%")

    # Macro stacks: merge buffer west (MY, pins east), key table east (R0, pins west)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    stacks = [
        ("west", "*u_merge_buffer*", "MY"),
        ("east", "*u_key_table*", "R0"),
    ]
    placements = []
    for side, pattern, orientation in stacks:
        regex = re.compile(pattern.replace("*", ".*").replace("\\", "\\\\"))
        members = sorted(i for i in macros if regex.fullmatch(i))
        if len(members) != 2:
            fail(f"{side} stack expects two macros named {pattern}, found {members}")
        width, height, _ = sizes[macros[members[0]]]
        # The macros' lowest pins sit 0.048 um above their bottom edge, where
        # the router can't reach them against an abutted macro below, so the
        # two macros of a stack stand one halo apart.
        pitch = height + snap_up(args.halo, MACRO_Y_GRID)
        stack_height = pitch + height
        bottom = snap_down(core[1] + (core_height - stack_height) / 2, MACRO_Y_GRID)
        x = core[0] if side == "west" else round(core[2] - width, 3)
        slots = [(round(x, 3), round(bottom + k * pitch, 3)) for k in range(2)]
        placements.append((side, pattern, orientation, macros[members[0]], width, height, slots))
        if len(set(macros[m] for m in members)) != 1:
            fail(f"{side} stack mixes masters")
    claimed = [i for i in macros if any(re.fullmatch(p.replace("*", ".*"), i) for _, p, *_ in stacks)]
    if len(claimed) != len(macros):
        fail(f"macros without a place: {sorted(set(macros) - set(claimed))}")

    # Pin regions along the core edges, in um from the die's lower-left corner
    corner = 6.0
    middle = die_width / 2
    pins = [
        ("top", 2 * CORE_MARGIN, die_width - 2 * CORE_MARGIN,
         "link_rd_req_* link_rd_rsp_* link_wr_* hz_*"),
        ("bottom", 2 * CORE_MARGIN, 2 * CORE_MARGIN + corner, "scan_in*"),
        ("bottom", die_width - 2 * CORE_MARGIN - corner, die_width - 2 * CORE_MARGIN, "scan_out*"),
        ("bottom", middle - 1.0, middle + 1.0, "clk"),
        ("bottom", 2 * CORE_MARGIN + corner + 2.0, die_width - 2 * CORE_MARGIN - corner - 2.0,
         "rst_n req_* rsp_* key_done mbist_* scan_en test_mode"),
    ]

    # Plan for the hooks
    lines = [
        f"# Slice floorplan, generated by flow/floorplan.py from {args.netlist}",
        "",
        f"set plan_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set plan_core {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}",
        f"set plan_utilization {args.utilization}",
        f"set plan_halo {args.halo}",
        "",
        "# side, instance pattern, orientation, master, then x y of each slot from the bottom",
        "set plan_macros {",
    ]
    for side, pattern, orientation, master, _, _, slots in placements:
        slot_text = " ".join(f"{{{x:.3f} {y:.3f}}}" for x, y in slots)
        lines.append(f"  {{{side} {pattern} {orientation} {master} {{{slot_text}}}}}")
    lines += ["}", "", "# edge, from, to, port patterns", "set plan_pins {"]
    for edge, start, end, patterns in pins:
        lines.append(f"  {{{edge} {start:.3f} {end:.3f} {{{patterns}}}}}")
    lines.append("}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")

    if args.summary:
        summary = {
            "die": [0, 0, die_width, die_height],
            "core": list(core),
            "utilization_target": args.utilization,
            "utilization_planned": utilization,
            "cell_area_um2": cell_area,
            "scan_growth_um2": scan_growth,
            "flops": flops,
            "macro_area_um2": macro_area,
            "halo_um": args.halo,
            "macros": [
                {"side": s, "pattern": p, "orientation": o, "master": m, "width": w, "height": h, "slots": sl}
                for s, p, o, m, w, h, sl in placements
            ],
            "pins": [{"edge": e, "from": a, "to": b, "ports": p.split()} for e, a, b, p in pins],
        }
        Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
        print(f"floorplan: wrote {args.summary}")


# Top floorplan

TOP_X_GRID = 0.864
TOP_Y_GRID = 0.270
WEST_COLUMN = 30.0
CHANNEL = 10.0
# The spine carries the request bus east and every slice's response beat
# west to the arbiter, about 2,000 wires past the first column, and only
# its horizontal layers (M2, M4, M6) carry them east and west. At 30 um the
# global route overflowed there. At 50 um 2,138 nets crossed the middle
# of the die on 2,273 tracks, and the route overflowed once the slices had
# 16 chains; 58 um routes.
SPINE = 58.0
# A slice's outer edge has 853 channel and hazard pins within about 90 um,
# and each takes a port buffer in the band beyond it. The rows stop 2 um
# short of the slice, so a 5 um band keeps 11 rows the width of the die,
# with taps every 25 um. A BUFx2 is 0.27 um wide, so the buffers of one um
# of edge take 2.6 um of the 11 um of row behind it, about a quarter.
BAND = 5.0
# Registers that global placement holds in regions: the distributor's head
# at the west end of the spine, and its middle stage at the mouth of the
# middle channel, which halves the bus to the east slices. Each region is
# sized so that its scan flops (SDFHx1, 0.36 um2) take REGION_FILL of the
# spine's rows, which leaves the rest to their logic and buffers. ROW_HALO is
# the gap that the flow leaves between the rows and a slice.
SCAN_FLOP_AREA = 1.35 * 0.27
REGION_FILL = 0.3
ROW_HALO = 2.0
REGIONS = {
    "request_head": ["u_distributor.u_head.*", "u_distributor.route_*", "u_distributor.second_beat_q*",
                     "u_distributor.head_taken_q*", "u_distributor.spine_taken_q*"],
    "request_middle": ["u_distributor.u_middle.*", "u_distributor.middle_taken_q*"],
}
PIN_PITCH = 0.288
BUMP_PITCH = 50.0
BUMP_PAD = 16.0

# Power mesh above the slices: M7 straps join the slices' M6 pins, M8 and M9
# carry the bump current. Widths, pitches and the centre of the first VDD
# strap in um, VSS half a pitch after VDD. With an M7 pair every 10.8 um the
# VSS drop reached 1.70% at the workload power, against 1.6%; a pair every
# 5.4 um gives 1.51% (VDD) and 1.35% (VSS).
MESH = {
    "M7": {"width": 0.544, "pitch": 5.4, "offset": 2.7},
    "M8": {"width": 1.600, "pitch": 10.8, "offset": 2.7},
    "M9": {"width": 1.600, "pitch": 10.8, "offset": 2.7},
}


def read_lef_pins(path, macro):
    """Pin names of one macro in a LEF file."""
    pins = []
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif inside and words[0] == "PIN":
            pins.append(words[1])
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    return pins


def port_widths(netlist):
    """Width of every port of the top, from its declarations in the netlist."""
    text = Path(netlist).read_text()
    widths = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            widths[name.strip()] = width
    return widths


def port_width(netlist, port):
    """Width of a top port, from its declaration in the netlist."""
    text = Path(netlist).read_text()
    match = re.search(r"\b(?:input|output)\s+(?:wire\s+)?\[(\d+):(\d+)\]\s+" + re.escape(port) + r"\s*[;,]", text)
    if not match:
        match = re.search(r"\b(?:input|output)\s+(?:wire\s+)?" + re.escape(port) + r"\s*[;,]", text)
        if not match:
            fail(f"port {port} not declared in {netlist}")
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def strap_centres(layer, net, start, end):
    """Centre lines of one rail's straps on a mesh layer between two coordinates."""
    mesh = MESH[layer]
    first = mesh["offset"] + (0.0 if net == "VDD" else mesh["pitch"] / 2)
    centres = []
    value = first
    while value + mesh["width"] / 2 <= end:
        if value - mesh["width"] / 2 >= start:
            centres.append(round(value, 4))
        value += mesh["pitch"]
    return centres


def top_main(argv):
    parser = argparse.ArgumentParser(prog="floorplan.py top",
                                     description="Compute the top die, slice places, keep-outs, pins and bumps.")
    parser.add_argument("--netlist", required=True, help="synthesized top netlist")
    parser.add_argument("--slice-lef", required=True, help="abstract LEF of the slice")
    parser.add_argument("--slice", default="mrg_slice")
    parser.add_argument("--spine", type=float, default=SPINE, help="height of the spine between the rows, um")
    parser.add_argument("--out", required=True, help="Tcl file for the flow hooks")
    parser.add_argument("--make", required=True, help="make include with DIE_AREA and CORE_AREA")
    parser.add_argument("--bumps", help="TOML file with the bump feed points for sign-off")
    parser.add_argument("--summary", help="JSON file with the figures, for the checks")
    parser.add_argument("--mesh-pitch", type=float,
                        help="M8 and M9 pitch, um, a divisor of the bump pitch; the straps are then laid so that "
                             "each bump stands midway between two straps of its rail in each direction")
    args = parser.parse_args(argv)

    # Slice outline and chains, read from its abstract
    sizes = read_lef_sizes([args.slice_lef])
    if args.slice not in sizes:
        fail(f"{args.slice_lef} has no macro {args.slice}")
    slice_width, slice_height, kind = sizes[args.slice]
    if kind != "BLOCK":
        fail(f"{args.slice} is of class {kind}, not BLOCK")
    slice_pins = read_lef_pins(args.slice_lef, args.slice)
    chains = sum(1 for pin in slice_pins if pin.startswith("scan_in["))
    if chains == 0:
        fail(f"{args.slice} has no scan_in pins")
    top_chains = port_width(args.netlist, "scan_in")
    own_chains = top_chains - 4 * chains
    if own_chains < 0:
        fail(f"top has {top_chains} chains, fewer than four slices' {4 * chains}")
    print(f"floorplan: slice {slice_width:.3f} x {slice_height:.3f} um, {chains} chains a slice, "
          f"{own_chains} of the top's own")

    # Columns west to east, then the die width
    columns = [round(snap_up(WEST_COLUMN, TOP_X_GRID), 3)]
    for column in range(3):
        columns.append(round(snap_up(columns[-1] + slice_width + CHANNEL, TOP_X_GRID), 3))
    channels = [columns[c + 1] - columns[c] - slice_width for c in range(3)]
    die_width = round(snap_up(columns[3] + slice_width + BAND, TOP_X_GRID), 3)

    # Rows south to north with the spine between them, then the die height
    south = round(snap_up(BAND, TOP_Y_GRID), 3)
    north = round(snap_up(south + slice_height + args.spine, TOP_Y_GRID), 3)
    die_height = round(snap_up(north + slice_height + BAND, TOP_Y_GRID), 3)
    spine = (0.0, south + slice_height, die_width, north)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, channels "
          f"{min(channels):.3f} to {max(channels):.3f} um, spine {spine[3] - spine[1]:.3f} um")

    # Slices: north row R0 west to east, south row MX
    slices = []
    for index in range(8):
        column = index % 4
        if index < 4:
            slices.append((f"u_slice_{index}", columns[column], north, "R0"))
        else:
            slices.append((f"u_slice_{index}", columns[column], south, "MX"))

    # No cells in the channels or the east band beside the slices, since rows
    # there are too short for taps.
    keepouts = []
    for y in (south, north):
        for column in range(3):
            keepouts.append((columns[column] + slice_width, y, columns[column + 1], y + slice_height))
        keepouts.append((columns[3] + slice_width, y, die_width, y + slice_height))

    # West-edge pins from south to north: clock at the corner, the south
    # pairs' chains and the top's own, test controls, the fabric ports
    # centred on the spine, then the north pairs' chains at the far corner.
    def bits(port, first, count):
        return [f"{port}[{bit}]" for bit in range(first, first + count)]

    south_scan = []
    for bit in list(range(2 * chains, 4 * chains)) + list(range(4 * chains, top_chains)):
        south_scan += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    north_scan = []
    for bit in range(0, 2 * chains):
        north_scan += [f"scan_in[{bit}]", f"scan_out[{bit}]"]
    controls = ["rst_n", "scan_en", "test_mode", "trst_n", "tck", "tms", "tdi", "tdo"]
    fabric = ["fab_rsp_*", "fab_req_*"]
    fabric_count = sum(w for name, w in port_widths(args.netlist).items() if name.startswith("fab_"))
    spine_middle = (spine[1] + spine[3]) / 2
    fabric_span = fabric_count * PIN_PITCH
    west_groups = [
        ("clk", 0.5, 1.5, ["clk"]),
        ("south_scan", 2.0, 2.0 + len(south_scan) * PIN_PITCH, south_scan),
        ("controls", spine_middle - fabric_span / 2 - 2.0 - len(controls) * 1.0,
         spine_middle - fabric_span / 2 - 2.0, controls),
        ("fabric", spine_middle - fabric_span / 2, spine_middle + fabric_span / 2, fabric),
        ("north_scan", die_height - 2.0 - len(north_scan) * PIN_PITCH, die_height - 2.0, north_scan),
    ]
    for (_, _, end, _), (name, start, _, _) in zip(west_groups, west_groups[1:]):
        if start < end:
            fail(f"west-edge pin group {name} overlaps the one below it")
    if west_groups[-1][1] < 0 or west_groups[-2][2] > die_height:
        fail("west-edge pins do not fit")

    # Register regions, each a box in um
    names = [name.lstrip("\\") for name in count_instances(args.netlist, "mrg_top")]

    def region_area(region):
        count = sum(1 for name in names if any(fnmatch.fnmatchcase(name, p) for p in REGIONS[region]))
        if count == 0:
            fail(f"no instance for region {region} ({' '.join(REGIONS[region])})")
        return count * SCAN_FLOP_AREA / REGION_FILL

    spine_rows = spine[3] - spine[1] - 2 * ROW_HALO
    head_length = region_area("request_head") / spine_rows
    middle_length = region_area("request_middle") / spine_rows
    middle_channel = (columns[1] + slice_width + columns[2]) / 2
    regions = [
        ("request_head", (columns[0], spine[1], columns[0] + head_length, spine[3])),
        ("request_middle", (middle_channel - middle_length / 2, spine[1], middle_channel + middle_length / 2, spine[3])),
    ]
    for name, box in regions:
        print(f"floorplan: region {name} {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um at ({box[0]:.1f}, {box[1]:.1f})")

    # Bumps: a grid of 25 um centred on the die, VDD where both indexes are
    # even and VSS where both are odd, so each rail has a pitch of 50 um.
    # Every strap of the rail under a 16 um pad is a feed point, at each
    # crossing with an M8 strap of the same rail.
    def bump_grid(length):
        count = int((length - BUMP_PAD) // (BUMP_PITCH / 2)) + 1
        first = (length - (count - 1) * BUMP_PITCH / 2) / 2
        return [first + k * BUMP_PITCH / 2 for k in range(count)]

    # With the mesh at a divisor of the bump pitch, a VDD bump stands half a
    # pitch from the VDD straps on either side, and so does a VSS bump from
    # the VSS straps, and every pad covers four feed points. At 10.8 um a pad
    # covered one to four, whichever way the die's width fell.
    if args.mesh_pitch:
        pitch = args.mesh_pitch
        steps = BUMP_PITCH / 2 / pitch - 0.5
        if abs(steps - round(steps)) > 1e-9 or pitch / 2 + MESH["M9"]["width"] / 2 > BUMP_PAD / 2:
            fail(f"mesh pitch {pitch} um does not put both rails' straps half a pitch from their bumps within a pad")
        for layer, length in (("M9", die_width), ("M8", die_height)):
            first = bump_grid(length)[0]
            MESH[layer] = dict(MESH[layer], pitch=pitch, offset=round((first + pitch / 2) % pitch, 4))
            print(f"floorplan: {layer} straps every {pitch} um, first VDD strap at {MESH[layer]['offset']} um")

    bumps = {"VDD": [], "VSS": []}
    for row, y in enumerate(bump_grid(die_height)):
        for column, x in enumerate(bump_grid(die_width)):
            if row % 2 != column % 2:
                continue
            net = "VDD" if row % 2 == 0 else "VSS"
            points = []
            for strap_x in strap_centres("M9", net, x - BUMP_PAD / 2, x + BUMP_PAD / 2):
                for strap_y in strap_centres("M8", net, y - BUMP_PAD / 2, y + BUMP_PAD / 2):
                    points.append((strap_x, strap_y))
            if not points:
                fail(f"{net} bump at ({x:.1f}, {y:.1f}) covers no strap of its rail")
            bumps[net].append(((x, y), points))
    print(f"floorplan: {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps, "
          f"{sum(len(p) for _, p in bumps['VDD'])} and {sum(len(p) for _, p in bumps['VSS'])} feed points")

    # Plan for the hooks
    lines = [
        f"# Top floorplan, generated by flow/floorplan.py top from {args.slice_lef}",
        "",
        f"set plan_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
        f"set plan_slice_master {args.slice}",
        f"set plan_slice_size {{{slice_width:.3f} {slice_height:.3f}}}",
        f"set plan_spine {{{spine[0]:.3f} {spine[1]:.3f} {spine[2]:.3f} {spine[3]:.3f}}}",
        f"set plan_chains {chains}",
        "",
        "# instance, x y of the lower-left corner, orientation",
        "set plan_slices {",
    ]
    lines += [f"  {{{name} {x:.3f} {y:.3f} {orient}}}" for name, x, y, orient in slices]
    lines += ["}", "", "# keep-outs for standard cells", "set plan_keepouts {"]
    lines += [f"  {{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for a, b, c, d in keepouts]
    lines += ["}", "", "# register regions: name, box, instance patterns", "set plan_regions {"]
    lines += [f"  {{{name} {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}} {{{' '.join(REGIONS[name])}}}}}"
              for name, box in regions]
    lines += ["}", "", "# west-edge pin groups: name, from, to (um up the edge), ports in order",
              "set plan_west_pins {"]
    lines += [f"  {{{name} {start:.3f} {end:.3f} {{{' '.join(ports)}}}}}" for name, start, end, ports in west_groups]
    lines += ["}", "", "# power mesh: layer, strap width, pitch, centre of the first VDD strap (VSS half a pitch on)",
              "set plan_mesh {"]
    lines += [f"  {{{layer} {m['width']} {m['pitch']} {m['offset']}}}" for layer, m in MESH.items()]
    lines.append("}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {args.out}")

    Path(args.make).parent.mkdir(parents=True, exist_ok=True)
    Path(args.make).write_text(
        f"# Top die, generated by flow/floorplan.py top from {args.slice_lef}\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    print(f"floorplan: wrote {args.make}")

    if args.bumps:
        text = [
            "# Bump feed points of the top's supply mesh, on M9",
            "# Generated by flow/floorplan.py top; rerun it when the slice outline changes.",
            "",
            "[power]",
        ]
        for net in ("VDD", "VSS"):
            entries = []
            for (x, y), points in bumps[net]:
                entries += [f'["M9", {px:.3f}, {py:.3f}]' for px, py in points]
            text.append(f"sources.{net} = [")
            text += [f"  {entry}," for entry in entries]
            text.append("]")
        Path(args.bumps).write_text("\n".join(text) + "\n")
        print(f"floorplan: wrote {args.bumps}")

    if args.summary:
        summary = {
            "die": [0, 0, die_width, die_height],
            "slice_size": [slice_width, slice_height],
            "channels_um": channels,
            "spine": list(spine),
            "slices": [{"instance": n, "x": x, "y": y, "orientation": o} for n, x, y, o in slices],
            "keepouts": keepouts,
            "regions": [{"name": name, "box": list(box), "patterns": REGIONS[name]} for name, box in regions],
            "chains_per_slice": chains,
            "top_chains": top_chains,
            "bumps": {net: [{"centre": c, "points": p} for c, p in bumps[net]] for net in bumps},
        }
        Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
        print(f"floorplan: wrote {args.summary}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["top"]:
        top_main(sys.argv[2:])
    else:
        main()
