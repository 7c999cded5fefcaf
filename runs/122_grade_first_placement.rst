=====================================================
122 Grade of 1.0 GHz: slack by path group
=====================================================

The 1.0 GHz grade was planned on two figures, the tile's +49.8 ps and the
top's +25.7 ps of sign-off slack at 937.5 MHz. The top's figure is the router
receive path, and its register-to-register slack had never been stated. This
run gives the worst slack of every path group at both levels, first from
release 1.0.1's placed and routed databases and then from the grade's first
placement and its routed database, so that the levers of the grade rest on
measured figures.

Method
======

make path-groups (scripts/path_groups.tcl) loads one stage of both levels at
one corner a session, with the functional constraints of the build's period.
A placed stage is timed with its ideal clock and placement parasitics, with
the SRAMs' 40-ps clock lead of the placement step, as the flow's placement
report. A routed stage is timed with its tree on the flow's extracted wires,
so its figures are a few picoseconds from sign-off's. The ready decision is
taken as the paths from the sequencer's registers and the input queues'
occupancy registers to the address generators, queues and banks. Its path at
the released placement is the one that the specification gives as +89.6 ps
(runs/101), now +90.2 ps on the frozen RTL.

The grade's build was make GRADE=1ghz on commit 36527df. Synthesis reads the
grade's constraints and maps to LVT alone. It met 1,000 ps in its own estimate
with 6,748 tile cells (6,738 at 937.5 MHz) and 15,770 top cells (15,485). The
tile's placement has no timing repair, so its placed figures are LVT alone.
The top's placement step repairs setup with SLVT free (lever 1).

Results
=======

Worst setup slack at SS, in ps, by path group, is given in the following
table. The ready decision reads and writes registers of the top only.

=======================  ============  ============  ============  ============
Path group               1.0.1 placed  1.0.1 routed  Grade placed  Grade routed
=======================  ============  ============  ============  ============
Tile, register to        +53.5         +44.5         +42.6         +73.3
register
Tile, input to register  +193.2        +154.2        +176.5        +170.4
Tile, register to        +330.0        +305.4        +296.5        +263.7
output
Top, register to         +90.2         +68.5         +150.2        +122.7
register
Top, into clock gates    +216.2        +88.8         +322.6        +197.8
Top, input to register   +25.6         +20.9         +38.6         +18.9
Top, register to output  +41.4         +51.7         +80.3         +91.8
Top, into macros         +144.9        +72.1         +90.3         +104.5
Top, from macros         +744.7        +693.5        +622.3        +604.1
Top, ready decision      +90.2         +68.5         +150.2        +122.7
=======================  ============  ============  ============  ============

The top's input-to-register group is the router receive path
(rtr_rx_data[35] and [36] into an input queue's count, open flag or write
select). At the top the register-to-register group and the ready decision
share their worst path, from the sequencer's next_first registers to an
address generator's next row. The grade's routed tile came out 29 ps better
than its placement, because setup repair after the tree took 131 SLVT cells
(1.6% of the tile's cells) on the paths that failed its 10-ps margin.

Hold at FF on the receive path and the ready decision (row 22 of the
grade's review), in ps, is given in the following table.

==========================  ============  ============  ============  ============
Path                        1.0.1 placed  1.0.1 routed  Grade placed  Grade routed
==========================  ============  ============  ============  ============
Receive path, hold at FF    +8.3          +5.6          +7.2          +6.9
Ready decision, hold at FF  +16.7         +12.1         +14.6         +12.3
Ready decision, setup at    +90.2         +68.5         +150.2        +122.7
SS
==========================  ============  ============  ============  ============

Decision
========

No path group misses at the grade's first placement, and the planned miss of
the tile (about 17 ps) did not appear, because synthesis at 1,000 ps shortened
the tile's worst path by about 56 ps of the 66.7 ps that the period lost. Lever 1
alone is taken: SLVT for setup repair only, from the flow's own repair. The
placement and clock of release 1.0.1 are kept as they are, with the port
register window, and lever 3 is not used, so the RTL stays frozen. The SLVT
share and the receive path's hold at FF are followed in the grade's sign-off
runs.

Not checked
===========

These are the flow's figures, not sign-off's. The SRAM has a typical view
only, so every top figure is an estimate.
