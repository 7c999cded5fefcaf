#!/usr/bin/env python3
# ==============================================================================
# txe_top_floorplan_faults.py : placed top DEF with known floorplan faults
# ==============================================================================

import re
import sys

# Each fault names the line of the floorplan check that must fail on it.
FAULTS = [
    "u_tile0 in the north row is MX",
    "ring and scan pins at identical offsets west and east",
    "chain 3:",
    "no cell in a hard blockage",
    "chain 5 ends in one lock-up latch",
]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # North-row tile left unmirrored
    text, count = re.subn(r"(- u_tile0 txe_tile \+ FIXED \( -?\d+ -?\d+ \)) FS", r"\1 N", text)
    assert count == 1, "u_tile0 not found"

    # scan_out[3] two tracks above scan_in[3]
    match = re.search(r"(- scan_out\\?\[3\\?\] .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)", text, re.S)
    assert match, "scan_out[3] not found"
    text = text[:match.start(2)] + str(int(match.group(2)) + 128) + text[match.end(2):]

    # The first top flop of chain 3 loses its scan input
    match = re.search(r"\( u_tile3 scan_out \)(.*?);", text, re.S)
    assert match, "u_tile3 scan_out net not found"
    start = text.rfind("\n    - ", 0, match.start())
    end = text.index(";", match.start())
    net = re.sub(r" \( \S+ SI \)", "", text[start:end])
    text = text[:start] + net + text[end:]

    # A cell moved into the blocked gap between tile columns
    gap = re.search(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    assert gap, "no placement blockage"
    x, y = int(gap.group(1)), int(gap.group(2)) + 10 * 270
    text, count = re.subn(r"(- (?!TAP_)\S+ INVx1_ASAP7_75t_\w \+ (?:PLACED|FIXED) \( )-?\d+ -?\d+",
                          rf"\g<1>{x} {y}", text, count=1)
    assert count == 1, "no inverter to move"

    # The lock-up latch of chain 5 made transparent while the clock is high
    text, count = re.subn(r"(- scan_out_5_lockup )DLLx(\d)_ASAP7_75t_L", r"\1DHLx\2_ASAP7_75t_L", text)
    assert count == 1, "scan_out_5_lockup not found"

    open(target, "w").write(text)
    print("\n".join(FAULTS))


if __name__ == "__main__":
    main()
