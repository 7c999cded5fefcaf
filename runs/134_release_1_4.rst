=====================================================
134 Release 1.4 from a clean checkout
=====================================================

Release 1.4 was built and signed off in a clean clone of the repository in a
sibling folder, with build/ linked to a folder of its own, so that sign-off's
lock check compared the locked files. A second clean clone, at release 1.3's
commit 692eec7, built every earlier release as the reference of the view
comparisons. The working checkout ran the recording sign-off, the release
bars and the reports of the derivative on the same layouts. All runs used
four to six threads and ran side by side with the DRC draws of runs/135.

1. The clone started at commit 391ae64 with make signoff, which rebuilt
   release 1.0.1 from nothing, signed both levels off and ran every own
   check.
2. It was pulled to commit 3450e2c, which changes the scan swap, the spare
   cover, the top's route stage and the top's constraints, all of which
   release builds read, and make release-views rebuilt every earlier
   release's views and hand-off there. make release-compare then held each
   level against the reference clone.
3. It was pulled to commit 278ac92 and ran make signoff MEM=wide, which
   rebuilt revision B's tile and the derivative's top from nothing, signed
   both off and ran every own check of the derivative. Flat timing failed
   there (below), the layout was mended in the working checkout (runs/133,
   fault 6), and the clone was pulled to commit ccb836f and ran make signoff
   MEM=wide again, from nothing. It was pulled to 1bfcaf1, which adds the
   sign-off record of the mended layout, while the top's sign-off ran.
4. At 1bfcaf1 it built the derivative's hand-off, rebuilt every earlier
   release's views again and compared them with the reference clone.

Release 1.0.1
=============

make signoff took 60 minutes and passed every step::

    PASS signoff-txe_tile (408 s), SIGNOFF PASS
    PASS signoff-txe_top (1347 s), SIGNOFF PASS
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop flat-timing
        ir-total abutment-timing compare-models utilization slvt-share edge-pins lef-pins bench-long; open: none; failed: none

Earlier releases
================

After the pull to 3450e2c, make release-views rebuilt the stages whose
inputs had changed, from the scan stage on, for every release, and
make release-compare RELEASE_REFERENCE=<reference clone's build> found
every level the same file for file (final netlist, DEF, every view and
hand-off SDC, synthesis netlist where there is one, and the GDS by its
date-free digest)::

    IDENTICAL 15 of 15 files: build/txe_tile
    IDENTICAL 18 of 18 files: build/txe_top
    IDENTICAL 15 of 15 files: build/txe_tile_1ghz
    IDENTICAL 18 of 18 files: build/txe_top_1ghz
    IDENTICAL 17 of 17 files: build/txe_top_eco1
    IDENTICAL 17 of 17 files: build/txe_top_1ghz_eco1
    IDENTICAL 15 of 15 files: build/txe_tile_revb
    IDENTICAL 18 of 18 files: build/txe_top_revb
    IDENTICAL 17 of 17 files: build/txe_top_revb_eco2

At commit 1bfcaf1, whose ECO stage of the top had changed for the
derivative, make release-views and make release-compare ran again, and every
level came out identical again, 151 of 151 files.

The reference clone is a rebuild of release 1.3's commit, not the files of
runs 121 to 132, which were lost with an earlier machine. Runs 124, 128 and
132 found each release's rebuild the same as its release run file for file.
make handoff passed its check at all six tops.

On the same builds make eco-view-delta compared each ECO's views with its
base's, every table of every view, and every difference stayed within the
limit of 10 ps::

    txe_top_eco1        972 tables a view, largest difference 0.09 (SS), 0.07 (TT), 0.04 (FF)
    txe_top_1ghz_eco1   972 tables a view, largest difference 0.54 (SS), 0.44 (TT), 0.37 (FF)
    txe_top_revb_eco2   972 tables a view, largest difference 1.95 (SS), 1.30 (TT), 0.94 (FF),
                        2 FF tables on other load indices, compared at the points of both

make test-eco-held-clock REV=b ECO=eco2 stopped the metal-only clamp's layout
script on the held clock net that it altered (_08153_), and make
test-eco-checks passed. At commit 1bfcaf1, make test-eco-view-delta saw the
comparison fail on each of its four faulty views (a table raised by 20 ps, a
table cut, an arc and a pin missing) for all three ECOs::

    the view comparison failed on its bad inputs

The derivative
==============

