#!/usr/bin/env python3
"""Equivalence check of a netlist against its RTL reference."""

import argparse
import json
import os
import subprocess
import sys
import time


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def inline_list(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def below(workdir, path):
    """Return path relative to workdir, which must be one folder or more below it."""
    relative = os.path.relpath(os.path.realpath(path), workdir)
    if relative.startswith("..") or os.sep not in relative:
        raise SystemExit(f"equiv: {path} must lie in a folder below {workdir}")
    return relative


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--golden", required=True, nargs="+")
    parser.add_argument("--candidate", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--hints")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--job", default="job.yaml")
    return parser.parse_args()


def write_job(arguments, workdir):
    golden = [below(workdir, path) for path in arguments.golden]
    candidate = [below(workdir, path) for path in arguments.candidate]
    for path in arguments.lib:
        if not os.path.isfile(path):
            raise SystemExit(f"equiv: no library {path}")
    if not arguments.clock:
        raise SystemExit("equiv: no clock given")

    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"equiv: constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")

    lines = [
        "input_paths:",
        f"  - {inline_list(golden)}",
        f"  - {inline_list(candidate)}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {inline_list(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {inline_list(arguments.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(constants) + "}")
    if arguments.hints:
        lines.append(f"hints: {inline_list([below(workdir, arguments.hints)])}")
    lines += [
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    with open(os.path.join(workdir, arguments.job), "w") as job:
        job.write("\n".join(lines) + "\n")


def print_points(report):
    """Print every point that the report leaves unproved."""
    print(f"equiv: verdict {report.get('verdict')}, {report.get('why') or 'no reason given'}")
    for reason in report.get("reasons") or []:
        print(f"  reason: {reason.get('code')}: {reason.get('detail')}")

    comparison = report.get("comparison") or {}
    for difference in comparison.get("differences") or []:
        print(f"  differs: golden {difference.get('golden')}, candidate {difference.get('candidate')}")
    if comparison.get("differences_truncated"):
        print("  (the checker listed only the first differences)")

    diagnosis = report.get("diagnosis") or {}
    open_points = diagnosis.get("open") or []
    print(f"  diagnosis: {diagnosis.get('failing_found', 0)} failing, {diagnosis.get('undecided', 0)} undecided, "
          f"{len(open_points)} open points")
    for point in diagnosis.get("failing") or []:
        print(f"  failing: golden {point.get('golden')}, candidate {point.get('candidate')}")
    for point in open_points:
        print(f"  open: {point}")
    for suspect in diagnosis.get("suspects") or []:
        print(f"  suspect: {suspect.get('cell')} ({suspect.get('type')}) net {suspect.get('net')}, "
              f"should be {suspect.get('should_be')}")
    for register in diagnosis.get("unmatched") or []:
        print(f"  unmatched: {register.get('design')} {register.get('register')} ({register.get('cause')})")
    for note in diagnosis.get("notes") or []:
        print(f"  note: {note}")

    if report.get("hints") not in (None, "", "none"):
        print(f"  hints: {report['hints']}")


def main():
    arguments = parse_arguments()
    workdir = os.path.realpath(arguments.workdir)
    write_job(arguments, workdir)
    report_path = os.path.join(workdir, "report.json")
    if os.path.exists(report_path):
        os.remove(report_path)

    # Run the checker in the real folder, logging what it prints
    print(f"equiv: checking {arguments.top} in {workdir}, {arguments.threads} threads, "
          f"{arguments.wall} s wall budget")
    start = time.monotonic()
    with open(os.path.join(workdir, "checker.out"), "w") as output:
        process = subprocess.Popen([arguments.checker, "--config", arguments.job], cwd=workdir,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            output.write(line)
            if any(word in line for word in ("Verdict", "difference", "diagnosis", "error")):
                print(line.rstrip())
        status = process.wait()
    elapsed = time.monotonic() - start
    print(f"equiv: checker exit status {status} after {elapsed:.0f} s")

    # Read the report, and fail without one
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"equiv: FAIL, no readable report ({error}); see {workdir}/checker.out")
        return 1

    if status == 0 and report.get("verdict") == "EQUIVALENT" and report.get("exit_code") == 0:
        print(f"equiv: claim: {report.get('claim')}")
        counted = report.get("counted") or {}
        resources = report.get("resources") or {}
        print(f"equiv: PASS, {arguments.top} proved equivalent at {counted.get('outputs_compared')} outputs "
              f"and {counted.get('box_pins_compared')} macro pins "
              f"({resources.get('wall_s', 0):.0f} s wall, {resources.get('peak_rss_mb')} MB peak)")
        return 0

    print_points(report)
    print(f"equiv: FAIL, {arguments.top} not proved (exit status {status}); "
          f"see {workdir}/check.log and {report_path}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
