==========================================
102 Top floorplan check on known faults
==========================================

The top's floorplan and scan check (``scripts/check_top_floorplan.py``) was
run on the placed DEF of run 101 and on a copy with four faults made by
``tests/cases/txe_top_floorplan_faults.py``. The run decided that the check
is kept in ``make ci-top`` as it stands.

Cause
=====

A check that passes everything proves nothing, so each target it holds had
to fail once. The faults are a north-row tile left unmirrored, ``scan_out[3]``
moved two M6 tracks off ``scan_in[3]``, chain 3 cut after its tile, and an
inverter moved into the blocked gap between two tile columns. The checker
first reported 653 cells in macro halos on the good layout, which were cells
touching a halo's edge, and broken chains wherever a flop also drives an
output port; both were faults of the checker, fixed before this run.

Fix
===

Overlaps are judged with a 0.1-nm margin, and a chain step takes only scan
inputs, the tile's ``scan_in`` and the chain's own ``scan_out``. ``make
check-top-bad`` requires every listed fault to appear as a failing line.

Results
=======

The good layout passed all 106 lines. The faulty copy failed on eight::

    FAIL u_tile0 in the north row is MX (N)
    FAIL u_tile0 pins face the channel (north)
    FAIL no cell in a macro halo (1 found ['_17241_'])
    FAIL no cell in a hard blockage (1 found ['_17241_'])
    FAIL every cell within 25.0 um of a tap in its row (1 beyond)
    FAIL ring and scan pins at identical offsets west and east ([('scan_in[3]', 'scan_out[3]')])
    FAIL chain 3: scan_in[3] to scan_out[3] through ['u_tile3'] and 0 flops on clk: 0 successors after u_tile3
    FAIL every scan flop in exactly one chain (6590 scan flops, 783 not, such as ['u_agen_a.next_q\\[0\\]$_SDFF_PP0_', ...])
    FAILED: 8 failures

The following table gives the outcome of each injected fault.

==========================================  ==============================
Fault                                       Lines that failed
==========================================  ==============================
North-row tile at R0                        orientation, pin edge
scan_out[3] moved 0.128 um                  identical offsets
Chain 3 cut after its tile                  chain 3, every flop chained
Inverter in a blocked gap                   blockage, halo, tap distance
==========================================  ==============================

Not checked
===========

Routing layers are held only through the flow's settings, the pins and the
supply layers, as nothing is routed yet. Utilization, pin sides and layers,
SRAM orientation and the channel widths were not damaged in this copy.
