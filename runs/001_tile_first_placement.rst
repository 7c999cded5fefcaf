==============================================
001 Lane tile, first run through placement
==============================================

The lane tile (LANES = 4) was taken through synthesis, floorplan, power grid,
scan and placement with ``make ci-tile``, the first time that the tile RTL
parsed. The run decided the tile's outline and showed that the RTL meets the
core clock at placement.

Cause
=====

The plan sized the tile at 26,500 cells, or 60 x 113 um. Synthesis of the
tile RTL gave a quarter of that: 6,652 cells, 1,793 of them registers, and
1,052.3 um2, with the core clock met by the synthesis estimate (the log line
is kept in the tools' log excerpts). An outline from the plan's figures would
have left the tile at 18% utilization, so the floorplan script sizes the
outline from the synthesized area instead.

Fix
===

The floorplan adds the exact scan growth (1,793 flops swapped for their SDFH
twins, 130.7 um2) and a 10% allowance for the clock tree and repair to the
synthesized area, adds the taps, and divides by the 58% target. The plan's
aspect of 113 to 60 is kept so that the quads and the die keep 1.5:1::

    synthesized cell area          1052.3 um2
    scan flop growth                130.7 um2
    cell area with allowance       1301.4 um2
    core                            34.78 x 65.88 um
    die                             35.86 x 66.96 um
    planned utilization              57.6 %

Placed timing at SS, with 5% derates and 32 ps setup uncertainty and ideal
clocks::

    setup at ss
    worst slack max 56.0
    tns max 0.0
    hold at ff, ideal clock
    worst slack min -11.2

The worst path runs from ``c4_a[17]`` to
``g_lane[1].u_lane.c5_product_exponent[8]`` (950.2 ps arrival, a 14-stage
full-adder ripple of the exponent sum). The next family ends on
``g_lane[*].u_lane.c6_sticky`` from ``c5_entry[1]`` (946.8 ps). Both are above
the plan's 850 ps register-to-register budget and are to be watched after the
clock tree.

Results
=======

The figures before and after sizing from the measured area are given in the
following table. The first column is the plan's outline, computed and not run.

========================  ==================  ====================
Figure                    Plan's outline      Measured outline
========================  ==================  ====================
Die (um)                  60 x 113            35.86 x 66.96
Cells (placed, no taps)   26,500 (planned)    6,876
Cell area (um2)           3,950               1,216.0
Utilization, placed       about 18%           53.9%
Setup WNS at SS (ps)      not run             +56.0
Setup TNS at SS (ps)      not run             0.0
========================  ==================  ====================

The chain holds all 1,793 flops in four strips, the placed netlist was proved
equal to the RTL with ``scan_en`` held at 0, and the floorplan check passed.

Not checked
===========

Hold is reported with ideal clocks only. The clock tree, routing, IR drop and
every sign-off check after ``--early`` were not run. The 10% allowance is an
estimate until the tile is routed.
