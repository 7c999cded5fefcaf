====================================
115 Further DRC draws at both levels
====================================

Sign-off runs the flow's KLayout deck for ASAP7 on 36 windows of 10 um or on a
fifth of them, whichever is more. The tile has 28 windows, so every run checks
it whole. The top has 532, of which each run checks 107. The drc check was run
on the routed GDS of run 114 at both levels with seeds 2 and 3, each in a run
of its own with its own output folder, as make drc-draws now does::

    signoff run signoff/txe_top.toml --only drc --seed 2 -v -j 4 --out .../top_seed2
    signoff run signoff/txe_top.toml --only drc --seed 3 -v -j 4 --out .../top_seed3

The windows of each draw were then counted by their content with
scripts/drc_windows.py, the whole run's draw among them.

Result
======

The verdicts are given in the following table. A stock marker is one of a
rule that the platform's stock blocks break too, which sign-off does not
judge.

=========  ========  =======  ==========  =============  ===============
Level      Draw      Windows  Violations  Stock markers  Verdict
=========  ========  =======  ==========  =============  ===============
txe_tile   run 114   28       0           9,158          PASS
txe_tile   seed 2    28       0           9,158          PASS
txe_tile   seed 3    28       0           9,158          PASS
txe_top    run 114   107      0           85,174         PASS
txe_top    seed 2    107      0           84,049         PASS
txe_top    seed 3    107      0           84,295         PASS
=========  ========  =======  ==========  =============  ===============

The count of distinct windows, as the script printed it for the top::

    .../txe_top/drc        107 windows,  107 distinct
    .../top_seed2/drc      107 windows,  107 distinct
    .../top_seed3/drc      107 windows,  107 distinct
    all draws                            183 distinct windows

The three draws of the tile are the same 28 windows. The three draws of the
top cover 183 of its 532 windows (34%), and no marker was found in any of
them.

Not run
=======

The other 349 windows of the top have not been checked by the deck. The kit
has no sign-off deck of its own, so sign-off runs the flow's KLayout deck. The
SRAM is a black box with no layout, so only its pins and the spacing of other
metal to them are checked.
