=====================================================
131 Metal-only credit clamp on revision B
=====================================================

The credit clamp of release 1.2 was made in metal alone with make eco REV=b
on revision B's final database as make rebuilds it (build/txe_top_revb,
runs/130), in the working checkout with the layout script of commit 1ac626a.
It was made again with commit 61eaa8f, which moves the shape copy of the held
clock nets into tools/eco_hooks.tcl, and the second run wrote the same DEF
byte for byte (cmp of its 8_eco.def with the first run's final DEF).
The mapping and the nets that it touches are derived in the Design
Specification, section 15.4.

Cut nets
========

locate_cuts.py of release 1.2 found each queue's returned credit on one net of
revision B's final netlist, inverted, with one load on each side::

    queue 0: returned credit on ~_10754_; 1 counter loads, 1 ready loads
    queue 1: returned credit on ~_10762_; 1 counter loads, 1 ready loads

The counter's loads are inputs of the first full adders of the credit update
(_25850_ CI and _25839_ A), and the ready's are inputs of the gates that form
the queues' inverted ready (_19816_ A1 and _19818_ E).

Change
======

The script found 1,220 combinational spares and mapped the clamp onto 21 of
them in seven groups. The change list (reports/8_eco_changes.txt of
build/txe_top_revb_eco2) names each spare with its gate, the pins used and the
pins left tied::

    spare_25_oai22_0       q0_ready         A1,A2,B1     B2 spare_25_low
    spare_25_aoi22_0       q1_ready         A1,A2,B1,B2  -
    spare_69_oai22_0       q0_counter       A1,A2,B1     B2 spare_69_low
    spare_69_aoi22_0       q1_counter       A1,A2,B1,B2  -
    spare_25_nor2_0        q0_accept        A,B          -
    spare_25_nor2_1        q1_accept        A,B          -
    spare_25_inv_0         map_load         A            -
    spare_25_nand2_1       q0_start_low     A,B          -
    spare_25_nand2_0       q1_start_low     A,B          -
    spare_25_inv_1         q0_start_high    A            -
    spare_28_inv_0         q1_start_high    A            -
    spare_69_nand2_0       q0_low_pair      A,B          -
    spare_69_nand2_1       q1_low_pair      A,B          -
    spare_24_nand2_0       q0_high_pair     A,B          -
    spare_24_nand2_1       q1_high_pair     A,B          -
    spare_69_xnor2_0       q0_bit0          A,B          -
    spare_24_xnor2_0       q1_bit0          A,B          -
    spare_25_xnor2_0       q0_bit1          A,B          -
    spare_81_xnor2_0       q1_bit1          A,B          -
    spare_15_xnor2_0       q0_bit2          A,B          -
    spare_107_xnor2_0      q1_bit2          A,B          -

Queue 0's final gates took the OAI22s of groups 25 and 69, and their B2
pins stay on the groups' tie-low nets. Queue 1's took the AOI22s of the same
groups, with every pin used. Every spare but one stands in the memory
column's west edge strip beside bank 0's first SRAM (S0), between 90 and
153 um from the south edge. spare_107_xnor2_0 stands in bank 0's west pin
channel, east of S0, beside the map_load register. The summary
(reports/8_eco_summary.txt) gives::

    spares used                          21
    pins left tied                        2
    clock nets held                     684
    nets routed again                    48
    nets rerouted                        48
    neighbours moved                      0
    wire of the touched nets before    109.2 um
    wire of the touched nets after    759.6 um
    router violations                     0
    timing violations                     0

The detailed router left 4 violations on M2 after its first pass, 1 after
the second and none after the third. The script took 42 s on 6 threads after
the cut search. Every held clock net's wire was equal to its record after the
route, and the nets whose wires differ from the base are exactly the 48
touched nets: the 21 new nets, 15 register outputs, the 2 returned-credit
nets and 10 tie nets (spare_15_low, spare_24_high, spare_24_low,
spare_25_high, spare_25_low, spare_28_low, spare_69_high, spare_69_low,
spare_81_low and spare_107_low).

A read of the final database in the place-and-route tool, by a one-off
script, found 1,199 combinational spares still dont_touch and the 21 used
spares alone without the mark, and all 244 tie nets dont_touch. Another
one-off script compared the mapping with the patched RTL's accepted credit
and ready term over all 512 combinations of their nine inputs, with both
forms of the final gates, and found no difference.

.. image:: ../doc/images/txe_top_revb_eco2_changes.png
   :width: 300
   :alt: The clamp's 21 spares and their nets in the west edge strip beside bank 0's first SRAM, with the nets that cross the SRAM to bank 0's west pin channel

Wires
=====

The wire of the 48 nets, summed from the segments of the two final DEFs, is
given by kind in the following table. The sum before the change agrees with
the script's figure, and the sum after it is 1.0 um below the script's.

=========================  =====  ============  ============
Nets                       Count  Before (um)   After (um)
=========================  =====  ============  ============
Spare outputs (eco2_*)     21     none          222.7
Register outputs           15     49.1          500.2
Returned-credit nets       2      21.6          8.2
Tie nets                   10     38.5          27.5
All                        48     109.2         758.6
=========================  =====  ============  ============

The compare nets are the longest new nets, up to 27.8 um (eco2_q1_bit1), and
the map_load register's net grew from 0.1 to 55.9 um, since the register
stands in bank 0's west pin channel, about 40 um from its inverter in group
25. On the returned credit's path, the returned-credit net, the accept net and
the ready net measure 4.5, 16.7 and 8.6 um for queue 0 and 3.7, 19.6 and 11.5
um for queue 1. Each accept net holds a branch of about 16 um to the counter
gate in group 69. Two tie-high nets, spare_25_high and spare_69_high, have no
load left and no wire.

Layers
======

changed_layers.py on revision B's final DEF and the ECO's
(reports/8_eco_layers.txt) gives::

    cells added 0, removed 0, moved 0, changed in master 0
    nets whose routing differs 48, special nets 0
    wiring and via layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    wiring and via layers unchanged: V0 V7 M8 V8 M9 V9 Pad

The same script on release 1.0.1's final DEF and release 1.2's ECO
(build/txe_top/9_final.def against build/txe_top_eco1/9_final.def) gives the
same 13 layers and adds the layers of its cells::

    cells added 15, removed 24, moved 0, changed in master 0
    nets whose routing differs 36, special nets 0
    wiring and via layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    the cells that changed also change every layer of the cells themselves

The shapes and nets on each changed layer are given in the following table.
M1 changes in both by the enclosures of vias alone.

=====  ================  ================
Layer  eco2 shapes,      eco1 shapes,
       nets              nets
=====  ================  ================
M1     145, 46           64, 33
V1     145, 46           64, 33
M2     734, 48           327, 35
V2     264, 46           132, 33
M3     643, 46           326, 34
V3     122, 34           63, 20
M4     301, 34           141, 20
V4     62, 21            21, 9
M5     200, 21           42, 9
V5     42, 15            4, 2
M6     170, 15           16, 2
V6     68, 12            6, 1
M7     103, 12           9, 1
=====  ================  ================

Two tries to spend fewer masks were made on the same database and not kept.
With the global routes of the touched nets limited to M2 to M4, the detailed
router still took M5 to M7 for 10 nets. With the detailed route capped at M4,
it ripped up about 9,000 nets and left 130,081 violations.

Timing by path group
====================

make path-groups GROUP_STAGE=9_final GROUP_LEVELS=top, with REV=b and with
REV=b ECO=eco2, gives the worst slack of each group on the flow's extraction,
in ps, setup at SS and hold at FF, as given in the following table.

=========================  ===========  ===========  ===========  ===========
Group                      Setup B      Setup ECO    Hold B       Hold ECO
=========================  ===========  ===========  ===========  ===========
register to register       109.9        109.9        5.1          4.9
into clock gates           113.7        113.7        65.1         65.1
input to register          15.7         15.4         9.7          9.4
register to output         69.2         69.0         32.5         27.9
into macros                89.7         88.5         7.7          7.7
from macros                669.6        669.6        11.3         11.2
ready decision             113.5        113.5        8.2          8.2
receive path               15.7         15.4         9.7          9.4
output queues              131.9        121.6        5.1          4.9
credit counters            259.6        257.2        18.0         18.0
returned credit            195.3        121.6        13.5         13.7
all                        15.7         15.4         5.1          4.9
=========================  ===========  ===========  ===========  ===========

The returned credit's worst path, from credit_return_channel[4] to
rtr_tx_data[26], lost 73.7 ps. A report of the path on the same extraction
shows the accept NOR2 (spare_25_nor2_1, 39.4 ps) and queue 1's ready AOI22
(spare_25_aoi22_0, 45.0 ps) added, and the OR4 that drives the returned-credit
net 10.8 ps faster with one load instead of two. That path is now also the
worst of the output queues. Reports of the paths through the new nets give,
at SS:

======================================================  ===========  ===========
Paths                                                   B            ECO
======================================================  ===========  ===========
From the returned credit into the credit counters       355.3        288.5
Through the counter gates                               none         469.2
Through the bit compares                                none         518.1
Through map_load                                        none         181.4
Through the start-value terms                           none         201.2
======================================================  ===========  ===========

The returned credit's path into the counters passes the ready gate and the
send, and those through map_load and the start-value terms end at
rtr_tx_data[26]. The credit counters' worst path, from the core reset to queue
1's credit[1], passes no new gate. Its arrival is the base's within 0.1 ps,
and it lost 2.4 ps on the setup time of credit[1] (27.9 to 31.0 ps), whose
clock arrives 0.6 ps later. The other groups moved by 1.2 ps of setup or less.
The hold of register to output fell by 4.6 ps, on the same path from
rtr_tx_data[25]'s register to its port, because the output budget counts from
a reference register near the mean clock arrival, and with the small shift of
the mean the register that the constraints chose changed from one in u_txq to
one in u_ins, with a different clock pessimism. The worst hold, a scan path
between two output queue words, fell by 0.2 ps.

The ECO's session on both modes gives setup at SS 16.0 to 15.9 ps and hold
at FF 5.1 to 4.9 ps, and the final stage's per-mode reports give 15.4 ps of
setup at SS and 4.9 ps of hold at FF in func, and 762.3 ps of setup at SS and
4.9 ps of hold at FF in shift, against revision B's 15.7, 5.1, 762.5 and
5.1 ps.

Clock
=====

The ECO's clock reports (reports/9_final_clock*.txt) against revision B's
give the same insertion delay and skew at every corner and mode, with and
without the port driver: 323.9 and 74.9 ps at SS and 193.9 and 47.3 ps at
FF with it, and 300.7, 226.5 and 185.2 ps without it, with 74.9, 57.0 and
47.3 ps of skew. Only means and earliest arrivals moved, by 0.1 ps, for
example::

    < ss       registers           6397     281.9     298.7     323.9
    < ss       srams                  8     248.9     252.5     257.5
    ---
    > ss       registers           6397     281.9     298.8     323.9
    > ss       srams                  8     249.0     252.5     257.5

The wires of the clock nets are the base's, so the shifts can only come from
the extracted capacitance of the new wires beside them.

Views
=====

make eco-view-delta REV=b ECO=eco2 found the abstract equal to revision B's
and stopped at the first FF view::

    abstract equal to the base's
    build/txe_top_revb_eco2/views/txe_top_ss.lib       972 tables, largest difference 1.950
    build/txe_top_revb_eco2/views/txe_top_tt.lib       972 tables, largest difference 1.300
    build/txe_top_revb/views/txe_top_ff.lib and build/txe_top_revb_eco2/views/txe_top_ff.lib: not comparable (972 and 972 tables)

The shift views, run by hand with the same script, give 1.950 at SS and
1.300 at TT, and the shift FF view is not comparable either. In both FF views
the rising clock-to-output tables of rtr_tx_data[8] and rtr_tx_data[4] came
out on a load index of four points (0.0849, 5.76, 46.08 and 92.16 fF) where
revision B's have five, so two tables differ in shape. A one-off comparison of the
other 970 tables of each FF view gave at most 0.94 (ps and fF). The largest changes
at every corner are on the clock-to-output arcs of rtr_tx_data[24].

Sign-off
========

Sign-off of txe_top_revb_eco2 and the ECO's own checks follow in runs/132.

Not run here
============

The excess credit cases at gate level (make eco-case-runs REV=b ECO=eco2),
the base's points against the patched RTL (make eco-base-points REV=b
ECO=eco2), the scan shift simulation, the four-state run, the model
comparison, the DRC of the changed windows and the ECO's hand-off were not
run for this record. The timing figures rest on the SRAM's typical-only view
and are estimates.
