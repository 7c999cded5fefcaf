#!/usr/bin/env python3
# ==============================================================================
# liberty_delta.py : largest table difference between two Liberty views
# ==============================================================================
"""The largest absolute difference between the values tables of two Liberty
views of one cell, matched by pin, timing group and table. The view writer
keeps a subset of the load and slew points for each table, so two tables of
one arc can stand on different indices. Both are then read at the union of
their index points within the range that the two indices share, by linear
interpolation, as the timer reads them."""

import argparse
import bisect
import itertools
import re
import sys

TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;?)|(\w+)\s*:\s*([^;{}]*?)\s*;|(\}))', re.S)
ARC = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


class Fault(Exception):
    pass


def numbers(text):
    try:
        return [float(number) for number in re.findall(r'[^",\s\\]+', text)]
    except ValueError:
        raise Fault("a value that is not a number")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
def table(level, templates):
    group, template, attributes = level
    if template != "scalar" and template not in templates:
        raise Fault("template %s not defined" % template)
    axes = []
    for position, (variable, index) in enumerate(templates.get(template, []), 1):
        if "index_%d" % position in attributes:
            index = numbers(attributes["index_%d" % position])
        if not index or any(b <= a for a, b in zip(index, index[1:])):
            raise Fault("index_%d not increasing" % position)
        axes.append((variable, index))
    if re.sub(r'"[^"]*"', "", attributes["values"]).strip(" \t\n,\\"):
        raise Fault("values outside quotes")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', attributes["values"])]
    shape = [len(index) for variable, index in axes] or [1]
    expected_rows = 1
    for size in shape[:-1]:
        expected_rows *= size
    if len(rows) != expected_rows or any(len(row) != shape[-1] for row in rows):
        raise Fault("%s values for an index of %s" % ("+".join(str(len(row)) for row in rows),
                                                         " by ".join(map(str, shape))))
    return axes, [value for row in rows for value in row]


def describe(level):
    group, argument, attributes = level
    return " ".join([group] + ([argument] if argument else []) + [attributes[key] for key in ARC if key in attributes])


def read(path):
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), open(path).read(), flags=re.S)
    templates, pins, tables, faults = {}, [], [], {}
    stack = []
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match or (match.group(6) or match.group(3) != "{") and not stack:
            start = len(text) - len(text[position:].lstrip())
            raise Fault("does not parse at line %d" % (text.count("\n", 0, start) + 1))
        position = match.end()
        group, arguments, opening, name, value, closing = match.groups()
        if group and opening == "{":
            stack.append((group, arguments.strip().strip('"'), {}))
        elif group:
            stack[-1][2][group] = arguments
        elif name:
            stack[-1][2][name] = value.strip('"')
        else:
            level = stack.pop()
            if level[0] == "lu_table_template":
                templates[level[1]] = [(level[2].get("variable_%d" % axis), numbers(level[2]["index_%d" % axis]))
                                       for axis in (1, 2, 3) if "index_%d" % axis in level[2]]
            elif level[0] in ("pin", "bus"):
                pins.append(stack[2:] + [level])
            if "values" in level[2]:
                key = " / ".join(list(map(describe, stack[2:])) + [level[0]])
                try:
                    tables.append((stack[2:], level[0], table(level, templates)))
                except Fault as fault:
                    faults[key] = str(fault)
    if stack:
        raise Fault("ends inside %s" % describe(stack[-1]))

    # Descriptions once every attribute of a group is read
    keyed = {}
    for levels, name, contents in tables:
        key = " / ".join(list(map(describe, levels)) + [name])
        count = sum(1 for existing in keyed if existing.split(" #")[0] == key)
        keyed[key + (" #%d" % (count + 1) if count else "")] = contents
    return set(" / ".join(map(describe, levels)) for levels in pins), keyed, faults


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def lookup(indices, values, point):
    if not indices:
        return values[0]
    index = indices[0]
    stride = len(values) // len(index)
    if len(index) == 1:
        return lookup(indices[1:], values, point[1:])
    low = min(max(bisect.bisect_right(index, point[0]) - 1, 0), len(index) - 2)
    weight = (point[0] - index[low]) / (index[low + 1] - index[low])
    below = lookup(indices[1:], values[low * stride:(low + 1) * stride], point[1:])
    above = lookup(indices[1:], values[(low + 1) * stride:(low + 2) * stride], point[1:])
    return below + weight * (above - below)


def difference(base, other):
    (base_axes, base_values), (other_axes, other_values) = base, other
    if [variable for variable, index in base_axes] != [variable for variable, index in other_axes]:
        raise Fault("variables differ")
    grids = []
    for (variable, first), (_, second) in zip(base_axes, other_axes):
        low, high = max(first[0], second[0]), min(first[-1], second[-1])
        if low > high:
            raise Fault("no common range of %s" % variable)
        grids.append(sorted(x for x in set(first) | set(second) if low <= x <= high))
    base_indices = [index for variable, index in base_axes]
    other_indices = [index for variable, index in other_axes]
    return max(abs(lookup(base_indices, base_values, point) - lookup(other_indices, other_values, point))
               for point in itertools.product(*grids)), base_axes != other_axes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest change allowed, ps")
    parser.add_argument("base")
    parser.add_argument("other")
    arguments = parser.parse_args()
    views = {}
    for path in (arguments.base, arguments.other):
        try:
            views[path] = read(path)
        except (OSError, Fault) as fault:
            print("FAIL %s: %s" % (path, fault))
            return 1
    (base_pins, base, base_faults), (other_pins, other, other_faults) = views[arguments.base], views[arguments.other]

    faults = []
    for path, unparsed in ((arguments.base, base_faults), (arguments.other, other_faults)):
        faults += ["%s: %s does not parse (%s)" % (path, key, fault) for key, fault in sorted(unparsed.items())]
    skipped = tuple(pin + " / " for pin in base_pins ^ other_pins) + tuple(base_faults) + tuple(other_faults)
    for pins, path in ((base_pins - other_pins, arguments.other), (other_pins - base_pins, arguments.base)):
        faults += ["%s missing in %s" % (pin, path) for pin in sorted(pins)]
    for keys, path in ((set(base) - set(other), arguments.other), (set(other) - set(base), arguments.base)):
        faults += ["%s missing in %s" % (key, path) for key in sorted(keys) if not key.startswith(skipped)]
    largest, where, reindexed = 0.0, "no table", 0
    for key in sorted(set(base) & set(other)):
        try:
            change, other_index = difference(base[key], other[key])
        except Fault as fault:
            faults.append("%s not comparable (%s)" % (key, fault))
            continue
        reindexed += other_index
        if change > arguments.limit:
            faults.append("%s moved by %.3f ps against a limit of %g ps" % (key, change, arguments.limit))
        if change >= largest:
            largest, where = change, key
    if not base:
        faults.append("%s: no tables" % arguments.base)

    for fault in faults:
        print("FAIL %s" % fault)
    print("%-48s %5d tables, %d on other indices, largest difference %.3f at %s" %
          (arguments.other, len(set(base) & set(other)), reindexed, largest, where))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
