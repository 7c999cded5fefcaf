==========================================
104 Top global and detailed routing
==========================================

The routing stage (``make route-top``) was brought up on the clock tree of
run 103. Four runs stopped at global routing or left router violations, and
decided how the top repairs timing on its global routes, that its clock tree
is evened out on them, and that the middle SRAMs of each bank abut.

Cause
=====

The first global route of the clock-tree database came out with 41 tracks of
overflow, in the channels between the tile rows (M2 29, M4 12). The repair
that followed on the routes' wires then broke it::

    [INFO RSZ-9972] Found 6902 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6155 buffers in 5877 nets.
    [WARNING GRT-9017] Incremental routing left the die too crowded, so all nets are routed anew.
    [WARNING GRT-1285] 1341 nets must cross the edge of the area from (195.5, 85.5) to (222.3, 94.6) um
    [ERROR GRT-0232] Routing congestion too high.

No slew, capacitance or fanout limit had failed. Electrical repair on every
net buffers the nets into and over the tiles against crosstalk, which no limit
asks for, and the channels between the tile rows, which carry every tile's
pins, overflowed.

Hold also came out worse on the routes than at the tree: 639 ends missed at
FF, down to -24 ps, because the clock nets' routes put the branches behind the
banks' and the distribution's clock gates up to 58 ps apart at FF::

    u_bank0.read_data[380]/CLK   164.8 ps    (read gate, three levels)
    u_bank1.write_data_q[442]/CLK 222.7 ps   (write gate, clkbuf_1_0 39.6 ps on its route)

Hold repair at a margin of zero then padded every end that met narrowly as
well, 2,255 cells for 94 failing ends. The first complete route left two M4
spacing markers between S1 and S2 of each bank, whose site-snapped origins
left 20 nm between their obstructions.

Fix
===

On the global routes, electrical repair runs only where a limit fails, and
the repaired design is routed again from scratch instead of incrementally.
The clock tree is evened out on the routes' wires before repair, by the
router's own tree tuning (``balance_clock_tree`` among the tool hooks), which
brought the timer's skew from 100 to 92 ps and the failing hold ends from 639
to 163 in a trial. Hold repair aims 1 ps below zero, which took 330 cells in a
trial on the same database. S2 is placed at S1's origin plus the SRAM's width,
so the two abut.

Results
=======

The columns are the runs in order, each on the database of the one before
with the fix named above it.

==============================  ============  ============  ============  ============
Figure                          Repair of     Electrical    Order by      S1 and S2
                                every net     on failure    clock leaf    abut
==============================  ============  ============  ============  ============
Overflow after repair (tracks)  15,647        39            31            20
Hold cells on global routes     3,343         4,025         3,875         2,255
Router violations               not routed    not routed    2             0
Setup WNS at SS, extracted      -             -             -34.0         -23.0
Hold WNS at FF, extracted       -             -             +4.9          +5.3
==============================  ============  ============  ============  ============

The run of the second column stopped on a hold miss of 2.5 ps after the
second global route; hold misses of up to 10 ps now go on to the ECO stage.
The last run's global route kept 20 tracks of overflow, all with free tracks,
and detailed routing closed without violations. The remaining setup miss is
the router receive path into the input queue slots' clock gates, which sit
about 150 ps ahead of their registers in the tree.

Not checked
===========

The hold margin of -1 ps was tried on one database only and is not yet in a
routed run. Antennas are not checked, because the kit's technology LEF has
no antenna rules.
