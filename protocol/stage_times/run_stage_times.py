#!/usr/bin/env python3
# Stage-time searches

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")

PACKAGE = {"x8": "rtl/mrg_pkg.sv", "x16": "rtl/x16/mrg_pkg.sv"}
MAC_CONTROL = {"x8": "rtl/mrg_mac_ctrl.sv", "x16": "rtl/x16/mrg_mac_ctrl.sv"}
CIPHER_FILES = ["mrg_sbox_map_in", "mrg_sbox_map_out", "mrg_gf16_inv", "mrg_gf16_mul",
                "mrg_gf256_inv", "mrg_mix_columns", "mrg_key_step"]
GATED = ["mrg_round_unit", "mrg_ghash64", "mrg_tag_cipher"]

LINE_INPUTS = ["env_assign", "env_grant", "env_key_grant", "env_start_other"]
HASH_INPUTS = ["env_check", "env_mac", "env_hash_key_grant", "env_tag_key_grant",
               "env_word_grant", "env_tag_grant", "env_word_first"]
LINE_MEASURES = ["--span", "S_want:probe_assign:probe_want", "--queue", "S_lp:probe_assign:probe_encrypted"]
HASH_MEASURES = ["--span", "T_h:probe_take:probe_take", "--queue", "C_h:probe_take:probe_done",
                 "--spacing", "tag_gap:probe_tag_access"]

# The line-processor cases let the tag stage go ahead of a macro-1 access
# once in TAG_GAP cycles, which must not be more often than the hash probe
# finds it can.
TAG_GAP = 36


@dataclass
class Case:
    name: str
    part: str
    probe: str
    expect: dict
    params: dict = field(default_factory=dict)
    intake: bool = False
    chained_only: bool = False
    measures: list = None
    max_nodes: int = 30000000
    corrupt_output: bool = False

    def command(self, model):
        if self.probe == "line":
            free = LINE_INPUTS + ([] if self.chained_only else ["env_chained"])
            fixed = (["--fix", "env_chained=1"] if self.chained_only else [])
            if self.intake:
                free = free + ["env_intake"]
                fixed += ["--uncounted", "env_intake"]
            else:
                fixed += ["--fix", "env_intake=0"]
            measures = self.measures or LINE_MEASURES
        else:
            free = HASH_INPUTS
            fixed = []
            measures = self.measures or HASH_MEASURES
        return ["--model", model, "--free", ",".join(free), *fixed, *measures, "--max-nodes", str(self.max_nodes)]


# Figures of the specification, section The 16-lane derivative, subsection
# Write-wait bounds at 16 lanes, and its 8-lane stage times under Limits of
# the derivation
CASES = [
    Case("line_x16_tag_once", "x16", "line", {"S_want": ("==", 206), "S_lp": ("==", 235)},
         params={"TAG_GAP": TAG_GAP}),
    Case("line_x16_tag_every", "x16", "line", {"S_want": ("==", 207), "S_lp": ("==", 236)},
         params={"TAG_GAP": 0}),
    Case("line_x16_intake", "x16", "line", {"S_want": ("==", 208), "S_lp": ("==", 237)},
         params={"TAG_GAP": 0}, intake=True),
    Case("line_x16_chained", "x16", "line", {"S_want": ("==", 167)},
         params={"TAG_GAP": 0}, intake=True, chained_only=True, measures=LINE_MEASURES[:2]),
    Case("line_x8_tag_once", "x8", "line", {"S_want": ("==", 396), "S_lp": ("==", 447)},
         params={"TAG_GAP": TAG_GAP}),
    Case("line_x8_intake", "x8", "line", {"S_want": ("==", 397), "S_lp": ("==", 448)},
         params={"TAG_GAP": 0}, intake=True),
    Case("hash_x8", "x8", "hash", {"T_h": ("==", 86), "C_h": ("==", 121), "tag_gap": (">=", TAG_GAP)}),
    Case("hash_x16", "x16", "hash", {"T_h": ("==", 86), "C_h": ("==", 121), "tag_gap": (">=", TAG_GAP)}),
]

