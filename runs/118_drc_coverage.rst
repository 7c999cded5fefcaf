=====================================
118 DRC of every window of the top
=====================================

Sign-off's drc check runs the kit's deck on 107 of the top's 532 windows of
10 um in each run, and the three draws of run 115 had covered 183. This run
drew further seeds until the coverage stopped paying, and ran the kit's deck
in a script of the project's own on the windows that no draw reached. Every
draw ran on the routed GDS of release 1.0 (run 117), which release 1.0.1
rebuilds byte for byte (runs/121).

Draws
=====

Seeds 4 to 24 were drawn with the sign-off command, each in a run of its own
with its own output folder and 4 threads, three side by side, as make
drc-draws now does for the whole seed list 2 to 24::

    signoff run signoff/txe_top.toml --only drc --seed 4 -j 4 --out .../txe_top_seed4

A draw took 16 to 20 minutes. Every draw passed with no violation, and
counted between 81,425 and 86,859 markers in the 13 rules that stock blocks
break too, which sign-off does not judge.

scripts/drc_windows.py now places each drawn window on the die's grid of 28
by 19 windows (9.662 by 9.493 um) by the extent of its vias, which lie inside
the window and the deck's halo of about 0.6 um, while wires and cells that
touch the window are kept whole and reach beyond it. The script also still
counts the windows by content, and fails unless both counts agree. The windows
that each draw added, as make drc-windows counted them, are given in the
following table.

===========================  =====  =====  =====  =====  =====  =====  =====  =====
Draws                        run    2      3      4      5      6      7      8
===========================  =====  =====  =====  =====  =====  =====  =====  =====
New windows                  107    46     30     31     20     17     13     16
Windows drawn                107    153    183    214    234    251    264    280
===========================  =====  =====  =====  =====  =====  =====  =====  =====

===========================  =====  =====  =====  =====  =====  =====  =====  =====
Draws                        9      10     11     12     13     14     15     16
===========================  =====  =====  =====  =====  =====  =====  =====  =====
New windows                  16     14     9      8      9      6      7      9
Windows drawn                296    310    319    327    336    342    349    358
===========================  =====  =====  =====  =====  =====  =====  =====  =====

===========================  =====  =====  =====  =====  =====  =====  =====  =====
Draws                        17     18     19     20     21     22     23     24
===========================  =====  =====  =====  =====  =====  =====  =====  =====
New windows                  10     10     7      8      9      6      3      6
Windows drawn                368    378    385    393    402    408    411    417
===========================  =====  =====  =====  =====  =====  =====  =====  =====

The draw is far from even. A window with 500 or more cells placed at the top
level (fillers and taps counted) was drawn in 83% of the draws, and one with
none, inside a tile or over an SRAM, in 5%. 115 windows were never drawn, and
28 were drawn in 22 or more of the 24. The new windows fell to about 6 a draw,
so that each further draw of 18 minutes on 4 cores would add fewer, and the
last windows would take on the order of a hundred draws. The draws were
stopped at seed 24. The map of the die, north at the top, with each drawn
window as #, as make drc-windows printed it::

    ##.###########.######.#.###.
    ..##.#.###.###.########.####
    ##.#..#.#####.###.#######.#.
    .###..##############...#....
    ..###.#.#####.########...##.
    .##..#.###.###.########.#.#.
    ...#..################..####
    ##########.#################
    .#######################.#..
    ############################
    .##########################.
    ###.#########.##########...#
    ###.#########..#######.##.#.
    ###.##.######..########.#..#
    .#.###.###.###.##.#######.##
    #.#...########.##########.##
    ..#...#.#####..##.#..#.#.###
    ###.##.###############.#####
    ##.#.########.#########.#.#.

The kit's deck on the windows left
==================================

The 115 windows that no draw reached stand in signoff/pending under
drc-windows with a 'tool:' reason, and make drc-stand-in checks them with the
flow's KLayout deck of the kit, the deck that sign-off runs. scripts/
drc_stand_in.py cuts a clip 3 um wider than each window from the final GDS,
keeping every shape and library cell that touches the clip whole, opening the
tiles and the grid's long via rows down to their shapes, and drawing the
SRAMs' LEF pins on their metal, as sign-off takes the black box. A marker
counts when it touches the window or its 0.6 um halo, so that the clip's cut
edges make none, and markers in the rules that the sign-off run's own drc
found stock are left out.

Run on window (16, 9), which sign-off drew, the stand-in gave the same counts
in every stock rule as the sign-off draw found in that window, but 572
against 567 in V5.M6.AUX.2. Its first version cut library cells and via rows
at the window's edge and made M4.W.5, GCUT.AUX.1 and ACTIVE.LUP.1 markers
there, which the wider clip and the count by window removed.

make drc-stand-in ran the deck on the 115 windows, four side by side, in
50 minutes beside other runs. 91 windows showed no marker beyond the stock rules. The
other 24 showed ACTIVE.LUP.1 alone, two markers each, and nothing else::

    FAIL window 4 0: ACTIVE.LUP.1 2
    FAIL window 23 0: ACTIVE.LUP.1 2
    FAIL window 27 0: ACTIVE.LUP.1 2
    FAIL window 1 2: ACTIVE.LUP.1 2
    ...
    115 windows checked by the deck, 24 with markers beyond the stock rules, 69243 stock markers
    DRC STAND-IN FAIL

ACTIVE.LUP.1 asks for a substrate or well tap within 30 um of every device,
which a clip 3 um wider than the window cannot show. The stand-in gave the
same two markers on windows (24, 0) and (26, 0), which sign-off drew and
passed with no marker. Given --wide-rules ACTIVE.LUP.1, the script judges such
a window again on a clip 31 um wider that holds only the front-end layers the
rule reads. That run takes 6 to 13 GB and 10 to 30 minutes a window, and six
side by side ran the machine out of memory and were stopped. It was then run
on the six windows that lie outside the tiles, two at a time, and gave no
marker on (26, 0), (27, 0), (4, 0), (23, 18) and (27, 18); (23, 0) and (1, 17)
were not finished. The other 18 of the 24 lie inside the tiles, whose own
sign-off checks every window of the tile whole, latch-up rule included. The
latch-up rule therefore stays unsettled by the stand-in in 20 windows, 2 of
them outside the tiles.

make test-drc-checks saw the window count fail on the sign-off run's draw
alone (FAIL 425 of 532 windows not drawn) and the stand-in fail on a copy of
the GDS with a 10 nm sliver of M2 in window (2, 14) (FAIL window 2 14: M2.W.1
6).

Not run
=======

The 115 windows were not drawn by the sign-off command, and stay open in
signoff/pending. The latch-up rule is not settled by the stand-in in 20 of
them (above). The stand-in's clip and stock rules are the project's
reading of how sign-off windows the die, compared with it on one window only.
The tile was not drawn again, because every sign-off run checks its 28
windows whole.
