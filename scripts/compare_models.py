#!/usr/bin/env python3
# ==============================================================================
# compare_models.py : timing model wrapper and verdict against flat
# ==============================================================================

import argparse
import csv
import re
import sys

KINDS = {
    "setup": "input setup",
    "hold": "input hold",
    "output_late": "clock to output, late",
    "output_early": "clock to output, early",
    "through_late": "input to output, late",
    "through_early": "input to output, early",
}

# Each arc type of the view and the kind of boundary slack that times it.
ARC_KINDS = {
    "setup_rising": ("setup",),
    "setup_falling": ("setup",),
    "recovery_rising": ("setup",),
    "recovery_falling": ("setup",),
    "hold_rising": ("hold",),
    "hold_falling": ("hold",),
    "removal_rising": ("hold",),
    "removal_falling": ("hold",),
    "rising_edge": ("output_late", "output_early"),
    "falling_edge": ("output_late", "output_early"),
    "combinational": ("through_late", "through_early"),
}

CLOCK_KINDS = {
    "tree_min": "clock tree, earliest",
    "tree_max": "clock tree, latest",
    "pulse_width": "pulse width",
    "min_period": "minimum period",
}

# Each clock arc of the view and the clock figure that times it.
CLOCK_ARC_KINDS = {
    "min_clock_tree_path": "tree_min",
    "max_clock_tree_path": "tree_max",
    "min_pulse_width": "pulse_width",
    "minimum_period": "min_period",
}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Wrapper
# ------------------------------------------------------------------------------
def write_wrapper(netlist, module, output):
    text = open(netlist).read()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"module {module} not found in {netlist}")
    ports = []
    declarations = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            ports.append(name)
            declarations.append(f"  {direction} {width + ' ' if width else ''}{name};")
    if not ports:
        raise CheckError(f"module {module} has no ports in {netlist}")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    with open(output, "w") as out:
        out.write(f"module {module}_model ({', '.join(ports)});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {module} u_model (\n    {connections}\n  );\n")
        out.write("endmodule\n")
    print(f"{output}: {len(ports)} ports around one {module}")


# ------------------------------------------------------------------------------
# Liberty arcs
# ------------------------------------------------------------------------------
def model_arcs(liberty, cell):
    """Every timing group of the cell as (pin, related pins, timing type)."""
    text = re.sub(r"/\*.*?\*/", "", open(liberty).read(), flags=re.S)
    text = text.replace("\\\n", " ")
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        raise CheckError(f"cell {cell} not found in {liberty}")
    arcs = []
    stack = []
    position = start.end()
    depth = 1
    token = re.compile(r'(\w+)\s*\(\s*("[^"]*"|[^)]*)\s*\)\s*\{|\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);')
    while depth:
        match = token.search(text, position)
        if not match:
            raise CheckError(f"{liberty}: cell {cell} is not closed")
        position = match.end()
        if match.group(1):
            stack.append({"group": match.group(1), "name": match.group(2).strip('"'), "attributes": {}})
            depth += 1
        elif match.group(0) == "{":
            stack.append({"group": "", "name": "", "attributes": {}})
            depth += 1
        elif match.group(0) == "}":
            depth -= 1
            if not stack:
                continue
            group = stack.pop()
            if group["group"] == "timing":
                pin = next((g["name"] for g in reversed(stack) if g["group"] == "pin"), None)
                if pin is None:
                    raise CheckError(f"{liberty}: timing group outside a pin")
                related = group["attributes"].get("related_pin", "").split()
                arcs.append((pin, related, group["attributes"].get("timing_type", "combinational")))
        elif stack:
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
    if not arcs:
        raise CheckError(f"{liberty}: cell {cell} has no timing arcs")
    return arcs


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
def read_slacks(path):
    rows = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                key = (row["kind"], row["pin"], row["edge"], row["group"],
                       row["clock_slew"], row["data_slew"], row["load"])
                if key in rows:
                    raise CheckError(f"{path}: {key} twice")
                rows[key] = row
    except (OSError, KeyError, csv.Error) as fault:
        raise CheckError(f"{path}: {fault}")
    if not rows:
        raise CheckError(f"{path}: no boundary slacks")
    return rows


