#!/usr/bin/env python3
# Clock gate as an enable

import re
import sys


# The slice clocks the round unit, the hash unit and the tag cipher through
# clock gates, and the search needs one clock. The copy's registers load
# only while the new input gate_en is high, as the gate lets them.
def gate(text, path):
    clock_port = re.compile(r"^(\s*)input\s+logic\s+clk,\s*$", re.M)
    ports = clock_port.findall(text)
    if len(ports) != 1:
        sys.exit(f"gate_enable: FAIL {path}: expected one clk port, found {len(ports)}")
    text = clock_port.sub(lambda m: f"{m.group(0)}\n{m.group(1)}input  logic gate_en,", text, count=1)

    blocks = re.compile(r"always_ff @\(posedge clk\) begin")
    count = len(blocks.findall(text))
    if count == 0:
        sys.exit(f"gate_enable: FAIL {path}: no always_ff block on clk")
    text = blocks.sub("always_ff @(posedge clk) if (gate_en) begin", text)

    # every edge of clk must now sit behind the enable
    edges = len(re.findall(r"posedge\s+clk\b|negedge\s+clk\b", text))
    if edges != count:
        sys.exit(f"gate_enable: FAIL {path}: {edges - count} clocked statements left ungated")
    return text, count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_enable.py SOURCE.sv COPY.sv")
    source, copy = sys.argv[1:]
    with open(source) as handle:
        text, count = gate(handle.read(), source)
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"  gated {count} register blocks of {source}")


if __name__ == "__main__":
    main()
