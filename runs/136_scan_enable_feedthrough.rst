=====================================================
136 Scan enable feedthrough timed in the shift mode
=====================================================

Until commit 769f4ae both modes' constraints of every top held scan_en
constant at its port (0 in func, 1 in shift), so the feedthrough from
scan_en to scan_en_out was timed in no mode, the shift models had no arc for
it, and neither the model comparison nor flat timing covered it. This run
records how the shift constraints came to time it, what that did to the
layout stages, and the sign-off of every released top afterwards.

All runs used three to six threads on this machine, several side by side.
Three clean clones were used, each with build/ linked to a folder of its
own: a reference clone at 769f4ae (the commit before the change), a first
clone at 480dcd0 and a second at 9355347. The second was pulled forward
while its checks ran, to the code of c5baea5; the commits between add tests
and make targets alone (test-scan-enable's copy check, release-drc and its
test).

1 The constraints
=================

constraints/scan_enable.tcl walks back from scan_en_out through the buffers
that drive it (or through the element's own Liberty cell, for the model
comparison's wrapper) to scan_en, and returns every load of the nets on that
walk that is off it. The shift constraints hold those loads at 1 in place of
the port and give scan_en and scan_en_out 4 ns of input and output delay
against clk, which leaves the feedthrough 2 ns of the 10 ns cycle. In release
1.0.1 the walk passes 16 buffers, rebuffer1 at the west pin to _25777_ at the
east pin.

On release 1.0.1's routed database, timed as sign-off times it, the old and
new shift constraints gave the same setup and hold slack everywhere (+730.4
and +17.2 ps at SS, a mean clock arrival of 308.2 ps on clk in both), and the
new ones added the feedthrough: 973 ps at SS with 950.8 ps of setup and
731.9 ps of hold slack, and 1434.0 and 394.5 ps of slack at FF.

make test-scan-enable runs the walk on the small netlists of
tests/cases/scan_enable: it finds the three loads of buffers.v, leaves the
feedthrough timed (43.3 ps) and no flop's scan enable timed, and stops with
its error on an inverter in the feedthrough and on a feedthrough from
another input.

2 The layout stages
===================

The first build with the new shift constraints changed the layout from the
clock tree on: the repairs after the tree resized 1,847 cells in their first
pass against 1,848, and 6_cts.def held 24,972 components against 24,944.
Three trials of the tree stage alone on release 1.0.1's placed database,
with six threads, each reading a different copy of the shift constraints:

=========================================================  ===============================
Shift constraints read by the stage                        6_cts.def against the release's
=========================================================  ===============================
the released ones                                          identical
the released ones with the feedthrough's four port delays  different
the released ones with the loads held in place of the      different
port
=========================================================  ===============================

A build that read the new constraints with the port held at 1 as well
differed too, and its ECO stage stopped: "every buffer puts
clknet_leaf_90_clk more than 28 ps after the mean". So the layout stages now
read a copy of the shift constraints that holds scan_en at the port and
leaves out the feedthrough's port delays (layout_shift_constraints in
flow/txe_top/setup.tcl), which equals the released text but for one line
that sources the walk's procedure. With it, 1_synth.v, 5_place.def, 6_cts.def,
7_route.def, 8_eco.def, 9_final.def and 9_final.v of release 1.0.1 came out
byte-identical to the release's. make test-scan-enable also checks that copy
of both tops' constraints, and sees it stop on constraints without the loads'
line.

3 First sign-off round, commit 480dcd0
======================================

make release-views rebuilt every release, and make release-compare held it
against the reference clone: every tile identical (15 of 15 files), and each
top different only in its three shift Liberty models, the hand-off shift
constraints, and the views' copies of the two modes' constraints, the
functional one for its comment (12 of 18 files the same, 11 of 17 for the
ECO tops; the derivative 12 of 18). Sign-off then gave::

    SIGNOFF PASS txe_top: 30 passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    SIGNOFF FAIL txe_top_1ghz (not signed off): 29 passed; failed: electrical

scan_en now switches in the shift mode, and in release 1.1's layout the
port's net held tile 0's scan_en pin beside the tree's first buffer, which
the constraints had made exempt while the port was held. The derivative's
port net held a flop's SE pin in the same way. Release 1.0.1's held one
buffer and revision B's two. The round's sign-off of the metal-only clamp
failed size, equiv and gatesim only because the run had not synthesized the
ECO's patched RTL first (there is no file build/txe_top_revb_eco2/1_synth.v);
the round was stopped there.

4 The port buffer
=================