def condition(key):
    return f"clock {key[4]} ps, data {key[5]} ps, load {key[6]} fF"


def read_clock_figures(path):
    rows = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                key = (row["kind"], row["pin"], row["edge"], row["group"], row["clock_slew"])
                if key in rows:
                    raise CheckError(f"{path}: {key} twice")
                float(row["value"])
                rows[key] = row
    except (OSError, KeyError, ValueError, csv.Error) as fault:
        raise CheckError(f"{path}: {fault}")
    if not rows:
        raise CheckError(f"{path}: no clock figures")
    return rows


def clock_condition(key):
    edge = "" if key[2] == "-" else f" {key[2]}"
    return f"{key[1]}{edge}, clock {key[4]} ps"


def judge(options):
    flat = read_slacks(options.flat)
    model = read_slacks(options.model)
    flat_clock = read_clock_figures(options.flat_clock)
    model_clock = read_clock_figures(options.model_clock)
    arcs = model_arcs(options.liberty, options.level)
    lines = []
    failures = []

    def note(text):
        lines.append(text)
        print(text)

    def verdict(passed, text):
        note(("PASS " if passed else "FAIL ") + text)
        if not passed:
            failures.append(text)

    note(f"model {options.liberty}")
    note(f"flat  {options.flat}")
    note(f"mode {options.mode}, level {options.level}, corner {options.corner}, limit {options.limit_ps:.1f} ps")
    note("")

    # Every arc of the view must be timed on the model side
    timed = {(key[0], key[1]) for key in model}
    timed_clock = {(key[0], key[1]) for key in model_clock}
    uncovered = []
    for pin, related, timing_type in arcs:
        if timing_type in CLOCK_ARC_KINDS:
            if (CLOCK_ARC_KINDS[timing_type], pin) not in timed_clock:
                uncovered.append(f"{pin} ({timing_type} as {CLOCK_ARC_KINDS[timing_type]})")
            continue
        if timing_type not in ARC_KINDS:
            uncovered.append(f"{pin} ({timing_type}, not handled)")
            continue
        for kind in ARC_KINDS[timing_type]:
            names = [f"{source}>{pin}" for source in related] if kind.startswith("through") else [pin]
            for name in names:
                if (kind, name) not in timed:
                    uncovered.append(f"{name} ({timing_type} as {kind})")
    verdict(not uncovered, f"every timing arc of the view is compared ({len(arcs)} arcs, "
            f"{len(uncovered)} not) {' '.join(uncovered[:4])}".rstrip())

    # Paths and clock figures on one side only
    only_flat = sorted(set(flat) - set(model))
    only_model = sorted(set(model) - set(flat))
    for side, keys in (("flat timing", only_flat), ("the model", only_model)):
        examples = "; ".join(f"{key[0]} {key[1]} {key[2]} at {condition(key)}" for key in keys[:3])
        verdict(not keys, f"no boundary path only in {side} ({len(keys)}) {examples}".rstrip())
    only_flat = sorted(set(flat_clock) - set(model_clock))
    only_model = sorted(set(model_clock) - set(flat_clock))
    for side, keys in (("flat timing", only_flat), ("the model", only_model)):
        examples = "; ".join(f"{key[0]} {clock_condition(key)}" for key in keys[:3])
        verdict(not keys, f"no clock figure only in {side} ({len(keys)}) {examples}".rstrip())

    # Differences by kind
    worst = {}
    count = {}
    for key in sorted(set(flat) & set(model)):
        difference = float(model[key]["slack"]) - float(flat[key]["slack"])
        count[key[0]] = count.get(key[0], 0) + 1
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, key)

    note("")
    note("Model slack less flat slack, by kind of arc (positive: the model is optimistic)")
    note(f"{'kind':<24} {'paths':>6} {'worst (ps)':>11}   where")
    for kind, label in KINDS.items():
        if kind not in worst:
            note(f"{label:<24} {0:>6} {'-':>11}")
            continue
        difference, key = worst[kind]
        if kind in ("setup", "hold"):
            where = f"{key[1]} {key[2]}, {condition(key)}, flat end {flat[key]['endpoint']}"
        else:
            where = f"{key[1]} {key[2]}, {condition(key)}, flat start {flat[key]['startpoint']}"
        note(f"{label:<24} {count[kind]:>6} {difference:>+11.2f}   {where}")
    note("")

    over = [key for key in set(flat) & set(model)
            if abs(float(model[key]["slack"]) - float(flat[key]["slack"])) > options.limit_ps]
    for kind, label in KINDS.items():
        if kind in worst:
            difference, key = worst[kind]
            verdict(abs(difference) <= options.limit_ps,
                    f"{kind} {label}: worst {difference:+.2f} ps at {key[1]} {key[2]}, {condition(key)}")
    over.sort(key=lambda key: (-round(abs(float(model[key]["slack"]) - float(flat[key]["slack"])), 2), key))
    for key in over[:10]:
        difference = float(model[key]["slack"]) - float(flat[key]["slack"])
        note(f"    over the limit: {key[0]} {key[1]} {key[2]} at {condition(key)}: model {model[key]['slack']}, "
             f"flat {flat[key]['slack']} ({difference:+.2f} ps)")
    if len(over) > 10:
        note(f"    and {len(over) - 10} more over the limit")

    # Clock arcs. The view's pulse widths leave out the credit for clock
    # reconvergence pessimism and are compared with flat timing's without it.
    # Against flat timing's own, with the credit, they may only ask for more.
    note("")
    note("Model less flat, clock figures")
    note(f"{'kind':<24} {'values':>6} {'worst (ps)':>11}   where")
    clock_worst = {}
    clock_count = {}
    shared = sorted(set(flat_clock) & set(model_clock))
    for key in shared:
        if key[0] not in CLOCK_KINDS:
            continue
        difference = float(model_clock[key]["value"]) - float(flat_clock[key]["value"])
        clock_count[key[0]] = clock_count.get(key[0], 0) + 1
        if key[0] not in clock_worst or abs(difference) > abs(clock_worst[key[0]][0]):
            clock_worst[key[0]] = (difference, key)
    for kind, label in CLOCK_KINDS.items():
        if kind not in clock_worst:
            note(f"{label:<24} {0:>6} {'-':>11}")
            continue
        difference, key = clock_worst[kind]
        note(f"{label:<24} {clock_count[kind]:>6} {difference:>+11.2f}   {clock_condition(key)}, "
             f"model {model_clock[key]['value']}, flat {flat_clock[key]['value']} at {flat_clock[key]['where']}")
    credit = []
    for key in shared:
        if key[0] == "pulse_width":
            checked = ("pulse_width_crpr",) + key[1:]
            if checked in flat_clock:
                credit.append((float(model_clock[key]["value"]) - float(flat_clock[checked]["value"]), checked))
    note("")

    for kind, label in CLOCK_KINDS.items():
        if kind in clock_worst:
            difference, key = clock_worst[kind]
            verdict(abs(difference) <= options.limit_ps,
                    f"{kind} {label}: worst {difference:+.2f} ps at {clock_condition(key)}")
        else:
            verdict(False, f"{kind} {label}: not compared")
    clock_over = [key for key in shared if key[0] in CLOCK_KINDS
                  and abs(float(model_clock[key]["value"]) - float(flat_clock[key]["value"])) > options.limit_ps]
    for key in clock_over[:10]:
        note(f"    over the limit: {key[0]} {clock_condition(key)}: model {model_clock[key]['value']}, "
             f"flat {flat_clock[key]['value']} at {flat_clock[key]['where']}")
    if len(clock_over) > 10:
        note(f"    and {len(clock_over) - 10} more over the limit")
    if credit:
        least, key = min(credit)
        most, _ = max(credit)
        verdict(least >= -options.limit_ps,
                f"pulse_width_crpr pulse width against flat with the reconvergence credit: worst {most:+.2f} ps, "
                f"least {least:+.2f} ps at {clock_condition(key)}")
    else:
        verdict(False, "pulse_width_crpr pulse width against flat with the reconvergence credit: not compared")

    note("")
    total = sum(count.values())
    figures = sum(clock_count.values())
    scene = f"{options.level}, {options.mode}, {options.corner}"
    if failures:
        note(f"MODEL COMPARISON FAIL ({scene}): {len(over)} of {total} paths and {len(clock_over)} of {figures} "
             f"clock figures over {options.limit_ps:.0f} ps, {len(failures)} failed checks")
    else:
        note(f"MODEL COMPARISON PASS ({scene}): {total} paths and {figures} clock figures within "
             f"{options.limit_ps:.0f} ps")
    if options.report:
        with open(options.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    return not failures


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
def summary(options):
    rows = []
    passed = True
    for report in options.reports:
        try:
            text = open(report).read()
        except OSError:
            print(f"FAIL {report} missing")
            passed = False
            continue
        verdict = re.search(r"^MODEL COMPARISON (PASS|FAIL) \((\S+), (\S+), (\S+)\)", text, re.M)
        if not verdict:
            print(f"FAIL {report} has no verdict")
            passed = False
            continue
        passed &= verdict.group(1) == "PASS"
        worst = dict(re.findall(r"^(?:PASS|FAIL) (\w+) .*?: worst ([-+\d.]+) ps", text, re.M))
        rows.append((verdict.group(3), verdict.group(2), verdict.group(4), verdict.group(1), worst))

    # Boundary paths, then clock figures, in ps of model less flat
    clock_columns = list(CLOCK_KINDS) + ["pulse_width_crpr"]
    for columns in (list(KINDS), clock_columns):
        print(f"{'mode':<6} {'level':<9} {'corner':<6} {'result':<6} " + " ".join(f"{kind:>16}" for kind in columns))
        for mode, level, corner, result, worst in rows:
            print(f"{mode:<6} {level:<9} {corner:<6} {result:<6} "
                  + " ".join(f"{worst.get(kind, '-'):>16}" for kind in columns))
        print()
    print("MODELS AGAINST FLAT " + ("PASS" if passed and rows else "FAIL"))
    return passed and bool(rows)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--output", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--mode", required=True)
    verdict.add_argument("--level", required=True)
    verdict.add_argument("--corner", required=True)
    verdict.add_argument("--liberty", required=True)
    verdict.add_argument("--flat", required=True)
    verdict.add_argument("--model", required=True)
    verdict.add_argument("--flat-clock", required=True)
    verdict.add_argument("--model-clock", required=True)
    verdict.add_argument("--limit-ps", type=float, default=10.0)
    verdict.add_argument("--report")
    table = commands.add_parser("summary")
    table.add_argument("reports", nargs="+")
    options = parser.parse_args()

    try:
        if options.command == "wrapper":
            write_wrapper(options.netlist, options.module, options.output)
            return 0
        if options.command == "judge":
            return 0 if judge(options) else 1
        return 0 if summary(options) else 1
    except (CheckError, OSError) as fault:
        print(f"FAIL {options.command}: {fault}")
        if getattr(options, "report", None):
            with open(options.report, "w") as out:
                out.write(f"FAIL {fault}\nMODEL COMPARISON FAIL ({options.level}, {options.mode}, {options.corner})\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
