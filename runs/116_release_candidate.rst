=====================================================
116 Release candidate from a clean checkout
=====================================================

Commit a18f842 holds the bench's new directed tests, the fixed outlines, the
hand-off's self-contained constraints and the current documents. It was cloned
afresh beside the project's own folder and built there with an empty home
folder, in four steps:

* ``make signoff THREADS=8``: both levels rebuilt to GDS, sign-off of each, and
  every own check,
* ``make handoff THREADS=8``: the hand-off folder,
* ``signoff run signoff/NAME.toml --release -j 6`` for both levels, each with
  its own output folder, started once the top's sign-off had ended,
* ``make test-own-checks``: every own check on its bad inputs.

make signoff took 48 minutes on 15 cores. The release runs took 7.7 minutes
(tile) and 21.9 minutes (top), beside the model comparison.

Result
======

The summary of make signoff, as make printed it::

    PASS rebuild-tile (32 s)
    PASS rebuild-top (217 s)
    PASS signoff-txe_tile (345 s), SIGNOFF PASS
    PASS signoff-txe_top (998 s), SIGNOFF PASS
    PASS scan-chains (9 s)
    PASS xprop (3 s)
    PASS flat-timing (30 s)
    PASS ir-total (2 s)
    PASS abutment-timing (9 s)
    PASS compare-models (1218 s)
    PASS utilization (2 s)
    PASS slvt-share (2 s)
    PASS edge-pins (1 s)
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop
        flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins;
        open: none; failed: none

The release runs, with the release bars applied::

    SIGNOFF PASS txe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  coverage     3 of 3 items passed, 408 s
    PASS  mutants      2 of 2 items passed, 1308 s
            note: survivor 10 (all): rtl/txe_clock_gate.v:12: ... clk inverted at pin CLK of
                  u_tile5.g_lane[2].u_acc.g_entry[5].u_clock_gate.u_icg
            note: survivor 29 (all): rtl/txe_seq.v:214: u_seq.fetch_a stuck at 1 in 'fetch_a & a_bank'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s

Nothing stands pending, so the release bars had nothing open to refuse. The
bench caught 28 of 30 mutants and 20 of 20 in control logic, against 27 and
20 in run 112, because the saturation test now catches bit 14 of the bank
stall counter. The two survivors are proved to change no output of the top
(Testbench, section 7.1, make mutant-proofs). Coverage was 100% of 618 lines
and 233 of 234 branches; the branch not taken is the one in which both output
queues can send in the same cycle. make test-own-checks saw every own check
fail on its bad input.

Every routed DEF, netlist, LEF and Liberty view came out identical by SHA-256
to those of run 114, so every figure of runs 114 and 115 holds for this commit.
The main ones are given in the following table.

====================================  ==============  ==============
Figure                                txe_tile        txe_top
====================================  ==============  ==============
Setup at SS, func (ps)                +49.8           +25.7
Hold at FF, func (ps)                 +4.9            +3.5
Die area (um2)                        2,408.15        48,794.6
Cells, synthesized and placed         6,738, 8,133    15,469, 22,672
Static drop, VDD                      0.14%           1.19%
Power, workload at TT (mW)            2.52            81.66
Flat setup at SS, hold at FF (ps)     \-              +29.3, +4.1
Flat insertion and skew at SS (ps)    \-              333.3, 81.7
Models against flat, worst (ps)       0.47            2.22
====================================  ==============  ==============

The Liberty models were compared once more with flat extracted timing of the
rebuilt levels. The worst difference of each arc kind, model less flat, as the
comparison printed it in ps::

    level     corner result         setup          hold   output_late  output_early
    txe_tile  ss     PASS           -0.35         +0.01         -0.47         -0.35
    txe_tile  tt     PASS           -0.32         -0.01         -0.28         -0.21
    txe_tile  ff     PASS           -0.31         +0.01         -0.26         -0.21
    txe_top   ss     PASS           +2.17         -0.69         -1.11         -0.55
    txe_top   tt     PASS           +2.19         -0.42         -0.87         -0.53
    txe_top   ff     PASS           +2.22         -0.32         -0.60         -0.45
    MODELS AGAINST FLAT PASS

Hand-off
========

make handoff now writes the constraints of each mode from the final database
with the sign-off helpers resolved, joins the tile's netlist to the top's and
copies the tile's parasitics and the project's SRAM model beside the other
views. Its folder held the GDS, the LEF, the joined netlist, the SRAM model,
the Liberty models and parasitics at SS, TT and FF, the two constraint files
and the insertion-delay report. The functional constraints of the hand-off
were read on the final database at SS in a session of their own and gave
+20.9 ps of setup and +17.2 ps of hold, the same as the flow's own final
report of that mode and corner, which reads the project's constraints.

The LEF's 201 pins were compared with the final DEF shape for shape and agree,
and the GDS holds fakeram_256x128 eight times as a cell without shapes or
children, as the integration datasheet states.

Not run
=======

The DRC deck drew 107 of the top's 532 windows in each sign-off run; the
further draws of run 115 cover 183. make mutant-proofs is not part of make
signoff and was run in the project's folder at commit 7adf95f. The SRAM
figures rest on its typical-only view and are estimates. The sign-off command
adds the 4 mW of each SRAM to its Liberty power, so power and drop count about
6.7 mW an SRAM.
