#!/usr/bin/env python3
# ==============================================================================
# proof_harness.py : formal harness around one or two designs
# ==============================================================================

import argparse
import re


def ports(text, module):
    found = []
    inside = False
    for line in text.split("\n"):
        if line == "module \\" + module:
            inside = True
        elif inside and line == "end":
            break
        elif inside:
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
            if match:
                found.append((match.group(3), int(match.group(1) or 1), match.group(2)))
    return found


def local(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtlil", required=True)
    parser.add_argument("--instance", action="append", required=True, help="NAME=MODULE")
    parser.add_argument("--tie", action="append", default=[], help="PORT=EXPRESSION")
    parser.add_argument("--clock", help="input port driven by the harness clock of a one-edge model")
    parser.add_argument("--toggle", help="input port driven by a clock that toggles at every step")
    parser.add_argument("--compare", action="store_true", help="outputs of the two instances are equal")
    parser.add_argument("--exclude", default="^$", help="outputs left out of the comparison")
    parser.add_argument("--checks", action="append", default=[])
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = open(options.rtlil).read()
    tied = dict(item.split("=", 1) for item in options.tie)
    instances = [item.split("=", 1) for item in options.instance]
    lines = ["`default_nettype none", ""]
    lines += [f"module harness (input wire {options.clock});" if options.clock else "module harness;"]
    if options.clock:
        tied[options.clock] = options.clock

    # Clock of a two-edge model
    if options.toggle:
        lines += ["  reg toggle_clock = 1'b0;", "", "  always @($global_clock)",
                  "    toggle_clock <= !toggle_clock;", ""]
        tied[options.toggle] = "toggle_clock"

    # Inputs are common to all instances, and free unless tied
    common = {}
    for name, module in instances:
        for port, width, direction in ports(text, module):
            lines.append(f"  wire [{width - 1}:0] {name}__{local(port)};")
            if direction == "input":
                common[port] = width
    for port, width in common.items():
        if port in tied:
            lines.append(f"  wire [{width - 1}:0] in__{local(port)} = {tied[port]};")
        else:
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] in__{local(port)};")

    # Instances
    for name, module in instances:
        connections = []
        for port, width, direction in ports(text, module):
            if direction == "input":
                lines.append(f"  assign {name}__{local(port)} = in__{local(port)};")
            connections.append(f"    .\\{port} ({name}__{local(port)})")
        lines.append(f"  {module} {name} (\n" + ",\n".join(connections) + "\n  );")

    # Outputs of the two instances
    if options.compare:
        (first, module), (second, _) = instances
        lines.append("")
        lines.append("  always @* begin")
        for port, width, direction in ports(text, module):
            if direction == "output" and not re.search(options.exclude, port):
                lines.append(f"    assert ({first}__{local(port)} == {second}__{local(port)});")
        lines.append("  end")

    for path in options.checks:
        lines.append("")
        lines.append(open(path).read().rstrip())
    lines.append("endmodule")
    lines.append("`default_nettype wire")
    open(options.output, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
