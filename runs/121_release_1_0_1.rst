========================================
121 Release 1.0.1 from a clean checkout
========================================

Release 1.0.1 is commit 3c0fa10, tagged v1.0.1. It adds to release 1.0 the
shift-mode Liberty models and the comparison of every model's clock arcs
(runs/119), the DRC coverage of the top (runs/118) and the bench's new tests
(runs/120), on an unchanged layout. The commit was cloned afresh beside the
project's own folder, so that the lock check compared the limits with the
locked ones, and built there with an empty home folder:

* ``make signoff THREADS=8``, whose own checks now include the comparison of
  both modes' models and ``make bench-long``,
* ``make handoff THREADS=8``, which ends with the hand-off check,
* ``make test-check-handoff``, ``make test-own-checks``, ``make
  test-drc-checks``, ``make mutant-bench`` and ``make reset-paths``,
* ``signoff run signoff/NAME.toml --release -j 6`` for both levels, each with
  its own output folder, started once the top's sign-off had ended.

A first clean checkout, of commit a2b0af3, failed only the top's record check:
the reset_load test prints two figures that runs/signoff.csv did not list.
``signoff run signoff/txe_top.toml --only bench --record`` wrote them, and
3c0fa10 commits the file. The tile's release run of that first checkout
passed.

Result
======

make signoff took 74 minutes on 15 cores, 46 of them in the model comparison,
which now times twelve models instead of six and their clock arcs. Its
summary, as make printed it::

    PASS rebuild-tile (27 s)
    PASS rebuild-top (204 s)
    PASS signoff-txe_tile (306 s), SIGNOFF PASS
    PASS signoff-txe_top (1018 s), SIGNOFF PASS
    PASS scan-chains (8 s)
    PASS xprop (3 s)
    PASS flat-timing (23 s)
    PASS ir-total (1 s)
    PASS abutment-timing (7 s)
    PASS compare-models (2784 s)
    PASS utilization (2 s)
    PASS slvt-share (1 s)
    PASS edge-pins (1 s)
    PASS bench-long (25 s)
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop
        flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins
        bench-long; open: none; failed: none

Sign-off's figures are those of release 1.0: setup +49.8 ps at SS and hold
+4.9 ps at FF in the tile, setup +25.7 ps at SS and hold +3.5 ps at FF at the
top, 81.66 mW, and the mutation check's 28 of 30 (20 of 20 in control logic).
Flat timing gave +29.3 ps of setup at SS and +4.1 ps of hold at FF, 333.3 ps
of insertion delay and 81.7 ps of skew at SS, and the summed drop 1.33% of
VDD. The bench's twelve runs and the gate-level runs passed with the new
tests, and every line and branch of the RTL was covered.

The release runs, with the release bars applied::

    SIGNOFF PASS txe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

They took 6.6 minutes (tile) and 23.9 minutes (top), beside make signoff.

Views
=====

The views of this checkout were compared with those of run 117 by SHA-256.
The GDS files carry the date of writing in their header records, so they were
compared by scripts/gds_digest.py, which sets those dates aside. The results
are given in the following table.

=============================================  =======================================
Views                                          Against run 117
=============================================  =======================================
final DEF, database and netlist of both        identical
levels
LEF of both levels                             identical
SPEF of both levels at SS, TT and FF           identical
tile's Liberty models                          identical
GDS of both levels                             identical but for the header dates
hand-off SDC files and insertion-delay report  identical
top's Liberty models                           differ in the minimum period of clk
                                               only, two values a file (runs/119)
=============================================  =======================================

The top's functional models give clk 1,022.50, 725.89 and 568.30 ps at SS,
TT and FF, where release 1.0 gave 998.18, 705.33 and 546.65 ps.

Model comparison
================

