==================================================================
135 DRC of revision B's SRAM pin edge and of the wide-memory top
==================================================================

Run 132 left four windows of revision B's top open, (15, 0), (15, 2),
(15, 4) and (15, 5), where make drc-stand-in REV=b showed M4.S.2 and M4.W.5
markers at x = 151.95 um on the east pin edge of u_bank1.sram[2]. This run
finds where those markers come from, draws further windows of revision B's
top with sign-off's drc check, and takes the wide-memory derivative's top
(txe_top_wide) through the draws and the stand-in.

Revision B ran in a clean clone of release 1.3 (commit 692eec7), on
build/txe_top_revb/9_final.gds as make REV=b rebuild-top wrote it there. The
derivative ran in the working checkout on build/txe_top_wide/9_final.gds,
SHA-256 9a6fb29894ceec3c..., the GDS that its sign-off run read.

SRAM markers of the stand-in
============================

The routed GDS holds each SRAM as an empty cell, because the kit has no
layout of fakeram_256x128 or fakeram7_256x256 and the stream step clears
every black box (flow/lib/stream_gds.py). The stand-in therefore draws the
macro's LEF pin rectangles on M4 at each placement of the cell, the signal
pins and the VDD and VSS stripes, and no obstruction.

Placement
---------

The stand-in takes each placement from the cell's parent instances
(scripts/drc_stand_in.py, line 183, instance.dinst()). KLayout gives a parent
instance as the inverse placement, the parent seen from the child, so the LEF
shapes are drawn by the inverse of each SRAM's placement. The placements of
revision B's eight SRAMs and where the stand-in drew their shapes are given
in the following table, from the GDS's cell instances.

===========================  ===========  ======================  ======================
Instance                     Orientation  Placement (um)          Stand-in drew at (um)
===========================  ===========  ======================  ======================
u_bank1.sram[0]              FN           108.52, 0.576           108.52, -0.576
u_bank1.sram[2]              FN           151.97, 0.576           151.97, -0.576
u_bank0.sram[0], sram[2]     FN           108.52, 151.97; 95.808  the same x; -95.808
u_bank0 and u_bank1,         N            118.53, 162.054;        -118.53, -162.054;
sram[1] and sram[3]                       0.576, 95.808           -0.576, -95.808
===========================  ===========  ======================  ======================

The shapes of the four N macros and of bank 0's two mirrored macros fell
outside the die, so no window had them. Those of bank 1's two mirrored
macros fell on their own pin edge, 1.152 um (four pin pitches) below the real
pins. The wide macros are placed the same way (N at x = 102.02 um, FN with its
edge at x = 168.52 um), so only u_bank1.sram[1]'s shapes reach the die there,
1.152 um (eight pitches) low. Taking instance.child_inst().dcplx_trans instead
places every shape where the macro is.

The rules and the LEF shapes
----------------------------

The deck checks M4.W.5, a horizontal width of at least 44 nm between the
vertical edges of one M4 shape, and M4.S.2, a horizontal space of at least
40 nm between vertical edges of M4. Both LEFs draw each signal pin as a 24 nm
square at x = 0 to 0.024 um of the pin edge, and the supply stripes 0.096 um
high from x = 0.048 um, VSS every 0.768 um from y = 0 and VDD between them.
A pin square alone is 24 nm wide, and a pin whose height overlaps a stripe's
lies 24 nm from it. The deck was run on each macro's LEF shapes alone, with
the following markers.

==================  ======  ====================  ==========  ==========  ==========
Macro               Pins    Pin pitch             M4.W.5      M4.S.2      M4.S.3
==================  ======  ====================  ==========  ==========  ==========
fakeram_256x128     267     0.288 um              every pin   67 pins     stock
fakeram7_256x256    523     0.144 um              every pin   131 pins    stock
==================  ======  ====================  ==========  ==========  ==========

So the LEF shapes by themselves break both rules, at either pitch. The
denser pitch adds pins but no rule, since the pins stay 0.120 um apart
vertically against the 24 nm of M4.S.1.

Window (15, 0)
--------------

The window was cut as the stand-in cuts it, 3 um wider, from release 1.0.1's
and revision B's GDS, with the LEF shapes drawn by the stand-in's placement,
by each instance's own placement, and not at all. The deck gave the following
markers of the two rules in the window and its 0.6 um halo.

===========================================  ==========  ==========
Clip of window (15, 0)                       M4.S.2      M4.W.5
===========================================  ==========  ==========
Release 1.0.1, the stand-in's placement      20          8
Release 1.0.1, each instance's placement     18          0
Release 1.0.1, no LEF shapes                 0           0
Revision B, the stand-in's placement         20          8
Revision B, each instance's placement        18          0
Revision B, sign-off's window95.gds of       18          0
seed 5, through the same deck
===========================================  ==========  ==========

