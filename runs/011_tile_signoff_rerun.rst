==========================================
011 Lane tile signed off again
==========================================

The tile's RTL did not change in the second plan review, but its sign-off
configuration runs the top's bench, which did: four directed tests, port
timing monitors, and ring and core resets held for at least three cycles of
their clocks. The tile was rebuilt from its floorplan by the same make run that
rebuilt the top, because its stage stamps had changed, and the routed DEF came
out identical to run 010's by SHA-256. Only the GDS differs, by the date in its
header. ``signoff run signoff/txe_tile.toml --record`` was then run whole.

Result
======

The verdict, and the checks whose inputs changed, as the command printed them::

    SIGNOFF PASS txe_tile: 26 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, goals, faults, record
    PASS  coverage     3 of 3 items passed, 469 s
            note: lines: 100.0% by the design's own bench alone
            note: branches: 100.0% by the design's own bench alone
    PASS  bench        14 of 14 items passed, 508 s
    PASS  power        3 of 3 items passed, 602 s
    PASS  gatesim      22 of 22 items passed, 662 s
    PASS  mutants      2 of 2 items passed, 736 s
    N/A   record       34 figures were written to runs/signoff.csv, not compared

The record was rewritten because the ring reset sweep of the bench now uses
pulses of 30 to 37 ns, as the three-cycle minimum requires, and its split
between points that kept the mapping and points that took the defaults moved.
The figures that changed are given in the following table. Every other figure
of run 010 is unchanged, among them setup +49.8 ps at SS, hold +4.9 ps at FF,
8,133 cells and 0.14% static drop.

===================================  ==========  ==========
Figure                               Run 010     This run
===================================  ==========  ==========
Ring reset sweep, mapping kept       13          12
Ring reset sweep, defaults taken     7           8
Power, workload at TT (mW)           2.523       2.521
===================================  ==========  ==========
