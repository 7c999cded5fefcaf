#!/usr/bin/env python3
# ==============================================================================
# clock_gate_enables.py : kit clock gates turned into register enables
# ==============================================================================

import argparse
import re
import sys

GATE = "\\ICGx1_ASAP7_75t_L"


def find_cells(lines, module):
    cells = []
    index = lines.index("module \\" + module)
    while lines[index] != "end":
        match = re.match(r"\s*cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while lines[index].strip() != "end":
                index += 1
            cells.append((start, index, match.group(1), match.group(2)))
        index += 1
    return cells


def pins_of(lines, start, end):
    pins = {}
    for line in lines[start + 1:end]:
        match = re.match(r"\s*connect \\(\S+) (.*)$", line)
        if match:
            pins[match.group(1)] = match.group(2)
    return pins


def signals(text):
    return re.findall(r"\\\S+|\$\S+", text.replace("{", " ").replace("}", " "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", required=True, help="the one clock left, on its rising edge")
    options = parser.parse_args()

    lines = open(options.source).read().split("\n")
    cells = find_cells(lines, options.module)

    # Gated clocks by net
    gates = {}
    for start, end, kind, name in cells:
        if kind == GATE:
            pins = pins_of(lines, start, end)
            gates[pins["GCLK"]] = (name, pins, start, end)

    # A gated clock may only clock flip-flops of the rising edge
    rewrite = {}
    inside = set()
    for start, end, kind, name in cells:
        inside.update(range(start, end + 1))
        if kind == GATE:
            continue
        pins = pins_of(lines, start, end)
        for pin, signal in pins.items():
            for net in signals(signal):
                if net not in gates:
                    continue
                if kind != "$dff" or pin != "CLK":
                    sys.exit(f"gated clock {net} reaches pin {pin} of {kind} {name}")
                rewrite[start] = (end, gates[net])
    for number, line in enumerate(lines):
        if number not in inside and re.match(r"\s*connect \\", line):
            for net in signals(line):
                if net in gates:
                    sys.exit(f"gated clock {net} is joined outside a flip-flop: {line.strip()}")

    # Every other flip-flop already runs on the clock's rising edge
    for start, end, kind, name in cells:
        if kind.startswith("$") and ("dff" in kind or kind in ("$ff", "$dlatch", "$adlatch")):
            pins = pins_of(lines, start, end)
            clock = gates[pins["CLK"]][1]["CLK"] if pins.get("CLK") in gates else pins.get("CLK")
            rising = any(re.match(r"\s*parameter \\CLK_POLARITY 1('1)?$", line) for line in lines[start:end])
            if clock != "\\" + options.clock or not rising:
                sys.exit(f"{kind} {name} is not on the rising edge of {options.clock}")

    # Gates and their attributes leave the module
    dropped = set()
    for name, pins, start, end in gates.values():
        dropped.update(range(start, end + 1))
        before = start - 1
        while lines[before].strip().startswith("attribute"):
            dropped.add(before)
            before -= 1

    output = []
    skip_to = -1
    for number, line in enumerate(lines):
        if number in dropped or number <= skip_to:
            continue
        if number in rewrite:
            end, (gate, pins, _, _) = rewrite[number]
            output.append(line.replace("cell $dff ", "cell $dffe "))
            output.append("    parameter \\EN_POLARITY 1'1")
            for inner in lines[number + 1:end]:
                if re.match(r"\s*connect \\CLK ", inner):
                    output.append("    connect \\CLK " + pins["CLK"])
                else:
                    output.append(inner)
            output.append("    connect \\EN " + gate + ".enable")
            output.append("  end")
            skip_to = end
            continue
        output.append(line)

    # Enable of each gate, ENA or SE as the cell's latch passes them
    wires = []
    added = []
    for name, pins, start, end in gates.values():
        wires.append("  wire " + name + ".enable")
        added.append("  cell $or " + name + ".enable_or")
        for parameter in ("\\A_SIGNED 0", "\\A_WIDTH 1", "\\B_SIGNED 0", "\\B_WIDTH 1", "\\Y_WIDTH 1"):
            added.append("    parameter " + parameter)
        added.append("    connect \\A " + pins["ENA"])
        added.append("    connect \\B " + pins["SE"])
        added.append("    connect \\Y " + name + ".enable")
        added.append("  end")

    first = output.index("module \\" + options.module)
    last = output.index("end", first)
    output[last:last] = added
    output[first + 1:first + 1] = wires
    open(options.target, "w").write("\n".join(output))
    print(f"{len(gates)} clock gates made enables of {len(rewrite)} flip-flops")


if __name__ == "__main__":
    main()
