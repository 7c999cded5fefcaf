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

The design has two levels, which are listed in the following table.

==========  ========  ======  ==================  ==============================
Level       Module    Copies  Planned cells       Routing layers
==========  ========  ======  ==================  ==============================
txe_tile    txe_tile  8       26,500              M1 to M5
txe_top     txe_top   1       18,000 and 8 SRAMs  M1 to M7, M8 and M9 for power
==========  ========  ======  ==================  ==============================

The tiles are the instances u_tile0 to u_tile7 of txe_top. A tile holds LANES
BF16 lanes, where LANES is a parameter of txe_tile alone and is 4. A vector is
8 x LANES = 32 elements, which is exactly one 512-bit row of a bank, and tile k
takes bits [64k+63:64k] of every row. The requirements accept 3 or 4 lanes after
trial synthesis with the throughput scaled to match. The tile is planned with 4,
and only the measured size of the first synthesis can change that. The cell
counts are estimates.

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
the sequencer issues one vector. The vector's row is read from a bank, each tile takes its 64-bit
slice, and each lane adds a x b into one of its eight FP32 accumulator entries.
MACS multiplies the row by a scalar popped from an input queue, and MACV by a
second row, normally from the other bank. The entry rotates over the vectors, so the updates of one
entry are eight issues apart. DRAIN rounds all eight entries of every lane to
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
txe_desc             top    eight descriptors, SETDESC forwarding
txe_seq              top    ready decision, accumulator interlock, bank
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
accumulator update are given in the following table.

=====  ========================  ===============================================
Stage  Place                     Work
=====  ========================  ===============================================
C0     north strip               ready decision, address advance, queue pop,
                                 scalar register
C1     pin channel of each bank  address and control registers drive the SRAMs
C2     pin channel               read data registered beside the SRAMs
C3     channel beside each tile  slice and scalar selection, registered
C4     tile                      input registers
C5     lane                      exact product
C6     lane                      accumulator read, exponent compare, alignment
C7     lane                      addition, leading-zero count
C8     lane                      normalization, rounding, flush, accumulator
                                 write at the end
=====  ========================  ===============================================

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
the bank counts it as pending until the write lands. A read of that bank waits
while the count is not zero, so a read that follows a DRAIN or a LOAD of the
same rows never returns the old row. The row buffer holds one row. A DRAIN row
to an output queue, a LOAD row and a STORE row each take its token at issue and
return it when the row is written or its last word is queued. A MACV whose two
rows lie in one bank reads them in two cycles.

An instruction's descriptors are read while the previous instruction streams,
so instructions follow each other without a gap. A SETDESC is forwarded to a
descriptor read of the same index in the same cycle, and it waits while an
instruction that has started still names that descriptor.

2.3 Accumulators
----------------

A MAC vector updates entry p mod 8 of every lane, where p counts the MAC vectors
issued since the last DRAIN or core reset. The count runs on across
instructions, so dependent updates stay eight issues apart whatever the
instruction lengths, and the interlock stalls only a DRAIN that follows fewer
than 3 MAC vectors. Each tile keeps one bit per entry that marks it as holding
zero, set by reset and by a drain. A MAC on a marked entry adds to +0, so the
accumulators need no reset of their own and gate-level simulation from any
start state gives the same results.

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
It is derated by 10% at every corner, and every figure that rests on it is an
estimate.

The macro is 16.72 x 84 um. Its 267 signal pins lie on one 84-um edge on M4,
and its supply stripes run across it on M4.

===========
4 Floorplan
===========

The die is a west quad of tiles 0 to 3, a memory column, and an east quad of
tiles 4 to 7. The sequencer sits in the north strip of the column beside the
router port's queues, because the credit loop and the ready decision both run
through the queues' occupancy. All figures in this section are first cuts. They
are replaced by the measured areas after the first synthesis, and the outline is
fixed at RTL freeze from those areas.

4.1 Die size
------------

The first cut assumes 0.15 um2 a cell in the tile and 0.18 um2 at the top, where
registers are a larger share, after scan and the clock tree. The sizes follow in
four steps.

1. The memory column holds each bank as four macros side by side with two pin
   channels of 10 um, which gives 4 x 16.72 + 2 x 10 = 86.9 um, rounded to 87 um.

