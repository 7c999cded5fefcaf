=====================================================
133 Wide-memory derivative: top
=====================================================

The derivative's top (txe_top_wide) was built with make MEM=wide THREADS=6 to
8 in the working checkout, on revision B's tile. The tile was rebuilt from
nothing and came out the same file for file as a build of release 1.3's
commit 692eec7 in a clean clone (netlists, DEF, views and GDS, 15 of 15, by
scripts/compare_builds.py). The final layout is that of the layout scripts
of commit ccb836f, which sign-off took in runs/134. The layout of commit
3450e2c was built twice from synthesis, once with a route floor that the
commit does not hold, and the two builds gave the same 18 files. Commit
ccb836f changed its ECO stage alone.

Faults and fixes
================

Six layouts were built before the final one. Each fault below was found by
a check or a stopped stage, and each fix is in the commit named.

1. Register regions empty (commit 7945cec). The first layout met timing
   (+9.6 ps setup at SS, +5.0 ps hold at FF), but its placed DEF showed the
   six register regions empty but for filler. The floorplan stage had put
   each bank's ten C1 registers and each SRAM's 512 data registers into
   their groups, and the scan stage then replaced every flop with a new
   instance of its scan twin, which joined no group. The placer kept every
   other cell out of the regions, so all 2,048 data registers stood in the
   edge strips and the C1 registers beside the sequencer. The scan swap now
   keeps the group. The floorplan check also fails now where a register
   lies outside its region (commit fc05354); on the first layout it failed
   all six::

       FAIL region bank0_channel0 holds its 512 registers (512 found, 512 outside)
       FAIL region bank0_control holds its 10 registers (10 found, 10 outside)

2. Bench copy missing (commit d1ab41c). The first sign-off of the second
   layout failed its design check on the fresh build folder, which had no
   bench copy. make signoff now makes the copy first.
3. Pins one track off (commit 3482e34). make lef-pins found 155 pin shapes
   of rtr_tx, rtr_rx and ins one M5 track off release 1.0.1's, because the
   floorplan centred them on the derivative's edge strips, 0.19 um wider
   than release 1.0.1's. They are now centred on release 1.0.1's strips.
4. Spares out of reach (commit 1edce5b). make spare-figures found every kind
   of spare 13.0 to 13.7 um from the cells at W1's pin edge, over the 13 um
   limit, since legalization had moved the 21 groups that the cover placed
   in the regions out of them. A spare placed inside a region now joins its
   group.
5. Global route stopped (commit 3450e2c). With the pins moved, one flop of
   the row buffer was 2.3 ps over its slew limit at global route. That sent
   the whole design through repair_design, which buffered 6,594 nets into
   and over the tiles, and the second global route stopped with GRT-0116
   (4,434 overflowing gcell edges). The route stage now upsizes the driver
   of each failing net alone::

       electrical repair: u_row.collect[6].slice_q[36]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L for rebuffer1273/A

   The layout before it had stopped once more, at -10.2 ps of hold at FF
   after the global route's repair, against the route's floor of -10 ps.
   The floor was lowered for one build and raised again once the final
   layout stood at -1.4 ps there. The two builds are the same file for file.

