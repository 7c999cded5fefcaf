=====================================================
129 Revision B: lane tile with spare groups
=====================================================

Revision B's tile (txe_tile_revb) was built with make REV=b in the working
checkout, with the layout scripts of commit d6ad633. Its synthesized netlist
and its DEF up to the scan stage are release 1.0.1's byte for byte, and the
spare groups enter in the placement stage (flow/txe_tile/place_revb.tcl),
after global placement and electrical repair.

Spare groups
============

The first build placed 15 groups and left their tie nets free. The clock
tree stage's repair then gave each of the three tied inputs of every spare
flop (D, SI and SE) a tie cell of its own, 45 in all, and the spare figures
check failed on them, since those inputs were no longer on their group's tie
nets. The tie nets are now dont_touch, and the final tile holds the 28 tie
cells of its groups and no other.

The cover now drops the groups that later choices made redundant, which the
top needed (runs/130), and the tile then has 14 groups, one fewer::

    spare groups: 14 for a reach of 10.0 um

make spare-figures REV=b on the final DEF gives the largest and the mean
distance from a standard cell to the nearest spare of each kind, centre to
centre, as given in the following table. The limit is 13 um.

===========  =======  ============  ==========
Kind         Spares   Largest (um)  Mean (um)
===========  =======  ============  ==========
inverter     28       12.06         5.27
buffer       14       12.36         5.38
NAND2        28       11.74         5.25
NOR2         28       11.62         5.20
AOI22        14       11.19         5.44
OAI22        14       11.41         5.42
XNOR2        14       11.55         5.43
scan flop    14       11.44         5.39
tie-low      14       12.53         5.40
tie-high     14       12.08         5.41
===========  =======  ============  ==========

The lines of the report around it::

    groups                  14
    spare cells            182
    cells measured        7976
    largest span          3.67 x 1.89 um of a group
    SPARE FIGURES PASS

The farthest cell is the same for most kinds, an accumulator register in the
tile's south-west corner at (1.32, 0.95) um, and for the rest an output
buffer in the north-east corner.

.. image:: ../doc/images/txe_tile_revb_spares.png
   :width: 300
   :alt: Revision B's routed tile with its 14 spare groups highlighted

make test-spare-figures REV=b then failed although the check had failed as
it should: with 14 groups, the group that the test deletes leaves a hole of
21.1 um, beyond the 15 to 19 um that its pattern matched. The pattern now
matches the reach failure by its kind (commit 0fdc6f2), and the test
passes::

    the spare figures and the scan check failed on their bad inputs

Layout
======

The tile's final figures are given in the following table beside release
1.0.1's, from the flow's reports on its extraction, with setup at SS and
hold at FF.

========================================  ==================  ==================
Figure                                    Release 1.0.1       Revision B
========================================  ==================  ==================
Setup at SS                               +44.5 ps            +39.8 ps
Hold at FF                                +4.8 ps             +5.3 ps
Cells, without taps and fillers           8,133               8,158
Cell area, without taps                   1,327.2 um2         1,333.5 um2
Utilization (utilization)                 58.5%               58.8%
Registers on clk                          1,801               1,815
Clock arrival at SS, min to max           152.4 to 168.3 ps   144.1 to 172.4 ps
Mean clock arrival at SS                  161.4 ps            164.3 ps
Skew at SS and FF                         15.9, 13.7 ps       28.4, 16.9 ps
Global route overflow                     3 tracks            2 tracks
Router violations                         0                   0
Abstract (LEF)                            reference           identical
========================================  ==================  ==================

The spares add 182 cells and 20.0 um2. The tile's other cells came out 157
fewer and 13.7 um2 smaller than release 1.0.1's, 103 of them buffers, so the
utilization rose by 0.3 point. The 14 spare flops are the added registers on
clk. Their clock pins arrive at 144.1 to 152.8 ps at SS, inside the spread
of the other registers, which grew to 28.4 ps, above the 20 ps that the
tree builder aims at. The figure that the requirements bound is the flat
skew over both levels, which the flat timing check measures from sign-off's
files. The abstract is release 1.0.1's byte for byte (cmp).

make path-groups GROUP_STAGE=9_final, with REV=b and without, gives the
worst slack of each path group on the flow's extraction, in ps, as given in
the following table.

====================  ============  ============  ============  ============
Group                 Setup 1.0.1   Setup B       Hold 1.0.1    Hold B
====================  ============  ============  ============  ============
register to register  44.5          39.8          4.8           5.3
into clock gates      123.0         160.4         64.5          60.0
input to register     154.2         149.9         9.5           9.4
register to output    305.4         297.6         31.0          32.7
all                   44.5          39.8          4.8           5.3
====================  ============  ============  ============  ============

The worst setup path is still the exponent sum of the product in C5, from
c4_b[19] to g_lane[1].u_lane.c5_product_exponent[8], with 4.7 ps less slack
than in release 1.0.1.

Own checks
==========

On this database, scan-chains, utilization, lef-pins and spare-figures
passed::

    chain 0: 1801 flops, inverting, 257 bits checked, 0 wrong
    PASS the spare flops are the only flops of txe_tile outside the chains
    PASS utilization of txe_tile 58.8%, target 58% +/- 2 points
    LEF PINS PASS (txe_tile): outline and 217 shapes of 205 pins equal reference/release_1.0.1/txe_tile.pins

The scan check names the 14 spare flops, spare_00_flop_0 to
spare_13_flop_0, as the only flops outside the chain.

Sign-off
========

Sign-off of txe_tile_revb and the rest of the project's checks on it follow
in runs/132, the record of the release.

Not checked here
================

The sign-off command, the four-state run, flat timing, the summed IR drop,
the model comparison and power were not run on this database for this
record. The leakage of the spares is an estimate (Design Specification,
section 15.2).
