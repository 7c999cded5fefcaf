====================================================
111 Top with synchronized resets and lock-up latches
====================================================

Two cases of the second plan review failed on the design as it stood. The
reset synchronizers asserted their output asynchronously, so a fall of rst_n
just before an edge could reach part of a bank's registers in time and a
port gate at any point of the cycle. The ring and scan outputs came straight
from rising-edge registers, so an abutted pair had only the two sides' hold
uncertainty as guaranteed margin. The own abutment check (new in this change)
read the run-110 top as in the first table, where "late" is how far the east
element's clock may lag before hold fails.

=============  ==========================  ==========================
Pin group      Run 110, late SS / FF (ps)  This run, late SS / FF (ps)
=============  ==========================  ==========================
ring data      332 / 180                   5,200 / 5,106
ring command   339 / 178                   5,318 / 5,166
scan 0 to 7    334 / 169                   5,163 / 5,070
scan 8         295 / 157                   5,160 / 5,087
=============  ==========================  ==========================

The earliest east clock tolerated is 3,882 ps or more in every group (ring
command at SS), against 9 ns or more before, because the outputs now use the
second half of the cycle.

Fix
===

Both reset synchronizers are now plain two-register synchronizers, so every
register of the domain and the three gated outputs change at one edge. The ring
outputs pass through ten DLLx1 latches in the RTL (txe_lockup), and the scan
stage ends each chain in a buffer and a DLLx1 on the chain's clock port. After
the tree, the chain reorder finds the buffer in front of the latch, and puts a
new one there where placement repair had taken it out (chains 0, 7 and 8 on
the first try, which stopped the clock tree stage). The constraints give ring
and scan outputs 4 ns and inputs 6 ns of outside delay, and the scan outputs in
func 200 ps, because sign-off requires a positive output delay there. The top
floorplan check follows each chain through its latch and fails a chain whose
latch is missing or transparent while the clock is high.

Result
======

The top was rebuilt from synthesis. Figures by stage, at SS for setup and FF
for hold, are given in the following table.

=======================  ========  =======  ====================================
Stage                    Setup     Hold     Note
=======================  ========  =======  ====================================
synthesis                -38 est.  -        15,485 cells, 6,610 registers
placement                +25.6     +8.3     hold with ideal clocks
clock tree, repaired     +17.6     -7.0     insertion 326.3 ps, skew 81.4 ps
global and detailed      +4.6      -5.0     19 overflow, 0 router violations
route
ECO                      +20.2     +5.1     16 hold endpoints, 165 cells added
final                    +20.9     +5.1     22,672 cells, 3,910.6 um2, 52.4%
=======================  ========  =======  ====================================

A sign-off run of the timing, logic and layout groups on the final database
(build/lead/top_part, not a whole run) passed all 16 of them, with +25.7 ps of
setup at SS and +3.5 ps of hold at FF. Shift setup at SS fell from 4,292.6 to
748.6 ps, because each scan output now leaves at the falling edge with 4 ns of
outside delay.

The whole sign-off runs of both levels follow in run 112.
