==========================================
100 Top outline from the measured areas
==========================================

The top was synthesized with the tile as a hardened block and its die derived
from the measured areas by ``make floorplan-top``. The run decided the die and
the vertical order of the memory column.

Cause
=====

The plan's first cut (a 351 x 234 um die around 60 x 113 um tiles) rests on
26,500 cells a tile. The tile measured 35.964 x 66.960 um and the top's own
cells 2,760.1 um2 after synthesis, so the plan's die would have held the top
at 24%. Sized for 52%, the die is only a little higher than the memory column
needs for its two banks of 84-um SRAMs, their halos and the channel between
the tile rows::

    synthesized top cell area              2760.1 um2
    flops to be swapped for scan             6590
    top cell area, placed estimate         3823.8 um2
    SRAM area                             11235.8 um2
    tile outline                           35.964 x 66.960 um
    die height for 52%                    180.206 um
    die height for the bank stack         178.260 um
    die                                   270.540 x 180.360 um
    planned top utilization                  51.9 %

Fix
===

The floorplan script now computes the die from the netlist and the tile's
abstract: the top's cells with their scan growth and the placement growth
measured in run 101, the SRAMs, 52%, a 1.5:1 outline and a 0.54-um core
margin. It takes the higher of the area bound and the bank stack. At these
areas the banks fill the core's height, so the plan's north and south strips
inside the memory column shrink to nothing. Their logic is placed in the edge
strips beside the banks, and the router and instruction pins were put over
those strips (run 101).

Results
=======

The plan's outline and the derived one are compared in the following table.
The first column is computed from the measured areas, not run.

==============================  ================  ==================
Figure                          Plan's outline    Derived outline
==============================  ================  ==================
Die (um)                        351 x 234         270.540 x 180.360
Core outside the tiles (um2)    62,238            29,043.6
Top utilization                 24.2%             51.9% planned
Memory column width (um)        87                119.988
North strip (um)                38                0
Spine (um)                      16                10.152
South strip (um)                12                0
==============================  ================  ==================

Not checked
===========

A north and south strip as the plan drew them would need a die 214.4 um high
at about 31%; that alternative was computed, not run. The derivation rests on
an abstract written from the tile's placed database in the top's build
folder, since the tile's shipped views did not exist yet.
