..
   ============================================================================
   spec.rst  Sparrow-TXE design specification
   ============================================================================

################################
Sparrow-TXE Design Specification
################################

========
1 Design
========

Sparrow-TXE is the tensor execution engine of one processing element in a
wafer-scale dataflow processor. It multiplies BF16 vectors of 32 elements and
accumulates the products in FP32, one vector per cycle at 937.5 MHz whenever
its operands are present. The engine is hardened as one ASAP7 macro. The
macros are arrayed in rows that abut east to west, the router macro sits on the
north edge of each one, and the element's scalar core sends instructions to the
south edge.

The macro contains 32 KB of operand memory in two banks, four input and two
output fabric queues, a sequencer with three address generators, and eight lane
tiles that do the arithmetic. A configuration ring on its own clock runs
through the macro from west to east.

1.1 Levels
----------

The design has two levels, which are listed in the following table with their
planned and measured cell counts. The planned count of the tile is the
corrected plan of the RTL freeze, twice its measured cells, and the first
estimate is kept beside it for the record.

==========  ========  ======  ==========================  ==========================  ==============================
Level       Module    Copies  Planned cells               Measured cells              Routing layers
==========  ========  ======  ==========================  ==========================  ==============================
txe_tile    txe_tile  8       16,300 (first estimate      8,133 routed (runs/011)     M1 to M5
                              26,500)
txe_top     txe_top   1       18,000 and 8 SRAMs          22,672 placed and 8 SRAMs   M1 to M7, M8 and M9 for power
                                                          (runs/112)
==========  ========  ======  ==========================  ==========================  ==============================

The tiles are the instances u_tile0 to u_tile7 of txe_top. A tile holds LANES
BF16 lanes, where LANES is a parameter of txe_tile alone and is 4. A vector is
8 x LANES = 32 elements, which is exactly one 512-bit row of a bank, and tile k
takes bits [64k+63:64k] of every row. LANES = 4 is the largest value that the
32-element vector allows, because four lanes already use all 64 bits of a
tile's slice.

The tile is about 8,100 cells, not the first estimate of 26,500. Its synthesis
gives 6,738 cells, 1,801 of them registers (runs/007), and the routed tile
holds 8,133 cells of 1,327.2 um2 (runs/011). Of the 3 or 4 lanes that the
requirements accept the tile already has the larger number, so the first
estimate was high, and the plan was corrected to 16,300 cells at the RTL
freeze. Nothing was padded to reach a size. The top's own logic is 15,469
cells after synthesis (runs/112), close to the planned 18,000, so the macro
places about 88,000 cells and eight SRAMs rather than the 230,000 cells first
estimated.

The RTL is frozen at commit 2cf72cd. A later change of the RTL needs a reason
from a report, a review or a failing test, which its commit message and the run
record that shows its effect name. The outline was fixed at the same freeze
(section 4.1).

1.2 Clocks and modes
--------------------

The clocks are given in the following table.

========  ========  =========  =======  ===================
Clock     Port      func       shift    Relation
========  ========  =========  =======  ===================
clk       clk       1.0667 ns  10 ns    core
ring_clk  ring_clk  10 ns      10 ns    asynchronous to clk
========  ========  =========  =======  ===================

There are two modes. In func the engine runs at 937.5 MHz. In shift, scan_en
is held at 1 and every scan chain shifts at 100 MHz. There is no capture mode at
speed and no other mode.

1.3 Operation
-------------

Instructions arrive on the instruction port with valid and ready, 64 bits at a
time, and pass through a skid buffer into a four-entry queue. Each instruction
names an operation and up to three of eight descriptors held at the top. A
descriptor gives a base row, a signed stride in rows, a length and a target,
which is memory or one of the fabric queues.

Three address generators stream rows. Two read generators (A and B) give the
rows to be read, and one write generator (D) gives the rows that drained and
loaded data are written to. In every cycle in which its operands are present,
the sequencer issues one vector. The vector's row is read from a bank, each
tile takes its 64-bit slice, and each lane adds a x b into one of its eight FP32
accumulator entries. MACS multiplies the row by a scalar popped from an input
queue, and MACV by a second row, normally from the other bank. The entry
rotates over the vectors, so the updates of one entry are eight issues apart. DRAIN rounds all eight entries of every lane to
BF16 and writes them as eight rows to memory or sends them as words to an output
queue. LOAD and STORE move rows between the fabric queues and memory, and are
the only path by which operands enter and leave the memory through the ports.

The router port carries 37-bit fabric words (32 data bits and a 5-bit channel)
in each direction with credit return. Input words go to four queues of four
words by a channel-to-queue mapping, and output words leave from two queues of
four words against credit counters. The configuration ring holds that mapping,
the output channels and credit start values, four stall counters and the count
of dropped words.

The formats, the exact effect of every operation, the arithmetic and the
behaviour at every port are given in the Sparrow-TXE Interface Specification.

1.4 Units
---------

The units are listed in the following table. Every unit is one module in a file
of its own.

===================  =====  ================================================
Unit                 Level  Role
===================  =====  ================================================
txe_ins              top    skid buffer, instruction queue of four, decoder
txe_desc             top    eight descriptors and their read ports
txe_seq              top    next and current instruction slots, ready
                            decision, accumulator interlock, bank
                            reservation, row token, stall causes
txe_agen (x3)        top    current and next row of one stream (A, B or D)
txe_rxq              top    four input queues, mapping in use, credit grant,
                            drop detection
txe_txq              top    two output queues, output credit counters, port
                            register
txe_bank (x2)        top    four SRAM wrappers with their address, control,
                            write data and read data registers
txe_dist             top    slice and scalar registers beside each tile (C3)
txe_row              top    drain collection, one-row buffer, LOAD assembly,
                            word serializer
txe_ring             top    ring registers, configuration, core-side counters,
                            both clock-domain crossings
txe_sram             top    wrapper of fakeram_256x128
txe_tile             tile   input registers, LANES lanes, zero marks, drain
                            output register
txe_lane             tile   multiplier, aligner, adder, normalizer of one lane
txe_acc              tile   eight FP32 accumulator entries of one lane
txe_sync             both   two-register synchronizer
txe_reset_sync       both   reset synchronizer, asynchronous assertion
txe_clock_gate       both   wrapper of the kit's integrated clock gate
===================  =====  ================================================

The units meet at a few narrow points. txe_rxq gives txe_seq registered
not-empty flags and the head word of every queue, and takes at most one pop per
cycle. txe_seq drives the advance of the three address generators, the pops,
both banks' control registers and the row token from one decision. txe_bank
gives its registered 512-bit read data to txe_dist, which drives the tile ports.
The tiles' drain outputs go to txe_row, which writes rows through the D
generator into a bank or pushes words into txe_txq. txe_ring gives the core a
copy of the mapping, the output channels and the credit start values as one
pulse after each core reset, and takes one-cycle pulses from txe_seq and txe_rxq
for its counters. The hardest units are txe_seq and txe_lane, and they are
written first.

====================
2 Pipeline and issue
====================

2.1 Stages
----------

One decision in stage C0 issues the next vector. The stages from issue to
accumulator update are given in the following table, with the region of the
floorplan (section 4.2) that holds each stage's registers.

=====  ==============================  =========================================
Stage  Place                           Work
=====  ==============================  =========================================
C0     east edge strip                 ready decision, address advance, queue
                                       pop, scalar register
C1     pin channels of each bank       address and control registers drive the
                                       SRAMs
C2     pin channels                    read data registered beside the SRAMs
C3     channel between the tile rows   slice and scalar selection, registered
C4     tile                            input registers
C5     lane                            exact product
C6     lane                            accumulator read, exponent compare,
                                       alignment
C7     lane                            addition, leading-zero count
C8     lane                            normalization, rounding, flush,
                                       accumulator write at the end
=====  ==============================  =========================================

Issue to accumulator update is 9 cycles, one less than the 10 that the
requirements allow. An entry is read in C6 and written at the end of C8, so a
second access to one entry must issue at least 3 cycles after the first. A
drain travels the same pipeline, so it is ordered behind every earlier update.

2.2 Ready decision
------------------

The decision takes the queue occupancy, the bank conflict, the output credit
(the row token), the accumulator interlock and the state of the three address
generators, all from registers. Each address generator holds its current row
and a precomputed next row, so an advance is only a select. The decision fans
out to the three address generators, the input queue pops, both banks' control
registers, the credit register and the issue register. It closes in one cycle,
because any longer loop would lose a vector per cycle.

A write to memory (a drained or a loaded row) reserves its bank at issue, and
the bank counts it as pending until it enters the bank's write registers, one
edge before the SRAM write. A read of that bank waits while the count is not
zero, so it reaches the SRAM at least one cycle after the write, and a read that
follows a DRAIN or a LOAD of the same rows never returns the old row. The row
buffer holds one row. A DRAIN row to an output queue, a LOAD row and a STORE row
each take its token at issue and return it when the row enters the bank's write
registers or its last word is queued. A MACV whose two rows lie in one bank
reads them in two cycles.

Behind the instruction queue an instruction passes through two slots. In the
next slot it is decoded and the indices of its descriptors are kept. It moves
into the current slot, and reads its descriptors, in the cycle in which the
instruction before it issues its last step, so instructions follow each other
without a gap. An instruction with no step (length 0) leaves the current slot
after one cycle. Descriptors are not forwarded. A SETDESC is written at the edge
that ends its cycle at the head of the queue, which is always before an
instruction behind it reads its descriptors, and it waits while the current or
the next instruction uses its index. Programs that stream without a gap
therefore set the descriptors of the next instruction while the current one
streams with others.

2.3 Accumulators
----------------

A MAC vector updates entry p mod 8 of every lane, where p counts the MAC vectors
issued since the last DRAIN or core reset. The count runs on across
instructions, so dependent updates stay eight issues apart whatever the
instruction lengths, and the interlock holds a DRAIN's first row until 3 cycles
after the last MAC vector. Each tile keeps one bit per entry that marks it as holding
zero, set by reset and by a drain. A MAC on a marked entry adds to +0, so the
accumulators need no reset of their own and gate-level simulation from any
start state gives the same results. The C6 read select is registered at the end
of C5 from the marks as they will stand in C6, to keep the decode off the
accumulator read path. A drain passes through the adder as acc + (-0), which
leaves every value unchanged before its BF16 rounding.

========
3 Memory
========

The operand memory is two banks of four fakeram_256x128 (256 rows of 128 bits).
Bank 0 holds rows 0x000 to 0x0FF and bank 1 rows 0x100 to 0x1FF. SRAM j of a
bank holds bits [128j+127:128j] of the bank's 512-bit row, which are the slices
of tiles 2j and 2j+1. Each bank delivers one row per cycle.

The kit's behavioural model of the macro ORs a write into the old row. The
project writes its own pin-compatible model, in which a write replaces the row,
and names it as the macro's model in simulation and sign-off. The macro's
Liberty is typical only, with 218 ps clock to output and 50 ps setup and hold.
It is derated by 10% at every corner, and every figure in this document that
rests on it is marked as an estimate.

The macro is 16.72 x 84 um. Its 267 signal pins lie on one 84-um edge on M4,
and its supply stripes run across it on M4.

===========
4 Floorplan
===========

The die is a west quad of tiles 0 to 3, a memory column, and an east quad of
tiles 4 to 7. The sizes below are derived from the measured areas of each
level and replace the first cut, which assumed tiles of 60 x 113 um and a die of
351 x 234 um from the planned cell counts. A figure with a run beside it
(runs/NNN) was measured in that run, and a derived figure is computed from
measured ones.

4.1 Die size
------------

The outline of each level is the array's pitch, so it is fixed at the RTL
freeze and the floorplan scripts give it as a figure. The tile's core is
34.884 x 65.880 um in a die of 35.964 x 66.960 um (2,408.15 um2), and the top's
die is 270.540 x 180.360 um (48,794.6 um2). Each stands in its level's locked
limits as a goal on die_area_um2 (2,380 to 2,420 um2 for the tile, 48,500 to
48,800 um2 for the top), which sign-off measures on the routed DEF. The
derivations below, from the measured areas of the signed-off build, gave these
figures, and the floorplan scripts still report the measured areas beside
them.

The tile outline was sized from the synthesized area so that the routed tile
stands at 58%, as derived in the following table.

=========================================  ==================  ===========
Term                                       Value               Source
=========================================  ==================  ===========
Synthesized cell area                      1,058.5 um2         runs/004
Scan growth, 1,801 flops x 0.0729 um2      131.3 um2           derived
Allowance for clock tree and repair        10%                 estimate
Cell area with allowance                   1,308.7 um2         derived
Core at 58% with taps, aspect 113 to 60    34.88 x 65.88 um    derived
Die, 0.54-um margin                        35.964 x 66.960 um  runs/006
Routed cells, without taps and fill        8,133, 1,327.2 um2  runs/006
Routed utilization, with taps              58.5%               runs/006
=========================================  ==================  ===========

The plan's aspect of 113 to 60 is kept, so that two rows and two columns of
tiles keep the quads, and with them the die, at 1.5:1. The allowance came out
at 11.5%, half a point over the target, and the outline was kept because the
top is derived from it.

The top's die was sized so that its utilization is 52%, as derived in the
following table.

=========================================  ====================  ===========
Term                                       Value                 Source
=========================================  ====================  ===========
Top cell area after synthesis              2,760.1 um2           runs/100
Flops swapped for scan, 0.0729 um2 each    6,590                 runs/100
Growth in placement (port buffers, repair  18%                   runs/101
and taps)
Top cell area at placement                 3,823.8 um2           derived
SRAMs, 8 x 16.72 x 84 um                   11,235.8 um2          macro
Tile footprints, 8 tiles                   19,265.2 um2          runs/006
Core outside the tiles at 52%              28,961 um2            derived
Die height for that area at 1.5:1          180.21 um             derived
Die height for the bank stack              178.26 um             derived
Die, height rounded up to two rows         270.540 x 180.360 um  runs/100
Core outside the tiles, as built           29,043.6 um2          runs/100
Top utilization, planned                   51.9%                 runs/100
Top utilization, placed                    51.8%                 runs/101
=========================================  ====================  ===========

Top utilization is the area of the top's standard cells, taps and SRAMs over the
core outside the tile footprints, and tile utilization is the tile's cell area
with its taps over its core. The core keeps a margin of 0.54 um on each side,
and the die height is a multiple of two rows (0.54 um), so that the width is a
whole number of sites. The banks stand one above the other, so the die can be
no lower than two SRAMs, their two 0.54-um halos, the channel between the tile
rows and the margins (178.26 um). At the measured areas the area bound is the
larger by 2 um, so the banks fill the core's height.

4.2 Regions
-----------

The regions of the die are given in the following table, in um, with x from the
west edge and y from the south edge (runs/100).

