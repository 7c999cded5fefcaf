======================================
113 make signoff from a clean checkout
======================================

``make signoff THREADS=8`` was run in a fresh clone of commit b70a7d7, with an
empty home folder, so that every stage, view and sign-off run was rebuilt from
committed files alone. It took 78 minutes on 15 cores, while CI ran beside it
for the first six.

Result
======

The summary, as make printed it::

    PASS rebuild-tile (57 s)
    PASS rebuild-top (324 s)
    PASS signoff-txe_tile (552 s), SIGNOFF PASS
    PASS signoff-txe_top (1489 s), SIGNOFF PASS
    PASS scan-chains (12 s)
    PASS xprop (5 s)
    PASS flat-timing (38 s)
    PASS ir-total (3 s)
    PASS abutment-timing (10 s)
    PASS compare-models (2006 s)
    PASS utilization (3 s)
    PASS slvt-share (2 s)
    PASS edge-pins (2 s)
    SUMMARY passed: rebuild-tile rebuild-top signoff-txe_tile signoff-txe_top scan-chains xprop
        flat-timing ir-total abutment-timing compare-models utilization slvt-share edge-pins;
        open: none; failed: none

The verdicts of the two sign-off runs::

    SIGNOFF PASS txe_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS txe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       40 of 40 items passed, 0 s

The routed DEF of each level came out identical by SHA-256 to the one of runs
011 and 112, and the record check found every figure within 2% of
``runs/signoff.csv``, so the figures of those runs stand for this one. The lock
check had nothing to compare in the clone, which has no locked limits beside
it. It passed in runs 011 and 112, which ran in the project's own work tree.
