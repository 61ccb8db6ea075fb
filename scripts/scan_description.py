#!/usr/bin/env python3
"""Scan chain description of a routed level, from the router's chain trace."""

import argparse
import hashlib
import json
import pathlib
import re
import sys

FORMAT = "mrg-scan-description"
FORMAT_VERSION = 1

CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", re.M)
CLOCK_PERIOD = re.compile(r"^\s*set\s+clk_period\s+([0-9.]+)", re.M)


class DescriptionError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_trace(path):
    """Design name, chains as lists of steps from scan_in, and the cells on no chain."""
    design = None
    chains = []
    off_chain = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "design" and len(words) == 2:
            design = words[1]
        elif kind == "chain" and len(words) == 4:
            chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3], "steps": []})
        elif kind in ("flop", "latch", "block") and len(words) == 6 and chains:
            chains[-1]["steps"].append({"kind": kind, "instance": words[1], "cell": words[2], "pin": words[3],
                                        "clock": words[4], "clock_inversions": int(words[5])})
        elif kind == "inverter" and len(words) == 4 and chains:
            chains[-1]["steps"].append({"kind": kind, "instance": words[1], "cell": words[2]})
        elif kind == "off_chain" and len(words) == 3:
            off_chain.append({"instance": words[1], "cell": words[2]})
        else:
            raise DescriptionError(f"{path}:{number}: can't read '{line.strip()}'")
    if design is None or not chains:
        raise DescriptionError(f"{path}: no design line or no chain")
    return design, chains, off_chain


def mode_settings(sdc):
    """Clock period in ns and the inputs that a mode holds by case analysis."""
    text = pathlib.Path(sdc).read_text()
    period = CLOCK_PERIOD.search(text)
    held = {port: int(value) for value, port in CASE_ANALYSIS.findall(text)}
    if period is None or not held:
        raise DescriptionError(f"{sdc}: no clk_period or no case analysis")
    return float(period.group(1)) / 1000.0, held


def edge_name(inversions):
    return "falling" if inversions % 2 else "rising"


def build_chains(trace_chains, blocks):
    """Cells of each chain in shift order, with bit positions and polarities."""
    used_block_chains = set()
    chains = []
    for trace in trace_chains:
        cells = []
        inverters = []
        segments = []
        bit = -1
        inversions = 0
        for step in trace["steps"]:
            kind = step["kind"]
            if kind == "inverter":
                inverters.append({"instance": step["instance"], "cell": step["cell"], "after_bit": bit})
                inversions += 1
            elif kind == "flop":
                bit += 1
                cells.append({"instance": step["instance"], "cell": step["cell"], "type": "flop", "bit": bit,
                              "inverted": bool(inversions % 2), "output": step["pin"], "clock": step["clock"],
                              "edge": edge_name(step["clock_inversions"])})
                inversions += 1
            elif kind == "latch":
                cells.append({"instance": step["instance"], "cell": step["cell"], "type": "lockup_latch",
                              "bit": bit, "inverted": bool(inversions % 2), "output": step["pin"],
                              "clock": step["clock"],
                              "transparent": "clock low" if step["clock_inversions"] % 2 == 0 else "clock high"})
            else:
                # A hardened block's chain, taken whole from its own description
                name = step["instance"]
                if step["cell"] not in blocks:
                    raise DescriptionError(f"chain {trace['index']} passes through {name} ({step['cell']}), "
                                           "which has no description")
                block = blocks[step["cell"]]
                key = (name, int(step["pin"]))
                if key in used_block_chains:
                    raise DescriptionError(f"chain {step['pin']} of {name} is used twice")
                used_block_chains.add(key)
                inner = [chain for chain in block["chains"] if chain["index"] == key[1]]
                if len(inner) != 1:
                    raise DescriptionError(f"{name} has no chain {key[1]} in its description")
                inner = inner[0]
                first_bit = bit + 1
                for inverter in inner["inverters"]:
                    inverters.append({"instance": f"{name}/{inverter['instance']}", "cell": inverter["cell"],
                                      "after_bit": first_bit + inverter["after_bit"] if inverter["after_bit"] >= 0
                                      else bit})
                for cell in inner["cells"]:
                    entry = dict(cell)
                    entry["instance"] = f"{name}/{cell['instance']}"
                    entry["bit"] = first_bit + cell["bit"] if cell["bit"] >= 0 else bit
                    entry["inverted"] = cell["inverted"] != bool(inversions % 2)
                    entry["clock"] = step["clock"]
                    if "edge" in entry:
                        entry["edge"] = edge_name(step["clock_inversions"] + (cell["edge"] == "falling"))
                    else:
                        low = (cell["transparent"] == "clock low") != bool(step["clock_inversions"] % 2)
                        entry["transparent"] = "clock low" if low else "clock high"
                    cells.append(entry)
                bit = first_bit + inner["length"] - 1
                inversions += int(inner["scan_out_inverted"])
                segments.append({"instance": name, "design": step["cell"], "chain": key[1],
                                 "first_bit": first_bit, "last_bit": bit})
        chain = {"index": trace["index"], "scan_in": trace["scan_in"], "scan_out": trace["scan_out"],
                 "length": bit + 1, "lockup_latches": sum(1 for cell in cells if cell["type"] == "lockup_latch"),
                 "scan_out_inverted": bool(inversions % 2), "cells": cells, "inverters": inverters}
        if segments:
            chain["block_segments"] = segments
        chains.append(chain)
    return chains


