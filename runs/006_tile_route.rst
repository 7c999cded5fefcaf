=================================================
006 Lane tile, routing, final database and views
=================================================

The tile was taken from the clock tree of run 005 (hold margin 5 ps) through
global and detailed routing, the ECO stage, the final database, the GDS merge
and the hand-off views (``make final-tile gds-tile views-tile``). The run
decided the routing layer adjustments and the hold margin at global route,
and gave the tile's measured insertion delay to the top.

Cause
=====

A global route without layer adjustments showed how little of each layer the
tile needs, so the stock adjustment of 0.25 on every layer had no ground. Its
usage per layer, and the fullest gcells at 91% of what detailed routing can
fill, are kept in the tools' log excerpts. The usage was as follows.

=======  =========  ===============
Layer    Usage      Adjustment set
=======  =========  ===============
M2       12.5%      0.30
M3       22.5%      0.20
M4       21.3%      0.10
M5       16.9%      0.10
=======  =========  ===============

M2 gets the most because it has the fewest tracks beside its rails and takes
every pin's first hop. Routing on these settings left no overflow and no
router violation.

Repair at global route with the 5 ps hold margin of the tree padded another
108 endpoints for 1.7 ps of hold. Since the margin was already given at the
tree, repair at global route now mends only real misses. It added one
buffer.

Fix
===

The stage judges timing at global route and stops before detailed routing if
setup or hold fails at either corner. This was seen to fail once: with the
clock period cut to 800 ps in a scratch copy, the stage stopped with
``timing at global route misses at ss`` after a setup WNS of -228.7 ps
(-170.7 ps after repair). The GDS merge refuses a layout whose cells have no
layout in the GDS given: with the RVT cell GDS in place of the LVT one, it
stopped on every cell master.

Results
=======

The figures of each stage, in the functional mode, are given in the
following table. Shift mode gives the same hold figures, and setup slack of
more than 4.7 ns at SS.

=========================  ===========  ============  ============  ===========
Figure                     Tree         Global route  Routed        Final
=========================  ===========  ============  ============  ===========
Wires                      estimated    estimated     extracted     extracted
Setup WNS at SS (ps)       +36.9        +38.4         +44.5         +44.5
Setup TNS at SS (ps)       0.0          0.0           0.0           0.0
Hold WNS at FF (ps)        +5.7         +5.9          +4.8          +4.8
Hold WNS at SS (ps)        +19.4        +17.5         +20.3         +20.3
Overflow                   -            0             -             -
Router violations          -            -             0             0
=========================  ===========  ============  ============  ===========

The ECO stage found no setup, hold, slew, capacitance or fanout violation on
the extracted wires and kept the routed database as it was. The worst setup
path is still the C5 exponent sum (``g_lane[0].u_lane.c5_product_exponent[8]``,
+44.5 ps), and the worst hold ends are chain hops into ``g_lane[3].u_acc``.

The final tile holds 8,133 cells (without taps and fill) of 1,327.2 um2, at
58.5% utilization with the taps, in the outline of 35.964 x 66.960 um. The
insertion delay of the clock, measured in the view sessions without a port
driver, is given in the following table.

=======  ==========  ===========  ==========  ==========
Corner   Min (ps)    Mean (ps)    Max (ps)    Skew (ps)
=======  ==========  ===========  ==========  ==========
SS       140.7       149.7        156.6       15.9
TT       102.1       111.0        116.4       14.4
FF       80.4        89.2         94.1        13.7
=======  ==========  ===========  ==========  ==========

With the BUFx4 port driver of the constraints the mean at SS is 161.4 ps.

Not checked
===========

Utilization is half a point above the tile's 58%, because the floorplan's 10%
allowance for growth came out at 11.5%. The outline was kept, since the top
is derived from it. The timing views have not yet been compared with flat
timing of the top.
