#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain lengths and inversions from netlists
# ==============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

import design_views
from design_views import ViewError

REPEATER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
# A lock-up latch, open while its clock is low, passes D to Q without a shift
# cycle of its own and without inversion.
LOCKUP = re.compile(r"^DLL")
TILE = "txe_tile"


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules, macros):
        self.module = module
        self.loads = defaultdict(list)
        self.outputs = defaultdict(dict)
        self.aliases = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.direction(master, pin, modules, macros)
                if len(bits) != 1:
                    continue
                if direction == "input":
                    self.loads[bits[0]].append((name, pin))
                elif direction == "output":
                    self.outputs[name][pin] = bits[0]
        for left, right in module.assigns:
            self.aliases[right].append(left)

    @staticmethod
    def direction(master, pin, modules, macros):
        if master in modules:
            return modules[master].directions.get(pin, "")
        view = macros.get(master)
        if view is None:
            raise ViewError(f"{master} is neither a module of the netlists nor a LEF macro")
        return view["pins"].get(pin, {}).get("direction", "").lower()

    def successors(self, net, is_step, end):
        """Chain steps reached from a net through repeaters, each with its inversion."""
        found = []
        queue = [(net, 0)]
        seen = {net: 0}
        while queue:
            current, inversion = queue.pop()
            if current == end:
                found.append((None, end, inversion))
            following = []
            for instance, pin in self.loads[current]:
                master = self.module.instances[instance][0]
                if is_step(master, pin):
                    found.append((instance, pin, inversion))
                elif REPEATER.match(master):
                    output = next(iter(self.outputs[instance].values()), None)
                    if output:
                        following.append((output, inversion ^ bool(INVERTER.match(master))))
            following += [(alias, inversion) for alias in self.aliases[current]]
            for net_after, parity in following:
                if net_after in seen:
                    if seen[net_after] != parity:
                        raise ViewError(f"net {net_after} is reached with both polarities")
                    continue
                seen[net_after] = parity
                queue.append((net_after, parity))
        return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def trace(connectivity, start, end, tile_chain, members=None):
    """Walks one chain from its input port to its output port."""
    module = connectivity.module

    def is_step(master, pin):
        return ((SCAN_FLOP.match(master) and pin == "SI") or (master == TILE and pin == "scan_in")
                or (LOCKUP.match(master) and pin == "D"))

    # The functional outputs of the ring leave through latches as well. A latch
    # counts as a chain step only where its Q leads on to a step or the end.
    def leads_on(step):
        instance = step[0]
        if instance is None or not LOCKUP.match(module.instances[instance][0]):
            return True
        output = connectivity.outputs[instance].get("Q")
        return output is not None and bool(connectivity.successors(output, is_step, end))

    flops, tiles, lockups = [], [], []
    length, inversion = 0, 0
    net, visited = start, set()
    last_step = None
    while True:
        following = [step for step in connectivity.successors(net, is_step, end) if leads_on(step)]
        if len(following) != 1:
            where = flops[-1] if flops else start
            names = [step[0] or step[1] for step in following[:4]]
            raise ViewError(f"{start}: {len(following)} chain successors after {where} {names}")
        instance, pin, parity = following[0]
        inversion ^= parity
        if instance is None:
            if members is not None:
                members.update(dict.fromkeys(flops, start))
            return {"length": length, "inversion": inversion, "tiles": tiles,
                    "level_flops": len(flops), "first": flops[:1], "last": flops[-1:],
                    "lockups": lockups, "ends_in_lockup": last_step is not None and last_step in lockups}
        if instance in visited:
            raise ViewError(f"{start}: chain loops at {instance}")
        visited.add(instance)
        last_step = instance
        master, pins = module.instances[instance]
        if LOCKUP.match(master):
            lockups.append(instance)
            net = connectivity.outputs[instance].get("Q")
        elif master == TILE:
            if tile_chain is None:
                raise ViewError(f"{start}: passes {instance} but no tile netlist was read")
            tiles.append(instance)
            length += tile_chain["length"]
            inversion ^= tile_chain["inversion"]
            net = connectivity.outputs[instance].get("scan_out")
        else:
            flops.append(instance)
            length += 1
            # SDFH has only QN, so every flop inverts the shifted bit.
            inversion ^= 1
            net = connectivity.outputs[instance].get("QN")
        if net is None:
            raise ViewError(f"{start}: {instance} drives no scan output net")


