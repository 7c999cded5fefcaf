=====================================================
126 Credit clamp ECO on release 1.0.1
=====================================================

The credit clamp of release 1.2 was made with make eco on release 1.0.1's
final database as make rebuilds it (build/txe_top, the copy of run 124's
rebuild, identical to run 121), in the working checkout with the layout script
of commit d49af1c. It was signed off with the ECO's configuration,
signoff/txe_top_eco1.toml, at commit 295ae7c with --record.

Cut nets
========

locate_cuts.py found each queue's returned credit on one net of the base's
final netlist, inverted, with one load on each side::

    queue 0: returned credit on ~_10710_; 1 counter loads, 1 ready loads
    queue 1: returned credit on ~_10706_; 1 counter loads, 1 ready loads

The counter's load is an input of the first full adder of the credit update
(_25323_ A and _25312_ A), the ready's an input of the AO21 that forms the
queue's inverted ready (_19523_ A2 and _19519_ A2).

Change
======

The script added the 15 gates of the specification (section 14.3), each on a
run of fillers of its own width, and the first build put the shared map_load
inverter beside the map_load register, across an SRAM from the four gates that
it drives. The script was changed to place each gate by the cells on its new
nets, the inverter last, and the ECO was made again: all 15 gates then stand
within 4 x 21 um on the west side of bank 0's first SRAM (picture below).

=================================  ==========================================
Figure                             ECO
=================================  ==========================================
Cells added                        15 (sign-off cells_added 15)
Cells removed, resized, moved      0 (sign-off)
Fillers and decaps removed         24: 8 DECAPx2, 6 DECAPx4, 7 FILLER,
                                   3 FILLERxp5, all LVT
Nets whose pins changed            32: 15 new, 15 register outputs, 2 carriers
Nets rerouted                      36 (sign-off nets_rerouted), the router
                                   moved 4 neighbours: _00705_, _06501_,
                                   _12015_, net4344
Router violations                  0, after two passes of the detailed router
Run time of the ECO script         27 s on 8 threads
=================================  ==========================================

The change list (build/txe_top_eco1/reports/8_eco_changes.txt) names every
gate, filler and net.

.. image:: ../doc/images/txe_top_eco1_changes.png
   :width: 300
   :alt: The clamp's 15 gates, highlighted, west of bank 0's first SRAM

Timing by path group
====================

make path-groups GROUP_STAGE=9_final GROUP_LEVELS=top, on the base and with
ECO=eco1, gives the worst slack of each group on the flow's extraction, in ps,
setup at SS and hold at FF, as given in the following table.

=========================  ===========  ===========  ===========  ===========
Group                      Setup base   Setup ECO    Hold base    Hold ECO
=========================  ===========  ===========  ===========  ===========
register to register       68.5         68.5         5.1          5.1
into clock gates           88.8         88.8         63.3         63.3
input to register          20.9         20.9         5.6          6.2
register to output         51.7         51.7         17.6         21.1
into macros                72.1         72.1         5.2          5.2
from macros                693.5        693.5        5.3          5.3
ready decision             68.5         68.5         12.1         12.1
receive path               20.9         20.9         5.6          6.2
output queues              167.1        167.2        5.5          5.5
credit counters            297.4        269.7        10.0         17.4
returned credit            265.8        243.6        16.2         16.2
all                        20.9         20.9         5.1          5.1
=========================  ===========  ===========  ===========  ===========

The OR3 on the ready side costs the returned credit's paths 22.2 ps at SS,
from credit_return_channel[2] to rtr_tx_data[12], and the compare before the
counter's OR3 costs the credit counters 27.7 ps. Both keep more than 240 ps.
No group's worst path runs through a new gate, and the ECO stage had nothing
to repair.

Sign-off
========

The sign-off command passed every check::

    SIGNOFF PASS txe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=================================  ============  ============
Figure                             Base (121)    ECO
=================================  ============  ============
Setup at SS, functional            +25.7 ps      +25.7 ps
Hold at FF                         +3.5 ps       +3.6 ps
Cell area                          3,910.6 um2   3,912.4 um2
Power at TT, workload              81.66 mW      81.66 mW
Throughput                         0.980         0.980
=================================  ============  ============

frozen passed on ports, pins, pin order, outline, placement and clock tree
against the base's final DEF, and equiv and rtl prove the ECO netlist equal
to the patched RTL. An earlier run on the first build gave the same result
for every check that it reached. The first [frozen] table named the 24
fillers as exceptions, and the check failed it, because it does not count
fillers and an exception that matches no change is an error, so the table
has none.

The base netlist against the patched RTL (make eco-base-points, sign-off's
rtl with -D layout=txe_top) fails at exactly the 60 registers of
expected_points.txt and at no other point::

    FAIL  rtl          5 of 6 items passed, 123 s
            fail registers: 60 of 6610 registers' next states differ from the RTL: u_txq.empty, ...
    60 points, 60 expected, 60 differing registers of the list
    ECO POINTS PASS

The ECO's clock report (reports/9_final_clock.txt, insertion delay and skew
at SS and FF) equals the base's line for line. The views of the ECO against
the base's (make eco-view-delta): the abstract
is the base's byte for byte, and no table of the six Liberty views moved by
more than 0.09.

Own checks in the working checkout
==================================

make own-steps-quick ECO=eco1 ran every own check of the ECO but the model
comparison, on this database. Scan chains, the four-state run, flat timing
(+29.3 ps setup at SS and +4.1 ps hold at FF), the summed IR drop (1.327% (VDD) and 1.266% (VSS)),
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
