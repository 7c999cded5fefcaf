#!/usr/bin/env bash
# ==============================================================================
# tile_floorplan_check.sh : floorplan check refuses damaged tile layouts
# ==============================================================================

set -euo pipefail

placed=${1:-build/txe_tile/5_place.def}
settings=flow/txe_tile/setup.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ------------------------------------------------------------------------------
# Damaged copies of the placed tile
# ------------------------------------------------------------------------------
# pin_moved.def has scan_out on the east edge, and chain_cut.def has the scan
# input of the tenth flop of the chain taken off its net.
python3 - "$placed" "$work" <<'PYTHON'
import re
import sys

placed, work = sys.argv[1:]
text = open(placed).read()
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
width, height = int(die.group(1)), int(die.group(2))

pin = re.search(r"- scan_out .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;", text, re.DOTALL)
moved = text[:pin.start(1)] + f"{width} {height // 2}" + text[pin.end(2):]
open(f"{work}/pin_moved.def", "w").write(moved)

chain = re.findall(r"^\d+\s+\S+\s+\S+\s+(\S+)$", open("build/txe_tile/reports/4_scan_chain.txt").read(), re.MULTILINE)
flop = re.escape(chain[10])
cut, count = re.subn(r"\( " + flop + r" SI \)", "", text, count=1)
assert count == 1
open(f"{work}/chain_cut.def", "w").write(cut)
PYTHON

# ------------------------------------------------------------------------------
# Each copy must fail for its own fault
# ------------------------------------------------------------------------------
status=0
for case in "pin_moved:pin scan_out is not on the north edge" "chain_cut:scan chain forks or stops"; do
    name=${case%%:*}
    fault=${case#*:}
    if python3 scripts/check_tile_floorplan.py --def "$work/$name.def" --settings "$settings" > "$work/$name.log"; then
        echo "$name: passed, but must fail"
        status=1
    elif ! grep -q "$fault" "$work/$name.log"; then
        echo "$name: failed without the fault '$fault'"
        cat "$work/$name.log"
        status=1
    else
        echo "$name: refused ($(grep -m1 "$fault" "$work/$name.log" | sed 's/^ *fault: //'))"
    fi
done
exit $status
