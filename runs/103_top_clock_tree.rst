==========================================
103 Top clock tree and SRAM clock lead
==========================================

The top's clock tree stage (``make cts-top``) was brought up on the placed
top of run 101, first with the tile's placed views and then with the routed
tile's own views. The runs decided how the SRAM clock pins are hung on the
tree, how much hold the tree stage repairs, and that the scan chains are
ordered again by clock leaf once the tree stands.

Cause
=====

The SRAM clock pins are taken off the tree while it is built and hung on it
afterwards, each through a buffer of its own. In the first run the buffer was
a ``BUFx4``, the tree net was chosen by its arrival at SS with 25 ps assumed
for the branch, and the target was the mean arrival of all registers that
drive the SRAM. The branch took 70 ps, because the buffer drives the pin's
25 fF, and two SRAMs at the north edge found no tree net of the right arrival
within 60 um::

    u_bank0.sram\[1\].u_sram.u_ram   clknet_leaf_31_clk   target 192.9   pin 286.6   lead -53.7
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 4862 buffers

The mean also hid the write data registers, which sit behind their bank's
clock gate and arrive about 20 ps before the address registers at FF, so the
write data still missed hold at FF by up to 19 ps where the clock lead looked right
at SS.

Hold repair at a 5 ps margin then put 2,933 cells in, most of them on scan
shift hops. The chains were stitched by location before the tree, so
neighbouring flops often hang on different branches (a clock gate's subtree
against the free tree), and 5% OCV on the unshared part of two 170 ps clock
paths is larger than a flop's clock-to-output at FF.

Fix
===

The SRAM driver is a ``BUFx12f``. The clock lead is set at FF, where the SRAM's
hold is checked, against the earliest register that drives the SRAM, and the
eight nets whose arrival fits best within 90 um are tried in turn with the
pin's arrival measured each time. A net that would put the pin more than
60 ps ahead at SS is passed over, to keep the whole tree within 100 ps of
skew.

Every chain keeps its flops and ends and is taken again in the order of the
tree's leaves, nearest leaf first, so most shift hops share their clock path
down to the last buffer. Hold repair may use the kit's delay cells, and at the
tree stage it repairs only misses beyond 10 ps, because the clock nets' routes
move the smaller ones by more than that (run 104).

Results
=======

The first column is the first run with the tile's placed views, the others
use the routed tile's views. The last column is the stage as it stands.

==============================  ============  ============  ============  ============
Figure                          First run     Lead at FF    Order by      Final
                                              margin 0      clock leaf
==============================  ============  ============  ============  ============
SRAM lead at FF (ps)            not set       13 to 28      13 to 28      14 to 30
SRAM lead at SS (ps)            -82 to +14    39 to 51      39 to 51      35 to 47
Hold cells at the tree          4,862 (cap)   1,962         534           314
Insertion delay at SS (ps)      319           324           329           329
Skew at SS (ps)                 98            83            83            82
Setup WNS at SS (ps)            -58           -43           -38           -38
Hold WNS at FF (ps)             -29           +5            -4            -3
==============================  ============  ============  ============  ============

Insertion delay and skew are over every register, SRAM clock pin and tile
register (tile pin plus the tile's tree delay from its view, 139 to 167 ps
at SS). The tile clock pins arrive at 144 ps at SS and the tile registers at
285 to 315 ps, against 290 to 329 ps for the top's registers, so the tile's
tree is balanced with the top's. The remaining setup miss is the router
receive path into the input queue slots' clock gates (run 104).

Not checked
===========

Only estimated wires; the clock nets' routes change the skew between
branches by up to 40 ps (run 104). The tile's views are of the tile's routed
database at the time, which is still changing.
