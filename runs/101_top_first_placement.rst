==========================================
101 Top, first run through placement
==========================================

The top was taken from synthesis through floorplan, power grid, scan and
placement with ``make place-top``, with the tile timed by a view written from
the tile's placed database in the top's build folder. The run settled three
settings of the flow: the placement growth behind the die, the SRAM clock
lead before the clock tree, and the side of the router port's pins.

Cause
=====

The first placement came out at 53.0% against 51.6% planned. The die had
been sized for 6% of placement growth over the scan netlist, but
timing-driven placement, port buffers and repair added 18%::

    [INFO GPL-1013] Total timing-driven delta area: 465.89 (+14.13%)
    [INFO RSZ-0027] Inserted 93 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 65 BUFx2_ASAP7_75t_L output buffers.

Setup repair also padded the SRAM write data for hold with ideal clocks,
although the clock tree is to clock the SRAMs 40 ps ahead of their registers::

    [INFO RSZ-0046] Found 65 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -19.876 | -6438.002 | u_bank1.sram\[1\].u_sram.u_ram/wd_in[32]
    [INFO RSZ-0032] Inserted 128 hold buffers.

With the receive side of the router port over the west edge strip, the input
queues were placed under their pins while the sequencer stayed with the
address generators and descriptors, which follow the instruction port on the
east. The queue loop of the ready decision then crossed the die (178 um).

Fix
===

The placement growth is set to 18%. The SRAM clock pins get a latency of
-40 ps in the placement step only, until the tree builds the real lead. The
receive side of the router port and its credits moved over the east edge
strip, beside the instruction port and the control path, and the transmit
side over the west one, beside the row buffer's serializer.

Results
=======

The first two columns are one RTL (22:49) and the same 18% growth, before and
after the pin and clock-lead changes. The third column is the same flow on the
RTL of 22:55, whose sequencer change lengthened the router receive path, and
stands as the top's placed result.

==============================  ===============  ===============  ===============
Figure                          Before           After            RTL of 22:55
==============================  ===============  ===============  ===============
Setup WNS at SS (ps)            +9.2             +13.0            -21.2
Setup TNS at SS (ps)            0.0              0.0              -53.3
Hold WNS at FF, ideal (ps)      -19.7            -0.6             -1.2
Hold buffers in placement       128              0                0
Ready decision to queues        +143.3, 178 um   not measured     +89.6, 132 um
Top utilization, placed         52.1%            52.0%            51.8%
Placed cells (no taps)          22,302           21,465           20,904
Cell area, no taps (um2)        3,845.4          3,811.0          3,710.9
==============================  ===============  ===============  ===============

With the earlier 6% growth the same flow had placed the top at 53.0%. The
three failing endpoints of the last run are write selects and a count of
input queue 1, reached from ``rtr_rx_data[32]`` through 12 gates (334.8 ps
from the pin against 285 ps in the plan). Global placement ended at an
overflow of 0.0997. The floorplan check passed and all nine chains were
complete (783 to 786 top flops in chains 0 to 7, 323 ring flops in chain 8).

Not checked
===========

The clock tree, routing, hold with real clocks, the shift mode and IR drop
were not run. Timing rests on placement parasitics, on the SRAM's typical-only
model (estimates) and on a tile view that is not the tile flow's own. The
RTL of 22:49 was not kept, so the first two columns cannot be rerun.
