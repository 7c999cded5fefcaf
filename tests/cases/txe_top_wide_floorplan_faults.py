#!/usr/bin/env python3
# ==============================================================================
# txe_top_wide_floorplan_faults.py : placed wide-memory top with SRAM faults
# ==============================================================================

import re
import sys

# Each fault names the line of the floorplan check that must fail on it.
FAULTS = [
    "bank 1 SRAMs abut back to back",
    "u_bank0.sram\\[0\\].u_sram.u_ram pin edge faces its pin channel",
    "region bank1_channel1 holds its 512 registers",
    "region bank0_control holds its 10 registers",
]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # W1 of bank 1 moved one site east, off the centre line
    pattern = r"(- u_bank1\.sram\\\[1\\\]\.u_sram\.u_ram fakeram7_256x256 \+ FIXED \( )(\d+)( \d+ \) FN)"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text)
    assert count == 1, "u_bank1.sram[1] not found"

    # W0 of bank 0 mirrored, so that its pins face the centre line
    pattern = r"(- u_bank0\.sram\\\[0\\\]\.u_sram\.u_ram fakeram7_256x256 \+ FIXED \( \d+ \d+ \)) N ;"
    text, count = re.subn(pattern, r"\1 FN ;", text)
    assert count == 1, "u_bank0.sram[0] not found"

    # One read register of bank 1's W1 moved into the edge strip, and bank 0's
    # write enable register moved beside the sequencer
    pattern = r"(- u_bank1\.read_data\\\[300\\\]\S* \S+ \+ PLACED \( )\d+ \d+( \))"
    text, count = re.subn(pattern, r"\g<1>185000 40000\2", text)
    assert count == 1, "u_bank1.read_data[300] not found"
    pattern = r"(- u_bank0\.write_q\S* \S+ \+ PLACED \( )\d+ \d+( \))"
    text, count = re.subn(pattern, r"\g<1>185000 88000\2", text)
    assert count == 1, "u_bank0.write_q not found"

    open(target, "w").write(text)
    print("\n".join(FAULTS))


if __name__ == "__main__":
    main()