def description_text(description):
    """JSON with one line for each cell, inverter and block segment."""
    def listed(items, indent):
        if not items:
            return "[]"
        inner = ",\n".join(indent + "  " + json.dumps(item) for item in items)
        return "[\n" + inner + "\n" + indent + "]"

    parts = []
    for key, value in description.items():
        if key == "chains":
            chains = []
            for chain in value:
                fields = [f"   {json.dumps(name)}: " + (listed(item, "   ") if isinstance(item, list) else json.dumps(item))
                          for name, item in chain.items()]
                chains.append("  {\n" + ",\n".join(fields) + "\n  }")
            parts.append(' "chains": [\n' + ",\n".join(chains) + "\n ]")
        elif isinstance(value, list):
            parts.append(f" {json.dumps(key)}: " + listed(value, " "))
        else:
            parts.append(f" {json.dumps(key)}: {json.dumps(value)}")
    text = "{\n" + ",\n".join(parts) + "\n}\n"
    if json.loads(text) != description:
        raise DescriptionError("the written JSON does not read back as the description")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trace", required=True, help="chain listing written by flow/handoff/scan_trace.tcl")
    parser.add_argument("--layout", required=True, help="the routed database that was traced")
    parser.add_argument("--constraints", required=True, help="folder of the level's mode constraints")
    parser.add_argument("--block", action="append", default=[], metavar="DESIGN=DESCRIPTION",
                        help="description of a hardened block's chains, by the block's design name")
    parser.add_argument("--run", default="local")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        print(f"scan_description: reading {args.trace}")
        design, trace_chains, off_chain = read_trace(args.trace)
        blocks = {}
        sources = {}
        for entry in args.block:
            block_design, _, path = entry.partition("=")
            description = json.loads(pathlib.Path(path).read_text())
            if description.get("format") != FORMAT or description.get("design") != block_design:
                raise DescriptionError(f"{path} is no scan description of {block_design}")
            blocks[block_design] = description
            sources[block_design] = {"description_sha256": file_sha256(path),
                               "layout": description["generated"]["layout"],
                               "layout_sha256": description["generated"]["layout_sha256"]}

        chains = build_chains(trace_chains, blocks)
        instances = sorted({(segment["instance"], segment["design"])
                            for chain in chains for segment in chain.get("block_segments", [])})
        for name, block_design in instances:
            for cell in blocks[block_design]["off_chain"]:
                off_chain.append({"instance": f"{name}/{cell['instance']}", "cell": cell["cell"]})

        constraints = pathlib.Path(args.constraints)
        shift_period, shift_held = mode_settings(constraints / "shift.sdc")
        # Shift mode leaves scan_en free, so that its change before a capture
        # pattern is timed; the chains shift with it high
        shift_held.setdefault("scan_en", 1)
        if shift_held["scan_en"] != 1:
            raise DescriptionError("the shift constraints hold scan_en low")
        capture_period, capture_held = mode_settings(constraints / "capture.sdc")
        clocks = {cell["clock"] for chain in chains for cell in chain["cells"]}
        edges = {cell["edge"] for chain in chains for cell in chain["cells"] if cell["type"] == "flop"}
        if len(clocks) != 1 or len(edges) != 1:
            raise DescriptionError(f"the chains shift on clocks {sorted(clocks)} at edges {sorted(edges)}")
        clock = clocks.pop()
        edge = edges.pop()

        description = {
            "format": FORMAT,
            "format_version": FORMAT_VERSION,
            "generated": {"by": "scripts/scan_description.py from flow/handoff/scan_trace.tcl",
                          "run": args.run, "commit": args.commit,
                          "layout": pathlib.Path(args.layout).name, "layout_sha256": file_sha256(args.layout)},
            "design": design,
            "shift": {"clock": clock, "edge": edge, "period_ns": shift_period, "inputs": shift_held},
            "capture": {"clock": clock, "edge": edge, "period_ns": capture_period, "inputs": capture_held},
            "chains": chains,
            "off_chain": off_chain,
        }
        if sources:
            description["blocks"] = sources
        pathlib.Path(args.out).write_text(description_text(description))
    except (DescriptionError, OSError, KeyError, ValueError) as error:
        sys.exit(f"scan_description: FAIL {error}")

    lengths = [chain["length"] for chain in chains]
    latches = sum(chain["lockup_latches"] for chain in chains)
    inverting = sum(1 for chain in chains if chain["scan_out_inverted"])
    print(f"scan_description: {design} has {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{latches} lockup latches, {inverting} chains that invert end to end, "
          f"{len(off_chain)} sequential cells on no chain; written to {args.out}")


if __name__ == "__main__":
    main()
