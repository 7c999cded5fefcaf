=====================================================
128 Release 1.2 from a clean checkout
=====================================================

Release 1.2 was built and signed off in a clean clone of the repository in a
sibling folder, with build/ linked to a folder of its own, so that sign-off's
lock check compared the locked files. Both grades ran side by side, six
threads each.

1. make signoff and make signoff GRADE=1ghz started at commit 6ad4f2a and
   rebuilt both levels of both bases from nothing, signed them off and ran
   every own check.
2. Once a base's tile was signed off, the checkout was pulled forward to
   commit 8938040 and make signoff-eco of that grade made the ECO on the
   base's final database, while the base's top sign-off and own checks went
   on. The commits between change only the ECO's make include, documents and
   run records. At 03:22 the checkout was pulled again, to 6e772b7, which
   makes the ECO's DRC stand-in run one window at a time, before any eco-drc
   step had started.
3. make handoff of both bases and both ECOs, and signoff run --release of
   both ECO configurations.

A first clean clone, at commit 4157383, was stopped 43 minutes into its top
sign-off runs by a kill meant for another run, whose pattern also matched
the command line of make signoff. Nothing of it is used here.

Bases
=====

make signoff and make signoff GRADE=1ghz each took 2 hours 11 minutes with
the other runs beside them, and passed every step::

    SIGNOFF PASS txe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop flat-timing
        ir-total abutment-timing compare-models utilization slvt-share edge-pins lef-pins bench-long; open: none; failed: none
    SIGNOFF PASS txe_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS txe_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SUMMARY passed: ... (the same fifteen steps of the grade); open: none; failed: none

make handoff and make handoff GRADE=1ghz built the bases' views and their
checks passed. make test-own-checks saw every own check fail on its bad
input, the flat timing check's refusal of another layout's sign-off record
among them, after that check's change to read the digest of its own path.

Every routed view of both bases is identical to its release's: 27 files by
SHA-256 (DEF, netlists, LEF, twelve Liberty views, six SPEF, hand-off SDCs,
insertion report) and both GDS files by their date-free digest, against run
121 for release 1.0.1 and run 124 for release 1.1 (29 of 29 each).

ECOs
====

make signoff-eco of each grade made the ECO again from its base (171 and
203 s), signed off its top with the tile's record of the base's run, and ran
every own check of the base and the ECO's own. Both ECO databases came out
the same DEF for DEF as in the working checkout (runs/126, runs/127)::

    SIGNOFF PASS txe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS txe_top_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The figures of the [frozen] table and goals were the same in both runs:
cells added 15, removed, resized and moved 0, nets rerouted 36 and 38. The
record check compared each run's main figures with runs/signoff.csv.

The own checks of each ECO, in order, with their results, are given in the
following table.

==================  ==================================  ==================================
Check               ECO on 1.0.1                        ECO on 1.1
==================  ==================================  ==================================
scan-chains         pass                                pass
xprop               pass, on the ECO's final netlist    pass, on the ECO's final netlist
flat-timing         +29.3 ps setup SS, +4.1 ps hold FF  +21.7 ps setup SS, +4.2 ps hold FF
ir-total            1.327% VDD, 1.266% VSS              1.389% VDD, 1.340% VSS
abutment-timing     pass                                pass
compare-models      top within 2.21 ps on data arcs,    top within 3.38 ps on data arcs,
                    1.90 ps on clock arcs, six views    0.33 ps on clock arcs, six views
utilization         52.5%                               52.9%
slvt-share          0%                                  2.4%
edge-pins           pass                                pass
lef-pins            225 shapes of 201 pins equal        225 shapes of 201 pins equal
bench-long          pass                                pass
eco-base-points     60 of 60 expected points            60 of 60 expected points
eco-case-runs       released RTL and base netlist fail  released RTL and base netlist fail
                    each case, patched RTL and ECO      each case, patched RTL and ECO
                    netlist pass each                   netlist pass each
eco-drc             stopped, see below                  stopped, see below
==================  ==================================  ==================================

make test-eco-checks saw the points comparison, the case runs and the clamp's
mutant runs fail on their bad inputs, and make eco-mutants killed all nine of
the clamp's mutants with the excess credit run. make handoff ECO=eco1 and
make handoff ECO=eco1 GRADE=1ghz built both ECOs' views, and their checks
passed.

Both ECO configurations then passed the release bars, each in a run of its
own with four threads::

    SIGNOFF PASS txe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS txe_top_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, faults

DRC of the changed windows
==========================

eco-drc lists the windows that hold an added cell or a wire of a rerouted
net, finds those that sign-off's draw of the run missed, and runs the kit's
deck on them with the stand-in's 3 um wider clip::

    15 cells added, 36 nets rerouted, 10 of 532 windows touched
    6 of them were not drawn by sign-off's DRC
    15 cells added, 38 nets rerouted, 19 of 532 windows touched
    7 of them were not drawn by sign-off's DRC

The draw of each ECO's sign-off run drew 107 windows with no marker, as for
the bases. On the windows that it missed, the deck found no marker beyond the
stock rules in 4 at 937.5 MHz and 5 at 1.0 GHz, and only ACTIVE.LUP.1, the
30 um latch-up rule, in two each: (9, 13) and (9, 16) of txe_top_eco1, and
(9, 12) and (9, 13) of txe_top_1ghz_eco1. All four lie west of bank 0's
first SRAM, outside the tiles, where the gates were added.

The step then judges such windows again on a clip 31 um wider. One such run
took 13 to 19 GB. With two of them beside the release runs the machine came
within 3 GB of its 47 GB, and the kernel had already stopped one such run of
the working checkout for want of memory. The 1.0 GHz ECO's step was stopped at
05:17 during its first wide run, and its 3 um results were printed again from
the reports it had left (drc_stand_in.py --reuse). The 937.5 MHz ECO's step
was stopped at 05:39 during its first wide run, which was left to go on alone,
with the second started beside it by hand. Both ended by 06:25 with no marker
of the rule, and the stand-in on the reports left, with --reuse, then passed::

    window 9 13: ACTIVE.LUP.1 judged again on a clip 31 um wider, 0 markers of it
    window 9 16: ACTIVE.LUP.1 judged again on a clip 31 um wider, 0 markers of it
    6 windows checked by the deck, 0 with markers beyond the stock rules, 3947 stock markers
    DRC STAND-IN PASS

Every window that the clamp changed on release 1.0.1 is thus clean, by
sign-off's draw or by the kit's deck. The 1.0 GHz ECO's two wide runs were
started again once the machine was free, too late for this release. Both
eco-drc steps count as failed in their make signoff-eco summaries, and the
latch-up rule in (9, 12) and (9, 13) of txe_top_1ghz_eco1 stays open in
signoff/pending under eco-drc.

Not run
=======

The wide clips of the 1.0 GHz ECO's two windows. The windows of both bases
that no draw reached stay as runs 118 and 125 left them, in signoff/pending.
make eco-drc GRADE=1ghz ECO=eco1, with its wide runs on a machine with nothing
else to run, is the next step.