The first make signoff MEM=wide, at commit 278ac92, signed both levels off
and failed one own check, flat timing, on 0.5 ps of hold at FF::

    PASS signoff-txe_tile_revb (389 s), SIGNOFF PASS
    PASS signoff-txe_top_wide (2125 s), SIGNOFF PASS
    FAIL flat-timing (21 s)
        FAIL func hold slack at ff -0.5 ps
        u_ins.skid_fields[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  212.6  212.1   -0.5 (VIOLATED)

It was stopped during the model comparison. Sign-off had given that path
+5.3 ps. The port budgets refer to the mean clock arrival of every register,
and flat timing counts the tiles' registers in that mean, which puts the
reference about 6 ps earlier than sign-off does with the tile's view. The
derivative's ECO stage now repairs the instruction port's inputs to 10 ps
more hold (commit ccb836f, runs/133).

The second make signoff MEM=wide, at commit ccb836f, took 68 minutes and
passed every step::

    PASS signoff-txe_tile_revb (352 s), SIGNOFF PASS
    PASS signoff-txe_top_wide (1860 s), SIGNOFF PASS
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile_revb signoff-txe_top_wide scan-chains xprop
        flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins lef-pins
        bench-long spare-figures memory-test; open: none; failed: none

    SIGNOFF PASS txe_tile_revb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top_wide: 31 passed; not applicable: frozen, antenna, rebuilt

The tile came out the same file for file as the reference clone's revision
B tile, and the top the same as the working checkout's, whose sign-off
recorded the derivative's figures (commit 1bfcaf1). The sign-off and own
check figures are given in the following table.

=====================================  ==========================================================
Figure                                 Derivative
=====================================  ==========================================================
Sign-off, top: setup at SS, hold       +11.8 ps, +3.5 ps
Sign-off, top: power at TT, workload   71.36 mW, 63.37 mW of it in the macros (the four SRAMs,
                                       with 8.0 mW each at full rate, and the eight tiles)
Sign-off, top: static drop of VDD      1.216% (8.51 mV, in tile 6); VSS 1.161%
Sign-off, top: bench, coverage,        0.980 vectors a cycle; 617 of 617 lines and 234 of 234
mutants                                branches; 28 of 30 mutants caught, 20 of 20 control
Sign-off, top: planted faults          both address faults fail the run with the memory test
Flat timing                            +17.9 ps setup at SS, +2.0 ps hold at FF, insertion delay
                                       331.3 ps and skew 68.1 ps at SS
Summed static drop                     VDD 1.339% (tile 0.123, top 1.216), VSS 1.284%
Models against flat, worst data arc    2.32 ps top, 0.57 ps tile, in both modes at SS, TT and FF
Abutment timing, scan shift at FF      the east clock tolerated 4.6 ns early to 5.1 ns late
Scan chains                            9 chains, as release 1.0.1's; the 122 spare flops outside
LEF pins                               225 shapes of 201 pins (top) and 217 of 205 (tile) equal
                                       to release 1.0.1's
Spare figures                          every kind within 12.27 um (limit 13)
Memory test                            passes on the RTL and on the final netlists
=====================================  ==========================================================

The two mutants that sign-off's mutation check leaves are those of the
releases. make mutant-proofs MEM=wide proved both equal to the derivative's
RTL at its ports in the working checkout (fetch_a in 290 s, the clock gate's
spacing rule in 3 s and the tile in 819 s), and make test-mutant-proofs
MEM=wide saw each proof fail on a mutant that a port can show.

Release bars and hand-off
=========================

signoff run --release passed at both levels in the working checkout, on the
same layouts (the tile on revision B's unchanged tile, the top on the layout
of commit ccb836f)::

    SIGNOFF PASS txe_tile_revb: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top_wide: 31 passed; not applicable: frozen, antenna, rebuilt

make handoff MEM=wide in the clean clone collected 19 files into
build/handoff_wide (GDS, LEF, the netlist of the top and the tile, the wide
SRAM's model, six Liberty views, six SPEF, both modes' SDC and the insertion
delay report), and its check passed::

    PASS txe_top_shift_ff.lib: cell txe_top, its 199 pins equal the LEF's signal pins
    HANDOFF CHECK PASS

IR drop map
===========

make ir-column MEM=wide drew doc/images/txe_top_wide_ir_column.png from the
working checkout's sign-off of txe_top_wide and from sign-off's ir check of
revision B's top (signoff run --only ir, on the reference clone's build)::

    derivative: 58787 cell supply pins, largest drop 7.21 mV (1.029%), 93 M5 VDD straps, 46 over SRAMs, 47 over rows, 0 in an SRAM's halo
    revision B: 58023 cell supply pins, largest drop 7.13 mV (1.018%), 93 M5 VDD straps, 46 over SRAMs, 47 over rows, 0 in an SRAM's halo

Both tops have the same 93 straps over the column, 46 of them on the
SRAMs' own grid (12 and 11 a bank in the derivative, 6, 6, 5 and 6 in
revision B) and 47 over rows, and none lands in a halo, where it would meet
neither a macro stripe nor a row rail.

CI
==

.ci/run in a clean clone of commit 8a27ec3, with an empty HOME, passed its
14 steps in 529 s beside the other runs, and in a clean clone of commit
e1ac748 in 225 s on an otherwise idle machine. Its step ci-wide-memory ran
the memory test on the derivative's RTL and on each of the five address
mutants of its bank, each of which failed it, as the test requires. A first run at commit 278ac92
failed ci-eco, whose view faults needed routed views that CI does not build
(fixed in commit 1eb1660).

Not run
=======

The DRC of the derivative's top beyond sign-off's own draw is in runs/135.
The timing of the SRAM paths rests on the typical-only views, and the SRAM
power on the locked figure of 8.0 mW, so both are estimates.
