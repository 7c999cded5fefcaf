==============================================
114 Outline fixed at the RTL freeze
==============================================

The RTL was frozen at commit 2cf72cd, and the locked limits of both levels
gained a goal on die_area_um2 around run 112's outline (2,380 to 2,420 um2 for
the tile, 48,500 to 48,800 um2 for the top). The tile's planned cells became
16,300, twice its measured 8,133. Until then both floorplan scripts derived the
outline from the synthesized netlist, so a change of the netlist would have
moved the array pitch. Commit 2e5b6b2 gives the outline as fixed figures: the
tile's core of 34.884 x 65.880 um in a die of 35.964 x 66.960 um, and the top's
die of 270.540 x 180.360 um. The measured areas are still reported beside
them, and the top's script still refuses a die that cannot hold the bank
stack.

``make signoff THREADS=8`` was then run in a fresh clone of commit 2e5b6b2
beside the project's own folder, with an empty home folder. It took 56 minutes
on 15 cores, while other runs shared the machine.

Result
======

The summary, as make printed it::

    PASS rebuild-tile (27 s)
    PASS rebuild-top (331 s)
    PASS signoff-txe_tile (377 s), SIGNOFF PASS
    PASS signoff-txe_top (979 s), SIGNOFF PASS
    PASS scan-chains (7 s)
    PASS xprop (3 s)
    PASS flat-timing (20 s)
    PASS ir-total (1 s)
    PASS abutment-timing (6 s)
    PASS compare-models (1605 s)
    PASS utilization (1 s)
    PASS slvt-share (2 s)
    PASS edge-pins (1 s)

The verdicts and the new goal items::

    SIGNOFF PASS txe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s

The lock check compared the clone's limits files with the locked ones and
passed at both levels.

Outlines
========

The same stages were built once more from commit 2cf72cd, whose scripts still
derived the outline, and the files were compared by SHA-256. They are
identical, so the fixed figures give exactly the layout that run 112 signed
off, and the record check found every figure within 2% of it.

=========================  ==========================  ==========================
File                       Derived outline (2cf72cd)   Fixed outline (2e5b6b2)
=========================  ==========================  ==========================
txe_tile/2_floorplan.def   6bba9280b7415d66            6bba9280b7415d66
txe_tile/5_place.def       049077e131a05835            049077e131a05835
txe_tile/9_final.def       284a93fa6b903315            284a93fa6b903315
txe_top/1_synth.v          4e2c9f4c0a6469db            4e2c9f4c0a6469db
txe_top/2_floorplan.def    e1c43db0f8822d2b            e1c43db0f8822d2b
=========================  ==========================  ==========================

The goals against the measured outlines are given in the following table.

=========  =====================  =====================  ==========
Level      Goal (um2)             Die                    Area (um2)
=========  =====================  =====================  ==========
txe_tile   2,380 to 2,420         35.964 x 66.960 um     2,408.15
txe_top    48,500 to 48,800       270.540 x 180.360 um   48,794.6
=========  =====================  =====================  ==========

Every figure of runs 011 and 112 came out again: setup +49.8 ps at SS and
hold +4.9 ps at FF in the tile, setup +25.7 ps at SS and hold +3.5 ps at FF at
the top, 81.66 mW, 1.19% drop at the top and 1.33% summed. The own checks gave
flat timing of +29.3 ps setup at SS and +4.1 ps hold at FF, insertion 333.3 ps
and skew 81.7 ps at SS, and every model arc within 0.5 ps (tile) and 2.3 ps
(top) of flat extracted timing at SS, TT and FF.

Worst paths
===========

The worst setup path at SS runs from rtr_rx_data[35], a channel bit of the
router's input word, through its port buffer, the channel match against the
four queues' mappings and the push decision into the occupancy count of input
queue 2 (+25.7 ps). The input arrives 693 ps after the mean clock at the port
registers, and the path has 255 ps of logic in 8 cells. The capture register's
clock arrives 41 ps before that of the port's reference register, so the path
pays for skew as much as for logic::

    0.6930    1.0214 v input external delay
    0.0327    1.0607 v input6703/Y (BUFx2_ASAP7_75t_L)
    0.0496    1.1890 ^ _25071_/Y (AND5x2_ASAP7_75t_L)
    0.0494    1.2753 v _25079_/Y (OA211x2_ASAP7_75t_L)
              1.3533 ^ u_rxq.g_queue[2].count[0]$_SDFF_PP0_/CLK
    0.0257   slack (MET)

If this margin is lost, the next change is to widen the later clock leaf that
the ECO stage gives to the receive registers (run 109). It now takes the
registers with less than 15 ps of setup slack and puts them about 25 ps after
the mean arrival. Raising that threshold would take in this count register as
well. The port registers may stand up to 53.3 ps from their mean and stand
within 26.6 ps, so about 20 ps can be taken without breaking the port skew.
The channel match cannot move into a register, because the specification
allows no further register on the credit loop.

The worst hold path at FF runs from bank 0's write data register to the
wd_in pins of its SRAM 0 (+3.5 ps). The write data registers sit behind the
bank's write gate, whose leaf clock comes 4 ps after the SRAM's, so the SRAM's
55-ps hold (50 ps with its 10% derate) is met by the register's
clock-to-output and one inverter alone. If this margin is lost, the next
change is a delay cell on the write data nets of that SRAM by the scripted ECO,
whose hold repair already serves the other SRAM inputs, or a larger clock lead
for the SRAMs of bank 0, which the skew limit allows up to about 18 ps more
(81.7 ps of 100 ps at SS).

Early sign-off in CI
====================

CI gave early sign-off only the top's synthesized netlist. Early sign-off was
run on this build's placed DEF of the top and on its synthesized netlist, with
-v, and the items of the two runs were compared. Both passed the same lock,
constraint, exception and unconstrained-path items. The placed run also
judged the taps, of all 21,093 cells and every row, and timed 31,104 endpoints
against 17,868, since its chains are stitched::

    PASS  placement    2 of 2 items passed, 7 s
            note: only taps were judged, by the rows and by the 21093 of 21093 cells that lie on one
    figures: timed_endpoints=31104 exceptions=16 excepted_endpoints=832 max_delays_ns=11.067
    SIGNOFF PARTIAL txe_top (not signed off): 5 passed; ...

The netlist run checks nothing that the placed run does not, so CI now runs
only the placed one (commit 76e7c74). A clean clone of commit a18f842 passed CI
in 4.5 minutes.

Not run
=======

The DRC deck drew 107 of the top's 532 windows, as the command draws them.
Further draws are recorded in run 115. The SRAM figures rest on its
typical-only view and are estimates.