The top's ECO stage (flow/txe_top/eco.tcl, commit 9355347) now finds the
loads of the scan_en port's net that are not buffers and puts one BUFx4
beside the pin in front of them, within the stage's incremental placement
and routing; the tree's buffers, kept from the clock tree on, stay on the
port. Where there is no such load the stage runs as before. Its logs::

    txe_top       scan_en port net: 1 loads, 0 not buffers ()
    txe_top_revb  scan_en port net: 2 loads, 0 not buffers ()
    txe_top_1ghz  scan_en port net: 2 loads, 1 not buffers (u_tile0)
                  scan_en port buffer at 2.24 94.032 drives 1 loads
    txe_top_wide  scan_en port net: 2 loads, 1 not buffers ({u_row.collect\[0\].slice_q\[2\]$_DFF_P_})
                  scan_en port buffer at 2.24 94.032 drives 1 loads

The 1.0 GHz top's ECO stage added 44 cells against 43, and the derivative's
79 against 78, with no router violation and the same setup and hold at the
stage's end (+17.5 and +5.1 ps; +7.0 and +5.1 ps).

5 Second sign-off round, commit 9355347
=======================================

make release-views and make handoff MEM=wide rebuilt every release, and each
hand-off check passed. Against the reference clone:

=========================  =======================================================
Level                      Files against the reference clone
=========================  =======================================================
every tile                 15 of 15 identical
txe_top, txe_top_eco1,     the same as in the first round: only the shift models,
txe_top_revb,              the shift constraints of the hand-off and the views'
txe_top_revb_eco2          constraint copies differ
txe_top_1ghz,              3 of 18 (2 of 17) the same: 1_synth.v, the LEF and the
txe_top_1ghz_eco1,         hand-off's functional constraints (the ECO top has no
txe_top_wide               1_synth.v in its views' build); netlist, DEF, GDS,
                           SPEF and every Liberty model differ
=========================  =======================================================

Sign-off (signoff run, one level at a time or up to four side by side,
three threads each) at 9355347; each ECO top's patched RTL was synthesized
first (make synth-top with its variables)::

    SIGNOFF PASS txe_tile: 28 passed
    SIGNOFF PASS txe_tile_1ghz: 28 passed
    SIGNOFF PASS txe_tile_revb: 28 passed
    SIGNOFF PASS txe_top: 30 passed
    SIGNOFF PASS txe_top_1ghz: 30 passed
    SIGNOFF PASS txe_top_revb: 30 passed
    SIGNOFF PASS txe_top_wide: 31 passed
    SIGNOFF PASS txe_top_eco1: 31 passed
    SIGNOFF PASS txe_top_1ghz_eco1: 31 passed
    SIGNOFF PASS txe_top_revb_eco2: 31 passed

Every top's record check passed against runs/signoff.csv. The figures that
moved, now taken into that file: timed endpoints 31,104 to 31,105 (31,024 to
31,025 for the derivative), and for the three tops with the buffer cell area
+0.10 to +0.11 um2, wire +11 to +17 um and power +0.0001 mW; the derivative's
setup slack read 11.806 ps against 11.809.

The feedthrough on sign-off's paths (BUFx4 driver, 5 fF, 5% derates), from
each run's timing/shift/CORNER/sta.tsv, the latest delay being 1,968 ps less
the setup slack and the earliest the hold slack plus 8 ps, in ps:

=================  =======  =======  =======  =======  =======  =========  =========
Top                SS       TT       FF       SS       FF       Setup      Hold
                   latest   latest   latest   early    early    slack, SS  slack, FF
=================  =======  =======  =======  =======  =======  =========  =========
txe_top            952.9    655.5    499.5    765.8    419.2    +1,015.1   +411.2
txe_top_1ghz       920.2    641.8    501.3    744.6    417.5    +1,047.8   +409.5
txe_top_eco1       952.9    655.5    499.5    765.8    419.2    +1,015.1   +411.2
txe_top_1ghz_eco1  920.2    641.8    501.3    744.6    417.5    +1,047.8   +409.5
txe_top_revb       1,036.9  721.3    553.0    854.6    465.9    +931.1     +457.9
txe_top_revb_eco2  1,036.9  721.3    553.0    854.7    465.9    +931.1     +457.9
txe_top_wide       691.9    482.5    378.3    558.7    313.5    +1,276.1   +305.5
=================  =======  =======  =======  =======  =======  =========  =========

Own checks at every top, with the shift models of the top only in the
comparison (make flat-timing abutment-timing compare-models
MODEL_MODES=shift MODEL_LEVELS=txe_top):

=================  ===================  ==============  ================================
Top                Flat timing, shift   Abutment,       Feedthrough arc, model less
                   setup SS, hold FF    shift           flat, worst of SS, TT, FF