================================  ================  ================  ===============================================
Region                            x                 y                 Content
================================  ================  ================  ===============================================
West quad                         0.86 to 75.28     19.17 to 161.19   tiles 0 to 3 in two columns
Memory column                     75.28 to 195.26   0.54 to 179.82    both banks, pin channels, spine, edge strips
East quad                         195.26 to 269.68  19.17 to 161.19   tiles 4 to 7 in two columns
Channel between the tile rows     whole width       86.13 to 94.23    C3 registers, tile pins, ring and scan pins
Spine                             memory column     85.12 to 95.27    row buffer, ring and counters, distribution
Bank 0                            memory column     95.81 to 179.81   four SRAMs, north of the spine
Bank 1                            memory column     0.58 to 84.58     four SRAMs, south of the spine
Pin channels, two a bank          about 10 wide     bank height       address, control, write and read data registers
Edge strips, west and east        16.51 wide        full height       the plan's north and south strip logic (4.3)
Bands above and below the quads   quad width        18.63 high        free core, open to placement
================================  ================  ================  ===============================================

The tile positions and orientations are given in the following table. The
origin is the lower left corner of the placed tile, in um.

========  =========  ========  ========  ===========
Tile      Row        x         y         Orientation
========  =========  ========  ========  ===========
u_tile0   north      0.864     94.230    MX
u_tile1   south      0.864     19.170    R0
u_tile2   north      39.312    94.230    MX
u_tile3   south      39.312    19.170    R0
u_tile4   north      195.264   94.230    MX
u_tile5   south      195.264   19.170    R0
u_tile6   north      233.712   94.230    MX
u_tile7   south      233.712   19.170    R0
========  =========  ========  ========  ===========

Tile k stands in column k/2 from the west, in the north row for even k. The
north row is mirrored (MX), so that the pin edge of every tile faces the channel
between the rows. Tile origins are kept on a 0.432-um grid, common to the sites
and to the M3 and M5 tracks, so the tiles' pins stay on the top's tracks.

The SRAM positions are given in the following table. Bank 0 stands at
y = 95.808 um and bank 1 at y = 0.576 um.

====  ========  ===========  ====================================
SRAM  x (um)    Orientation  Pin edge
====  ========  ===========  ====================================
S0    91.800    MY           east, facing the west pin channel
S1    118.530   R0           west, facing the west pin channel
S2    135.250   MY           east, facing the east pin channel
S3    162.054   R0           west, facing the east pin channel
====  ========  ===========  ====================================

SRAM j of each bank holds the slices of tiles 2j and 2j+1 and stands in column
j from the west. S1 and S2 stand back to back and abut exactly, because the
20 nm that snapping both to the sites left between them broke the M4 spacing
rule (runs/104). Every SRAM has its address and control pins at its north end, so
bank 1's lie beside the spine and bank 0's at the north edge. Macros have halos
of 1.08 um in x and 0.54 um in y.

4.3 Top logic by region
-----------------------

The plan placed the router port's queues, the credits, the descriptors, the
sequencer and the address generators in a north strip of the memory column, and
the instruction queue and decoder in a south strip. At the measured areas the
banks fill the core's height, so neither strip has room (runs/100). Keeping them
would take a die of 321.6 x 214.4 um at about 31% utilization, a case that was
computed and not run. The flow keeps the required 52% instead, and the logic of
both strips places in the edge strips beside the banks.

No region is fenced. The control path (instruction queue, descriptors,
sequencer and input queues) places up the east edge strip, so the receive side
of the router port and the instruction port have their pins over that strip,
and the sequencer stays beside the queues whose occupancy its decision reads.
The output queues place in the west edge strip under the transmit pins, next to
the row buffer's serializer in the spine (runs/101).

The top holds 6,590 flops (runs/100), against the plan's estimate of about
6,200 registers. After placement it has 20,904 cells of 3,710.9 um2 without the
2,966 taps (runs/101).

4.4 Channels
------------

Every channel is within the 12-um limit. The channel between the tile rows is
8.1 um high and crosses the whole die. It holds the C3 registers against the
tile pins that they drive, and in the memory column it continues as the spine.
The channel between the two tile columns of a quad is 2.48 um (2.16 um rounded
up to the 0.432-um grid of the tile origins). It carries only wires and is a
hard placement blockage. The quads abut the memory column, whose edge strips
take the place of the plan's 6-um gaps. Each bank's two pin channels are about
10 um wide (10.01 and 10.08 um), and each serves the facing pin edges of two
SRAMs.

4.5 Pins
--------

The pin placement of the top is given in the following table (runs/101).

==================================================  =====  =====  ==========================================
Pins                                                Edge   Layer  Placement
==================================================  =====  =====  ==========================================
clk, rst_n, ring_clk, ring_rst_n                    north  M5     centre of the edge, clk at x = 135.276 um
rtr_rx_valid, rtr_rx_data, rtr_rx_credit,           north  M5     centred over the east edge strip, 0.576-um
rtr_rx_credit_channel                                             pitch
rtr_tx_valid, rtr_tx_data, rtr_tx_credit,           north  M5     centred over the west edge strip, 0.576-um
rtr_tx_credit_channel                                             pitch
ins_valid, ins_data, ins_ready, ins_idle            south  M5     centred under the east edge strip, 0.576-um
                                                                  pitch
ring_in_data, ring_in_cmd, scan_in, scan_en         west   M6     channel between the tile rows
ring_out_data, ring_out_cmd, scan_out, scan_en_out  east   M6     same offsets as the matching west pins
==================================================  =====  =====  ==========================================

The 20 ring and scan pins of each side are 0.32 um apart, ten below and ten above
the M6 supply pair that runs along the middle of the channel, and each output on
the east edge has the same y as its input on the west edge, so abutted elements
connect without routing. The clocks and resets are distributed by the array from
the router row and are not abutment pins.

Every signal pin of the tile is on its north edge, on M3, which faces the
channel between the tile rows in both rows. Lanes run from west to east, each
with its bits of op_a, op_b and dr_data together. The clock and control pins are
in the middle, scan_in is at the west end and scan_out at the east end. The pins
are fixed, because the top's C3 registers are placed against them.

4.6 Rows and taps
-----------------

The top's rows are cut at the macro halos, and many segments beside the SRAMs,
in the pin channels and in the edge strips are too short for the stock tap
command. The floorplan script places taps in every row segment, at most 50 um
apart and centred, so that no cell is more than 25 um from a tap in its row
(2,966 taps on the die of runs/100). The gaps between the tile columns hold no logic and are
hard placement blockages. The tile has no macro, and the stock tap command
serves its rows at 25 um.

==========
5 Clocking
==========

5.1 Tree
--------

The clk pin is at the centre of the north edge. The top's tree runs down the
memory column to the spine and along the channel between the tile rows to each
tile's clock pin. The tile's tree is built first, and its measured insertion
delay is used as the tile clock pin's latency at the top, so that tile and top
registers are balanced together. Insertion delay from the clk pin is at most
595 ps and skew at most 100 ps over every register and SRAM clock pin, measured
flat by the project's own script, so that the router and abutting elements see a
known latency.

The tile's tree is built from a BUFx12 root with BUFx4 to BUFx12 buffers and a
skew bound of 20 ps. Its insertion delay, from the tile's clock pin without a
port driver and on extracted wires, is given in the following table (runs/006).
With the BUFx4 port driver of the constraints the mean at SS is 161.4 ps.

======  ========  =========  ========  =========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
======  ========  =========  ========  =========
SS      140.7     149.7      156.6     15.9
TT      102.1     111.0      116.4     14.4
FF      80.4      89.2       94.1      13.7
======  ========  =========  ========  =========

The top's tree was measured on estimated wires, over every register, SRAM clock
pin and tile register, as given in the following table (runs/103).

====================================  ===============
Figure at SS                          Value
====================================  ===============
Insertion delay                       328.6 ps
Skew                                  82.3 ps
Tile clock pins                       144 ps
Tile registers                        285 to 315 ps
Top registers                         290 to 329 ps
====================================  ===============

Both figures are well within their limits. The routes of the clock nets move
the branches by up to 40 ps against each other, so the flow evens the tree out
on the global routes before repair (runs/104). On the routed and extracted
levels the flat timing script (section 11) measures an insertion delay of
333.3 ps and a skew of 81.7 ps at SS over 20,699 sinks (runs/114).

5.2 SRAM clock lead
-------------------

The SRAM clock pins are clocked ahead of the registers that drive them, which
covers most of the SRAM's input hold at FF without delay cells on the 8 x 138
data, address and control inputs (section 8.4). The pins are taken off the tree
while it is built and hung on it afterwards, each through a BUFx12f of its own.
The lead is set at FF, where the SRAM's hold is checked, against the earliest
register that drives the SRAM, and a tree net that would put the pin more than
60 ps ahead at SS is passed over, to keep the skew within 100 ps. The lead
measured 14 to 30 ps at FF and 35 to 47 ps at SS (runs/103), against the 40 ps
first planned.

5.3 Ring clock and clock gates
------------------------------

ring_clk has a small tree of its own to the ring registers in the spine and the
ring pins. Clock gates are the kit's ICGx1_ASAP7_75t_L behind txe_clock_gate, on
every register group with an enable (pipeline valid, accumulator entry, queue
entry, descriptor, row buffer).

======
6 Scan
======

There are nine scan chains. Chain k (0 to 7) passes through the top registers
near tile k and through tile k's one chain, and chain 8 holds the ring registers
on ring_clk, so no chain mixes clocks. scan_in[k] and scan_out[k] are chain k.
Scan flops have no asynchronous reset, so every core and ring register has a
synchronous reset from its synchronized reset, except the accumulators, which
have none. The two reset synchronizers are plain two-register synchronizers,
and like the other synchronizers their two stages sit next to each other in a
chain. The clock gates take scan_en as their test enable. scan_en passes through buffers
to scan_en_out at the same offset, so the array can chain it along a row.

The RTL ties scan_out to 0. The flow swaps flops for their SDFH twins after the
floorplan and stitches the chains by location after a first global placement.
Chain k runs from scan_in[k] through tile k's chain of 1,801 flops and then
through the top's core flops of its group to scan_out[k]. The groups are four
columns of equal flop count from west to east, each split into a northern half
(tile 2c) and a southern half (tile 2c+1). A synchronizer's first and second
stage are kept together, the second taking its scan input from the net on its
own D pin, so no chain ends on a first stage. The last flop of each chain
drives scan_out[k] through a buffer and a lock-up latch (DLLx1), which is open
while the chain's clock is low, so scan_out changes at the falling edge and the
abutted neighbour samples it half a cycle later (section 8.7). Once the clock tree stands, every
chain keeps its flops and ends and is ordered again by the tree's leaves, so
that most shift hops share their clock path down to the last buffer (runs/103).
Chains 0 to 7 hold 783 to 786 top flops each besides their tile, and chain 8
holds the 323 ring_clk flops (runs/101). The chains are checked by the project's
scan shift simulation through every chain.

=======
7 Power
=======

The tile's supply pins are its M5 straps. The top has M5 straps over its own
rows and over every SRAM, M6 straps across the die that reach the tile M5 pins
and, through M5, the SRAM M4 stripes, and M7, M8 and M9 above them. The M9
straps are the macro's supply pins. The grids of both levels are given in the
following table, in um.

=====  ======  ==========================  ========================================
Level  Layer   Width, pair spacing, pitch  Extent and connections
=====  ======  ==========================  ========================================
tile   M1, M2  0.018 rails on every row    rows, to M5 through the via stacks
tile   M5      0.120, 0.072, 5.4           whole tile, VDD straps from x = 2.022 +
                                           5.4k and VSS from x = 1.830 + 5.4k
                                           (k = 0 to 6), the tile's supply pins
top    M1, M2  0.018 rails on every row    rows, to M5 through the via stacks
top    M5      0.120, 0.072, 2.7           the top's rows, cut at the tiles
top    M5      0.120, 0.072, 2.7           over each SRAM, 1 um inside its long
                                           edges, to the SRAM's M4 stripes
top    M6      0.288, 0.096, 10.8          whole core, one pair on the centre line
                                           of the channel, to tile M5 and top M5
top    M7      0.544, 0.160, 10.8          whole core, V6 cut pitch 0.078
top    M8      1.600, 1.000, 21.6          whole core, V7 cut pitch 0.078
top    M9      1.600, 1.000, 21.6          whole core, V8 cut pitch 0.114, the
                                           macro's supply pins
=====  ======  ==========================  ========================================

V6 and V7 need 45 nm between cuts and V8 57 nm, wider than the generated via
arrays, hence the cut pitches. The M8 and M9 straps of a pair keep 1 um apart,
as long parallel runs need.

The static IR-drop limit of 2.5% per rail covers the path from the M9 pins to
every cell. The drops of the two levels add, so the limit is shared as 1.0% in
the tile, measured from its M5 pins, and 1.5% at the top, measured to the tile
pins and to the top's own cells and SRAMs. The top takes the larger share
because it carries the current of the whole macro, including the SRAMs, through
the via stacks from M9, while a tile's current crosses at most half an M6 strap
pitch on M5. Each SRAM counts 4 mW at full rate. The tile measured 0.14%
(0.95 mV) at 2.52 mW of workload power (runs/007). The top measured 1.19% of
VDD and 1.14% of VSS at 81.7 mW, and the two levels add up to 1.33% and 1.27%
(runs/114). The M5 and M7 pitches were halved from the first grid's 5.4 and
21.6 um, at which the top's drop at SS was 1.73%.

LVT is the main threshold. SLVT is at most 28% of the cells at each level.
Synthesis maps only to the kit's LVT cells and RVT cells are excluded. At
937.5 MHz the layout flow does not read the SLVT libraries, so neither level
holds an SLVT cell. The 1.0 GHz grade lets setup repair alone take SLVT
(section 13.3). The project's script counts the share on each level's final
layout.

================
8 Timing budgets
================

Setup is checked at SS, 0.63 V and 100 C with 5% OCV, and hold at FF as well.
Setup uncertainty is 32 ps and hold uncertainty 8 ps. The kit's flip-flop has a
setup of about 12 ps and a clock to output of about 55 ps at SS, and a clock to
output of about 28 ps at FF.

8.1 Register to register
------------------------

The budget for a path between two registers is derived in the following table.

=====================================================  ========
Term                                                   ps
=====================================================  ========
Clock period                                           1,066.7
Setup uncertainty                                      -32.0
Skew limit                                             -100.0
OCV on 600 ps of clock path not shared by the pair     -30.0
Register setup                                         -12.0
Left for the data path at 5% derate                    892.7
Data path before derate (892.7 / 1.05)                 850
=====================================================  ========

A register-to-register path has about 850 ps of clock to output, logic and wire,
of which about 795 ps remain after the clock to output. The tile's worst path,
the exponent sum of the product in C5, has 44.5 ps of slack at SS on extracted
wires (runs/006).

