#!/usr/bin/env python3
"""TAP description of mrg_top: BSDL for what IEEE 1149.1 covers, JSON for the rest."""

import argparse
import json
import math
import pathlib
import re
import sys

FORMAT = "mrg-tap-description"
FORMAT_VERSION = 1

# From the specification: TCK and the core clock, slices and macros
TCK_MHZ = 50.0
CLK_MHZ = 1000.0
SLICES = 8
MACROS = ("u_merge_buffer.g_macro[0]", "u_merge_buffer.g_macro[1]",
          "u_key_table.g_table[0]", "u_key_table.g_table[1]")
MACRO_NAMES = ("merge buffer 0", "merge buffer 1", "key table A", "key table B")
MARCH_OPERATIONS = 640

# MBIST timing from the RTL, in clk cycles: the slice's start register, idle to
# pending, pending to run, one March C- operation a cycle, then the drain of
# the read pipeline before done.
START_TO_DONE_CLK = 1 + 1 + 1 + MARCH_OPERATIONS + 6
# The request crosses two synchronizer flops and the start register, plus one
# cycle of phase; done crosses two flops into tck, plus one cycle of phase.
REQUEST_CROSSING_CLK = 4
DONE_CROSSING_TCK = 3

PACKAGE_PARAMETER = re.compile(r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'([bh])([0-9A-Fa-f_]+)\s*;")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$", re.M)


class TapError(Exception):
    pass


def package_values(path):
    """TAP opcodes and IDCODE from the RTL package, as bit strings."""
    values = {}
    for high, name, width, base, digits in PACKAGE_PARAMETER.findall(pathlib.Path(path).read_text()):
        bits = int(high) + 1
        number = int(digits.replace("_", ""), 2 if base == "b" else 16)
        if int(width) != bits:
            raise TapError(f"{name} is {width} bits wide in a {bits}-bit parameter")
        values[name] = format(number, f"0{bits}b")
    opcodes = {name[len("IR_"):]: value for name, value in values.items() if name.startswith("IR_")}
    if "IDCODE" not in values or set(opcodes) != {"IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"}:
        raise TapError(f"{path}: the TAP parameters are not IR_IDCODE, IR_MBIST_CTRL, IR_MBIST_STATUS, "
                       f"IR_BYPASS and IDCODE")
    return opcodes, values["IDCODE"]


def describe(opcodes, idcode, generated):
    ir_length = len(opcodes["BYPASS"])
    codes = [format(code, f"0{ir_length}b") for code in range(1 << ir_length)]
    other = [code for code in codes if code not in opcodes.values()]
    request_to_done = REQUEST_CROSSING_CLK + START_TO_DONE_CLK
    wait_tck = math.ceil(request_to_done * TCK_MHZ / CLK_MHZ) + DONE_CROSSING_TCK
    status_fields = [{"name": f"done[{slice_index}]", "bits": [slice_index, slice_index],
                      "meaning": f"mbist_done of slice {slice_index}"} for slice_index in range(SLICES)]
    for slice_index in range(SLICES):
        for macro, (instance, name) in enumerate(zip(MACROS, MACRO_NAMES)):
            bit = SLICES + 4 * slice_index + macro
            status_fields.append({"name": f"fail[{slice_index}][{macro}]", "bits": [bit, bit],
                                  "meaning": f"miscompare on {name} of slice {slice_index}",
                                  "macro": f"u_slice_{slice_index}/{instance}"})
    return {
        "format": FORMAT,
        "format_version": FORMAT_VERSION,
        "generated": generated,
        "design": "mrg_top",
        "standard": "IEEE 1149.1",
        "ports": {"tck": "tck", "tms": "tms", "tdi": "tdi", "tdo": "tdo", "trst_n": "trst_n"},
        "tck_max_mhz": TCK_MHZ,
        "shift_order": "least significant bit first",
        "tdo": {"changes": "falling edge of tck", "outside_shift_states": "driven low"},
        "instruction_register": {"length": ir_length, "capture": "0001", "after_reset": "IDCODE"},
        "instructions": [{"name": name, "opcodes": [opcodes[name]], "register": name}
                         for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS")]
                        + [{"name": "BYPASS", "opcodes": [opcodes["BYPASS"]] + other, "register": "BYPASS"}],
        "data_registers": [
            {"name": "BYPASS", "length": 1, "capture": "0"},
            {"name": "IDCODE", "length": 32, "capture": idcode,
             "fields": [{"name": "version", "bits": [31, 28], "value": idcode[0:4]},
                        {"name": "part_number", "bits": [27, 12], "value": idcode[4:20]},
                        {"name": "manufacturer", "bits": [11, 1], "value": idcode[20:31],
                         "note": "zero, to be set by the integrator in the package parameter IDCODE"},
                        {"name": "fixed_one", "bits": [0, 0], "value": idcode[31]}]},
            {"name": "MBIST_CTRL", "length": 1, "capture": "busy",
             "fields": [{"name": "busy", "bits": [0, 0],
                         "meaning": "captures 1 from a start command until its handshake with clk has closed"}],
             "update": "bit 0 at 1 sends one start command to every slice, unless busy; 0 does nothing"},
            {"name": "MBIST_STATUS", "length": SLICES + 4 * SLICES, "capture": "fields", "update": "none",
             "fields": status_fields},
        ],
        "reset": {
            "trst_n": "asynchronous and active low: Test-Logic-Reset, IDCODE selected, tdo low, "
                      "any MBIST request withdrawn",
            "test_logic_reset": "reached from any state by five rising tck edges with tms high; "
                                "selects IDCODE",
            "after_trst_n": "hold tms high for the first rising tck edge after trst_n rises",
            "rst_n": "does not reset the TAP; clears MBIST done and fail bits",
        },
        "mbist": {
            "algorithm": "March C-, each slice's four macros in parallel, one operation a clk cycle",
            "operations_per_macro": MARCH_OPERATIONS,
            "conditions": {"rst_n": 1, "test_mode": 0, "scan_en": 0, "slices_idle": True},
            "start_to_done_clk_cycles": START_TO_DONE_CLK,
            "request_to_done_clk_cycles_max": request_to_done,
            "done_crossing_tck_cycles_max": DONE_CROSSING_TCK,
            "wait_tck_cycles": wait_tck,
            "wait_at": {"tck_mhz": TCK_MHZ, "clk_mhz": CLK_MHZ},
            "procedure": [
                "load the instruction MBIST_CTRL",
                "shift 1 into MBIST_CTRL and pass Update-DR",
                "load the instruction MBIST_STATUS and stay in Run-Test/Idle",
                f"let at least {wait_tck} rising tck edges pass from the Update-DR edge to the Capture-DR edge",
                "capture and shift out MBIST_STATUS",
                "all done bits at 1 end the test; a fail bit at 1 names a faulty macro",
            ],
        },
        "not_implemented": [
            {"part": "boundary-scan register, EXTEST and SAMPLE/PRELOAD",
             "reason": "the block's ports are inside the die and drive no pads"},
            {"part": "high impedance on tdo outside Shift-IR and Shift-DR",
             "reason": "tdo drives a wire inside the die, so it is driven low instead"},
            {"part": "a JEDEC manufacturer code in IDCODE",
             "reason": "left zero for the integrator to set in the package parameter IDCODE"},
        ],
    }


def bsdl_text(tap):
    """The BSDL entity of the TAP, for the parts that BSDL can hold."""
    ir = tap["instruction_register"]
    idcode = next(register for register in tap["data_registers"] if register["name"] == "IDCODE")
    fields = {field["name"]: field["value"] for field in idcode["fields"]}
    opcodes = []
    for instruction in tap["instructions"]:
        opcodes.append(f"{instruction['name']} ({', '.join(instruction['opcodes'])})")
    access = []
    for register in tap["data_registers"]:
        users = [instruction["name"] for instruction in tap["instructions"] if instruction["register"] == register["name"]]
        if register["name"] == "BYPASS":
            access.append(f"BYPASS ({', '.join(users)})")
        elif register["name"] == "IDCODE":
            access.append(f"DEVICE_ID ({', '.join(users)})")
        else:
            access.append(f"{register['name']}[{register['length']}] ({', '.join(users)})")

    def joined(items):
        return " &\n".join(f'    "{item}{", " if index < len(items) - 1 else ""}"' for index, item in enumerate(items))

    lines = [
        "entity mrg_top is",
        "",
        "  generic (PHYSICAL_PIN_MAP : string := \"BLOCK_PORTS\");",
        "",
        "  port (",
        "    tck    : in  bit;",
        "    tms    : in  bit;",
        "    tdi    : in  bit;",
        "    trst_n : in  bit;",
        "    tdo    : out bit",
        "  );",
        "",
        "  use STD_1149_1_2001.all;",
        "",
        "  attribute COMPONENT_CONFORMANCE of mrg_top : entity is \"STD_1149_1_2001\";",
        "",
        "  -- The block has no package, so each pin is named after its port.",
        "  attribute PIN_MAP of mrg_top : entity is PHYSICAL_PIN_MAP;",
        "  constant BLOCK_PORTS : PIN_MAP_STRING :=",
        "    \"tck:tck, tms:tms, tdi:tdi, trst_n:trst_n, tdo:tdo\";",
        "",
        "  attribute TAP_SCAN_IN    of tdi    : signal is true;",
        "  attribute TAP_SCAN_MODE  of tms    : signal is true;",
        "  attribute TAP_SCAN_OUT   of tdo    : signal is true;",
        "  attribute TAP_SCAN_RESET of trst_n : signal is true;",
        f"  attribute TAP_SCAN_CLOCK of tck    : signal is ({tap['tck_max_mhz'] * 1e6:.1e}, BOTH);",
        "",
        f"  attribute INSTRUCTION_LENGTH of mrg_top : entity is {ir['length']};",
        "  attribute INSTRUCTION_OPCODE of mrg_top : entity is",
        joined(opcodes) + ";",
        f"  attribute INSTRUCTION_CAPTURE of mrg_top : entity is \"{ir['capture']}\";",
        "",
        "  attribute IDCODE_REGISTER of mrg_top : entity is",
        f"    \"{fields['version']}\" &  -- version",
        f"    \"{fields['part_number']}\" &  -- part number",
        f"    \"{fields['manufacturer']}\" &  -- manufacturer, set by the integrator",
        f"    \"{fields['fixed_one']}\";  -- fixed",
        "",
        "  attribute REGISTER_ACCESS of mrg_top : entity is",
        joined(access) + ";",
        "",
        "  -- No BOUNDARY_LENGTH or BOUNDARY_REGISTER: the block has no boundary-scan",
        "  -- register, and so no EXTEST or SAMPLE/PRELOAD, because its ports drive no",
        "  -- pads. tdo is driven low outside the shift states rather than left at high",
        "  -- impedance.",
        "",
        "end mrg_top;",
    ]
    return "\n".join(lines) + "\n"


def write(args):
    opcodes, idcode = package_values(args.package)
    generated = {"by": "scripts/tap_description.py", "run": args.run, "commit": args.commit,
                 "sources": [pathlib.Path(args.package).name]}
    tap = describe(opcodes, idcode, generated)
    pathlib.Path(args.json).write_text(json.dumps(tap, indent=1) + "\n")
    pathlib.Path(args.bsdl).write_text(bsdl_text(tap))
    print(f"tap_description: IR of {len(opcodes['BYPASS'])} bits, IDCODE {int(idcode, 2):08X}, "
          f"MBIST wait {tap['mbist']['wait_tck_cycles']} tck cycles; written to {args.bsdl} and {args.json}")


def bsdl_attribute(text, name):
    """The string value of a BSDL entity attribute, its parts joined."""
    match = re.search(rf"attribute\s+{name}\s+of\s+\w+\s*:\s*entity\s+is\s+(.*?);", text, re.S | re.I)
    if match is None:
        raise TapError(f"the BSDL has no {name}")
    body = re.sub(r"--[^\n]*", "", match.group(1))
    parts = re.findall(r'"([^"]*)"', body)
    return "".join(parts) if parts else body.strip()


def read_bsdl(path):
    text = pathlib.Path(path).read_text()
    length = int(bsdl_attribute(text, "INSTRUCTION_LENGTH"))
    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([^)]*)\)", bsdl_attribute(text, "INSTRUCTION_OPCODE")):
        for code in codes.split(","):
            code = code.strip()
            if len(code) != length or code in opcodes:
                raise TapError(f"opcode {code} of {name} is malformed or listed twice")
            opcodes[code] = name
    lengths = {}
    for register, width, users in re.findall(r"(\w+)(?:\[(\d+)\])?\s*\(([^)]*)\)",
                                             bsdl_attribute(text, "REGISTER_ACCESS")):
        size = {"BYPASS": 1, "DEVICE_ID": 32}.get(register, int(width) if width else 0)
        for user in users.split(","):
            lengths[user.strip()] = size
    return {"length": length, "opcodes": opcodes, "lengths": lengths,
            "capture": bsdl_attribute(text, "INSTRUCTION_CAPTURE"),
            "idcode": bsdl_attribute(text, "IDCODE_REGISTER")}


