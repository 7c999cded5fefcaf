=====================================
117 Release 1.0 from a clean checkout
=====================================

Release 1.0 is commit e0bb3e6, tagged v1.0. It adds to the release candidate
of run 116 the both_queues test, the hand-off check and the current documents.
The commit was cloned afresh beside the project's own folder, so that the lock
check compared the limits with the locked ones, and built there with an empty
home folder:

* ``make signoff THREADS=8``,
* ``make handoff THREADS=8``, which ends with the hand-off check,
* ``make test-check-handoff`` and ``make test-own-checks``,
* ``signoff run signoff/NAME.toml --release -j 6`` for both levels, each with
  its own output folder, started once the top's sign-off had ended.

make signoff took 47 minutes on 15 cores, and the release runs 7.7 minutes
(tile) and 22.0 minutes (top), beside the model comparison. A
clean clone of the same commit passed CI (``.ci/run``) in 4.5 minutes, 6 of
6 steps.

Result
======

The summary of make signoff, as make printed it::

    PASS rebuild-tile (30 s)
    PASS rebuild-top (210 s)
    PASS signoff-txe_tile (290 s), SIGNOFF PASS
    PASS signoff-txe_top (1068 s), SIGNOFF PASS
    PASS scan-chains (9 s)
    PASS xprop (3 s)
    PASS flat-timing (28 s)
    PASS ir-total (2 s)
    PASS abutment-timing (8 s)
    PASS compare-models (1184 s)
    PASS utilization (2 s)
    PASS slvt-share (1 s)
    PASS edge-pins (1 s)
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop
        flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins;
        open: none; failed: none

The release runs, with the release bars applied::

    SIGNOFF PASS txe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       40 of 40 items passed, 0 s

The function checks of the two runs are given in the following table. The tile
runs the top's bench with the tile as dut.u_tile0, and its own unit bench.

=====================  ====================  ====================
Check                  txe_tile              txe_top
=====================  ====================  ====================
Bench                  14 of 14 items        16 of 16 items
Lines covered          102 of 102            618 of 618
Branches covered       45 of 45              234 of 234
Mutants, all           30 of 30              28 of 30
Mutants, control       20 of 20              20 of 20
=====================  ====================  ====================

The two survivors at the top are the inverted clock of the gate of entry 5 in
lane 2 of tile 5 and fetch_a stuck at 1, which no port shows
(Testbench, section 7.1). make mutant-proofs proved both at commit 7adf95f,
whose proof files are those of this commit::

    PASS fetch_a_stuck_high: proved by induction at depth 2 in 438 s
    PASS accumulator_gate_clock_inverted_spacing: proved by induction at depth 8 in 4 s
    PASS accumulator_gate_clock_inverted_tile: proved by induction at depth 12 in 893 s
    MUTANT PROOFS PASS
    PASS every mutant proof failed on its visible mutant

Every routed DEF, netlist, LEF and Liberty view is identical by SHA-256 to
those of runs 114 and 116, so the figures of those runs hold for this commit:
setup +49.8 ps at SS and hold +4.9 ps at FF in the tile, setup +25.7 ps at SS
and hold +3.5 ps at FF at the top, flat setup +29.3 ps at SS and hold +4.1 ps
at FF, insertion 333.3 ps and skew 81.7 ps at SS, drop 1.19% at the top and
1.33% summed, and 81.66 mW. The Liberty models were compared once more with
flat extracted timing, as the comparison printed it in ps::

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

make handoff built every view from the clean checkout, and its check passed::

    PASS 201 pins of the LEF equal the DEF's, shape for shape
    PASS fakeram_256x128 is an empty cell, placed 8 times
    HANDOFF CHECK PASS

make test-check-handoff saw the check refuse a LEF with one pin moved and a
GDS with a shape in the SRAM's cell, and make test-own-checks saw every own
check fail on its bad input. The functional constraints of the hand-off, read
on the final database at SS in a session of their own, gave +20.9 ps of setup
and +17.2 ps of hold, as the flow's final report of that mode and corner does
with the project's constraints.

The hand-off folder holds the GDS, the LEF, the netlist of top and tile, the
SRAM model, the Liberty models and parasitics of both levels at SS, TT and FF,
the two constraint files and the insertion-delay report.

Not run
=======

The DRC deck drew 107 of the top's 532 windows in each sign-off run. The
further draws of run 115 on the identical layout cover 183. make mutant-proofs
and make drc-draws are not part of make signoff and were not run on this
checkout. The SRAM figures rest on its typical-only view and are estimates,
and the sign-off command counts about 6.7 mW for each SRAM, its Liberty power
and the 4 mW at full rate together.