# Bad inputs that must each fail
SELF_TEST = [
    ("expected T_h one cycle short",
     Case("bad_expected", "x16", "hash", {"T_h": ("==", 85), "C_h": ("==", 121), "tag_gap": (">=", TAG_GAP)})),
    ("macro-0 grant wait widened from 5 to 6 other grants",
     Case("bad_macro0_wait", "x16", "line", {"S_want": ("==", 207), "S_lp": ("==", 236)},
          params={"TAG_GAP": 0, "MACRO0_WAIT": 6})),
    ("search stopped at 1,000 states",
     Case("bad_incomplete", "x16", "line", {"S_want": ("==", 207), "S_lp": ("==", 236)},
          params={"TAG_GAP": 0}, max_nodes=1000)),
    ("an unparsed line in the search output",
     Case("bad_output", "x8", "hash", {"T_h": ("==", 86), "C_h": ("==", 121), "tag_gap": (">=", TAG_GAP)},
          corrupt_output=True)),
]

RESULT_LINE = re.compile(r"^(\w+) (\d+)$")
MODEL_LINE = re.compile(r"^model \S+: \d+ inputs \(\d+ free\), \d+ latches \(\d+ without a reset value\), \d+ and gates$")
STATES_LINE = re.compile(r"^states (\d+)$")
HARMLESS_WARNING = re.compile(r"^Warning: Treating (undriven bit \w+\.\\env_\w+|a total of \d+ undriven bits in \w+) like \$anyseq\.$")


class CaseError(Exception):
    pass


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    with open(log) as handle:
        return result.returncode, handle.read()


def sources(case, build):
    package = os.path.join(ROOT, PACKAGE[case.part])
    cipher = [os.path.join(RTL, f"{name}.sv") for name in CIPHER_FILES]
    gated = os.path.join(build, "gated")
    if case.probe == "line":
        return ("line_proc_probe", [package, os.path.join(RTL, "mrg_tweak_alpha.sv"), os.path.join(RTL, "mrg_line_proc.sv"),
                                    *cipher, os.path.join(gated, "mrg_round_unit.sv"),
                                    os.path.join(HERE, "line_proc_probe.sv")])
    return ("hash_probe", [package, os.path.join(ROOT, MAC_CONTROL[case.part]), *cipher,
                           os.path.join(gated, "mrg_ghash64.sv"), os.path.join(gated, "mrg_tag_cipher.sv"),
                           os.path.join(HERE, "hash_probe.sv")])


# Flatten the probe into an and-inverter graph. ABC is left out, since its
# restructuring hides reset values from the three-valued search.
def build_model(case, build):
    top, files = sources(case, build)
    work = os.path.join(build, case.name)
    os.makedirs(work, exist_ok=True)
    settings = " ".join(f"-G {key}={value}" for key, value in case.params.items())
    script = "; ".join([
        f"read_slang --top {top} {settings} {' '.join(files)}",
        f"prep -top {top}",
        "chformal -remove",
        "flatten",
        "opt -full",
        "memory_map",
        "opt -full",
        "dffunmap",
        "techmap",
        "opt -fast",
        "dffunmap",
        "opt_clean",
        "setundef -zero",
        "aigmap",
        "opt_clean",
        "write_aiger -map model.map -ascii model.aag",
    ])
    status, text = run(["yosys", "-q", "-l", "yosys.log", "-p", script], os.path.join(work, "yosys.out"), work)
    with open(os.path.join(work, "yosys.log")) as handle:
        text += handle.read()
    if status != 0 or "ERROR" in text:
        raise CaseError(f"model build failed (see {work}/yosys.log)")
    for line in text.splitlines():
        if line.startswith("Warning:") and not HARMLESS_WARNING.match(line):
            raise CaseError(f"model build warning: {line}")
    return os.path.join(work, "model.aag")


def compare(case, results):
    misses = []
    for measure, (relation, figure) in case.expect.items():
        if measure not in results:
            misses.append(f"{measure} missing from the search output")
        elif relation == "==" and results[measure] != figure:
            misses.append(f"{measure} {results[measure]}, the specification gives {figure}")
        elif relation == ">=" and results[measure] < figure:
            misses.append(f"{measure} {results[measure]}, below the {figure} that the line-processor cases assume")
    extra = set(results) - set(case.expect)
    if extra:
        misses.append(f"no figure to compare for {', '.join(sorted(extra))}")
    return misses