def bench(args):
    """Expectations for tests/handoff/tap_tb.sv from the BSDL and the JSON, and the RTL's ports."""
    bsdl = read_bsdl(args.bsdl)
    tap = json.loads(pathlib.Path(args.json).read_text())
    if tap.get("format") != FORMAT:
        raise TapError(f"{args.json} is no TAP description")
    length = bsdl["length"]
    if len(bsdl["opcodes"]) != 1 << length:
        raise TapError(f"the BSDL gives {len(bsdl['opcodes'])} of the {1 << length} opcodes")
    registers = {register["name"]: register for register in tap["data_registers"]}
    instruction_register = {instruction["name"]: instruction["register"] for instruction in tap["instructions"]}

    lines = ["// Generated by scripts/tap_description.py from the TAP description; do not edit",
             f"localparam int IR_LENGTH = {length};",
             f"localparam logic [IR_LENGTH-1:0] IR_CAPTURE = {length}'b{bsdl['capture']};",
             f"localparam logic [31:0] IDCODE_EXPECTED = 32'b{bsdl['idcode']};"]
    dr_lengths = []
    captures = []
    known = []
    names = []
    for code in range(1 << length):
        name = bsdl["opcodes"][format(code, f"0{length}b")]
        register = registers[instruction_register[name]]
        if bsdl["lengths"].get(name) != register["length"]:
            raise TapError(f"{name}: the BSDL gives {bsdl['lengths'].get(name)} bits, the JSON {register['length']}")
        dr_lengths.append(register["length"])
        names.append(f'"{name}"')
        # After reset, busy, done and fail are all 0
        value = register["capture"]
        if name == "IDCODE":
            captures.append(f"64'b{value}")
        else:
            captures.append("64'd0")
        known.append(f"64'h{(1 << register['length']) - 1:x}")
    lines += [f"localparam int DR_LENGTH [1 << IR_LENGTH] = '{{{', '.join(map(str, dr_lengths))}}};",
              f"localparam logic [63:0] DR_CAPTURE [1 << IR_LENGTH] = '{{{', '.join(captures)}}};",
              f"localparam logic [63:0] DR_KNOWN [1 << IR_LENGTH] = '{{{', '.join(known)}}};",
              f"localparam string DR_NAME [1 << IR_LENGTH] = '{{{', '.join(names)}}};"]

    opcode_of = {name: int(code, 2) for code, name in bsdl["opcodes"].items() if name != "BYPASS"}
    status = registers["MBIST_STATUS"]
    done_bits = [field["bits"][0] for field in status["fields"] if field["name"].startswith("done")]
    fault = next(field for field in status["fields"] if field["name"] == args.fault_field)
    mbist = tap["mbist"]
    lines += [f"localparam logic [IR_LENGTH-1:0] OP_MBIST_CTRL = {length}'d{opcode_of['MBIST_CTRL']};",
              f"localparam logic [IR_LENGTH-1:0] OP_MBIST_STATUS = {length}'d{opcode_of['MBIST_STATUS']};",
              f"localparam logic [IR_LENGTH-1:0] OP_IDCODE = {length}'d{opcode_of['IDCODE']};",
              f"localparam int STATUS_LENGTH = {status['length']};",
              f"localparam logic [63:0] STATUS_DONE = 64'h{sum(1 << bit for bit in done_bits):x};",
              f"localparam logic [63:0] STATUS_FAULT = 64'h{1 << fault['bits'][0]:x};",
              f"localparam string FAULT_MACRO = \"{fault['macro'].replace('/', '.')}\";",
              f"localparam int START_TO_DONE_CLK = {mbist['start_to_done_clk_cycles']};",
              f"localparam int WAIT_TCK = {mbist['wait_tck_cycles']};",
              f"localparam real TCK_PERIOD = {1000.0 / mbist['wait_at']['tck_mhz']};",
              f"localparam real CLK_PERIOD = {1000.0 / mbist['wait_at']['clk_mhz']};"]

    # Harness from the RTL's port list
    ports = PORT.findall(pathlib.Path(args.rtl).read_text())
    if not ports:
        raise TapError(f"no ports in {args.rtl}")
    lines.append("")
    for direction, span, name, _ in ports:
        lines.append(f"logic {span + ' ' if span else ''}{name};")
    lines.append("")
    lines.append("mrg_top dut (")
    lines.append(",\n".join(f"  .{name}({name})" for _, _, name, _ in ports))
    lines.append(");")
    lines.append("")
    lines.append("task automatic idle_inputs();")
    lines += [f"  {name} = '0;" for direction, _, name, _ in ports if direction == "input"]
    lines.append("endtask")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "tap_expect.svh").write_text("\n".join(lines) + "\n")
    (out / "fault_macro.txt").write_text(f"+fault_macro={fault['macro'].replace('/', '.')}\n")
    print(f"tap_description: expectations for {1 << length} opcodes and the MBIST procedure, fault on "
          f"{fault['macro']} ({args.fault_field}), {len(ports)} ports; written to {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="BSDL and JSON from the RTL package")
    writer.add_argument("--package", required=True, help="rtl/mrg_pkg.sv")
    writer.add_argument("--run", default="local")
    writer.add_argument("--commit", required=True)
    writer.add_argument("--bsdl", required=True)
    writer.add_argument("--json", required=True)

    reader = commands.add_parser("idcode", help="the IDCODE of the RTL package, in hexadecimal")
    reader.add_argument("--package", required=True, help="rtl/mrg_pkg.sv")

    checker = commands.add_parser("bench", help="expectations and harness for the TAP bench")
    checker.add_argument("--bsdl", required=True)
    checker.add_argument("--json", required=True)
    checker.add_argument("--rtl", required=True, help="rtl/mrg_top.sv, for its ports")
    checker.add_argument("--fault-field", default="fail[5][3]", help="MBIST_STATUS field of the injected fault")
    checker.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "write":
            write(args)
        elif args.command == "idcode":
            print(format(int(package_values(args.package)[1], 2), "08X"))
        else:
            bench(args)
    except (TapError, OSError, KeyError, ValueError, StopIteration) as error:
        sys.exit(f"tap_description: FAIL {error}")


if __name__ == "__main__":
    main()
