=====================================================
123 Grade of 1.0 GHz: layout and first sign-off
=====================================================

The grade was built with make GRADE=1ghz on commit c5feeef, in the working
checkout, with lever 1 alone (runs/122): synthesis at 1,000 ps in LVT, and
SLVT free only inside setup repair. Each level then went through the sign-off
command, the tile first, and both runs were repeated with --record, which
wrote the grade's rows of runs/signoff.csv.

Layout
======

The grade's flow stages are given in the following table beside release
1.0.1's, with the flow's own timing at SS (setup) and FF (hold), in ps.

=============================  ============  ============  ============  ============
Stage                          Tile 1.0.1    Tile grade    Top 1.0.1     Top grade
=============================  ============  ============  ============  ============
Placement, setup (ideal)       +53.5         +42.6         +25.6         +38.6
Tree after repair, setup       +36.9         +44.9         +17.6         +29.6
Routed, setup                  +44.5         +73.3         +4.6          -0.7
Routed, hold                   +4.8          +4.8          -5.0          -0.9
Final after ECO, setup         +44.5         +73.3         +20.2         +17.5
Final after ECO, hold          +4.8          +4.8          +5.1          +5.1
Global route overflow                                      19            8
Receive leaves delayed by ECO                              7             2
Cells added by ECO             0             0             165           43
=============================  ============  ============  ============  ============

The first grade build of the tile stopped in routing at the filler step,
which had no filler cell for the gaps beside SLVT cells. The filler list
of both levels now takes the kit's SLVT fillers and decaps when the grade
allows SLVT. In the same first build, electrical repair at placement had
swapped 755 tile cells to SLVT. SLVT is therefore held unusable outside setup
repair (use_cells and repair_setup in flow/lib/stage.tcl), and the tile's
placement then held no SLVT cell.

The routed top missed setup by 0.7 ps and hold by 0.9 ps on the flow's
extracted timing, one and two endpoints, and the scripted ECO stage closed
both, with two receive leaves moved behind their own buffer and 43 cells.

Sign-off
========

Both levels gave SIGNOFF PASS, the tile with 27 checks and the top with 29.
The first top run failed only levels, because the tile's --record run was
emptying the tile's folder at the time, and record, which had no rows for the
grade yet. The record runs' lines::

    SIGNOFF PASS txe_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txe_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures against release 1.0.1 (runs/121) are given in the following
table.

=================================  ============  ============  ============  ============
Figure                             Tile 1.0.1    Tile grade    Top 1.0.1     Top grade
=================================  ============  ============  ============  ============
Period (ns)                        1.0667        1.000         1.0667        1.000
Setup slack at SS (ps)             +49.8         +77.0         +25.7         +22.4
Hold slack at FF (ps)              +4.9          +4.6          +3.5          +4.2
Synthesized cells                  6,738         6,748         15,469        15,754
Placed cells                       8,133         8,098         22,672        22,361
Cell area (um2)                    1,345.0       1,329.9       3,997.0       4,030.3
SLVT share                         0%            1.6% (131)    0%            2.5% (548)
Power on the workload at TT (mW)   2.52          2.68          81.66         87.09
Leakage (mW, share of the total)   0.011, 0.44%  0.012, 0.46%  1.067, 1.31%  1.078, 1.24%
=================================  ============  ============  ============  ============

The top's power counts each SRAM at its Liberty power plus the locked
4.3 mW (4.0 mW at 937.5 MHz) and each tile at its own run's power, so 78.6 of
its 87.1 mW are the macros'. The grade's SLVT cells added 1% to the top's
leakage and 9% to the tile's, and the leakage share of the whole fell, since
the dynamic power grew with the clock. The top's DRC drew 107 of its 532
windows (the default seed) with no marker, as for release 1.0.1, and the
mutation check left the two survivors of release 1.0.1, whose proofs stand.

The project's own checks run so far on these databases passed: scan-chains,
xprop, abutment-timing, utilization (58.6% tile, 52.9% top), slvt-share,
edge-pins, lef-pins (the top's abstract equals release 1.0.1's, 225 shapes of
201 pins), and the model comparison of the tile's functional models at SS,
TT and FF. The rest ran in the release run of the grade (runs/124).

Not checked
===========

The SRAM has a typical view only, so the top's timing and power are
estimates. Flat timing, the summed IR drop and the top's models were left to
the release run.