=================  ===================  ==============  ================================
txe_top            +725.6, +4.1 PASS    PASS            -1.27 ps (SS, late), PASS
txe_top_1ghz       +798.7, +4.2 PASS    PASS            -1.00 ps (SS, late), PASS
txe_top_eco1       +725.6, +4.1 PASS    PASS            -1.26 ps (SS, late), PASS
txe_top_1ghz_eco1  +798.7, +4.2 PASS    PASS            -1.00 ps (SS, late), PASS
txe_top_revb       +757.4, +4.5 PASS    PASS            +1.97 ps (FF, late), PASS
txe_top_revb_eco2  +763.7, +4.5 PASS    PASS            +1.97 ps (FF, late), PASS
txe_top_wide       +689.7, +2.0 PASS    PASS            +0.70 ps (SS, late), PASS
=================  ===================  ==============  ================================

Each comparison passed whole (25,200 paths and 84 clock figures a corner,
within 10 ps), with its other arcs as in the releases' runs. Flat timing
reads the tiles as netlists, so the walk's case analysis on the tiles'
scan_en pins also held inside them: the comparison found no path only in
flat timing.

On the three tops with the buffer every own check ran again, on the same
clone::

    make own-checks GRADE=1ghz
    SUMMARY passed: scan-chains xprop flat-timing ir-total abutment-timing compare-models utilization
        slvt-share edge-pins lef-pins bench-long; open: none; failed: none
    make own-checks MEM=wide
    SUMMARY passed: scan-chains xprop flat-timing ir-total abutment-timing compare-models utilization
        slvt-share edge-pins lef-pins bench-long spare-figures memory-test; open: none; failed: none
    make eco-own-checks GRADE=1ghz ECO=eco1
    SUMMARY passed: scan-chains xprop flat-timing ir-total abutment-timing compare-models utilization
        slvt-share edge-pins lef-pins bench-long eco-base-points eco-case-runs eco-drc; open: none; failed: none

Their model comparisons in both modes at both levels stayed within 3.38 ps
(the 1.0 GHz top's input setup) and 2.32 ps (the derivative's). eco-drc of
the 1.0 GHz ECO top: 15 cells added against its new base, 16 windows
touched, 7 not drawn, all clean. On the other four tops the layouts are
byte-identical to the reference's, so the checks that do not read the shift
constraints were not run again.

signoff run --release (the release bars, nothing open) then ran at every top
on the same clone, at the code of c5baea5 with the documents of 82ad957::

    SIGNOFF PASS txe_top: 30 passed
    SIGNOFF PASS txe_top_1ghz: 30 passed
    SIGNOFF PASS txe_top_revb: 30 passed
    SIGNOFF PASS txe_top_wide: 31 passed
    SIGNOFF PASS txe_top_eco1: 31 passed
    SIGNOFF PASS txe_top_1ghz_eco1: 31 passed
    SIGNOFF PASS txe_top_revb_eco2: 31 passed

make test-own-checks passed there too (every own check failed on its bad
input), and .ci/run on a clean clone of 82ad957 with an empty HOME passed its
15 steps in 210 s.

6 DRC of the changed windows
============================

make release-drc RELEASE_REFERENCE=<reference clone>/build lists the windows
that hold a cell added or a net routed otherwise than in the reference and
that sign-off's draw did not reach, and runs the kit's deck on them::

    GRADE=1ghz  10 cells added, 46 nets rerouted, 35 of 532 windows touched
                10 windows checked by the deck, 0 with markers beyond the stock rules
                DRC STAND-IN PASS
    MEM=wide    16 cells added, 83 nets rerouted, 41 of 532 windows touched
                11 windows checked by the deck, 0 with markers beyond the stock rules
                DRC STAND-IN PASS

The 1.0 GHz ECO top, against its own reference::

    GRADE=1ghz ECO=eco1  10 cells added, 46 nets rerouted, 35 of 532 windows touched
                         10 windows checked by the deck, 0 with markers beyond the stock rules
                         DRC STAND-IN PASS

The ECO stage's other repairs took new names and places after the buffer,
so more cells and nets count as changed than the one buffer. The latch-up
rule was judged again on a 31 um wider clip wherever it was the only marker
beyond the stock rules, with no marker.

7 Open
======

- The paths from scan_en to the scan flops' and clock gates' enables inside
  the element stay held constant in both modes, as before, so the time the
  enable needs to settle at every flop before a capture is not timed; only
  the feedthrough is.
- The layout stages do not see the feedthrough. It met its bound with over
  900 ps to spare on every top, and sign-off times it; a later layout change
  that broke it would fail sign-off, not the flow.
