==========================================
105 Top sign-off finds a broken netlist
==========================================

The first whole sign-off run of the top (``signoff run signoff/txe_top.toml``)
was taken on the routed database of run 104. It was stopped after the logic
and simulation checks had failed, because the final netlist no longer did
what the synthesized one does. The run decided how the clock-order step of
run 103 finds the end of a chain.

Cause
=====

Equivalence and the gate-level workload both failed, and some nets came out
of extraction incomplete::

    fail registers: 7 of 6600 registers' next states differ from the synthesised netlist:
         u_bank0.write_data_q[217], u_bank1.write_data_q[217], u_dist.slice[1].a_q[50], ...
    fail macros: 3 of 2208 macro inputs differ from the synthesised netlist: u_tile6/op_b[34], ...
    fail final/test=workload: ERROR cycle 6928 (workload): output queue 0 word 2 is 451bc414, expected 451bc40f
    fail SS: 14 of 26153 loaded nets have no or partial parasitics: _00005_, _04862_, net1075, net1221, ...

When a chain is ordered again, its new last flop feeds the buffer that drives
``scan_out``. That buffer was found by walking back from the port to the first
buffer whose input a flop drives. On seven chains placement had put a repair
buffer (``rebuffer1221`` and the like) on the old last flop's output, which
drove the scan output and the flop's functional loads alike. Moving its input
to the new last flop moved those loads with it, so seven registers and three
macro inputs took their data from the wrong flop.

Fix
===

The walk back from the port stops at the last buffer whose output feeds the
port's path alone. A shared repair buffer stays where it is, and only the
buffer behind it moves to the new last flop. All nine chains were traced on
the new database: 6,596 flops in chains of 787, 784, 783, 784, 784, 784, 783,
784 and 323, each ending in its ``scan_out``.

Results
=======

The check results of the stopped run and of the first complete run after the
fix (run 107, on the database of run 106's third column) are given in the
following table.

==============================  ======================  ======================
Check                           Run 104 database        After the fix
==============================  ======================  ======================
equiv                           7 registers, 3 pins     pass
gatesim, final netlist          workload fails          pass (22 runs)
rtl                             not reached             pass
parasitics                      14 nets incomplete      12 nets (run 106)
==============================  ======================  ======================

Not checked
===========

The run was stopped before timing, routing, DRC and LVS had finished.