8.2 Router port
---------------

The router's arbitration and crossbar take most of its cycle, so the port has
693 ps of outside delay in each direction and leaves 35% of the cycle on the
engine's side. The budgets count from the mean clock arrival at the registers,
and a port register's clock may lie 30 ps from that mean. The budgets on the
engine's side are derived in the following table.

==========================================  ========  ========
Term (ps)                                   Input     Output
==========================================  ========  ========
Clock period                                1,066.7   1,066.7
Outside delay                               -693.0    -693.0
Setup uncertainty                           -32.0     -32.0
Port register window                        -30.0     -30.0
Register setup                              -12.0     0
Left at 5% derate                           299.7     311.7
Path before derate                          285       297
==========================================  ========  ========

The input path runs from the pins into a queue entry, through the channel
compare against the mapping and the write enable of the entries. The output
path runs from the credit or output register through the reset gate to the pin.
These paths cannot be pipelined, because a further register on the credit loop
would cost throughput (section 9.2), so the queues and the credit logic sit in
the east edge strip under the receive pins.

At placement the receive path took 334.8 ps from rtr_rx_data[32] through 12
gates to the write selects and the count of input queue 1, against its 285 ps,
and the top missed setup by 21.2 ps (runs/101). Routed, the top missed by
23.0 ps on the flow's extracted timing, on the same path into the clock gates
of the input queue slots, which sit about 150 ps ahead of their registers in the
tree (runs/104). Each slot's gate is now enabled by a register alone, the next
free slot taking the pins in every cycle and a push only moving the pointer.
Sign-off then read a miss of 2.7 ps into the write selects (runs/107).

The input budget counts from the late arrival of the reference register, and
the receive registers capture on their early arrival, so 5% OCV on both sides
of about 300 ps of tree takes some 40 ps of the path. The receive registers
therefore use the port register window. The ECO stage moves the registers of
every leaf net that captures a receive path with less than 15 ps of slack
(51 registers on six leaves) behind a clock buffer of their own, which puts
them 23 to 25 ps after the mean arrival at SS and 13 to 14 ps at FF. Sign-off
reads +14.7 ps of setup at SS on the receive path (runs/110).

8.3 Instruction port
--------------------

The instruction port has 480 ps of outside delay in each direction. On the
same terms as the router port, an input has 1,066.7 - 480 - 32 - 30 - 12 =
512.7 ps at 5% derate, which is 488 ps of path, and an output has 524.7 ps at
derate, which is 500 ps of path. The skid buffer and the queue place in the east
edge strip, at whose south end the instruction pins lie, so the paths are
short.

8.4 SRAM paths
--------------

The SRAM's figures after the 10% derate are 240 ps clock to output, 55 ps setup
and 55 ps hold. Its clock was planned 40 ps ahead of the registers around it.
The resulting paths are given in the following table.

==============================  ======================================  ===========
Path                            Budget                                  Margin
==============================  ======================================  ===========
SRAM clock to read data         1,066.7 + 40 - 32 - 12 - 240 = 822 ps   wire only
register (C2)                   for the wire to a register beside it
C1 register to SRAM input       1,066.7 - 40 - 32 - 55 = 940 ps         wire only
(setup)                         for clock to output and wire
C1 register to SRAM input       needs 55 + 8 = 63 ps, has about         5 to 7 ps
(hold at FF)                    28 + 40 = 68 to 70 ps
==============================  ======================================  ===========

Without the early clock the hold check would miss by about 33 ps on each of the
1,104 SRAM inputs. The advance costs the input setup path 40 ps, which it has
to spare, and gives the read path 40 ps. The lead that the tree achieves at FF
is 14 to 30 ps (section 5.2), so hold repair covers the rest. The routed top
met hold at FF with 5.3 ps of slack on the flow's extracted timing, with 2,255
hold cells inserted on the global routes for the whole top (runs/104). These
figures rest on the SRAM's typical-only model and are estimates.

8.5 Ready decision
------------------

The ready decision is a register-to-register path within one cycle (850 ps). It
reads the occupancy of the input queues and drives their pops, so the sequencer
places in the east edge strip beside the queues, rather than in the spine, where
the round trip would have been 184 to 320 um. At placement the path from the
decision to the queues spanned 132 um with 89.6 ps of slack (runs/101). The
decision also reaches the C1 registers of both banks, at the north end of each
bank.

8.6 Tile ports
--------------

Every tile input is registered at the tile's first stage (C4) and every tile
output comes from a register. Each tile input and output gets 50% of the period
(533 ps) as outside delay, driven by a BUFx4 with 5 fF of load in the tile's
constraints. On the same terms as the router port, a tile input has 533.3 - 32 -
30 - 12 = 459 ps at derate, 437 ps of path, for a buffer and at most about 60 um
of wire to an input register placed against the pin edge. An output has 471 ps
at derate, 449 ps of path, for a clock to output and a short wire. On the top's
side the C3 registers sit in the channel against the tile pins. Each side needs
about 150 ps of the 437 to 449 ps that it has, so the budgets are easy to meet,
and the tile met them in its sign-off with 9.6 ps of skew at its port registers
(runs/007). Because the tile's measured insertion delay is used as its clock
latency at the top, the flat path from a C3 register to a tile input register is
an ordinary register-to-register path (section 8.1), and hold across the
boundary is checked on the flat top.

8.7 Ring and scan pins
----------------------

The ring's limit is 4 ns of outside delay on each pin, and the same holds for
the scan pins in shift. ring_out_data, ring_out_cmd and every scan_out leave
through lock-up latches that are open while their clock is low, so each output
changes at the falling edge, 5 ns after the rising edge that loaded it, and the
east neighbour captures it at its next rising edge. The constraints give these
outputs 4 ns of outside delay, which leaves about 1 ns from the falling edge to
the pin, and the matching inputs 6 ns, which leaves about 4 ns from the pin to
the capturing register. An abutted pair then fits one 10-ns cycle, and both its
setup and its hold margin are close to half a cycle, whatever the offset
between the two elements' clocks up to about 4 ns either way. With outputs taken
straight from registers, as first planned, the pair's hold margin would have been
only the two sides' hold uncertainty, 16 ps. The project's abutment check times
an element against a copy of itself and reports the offset that each pin pair
tolerates (section 11). In func the scan ports carry no function: their inputs
keep half of the core period and their outputs, launched at the falling edge,
the rest of the cycle. scan_en is held at 0 in func. In shift it is held at 1
on every load inside the element, but not along its buffered feedthrough to
scan_en_out, which carries the enable along a row of abutted elements and is
timed between the two ports with the scan ports' 4 ns in and 4 ns out, which
leave it 2 ns of the cycle. The layout stages read the shift constraints with
scan_en held at its port, as every released top was laid out, so that each
routed database rebuilds as released; the feedthrough meets its bound without
repair (Integration Datasheet, section 6.3). Since scan_en switches in shift,
it must drive buffers alone: where the scan enable's tree leaves a tile pin or
a flop on the port's net, the ECO stage puts a buffer beside the pin in front
of them (releases 1.1 and 1.4, and the 1.0 GHz ECO of release 1.2).

8.8 Resets and crossings
------------------------

rst_n and ring_rst_n are asynchronous inputs. Each passes through a plain
two-register synchronizer for assertion as well as release, so that every
register of its domain, and the gates of ins_ready, rtr_rx_credit and
rtr_tx_valid, change at one edge of the clock. With an asynchronously asserted
reset, as first planned, a fall of rst_n just before an edge could reach some
registers of a bank's address in time and its write enable not, and write a
wrong SRAM row, and the gated outputs could change at any time in the cycle. The
constraints bound every path from rst_n to one core period, and every path from
ring_rst_n to one ring period, with no hold check, because the synchronizers
absorb both edges. The reset then costs two more cycles before it takes effect,
and rst_n must be low for at least three cycles of its clock.

Every signal that crosses between clk and ring_clk passes through txe_sync, and
the crossings carry only the handshakes and the data that those hold stable.
Each crossing path is bounded to one core period and has no hold check.

============
9 Throughput
============

9.1 Issue rate
--------------

The engine issues one 32-element vector per cycle whenever its operands are
present, across instruction boundaries and for any instruction length. The
sustained workload must measure at least 0.95 vectors per cycle. The
testbench's back-to-back run measured one vector a cycle for MACV instructions
of lengths 1, 2, 9 and 33 and for MACS instructions of lengths 1 and 33.

9.2 Credit loop
---------------

A word is written from the pins straight into its queue entry, and the credit
that its pop frees leaves from a register in the next cycle. From a word's
launch to the first launch on its credit, the loop is 3 cycles (Interface
Specification, section 9.2). Against 4 entries, one queue therefore sustains one
word per cycle with one cycle to spare. No further register may be added on
this loop. The testbench's queue run measured one word a cycle on one queue.

9.3 Drain cost and the workload
-------------------------------

A DRAIN to memory stops the vector stream for about 20 cycles, made up as in
the following table.

=========================================================  ======
Cause                                                      Cycles
=========================================================  ======
Interlock, first drain row 3 cycles after the last MAC     2
Eight drain rows                                           8
Pending writes, last row issue to its bank's write         10
registers
=========================================================  ======

The pending-write wait applies when the next vector reads the bank that was
written, which MACV always does. The workload run issues at least 4,096 vectors
of MACS and MACV with a DRAIN to memory every 1,024 vectors, and keeps the input
queues fed at the credit rate. Its figure is the vectors issued over the cycles
from the first issue to the last accumulator update. With three drains inside
that window and the 8 cycles of pipeline after the last issue, it is 4,096 /
(4,096 + 3 x 20 + 8) = 0.98, above the 0.95 required. The testbench measured
0.980 on the RTL. Its window is wider than the true one, so that figure is a
floor.

===================
10 Sign-off targets
===================

10.1 Targets
------------

The targets are given in the following table.

===============================  ==========================================  ============
Target                           Value                                       Measured by
===============================  ==========================================  ============
Core clock, func                 1.0667 ns (937.5 MHz)                       sign-off
Core clock, shift                10 ns                                       sign-off
Ring clock, both modes           10 ns, asynchronous                         sign-off
Setup corner                     SS, 0.63 V, 100 C, 5% OCV                   sign-off
Hold corner                      FF, 5% OCV                                  sign-off
Uncertainty                      32 ps setup, 8 ps hold                      sign-off
Router port budget               693 ps in and out                           sign-off
Instruction port budget          480 ps in and out                           sign-off
Ring and scan port budget        4 ns in and out (6 ns in and 4 ns out in    sign-off
                                 the constraints, 4 ns in and out on the
                                 scan_en feedthrough)
Cells                            16,300 tile (the corrected plan, twice its  sign-off
                                 measured cells), 36,000 top (twice its
                                 planned 18,000), size check at 1.5 times
Insertion delay                  at most 595 ps from the clk pin             own script
Skew                             at most 100 ps, registers and SRAMs         own script
Outline                          rectangle, 1.5:1, long side east-west       own script
Die area (fixed at RTL freeze)   2,380 to 2,420 um2 tile, 48,500 to          sign-off goal
                                 48,800 um2 top
Utilization                      58% tile, 52% top                           own script
Channels between tiles           at most 12 um                               own script
Routing layers                   tile M1 to M5, top M1 to M7, M8 and M9      sign-off
                                 power
SLVT share                       at most 28% of cells at each level          own script
Static IR drop                   1.0% tile, 1.5% top, 2.5% per rail          sign-off
SRAM power                       4 mW each                                   sign-off
Ring and scan pins               identical offsets and layer, west and east  own script
Throughput                       at least 0.95 vectors per cycle             bench goal
Issue to accumulator update      at most 10 cycles (9 planned)               bench
Timing models                    SS, TT and FF, every boundary path within   own script
                                 10 ps of flat extracted timing
===============================  ==========================================  ============

The sign-off limits of each level stand in its locked limits file, which its
sign-off configuration includes. The hand-off views are the GDS, the LEF
abstract, the netlist, the three Liberty models and the measured insertion
delay. The findings of the design review that preceded this design, and the run
that covers each one, are kept in the Sparrow-TXE Design Review.

10.2 Results
------------

The results measured so far are given in the following table. The top's timing
rests on the SRAM's typical-only model and is an estimate. Both levels give
SIGNOFF PASS and the project's own checks pass (runs/011, runs/112), and a
clean checkout of release 1.0 gave the same figures (runs/117).

============================  ===================================  =======================================
Target                        txe_tile                             txe_top
============================  ===================================  =======================================
Setup at SS, func             +49.8 ps, sign-off (runs/011)        +25.7 ps, sign-off (runs/112)
Hold at FF, func              +4.9 ps, sign-off (runs/011)         +3.5 ps, sign-off (runs/112)
Shift mode                    passed in sign-off (runs/011)        passed in sign-off, +748.6 ps of setup
                                                                   at SS (runs/112)
Port budgets                  met in sign-off (runs/011)           met in sign-off, port registers within
                                                                   26.6 ps of the mean (runs/112)
Cells                         6,738 synthesized, 8,133 placed      15,469 synthesized, 22,672 placed, size
                              (runs/011)                           check passed (runs/112)
Insertion delay at SS         160.4 ps, sign-off (runs/011)        333.3 ps over every register, SRAM and
                                                                   tile register, flat (runs/112)
Skew                          16.6 ps, sign-off (runs/011)         81.7 ps at SS over the same sinks, flat
                                                                   (runs/112)
Outline                       35.964 x 66.960 um (runs/006),       270.540 x 180.360 um, 1.5:1 (runs/100),
                              fixed at the freeze (runs/114)       fixed at the freeze (runs/114)
Utilization                   58.5% (runs/011)                     52.4% (runs/112)
Channels                                                           2.48 and 8.1 um (runs/100)
Routing                       M1 to M5, no violation, sign-off     M1 to M7, no violation, sign-off
                              (runs/011)                           (runs/112)
DRC and LVS                   passed in sign-off (runs/011), the   passed in sign-off (runs/112); DRC on
                              whole die in every draw (runs/115)   417 of 532 windows over 24 draws; the
                                                                   other 115 by the kit's deck alone,
                                                                   open (runs/118)
Static IR drop                0.14% (runs/011)                     1.19% of VDD, 1.14% of VSS, sign-off;
                                                                   1.33% summed with the tile (runs/112)
Ring and scan pins                                                 identical offsets, floorplan check
                                                                   (runs/102); abutted pair tolerates
                                                                   3.9 ns early to 5.1 ns late (runs/112)
Throughput                                                         0.980 vectors a cycle, testbench
                                                                   workload run on the RTL
Issue to accumulator update                                        9 cycles in the RTL, not visible at the
                                                                   ports
SLVT share                    0.0% (runs/112)                      0.0% (runs/112)
Timing models                 within 10 ps of flat timing at SS,   within 10 ps of flat timing at SS, TT
                              TT and FF (runs/112)                 and FF (runs/112)
