========================================
124 Release 1.1 from a clean checkout
========================================

Release 1.1 is commit e6ab956, tagged v1.1. It adds the 1.0 GHz grade
(txe_tile_1ghz, txe_top_1ghz) to release 1.0.1, whose RTL, floorplan and
layout scripts it shares (runs/122, runs/123). The commit was cloned afresh
beside the project's own folder, so that the lock check compared the limits
with the locked ones, and built there with an empty home folder:

* ``make signoff GRADE=1ghz THREADS=6``, the grade's levels rebuilt from a
  clean checkout to GDS, sign-off on each and every own check, lef-pins among
  them,
* ``signoff run signoff/NAME.toml --release -j 6`` for both grade levels, each
  with its own output folder,
* ``make handoff GRADE=1ghz``, which ends with the hand-off check, then ``make
  test-own-checks``, ``make test-check-handoff`` and ``make reset-paths`` of
  the grade,
* in the same checkout and at the same time, ``make signoff THREADS=4`` and
  ``make handoff`` of release 1.0.1, whose views were then compared with run
  121's.

The machine also ran the grade's DRC draws (runs/125) throughout, so the
times below are longer than on an idle machine.

The grade
=========

make signoff GRADE=1ghz took 111 minutes, 61 of them in the model
comparison. Its summary, as make printed it::

    PASS rebuild-tile (30 s)
    PASS rebuild-top (317 s)
    PASS signoff-txe_tile_1ghz (513 s), SIGNOFF PASS
    PASS signoff-txe_top_1ghz (2012 s), SIGNOFF PASS
    PASS scan-chains (18 s)
    PASS xprop (4 s)
    PASS flat-timing (53 s)
    PASS ir-total (3 s)
    PASS abutment-timing (16 s)
    PASS compare-models (3662 s)
    PASS utilization (2 s)
    PASS slvt-share (2 s)
    PASS edge-pins (1 s)
    PASS lef-pins (0 s)
    PASS bench-long (32 s)
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile_1ghz signoff-txe_top_1ghz scan-chains
        xprop flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins
        lef-pins bench-long; open: none; failed: none

Every routed view of the grade came out identical by SHA-256 to run 123's
working build. Sign-off's figures are those of run 123: setup +77.0 ps at SS
and hold +4.6 ps at FF in the tile, setup +22.4 ps at SS on the receive path
from rtr_rx_data[36] and hold +4.2 ps at FF on bank 1's write data at the top,
87.09 mW at TT, and the mutation check's two survivors of release 1.0.1. The
bench's twelve runs, the tile's unit bench and the gate-level runs passed at
1.000 ns, with 0.980 vectors a cycle, and every line and branch of the RTL
was covered. The scan and four-state benches ran at their own periods.

The project's checks gave the figures in the following table.

==================  ==========================================================
Check               Result
==================  ==========================================================
flat-timing         func setup +21.7 ps at SS, +99.9 at TT, +143.9 at FF; hold
                    +18.0, +8.7, +4.2 ps; shift setup +798.7 ps at SS; every
                    endpoint constrained; insertion 315.6, 232.5 and 185.6 ps,
                    skew 84.5, 64.3 and 52.6 ps at SS, TT and FF
ir-total            VDD 1.389% (tile 0.124 + top 1.265), VSS 1.340%
abutment-timing     an abutted pair tolerates the east clock 4.2 ns early to
                    5.1 ns late, on every ring and scan pair, in both modes
compare-models      all twelve models within 10 ps: data arcs within 0.48 ps
                    (tile) and 3.38 ps (top), clock arcs within 0.34 ps
utilization         58.6% tile, 52.9% top
slvt-share          1.6% tile (131 of 8,098), 2.5% top (548 of 22,361)
edge-pins           20 west and east pairs, each on M6 at one offset
lef-pins            outline and 225 shapes of 201 pins equal release 1.0.1's
bench-long          interlock_saturation passed at 1.000 ns
==================  ==========================================================

The release runs, with the release bars applied, printed::

    SIGNOFF PASS txe_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their record checks compared 36 and 42 figures with the rows that run 123
wrote, and passed. They took 7 and 24 minutes. make handoff GRADE=1ghz built
``build/handoff_1ghz`` and its check passed: the LEF's 201 pins equal the
DEF's, the SRAM's cell is empty and placed eight times, and each of the six
Liberty models has the LEF's 199 signal pins. make test-own-checks of the
grade saw every own check fail on its bad input, the new comparison of the
top's pins on an abstract with ins_data[0] moved by one track among them, and
make test-check-handoff saw the hand-off check refuse its faults. make
reset-paths gave the core reset's 1,007 paths +99.4 ps of setup at SS and
+65.8 ps of hold at FF, flat.

Release 1.0.1 on the same checkout
==================================

make signoff of release 1.0.1 ran beside the grade's on the same checkout. It
took 133 minutes on the shared machine, and every step passed::

    PASS rebuild-tile (59 s)
    PASS rebuild-top (371 s)
    PASS signoff-txe_tile (799 s), SIGNOFF PASS
    PASS signoff-txe_top (2834 s), SIGNOFF PASS
    PASS scan-chains (8 s)
    PASS xprop (4 s)
    PASS flat-timing (34 s)
    PASS ir-total (3 s)
    PASS abutment-timing (12 s)
    PASS compare-models (3798 s)
    PASS utilization (2 s)
    PASS slvt-share (2 s)
    PASS edge-pins (1 s)
    PASS lef-pins (1 s)
    PASS bench-long (31 s)

Sign-off's figures are run 121's: setup +49.8 ps and hold +4.9 ps in the
tile, +25.7 ps and +3.5 ps at the top, 81.66 mW. Every routed view of release
1.0.1 came out identical by SHA-256 to run 121's, 27 files in all: both
levels' final DEF and netlist, both LEFs, the twelve Liberty models of both
modes, the six SPEF files, the top's two hand-off SDC files and its
insertion-delay report. Both GDS files are identical to run 121's once the
dates in their header records are set aside (scripts/gds_digest.py). The
constraint files now read the period through ``constraints/grade.tcl`` and
the layout scripts call use_cells and repair_setup, and neither changed a
view of release 1.0.1.

Not checked
===========

The SRAM has a typical view only, so the top's timing, power and IR drop are
estimates. The grade's top was drawn by sign-off's DRC on its default 107
windows in each run here, and runs/125 gives the further draws.
