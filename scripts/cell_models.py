#!/usr/bin/env python3
# ==============================================================================
# cell_models.py : simulation models of the kit cells a netlist uses
# ==============================================================================

import argparse
import re
import sys

import design_views

# The kit ships behavioural models for its RVT cells only. Every other
# threshold has the same function and pins, so each cell used is given a
# module of its own name that instantiates the RVT model.
THRESHOLD = re.compile(r"^(?P<base>\w+_ASAP7_75t)_(?P<vt>L|SL|R|SRAM)$")


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))
    return names


def write_models(masters, macros, kit_models, output):
    written = []
    with open(output, "w") as models:
        for master in sorted(masters):
            match = THRESHOLD.match(master)
            if not match or match.group("vt") == "R":
                continue
            view = macros.get(master)
            if view is None:
                raise design_views.ViewError(f"{master} has no LEF view")
            pins = [name for name, pin in view["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
            models.write(f"module {master} ({', '.join(pins)});\n")
            for name in pins:
                direction = view["pins"][name]["direction"].lower() or "input"
                models.write(f"  {direction} {name};\n")
            if pins:
                rvt = match.group("base") + "_R"
                if rvt not in kit_models:
                    raise design_views.ViewError(f"no kit model {rvt} for {master}")
                connections = ", ".join(f".{name}({name})" for name in pins)
                models.write(f"  {rvt} u_model ({connections});\n")
            models.write("endmodule\n\n")
            written.append(master)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write models of the kit cells that netlists use.")
    parser.add_argument("--netlist", action="append", default=[], help="gate netlist whose cells need models")
    parser.add_argument("--cell", action="append", default=[], help="a cell named outright")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--kit-model", action="append", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        macros = design_views.read_lef(arguments.lef)
        kit_models = model_names(arguments.kit_model)
        masters = set(arguments.cell)
        for module in design_views.read_netlist(arguments.netlist).values():
            masters.update(master for master, _ in module.instances.values())
        written = write_models(masters, macros, kit_models, arguments.output)
    except (OSError, design_views.ViewError) as fault:
        print(f"FAIL cell models: {fault}")
        return 1
    print(f"{len(written)} cell models in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