============================  ===================================  =======================================

=================
11 Project checks
=================

The project's own scripts cover the targets that the sign-off command does not
measure. They are run by flow/own_checks.mk, with make own-checks on the final
databases of both levels after sign-off has run on them, and are listed in the
following table.

===========================  ================================  ==================================================
Check (make target)          Files                             Passes when
===========================  ================================  ==================================================
Scan shift (scan-chains)     scripts/scan_chains.py,           every chain of both levels, with its length and
                             tb/scan/                          inversions taken from the netlist and its lock-up
                                                               latch passed through, shifts a random pattern out
                                                               after exactly that many edges, and scan_out
                                                               changes only while the clock is low
Four-state run (xprop)       tb/xprop/txe_xprop_tb.sv          no control output is unknown after reset, on the
                                                               RTL and on the synthesized netlists, in the
                                                               simulator's four-state mode
Flat timing (flat-timing)    scripts/flat_timing.tcl           the top with the tile netlists linked in, read
                                                               from sign-off's final netlists and extracted
                                                               parasitics of both levels, meets setup and hold at
                                                               SS, TT and FF in func and shift, every endpoint is
                                                               constrained, and insertion delay and skew are
                                                               within 595 ps and 100 ps
Summed IR drop (ir-total)    scripts/ir_total.py               the tile's and the top's worst static drop add up
                                                               to at most 2.5% on each rail, and the top's run
                                                               drew power for every tile and SRAM instance
Abutment (abutment-timing)   scripts/abutment_timing.tcl       an element feeding a copy of itself on every ring
                                                               and scan pin pair, at SS and FF, tolerates a clock
                                                               offset of at least 1 ns between the two elements in
                                                               each direction
Model comparison             scripts/compare_models.py,        every boundary arc, clock tree path, minimum pulse
(compare-models)             scripts/compare_models.tcl        width and minimum period of each level's SS, TT
                                                               and FF Liberty view of both modes is within 10 ps
                                                               of flat extracted timing of the same level
Utilization (utilization)    scripts/utilization.py            the tile is within 2 points of 58% and the top
                                                               within 2 points of 52%, as defined in section 4.1
SLVT share (slvt-share)      scripts/slvt_share.py             at most 28% of the cells of each level are SLVT
Edge pins (edge-pins)        scripts/edge_pins.py              all 20 west and east pairs are on M6, each pair
                                                               with one shape at one offset
Pins of release 1.0.1        scripts/lef_pins.py,              the top's abstract has release 1.0.1's outline
(lef-pins)                   reference/release_1.0.1/          and every pin shape, signal and supply, on the
                                                               same layer and at the same place
Floorplan and scan targets   scripts/check_tile_floorplan.py,  the placed level keeps its utilization, keep-outs,
(ci-tile, ci-top)            scripts/check_top_floorplan.py    pin sides, macro orientation, chains and their
                                                               lock-up latches, tap distance and routing layers
Hand-off views (handoff)     scripts/check_handoff.py          every pin of the LEF abstract equals the final
                                                               DEF's, the SRAM's cell in the GDS holds no shape
                                                               and is placed eight times, and each of the six
                                                               Liberty models parses and has the LEF's signal
                                                               pins
Mutant proofs                tests/mutant_proofs/              the mutants that survive the sign-off mutation
(mutant-proofs)                                                check and that no port shows are proved equal to
                                                               the RTL at the ports by induction
Long bench run (bench-long)  tb/txe_tb.sv, flow/bench.mk       the interlock saturation test, which is too long
                                                               for the sign-off bench, passes
DRC windows (drc-windows)    scripts/drc_windows.py            the windows of the last sign-off run and of the
                                                               draws of make drc-draws, placed on the top's grid
                                                               of 532 windows by their vias, cover every window
DRC stand-in (drc-stand-in)  scripts/drc_stand_in.py           the kit's deck, run on a 3 um wider clip of each
                                                               window that no draw reached, with the SRAMs' LEF
                                                               pins, finds no marker inside the window beyond the
                                                               rules that sign-off counts as stock
===========================  ================================  ==================================================

make test-own-checks runs every check of the table but the floorplan checks
once on an input with a known fault (a chain cut, an unknown output, a clock too
fast to meet, a missing sign-off folder, a summed drop of 2.6%, a clock that
falls late, a sparse tile of SLVT cells, misplaced abutment pins and a top
abstract with one pin moved by a track, among them those in tests/cases) and
requires it to fail and name the fault. The top's
floorplan check runs in CI on a damaged copy of the placed top (check-top-bad)
and must fail there on every fault, the lock-up latch of a chain among them,
and the tile's was seen to fail on a damaged layout in runs/002. make
test-check-handoff shows the hand-off check refusing a moved pin and a shape
in the SRAM's cell, and make test-mutant-proofs each proof failing on a mutant
that a port shows. make test-drc-checks shows the window count failing on one
draw and the stand-in on a copy of the GDS with a sliver of M2, and make
mutant-bench the long bench run failing on a wrapping interlock counter. Flat timing and the summed IR drop read sign-off's files and fail
when sign-off has not run on the current layout.

=============
12 Sign-off
=============

Each level has a sign-off configuration in signoff/, which includes the level's
locked limits file and adds what the implementation decides. The additions are
given in the following table.

=============  ===========================================  ===========================================
Entry          txe_tile                                     txe_top
=============  ===========================================  ===========================================
Views          synthesized netlist, final DEF and GDS       synthesized netlist, final DEF and GDS
Modes          func and shift, with the tile's constraints  func and shift, with the top's constraints
Port budgets   op_*, rst_n, scan_en and scan_in in, dr_*    scan ports 0 to 533 ps in func, router
               and scan_out out, 0 to 533 ps, a BUFx4       ports 693 ps and instruction ports 480 ps
               driver and 5 fF on every port                in shift
Macros         none                                         fakeram_256x128 with the project's model,
                                                            txe_tile with its LEF, GDS and SS, TT and
                                                            FF Liberty views
Scan           one chain, inserted by the layout flow,      nine chains, inserted by the layout flow,
               with scan_en held at 0                       with scan_en held at 0
Testbench      the top-level testbench with the tile as     the top-level testbench, twelve runs
               dut.u_tile0, and the tile's unit testbench
=============  ===========================================  ===========================================

make signoff rebuilds both levels from a clean checkout to GDS, the tile first
because the top reads its views, runs the sign-off command on each level and
then the project's checks. A check that fails while its name stands in
signoff/pending is counted as open. The design is signed off when one such run
gives SIGNOFF PASS at both levels and the project's checks pass. CI runs the
testbench, coverage and mutants of the top, takes the tile through placement
with its floorplan check, equivalence and early sign-off, runs early sign-off on
the top's placed DEF, and takes the top through placement with its floorplan
check. For the 1.0 GHz grade it runs the lock and design checks of both
levels and early sign-off on the grade's placed tile.

Both levels have passed whole sign-off runs, the tile in runs/011 and the top
in runs/112, and the project's checks pass on the same databases. With the RTL
frozen and the outline fixed, make signoff repeated all of them from a clean
checkout of release 1.0, and the release bars of the sign-off command pass at
both levels (runs/117), so the design is signed off.


==========================
13 Speed grade of 1.0 GHz
==========================

The 1.0 GHz grade serves arrays whose serial lanes run 32 Gb/s, one 32-bit
fabric word per core cycle. It drops into the same array as release 1.0.1, so
it keeps the outline, the LEF pins with their layers and offsets, the supply
straps, the function and port behaviour, and the bounds of 595 ps on insertion
delay and 100 ps on skew. Only the core clock's period and the budgets that
follow it change.

13.1 Names and build
--------------------

Both grades build from one checkout. The make variable GRADE picks one, and
its default builds release 1.0.1. The names of each grade are given in the
following table.

=======================  ==================================  ==========================================
Item                     937.5 MHz (release 1.0.1)           1.0 GHz grade (GRADE=1ghz)
=======================  ==================================  ==========================================
Sign-off configuration   signoff/txe_tile.toml,              signoff/txe_tile_1ghz.toml,
                         signoff/txe_top.toml                signoff/txe_top_1ghz.toml
Locked limits            txe_tile.limits.toml,               txe_tile_1ghz.limits.toml,
                         txe_top.limits.toml                 txe_top_1ghz.limits.toml
Design file              designs/txe_tile.json, design.json  designs/txe_tile_1ghz.json,
                                                             designs/txe_top_1ghz.json
Build folders            build/txe_tile, build/txe_top       build/txe_tile_1ghz, build/txe_top_1ghz
Hand-off folder          build/handoff                       build/handoff_1ghz
Thresholds in layout     LVT                                 LVT, and SLVT in setup repair only
=======================  ==================================  ==========================================

Modules, clocks, modes, ports and view names are the same in both grades. The
grade sets TXE_CLK_PERIOD_PS, which every constraint file reads through
``constraints/grade.tcl``, and sign-off passes the same variable from each
mode of its configuration. There is one constraint file for each level and
mode.

13.2 Budgets
------------

Every budget of the core clock is the same share of the period as at
937.5 MHz, rounded to the picosecond, as given in the following table. The
ring and scan pins in shift mode, the uncertainties and the derates are the
same in both grades.

=======================================  ===========  ===========  ===========
Budget                                   Share        937.5 MHz    1.0 GHz
=======================================  ===========  ===========  ===========
clk period, func                                      1,066.7 ps   1,000 ps
Router port, outside delay in and out    65%          693 ps       650 ps
Instruction port, outside delay          45%          480 ps       450 ps
Tile ports, and scan inputs in func      50%          533 ps       500 ps
SRAM power at full rate                               4.0 mW       4.3 mW
=======================================  ===========  ===========  ===========

On the terms of section 8, the paths on the engine's side get the budgets in
the following table, in ps of path before the 5% derate.

==============================  ===========  ===========
Path                            937.5 MHz    1.0 GHz
==============================  ===========  ===========
Register to register            850          787
Router port input               285          263
Router port output              297          274
Instruction port input          488          453
Instruction port output         500          465
Tile input                      437          406
Tile output                     449          417
==============================  ===========  ===========

At 1.0 GHz a register-to-register path loses 63 ps of path and the router
receive path 22 ps, on a port register window that the receive registers
already use (section 8.2).

13.3 Closure
------------

The grade's levers were taken in the order of the plan, each only if the one
before could not close: SLVT on failing paths, then placement and clock within
the port register window and the skew bound, then the RTL. Before any of them,
the worst slack of each path group was measured on release 1.0.1 and on the
grade's first placement (runs/122). Synthesis reads the grade's constraints
and maps to LVT alone. At 1,000 ps it shortened the tile's worst path by about
56 ps, so the tile's placement kept +42.6 ps at SS with LVT alone where the
plan had feared a miss of 17 ps. No path group missed at either level.

Lever 1 alone was used. The layout flow reads the SLVT libraries of the grade
but holds every SLVT cell as unusable, except inside setup repair, so that
electrical repair, hold repair and the clock tree stay on LVT and SLVT lands
only on the cells of paths that fail the repair's margin. The flow's placement
and clock steps are those of release 1.0.1, with the same regions, pin order
and port register window, and the RTL is unchanged.

The top's pins and supply straps come from the floorplan script and match
release 1.0.1's abstract shape for shape (make lef-pins). The tile's pins stay
in their lane's region of the north edge, but the pin placer orders them
inside it by the grade's netlist, so the tile's own pins differ from release
1.0.1's. The array never sees them.

13.4 Results
------------

The grade's results from a clean checkout of release 1.1 are given in the
following table beside release 1.0.1's (runs/121, runs/124). Both levels of
the grade give SIGNOFF PASS with the release bars, and every project check
passes. The top's figures rest on the SRAM's typical-only view and are
estimates.

================================  ======================  ======================
Figure                            Release 1.0.1           1.0 GHz grade
================================  ======================  ======================
Tile setup at SS, hold at FF      +49.8 ps, +4.9 ps       +77.0 ps, +4.6 ps
Top setup at SS, hold at FF       +25.7 ps, +3.5 ps       +22.4 ps, +4.2 ps
Flat setup at SS, hold at FF      +29.3 ps, +4.1 ps       +21.7 ps, +4.2 ps
Insertion delay, skew at SS       333.3 ps, 81.7 ps       315.6 ps, 84.5 ps
Cells, tile and top, placed       8,133 and 22,672        8,098 and 22,361
Utilization, tile and top         58.5% and 52.4%         58.6% and 52.9%
SLVT share, tile and top          0% and 0%               1.6% and 2.5%
IR drop of VDD, both levels       1.33%                   1.39%
Power at TT, leakage share        81.7 mW, 1.3%           87.1 mW, 1.2%
Throughput                        0.980 vectors a cycle   0.980 vectors a cycle
Models against flat timing        within 2.3 ps           within 3.4 ps
Top abstract                      reference               equal, 225 shapes
================================  ======================  ======================

==================================
14 Credit clamp ECO (release 1.2)
==================================

Release 1.2 clamps each output queue's credit counter at its credit start
value, so that a router that returns more credits than it owes can neither
make the element overrun its buffer nor wrap the counter to 0 and stop the
queue (Sparrow-TXE Interface Specification, section 9.4). In an array of about
200,000 elements one faulty router port would otherwise corrupt or stop a
neighbour's traffic. Both grades' layouts are signed off and their tiles are
not affected, so the change is made as an ECO on the routed top of each grade.
The released RTL, constraints, layout scripts and views stay as they are, and
make still rebuilds releases 1.0.1 and 1.1 from them.

14.1 Change
-----------

In txe_txq the credit that a queue accepts is the returned credit with
map_load low and the counter different from the queue's start value
(tx_credit_start, loaded one cycle before map_load and stable from then on).
The accepted credit replaces the returned one in the counter's update. In the
term of the queue's ready that spends a credit at once, which counts only
while the counter is 0, the accepted credit reduces to the returned credit
with map_load low and a start value other than 0, and it is written so, which
keeps the 4-bit compare off the send path. No register, port, ring byte,
latency or reset behaviour changes, and legal traffic sees no change in any
cycle, because a credit comes back only for an outstanding word, at least two
cycles after its send has lowered the counter.

14.2 Names and build
--------------------

The ECO's names are given in the following table. The patches of the RTL and
of the bench are shared by both grades. The reference model needs no change,
because it holds no credits.

=============================  ====================================  ====================================
Item                           937.5 MHz                             1.0 GHz
=============================  ====================================  ====================================
Base database                  release 1.0.1, build/txe_top          release 1.1, build/txe_top_1ghz
Sign-off configuration         signoff/txe_top_eco1.toml             signoff/txe_top_1ghz_eco1.toml
Limits                         the base's locked                     the base's locked
                               txe_top.limits.toml                   txe_top_1ghz.limits.toml
