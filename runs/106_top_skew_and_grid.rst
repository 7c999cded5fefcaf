==========================================
106 Top channel congestion, skew and grid
==========================================

After the fix of run 105 the top was taken through the whole flow four times
(``make handoff``). The runs decided the global-route layer adjustments, the
bound that keeps the SRAM lead within the skew limit, the names of the scan
output buffers, the port buffers' protection and a denser power grid.

Cause
=====

With the chains in clock order and a hold margin of -1 ps on the global
routes, the second global route failed in the channels between the tile rows::

    [WARNING GRT-1285] 979 nets must cross the edge of the area from (66.1, 85.5) to (74.7, 94.6) um,
                       but at these settings the router counts 844 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion map had every overflowing edge horizontal and in those
channels, on M2 (3,506), M4 (2,916) and M6 (1,160), while M3, M5 and M7 were
13 to 25% used. Once routed, the skew over registers, SRAMs and tile
registers came to 100.7 ps at SS, over the 100 ps limit: the SRAM lead had
been bounded against the registers that drive each SRAM, and the latest
register of the die, a tile register at 322.7 ps, was 100.7 ps after the
earliest SRAM pin.

Sign-off (run 107, first part) then found parasitics missing on twelve nets
and the power run stopped (``instance scan_out\[7\]_driver:A not found``):
the scan output buffers were named after their ports, brackets included,
which the extracted parasitics take for a bus bit. Setup repair had also
taken the port buffers off three router inputs, and the merged GDS carried
the SRAM abstract's pin and supply shapes, whose 24 nm ends broke the deck's
40 nm M4 rule 444 times at the SRAM pin edges. The flow's own static drop at
SS was 1.73% of VDD against the top's 1.5% share. Taking one layer's
resistance away at a time showed M5, M6 and M7 each behind 0.4 to 0.6 points
of it.

Fix
===

The horizontal layers keep back less on the global routes (M2 0.20, M4 0.10,
M6 0.05; M3, M5 and M7 0.20, 0.10 and 0.10). The SRAM tree net is chosen so
that each SRAM pin stays within 80 ps of the latest register at SS, tile
registers included, which leaves 20 ps for what routing moves. The scan
output buffers are named ``scan_out_K_driver``. Every buffer on a port's net
is kept from the clock tree on. The SRAM stays an empty cell in the GDS, as
the kit gives it. The core grid's M5 straps are at a 2.7 um pitch and its M7
straps at 10.8 um, which brought the flow's drop at SS to 0.83%.

Results
=======

The columns are the four runs in order.

==============================  ============  ============  ============  ============
Figure                          Layers kept   SRAM bound    Names, ports  Denser grid
                                back less     80 ps         as before     and GDS
==============================  ============  ============  ============  ============
Global route overflow (tracks)  12            17            17            32
Router violations               0             0             0             0
Setup WNS at SS (ps)            -8.4          +1.1          +1.1          -17.1
Hold WNS at FF (ps)             +7.0          +7.3          +7.3          +5.9
Insertion delay at SS (ps)      322.7         332.6         332.6         326.8
Skew at SS (ps)                 100.7         83.2          83.2          85.1
Top cells                       23,271        23,580        23,580        23,619
Static drop at SS, flow (%)     -             -             1.73          0.83
==============================  ============  ============  ============  ============

The figures are those of the final stage on extracted wires. The third
column is the second run's database, on which sign-off was run; its fixes
changed no figure of the flow. The setup miss of the last run is the router
receive path into the write selects of input queues 1 and 2, nine gates from
the pins, whose port buffers may no longer be taken out.

Not checked
===========

The drop figures are the flow's own estimate at SS with default activity
and the SRAMs' Liberty power, not sign-off's.
