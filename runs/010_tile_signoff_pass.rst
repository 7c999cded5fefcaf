==========================================
010 Lane tile signed off
==========================================

The routed tile of run 006, unchanged since, was given to the sign-off command
whole after the testbench was complete and the tile's unit bench had joined
its configuration as an extra bench. The first run of this kind failed only
the record check, because the extended bench prints new figures (the SETDESC
and length-0 gaps, the ring reset sweep). The figures were recorded with
``signoff run signoff/txe_tile.toml --only bench --record``, and the whole run
was repeated on commit ebcfa64.

Result
======

The verdict and the checks, as the command printed them::

    SIGNOFF PASS txe_tile: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 9 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  electrical   13 of 13 items passed, 49 s
    PASS  parasitics   3 of 3 items passed, 50 s
    PASS  equiv        5 of 5 items passed, 50 s
    PASS  corners      11 of 11 items passed, 51 s
    PASS  slack        30 of 30 items passed, 52 s
    PASS  crossings    2 of 2 items passed, 68 s
    PASS  routing      6 of 6 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  exceptions   3 of 3 items passed, 151 s
    PASS  constrained  19 of 19 items passed, 151 s
    PASS  clocks       10 of 10 items passed, 151 s
    PASS  sdc          20 of 20 items passed, 151 s
    PASS  bench        14 of 14 items passed, 298 s
    PASS  power        3 of 3 items passed, 379 s
    PASS  rtl          6 of 6 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 441 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  gatesim      22 of 22 items passed, 508 s
    PASS  mutants      2 of 2 items passed, 581 s
    PASS  drc          3 of 3 items passed, 594 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       36 of 36 items passed, 0 s

The main figures of the run are given in the following table.

==================================  ==================
Figure                              Value
==================================  ==================
Setup slack, worst mode and corner  +49.8 ps
Hold slack, worst mode and corner   +4.9 ps
Clock latency at SS, with driver    160.4 ps
Clock skew                          16.6 ps
Clock slew at TT                    21.5 ps
Placed cells                        8,133
Cell area                           1,327.2 um2
Utilization (sign-off's figure)     58.5%
Static drop                         0.14% (0.95 mV)
Power, workload                     2.52 mW
Router violations                   0
DRC markers beyond stock rules      0
==================================  ==================

Not checked
===========

Twenty-one of 5,468 RTL compare points, bits of the lanes' product fraction, rest on 20,000 random
cycles rather than a proof, as the command notes. The kit has no antenna rules.
