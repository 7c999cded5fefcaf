#!/usr/bin/env python3
# ==============================================================================
# locate_cuts.py : finds the returned-credit nets that the clamp cuts
# ==============================================================================
"""Finds, in a routed top's netlist, the nets that carry each output queue's
returned credit into its credit counter and into its ready term, and writes
them as a Tcl dict for the layout ECO.

Gate and net names inside the cones do not survive synthesis, so the nets are
found by their function of the named registers. Every register and macro
output is given random values, with the returned channel biased towards the
queues' channels so that both match often, and the combinational cones are
simulated from the cells' Liberty functions. A net that equals the returned
credit, or its complement, on every pattern carries it. Its loads are split by
where they lead: a load whose fan-out reaches only that queue's credit
register is on the counter's side, any other load is on the ready side.
"""

import argparse
import collections
import gzip
import random
import re
import sys

PATTERNS = 512
MASK = (1 << PATTERNS) - 1

QUEUES = (0, 1)


# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------
def read_liberty(paths, wanted):
    """Returns {cell: {output pin: python expression}} for combinational cells,
    and the set of cells that store state."""
    functions = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            cell = match.group(1)
            if cell not in wanted or cell in functions or cell in stateful:
                continue
            body = cell_body(text, match.end())
            if re.search(r'\b(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\b', body):
                stateful.add(cell)
                continue
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = cell_body(body, pin.end())
                found = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
                if found and re.search(r'direction\s*:\s*output', pin_body):
                    outputs[pin.group(1)] = python_expression(found.group(1))
            functions[cell] = outputs
    return functions, stateful


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        sys.exit("FAIL module %s not found in %s" % (module, path))
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(found.group(1)):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def find_register(instances, pattern):
    names = [name for name in instances if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit("FAIL %d registers match %s" % (len(names), pattern))
    return names[0]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="txe_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist, arguments.module)
    functions, stateful = read_liberty(arguments.liberty, {cell for cell, _ in instances.values()})

    # Combinational cells drive their function pins. Any other net is a
    # source: a register, latch, clock gate, macro or port.
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driver[net] = (name, pin)
            elif pin not in ("Q", "QN", "GCLK"):
                loads[net].append((name, pin))

    # Named registers
    def register(pattern):
        return find_register(instances, r"\\" + pattern + r"\$\S*")

    names = {
        "map_load": register(r"u_ring\.map_load"),
        "credit_return": register(r"u_txq\.credit_return"),
    }
    for bit in range(5):
        names["return_channel_%d" % bit] = register(r"u_txq\.credit_return_channel\[%d\]" % bit)
    for queue in QUEUES:
        for bit in range(5):
            names["channel_%d_%d" % (queue, bit)] = register(r"u_txq\.g_queue\[%d\]\.channel\[%d\]" % (queue, bit))
        for bit in range(4):
            names["credit_%d_%d" % (queue, bit)] = register(r"u_txq\.g_queue\[%d\]\.credit\[%d\]" % (queue, bit))
        for bit in range(3):
            names["start_%d_%d" % (queue, bit)] = register(r"u_ring\.tx_credit_start\[%d\]" % (3 * queue + bit))

    # Register values, the returned channel biased towards the queues' channels
    generator = random.Random(arguments.seed)
    value = {}

    def random_word():
        return generator.getrandbits(PATTERNS)

    def field(prefix, width):
        return [random_word() for _ in range(width)]

    channel = {queue: field("channel_%d" % queue, 5) for queue in QUEUES}
    select = [random_word(), random_word()]
    returned_channel = []
    for bit in range(5):
        pick_0 = select[0] & ~select[1]
        pick_1 = select[1] & ~select[0]
        pick_free = ~(pick_0 | pick_1)
        returned_channel.append(((channel[0][bit] & pick_0) | (channel[1][bit] & pick_1) | (random_word() & pick_free)) & MASK)
    # Both queues share a channel in about a quarter of the patterns
    shared = random_word() & random_word()
    for bit in range(5):
        channel[1][bit] = ((channel[0][bit] & shared) | (channel[1][bit] & ~shared)) & MASK

    register_value = {names["map_load"]: random_word() & random_word(), names["credit_return"]: random_word() | random_word()}
    for bit in range(5):
        register_value[names["return_channel_%d" % bit]] = returned_channel[bit]
    for queue in QUEUES:
        for bit in range(5):
            register_value[names["channel_%d_%d" % (queue, bit)]] = channel[queue][bit]
        for bit in range(4):
            register_value[names["credit_%d_%d" % (queue, bit)]] = random_word()
        for bit in range(3):
            register_value[names["start_%d_%d" % (queue, bit)]] = random_word()

    for name, (cell, pins) in instances.items():
        if cell in functions:
            continue
        for pin, net in pins.items():
            if pin == "QN" and name in register_value:
                value[net] = ~register_value[name] & MASK
            elif pin == "Q" and name in register_value:
                value[net] = register_value[name]

    def evaluate(net, stack=()):
        if net in value:
            return value[net]
        if net.startswith("1'b"):
            return MASK if net == "1'b1" else 0
        source = driver.get(net)
        if source is None or instances[source[0]][0] not in functions:
            value[net] = random_word()
            return value[net]
        name, pin = source
        cell, connections = instances[name]
        if name in stack:
            sys.exit("FAIL combinational loop through %s" % name)
        pins = {}
        for input_pin in re.findall(r"pins\['(\w+)'\]", functions[cell][pin]):
            pins[input_pin] = evaluate(connections[input_pin], stack + (name,))
        value[net] = eval(functions[cell][pin], {}, {"pins": pins}) & MASK
        return value[net]

    def q_of(key):
        return register_value[names[key]]

    def equal(a_bits, b_bits):
        result = MASK
        for a, b in zip(a_bits, b_bits):
            result &= ~(a ^ b)
        return result & MASK

    channel_match = {queue: equal([q_of("return_channel_%d" % bit) for bit in range(5)],
                                  [q_of("channel_%d_%d" % (queue, bit)) for bit in range(5)]) for queue in QUEUES}
    returned = {
        0: q_of("credit_return") & channel_match[0],
        1: q_of("credit_return") & channel_match[1] & ~channel_match[0] & MASK,
    }

    # Combinational cone of each queue's credit register
    def fan_in(net, cone):
        source = driver.get(net)
        if source is None or instances[source[0]][0] not in functions or source[0] in cone:
            return
        cone.add(source[0])
        cell, connections = instances[source[0]]
        for pin, input_net in connections.items():
            if pin not in functions[cell]:
                fan_in(input_net, cone)

    fan_out_cache = {}

    def fan_out(name):
        """Registers and other sinks that an instance's outputs reach."""
        if name in fan_out_cache:
            return fan_out_cache[name]
        fan_out_cache[name] = set()
        cell, connections = instances[name]
        sinks = set()
        for pin, net in connections.items():
            if pin not in functions.get(cell, {}):
                continue
            for load, load_pin in loads.get(net, []):
                if instances[load][0] in functions:
                    sinks |= fan_out(load)
                else:
                    sinks.add((load, load_pin))
        fan_out_cache[name] = sinks
        return sinks

    result = {}
    for queue in QUEUES:
        cone = set()
        for bit in range(4):
            fan_in(instances[names["credit_%d_%d" % (queue, bit)]][1]["D"], cone)
        nets = {}
        for name in cone:
            cell, connections = instances[name]
            for pin in functions[instances[name][0]]:
                net = connections.get(pin)
                if net:
                    nets[net] = evaluate(net)
        reference = returned[queue]
        if reference == 0 or reference == MASK:
            sys.exit("FAIL the patterns never vary queue %d's returned credit" % queue)
        carriers = {net: (0 if bits == reference else 1) for net, bits in nets.items()
                    if bits == reference or bits == (~reference & MASK)}
        if not carriers:
            sys.exit("FAIL no net carries queue %d's returned credit" % queue)

        # Loads that are not buffers or inverters between carriers
        credit_pins = {(names["credit_%d_%d" % (queue, bit)], "D") for bit in range(4)}
        counter_side = []
        ready_side = []
        for net, polarity in sorted(carriers.items()):
            for load, pin in loads.get(net, []):
                cell, connections = instances[load]
                outputs = [connections.get(out) for out in functions.get(cell, {})]
                if any(out in carriers for out in outputs):
                    continue
                sinks = fan_out(load) if cell in functions else {(load, pin)}
                entry = [load, pin, net, polarity]
                if sinks and sinks <= credit_pins:
                    counter_side.append(entry)
                else:
                    ready_side.append(entry)
        if not counter_side or not ready_side:
            sys.exit("FAIL queue %d: returned credit reaches %d counter and %d ready loads"
                     % (queue, len(counter_side), len(ready_side)))
        result[queue] = {"carriers": carriers, "counter": counter_side, "ready": ready_side}
        print("queue %d: returned credit on %s; %d counter loads, %d ready loads"
              % (queue, ", ".join("%s%s" % ("~" if p else "", n) for n, p in sorted(carriers.items())),
                 len(counter_side), len(ready_side)))

    def tcl_name(name):
        return "{" + (name[1:] if name.startswith("\\") else name) + "}"

    with open(arguments.output, "w") as out:
        out.write("# Written by locate_cuts.py from %s\n" % arguments.netlist)
        out.write("set eco_registers [dict create")
        for key in sorted(names):
            out.write(" \\\n    %s %s" % (key, tcl_name(names[key])))
        out.write("]\n")
        for queue in QUEUES:
            for side in ("counter", "ready"):
                out.write("set eco_loads(%d,%s) [list" % (queue, side))
                for load, pin, net, polarity in result[queue][side]:
                    out.write(" \\\n    [list %s %s %s %d]" % (tcl_name(load), pin, tcl_name(net), polarity))
                out.write("]\n")
    print("PASS cuts written to %s" % arguments.output)


if __name__ == "__main__":
    main()