2. The tiles hold 8 x 26,500 x 0.15 = 31,800 um2 of cells, which need
   54,800 um2 at 58%. The top holds 18,000 x 0.18 = 3,240 um2 of cells and
   8 x 1,404.5 = 11,236 um2 of SRAM, which need 27,840 um2 at 52%. The sum,
   82,700 um2 at 1.5:1, gives about 352 x 235 um.

3. The height is two tile rows and one horizontal channel of 8 um, and the
   width is four tile columns, two vertical channels of 6 um inside the quads,
   two gaps of 6 um beside the column, and the column. A tile of 60 x 113 um
   gives a die of 351 x 234 um (82,134 um2), exactly 1.5:1.

4. The resulting utilizations are 3,975 / 6,780 = 58.6% in the tile and
   (3,240 + 11,236) / (82,134 - 8 x 6,780) = 14,476 / 27,894 = 51.9% at the
   top.

Top utilization is the area of the top's standard cells and SRAMs over the core
outside the tile footprints, and tile utilization is the tile's cell area over
its core.

4.2 Regions
-----------

The regions are given in the following table, with their distance from the
north edge where it matters.

================  ============  ==============================================
Region            Size (um)     Content
================  ============  ==============================================
Die               351 x 234     82,134 um2, 1.5:1
Tile              60 x 113      3,975 um2 of cells at 58.6%
Quad              126 x 234     2 x 2 tiles, vertical channel 6 um,
                                horizontal channel 8 um (113 to 121)
Memory column     87 x 234      6 um from each quad
North strip       87 x 38       router port registers, queues, credits,
                                descriptors, sequencer, address generators
                                (0 to 38)
Bank 0            87 x 84       S0 pins east, channel 10 um, S1 and S2 back
                                to back, channel 10 um, S3 pins west, address
                                and control at the north end (38 to 122)
Spine             87 x 16       drain collection, row buffer, ring, feed to
                                the horizontal channels (122 to 138)
Bank 1            87 x 84       as bank 0 (138 to 222)
South strip       87 x 12       instruction queue and decoder (222 to 234)
================  ============  ==============================================

Tiles in the north row are mirrored (MX), so that the pins of every tile face
the horizontal channel at mid-height. That channel reaches the memory column
through the 6-um gaps, where it meets the spine. Each SRAM pin channel serves
the facing pin edges of two macros.

4.3 Top logic by region
-----------------------

The top's registers are counted from the widths of its units, at about
0.42 um2 each (a kit flip-flop of 0.29 um2 and its scan multiplexer). The
estimate is given in the following table.

=======================  =========  =========  ===========================================
Region                   Area um2   Registers  Main content
=======================  =========  =========  ===========================================
North strip              3,306      1,300      input queues 512, output queues 256,
                                               descriptors 304, address generators 102,
                                               port and sequencer registers
Pin channel (x4)         840        532        write data, address and control 2 x 138,
                                               read data 2 x 128
Spine                    1,392      1,320      drain collection 512, row buffer 512,
                                               ring, crossings and counters
South strip              1,044      360        skid buffer and queue 5 x 64, decoder
Horizontal channel (x2)  1,008      532        C3 registers, 4 x 133
=======================  =========  =========  ===========================================

The top holds about 6,200 registers, about 2,600 um2 of the 3,240 um2 estimated
for all its cells, so the top's estimate is the one most likely to move at the
first synthesis. The spine is the fullest region, with about 40% of its area in
registers.

4.4 Channels
------------

Every channel is within the 12-um limit. Each 10-um SRAM pin channel holds the
532 registers of its two macros in 27% of its area, beside 2 x 267 pins at a
0.31-um pitch on M4, and the rest is left for the pin escape and the buffers of
the read data. The 8-um horizontal channel holds the C3 registers of the four
tiles of its quad in 22% of its area, next to the tile pins they drive. The 6-um
vertical channels carry no registers. They keep the tiles apart by a row segment
that can hold taps and the scan and clock buffers, and the top routes across
them and over the tiles on M6 and M7.

4.5 Pins
--------

The pin placement is given in the following table.

=========================================  =====  =====  =========================
Pins                                       Edge   Layer  Placement
=========================================  =====  =====  =========================
rtr_rx_*, rtr_tx_*                         north  M5     beside the north strip
clk, rst_n, ring_clk, ring_rst_n           north  M5     clk at the centre
ins_*                                      south  M5     beside the south strip
ring_in_*, scan_in, scan_en                west   M6     same offsets as east
ring_out_*, scan_out, scan_en_out          east   M6     same offsets as west
=========================================  =====  =====  =========================