make compare-models compared all twelve models with flat extracted timing and
printed, in ps, model less flat::

    mode   level     corner result   setup    hold  output_late  output_early
    func   txe_tile  ss     PASS     -0.35   +0.01        -0.47         -0.35
    func   txe_tile  tt     PASS     -0.32   -0.01        -0.28         -0.21
    func   txe_tile  ff     PASS     -0.31   +0.01        -0.26         -0.21
    func   txe_top   ss     PASS     +2.17   -0.69        -1.11         -0.55
    func   txe_top   tt     PASS     +2.19   -0.42        -0.87         -0.53
    func   txe_top   ff     PASS     +2.22   -0.32        -0.60         -0.45
    shift  txe_tile  ss     PASS     -0.35   +0.01        -0.47         -0.35
    shift  txe_tile  tt     PASS     -0.32   -0.01        -0.28         -0.21
    shift  txe_tile  ff     PASS     -0.31   +0.01        -0.26         -0.21
    shift  txe_top   ss     PASS     +2.17   -0.69        -1.11         -0.55
    shift  txe_top   tt     PASS     +2.19   -0.42        -0.87         -0.53
    shift  txe_top   ff     PASS     +2.22   -0.32        -0.60         -0.45

    mode   level     corner result  tree_min  tree_max  pulse_width  min_period  pulse_width_crpr
    func   txe_tile  ss     PASS       +0.01     +0.00        -0.00       +0.31            +17.89
    func   txe_tile  tt     PASS       -0.01     -0.00        -0.00       +0.26            +12.69
    func   txe_tile  ff     PASS       -0.00     +0.00        +0.01       +0.02             +6.13
    func   txe_top   ss     PASS       -0.01     -0.00        +0.42       +1.90            +30.19
    func   txe_top   tt     PASS       -0.00     -0.00        -0.01       +1.11            +21.08
    func   txe_top   ff     PASS       +0.00     +0.00        +0.01       +0.86            +12.73
    shift  txe_tile  ss     PASS       +0.01     +0.00        -0.00       +0.31            +17.89
    shift  txe_tile  tt     PASS       -0.01     -0.00        +0.01       +0.26            +12.69
    shift  txe_tile  ff     PASS       -0.00     +0.00        +0.01       +0.02             +6.13
    shift  txe_top   ss     PASS       -0.01     +0.00        +0.42       +1.90            +30.19
    shift  txe_top   tt     PASS       -0.00     -0.01        -0.01       +1.11            +21.15
    shift  txe_top   ff     PASS       +0.00     -0.00        -0.01       +0.86            +12.73
    MODELS AGAINST FLAT PASS

The worst minimum period at the top is now that of ring_clk; clk's agrees
within 0.30 ps at SS, 0.26 ps at TT and 0.02 ps at FF. The last column may
only be positive beyond -10 ps: the models ask for more pulse width than flat
timing checks with the credit for reconvergence pessimism.

DRC
===

The release's sign-off run and its release run drew the same 107 windows of
the top as run 117, with no marker, and make drc-windows found their content
equal to run 117's window for window. Both checked the tile whole. With the draws of runs/118, which ran on the same GDS content, 417 of
the top's 532 windows have been checked by sign-off's drc, and the other 115
only by the kit's deck in make drc-stand-in, which stand open in
signoff/pending.

Hand-off and checks on bad inputs
=================================

make handoff built every view from the clean checkout, the three shift models
of the top among them, and its check passed::

    PASS 201 pins of the LEF equal the DEF's, shape for shape
    PASS fakeram_256x128 is an empty cell, placed 8 times
    PASS txe_top_ss.lib: cell txe_top, its 199 pins equal the LEF's signal pins
    PASS txe_top_shift_ff.lib: cell txe_top, its 199 pins equal the LEF's signal pins
    HANDOFF CHECK PASS

(and the same line for the other four Liberty files). The checks on bad
inputs all passed: make test-check-handoff (7 s), make test-own-checks
(128 s, the shifted functional and shift models among them), make
test-drc-checks (144 s) and make mutant-bench (210 s), in which every planted
fault failed its test as listed in runs/120 and the turn's reset value passed
every run. make reset-paths gave the figures of runs/120 again.

Not run
=======

The DRC draws of runs/118 ran on the GDS of release 1.0, which this release
rebuilds with the same content, and were not repeated here; the 115 windows
that no draw reached stay open in signoff/pending. make mutant-proofs was not
run on this checkout; its proof files are those of release 1.0. The SRAM
figures rest on its typical-only view and are estimates.
