=====================================================
119 Timing models of the shift mode, clock arcs
=====================================================

Release 1.0 handed off Liberty models of the functional mode only, and its
datasheet said that their clock tree path, minimum pulse width and minimum
period arcs had not been compared with flat timing. This run wrote models of
the scan shift mode for both levels at SS, TT and FF, and compared every arc
of all twelve models, clock arcs included, with flat extracted timing. It ran
on the build tree of release 1.0.

Views
=====

views.tcl of each level takes the mode. A shift view reads the shift
constraints without their set_driving_cell lines and the SPEF that the
functional view of its corner wrote, so both modes share one extraction, and
the top's shift view links the tile's shift views. make views-tile and make
views-top built the six new files in 14 s and 45 s. The functional views were
checked byte for byte against release 1.0 after every change of the scripts:
the tile's three and both LEFs stayed identical, and the top's three changed
as described below.

Comparison
==========

The clock arcs were first read in the written files and each was reproduced
from flat timing. The clock tree paths equal the flat earliest and latest
arrival at the register and SRAM clock pins with the derates off. The minimum
pulse width equals the flat requirement referred to the clock port with the
derates and without the credit for clock reconvergence pessimism. It is judged
both against flat timing without that credit (within 10 ps either way) and
with it, as flat timing checks it (the model may ask for more, never for
10 ps less). The minimum period is compared with the shortest period of all
register paths in flat timing, ports left out.

make compare-models (both modes, both levels, three corners, 3 threads, 72
minutes while other runs shared the machine) printed, in ps, model less flat::

    mode   level     corner result   tree_min  tree_max  pulse_width  min_period  pulse_width_crpr
    func   txe_tile  ss     PASS        +0.01     +0.00        -0.00       +0.31            +17.89
    func   txe_top   ss     FAIL        -0.01     -0.00        +0.42      -24.02            +30.19
    func   txe_top   tt     FAIL        -0.00     -0.00        -0.01      -20.30            +21.08
    func   txe_top   ff     FAIL        +0.00     +0.00        +0.01      -21.63            +12.73
    shift  txe_top   ss     FAIL        -0.01     +0.00        +0.42      -24.02            +30.19
    MODELS AGAINST FLAT FAIL

Every data arc agreed as in release 1.0, within 0.47 ps at the tile and
2.22 ps at the top, in both modes, and every clock arc but one agreed too.
The top's minimum period of clk was 998.18, 705.33 and 546.65 ps at SS, TT
and FF, and flat timing gave 1,022.20, 725.63 and 568.28 ps. The flat figure
comes from the tile's own paths: the tile alone gives 1,022.19 ps at SS, and
its view 1,022.50 ps. The timing tool writes the top's minimum period from the
top's own register paths and leaves out the minimum period check on each
tile's clock pin, so the model would let the array run clk 24 ps faster than
the tiles can. The period of both modes still passes, but the model is wrong
in the unsafe direction.

Fix
===

The top's view script now reads the minimum period of clk in the tile view
that it linked and writes the larger of the two into the model. Only those two
values per file change (rise and fall)::

    txe_top_ss.lib   998.17676 -> 1022.50427
    txe_top_tt.lib   705.33105 ->  725.89215
    txe_top_ff.lib   546.64832 ->  568.29712

and the same in the three shift models. A compare-model run of the top's
functional model at SS then gave +0.30 ps for the minimum period of clk
(1,022.50 ps in the model, 1,022.20 ps flat), and every other figure as
before: MODEL COMPARISON PASS, 25,056 paths and 84 clock figures within 10 ps.
The full comparison of both modes ran in the release (runs/121).

Hand-off
========

make handoff now ships the three shift models of the top, and its check reads
all six Liberty files: each must parse, have its library name match its file,
hold one cell txe_top, and have the LEF's 199 signal pins with their
directions. make test-check-handoff saw it refuse a shift model without
scan_out[3], one cut short and one left out. make test-compare-models saw
the comparison refuse a shift model of the tile with a hold arc moved by
15 ps, the latest clock tree path 15 ps later, the low pulse 30 ps shorter
and the minimum period 15 ps longer, while setup and the earliest tree path
still passed.

Not run
=======

Sign-off of the top reads the tile's functional views in both modes, as
before. The shift models were compared only under the project's own shift
constraints, at the three kit corners.