The ring and scan pins sit at identical offsets on the west and east edges, so
abutted elements connect without routing. The clocks and resets are distributed
by the array from the router row and are not abutment pins. All tile signal pins
lie on the tile edge that faces the horizontal channel.

4.6 Rows and taps
-----------------

Rows in the pin channels, in the gaps beside the memory column and beside the
macros are too short for the stock tap command. The floorplan script places a
tap in every row segment that can hold a cell, and gaps that hold no logic are
hard placement blockages.

==========
5 Clocking
==========

The clk pin is at the centre of the north edge. The top's tree runs down the
memory column to the spine and along the horizontal channels to each tile's
clock pin, about 130 um down the column and up to 145 um along a channel. The tile's tree is built first,
and its measured insertion delay is used as the tile clock pin's latency at the
top, so that tile and top registers are balanced together. Insertion delay from
the clk pin is at most 595 ps and skew at most 100 ps over every register and
SRAM clock pin, measured flat by the project's own script, so that the router
and abutting elements see a known latency.

The SRAM clock pins are clocked about 40 ps ahead of the registers that drive
them. This covers the SRAM's input hold at the fast corner without delay cells
on the 8 x 138 data, address and control inputs (section 8.4). The advance counts
within the 100-ps skew.

ring_clk has a small tree of its own to the ring registers in the spine and the
ring pins. Clock gates are the kit's integrated clock gate behind
txe_clock_gate, on every register group with an enable (pipeline valid,
accumulator entry, queue entry, descriptor, row buffer).

======
6 Scan
======

There are nine scan chains. Chain k (0 to 7) passes through the top registers
near tile k and through tile k's one chain, and chain 8 holds the ring registers
on ring_clk, so no chain mixes clocks. scan_in[k] and scan_out[k] are chain k.
Scan flops have no asynchronous reset, so every core and ring register has a
synchronous reset from its synchronized reset, except the accumulators, which
have none. Only the two-register reset synchronizers are reset asynchronously. The clock gates take scan_en as their
test enable. scan_en passes through a buffer to scan_en_out at the same offset,
so the array can chain it along a row.

The RTL ties scan_out to 0 and the flow stitches the chains after the first
global placement, by location. The chains are checked by the project's scan
shift simulation through every chain.

=======
7 Power
=======

The tile's supply pins are its M5 straps. The top has M5 straps over its own
regions, M6 straps across the die that reach the tile M5 pins and, through M5,
the SRAM M4 stripes, and M7, M8 and M9 above them. The M9 straps are the macro's
supply pins.

The static IR-drop limit of 2.5% per rail covers the path from the M9 pins to
every cell. The drops of the two levels add, so the limit is shared as 1.0% in
the tile, measured from its M5 pins, and 1.5% at the top, measured to the tile
pins and to the top's own cells and SRAMs. The top takes the larger share
because it carries the current of the whole macro, including the SRAMs, through
the via stacks from M9, while a tile's current crosses at most half an M6 strap
pitch on M5. Each SRAM counts 4 mW at full rate.

LVT is the main threshold. SLVT is at most 28% of the cells at each level.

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
of which about 795 ps remain after the clock to output.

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
compare against the mapping and the write enable of 16 entries. The output path
runs from the credit or output register through the reset gate to the pin. These
paths cannot be pipelined, because a further register on the credit loop would
cost throughput (section 9.2), so the queues and the credit logic sit in the
north strip against the pins.

8.3 Instruction port
--------------------

The instruction port has 480 ps of outside delay in each direction. On the
same terms as the router port, an input has 1,066.7 - 480 - 32 - 30 - 12 =
512.7 ps at 5% derate, which is 488 ps of path, and an output has 524.7 ps at
derate, which is 500 ps of path. The skid buffer and the queue sit in the south
strip against the pins, so the paths are short.

8.4 SRAM paths
--------------

The SRAM's figures after the 10% derate are 240 ps clock to output, 55 ps setup
and 55 ps hold. Its clock is about 40 ps ahead of the registers around it. The
resulting paths are given in the following table.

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
to spare, and gives the read path 40 ps. The hold margin is small, so the clock
step sets the advance from the measured hold and records the count of any hold
cells that the repair still inserts.

8.5 Ready decision
------------------