Every M4.S.2 marker pairs the east end of a supply stripe at x = 151.922 um
with the inner edge of a pin square at x = 151.946 um, every 1.152 um in y
(0.624 to 9.864 um). The routed wire to such a pin ends on that same edge,
from x = 151.946 um east, and covers the square exactly, so the space lies
between two LEF shapes of the macro. The M4.W.5 markers sit on four pin
squares at y = -0.528 to 0.360 um that the stand-in drew below the lowest
routed pins, where no wire covers them. The routed metal alone gives no M4
marker in the window.

Sign-off's draw of seed 5 reached window (15, 0) of revision B. Its window
file holds the SRAM's stripe and pin squares at their placed positions
(sign-off notes that fakeram_256x128 is taken as its LEF pins), and the drc
check passed with no M4.S.2 or M4.W.5 marker, while the same file gives 18
M4.S.2 markers in the stand-in's deck run. The markers therefore come from
the stand-in's drawing, the M4.W.5 markers from its placement alone and the
M4.S.2 markers from the spacing of the abstract's own pins and stripes, which
sign-off does not count. They do not mark the routed layout.

Draws of revision B
===================

Each seed ran with the command line of make drc-draws REV=b, at 3 threads
(seed 5 at 4)::

    signoff run signoff/txe_top_revb.toml --only drc --seed 6 -j 3 --out build/drc_draws_revb/txe_top_revb_seed6

Sign-off writes the 107 window files of a draw within about 90 s and then
runs the deck on them. Once they were written, scripts/drc_windows.py placed
them on the die's grid. A draw that held none of the open pin-edge windows
was stopped there and is not counted as drawn. The sign-off run's draw and
seeds 2 to 4 were listed this way, and their union was the 215 windows of
run 132. The seeds are given in the following table.

=========  ===================================  ==========  ========  ==============
Seed       Pin-edge windows drawn               New         Verdict   Time
=========  ===================================  ==========  ========  ==============
run, 2-4   none                                 215         listed    78 to 103 s
5          (15, 0)                              19          PASS      987 s at -j 4
6          (15, 0), (15, 5)                     17          PASS      1,344 s
7, 8, 9    none                                 (13, 14,    stopped   93 to 99 s
                                                11)
10         (15, 4)                              17          PASS      1,554 s
=========  ===================================  ==========  ========  ==============

Each full draw counted no violation and between 84,728 and 88,547 stock
markers in 14 rules::

    PASS  drc          3 of 3 items passed, 1554 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
            note: 84728 markers lie in 14 rules that stock blocks break too, and are not judged

The draws now reach 268 of the 532 windows, all without a marker, and three
of the four pin-edge windows. The other 264 keep the stand-in's verdicts of
run 132. Window (15, 2) was not drawn.

Wide-memory derivative
======================

The derivative's sign-off run (signoff run signoff/txe_top_wide.toml -j 6
--record, build/signoff/txe_top_wide) read the GDS above and passed, its drc
draw of 107 windows included::

    PASS  drc          3 of 3 items passed, 1622 s
    SIGNOFF PASS txe_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, record

It took fakeram7_256x256 as its LEF pins and counted 90,635 markers in the
same 14 stock rules as revision B's draws. No further draw of the derivative
was run, because the threads went to the stand-in. make drc-windows MEM=wide
DRC_SEEDS= listed the other 425 windows.

Stand-in
--------

scripts/drc_stand_in.py ran with the arguments of make drc-stand-in MEM=wide
but without the wide pass, in four processes of one job each over parts of
the window list, windows outside the tiles first. The parts were stopped and
started again with --reuse to make room for the latch-up runs, and a last
--reuse run over every finished window joined their reports. The latch-up
script then judged the windows whose only marker beyond the stock rules was
ACTIVE.LUP.1 (make drc-latchup MEM=wide, in two to four processes over parts
of the list).

The stand-in reached 397 of the 425 windows, every one of the 333 outside
the tiles and 64 of the 92 inside them, before it was stopped for time::

    FAIL window 17 0: ACTIVE.LUP.1 2, M4.AUX.3 2, M4.S.2 38, M4.W.5 16
    FAIL window 17 1: ACTIVE.LUP.1 2, M4.S.2 36
    ...
    397 windows checked by the deck, 73 with markers beyond the stock rules, 232102 stock markers
    DRC STAND-IN FAIL

The windows reached are given by their verdict in the following table.

==========================================  ========  ===================================
Markers beyond the stock rules              Windows   Judged
==========================================  ========  ===================================
none                                        324       clean
ACTIVE.LUP.1 alone, outside the tiles       44        no marker in the latch-up script
ACTIVE.LUP.1 alone, inside the tiles        24        not judged again
M4.S.2 with ACTIVE.LUP.1, and M4.AUX.3 and  5         on W1's pin edge, (17, 0), (17, 1),
M4.W.5 in (17, 0)                                     (17, 2), (17, 3) and (17, 7), below
==========================================  ========  ===================================