Design file                    designs/txe_top_eco1.json             designs/txe_top_1ghz_eco1.json
Build folder                   build/txe_top_eco1                    build/txe_top_1ghz_eco1
Hand-off folder                build/handoff_eco1                    build/handoff_1ghz_eco1
Patches and ECO scripts        eco/eco1_credit_clamp/                eco/eco1_credit_clamp/
=============================  ====================================  ====================================

make eco (GRADE picks the base) copies rtl/, model/ and tb/ to
build/eco1_credit_clamp/ and applies the patches there, builds the base's
final database where it is missing, and runs the ECO on it. make signoff-eco
then runs sign-off and the project's checks on the ECO. The make variable
ECO=eco1, which both targets set, gives the top and its check folders the
suffix _eco1 and leaves the tile as released.

14.3 Gate-level change
----------------------

Synthesis does not keep the names of the nets inside the credit cones, so the
nets to cut are found by their function. The layout script's helper gives every
register and macro output random values, with the returned channel biased
towards the queues' channels so that both match often, simulates the
combinational cones from the cells' Liberty functions, and takes the net that
equals a queue's returned credit, or its inverse, on 512 patterns. It then
splits that net's loads: a load whose fan-out reaches only the queue's credit
register is on the counter's side, any other is on the ready side.

In the final netlists of both grades each queue's returned credit stands on
one net, inverted, with two loads: an input of the first full adder of the
credit update (counter side) and an input of the gate that forms the queue's
inverted ready (ready side). The ECO keeps that net and puts a new gate in
front of each load. Every register is a scan flop with QN alone, so each
register input below is its inverse. The gates are given in the following
table.

===============================  ==============  ==========================================================
Gate                             Cell            Function
===============================  ==============  ==========================================================
map_load inverter (shared)       INVx1           map_load from the register's QN
three bit compares (per queue)   XNOR2x1         credit bit i equals start bit i, i = 0 to 2
counter at start (per queue)     AND4x1          the three compares and credit bit 3 low
start value 0 (per queue)        AND3x1          all three start bits low
counter side (per queue)         OR3x1           inverse of the accepted credit: returned credit low,
                                                 map_load, or counter at start
ready side (per queue)           OR3x1           inverse of the ready term: returned credit low,
                                                 map_load, or start value 0
===============================  ==============  ==========================================================

The ECO's goals in its sign-off configuration follow from this logic. It adds
15 cells and removes none, since the new gates take only sites that held
fillers and decaps, which the [frozen] check does not count. No cell moves or
changes size. The nets whose pins change are the 15 new nets, the 15 register
outputs that gain a load (four credit and three start bits a queue, and
map_load) and the two returned-credit nets that lose theirs, 32 in all. The
detailed router may move neighbouring wires to reach the new pins, which is
bounded at 8 nets, about one for every two new gates, so nets_rerouted is held
to 40.

14.4 Verification
-----------------

The patched bench adds the run excess_credit with five cases (Testbench,
section 8), each of which fails alone on the released RTL and on the bases'
netlists and passes on the patched RTL and on the ECO netlists (make
eco-case-runs). The run joins the queue tests' run in the ECO's sign-off
configuration, so the bench keeps twelve runs. Every other run gives the
base's results, with 0.980 vectors per cycle. Sign-off's coverage and mutants
run on the patched RTL, and make eco-mutants runs nine mutants of the clamp,
each of which fails the excess credit run.

Sign-off's equiv and rtl checks prove each ECO netlist equal to the patched
RTL. The base netlist compared with the patched RTL must fail, and only at the
points written down before the run (eco/eco1_credit_clamp/expected_points.txt).
They are the 60 registers fed by send: each queue's four credit bits, three
count bits, held flag and two read pointer bits, the last queue bit, the
empty flag, rtr_tx_valid_q and the 37 bits of rtr_tx_data. The register
count and the read pointer change because a send can differ, and the port
register because its clock gate's enable is the send. make eco-base-points
runs that comparison.

Before this plan was carried out, it was reviewed as the plan of the grade was
(Sparrow-TXE Design Review, section 6). Two of the bench's cases as first
planned could not pass on the patched RTL. A third, a full-rate case in which
no queue may ever have more words outstanding than its start value, cannot
pass on any clamp either, because an excess credit while words are held looks
like an owed one. That case sends its excess credits only where the counter is
at its start value.

14.5 Results
------------

The ECOs' results from a clean checkout are given in the following table
beside their bases' (runs/128). Both ECO configurations give SIGNOFF PASS
with the release bars, their [frozen] tables and goals, and every project
check passes on the ECO databases but the DRC of the changed windows. Of the
windows that sign-off's draw missed, the kit's deck cleared all six at
937.5 MHz and left the 30 um latch-up rule unsettled in two of seven at
1.0 GHz, which stand in signoff/pending. The routed databases are the same DEF for DEF as those of the
working checkout (runs/126, runs/127). The figures that rest on the SRAM's
typical-only view are estimates.

================================  ==============  ==============  ==============  ==============
Figure                            Release 1.0.1   ECO on 1.0.1    Release 1.1     ECO on 1.1
================================  ==============  ==============  ==============  ==============
Top setup at SS, hold at FF       +25.7, +3.5 ps  +25.7, +3.6 ps  +22.4, +4.2 ps  +23.1, +4.2 ps
Flat setup at SS, hold at FF      +29.3, +4.1 ps  +29.3, +4.1 ps  +21.7, +4.2 ps  +21.7, +4.2 ps
Returned credit paths, setup SS   +265.8 ps       +243.6 ps       +164.5 ps       +137.3 ps
Credit counters, setup SS         +297.4 ps       +269.7 ps       +316.1 ps       +275.8 ps
Cells added, removed, moved       none            15, 0, 0        none            15, 0, 0
Nets rerouted                     none            36              none            38
Top cells placed                  22,672          22,687          22,361          22,376
Power at TT, workload             81.66 mW        81.66 mW        87.09 mW        87.09 mW
Summed IR drop of VDD             1.33%           1.33%           1.39%           1.39%
Throughput, vectors a cycle       0.980           0.980           0.980           0.980
================================  ==============  ==============  ==============  ==============

The slack of the returned credit's and the credit counters' paths comes from
make path-groups on the flow's extraction (runs/126, runs/127). Every other
figure is sign-off's or a project check's.

==============================================
15 Revision B with spare cells (release 1.3)
==============================================

The layouts of releases 1.0.1 to 1.2 hold no spare cells, so a change such as
the credit clamp of release 1.2 needs new cells and with them a new set of
base-layer masks. Revision B is release 1.0.1 with groups of spare cells
spread over both levels, so that a later change can be made in the wiring
alone. Its RTL, constraints, outline, floorplan, pins, supply straps and
budgets are release 1.0.1's, and the abstracts of both levels are release
1.0.1's byte for byte, so the array sees no change. Revision B is made for
the 937.5 MHz grade. The 1.0 GHz grade stays on revision A and would take the
same steps.

15.1 Names and build
--------------------

The make variable REV picks the revision. Its default builds revision A, so
that releases 1.0.1 to 1.2 rebuild as released, and REV=b builds revision B
at 937.5 MHz (GRADE left empty). The names of revision B are given in the
following table.

=======================  ===================================  ===================================
Item                     Lane tile                            Top
=======================  ===================================  ===================================
Level                    txe_tile_revb                        txe_top_revb
Module and macro         txe_tile                             txe_top
Sign-off configuration   signoff/txe_tile_revb.toml           signoff/txe_top_revb.toml
Locked limits            txe_tile_revb.limits.toml, the       txe_top_revb.limits.toml, the
                         values of txe_tile.limits.toml       values of txe_top.limits.toml
Design file              designs/txe_tile.json                design.json
Placement script         flow/txe_tile/place_revb.tcl         flow/txe_top/place_revb.tcl
Build folder             build/txe_tile_revb                  build/txe_top_revb
Hand-off folder                                               build/handoff_revb
=======================  ===================================  ===================================

Both placement scripts place the groups through flow/lib/spares.tcl, and
every other stage runs release 1.0.1's scripts. Only the levels, their
folders and their files carry the suffix, so the top's netlist still
instantiates txe_tile and the views keep their names.

15.2 Spare groups
-----------------

A group is a small cluster of unused cells in two rows. Its mix is general,
chosen for the changes that a block of this kind usually needs (a term added
to an enable or a ready, a compare bit, a polarity, a buffer on a long wire,
a register), and is not fitted to any one change. The cells of one group are
given in the following table. All of them are LVT.

============  =====  ===================================  ==========
Cell          Count  Inputs                               Width (um)
============  =====  ===================================  ==========
INVx1         2      tied low                             0.162
BUFx2         1      tied low                             0.270
NAND2x1       2      tied high                            0.324
NOR2x1        2      tied low                             0.324
AOI22x1       1      tied high                            0.540
OAI22x1       1      tied low                             0.540
XNOR2x1       1      tied low                             0.648
SDFHx1        1      D, SI and SE tied low, CLK on clk    1.350
TIELOx1       1      none, drives the group's low net     0.162
TIEHIx1       1      none, drives the group's high net    0.162
============  =====  ===================================  ==========

A group holds 13 cells of 1.43 um2. Its 11 spares take 4.97 um of row, and
5.29 um with the two tie cells, placed as rows of 2.54 and 2.75 um.

Every input is held by its group's own tie cell, never by a rail, so that a
metal change cuts a short wire from a tie, and LVS and the antenna check see
ordinary connections. The inputs of NAND2 and AOI22 are tied high and those
of NOR2 and OAI22 low, the value at which one input of a two-input AND or OR
term passes the other. A change that uses fewer pins than a gate has can then
leave the rest tied: an AOI22 with one pin left high is an AOI21, an OAI22
with one pin left low an OAI21, and a NAND2, NOR2 or XNOR2 with one input
left tied an inverter. Outputs are left open.

The combinational spares are dont_touch, so that repair and the removal of
idle buffers leave them in place although they drive nothing. The sweep of
idle buffers that follows the ordering of the chains by the clock tree's
leaves passes over dont_touch buffers for the same reason. The spare flop is
not dont_touch, because the tree builder must be free to connect its clock
pin, and it is built into the tree on clk like any other sink. Its output is
open and it is in no scan chain, so that a metal change can use it without
touching the clock tree. The two tie nets of each group are dont_touch too.
Without that, the clock tree stage's repair gave each tied input of every
spare flop a new tie cell of its own (runs/129, runs/130). An ECO must
therefore clear dont_touch on exactly the tie nets that it edits, as on the
spares that it uses.

The groups are placed in the placement stage, after global placement and the
repair that follows it, and before detailed placement, which legalizes them
with the other cells. The free rows, which are every row less the macros and
the hard placement blockages over it, are sampled every 2 um. Groups are then
chosen one at a time, each at the sample that brings the most uncovered
samples within 10 um, until every sample is covered, and every group that
later choices made redundant is dropped, the latest first. Each group is then
put on the nearest free row segment that holds its width.

The count is set by the reach, not by a share of area. With every standard
cell within 10 um of a group, one group serves at most a square of 14 um
(200 um2) of open rows, and along a strip of rows w um wide a length of
2 x sqrt(100 - (w/2)^2) um. The tile's core of 34.88 x 65.88 um is open rows,
which a grid of such squares covers with 3 x 5 = 15 groups. At the top the
rows lie in strips between the tiles and the SRAMs with their halos, and the
count follows from the strips as given in the following table, with the
groups that the cover placed in each.

====================================  ==============  ==========  =======  ======
Rows                                  Width x length  Length per  Derived  Placed
                                      (um)            group (um)
====================================  ==============  ==========  =======  ======
Bands above and below the quads (4)   18.1 x 75.8     8.5         36       38
Edge strips, west and east (2)        14.3 x 179.3    13.9        26       36
Pin channels (4)                      7.9 x 84.8      18.4        20       27
Spine, between the edge strips        9.7 x 89.2      17.5        6        9
Channel between the tile rows, in     7.0 x 75.8      18.7        10       12
the quads (2)
Top, in all                                                       98       122
====================================  ==============  ==========  =======  ======

The cover placed 14 groups in the tile and 122 at the top. It chooses one
group at a time and drops only groups that are wholly redundant, so at the
top it fills the slivers that its earlier choices left, often with a second
group 2 to 4 um from the first where strips meet and in the narrow channels,
and it comes out about a quarter above the strip count. The check holds the
reach, not the count (section 15.3). The plan estimated about 15 groups in
the tile and 69 at the top at 200 um2 a group. That holds for the tile's open
rows, but the top's strips are too narrow for a group to serve its square,
and the review of the plan found the first count too low (Sparrow-TXE Design
Review, section 7).

Timing, power, IR drop, LVS and every project check see the spares like
other cells. Equivalence must pass with them present, because their outputs
reach nothing. The cost of the spares, expected from the group counts and
measured on the final layouts (runs/129, runs/130), is given in the
following table beside release 1.0.1's. The clock figures are the flow's, on
extracted wires at SS, and the leakage of release 1.0.1 is sign-off's at TT
(runs/123).

===================================  ===============  ================  ================
Figure                               Release 1.0.1    Expected          Revision B
===================================  ===============  ================  ================
Tile spare cells and their area      none             182, 20.0 um2     182, 20.0 um2
Tile utilization                     58.5%            59.4%             58.8%
Tile registers on clk                1,801            1,815             1,815
Tile clock tree, mean and skew       161.4, 15.9 ps                     164.3, 28.4 ps
Tile leakage at TT                   11 uW            0.19 uW more      not reported
Top spare cells and their area       none             1,586, 174.3 um2  1,586, 174.3 um2
Top utilization                      52.4%            53.0%             53.1%
Top registers on clk                 6,275            6,397             6,397
Top insertion delay and skew         334.0, 82.0 ps                     323.9, 74.9 ps
Macro leakage at TT                  1,067 uW         3.2 uW more       not reported
===================================  ===============  ================  ================

Both levels stay within the utilization check's 2 points. The tile rose by
0.3 point rather than 0.9, because its other cells came out 157 fewer and
13.7 um2 smaller than release 1.0.1's, 103 of them buffers. The leakage is an
estimate from the state-independent leakage values of the kit's LVT Liberty
at TT (0.7 V, 25 C), 13.8 nW a group, with eight tiles in the macro. Sign-off
gives revision B's workload power at TT, 82.26 mW against release 1.0.1's
81.66 mW and 2.575 mW against 2.521 mW for a tile (runs/132), but not its
leakage apart, so the spares' leakage stands as that estimate. The
spare flops' clock pins arrive within the spread of the other registers of
their level, so the spares do not set either level's skew, and the tile's
spread grew among its own registers.

15.3 Checks
-----------

