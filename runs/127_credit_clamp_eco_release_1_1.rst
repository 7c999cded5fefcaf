=====================================================
127 Credit clamp ECO on release 1.1
=====================================================

The credit clamp of release 1.2 was made with make eco GRADE=1ghz on release
1.1's final database as make rebuilds it (build/txe_top_1ghz, the copy of run
124's), in the working checkout with the layout script of commit d49af1c, in
the same way as on release 1.0.1 (runs/126). It was signed off with
signoff/txe_top_1ghz_eco1.toml at commit 295ae7c with --record.

Cut nets
========

locate_cuts.py found each queue's returned credit on one net of the base's
final netlist, inverted, with one load on each side::

    queue 0: returned credit on ~_10745_; 1 counter loads, 1 ready loads
    queue 1: returned credit on ~_10754_; 1 counter loads, 1 ready loads

The grade's netlist was synthesized at 1,000 ps and differs from release
1.0.1's, but the structure is the same: the counter's load is an input of the
first full adder of the credit update (_26032_ CI and _26021_ A), the ready's
an input of the gate that forms the queue's inverted ready (_19844_ A1 and
_19853_ E).

Change
======

The script added the same 15 gates. In the first build the shared map_load
inverter stood at (110.4, 116.4) um, beside the map_load register and across
bank 0's first SRAM from the four gates that it drives, which led to the
change of the placement described in runs/126. All 15 gates then stand within
7 x 14 um on the west side of that SRAM (picture below).

=================================  ==========================================
Figure                             ECO
=================================  ==========================================
Cells added                        15 (sign-off cells_added 15)
Cells removed, resized, moved      0 (sign-off)
Fillers and decaps removed         24: 8 DECAPx2, 6 DECAPx4, 7 FILLER,
                                   3 FILLERxp5, all LVT
Nets whose pins changed            32: 15 new, 15 register outputs, 2 carriers
Nets rerouted                      38 (sign-off nets_rerouted), the router
                                   moved 6 neighbours: _05585_, _09897_,
                                   _16667_, net3167, net3168, net5823
Router violations                  0, after two passes of the detailed router
Run time of the ECO script         about 30 s on 4 threads
=================================  ==========================================

The change list (build/txe_top_1ghz_eco1/reports/8_eco_changes.txt) names every
gate, filler and net.

.. image:: ../doc/images/txe_top_1ghz_eco1_changes.png
   :width: 400
   :alt: The clamp's 15 gates, highlighted, west of bank 0's first SRAM

Timing by path group
====================

make path-groups GROUP_STAGE=9_final GROUP_LEVELS=top, on the base and with
ECO=eco1, gives the worst slack of each group on the flow's extraction, in ps,
setup at SS and hold at FF, as given in the following table.

=========================  ===========  ===========  ===========  ===========
Group                      Setup base   Setup ECO    Hold base    Hold ECO
=========================  ===========  ===========  ===========  ===========
register to register       122.7        122.7        5.1          5.1
into clock gates           197.8        197.8        62.3         62.4
input to register          18.9         18.4         6.0          5.2
register to output         91.8         97.7         29.1         28.3
into macros                104.5        104.0        5.2          5.2
from macros                604.1        604.1        17.9         17.9
ready decision             122.7        122.7        12.3         12.3
receive path               18.9         18.4         6.9          6.2
output queues              118.0        117.6        5.7          5.7
credit counters            316.1        275.8        10.9         15.7
returned credit            164.5        137.3        19.9         19.9
all                        18.9         18.4         5.1          5.1
=========================  ===========  ===========  ===========  ===========

The OR3 on the ready side costs the returned credit's paths 27.2 ps at SS,
from credit_return_channel[3] to rtr_tx_data[18], and the compare before the
counter's OR3 costs the credit counters 40.3 ps. Both keep more than 135 ps.
The receive path moved by 0.5 ps at SS and 0.8 ps at FF, through the
neighbouring wires that the router moved.
No group's worst path runs through a new gate, and the ECO stage had nothing
to repair.

Sign-off
========

The sign-off command passed every check::

    SIGNOFF PASS txe_top_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ============  ============
Figure                             Base (124)    ECO
=================================  ============  ============
Setup at SS, functional            +22.4 ps      +23.1 ps
Hold at FF                         +4.2 ps       +4.2 ps
Cell area                          4,030.3 um2   4,032.1 um2
Power at TT, workload              87.09 mW      87.09 mW
Throughput                         0.980         0.980
=================================  ============  ============

frozen passed on ports, pins, pin order, outline, placement and clock tree
against the base's final DEF, and equiv and rtl prove the ECO netlist equal
to the patched RTL. An earlier run on the first build gave the same result
for every check that it reached. The first [frozen] table named the 24
fillers as exceptions, and the check failed it, because it does not count
fillers and an exception that matches no change is an error, so the table
has none.

The base netlist against the patched RTL is compared in run 128 (make
eco-base-points GRADE=1ghz).

The ECO's clock report (reports/9_final_clock.txt, insertion delay and skew
at SS and FF) equals the base's line for line. The views of the ECO against
the base's (make eco-view-delta GRADE=1ghz):
the abstract is the base's byte for byte, and no table of the six Liberty
views moved by more than 0.54.

Own checks in the working checkout
==================================

make own-steps-quick ECO=eco1 GRADE=1ghz ran every own check of the ECO but the model
comparison, on this database. Scan chains, the four-state run, flat timing
(+21.7 ps setup at SS and +4.2 ps hold at FF), the summed IR drop (1.389% (VDD) and 1.340% (VSS)),
abutment timing, utilization, SLVT share, edge pins, LEF pins, bench-long,
eco-base-points and eco-case-runs passed. eco-case-runs ran each excess
credit case alone: every case failed on the released RTL and on the base's
final netlist at gate level, and passed on the patched RTL and on the ECO's
final netlist. eco-drc listed the changed windows that sign-off's draw had
missed and ran the kit's deck on them, and is reported with run 128.

Not run here
============

The model comparison, the ECO's hand-off and the DRC of the changed windows
are in run 128, from a clean checkout.