The latch-up script judged 50 windows on a clip 31 um wider, those of the
stand-in outside the tiles and every open pin-edge window, and found no
marker::

    window 10 11: 49949 devices within 31 um, 0 latch-up markers in the window
    window 17 7: 52303 devices within 31 um, 0 latch-up markers in the window
    8 windows judged for latch-up on a clip 31 um wider, 0 with markers or nothing read
    LATCH-UP PASS

Pin edges
---------

The wide macros' pin edges run through columns 10 (W0, x = 102.02 um) and 17
(W1, x = 168.52 um), 38 windows from row 0 to row 18. The sign-off run drew
18 of them and passed. The stand-in draws no LEF shape on the other 20 but
in rows 0 to 8 of column 17, and there 1.152 um low, so they were cut again
as the stand-in cuts them, with each SRAM's LEF shapes at its own placement,
and the deck ran on them. Each marker beyond the stock rules was then taken
as the abstract's own when it lay wholly on the edges of LEF shapes. The
result is given in the following table.

=========================  ========  ===============================  ==========================
Markers beyond the stock   Windows   Place                            Judged
rules
=========================  ========  ===============================  ==========================
M4.S.2, 14 to 38 a window  20 of 20  x = 102.044 to 102.068 um and    pin square to the macro's
                                     168.472 to 168.496 um            own stripe, 24 nm
ACTIVE.LUP.1, 2 a window   20 of 20  pin channels, x = 92.3 to        no marker in the latch-up
                                     100.9 um and 169.7 to 178.5      script on a 31 um wider
                                     um                               clip
M4.W.5, M4.AUX.3, others   none
=========================  ========  ===============================  ==========================

No pin square stands alone, since each of the 2,092 SRAM pins has its net,
and no routed wire breaks an M4 rule against the macros' shapes. The stand-in
as it is gave (17, 0) M4.AUX.3 and M4.W.5 markers besides, from the pins that
it drew 1.152 um low, and no SRAM marker in column 10.

Final layout of the derivative
==============================

The layout above is that of commit 3450e2c. The final layout of commit
ccb836f adds 23 hold buffers on the instruction port's inputs in its ECO
stage (runs/133). Its sign-off runs (the recording run and the clean
checkout's run of runs/134) drew 107 windows each without a marker.
eco/eco1_credit_clamp/eco_windows.py on the two final DEFs gives the
windows that the change touched. It counts every cell whose name is new, and
the ECO stage's hold repairs were made again under new names, so it counts
72 cells for the 23 buffers::

    72 cells added, 53 nets rerouted, 15 of 532 windows touched
    9 of them were not drawn by sign-off's DRC

The nine are those that the recording run's draw did not reach. The stand-in
ran on those nine on the final GDS, with the arguments of make
drc-stand-in MEM=wide (scripts/drc_stand_in.py, five jobs), and found them
clean, the latch-up rule in (21, 1) cleared by the latch-up script::

    window 21 1: ACTIVE.LUP.1 judged again by the latch-up script on a clip 31 um wider, 45558 devices, 0 markers of it
    9 windows checked by the deck, 0 with markers beyond the stock rules, 6295 stock markers
    DRC STAND-IN PASS

The other 523 windows are unchanged from the layout above, so its results
stand for them.

Not run or open
===============

* Window (15, 2) of revision B was not drawn by seeds 5 to 10. Cut as the
  stand-in cuts it, it gives 18 M4.S.2 markers with either placement and no
  M4.W.5 marker, every one between a pin square and its supply stripe, as in
  (15, 0).
* Seeds 7 to 9 of revision B were stopped once their windows were listed, so
  their windows are not counted as drawn. Seeds 5, 6 and 10 ran at 3 and 4
  threads beside other runs.
* No further draw of the derivative was run, so 425 of its windows rest on
  the stand-in alone. 28 windows inside the tiles were not reached, and the
  latch-up rule was not judged again in 24 others inside the tiles. The tile
  is revision B's, which sign-off of txe_tile_revb checks whole, so what
  these leave unchecked is the top's own metal over the tiles.
* The stand-in still draws the SRAMs' LEF shapes by the inverse placement, so
  it gives false M4.W.5 and M4.AUX.3 markers on bank 1's mirrored pin edge and
  draws nothing on the other pin edges. With each instance's own placement it
  would give M4.S.2 on every pin-edge window, from the LEF alone, which
  sign-off's drc does not count. The script was not changed in this run.
* The pin-edge windows of the derivative and windows (15, 0) and (15, 2) of
  revision B were cut with the stand-in's own functions and each instance's
  own placement by a script outside the repository, which also sorted each
  marker by whether it lay wholly on LEF shape edges. That script counted an M4
  box 36 nm wide, added to the clip of release 1.0.1's window (15, 0), as
  design metal (M4.W.5).
* make drc-windows MEM=wide fails, as it must, on the sign-off run's draw
  alone (FAIL 425 of 532 windows not drawn).