The ready decision is a register-to-register path within one cycle (850 ps). Its
farthest registers are up to 110 um away inside the north strip and 130 um away
at bank 1's address and control registers, at the north end of bank 1. This is
why the sequencer sits in the north strip rather than the spine, where the round
trip to the queues would be 184 to 320 um.

8.6 Tile ports
--------------

Every tile input is registered at the tile's first stage (C4) and every tile
output comes from a register. Each tile input and output gets 50% of the period
(533 ps) as outside delay. The implementation may change this split. On the
same terms as the router port, a tile input has 533.3 - 32 - 30 - 12 = 459 ps at
derate, 437 ps of path, for a buffer and at most about 60 um of wire to an input
register placed against the pin edge. An output has 471 ps at derate, 449 ps of
path, for a clock to output and a short wire. On the top's side the C3 registers
sit in the channel against the tile pins. Each side needs about 150 ps of the
437 to 449 ps that it has, so the budgets are easy to meet. Because the tile's measured insertion delay is used as its clock
latency at the top, the flat path from a C3 register to a tile input register is
an ordinary register-to-register path (section 8.1), and hold across the
boundary is checked on the flat top.

8.7 Ring and scan pins
----------------------

The ring's limit is 4 ns of outside delay on each pin, and the same holds for
the scan pins in shift. If each of two abutted elements used all of the 6 ns
left on its side, the output of one and the input of the next would need 12 ns
of a 10-ns cycle. The constraints therefore use 5 ns of outside delay on these
pins, tighter than the limit, so that each element keeps its own side within
5 ns and an abutted pair fits one cycle, less uncertainty and setup. The ring
and scan pins are driven from and captured by registers. scan_en is constant in
each mode (0 in func, 1 in shift), so its path to scan_en_out is not a timed path
in either mode. The skew of ring_clk between two abutted elements is the
array's.

8.8 Resets and crossings
------------------------

rst_n and ring_rst_n are asynchronous inputs and are released through
two-register synchronizers. The assertion path from rst_n through the core reset
synchronizer to the gated outputs ins_ready, rtr_rx_credit and rtr_tx_valid is
bounded by a maximum delay of 250 ps in the constraints. With the instruction
port's 480 ps, a reset that falls in the first 337 ps of a cycle blocks the
transfer at the next edge. The router's port logic is reset by the same rst_n,
so a transfer at that edge on the router port is cleared on both sides. Every
signal that crosses between clk and ring_clk passes through txe_sync, and the
crossings carry only the handshakes and the data that those hold stable.

============
9 Throughput
============

9.1 Issue rate
--------------

The engine issues one 32-element vector per cycle whenever its operands are
present, across instruction boundaries and for any instruction length. The
sustained workload must measure at least 0.95 vectors per cycle.

9.2 Credit loop
---------------

A word is written from the pins straight into its queue entry, and the credit
that its pop frees leaves from a register in the next cycle. From a word's
launch to the first launch on its credit, the loop is 3 cycles (Interface
Specification, section 9.2). Against 4 entries, one queue therefore sustains one
word per cycle with one cycle to spare. No further register may be added on
this loop.

9.3 Drain cost and the workload
-------------------------------

A DRAIN to memory stops the vector stream for about 21 cycles, made up as in the
following table.

=========================================================  ======
Cause                                                      Cycles
=========================================================  ======
Interlock, first drain row 3 cycles after the last MAC     2
Eight drain rows                                           8
Pending writes, last row issue to landing (about)          11
=========================================================  ======

The pending-write wait applies when the next vector reads the bank that was
written, which MACV always does. The workload run issues at least 4,096 vectors
of MACS and MACV with a DRAIN to memory every 1,024 vectors, and keeps the input
queues fed at the credit rate. Its figure is the vectors issued over the cycles
from the first issue to the last accumulator update. With three drains inside
that window and the 8 cycles of pipeline after the last issue, it is 4,096 /
(4,096 + 3 x 21 + 8) = 0.98, above the 0.95 required.

===================
10 Sign-off targets
===================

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
Ring and scan port budget        4 ns in and out (5 ns in the constraints)   sign-off
Cells                            53,000 tile, 36,000 top (twice planned),    sign-off
                                 size check at 1.5 times
Insertion delay                  at most 595 ps from the clk pin             own script
Skew                             at most 100 ps, registers and SRAMs         own script
Outline                          rectangle, 1.5:1, long side east-west       own script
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