def chains_of(level, modules, macros, members=None):
    if level not in modules:
        raise ViewError(f"module {level} is not in the netlists")
    tile_chain = None
    if level != TILE and TILE in modules:
        tile_chain = trace(Connectivity(modules[TILE], modules, macros), "scan_in", "scan_out", None)
    module = modules[level]
    connectivity = Connectivity(module, modules, macros)
    ports_in = module.bits("scan_in")
    ports_out = module.bits("scan_out")
    if len(ports_in) != len(ports_out):
        raise ViewError(f"{level}: {len(ports_in)} scan inputs against {len(ports_out)} scan outputs")
    pairs = sorted(zip(ports_in, ports_out), key=lambda pair: port_index(pair[0]))
    return [trace(connectivity, port_in, port_out, tile_chain, members) | {"in": port_in, "out": port_out}
            for port_in, port_out in pairs]


def outside_chains(module, members, pattern):
    """Spare flops by name, and faults unless they are exactly the flops outside the chains."""
    flops = {name for name, (master, _) in module.instances.items() if FLOP.match(master)}
    spares = sorted(name for name in flops if fnmatch.fnmatchcase(name, pattern))
    faults = [f"spare flop {name} is in the chain from {members[name]}" for name in spares if name in members]
    faults += [f"flop {name} is in no chain and is not a spare" for name in sorted(flops - set(members) - set(spares))]
    if not spares:
        faults.append(f"no flop matches {pattern}")
    return spares, faults


def port_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_package(chains, path):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(f"1'b{chain['inversion']}" for chain in chains)
    lockups = ", ".join(f"1'b{int(chain['ends_in_lockup'])}" for chain in chains)
    with open(path, "w") as package:
        package.write("package txe_scan_chains;\n")
        package.write(f"  localparam int CHAINS = {len(chains)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERT [CHAINS] = '{{{inversions}}};\n")
        package.write(f"  localparam bit LOCKUP [CHAINS] = '{{{lockups}}};\n")
        package.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a level's stitched netlists.")
    parser.add_argument("--level", required=True, help="module at the root of the chains")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--package", required=True, help="SystemVerilog package for the testbench")
    parser.add_argument("--summary", required=True, help="chains as JSON")
    parser.add_argument("--spares", help="names of the spare flops, the only flops allowed outside the chains")
    arguments = parser.parse_args()

    members = {}
    try:
        macros = design_views.read_lef(arguments.lef)
        modules = design_views.read_netlist(arguments.netlist)
        chains = chains_of(arguments.level, modules, macros, members)
        write_package(chains, arguments.package)
        with open(arguments.summary, "w") as summary:
            json.dump(chains, summary, indent=2)
    except (OSError, ValueError, ViewError) as fault:
        print(f"FAIL scan chains of {arguments.level}: {fault}")
        return 1

    print(f"{'chain':<7}{'input':<14}{'output':<14}{'flops':>7}{'level':>7}  inverts  lock-up  tiles")
    for index, chain in enumerate(chains):
        print(f"{index:<7}{chain['in']:<14}{chain['out']:<14}{chain['length']:>7}{chain['level_flops']:>7}"
              f"  {'yes' if chain['inversion'] else 'no':<7}  {'yes' if chain['ends_in_lockup'] else 'no':<7}"
              f"  {' '.join(chain['tiles']) or '-'}")
    if arguments.spares is None:
        return 0

    spares, faults = outside_chains(modules[arguments.level], members, arguments.spares)
    print(f"\nspare flops {len(spares)}")
    for index in range(0, len(spares), 5):
        print("  " + "  ".join(f"{name:<18}" for name in spares[index:index + 5]).rstrip())
    for fault in faults:
        print(f"FAIL scan chains of {arguments.level}: {fault}")
    if faults:
        return 1
    print(f"PASS the spare flops are the only flops of {arguments.level} outside the chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
