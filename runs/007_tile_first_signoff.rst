==========================================
007 Lane tile, first whole sign-off run
==========================================

The routed tile of run 006 (``9_final.def``, ``9_final.gds`` and the
synthesized netlist) was given to the sign-off command whole, with the
configuration ``signoff/txe_tile.toml``. The tile is tested where it stands,
as ``dut.u_tile0`` of the top-level testbench, which was still being written.
The command ran twice. The first run judged every check. The second ran with
``--record``, to write the tile's figures into ``runs/signoff.csv``.

Cause
=====

Every layout, timing, deck and logic check passed in the first run. Sign-off's
own extraction gave a little more setup slack than the flow's and the same
hold slack::

    figures: bench_vectors_per_cycle=0.98 ... cell_area_um2=1327.2
    wire_length_um=37189 power_mw=2.52 period_ns=1.0667
    setup_slack_ns=0.049815 hold_slack_ns=0.004942

Three checks failed::

    FAIL  coverage     2 of 3 items passed
            fail branches: 86.667 % (at least 90), 39 of 45 covered; not
            rtl/txe_lane.v:123 (cond_then), rtl/txe_lane.v:125 (cond_then),
            rtl/txe_lane.v:206 (cond_else), rtl/txe_lane.v:264 (elsif) and 2 more
    FAIL  mutants      1 of 2 items passed
            fail all: 66.667 % (at least 85), 20 of 30 caught
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for txe_tile

Coverage and mutants rest on the testbench, whose stimulus does not yet reach
six branches of ``txe_lane`` or catch ten of the thirty mutants drawn (among
them ``cancelled``, ``pair_count`` and ``large_fraction`` of the lane). Neither
belongs to the layout flow. The record check had no row of the tile to compare
with.

Fix
===

The second run wrote eleven figures of the tile into ``runs/signoff.csv``.
By then the testbench had been changed to use a class from a new file that the
tile's bench list in ``designs/txe_tile.json`` does not name, so the bench did
not build and bench, gatesim, power and IR drop could not run. Their figures
are those of the first run. The coverage and mutant misses are left to the
testbench and are listed as pending.

Results
=======

The outcome of each check in the two runs is given in the following table.

========================================  ==============  ===================
Check                                     First run       Run with record
========================================  ==============  ===================
lock, design, size, structure             pass            pass
placement, grid, routing                  pass            pass
drc, lvs                                  pass            pass
parasitics, corners, slack, clocks        pass            pass
electrical, sdc, constrained, exceptions  pass            pass
equiv, rtl, crossings                     pass            pass
bench, gatesim                            pass            bench does not build
power, ir                                 pass            bench does not build
coverage                                  86.7% branches  bench does not build
mutants                                   20 of 30        bench does not build
record                                    no row          written
========================================  ==============  ===================

The main figures of the first run are given in the following table.

==================================  ==================
Figure                              Value
==================================  ==================
Setup slack, worst mode and corner  +49.8 ps (SS)
Hold slack, worst mode and corner   +4.9 ps (FF)
Clock latency, SS, with port driver 160.4 ps
Clock skew                          16.6 ps
Clock slew at TT                    21.5 ps
Port register skew                  9.6 ps
Router violations, DRC violations   0, 0
Cell area                           1,327.2 um2
Utilization                         58.5%
Power, workload                     2.52 mW
Static IR drop                      0.14% (0.95 mV)
Vectors per cycle                   0.98
==================================  ==================

Not checked
===========

The rtl check's proof was not complete: 21 of 5,468 compare points (bits of
``c5_product_fraction`` in the lanes) rest on 20,000 random cycles. The DRC
deck's 9,158 markers in the eight rules that stock blocks also break were not
judged. The timing views were not compared with flat timing of the top.
