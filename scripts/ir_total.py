#!/usr/bin/env python3
# ==============================================================================
# ir_total.py : static IR drop of tile and top added per rail
# ==============================================================================

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

# VSS rises from 0 V, and VDD falls from the supply.
RAILS = {"VDD": "power", "VSS": "ground"}
MACROS = ("txe_tile", os.environ.get("TXE_SRAM_MACRO", "fakeram_256x128"))

# The sign-off report rounds its figure, and the voltage file is written in
# microvolts, so the two may differ by a few thousandths of a percent.
AGREEMENT_PCT = 0.01


class ReportError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    return path.read_text()


# ------------------------------------------------------------------------------
# Sign-off reports
# ------------------------------------------------------------------------------
def reported_drop(level_dir, rail):
    try:
        report = json.loads(read_text(level_dir / "report.json"))
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError) as error:
        raise ReportError(f"no ir check in {level_dir / 'report.json'} ({error})")
    for item in items:
        if item.get("name") == f"drop/{rail}":
            match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if not match:
                raise ReportError(f"drop/{rail} in {level_dir / 'report.json'} not read: {item.get('text')!r}")
            return float(match.group(1))
    raise ReportError(f"no drop/{rail} item in {level_dir / 'report.json'}")


def supply_volts(level_dir, rail):
    path = level_dir / "ir" / f"{rail}.tcl"
    match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', read_text(path), re.MULTILINE)
    if not match or float(match.group(1)) <= 0:
        raise ReportError(f"no supply voltage in {path}")
    return float(match.group(1))


def file_drop(level_dir, rail):
    path = level_dir / "ir" / f"{rail}.voltage.csv"
    rows = list(csv.DictReader(read_text(path).splitlines()))
    if not rows:
        raise ReportError(f"no voltages in {path}")
    try:
        volts = [float(row["Voltage"]) for row in rows]
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{path} not read ({error})")
    supply = supply_volts(level_dir, rail)
    drop = max(volts) if RAILS[rail] == "ground" else supply - min(volts)
    return 100.0 * drop / supply, supply


def worst_drop(level_dir, rail):
    reported = reported_drop(level_dir, rail)
    measured, supply = file_drop(level_dir, rail)
    if abs(reported - measured) > AGREEMENT_PCT:
        raise ReportError(f"{level_dir.name} {rail}: report.json gives {reported:.4f}% and "
                          f"{rail}.voltage.csv {measured:.4f}%")
    return max(reported, measured), supply


# ------------------------------------------------------------------------------
# Macro power at the top
# ------------------------------------------------------------------------------
def macro_instances(top_dir):
    netlist = read_text(top_dir / "layout" / "final.v")
    pattern = re.compile(r"^\s*(" + "|".join(MACROS) + r")\s+\\?(\S+)\s*\(", re.MULTILINE)
    found = [(match.group(1), match.group(2)) for match in pattern.finditer(netlist)]
    if not found:
        raise ReportError(f"no {' or '.join(MACROS)} instance in {top_dir / 'layout' / 'final.v'}")
    return found


def instance_watts(top_dir, rail):
    path = top_dir / "ir" / f"{rail}.tcl"
    match = re.search(r"^set ::so::watts \[list (.*)\]$", read_text(path), re.MULTILINE)
    if not match:
        raise ReportError(f"no instance power list in {path}")
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))]
    if not words or len(words) % 2:
        raise ReportError(f"instance power list in {path} not read")
    return {name: float(watts) for name, watts in zip(words[0::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, type=Path, help="sign-off folder of the tile")
    parser.add_argument("--top", required=True, type=Path, help="sign-off folder of the top")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    args = parser.parse_args()

    failures = 0

    def judge(passed, text):
        nonlocal failures
        print(("PASS " if passed else "FAIL ") + text)
        failures += not passed

    # Drop per rail
    print(f"{'rail':<5} {'tile (%)':>9} {'top (%)':>9} {'sum (%)':>9} {'limit (%)':>10}")
    results = []
    for rail in RAILS:
        try:
            tile, tile_supply = worst_drop(args.tile, rail)
            top, top_supply = worst_drop(args.top, rail)
        except ReportError as error:
            results.append((False, f"IR drop {rail} not measured: {error}"))
            continue
        if tile_supply != top_supply:
            results.append((False, f"IR drop {rail}: supplies differ, {tile_supply} V and {top_supply} V"))
            continue
        total = tile + top
        print(f"{rail:<5} {tile:9.3f} {top:9.3f} {total:9.3f} {args.limit_pct:10.2f}")
        results.append((total <= args.limit_pct,
                        f"IR drop {rail} {total:.3f}% of {top_supply} V (tile {tile:.3f} + top {top:.3f}), "
                        f"limit {args.limit_pct}%"))
    print()
    for passed, text in results:
        judge(passed, text)

    # Power of each macro instance in the top's run
    try:
        instances = macro_instances(args.top)
        watts = {rail: instance_watts(args.top, rail) for rail in RAILS}
    except ReportError as error:
        judge(False, f"macro power not read: {error}")
    else:
        print()
        print(f"{'instance':<34} {'cell':<16} {'power (mW)':>11}")
        for cell, name in instances:
            if name in watts["VDD"]:
                print(f"{name:<34} {cell:<16} {1000.0 * watts['VDD'][name]:11.3f}")
        missing = [name for cell, name in instances for rail in RAILS if name not in watts[rail]]
        judge(not missing, f"power entry for each of {len(instances)} macro instances in the top's IR runs"
                           + (f" (missing: {' '.join(sorted(set(missing)))})" if missing else ""))

    print("IR TOTAL " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
