===========================================
109 Top receive path closed by a later leaf
===========================================

The router receive path, the top's only sign-off miss in run 107, was read
again on the run 107 database, and the ECO stage was tried four times on a
copy of its routed database. The top was then rebuilt from the floorplan with
the hooks of run 108, twice through the ECO stage. The runs decided where the
flow reads its constraints, that the receive registers get a later clock leaf,
and how far the ECO stage repairs hold.

Cause
=====

Sign-off missed setup at SS by 2.7 ps into the write selects of input queue 1,
while the flow's own final report read 17.1 ps. The path in the flow's report
showed the port budget counting from a reference register at 329.1 ps, late
arrival, against the capture register at 282.6 ps, early arrival::

    329.1475  329.1475   clock network delay (propagated)
    693.0000 1022.1475 v input external delay
    ...
    282.5776 1349.2776   clock network delay (propagated)
     -17.0624   slack (VIOLATED)

The capture registers were not early. At their mid arrival they stood 2.4 to
4.3 ps after the mean of 301.1 ps. The gap came from two other causes:

* The constraints choose the reference register, the one nearest the mean,
  when they are read. The flow read them before extraction, so the register
  that it chose stood 6 to 8 ps late on the extracted wires. Sign-off reads
  them after extraction. A session of one corner gave the same figure as the
  session of both modes and both corners, so the choice over several scenes
  was not the cause (it differs by 0.9 ps on the final database).
* The budget counts from the reference's late arrival, and the receive
  register captures on its early arrival. 5% OCV on both sides of about
  300 ps of tree takes some 40 ps of the 374 ps that the port leaves to the
  nine gates of the path.

With the reference on the extracted wires the router's timer still reads the
same path 8 to 10 ps slower than OpenROAD does on the same parasitics, mostly
in the AO33 and OA33 gates (42.7 against 39.0 ps and 53.0 against 48.4 ps).

The ECO stage also repaired hold with its default margin, which pads every end
that meets hold narrowly. It put in 769 hold cells for four failing ends in run
106, and 774 for three in the first trial here.

Fix
===

The route, ECO and final stages read the constraints again once the wires are
estimated or extracted. The final timing is taken in one session for each mode
and corner (``corner_timing.tcl``), as sign-off takes it.

The ECO stage finds the leaf nets of the registers that capture a receive path
with less than 15 ps of setup slack, six leaves of 51 registers in the input
queues. Each leaf's registers are moved onto a new net behind a buffer at
their centre. Every candidate buffer (BUFx2 to BUFx6f) is timed, and the one
that puts the latest register nearest 25 ps after the mean arrival at SS, and
no more than 28 ps from it at any corner, is kept. This stays inside the
30 ps port register window of the budget and the 53 ps that sign-off allows.
Setup repair then aims at 10 ps, and hold repair mends only the ends under
5 ps, which covers the SRAM write data inputs that OpenROAD reads up to 2 ps
worse than the router.

Results
=======

The trials on the run 107 routed database are given in the following table.
The OpenROAD figures were taken from the DEF, extracted and timed in one
session for each corner, as a check on the sign-off figures to come.

================================  =========  =========  =========  =========
Figure                            Aim 20,    Hold       Hold       Hold
                                  hold as    margin 1,  margin 3,  margin 5,
                                  before     missed     missed     missed
================================  =========  =========  =========  =========
Cells added by the ECO stage      781        13         35         82
Setup at SS, router (ps)          +4.3       +4.3       +4.3       +4.3
Hold at FF, router (ps)           +6.0       +1.3       +3.2       +5.0
Setup at SS, OpenROAD (ps)        +14.5      +14.0      +14.0      +13.2
Hold at FF, OpenROAD (ps)         +5.6       +0.6       +1.2       +3.5
================================  =========  =========  =========  =========

The same timing on the run 107 database read -1.4 ps of setup and +5.6 ps of
hold in OpenROAD, against -2.7 and +5.6 ps in sign-off.

The rebuilt top is compared with run 107 in the following table. The second
and third columns are the two passes through the ECO stage.

================================  ============  ============  ============
Figure                            Run 107       Aim 20 ps     Aim 25 ps
================================  ============  ============  ============
Receive leaves, SS after mean     +2 to +4      +20 to +21    +23 to +25
Receive leaves, FF after mean     +1            +11 to +12    +13 to +14
Setup at SS, router, as reported  -17.1         +1.5          +6.4
Setup at SS, router, one corner   -             -             +7.2
Setup at SS, OpenROAD (ps)        -1.4          +11.7         +17.0
Hold at FF, router (ps)           +5.9          +5.3          +4.8
Hold at FF, OpenROAD (ps)         +5.6          +3.8          +3.8
Global route overflow (tracks)    32            27            27
Cells added by the ECO stage      1,250         123           123
Top cells                         23,619        22,440        22,440
Top cell area (um2)               3,972.5       3,880.4       3,880.1
Top utilization (flow)            52.7%         52.3%         52.3%
Insertion delay, skew at SS (ps)  326.8, 85.1   325.8, 85.4   326.4, 85.9
================================  ============  ============  ============

The flow's final figures of the last column, one session each, are +7.2 ps of
setup and +12.3 ps of hold in func at SS, +4.8 ps of hold in func at FF, and
+4.8 ps of hold in shift at FF. The router's figure stays about 10 ps under
OpenROAD's, which is the difference of the two timers on the receive gates.
The sign-off run on the last column is run 110.

Not checked
===========

The OpenROAD figures are the project's own check and not sign-off's. SLVT
cells were not tried, and the share stays 0%.