def parse(text):
    results, states, done = {}, None, False
    for line in text.splitlines():
        if line.startswith("FAIL "):
            raise CaseError(f"search: {line[5:]}")
        if MODEL_LINE.match(line):
            continue
        match = STATES_LINE.match(line)
        if match:
            states = int(match.group(1))
            continue
        if line == "done":
            done = True
            continue
        match = RESULT_LINE.match(line)
        if match and match.group(1) not in results:
            results[match.group(1)] = int(match.group(2))
            continue
        raise CaseError(f"unparsed line in the search output: {line!r}")
    if not done or states is None:
        raise CaseError("search output ends early")
    return results, states


def run_case(case, build, explorer):
    start = time.time()
    try:
        model = build_model(case, build)
        log = os.path.join(build, case.name, "search.log")
        status, text = run([explorer, *case.command(model)], log, os.path.join(build, case.name))
        if case.corrupt_output:
            text += "S_want is 206\n"
        results, states = parse(text)
        if status != 0:
            raise CaseError(f"search ended with status {status} (see {log})")
        misses = compare(case, results)
    except CaseError as error:
        return case, None, None, [str(error)], time.time() - start
    return case, results, states, misses, time.time() - start


def report(case, results, states, misses, seconds):
    if results is None:
        print(f"FAIL {case.name}: {misses[0]} ({seconds:.0f} s)", flush=True)
        return False
    figures = ", ".join(f"{name} {value}" for name, value in results.items())
    verdict = "FAIL" if misses else "pass"
    print(f"{verdict} {case.name}: {figures} in {states:,} states ({seconds:.0f} s)", flush=True)
    for miss in misses:
        print(f"     {miss}", flush=True)
    return not misses


def prepare(build):
    for tool in ("yosys", "g++"):
        if shutil.which(tool) is None:
            print(f"FAIL missing tool: {tool}")
            sys.exit(1)
    os.makedirs(os.path.join(build, "gated"), exist_ok=True)
    for name in GATED:
        status = subprocess.run([sys.executable, os.path.join(HERE, "gate_enable.py"),
                                 os.path.join(RTL, f"{name}.sv"), os.path.join(build, "gated", f"{name}.sv")])
        if status.returncode != 0:
            sys.exit(1)
    explorer = os.path.join(build, "explore")
    print("  compile explore.cpp", flush=True)
    status = subprocess.run(["g++", "-O2", "-std=c++17", "-Wall", "-o", explorer, os.path.join(HERE, "explore.cpp")])
    if status.returncode != 0:
        print("FAIL explorer did not compile")
        sys.exit(1)
    return explorer


def main():
    parser = argparse.ArgumentParser(description="Stage-time searches of the write-wait bounds")
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs, each of which must fail")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("STAGE_TIME_JOBS", "3")))
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "protocol", "stage_times")))
    parser.add_argument("cases", nargs="*", help="names of the cases to run (default: all)")
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    start = time.time()
    explorer = prepare(build)

    if args.self_test:
        runs = SELF_TEST
    else:
        runs = [(None, case) for case in CASES if not args.cases or case.name in args.cases]
        unknown = set(args.cases) - {case.name for case in CASES}
        if unknown:
            print(f"FAIL unknown case {', '.join(sorted(unknown))}")
            sys.exit(1)

    print(f"  {len(runs)} cases on {args.jobs} threads", flush=True)
    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(label, pool.submit(run_case, case, build, explorer)) for label, case in runs]
        for label, future in futures:
            if label:
                print(f"bad input: {label}", flush=True)
            passed = report(*future.result())
            if label and passed:
                print(f"FAIL the bad input passed", flush=True)
            if passed == bool(label):
                failures += 1

    elapsed = time.time() - start
    if args.self_test:
        print(f"{len(runs) - failures} of {len(runs)} bad inputs failed as they must, {elapsed:.0f} s")
    else:
        print(f"{len(runs) - failures} passed, {failures} failed, {elapsed:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
