=====================================================
130 Revision B: top with spare groups
=====================================================

Revision B's top (txe_top_revb) was built with make REV=b in the working
checkout, with the layout scripts of commit d6ad633, on the tile views of
runs/129. Synthesis reads the tile's SS Liberty view, which changed with the
tile's layout, so the top's netlist is not release 1.0.1's. The spare groups
enter in the placement stage (flow/txe_top/place_revb.tcl), after global
placement, electrical repair and setup repair.

Faults and fixes
================

The first build stopped in the clock tree stage with ODB-0362 on
spare_00_buf_0. Once the tree stands, the scan chains are ordered again by
its leaves, and a sweep then takes out the buffers left driving nothing. A
spare buffer drives nothing by design and is dont_touch, and the database
refused the edit. The sweep now passes over dont_touch buffers
(flow/lib/scan.tcl). Revision A holds no dont_touch buffer, so its flow is
unchanged.

The spare figures check then found every spare flop input off its group's
tie nets. The clock tree stage's repair had given each of the three tied
inputs of the 127 spare flops a tie cell of its own, 381 in all, as it did
45 in the tile (runs/129). The tie nets are now dont_touch, and the final
top holds the 244 tie cells of its groups and no other.

The first cover placed 127 groups, some only 4 um apart in the channel
between the tile rows, and the global route of that top stopped on
congestion (GRT-0116) near the channel between tiles 4 and 5, at
(207.5, 83.2) um. The cover now drops every group that later choices made
redundant, the latest first, which leaves 122 groups at the top::

    spare groups: 122 for a reach of 10.0 um

The top then routed with an overflow of 27 tracks in global routing,
against 19 for release 1.0.1, and no violation in detailed routing.

Spare groups
============

make spare-figures REV=b on the final DEF gives the distances to the nearest
spare of each kind, centre to centre, as given in the following table. The
limit is 13 um.

===========  =======  ============  ==========
Kind         Spares   Largest (um)  Mean (um)
===========  =======  ============  ==========
inverter     244      11.42         5.22
buffer       122      11.82         5.31
NAND2        244      11.16         5.18
NOR2         244      10.99         5.17
AOI22        122      11.38         5.38
OAI22        122      11.09         5.34
XNOR2        122      11.91         5.45
scan flop    122      11.47         5.37
tie-low      122      11.94         5.31
tie-high     122      12.00         5.35
===========  =======  ============  ==========

The lines of the report around it::

    groups                 122
    spare cells           1586
    cells measured       23085
    largest span          4.64 x 2.43 um of a group
    SPARE FIGURES PASS

The farthest cells lie at the outer edges of the strips: at the west edge
of the west edge strip beside bank 0, at the east end of the channel between
the tile rows, and at the die's north and south edges.

.. image:: ../doc/images/txe_top_revb_spares.png
   :width: 600
   :alt: Revision B's routed top with its 122 spare groups highlighted in the bands, edge strips, pin channels, spine and the channel between the tile rows

Layout
======

The top's final figures are given in the following table beside release
1.0.1's, from the flow's reports on its extraction. The clock figures are
over the top's registers, the SRAM clock pins and the tiles' registers.

========================================  ==================  ==================
Figure                                    Release 1.0.1       Revision B
========================================  ==================  ==================
Setup at SS, func                         +20.9 ps            +15.7 ps
Hold at FF, func                          +5.1 ps             +5.1 ps
Setup at SS, shift                        +730.4 ps           +762.5 ps
Synthesized cells, tiles and SRAMs apart  15,469              15,700
Top cells, without taps and fillers       22,672              24,671
Top cell area, without taps               3,910.6 um2         4,090.8 um2
Utilization (utilization)                 52.4%               53.1%
Top registers on clk                      6,275               6,397
Insertion delay, skew at SS               334.0, 82.0 ps      323.9, 74.9 ps
Insertion delay, skew at FF               194.0, 46.7 ps      193.9, 47.3 ps
Global route overflow                     19 tracks           27 tracks
Router violations                         0                   0
Abstract (LEF)                            reference           identical
========================================  ==================  ==================

The spares add 1,586 cells and 174.3 um2, and the top's other cells came
out 413 more than release 1.0.1's, 231 of them from synthesis. The 122
spare flops are the added registers on clk. Their clock pins arrive at 281.9
to 311.0 ps at SS, inside the 283.0 to 323.9 ps of the top's other
registers. The abstract is release 1.0.1's byte for byte (cmp).

make path-groups GROUP_STAGE=9_final, with REV=b and without, gives the
worst slack of each path group on the flow's extraction, in ps, as given in
the following table.

====================  ============  ============  ============  ============
Group                 Setup 1.0.1   Setup B       Hold 1.0.1    Hold B
====================  ============  ============  ============  ============
register to register  68.5          109.9         5.1           5.1
into clock gates      88.8          113.7         63.3          65.1
input to register     20.9          15.7          5.6           9.7
register to output    51.7          69.2          17.6          32.5
into macros           72.1          89.7          5.2           7.7
from macros           693.5         669.6         5.3           11.3
ready decision        68.5          113.5         12.1          8.2
receive path          20.9          15.7          5.6           9.7
output queues         167.1         131.9         5.5           5.1
credit counters       297.4         259.6         10.0          18.0
returned credit       265.8         195.3         16.2          13.5
all                   20.9          15.7          5.1           5.1
====================  ============  ============  ============  ============

The worst setup path is the receive path, from rtr_rx_data[36] to
u_rxq.g_queue[3].write_select[3], at +15.7 ps, 5.2 ps less than in release
1.0.1. The returned credit's paths lost 70.5 ps and keep +195.3 ps. On
revision A the clamp of release 1.2 cost them 22.2 ps (runs/126).

Own checks
==========

On this database, scan-chains, edge-pins, utilization, lef-pins and
spare-figures passed::

    SCAN PASS: 9 chains
    PASS the spare flops are the only flops of txe_top outside the chains
    PASS edge pins: 20 west and east pairs, 0 faults (each pair on M6 at one offset)
    PASS utilization of txe_top 53.1%, target 52% +/- 2 points
    LEF PINS PASS (txe_top): outline and 225 shapes of 201 pins equal reference/release_1.0.1/txe_top.pins

The nine chains have release 1.0.1's lengths and inversions, 783 to 787 top
flops each besides their tile and 325 in chain 8, and the scan check names
the 122 spare flops as the only flops outside them. make handoff REV=b
built revision B's views in build/handoff_revb, and their check passed.

Sign-off
========

Sign-off of txe_top_revb and the rest of the project's checks on it follow
in runs/132, the record of the release.

Not checked here
================

The sign-off command, the four-state run, flat timing, abutment timing, the
summed IR drop, the model comparison, power and DRC were not run on this
database for this record. The top's timing rests on the SRAM's typical-only
view and is an estimate, and the leakage of the spares is an estimate
(Design Specification, section 15.2).
