#!/usr/bin/env python3
"""Constraints of one mode for the hand-off, with the common file inlined."""

import argparse
import pathlib
import re
import sys

SOURCE_COMMON = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$")
MEAN_ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
HELPER_NAMES = re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b|^\s*source\b")


class SdcError(Exception):
    pass


def read_references(path):
    references = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            references[words[1]] = words[2]
        elif words:
            raise SdcError(f"{path}: can't read '{line}'")
    return references


def common_lines(path, references):
    """The common file without its title and opening note, its port delay references written out."""
    lines = pathlib.Path(path).read_text().splitlines()
    start = 0
    while start < len(lines) and (lines[start].startswith("#") or not lines[start].strip()):
        start += 1
    result = []
    propagated = False
    for line in lines[start:]:
        if SOURCE_HELPER.match(line):
            continue
        match = MEAN_ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in references:
                raise SdcError(f"no reference pin for clock {clock}")
            if not propagated:
                result += ["# The clock tree is built, so every clock is propagated. Port delays count",
                           "# from the register clock pin whose arrival lies nearest the mean of the",
                           "# routed tree at the slow and fast corners.",
                           "set_propagated_clock [all_clocks]"]
                propagated = True
            result.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]")
            continue
        result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode-sdc", required=True)
    parser.add_argument("--references", required=True, help="reference pins from flow/handoff/sdc_references.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        mode = pathlib.Path(args.mode_sdc)
        references = read_references(args.references)
        lines = []
        inlined = 0
        for line in mode.read_text().splitlines():
            match = SOURCE_COMMON.match(line)
            if match:
                common = mode.parent / match.group(1)
                lines.append("# Common constraints of the level, in ps and fF, with the routed layout's")
                lines.append("# port delay references")
                lines.extend(common_lines(common, references))
                inlined += 1
            else:
                lines.append(line)
        if inlined != 1:
            raise SdcError(f"{mode} sources the common file {inlined} times, not once")
        leftover = [line for line in lines if HELPER_NAMES.search(line) and not line.lstrip().startswith("#")]
        if leftover:
            raise SdcError(f"{mode}: '{leftover[0].strip()}' still needs another file")
        pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    except (SdcError, OSError) as error:
        sys.exit(f"handoff_sdc: FAIL {error}")
    print(f"handoff_sdc: {mode.name} with its common file inlined, {len(references)} reference pins, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
