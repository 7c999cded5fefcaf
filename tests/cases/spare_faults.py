#!/usr/bin/env python3
# ==============================================================================
# spare_faults.py : a copy of a DEF with faulty spare groups
# ==============================================================================
# Bad input for the spare figures (scripts/spare_figures.py). Components and
# nets are rewritten one statement a line; every other section is copied as
# it stands. Fails if a named cell, group, pin or net is not found.

import argparse
import re
import sys


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def name_of(statement):
    return statement.split()[1].replace("\\", "")


def connection(pin_path):
    instance, pin = pin_path.rsplit("/", 1)
    return instance, pin


def drop_connections(statement, doomed):
    """A net statement without the connections for which doomed(instance, pin) holds."""
    head, plus, tail = statement.partition(" + ")
    kept = [item for item in re.findall(r"\( \S+ \S+ \)", head)
            if not doomed(*(word.replace("\\", "") for word in item[2:-2].split()))]
    head = f"- {head.split()[1]} {' '.join(kept)}".rstrip()
    if not plus:
        return head.rstrip(" ;") + " ;"
    return f"{head} + {tail}"


def add_connection(statement, instance, pin):
    match = re.match(r"(- \S+)(.*)", statement)
    return f"{match.group(1)} ( {instance} {pin} ){match.group(2)}"


def main():
    parser = argparse.ArgumentParser(description="Write a DEF whose spare groups carry known faults.")
    parser.add_argument("--delete-group", action="append", default=[], help="group index, as 05")
    parser.add_argument("--delete-cell", action="append", default=[])
    parser.add_argument("--move-input", action="append", default=[], help="INSTANCE/PIN=NET")
    parser.add_argument("--drive-output", action="append", default=[], help="INSTANCE/PIN=NET")
    parser.add_argument("--garble", action="append", default=[], help="component whose statement loses its dash")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    group_names = [re.compile(rf"^spare_{index}_[a-z]+[0-9]*_\d+$") for index in arguments.delete_group]
    tie_nets = {f"spare_{index}_{level}" for index in arguments.delete_group for level in ("low", "high")}
    cells = set(arguments.delete_cell)

    def doomed(instance):
        return instance in cells or any(pattern.match(instance) for pattern in group_names)

    moves = [(*connection(path), net) for path, net in (item.split("=") for item in arguments.move_input)]
    drives = [(*connection(path), net) for path, net in (item.split("=") for item in arguments.drive_output)]
    added = {}
    for instance, pin, net in moves + drives:
        added.setdefault(net, []).append((instance, pin))
    moved = {(instance, pin) for instance, pin, _ in moves}
    found_pins = set()

    def dropped(instance, pin):
        if (instance, pin) in moved:
            found_pins.add((instance, pin))
            return True
        return doomed(instance)

    lines = open(arguments.source).read().splitlines(keepends=True)
    output, section, body = [], None, []
    found = {"deleted": 0, "garbled": 0, "added": 0, "ties": 0}
    for line in lines:
        words = line.split()
        if section is None:
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                body = []
                continue
            output.append(line)
            continue
        if words[:2] != ["END", section]:
            body.append(line)
            continue

        kept = []
        for statement in statements(body):
            name = name_of(statement)
            if section == "COMPONENTS":
                if doomed(name):
                    found["deleted"] += 1
                    continue
                if name in arguments.garble:
                    statement = statement[2:]
                    found["garbled"] += 1
            else:
                if name in tie_nets:
                    found["ties"] += 1
                    continue
                statement = drop_connections(statement, dropped)
                for instance, pin in added.pop(name, []):
                    statement = add_connection(statement, instance, pin)
                    found["added"] += 1
            kept.append(f"    {statement}\n")
        output.append(f"{section} {len(kept)} ;\n")
        output += kept
        output.append(line)
        section = None

    missing = []
    if arguments.delete_group and found["ties"] != 2 * len(arguments.delete_group):
        missing.append("a deleted group's tie nets")
    if (arguments.delete_group or cells) and not found["deleted"]:
        missing.append("the cells to delete")
    if found["garbled"] != len(arguments.garble):
        missing.append("a component to garble")
    if moved - found_pins:
        missing.append(f"pins {' '.join(sorted('/'.join(pin) for pin in moved - found_pins))}")
    if added:
        missing.append(f"nets {' '.join(sorted(added))}")
    if missing:
        sys.exit(f"not found in {arguments.source}: {', '.join(missing)}")
    open(arguments.output, "w").write("".join(output))
    print(f"deleted {found['deleted']} cells and {found['ties']} tie nets, "
          f"connected {found['added']} pins, garbled {found['garbled']} components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
