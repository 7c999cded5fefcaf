==========================================
008 Timing models against flat timing
==========================================

The Liberty views of the routed tile (run 006, signed off in run 010) and of
the routed top as handed off after run 107, at SS, TT and FF, were compared
with flat extracted timing by the new check ``make compare-models``. The run
decided how a view is compared with flat timing: in one timer under one set
of constraints on both sides, with the resets' latency-free bounds lifted on
both sides.

Cause
=====

A first comparison of the tile's table values with flat arrivals, at clock
slew 0 ps and the smallest load of the table, disagreed both ways although
the view was written from the same netlist and parasitics::

    dr_valid rise, clock to output   view 276.54   flat 290.48   flat without derates 276.65
    op_kind rise, setup              view  24.83   flat  24.83   flat without derates  19.84

The view holds the 5% derates of the constraints in its setup and hold
values, and not in its clock-to-output arcs. This is no fault. At the next
level the constraints' derates apply to the view's arcs as cell delays
(276.54 ps x 1.05 = 290.37 ps) and leave its checks as they are, so each
derate counts once. Table values therefore cannot be set against flat
arrivals directly.

On the top, the recovery arcs of the two reset inputs came out optimistic
by about the clock tree's latency at the reset synchronizers (SS, clock and
data slew 10 ps)::

    rst_n       flat    965.65 ps  u_core_reset.second_stage$_DFF_PN0_/RESETN               view  1236.27 ps
    ring_rst_n  flat   9935.47 ps  u_ring.u_ring_reset_sync.second_stage$_DFF_PN0_/RESETN  view 10059.40 ps

The constraints bound each reset to one period of its clock with
``set_max_delay -ignore_clock_latency``. The view's arc (a setup of
-169.88 ps for rst_n at SS) is the recovery check against the top's clock pin
with the tree's latency inside it, as for any register. A Liberty arc cannot
carry a bound that ignores that latency.

Fix
===

Each corner is timed in two sessions of its own, with only that corner's
Liberty loaded. One reads the level's routed netlist and its SPEF, with the
tiles of the top linked in as netlists and given their SPEF by path. The
other reads only the view, as one instance in a wrapper with the level's own
ports. Both read the same copy of the functional constraints without
``set_driving_cell``, as the views were written, so the timer applies the
derates to the view exactly as the next level will. Port delays count from
the clock edge at the port on both sides.

Slacks are compared, not table values. For every data input, edge and
capturing clock the worst setup (or recovery) and hold slack is taken, for
every output and edge the worst late and early slack from a register, and
for every input with a path through the level the late and early slack of
that path. Every arc of the view must be among them, no path may be found on
one side only, and every pair must agree within 10 ps.

The conditions are 36 in all: clock slews of 5, 10, 20, 40, 80 and 160 ps,
each with data slews of 5, 10, 20, 40, 80 and 160 ps paired with output loads
of 1.44, 2.88, 5.76, 11.52, 23.04 and 46.08 fF. The slews are index points of
the setup and hold tables of both views. The output tables share only some of
these slews and loads, so the timer interpolates between their points as it
will at the next level.

For rst_n and ring_rst_n the setup-side exceptions are lifted on both sides,
so that both time the recovery check that the arc stands for. Their hold
stays false.

The first full run of the top read an FF view that another build had
rewritten while the flat session ran, and passed. The check now fails where
a view is older than its netlist or SPEF, or where any input changes during
the run, and the top was compared again on one build.

Results
=======

The worst difference of model slack less flat slack, by kind of arc, is
given in the following table. A positive figure means that the view is
optimistic. No level has a path through it from input to output.

========  ======  =========  ==========  ===========  ===========  ========
Level     Corner  Setup      Hold        Output,      Output,      Result
                  (ps)       (ps)        late (ps)    early (ps)
========  ======  =========  ==========  ===========  ===========  ========
txe_tile  SS      -0.35      +0.01       -0.47        -0.35        pass
txe_tile  TT      -0.32      -0.01       -0.28        -0.21        pass
txe_tile  FF      -0.31      +0.01       -0.26        -0.21        pass
txe_top   SS      +2.64      -0.44       -1.16        -1.05        pass
txe_top   TT      +2.65      -0.36       -0.88        -0.64        pass
txe_top   FF      +2.68      -0.31       -0.61        -0.56        pass
========  ======  =========  ==========  ===========  ===========  ========

Each tile corner compares 29,088 slacks (404 arcs) and each top corner
24,984 (348 arcs). The worst setup figure of the top is ``ring_in_cmd[0]`` at a
data slew of 160 ps, into ``u_ring.frame[108]``. A tile corner takes about a
minute and a half on four threads, and a top corner about 14 minutes, almost
all of it in the flat session.

The reset arcs with the constraints' bound and with it lifted are given in
the following table (SS, clock and data slew 10 ps, rising edge).

============  ==========  ================  ================  ============
Input         Bound       Flat slack (ps)   View slack (ps)   Difference
============  ==========  ================  ================  ============
rst_n         in place    965.65            1236.27           +270.62
rst_n         lifted      1204.07           1204.27           +0.20
ring_rst_n    in place    9935.47           10059.40          +123.93
ring_rst_n    lifted      10027.05          10027.40          +0.35
============  ==========  ================  ================  ============

A copy of the tile's SS view with the setup table of op_kind (data rising)
moved by 15 ps failed ``make test-compare-models`` as expected::

    FAIL setup input setup: worst -14.99 ps at op_kind rise, clock 10 ps, data 160 ps, load 46.08 fF
    MODEL COMPARISON FAIL (txe_tile, ss): 36 of 29088 paths over 10 ps, 1 failed checks

A missing view fails the level and corner (``FAIL missing``) and the summary.

Not checked
===========

The views' clock tree path arcs, minimum pulse width and minimum period are
not compared. The timer does not use them in path timing (it reports no
network latency at the view's clock pin), and the insertion delay is
measured by flat timing. Only the functional mode is compared, since no view
is written for scan shift. ``scan_en_out`` of the top has no arc, and is
constant under the functional case analysis on both sides. The top's views
hold the tile's views, so its figures include the tile view's own error.
The conditions sample every table but do not visit each of its points, and
the resets' recovery is compared without the constraints' bound.