The spare figures check (make spare-figures, scripts/spare_figures.py) reads
each level's final DEF. It counts the groups and the spares of each kind,
and for every standard cell but taps, fillers and decaps it measures the
distance to the nearest spare of each kind, centre to centre. Its limit is
13 um. That is the cover's 10 um, up to 1.4 um from a cell to the nearest
sample of the 2-um grid, and about 2 um from a group's centre to one of its
cells once detailed placement has spread the group. The checks that
revision B adds or changes are given in the following table. The other
checks of section 11 apply as for release 1.0.1.

=============================  ======================================================
Check (make target)            Passes when
=============================  ======================================================
Spare figures (spare-figures)  every group holds every kind, each tie net reaches
                               its own group alone, every spare input is on its
                               group's tie nets, every spare output is open, and
                               every kind lies within 13 um of every standard cell
Scan shift (scan-chains)       as in section 11, and the flops named
                               ``spare_*_flop_*`` are exactly the flops outside the
                               chains
Pins of release 1.0.1          the abstract of each level has release 1.0.1's
(lef-pins)                     outline and every pin shape (reference/release_1.0.1/,
                               the tile's taken from the abstract of runs/121)
Utilization (utilization)      as in section 11, with the spares counted as cells
=============================  ======================================================

make test-spare-figures shows the spare figures check failing on a placed
tile with one group deleted, an XNOR2 missing from another, a NAND2 input on
a neighbour's tie net and an inverter driving a port net, on a layout with a
component that cannot be read and on a missing layout, and the scan check
failing on a chain flop given a spare's name and on a spare flop given
another name. The faulty inputs are made by tests/cases/spare_faults.py.

The results on the final databases of both levels are given in the
following table (runs/129, runs/130). Sign-off and every other project check
passed on revision B from a clean checkout (runs/132).

=============  ==========================================  ==========================================
Check          Tile                                        Top
=============  ==========================================  ==========================================
Spare figures  pass, largest distance 11.19 to 12.53 um    pass, largest distance 10.99 to 12.00 um
               by kind, mean 5.20 to 5.44 um               by kind, mean 5.17 to 5.45 um
Scan shift     pass, one chain of 1,801 flops, the 14      pass, nine chains as release 1.0.1's, the
               spare flops outside it                      122 spare flops outside them
lef-pins       pass, 217 shapes of 205 pins                pass, 225 shapes of 201 pins
Edge pins                                                  pass, 20 pairs on M6
Utilization    pass                                        pass
=============  ==========================================  ==========================================

15.4 Metal-only credit clamp (eco2)
-----------------------------------

The credit clamp of section 14.1 is made a second time, on revision B's final
top and in the wiring alone. Its gates are spares of the groups of section
15.2, and every cell, fill included, keeps its master, name and place. The
change, its patches and its expected failing points are those of release 1.2,
and the tiles stay revision B's. The names of the ECO are given in the
following table.

=============================  ==========================================================
Item                           Metal-only clamp
=============================  ==========================================================
Make variables                 REV=b ECO=eco2
Level                          txe_top_revb_eco2
Base database                  revision B's top as make rebuilds it, build/txe_top_revb
Sign-off configuration         signoff/txe_top_revb_eco2.toml
Limits                         txe_top_revb's locked txe_top_revb.limits.toml
Design file                    designs/txe_top_revb_eco2.json
Build folder                   build/txe_top_revb_eco2
Hand-off folder                build/handoff_revb_eco2
Layout script and its files    eco/eco2_credit_clamp_metal/
Patches and expected points    eco/eco1_credit_clamp/, used in place
=============================  ==========================================================

make eco REV=b builds revision B's final database where it is missing and
makes the ECO on it, and make signoff-eco REV=b runs sign-off and the
project's checks on the result. Both set ECO=eco2 themselves. The RTL and the
bench are patched in release 1.2's copy (build/eco1_credit_clamp/), and the
cut nets are found by release 1.2's locate_cuts.py (section 14.3), so nothing
of eco1's folder is copied.

In revision B's final netlist each queue's returned credit again stands,
inverted, on one net with one load on each side, and every register gives its
inverse on QN. A group holds no three-input gate and no AND or OR, so the
AND4, AND3 and OR3 gates of section 14.3 are rebuilt from the group's
two-input inverting gates. Each OR3 becomes an accept gate, which both sides
of its queue share, and a final gate that gives not (accept and (x or y)). An
OAI22 gives that with A1 = x, A2 = y and B1 = accept, its B2 left on the
tie-low net, and an AOI22 with A1 = B1 = accept, A2 = x and B2 = y. A group
holds one of each, so either kind may take a final gate. The gates are given
in the following table, with the pins that the mapping uses and those that
stay on their tie nets (Sparrow-TXE Design Review, section 7, row 30).

==============================  =======  ==============================  ==========  =========  ==================================
Gate                            Spare    Inputs                          Pins used   Pins tied  Output
==============================  =======  ==============================  ==========  =========  ==================================
map_load (shared)               INVx1    map_load QN                     A           none       map_load
accept (per queue)              NOR2x1   returned-credit net, map_load   A, B        none       returned credit with map_load low
bit i, i = 0 to 2 (per queue)   XNOR2x1  credit QN i, start QN i         A, B        none       credit bit i equals start bit i
low pair (per queue)            NAND2x1  bit 0, bit 1                    A, B        none       not (bit 0 and bit 1)
high pair (per queue)           NAND2x1  bit 2, credit QN 3              A, B        none       not (bit 2 and credit bit 3 low)
counter side (per queue)        OAI22x1  low pair, high pair, accept     A1, A2, B1  B2 (low)   inverse of the accepted credit
\                               AOI22x1  the same                        all four    none       the same
start low (per queue)           NAND2x1  start QN 0, start QN 1          A, B        none       start bit 0 or 1 set
start high (per queue)          INVx1    start QN 2                      A           none       start bit 2 set
ready side (per queue)          OAI22x1  start low, start high, accept   A1, A2, B1  B2 (low)   inverse of the ready term
\                               AOI22x1  the same                        all four    none       the same
==============================  =======  ==============================  ==========  =========  ==================================

The mapping takes 21 spares, the shared inverter and ten for each queue: 6
XNOR2, 6 NAND2, 3 INV, 2 NOR2 and 4 OAI22 or AOI22. Nothing smaller serves
with this mix. The compare needs one XNOR2 for each of the three start bits,
and credit bit 3 is compared with 0 as it stands. The counter at its start
value is an AND of four terms, which two-input gates make in two levels. The
returned credit must pass two inverting stages, because its loads take it
inverted and must now take the accepted credit inverted, and every gate of
the mix but the buffer inverts. The mapping gives the two terms of the patched
RTL in all 512 combinations of their nine inputs, with either kind of final
gate (runs/131).

Each gate takes the free spare of its kind nearest its load, measured
centre to centre in x plus y. The load of the counter and ready gates is the
pin that they drive, and that of every other gate is the spare already chosen
for the gate that it drives, so the script works back from the loads, the
two queues in turn and the ready side first at each step. The accept gate
drives both sides of its queue but is placed by the ready gate, because its
path is the send path, and the map_load inverter by the mean of the two accept
gates. A group holds one XNOR2, so the six compares take at least six groups.
The ECO used seven, groups 15, 24, 25, 28, 69, 81 and 107. The final gates of
queue 0 took OAI22s, and their B2 pins (spare_25_oai22_0 on the ready side,
spare_69_oai22_0 on the counter side) stay on their groups' tie-low nets
(runs/131).

The database refuses to connect or disconnect a pin of a dont_touch cell or
net. The script clears dont_touch on exactly the 21 spares that it uses, which
keep it cleared, since they are no longer idle. The tie nets are dont_touch
too (section 15.2), and the 10 that lose a pin lose the mark only while their
pins change and get it back before the route. The change list
(reports/8_eco_changes.txt) names each spare used with its gate, the pins used
and the pins left tied.

The router also moves clock trunks that lie in its way, whatever their wire
type or dont_touch, and no cell may change to balance the tree again. The
receive registers, which capture 2 to 7 ps inside the port register window,
would be the first to show it. The script therefore holds all 684 clock nets
during its route. Each clock net's shapes are copied into special wires, which
the detailed router leaves alone, and its wire is set aside. After the route
the special wires are removed and the wire is attached again. The copy reads
a wire's shapes through a call that the place-and-route tool's Tcl has and
the installed OpenROAD's lacks, so it stands as a hook in tools/eco_hooks.tcl,
and it runs in the ECO's own session on the database. Before the change the
script records the wire of every signal and clock net, and after the route it
compares each net's wire with its record. A clock net that differs stops the
run with an error, and every other net that differs counts as rerouted.

The nets whose pins change follow from the mapping and the choice of spares,
as given in the following table.

=========================  =====  ============================================================
Nets                       Count  Change
=========================  =====  ============================================================
Spare outputs (eco2_*)     21     new, one for each spare used
Register outputs           15     gain a load: map_load QN, and four credit and three start QN
                                  for each queue
Returned-credit nets       2      lose both loads and drive the accept NOR2
Tie nets                   10     lose a pin, in the 7 groups used: the tie-low net of a group
                                  that gives an XNOR2, NOR2, INV or OAI22, and the tie-high
                                  net of one that gives a NAND2 or AOI22
All                        48
=========================  =====  ============================================================

A trial ECO route on revision B's final database rerouted exactly these 48
nets and moved no neighbour, so nets_rerouted is held to 48, and a neighbour
that a later route moves fails it (Sparrow-TXE Design Review, section 7, row
29). The ECO run gave the same 48 nets (runs/131).

The configuration's goals hold cells_added, cells_removed, cells_resized and
cells_moved at 0, and nets_rerouted at 48. Its [frozen] table compares the
ECO's final DEF with revision B's (build/txe_top_revb/9_final.def) and has no
exception, because no cell, fill or decap is taken out. Its items are given in
the following table with their reasons.

================================  ===================================================================
Item                              Reason
================================  ===================================================================
base_layers                       every cell, fill included, keeps its master, name and place, so
                                  the change costs no base-layer mask
ports, pins, pin_order, outline   the array sees revision B's ports and abstract, which are release
                                  1.0.1's
clock_tree                        the tree keeps its cells, places and sinks, because no cell may
                                  change to balance it again
layers V7, M8, V8, M9, V9         the supply straps and their vias above the signal routing stay as
                                  they are, and the change keeps to the signal layers up to M7
================================  ===================================================================

The spare figures put every kind within 12.00 um of every standard cell at
the top (runs/130), so the net from a gate to its load was expected at up to
about 17 um of wire, x plus y, and the three nets of the returned credit's
path, from the returned-credit net's driver through the accept and ready
gates to the ready load, at up to about 50 um. The compare nets were
expected longer, because each group holds one XNOR2. On the returned credit's
path the accept NOR2 and the final OAI22 or AOI22, about 40 ps each at SS,
were expected to cost about 85 ps of revision B's 195.3 ps (runs/130), and to
leave about 110 ps. The compares start at registers, so their paths into the
counters were expected to keep more than 250 ps. The expected and measured
figures are given in the following table. The slacks are setup at SS on the
flow's extraction, from make path-groups and from the paths through the new
nets (runs/131).

==============================================  ====================  ============  ==============
Figure                                          Expected              Revision B    ECO
==============================================  ====================  ============  ==============
Wire of the 48 nets                                                   109.2 um      759.6 um
Wire of a spare's output net                    up to about 17 um                   0.5 to 27.8 um
Wire of the returned credit's path (q0, q1)     up to about 50 um     12.1, 9.5 um  29.7, 34.7 um
Returned credit, worst path                     about 110 ps          195.3 ps      121.6 ps
Returned credit into the credit counters                              355.3 ps      288.5 ps
Bit compares into the credit counters           more than 250 ps                    518.1 ps
Through map_load                                                                    181.4 ps
Through the start-value terms                                                       201.2 ps
Credit counters, worst path                     259.6 ps              259.6 ps      257.2 ps
==============================================  ====================  ============  ==============

The wire of the 48 nets grew by 650 um. The new nets hold 223 um of it, and
the register nets grew from 49 to 500 um, since they now reach compares in
other groups and the map_load register stands about 40 um from its inverter,
which sits by the accept gates. The returned-credit nets fell from 21.6 to 8.2
um and the tie nets from 38.5 to 27.5 um. The longest new nets are the
compares' (up to 27.8 um). Each accept net also carries a branch of about 16
um to its counter gate, because the four final gates need the OAI22 and AOI22
of two groups.

The returned credit lost 73.7 ps: the NOR2 (39.4 ps) and the AOI22 (45.0 ps),
less 10.8 ps won back on the OR4 that drives the returned-credit net, which
now has one load. Its path into the credit counters passes the ready gate and
the send, and the paths through map_load and the start-value terms end at the
port register. The worst path of the credit counters starts at the core reset
and passes no new gate. The review expected more than 150 ps left with spares
up to 30 um away (Sparrow-TXE Design Review, section 7). Revision B's layout
had already left the returned credit's paths 70.5 ps below release 1.0.1's
(runs/130), so 121.6 ps remain, against the top's worst setup slack of 15.4
ps.

changed_layers.py (eco/eco2_credit_clamp_metal/) compares an ECO's DEF with
its base's shape by shape and lists the layers whose shapes differ, which are
the masks that the change costs. The layers that the two ECOs change are given
in the following table (runs/131).

==========================================  ============================  ============================
Layers                                      eco2 on revision B            eco1 on release 1.0.1
==========================================  ============================  ============================
Cell layers, front end and the cells' M1    unchanged                     changed, 15 cells added and
                                                                          24 fillers and decaps
                                                                          removed
V0                                          unchanged                     unchanged
M1 outside the cells                        via enclosures of 46 nets     via enclosures of 33 nets
V1 to V6 and M2 to M7                       changed                       changed
V7, M8, V8, M9, V9                          unchanged                     unchanged
Wiring and via masks changed                13                            13
==========================================  ============================  ============================

Both ECOs change the same 13 wiring and via masks, M1 to M7 and V1 to V6. The
metal-only clamp costs those alone, while release 1.2's ECO also costs every
mask of its new cells. The metal-only clamp reaches higher, with 21 nets on
M5, 15 on M6 and 12 on M7 against 9, 2 and 1, because its spares lie farther
from the loads.

A later change on revision B, or on the clamp, can be made in metal where the
spares reach it. After the clamp the top holds 241 INV, 122 BUF, 238 NAND2,
242 NOR2, 120 AOI22, 120 OAI22, 116 XNOR2 and 122 scan flops as spares, each
of its 122 groups holding two INV, two NAND2 and two NOR2 and one of every
other kind. Every kind lies within 12.00 um of every standard cell at the top
and within 12.53 um in the tile, whose 14 groups hold 182 cells (runs/129,
runs/130). A kind that a group holds once comes, for a change that needs n of
it, from the n nearest groups, as the clamp's six compares came from six
groups up to about 25 um from the gates that they drive. A change of the
clamp's size, about twenty two-input gates with up to six of such a kind, can
be made near any cell of either level, with its gates spread over the groups
within about 30 um. It costs two inverting stages for each AND or OR term, and
wires of tens of um. A three-input term takes an AOI22 or OAI22 with a pin
left tied, and a NAND2, NOR2 or XNOR2 with an input left tied serves as an
inverter. A new register takes a spare flop, which the tree as built clocks on
clk and which is in no chain, so the register is not scanned. A change within
a tile uses the tile's groups and its layers, M1 to M5, and all eight tiles
take it. A change needs new base-layer masks where it needs a cell outside the
mix (a larger drive, a multiplexer, an SLVT cell, a clock gate), more of one
kind than the groups within reach hold, a flop in a scan chain, a change of
the clock tree, or a path with less slack than the added stages and the longer
wires cost.

15.5 Verification of eco2
-------------------------

The ECO is verified as release 1.2's was (section 14.4), on revision B's
netlists. Each of the five excess_credit cases must fail alone on the released
RTL and at gate level on revision B's final netlist, and pass on the patched
RTL and at gate level on the ECO's final netlist, both with revision B's tile
netlist (Testbench, section 8). make eco-case-runs REV=b ECO=eco2 runs them.
Every other run must give revision B's results, with 0.980 vectors per cycle.
Sign-off's coverage and mutants and the clamp's own mutants (make
eco-mutants) run on the patched RTL, which is release 1.2's.

Sign-off's equiv and rtl checks compare the ECO's final netlist with the
patched RTL. Revision B's final netlist compared with the patched RTL must
fail at exactly the 60 registers of eco/eco1_credit_clamp/expected_points.txt
and at no other point. make eco-base-points REV=b ECO=eco2 runs sign-off's rtl
check with -D layout=txe_top_revb and compares its failing points with the
list.

The scan shift simulation and the four-state run read the ECO's final netlist.
Every chain must shift as on revision B, and the spare flops must still be the
only flops outside the chains. In the four-state run a spare input that the
ECO left open would make the credit path unknown after reset, so the run also
covers the pins that stay tied.

The windows of the die that the ECO changed are found from the difference of
revision B's and the ECO's final DEFs, not from the ECO's list of nets, and
every such window that sign-off's DRC has not drawn is checked as release
1.2's changed windows were (section 14.5, make eco-drc REV=b ECO=eco2).

15.6 Results
------------

Revision B and its clamp were signed off from a clean checkout, beside
release 1.0.1 rebuilt with views identical to run 121 (runs/132). The results
are given in the following table, sign-off's figures first.

===================================  ======================  ======================  ======================
Figure                               txe_tile_revb           txe_top_revb            txe_top_revb_eco2
===================================  ======================  ======================  ======================
Sign-off, release bars               PASS, PASS              PASS, PASS              PASS, PASS
Setup at SS, hold at FF              +46.2, +5.4 ps          +22.8, +4.5 ps          +23.8, +4.5 ps
Power at TT, workload                2.575 mW                82.26 mW                82.26 mW
Flat setup at SS, hold at FF                                 +17.4, +4.5 ps          +17.3, +4.5 ps
Flat insertion delay, skew at SS                             324.0, 75.6 ps          324.0, 75.6 ps
Summed IR drop of VDD                                        1.339%                  1.339%
Models against flat, data arcs       0.45 ps                 4.62 ps                 4.62 ps
Frozen table, goals                                                                  pass; 0 cells changed,
                                                                                     48 nets rerouted
excess_credit cases alone                                    each fails              each passes
Points against the patched RTL                               the 60 listed           none (equiv, rtl pass)
===================================  ======================  ======================  ======================

Every project check passed at each. On the clamp's top the spare figures
count the 21 spares that it took apart and report the reach of those left,
30.04 um for an XNOR2 near the output queues, without judging it, since the
13 um limit holds for the spares as placed. The clamp's 22 changed windows
are clean: 11 by sign-off's draw, 8 by the deck in the stand-in, and 3,
(9, 12), (9, 13) and (9, 14), whose only markers in the stand-in's clip
broke the latch-up rule, by the latch-up script on a 31 um wider clip.

=========================================
16 Wide-memory derivative (release 1.4)
=========================================

The derivative serves arrays whose operand memory is built from the kit's
256x256 SRAM, fakeram7_256x256. Each bank holds two of these macros in place
of four fakeram_256x128, so the memory is still 32 KB in two banks and each
bank still delivers one 512-bit row per cycle. The derivative is built on
revision B, so both levels carry spare groups, and it takes the credit clamp
of release 1.2 into its own RTL, because a new tape-out carries the fix
rather than an ECO. Its outline, pins, supply straps, port budgets and
abstract are release 1.0.1's, so it drops into the same array. The tile holds
no SRAM, and revision B's tile is used unchanged.

16.1 Names and build
--------------------

The make variable MEM=wide builds the derivative. It sets REV=b and is not
combined with GRADE or ECO, and the default build is still release 1.0.1.
The names of the derivative are given in the following table.

=======================  ===================================  ===================================
Item                     Lane tile                            Top
=======================  ===================================  ===================================
Level                    txe_tile_revb, reused                txe_top_wide
Module and macro         txe_tile                             txe_top
Sign-off configuration   signoff/txe_tile_revb.toml           signoff/txe_top_wide.toml
Locked limits            txe_tile_revb.limits.toml            txe_top_wide.limits.toml, with
                                                              8.0 mW for each fakeram7_256x256
Design file              designs/txe_tile.json                designs/txe_top_wide.json
Floorplan script         flow/txe_tile/floorplan.tcl          flow/txe_top/floorplan_wide.tcl
Placement script         flow/txe_tile/place_revb.tcl         flow/txe_top/place_revb.tcl
Build folder             build/txe_tile_revb, shared with     build/txe_top_wide
                         REV=b
Hand-off folder                                               build/handoff_wide
=======================  ===================================  ===================================

The tile is taken from build/txe_tile_revb as release 1.3 built it. The
released RTL files do not change. The top's file list takes the clamp's
patched copy of txe_txq (build/eco1_credit_clamp/rtl/txe_txq.v), a bank
module of two wide macros (rtl/wide/txe_bank.v) with the released bank's
ports, and its SRAM wrapper (rtl/wide/txe_sram.v), which keeps the released
wrapper's port names at 256 bits. The project's model of the wide macro is
rtl/macros/fakeram7_256x256.v. The testbench is release 1.2's patched copy,
with the directed memory test (section 16.8) applied to a further copy in
build/wide_memory/ from tb/wide/memory_test.patch, so no locked bench file
changes.

The derivative has constraints of its own (constraints/txe_top_wide_func.sdc
and txe_top_wide_shift.sdc), equal to the release's but for the SRAM's name,
so the released constraints do not change. The layout scripts that the
releases share take the SRAM's name from the setting TXE_SRAM_MACRO, which
make sets to fakeram7_256x256 for the derivative and to fakeram_256x128 for
every earlier release. The derivative has a floorplan script of its own, and
every other stage runs revision B's scripts.

16.2 Memory
-----------

In each bank, W0 (sram[0]) holds bits [255:0] of the row and W1 (sram[1])
bits [511:256]. Tile k takes bits [64k+63:64k], so each macro serves the four
tiles of one quad, as given in the following table. Bit i of wd_in and rd_out
is bit i of the row on W0 and bit 256 + i on W1. Bank 0 holds rows 0x000 to
0x0FF and bank 1 rows 0x100 to 0x1FF, as in section 3.

=====  ===============================  =========  =======  ========  ===========
Macro  Instance (bank N)                Row bits   Tiles    Pin edge  Orientation
=====  ===============================  =========  =======  ========  ===========
W0     u_bankN.sram[0].u_sram.u_ram     [255:0]    0 to 3   west      R0
W1     u_bankN.sram[1].u_sram.u_ram     [511:256]  4 to 7   east      MY
=====  ===============================  =========  =======  ========  ===========

The wide macro is 33.25 x 84 um, 0.19 um narrower than two narrow ones. Its
523 signal pins lie on one 84-um edge, at x = 0 in the LEF, each a 24-nm
square on M4, at a pitch of 0.144 um (three M4 tracks) against the narrow
macro's 0.288 um (six tracks). The pins of both macros are given in the
following table, by the lower edge of the first and the last pin of each
group, in um from the macro's origin.

===================  ===========================  ===========================
Pins                 fakeram7_256x256             fakeram_256x128
===================  ===========================  ===========================
rd_out               256, y = 0.048 to 36.768     128, y = 0.048 to 36.624
wd_in                256, y = 39.744 to 76.464    128, y = 39.216 to 75.792
addr_in              8, y = 79.440 to 80.448      8, y = 78.384 to 80.400
we_in, ce_in, clk    y = 83.424, 83.568, 83.712   y = 82.992, 83.280, 83.568
All signal pins      523 at 0.144 um              267 at 0.288 um
===================  ===========================  ===========================

Both macros carry their supply on M4 stripes 0.096 um wide across their
whole width, 109 of VDD and 110 of VSS, each net at a pitch of 0.768 um, and
obstruct M1 to M4 over their whole area.

The two Liberty files have the same tables. The lines that differ hold the
names (library, cell, the five lookup-table templates and the two bus
types), the date, the data width (bit_width, bit_from and word_width of 256
against 128) and the cell area (2,751.883 against 1,375.941). Four lines of
wd_in (related_pin and timing_type of its setup and hold arcs) differ in
their spacing alone. Every timing, capacitance, power and leakage value is
the same, so the SRAM paths of section 8.4 hold as they stand, with 218 ps
clock to output and 50 ps setup and hold, derated by 10%. The Liberty is
typical only, and figures that rest on it are estimates.

The SRAM area is 4 x 33.25 x 84 = 11,172 um2, against 8 x 16.72 x 84 =
11,236 um2. With revision B's cells the top would stand at 52.9% rather than
53.1%.

The project's model of the wide macro replaces the row on a write, as the
narrow macro's does (section 3), and it is named as the macro's model in
simulation and sign-off. Its comparison with the kit's behavioural model of
the wide macro is given in section 16.8.

16.3 Floorplan
--------------

W0 stands west of the memory column's centre line in R0, with its pins
facing west, and W1 east of it, mirrored (MY), with its pins facing east.
The two abut on the centre line at x = 135.270 um, because a sliver between
them breaks the M4 spacing rule, as it did between S1 and S2 (section 4.2).
W1 stands on the site grid and W0 against it. Bank 0 stays north of the spine
at y = 95.808 um and bank 1 south of it at y = 0.576 um, release 1.0.1's
heights, and every macro has its address and control pins at its north end.
The pin channels move from between the macros to the outer side of each
bank, between the macros and the edge strips, so each quad reads its half of
the row from the macro on its own side.

Each outer channel holds the read and write data registers of one macro,
256 of each, 512 scan flops along the macro's 84-um pin edge. The top's
netlist maps them to SDFHx1_ASAP7_75t_L, and repair had upsized 255 of
revision B's 2,048 bank data registers to SDFHx2 or SDFHx3. An SDFHx1 is
1.350 x 0.270 um (0.3645 um2), so 512 of them take 186.6 um2, or 691.2 um of
row. The 84-um edge spans 311 rows, so the flops need 2.22 um of row width at
full density and 3.58 um at the placement density of 0.62, which with the
1.08-um halo is a channel of 4.66 um.

Release 1.0.1's channel is 10.044 um between two facing macros. Its two
halos leave 7.884 um of rows (662 um2 along the pin edge) for the 512 flops
of both macros, which take 28.2% of them. The derivative's channel has one
halo, so a channel of the same 10.044 um keeps 8.964 um of rows (753 um2),
and its 512 flops take 24.8%. The channels of revision B also carried hold
buffers, clock buffers, taps, spare groups and other logic beside the
registers, up to 275 um2 in the fullest of them (bank 1's west channel,
measured on revision B's final DEF of runs/130). With all 512 registers in
revision B's mix of drive strengths (187.7 um2) and that much other logic, a
derivative channel would stand at 61%, within the placement density. The
channel is therefore kept at 10.044 um, halo included.

The column is 119.988 um wide and the two macros take 66.5 um, which leaves
26.744 um on each side for the halo, the channel and the edge strip. With
the channel at 10.044 um each edge strip is 16.700 um, against 16.51 um in
release 1.0.1. Each bank has two halos in place of six, so the rows beside
the banks gain 4.70 um of width, 789.6 um2 over both banks. The x extents of
the regions at the banks' heights are given in the following table, in um.

=================================  =======================  =======================
Region                             Release 1.0.1, rev. B    Derivative
=================================  =======================  =======================
West quad                          0.864 to 75.276          0.864 to 75.276
West edge strip                    75.276 to 91.800         75.276 to 91.976
S0 (MY), pins east                 91.800 to 108.520
West pin channel                   108.520 to 118.530       91.976 to 102.020, rows
                                                            to 100.940
W0 (R0), pins west                                          102.020 to 135.270
S1 (R0) and S2 (MY), back to back  118.530 to 151.970
W1 (MY), pins east                                          135.270 to 168.520
East pin channel                   151.970 to 162.054       168.520 to 178.564, rows
                                                            from 169.600
S3 (R0), pins west                 162.054 to 178.774
East edge strip                    178.774 to 195.264       178.564 to 195.264
East quad                          195.264 to 269.676       195.264 to 269.676
C1 regions, in the spine                                    125.226 to 145.314
=================================  =======================  =======================

In revision B the placer put most of the registers of S0 and S3 on the tile
side of those macros, away from their pins (110 to 116 of the 128 read
registers of each in the edge strips), and each channel held 208 to 332 of
the 512 registers of its two macros (runs/130). In the derivative nothing
bounds a channel on its outer side. The read and write data registers of
each macro are therefore held in a placement region over its channel,
10.044 um wide and as tall as the macro, with its 512 registers. Other
cells may share it, and a spare group that the cover places inside it joins
it. The C1 regions of section 16.4 are the only other regions. A layout
whose regions had lost their registers (runs/133) left all 2,048 data
registers in the edge strips and needed 1,293 cells more, most of them
repair buffers on the data wires.

The router, instruction and clock pins stand where release 1.0.1 has them.
The router and instruction pins are centred on release 1.0.1's edge strips
(16.51 um wide), not on the derivative's, so the abstract's pins are release
1.0.1's shape for shape.

16.4 Ready decision
-------------------

The ready decision is still one register-to-register cycle (850 ps, section
8.1), and it can take no register. It reads the sequencer's registers and
the input queues' occupancy, and drives the address generators, the queue
pops, the C1 registers of both banks, the credit register and the issue
register. The sequencer and the input queues keep their places in the east
edge strip, which the derivative widens by 0.21 um only. In revision B's
final layout the sequencer's registers have their median at
(186.3, 88.2) um, beside the spine, and the queues' occupancy registers
theirs at (192.9, 165.5) um, near the north edge.

The C1 registers of each bank (u_bankN enable_q, write_q and row_q, ten a
bank) drive the address and control pins of both of its macros, which lie
66.5 um apart on the outer corners of the bank. They are therefore placed in
a placement region in the spine, 20.088 um wide and centred on the column's
centre line (x = 125.226 to 145.314 um) and four rows high, bank 0's from
y = 90.18 to 91.26 um and bank 1's from 89.10 to 90.18 um. The floorplan
script stops if a region does not get exactly its ten registers, and the
floorplan check fails on a placed top where any register lies outside its
region. At W0's pin
corner instead, bank 0's registers would lie about 173 um from the
sequencer and 66.5 um from W1's pins.

The legs of the decision, in x plus y, are given in the following table.
Revision B's distances are from the medians of its placed registers
(runs/130).

========================================  ==========================  ==========================
Leg                                       Release 1.0.1, revision B   Derivative
========================================  ==========================  ==========================
Sequencer to the input queues             132 um, +89.6 ps at         the same places, slack in
                                          placement (runs/101)        section 16.8
Sequencer to the address generators       about 49 um (runs/130)      placed by the flow
                                                                      (section 16.8)
Sequencer to bank 0's C1                  about 76 um                 43 to 64 um
Sequencer to bank 1's C1                  about 58 um                 42 to 63 um
Queue occupancy to bank 0's C1            about 148 um                122 to 143 um
Queue occupancy to bank 1's C1            about 142 um                123 to 144 um
Ready decision, setup at SS, hold at FF   +113.5, +8.2 ps, final      section 16.8
                                          (runs/130)
========================================  ==========================  ==========================

In revision B the address generators had placed in bank 1's east pin
channel, which W1 now covers, so they move, and their leg is measured at
placement. The paths from C1 to the SRAM pins that follow are given in the
following table, in x plus y from the centre of each region. A register at
the side of its region is up to 10 um nearer one macro and farther from the
other.

====================================  ================================  ===========
Path                                  Pins, y (um)                      Length (um)
====================================  ================================  ===========
Bank 1's C1 to W0 and to W1, each     addr_in 80.03 to 81.04, we_in     39 to 43
                                      and ce_in 84.01 and 84.16
Bank 0's C1 to W0 and to W1, each     addr_in 175.26 to 176.27, we_in   118 to 122
                                      and ce_in 179.24 and 179.39
====================================  ================================  ===========

A path from C1 to an SRAM input has 1,066.7 - 40 - 32 - 55 = 940 ps at
derate for clock to output and wire, because the SRAM clock runs 40 ps early
(section 8.4). The longest, about 122 um to bank 0's control pins, takes a
small part of it. The same wire adds delay on the hold path at FF, which
needs 63 ps and had 68 to 70 ps with a register beside the pins, so these 20
inputs of a bank gain hold margin. The write data registers stay beside the
pins, and their hold is as in section 8.4. The ready decision's slack is
measured at placement, before the trial route and at sign-off, beside
revision B's (section 16.8).

16.5 Wire lengths
-----------------

The data wires follow from the channel positions. A channel's registers are
taken at its centre, x = 96.998 um (west) and 173.542 um (east), against
113.525 and 157.012 um in release 1.0.1, so they move out by 16.53 um. The
row buffer is taken on the column's centre line (135.270 um). The farthest
data pin of the far tile is op_b of tiles 0 and 1 at x = 4.617 um, and of
tiles 6 and 7 at 265.905 um, so both sides give the same lengths. The
lengths in x are given in the following table.

========================================  =========================  =========================  ==========
Wire, length in x                         Release 1.0.1 (um)         Derivative (um)            Bits
========================================  =========================  =========================  ==========
Read register to the far tile's pins      113.525 - 4.617 = 108.9    96.998 - 4.617 = 92.4      512 a bank
Row buffer to the write data registers    135.270 - 113.525 = 21.7   135.270 - 96.998 = 38.3    512 a bank
Read register to the row buffer (STORE)   135.270 - 113.525 = 21.7   135.270 - 96.998 = 38.3    512 a bank
========================================  =========================  =========================  ==========

The y legs are the same in both layouts, because the bank heights and the
pin order do not change. The read data pins lie in the lower 36.8 um of each
macro and the write data pins from 39.7 to 76.5 um. Over both banks the read
wires lose 16.53 x 1,024 = 16.9 mm and the write and STORE wires gain twice
that, so the top gains about 17 mm of signal wire, about 4% of revision B's
388.6 mm in sign-off. All three wires run from register to register (850 ps,
section 8.1), and their lengths take a small part of that. The run record
compares the path groups into and out of the macros, and from the read
registers to the row buffer, with revision B's.

16.6 Pin access
---------------

Pin access is the main layout risk of the derivative. The 523 pins of a
macro take every third M4 track (pitch 0.048 um) along its pin edge, so two
free tracks separate neighbours, against five at the narrow macro, and the
edge carries twice the pins. The banks' y positions are multiples of
0.048 um, so every pin is centred on a track. The macro obstructs M1 to M4
over its whole area, so the router must reach each pin along its own M4
track from outside the macro, and change layer in the 1.08-um halo or the
first rows of the channel, with the vias of neighbouring pins staggered. The
256 read wires leave from the lower 36.8 um of the edge and the 256 write
wires from the next 36.8 um. No supply strap lies over a pin edge. On M5 the nearest straps are
1.0 um inside W0's edge and 3.7 um outside it, and 2.2 um inside W1's edge
and 2.4 um outside it.

Before the full flow, a trial route of the placed top gives the global
route's overflow and the detailed route's violations in the pin channels.
Where pins are unreachable or the pin channels show violations, the remedy
is a routing blockage or a cell keep-out beside the pin edge, sized from the
places and layers that the report gives. The macro, its LEF and its pins
never change. The trial route's result is given in section 16.8.

16.7 Power
----------

The requirements give 4 mW per 256x128 SRAM at full rate. The wide macro
reads 256 bits an access at the same depth, and its decoder and control are
shared, so twice the narrow macro's figure is an upper bound. The locked
limits hold 8.0 mW per wide macro, and the banks' total stays 4 x 8.0 =
32 mW. The two Liberty files give the same access energy and leakage, and
sign-off adds the locked figure to each macro instance. Sign-off takes power
at the kit's typical corner, TT at 0.7 V and 25 C, so a wide macro draws
8.0 / 0.7 = 11.43 mA and a narrow one 5.71 mA.

A supply connection is a via array where an M5 strap of the SRAM grid
crosses an M4 stripe of its net. The SRAM grid of the power grid script
lays M5 pairs 0.120 um wide at a pitch of 2.70 um, from 1 um inside the
macro's west edge, and keeps them 1 um clear of either long edge. On
revision B's final DEF each narrow macro carries six pairs, except S2, whose
first pair falls in S1's halo at their abutment and is left out. A wide
macro has room for twelve (the last at 1.000 + 11 x 2.70 = 30.70 um), and
W1's first pair falls in W0's halo as S2's did, so W1 is expected to carry
eleven. The connections and currents are given in the following table. VSS
has one connection more than VDD on each strap, and the current is the mean
over a macro's connections.

===============================  ===============================  ===============================
Figure                           fakeram_256x128 (revision B)     fakeram7_256x256 (derived)
===============================  ===============================  ===============================
Power at full rate, current      4.0 mW, 5.71 mA                  8.0 mW, 11.43 mA
M4 stripes of VDD, length        109, 16.62 um                    109, 33.15 um
M5 pairs of the SRAM grid        6 (5 on S2)                      12 on W0, 11 on W1
VDD connections, M4 to M5        654 (545 on S2)                  1,308 on W0, 1,199 on W1
Current a connection             8.74 uA (10.48 uA on S2)         8.74 uA on W0, 9.53 uA on W1
VDD connections, M5 to M6        48 (40 on S2)                    96 on W0, 88 on W1
Current a connection             119 uA (143 uA on S2)            119 uA on W0, 130 uA on W1
===============================  ===============================  ===============================

Each connection of W0 thus carries what a connection of a narrow macro
does, and each of W1 9% more, still less than S2's in revision B. The M5 to M6 counts
follow from the eight M6 pairs that cross each bank.

The core grid's M5 pairs stand at x = 0.840 + 2.70k um (VSS, with VDD
0.192 um east of it). They are left out over a macro and its halo, where
the macro's own grid lies. The pairs over the column at the banks' heights
land as given in the following table. The M6 to M9 straps run across the
die as in release 1.0.1.

=========================  ====================================  ====================================
Core M5 pairs, x (um)      Release 1.0.1, revision B             Derivative
=========================  ====================================  ====================================
76.44 to 89.94 (6)         rows of the west edge strip           rows of the west edge strip
92.64, 95.34, 98.04        over S0, left out                     rows of the west pin channel
100.74 to 108.84 (4)       over S0 or its halo, left out         over W0 or its halo, left out
111.54, 114.24, 116.94     rows of the west pin channel          over W0, left out
119.64 to 149.34 (12)      over S1 and S2, left out              over W0 and W1, left out
152.04                     in S2's halo, left out                over W1, left out
154.74, 157.44, 160.14     rows of the east pin channel          over W1, left out
162.84 to 168.24 (3)       over S3, left out                     over W1 or its halo, left out
170.94, 173.64, 176.34     over S3, left out                     rows of the east pin channel
179.04                     in S3's halo, left out                rows of the east edge strip
181.74 to 192.54 (5)       rows of the east edge strip           rows of the east edge strip
=========================  ====================================  ====================================

Beside each bank, release 1.0.1 has 17 core pairs on rows and 23 macro
pairs over its four macros, and the derivative 18 and 23 (12 and 11). Each
pin channel keeps three core pairs on its rows, and every pair over a macro
belongs to the macro's grid. The drop map of the memory column, beside
revision B's, must show every strap over the column landing on the macros'
stripes or on row rails (section 16.8). The top keeps its 1.5% share of the
limit.

16.8 Checks and results
-----------------------

The derivative is checked as revision B is (section 15.3), with its own
configuration and limits. The checks and their results are given in the
following table, with the run that gave each.

=================================  ================================================  ==============
Check                              Passes when                                       Result
=================================  ================================================  ==============
Sign-off of txe_top_wide           SIGNOFF PASS with its locked limits and the       pass (134)
                                   release bars
Tile                               txe_tile_revb rebuilds identical to release       pass (133,
                                   1.3's and gives SIGNOFF PASS                      134)
Testbench                          every run of release 1.2's patched bench passes   pass (134)
                                   on the RTL and the final netlist, with 0.980
                                   vectors per cycle and each excess_credit case
                                   passing
Memory run (+test=memory)          all 256 rows of both banks are written through    pass (134)
                                   LOAD with data unique to each row and different
                                   between W0 and W1, every row read back through
                                   STORE matches, and the same holds for the
                                   complement, on the RTL and the final netlist
Memory run on an address mutant    the run fails on a copy of the bank module with   pass, 5 of 5
                                   an address line of one macro driven from another  mutants fail
                                   line or tied                                      (134)
Coverage, mutants, equivalence     sign-off's checks pass on the derivative's RTL,   pass (134)
                                   and its netlist is proved equal to it
Model of the wide macro            every difference between the project's model      listed below
                                   and the kit's behavioural model is listed with
                                   its reason
Floorplan targets (ci-top)         W0 in R0 and W1 in MY abutting at 135.270 um,     pass (133)
                                   pins facing the outer channels, every region
                                   holding its registers, and the targets of
                                   section 11
Trial route                        every pin is reached, with the overflow and the   pass (133)
                                   violations in the pin channels reported
Power grid and IR drop             sign-off's grid and drop checks pass, and the     pass (134)
                                   drop map of the column shows every strap on
                                   macro stripes or row rails
Project checks of revision B       flat timing, models within 10 ps at SS, TT and    pass (134)
                                   FF in both modes with the clock arcs, LEF pins
                                   equal to release 1.0.1's, insertion delay and
                                   skew, summed IR drop, utilization, abutment
                                   timing, scan chains, the four-state run and the
                                   spare figures
DRC                                every window of the top is clean in sign-off's    open (135)
                                   draws or in the stand-in, as for revision B
Earlier releases                   release 1.0.1 rebuilds with SIGNOFF PASS, and     pass (134)
                                   the views of releases 1.0.1, 1.1, both tops of
                                   1.2, revision B and the metal-only clamp
                                   rebuild identical
=================================  ================================================  ==============

The kit's behavioural model of fakeram7_256x256 differs from its model of
fakeram_256x128 only in the data width, and the project's two models differ
only in the width too. The project's model therefore differs from the kit's
as the narrow one does (section 3): a write replaces the row where the kit's
ORs it into the old row, the read data holds while ce_in is low where the
kit's model drives it unknown, and it prints no warning and has no specify
block. The design reads an SRAM's output only in the cycle after its read
(read_valid), so holding the data while ce_in is low changes nothing that it
reads.

The figures derived in this section are given in the following table beside
revision B's and the derivative's measured ones.

==========================================  ====================  ========================  ====================
Figure                                      Derived               Revision B                Derivative
==========================================  ====================  ========================  ====================
Pin channel, edge strip                     10.044, 16.700 um     10.01 and 10.08,          10.044, 16.700 um
                                                                  16.51 um (runs/100)       (runs/133)
Top utilization                             52.9%                 53.1% (runs/130)          52.4% (runs/133)
Sequencer to the C1 registers               42 to 64 um           58 and 76 um              50.3 and 51.3 um
                                                                                            (runs/133)
Ready decision at placement, setup at SS                          +118.0 ps (runs/133)      +182.4 ps (runs/133)
Ready decision, final, setup and hold                             +113.5, +8.2 ps           +148.8, +10.3 ps
                                                                  (runs/130)                (runs/133)
Into and from the macros, final setup                             +597.8, +740.2 ps         +541.8, +743.1 ps
                                                                  (runs/133)                (runs/133)
Read registers to the row buffer                                  +667.2 ps (runs/133)      +686.1 ps (runs/133)
Longest read wire in x                      92.4 um               97.3 um (runs/133)        90.1 to 91.4 um
                                                                                            (runs/133)
Global route overflow, router violations                          27 tracks, 0 (runs/130)   6 tracks, 0
                                                                                            (runs/133)
M5 pairs over a bank's macros               12 and 11             6, 6, 5, 6 (runs/130)     12 and 11 (runs/133)
Static IR drop of VDD, top                                        1.217% (runs/132)         1.216% (runs/134)
Power at TT, workload                       8.0 mW a macro        82.26 mW (runs/132)       71.36 mW (runs/134)
Spare groups, largest distance                                    122, 12.00 um (runs/130)  122, 12.27 um
                                                                                            (runs/133)
==========================================  ====================  ========================  ====================
