===========================================
005 Lane tile, clock tree and hold margin
===========================================

The placed tile was taken through the new clock tree stage (``make
cts-tile``), which builds the tree, reads the constraints again so that the
port budgets count from the mean register arrival, and repairs setup and hold
on placement estimates. The run decided the tree's settings, added port
buffers to the placement, and showed that a hold margin of 10 ps costs more
area than the tile's outline holds.

Cause
=====

The tree is built from a ``BUFx12`` root with ``BUFx4`` to ``BUFx12``
buffers, with clock wires estimated as M5 and a skew bound of 20 ps. The
tree itself met its aims at once. The tile clock summary read as follows::

    == tree built
    corner   registers    min_ps   mean_ps    max_ps   skew_ps
    ss            1801     160.5     167.2     173.4      12.9
    ff            1801      89.4      96.7     100.9      11.4

Before repair, hold failed at 1,082 endpoints within a 10 ps margin. With no
margin only about 160 failed: the 136 input ports, whose budgets allow a
minimum delay of 0 against the mean arrival, and about 30 scan chain hops at
FF, where ``QN`` feeds the next ``SI`` with no logic between. The rest lie
between 0 and 10 ps, nearly all of them chain hops. Padding every one of them
took 1,290 hold buffers and raised the placed area from 1,250 to 1,377 um2,
or 60% of the core, against the tile's target of 58%.

The placed tile also had no buffer on its ports, which the electrical check
of sign-off requires.

Fix
===

The hold margin was cut to 5 ps, which still covers the few ps that hold
loses when the tile is timed flat inside the top. Repair then padded 382
endpoints with 709 buffers and the area came to 1,337 um2 (58%). The
placement stage now runs ``buffer_ports`` before ``repair_design``, which put
a buffer on each of the 136 inputs and 66 outputs and left placed setup at
+53.5 ps.

Results
=======

The figures after repair at each margin are given in the following table, at
SS for setup and at FF for hold, with placement estimates.

==========================  ==============  ==============
Figure                      Margin 10 ps    Margin 5 ps
==========================  ==============  ==============
Setup WNS (ps)              +34.2           +36.9
Setup TNS (ps)              0.0             0.0
Hold WNS at FF (ps)         +10.0           +5.7
Hold WNS at SS (ps)         +24.6           +19.4
Hold buffers                1,290           709
Area with taps (um2)        1,377           1,337
Utilization                 60%             58%
==========================  ==============  ==============

Shift mode gives the same hold figures as the functional mode, because the
functional constraints leave ``scan_en`` free and so time the chain's hops at
the core clock.

Not checked
===========

These figures rest on placement estimates. The routed and extracted figures
are in run 006.
