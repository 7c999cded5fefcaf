==============================================
125 DRC of every window of the grade's top
==============================================

The grade's top went through the DRC coverage of release 1.0.1 (runs/118):
the sign-off run's own draw, make drc-draws on the seed list 2 to 24, and
make drc-stand-in on the windows that no draw reached. Every draw ran on the
routed GDS of the working build of run 123, whose content the clean checkout
of release 1.1 rebuilt identically (runs/124, scripts/gds_digest.py).

Draws
=====

Seeds 2 to 24 were drawn with the sign-off command, each in a run of its own
with 4 threads and its own output folder, with the command line of make
drc-draws GRADE=1ghz::

    signoff run signoff/txe_top_1ghz.toml --only drc --seed 2 -j 4 --out build/drc_draws_1ghz/txe_top_seed2

To finish beside the release runs, the seeds ran in three batches from both
ends of the list, two to three side by side, at the lowest priority. A draw
took 18 to 46 minutes on the shared machine. Every draw passed with no
violation, and counted between 80,772 and 85,593 markers in the 13 rules that
stock blocks break too, which sign-off does not judge. make drc-windows
GRADE=1ghz then placed the windows of the 24 draws on the die's grid:

    all draws          406 of 532 windows (28 x 19 of 9.662 x 9.493 um)
    FAIL 126 of 532 windows not drawn

The map of the die, north at the top, with each drawn window as #::

    ##.###########.######.#.###.
    ..##...###.###.###.##.#.####
    ##.#..#.#####.###.#######.#.
    .###..##############...#....
    ..###.#.#####.########...##.
    .#...#.###.###.########.#.#.
    ...###################..####
    ##########.##.##############
    .#######################.#..
    ############################
    .##########################.
    ###.#########.##########...#
    ###.#########..#######.##.#.
    ###.##.######..########.#..#
    .#.###.###.###.##.###.###..#
    #.#...########.#####.####..#
    ..#...#.#####..####....#.#.#
    ###.##.###############..#.##
    ##.#.########.#########.#...

As for release 1.0.1, the windows left lie mostly inside the tiles, over the
SRAMs and in the sparse channels, where the draw seldom falls.

The kit's deck on the windows left
==================================

make drc-stand-in GRADE=1ghz ran the kit's deck on a clip 3 um wider than each
of the 126 windows, ten side by side, in 27 minutes, as scripts/drc_stand_in.py
does for release 1.0.1 (runs/118). The stock rules, read from the grade's
sign-off run, were the same 13. 99 windows showed no marker beyond them. The
other 27 showed ACTIVE.LUP.1 alone, two markers each, and nothing else::

    FAIL window 4 0: ACTIVE.LUP.1 2
    FAIL window 23 0: ACTIVE.LUP.1 2
    FAIL window 26 0: ACTIVE.LUP.1 2
    ...
    FAIL window 27 18: ACTIVE.LUP.1 2
    126 windows checked by the deck, 27 with markers beyond the stock rules, 75417 stock markers
    DRC STAND-IN FAIL

ACTIVE.LUP.1 asks for a tap within 30 um of every device, which the 3 um
clip cannot show, and the stand-in gave the same two markers on windows that
sign-off drew and passed in release 1.0.1 (runs/118). Of the 27 windows, 15
lie wholly inside a tile, whose own sign-off checks every window of the tile
whole, latch-up rule included, and 3 overlap a tile's edge. The other 9 lie
outside the tiles: (4, 0), (23, 0), (26, 0), (27, 0), (1, 17), (5, 17),
(18, 17), (23, 18) and (27, 18). Three of them, (18, 17), (5, 17) and (23, 0),
were judged again with --wide-rules ACTIVE.LUP.1, on a clip 31 um wider that
holds the front-end layers the rule reads, one window a run, three side by
side, which took 17 to 44 minutes and up to 21 GB together::

    window 18 17: ACTIVE.LUP.1 judged again on a clip 31 um wider, 0 markers of it
    window 23 0: ACTIVE.LUP.1 judged again on a clip 31 um wider, 0 markers of it
    window 5 17: ACTIVE.LUP.1 judged again on a clip 31 um wider, 0 markers of it

The command line was that of make drc-stand-in with a file of one window and
--wide-rules ACTIVE.LUP.1 added. All three cleared, so the latch-up rule stays
unsettled by the stand-in in 24 windows: 15 inside the tiles, 3 on a tile's
edge and 6 outside the tiles, (4, 0), (26, 0), (27, 0), (1, 17), (23, 18) and
(27, 18), which time did not allow to run.

make test-drc-checks GRADE=1ghz saw the window count fail on the sign-off
run's draw alone and the stand-in fail on a copy of the grade's GDS with a
10 nm sliver of M2 in window (2, 14).

Not run
=======

The 126 windows were not drawn by the sign-off command, and stay open in
signoff/pending under drc-windows-1ghz. The wider clip of the latch-up rule
ran on 3 of the 9 windows outside the tiles, and the other 6 were not run. The stand-in's clip and stock rules
are the project's reading of how sign-off windows the die, compared with it on
one window only (runs/118).