6. Instruction port hold in flat timing (commit ccb836f). The clean
   checkout's own checks of the layout of commit 3450e2c (runs/134) found
   flat timing at FF 0.5 ps short of hold on five paths from ins_data into
   u_ins.skid_fields, which sign-off gave +5.3 ps::

       FAIL func hold slack at ff -0.5 ps
       u_ins.skid_fields[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  212.6  212.1   -0.5 (VIOLATED)

   The port budgets refer to the mean clock arrival of every register, and
   flat timing counts the tiles' 14,520 registers in it (182.0 ps at FF,
   against 187.7 ps for the top's own), so every input path has about 6 ps
   less hold there than in sign-off, which reads the tile as its view. The
   ECO stage of the derivative now repairs the instruction port's inputs to
   10 ps more hold, which took 23 hold buffers.

No release has regions or a failing limit at its global route, and the tile
of revision B placed and routed to the same databases after each of these
commits, so release builds are unchanged (runs/134).

The first and the final layout are compared in the following table.

========================================  ====================  ====================
Figure                                    First layout          Final layout
========================================  ====================  ====================
Data and C1 registers in their regions    none                  all 2,068
Spares in the regions                     none                  21 groups
Setup at placement, SS                    +16.4 ps              +12.5 ps
Ready decision at placement, SS           +206.0 ps             +182.4 ps
Global route overflow of the flow         21 tracks             6 tracks
Router violations                         0                     0
Top cells, final                          24,925                23,632
Top cell area, utilization                4,127.0 um2, 52.9%    3,992.6 um2, 52.4%
Setup at SS, hold at FF, final            +9.6, +5.0 ps         +7.0, +5.1 ps
Insertion delay and skew at SS            339.0, 86.9 ps        332.2, 69.5 ps
========================================  ====================  ====================

Holding the data registers at their pins saved 1,293 cells, most of them
repair buffers on the data wires.

Floorplan
=========

The floorplan report gives the macros and regions::

    W0                                    102.020 to 135.270 um
    W1                                    135.270 to 168.520 um
    region bank0_control                  125.226 90.180 145.314 91.260 um, 10 registers
    region bank0_channel0                  91.976 95.808 102.020 179.808 um, 512 registers
    region bank1_channel1                 168.520 0.576 178.564 84.576 um, 512 registers
    taps                                     1978

Placement and trial route
=========================

The placed top met +12.5 ps of setup at SS and +4.2 ps of hold at FF with an
ideal clock. make trial-route MEM=wide then routed the placed top, globally
and in detail, without saving a stage::

    global route overflow (tracks)                     18
    router violations                                   0
    overflowing gcells, elsewhere                      18
    overflowing gcells, bank0_channel0                  0
    overflowing gcells, pin channel of u_bank0.sram[0].u_sram.u_ram        0
    router markers, pin channel of u_bank1.sram[1].u_sram.u_ram        0

The 18 overflowing gcells lie at the two mouths of the channel between the
tile rows, where it meets the edge strips
(doc/images/txe_top_wide_trial_congestion.png), as in revision B. No pin
channel and no region shows overflow or a marker, so the 523 pins of each
SRAM were reached without a blockage or keep-out.

Full flow
=========

The clock tree stage left setup at -39.4 ps at SS and hold at -3.7 ps at FF
after its repair, on the receive path from the router's port, which the ECO
stage mends. The global route overflowed 6 tracks, its repair left -40.8
and -1.4 ps, and the detailed route no violation. After extraction the route
stage stood at -30.4 ps and -1.0 ps. The ECO stage delayed the clock of 5
receive registers, repaired hold, and repaired the instruction port's inputs
to 10 ps more hold, adding 78 cells in all (23 for the port), which left
+7.0 ps of setup at SS and +5.1 ps of hold at FF. The final clock report gives 332.2 ps of insertion
delay and 69.5 ps of skew at SS.

Path groups
===========

make path-groups MEM=wide and REV=b (scripts/path_groups.tcl, one corner a
session) give the worst slack of each group, on the derivative's layout and
on revision B's of a clean clone of commit 692eec7, in ps, as given in the
following table. Setup is at SS and hold at FF.

=======================  ==============  ==============  ==============  ==============
Group                    Placed, setup   Placed, setup   Final, setup    Final, setup
                         derivative      revision B      and hold,       and hold,
                                                         derivative      revision B
=======================  ==============  ==============  ==============  ==============
Ready decision           +182.4          +118.0          +148.8, +10.3   +113.5, +8.2
Register to register     +156.9          +118.0          +152.8, +5.1    +109.9, +5.1
Receive path             +12.5           +27.0           +7.5, +8.9      +15.7, +9.7
Into SRAMs               +545.4          +617.6          +541.8, +5.4    +597.8, +7.7
From SRAMs               +751.7          +718.7          +743.1, +128.8  +740.2, +139.7
Row buffer to write      +470.2          +423.3          +427.6, +9.1    +120.5, +7.9
Read data to row         +733.8          +717.7          +686.1, +8.4    +667.2, +6.5
Read data to slices      +694.3          +692.9          +561.5, +28.7   +645.5, +17.7
All                      +12.5           +27.0           +7.5, +5.1      +15.7, +5.1
=======================  ==============  ==============  ==============  ==============

The ready decision gains 64 ps at placement and 35 ps at the end. The
derivative's worst path is the receive path from the router's port, whose
budget is the release's, as in revision B.

Memory column
=============

make memory-column MEM=wide (scripts/memory_column.py on the final DEF)
gives the register places and the SRAM grid's straps. The figures derived in
the specification are given beside them in the following table, with
revision B's from the same script.

==========================================  ====================  ==============  ==============
Figure                                      Derived               Derivative      Revision B
==========================================  ====================  ==============  ==============
Read registers, median x, west and east     96.998, 173.542 um    94.72, 174.47   101.95, 159.08
(bank 0)
Read register to the far tile's pin in x    92.4 um               90.1, 91.4      97.3
Sequencer to bank 0's and bank 1's C1       42 to 64 um           50.3, 51.3      78.7, 57.6
(x plus y)
M5 pairs of the SRAM grid, W0 and W1        12 and 11             12 and 11       6, 6, 5, 6
==========================================  ====================  ==============  ==============

Every read and write data register of a bank lies between 92.02 and
99.58 um (west) or 169.61 and 177.17 um (east), inside its channel region.
The row buffer's registers (u_row, 1,153) spread over the whole die in both
layouts, so no median of them stands for the row buffer's place, and its
wires are compared by their path groups above.

Not checked here
================

Sign-off, the IR drop map of the memory column and the release bars are in
runs/134, and the DRC of the top in runs/135.
