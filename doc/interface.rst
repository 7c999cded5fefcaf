..
   ============================================================================
   interface.rst  Sparrow-TXE ports, formats and behaviour
   ============================================================================

###################################
Sparrow-TXE Interface Specification
###################################

==========
1 Overview
==========

Sparrow-TXE takes decoded tensor instructions from the element's scalar core on
its south edge and exchanges 37-bit fabric words with the router on its north
edge. A configuration ring on its own clock runs through it from west to east,
and nine scan chains run through it in the same direction.

The rising edges of clk are numbered, and cycle n is the clock period that ends
at edge n. A register loaded at edge n shows its new value in cycle n+1, and an
input "in cycle n" is the value sampled at edge n. The same convention holds for
ring_clk in section 11. Bit fields are written [msb:lsb]. FP32 is the IEEE 754
binary32 format, and BF16 is its upper half, with the same 8-bit exponent and an
8-bit significand. Where this document says that an order or a value is free,
the testbench must accept every outcome that it allows.

=============
2 Top ports
=============

The ports of txe_top are given in the following table. The column "In reset"
gives the value of an output, or the treatment of an input, while the logic
behind the port is in reset (core reset for clk ports, ring reset for ring_clk
ports).

======================  ===  =====  ========  ==========  ============================
Port                    Dir  Width  Clock     In reset    Function
======================  ===  =====  ========  ==========  ============================
clk                     in   1                            core clock
rst_n                   in   1                            core reset, active low
ring_clk                in   1                            ring clock
ring_rst_n              in   1                            ring reset, active low
rtr_rx_valid            in   1      clk       ignored     a word from the router
rtr_rx_data             in   37     clk       ignored     [31:0] data, [36:32] channel
rtr_rx_credit           out  1      clk       0           one credit to the router
rtr_rx_credit_channel   out  5      clk       0           channel of that credit
rtr_tx_valid            out  1      clk       0           a word to the router
rtr_tx_data             out  37     clk       0           [31:0] data, [36:32] channel
rtr_tx_credit           in   1      clk       ignored     one credit from the router
rtr_tx_credit_channel   in   5      clk       ignored     channel of that credit
ins_valid               in   1      clk       ignored     an instruction is offered
ins_data                in   64     clk       ignored     the instruction
ins_ready               out  1      clk       0           an instruction can be taken
ins_idle                out  1      clk       0           all accepted work is done
ring_in_data            in   8      ring_clk  ignored     ring data from the west
ring_in_cmd             in   2      ring_clk  ignored     ring command from the west
ring_out_data           out  8      ring_clk  0x00        ring data to the east
ring_out_cmd            out  2      ring_clk  IDLE        ring command to the east
scan_in                 in   9                            chain k on bit k
scan_en                 in   1                            0 in func, 1 in shift
scan_out                out  9                            chain k on bit k
scan_en_out             out  1                            scan_en through buffers
======================  ===  =====  ========  ==========  ============================

A transfer on the instruction port takes place at a rising edge of clk at which
ins_valid and ins_ready are both 1. A word on the router port is transferred at
every edge at which its valid is 1, and a credit at every edge at which
rtr_rx_credit or rtr_tx_credit is 1. Every output is driven from a register,
except scan_en_out and the three outputs ins_ready, rtr_rx_credit and
rtr_tx_valid, which are their registers gated by the synchronized core reset,
and ring_out_data, ring_out_cmd and scan_out, which pass through lock-up
latches. Every clk output changes only at a rising edge of clk. rtr_tx_data and
rtr_rx_credit_channel are loaded only with a word or a credit, and hold their
last values while rtr_tx_valid or rtr_rx_credit is 0, except between E1 and E2
of a core reset (section 12.1), where they may show a word or credit that the
gate holds back.

ring_out_data and ring_out_cmd change only at a falling edge of ring_clk, where
they take the value that the rising edge before loaded, and the east neighbour
samples them at its next rising edge. The same holds for scan_out[8] on ring_clk
and scan_out[7:0] on clk. An abutted pair therefore keeps about half a period of
margin for setup and for hold against an offset between the two elements'
clocks, and the ring's and the chains' behaviour counted in cycles is the same
as with outputs taken straight from their registers.

Scan chains 0 to 7 are on clk and chain 8 is on ring_clk. In func, scan_en must
be 0, scan_in is ignored and scan_out has no defined value.

============
3 Tile ports
============

The ports of txe_tile are given in the following table. LANES is 4.

==========  ===  ==========  ==============================================
Port        Dir  Width       Function
==========  ===  ==========  ==============================================
clk         in   1           core clock
rst_n       in   1           reset, active low, synchronous to clk
scan_en     in   1           scan shift enable and clock gate test enable
scan_in     in   1           scan chain input
scan_out    out  1           scan chain output
op_valid    in   1           an operation is present
op_kind     in   1           0 MAC, 1 DRAIN
op_entry    in   3           accumulator entry
op_a        in   16 x LANES  BF16 of lane l on bits [16l+15:16l]
op_b        in   16 x LANES  BF16 of lane l on bits [16l+15:16l]
dr_valid    out  1           a drained entry is present
dr_data     out  16 x LANES  BF16 of lane l on bits [16l+15:16l]
==========  ===  ==========  ==============================================

The top drives rst_n from its synchronized core reset. op_a and op_b are
ignored for a DRAIN, and dr_data has meaning only while dr_valid is 1.

3.1 Tile timing
---------------

An operation is sampled at edge E, into the tile's input registers (stage C4).
A MAC writes acc = acc + a x b (section 7) into entry op_entry of every lane at
edge E+4. A DRAIN reads the entry between edges E+1 and E+2, so it sees every
MAC sampled at or before edge E-3. Its BF16 results appear on dr_data with
dr_valid at 1 in the cycle after edge E+4, for one cycle, and it sets the
entry's zero mark at edge E+4. A MAC on a marked entry uses +0 as acc and clears
the mark at its own write.

The top guarantees that two operations on one entry are sampled at least 3 edges
apart, and the tile has no hazard logic. The tile uses rst_n without a register
of its own. rst_n sampled at 0 at an edge sets all eight zero marks at that edge
and clears the valid pipeline, so no MAC write and no dr_valid follow it.

==============
4 Instructions
==============

4.1 Instruction word
--------------------

The fields of an instruction other than SETDESC are given in the following
table.

=======  ======  ===========================
Bits     Field   Meaning
=======  ======  ===========================
[63:60]  opcode  operation
[59:57]  da      index of descriptor A
[56:54]  db      index of descriptor B
[53:51]  dd      index of descriptor D
[50:0]           zero, ignored
=======  ======  ===========================

SETDESC uses the layout in the following table.

=======  ======  ============================================
Bits     Field   Meaning
=======  ======  ============================================
[63:60]  opcode  1
[59:57]  index   descriptor written
[56:48]  base    first row, bit 8 selects the bank
[47:38]  stride  rows from one vector to the next, two's
                 complement (-512 to +511), bit 47 ignored
[37:22]  length  vectors or rows (0 to 65,535)
[21:19]  target  table in section 4.3
[18:0]           zero, ignored
=======  ======  ============================================

Rows wrap modulo 512 (section 5), so the stride's sign bit (bit 47) is not
stored and a stride acts as its low nine bits. A stride of +256 and one of -256
give the same rows.

4.2 Opcodes
-----------

The opcodes and the descriptors that each operation uses are given in the
following table. A descriptor field that an operation does not use is ignored.

======  =======  =====================================
Code    Name     Descriptors used
======  =======  =====================================
0       NOP      none
1       SETDESC  none (writes one)
2       MACS     A rows, B target (input queue)
3       MACV     A rows, B rows
4       DRAIN    D rows and target
5       LOAD     B target (input queue), D rows
6       STORE    A rows, D target (output queue)
7..15   NOP      none, accepted with no effect
======  =======  =====================================

4.3 Target codes
----------------

The target codes of a descriptor are given in the following table.

======  ==========================================
Code    Target
======  ==========================================
3'b000  memory
3'b001  memory (reserved, acts as memory)
3'b010  output queue 0
3'b011  output queue 1
3'b1qq  input queue qq
======  ==========================================

MACS and LOAD take their input queue from B.target[1:0], whatever B.target[2]
is. STORE sends to output queue D.target[0], whatever the other bits are. DRAIN
sends to output queue D.target[0] only when D.target[2:1] is 2'b01, and writes
to memory for every other code. The targets of A, of B in MACV and of D in LOAD
are ignored.

=============
5 Descriptors
=============

There are eight descriptors, each with the fields of a SETDESC. Every descriptor
is zero after a core reset (base 0, stride 0, length 0, target memory). Only
SETDESC writes a descriptor, and using it never changes it.

Vector or row i of a descriptor (i = 0 to length-1) is at row
(base + i x stride) mod 512. Bit 8 of the row selects the bank and bits [7:0]
are the SRAM address. A stream therefore runs on from 0x0FF into bank 1 at 0x100
and from 0x1FF to 0x000, and negative strides wrap the same way. Some examples
are given in the following table.

=====  ===============  ======  ================================
Base   Stride           Length  Rows
=====  ===============  ======  ================================
0x0FE  +1               4       0x0FE, 0x0FF, 0x100, 0x101
0x1FF  +1               2       0x1FF, 0x000
0x001  -2 (10'h3FE)     3       0x001, 0x1FF, 0x1FD
0x010  0                3       0x010, 0x010, 0x010
0x000  +256 (10'h100)   3       0x000, 0x100, 0x000
=====  ===============  ======  ================================

============
6 Operations
============

The effect of each operation is given in the following table. acc[e][j] is
accumulator entry j of the lane that holds element e, and row_A(i) is row i of
descriptor A.

=======  ==============  ======================================================
Op       Count           Effect
=======  ==============  ======================================================
NOP      none            none
SETDESC  1               descriptor[index] takes the instruction's fields
MACS     A.length        for each vector i, pop one word w from input queue q
         vectors         and take s = w[15:0], then for every element e,
                         acc[e][p mod 8] = acc + row_A(i)[e] x s, then p = p+1
MACV     A.length        for each vector i and every element e,
         vectors         acc[e][p mod 8] = acc + row_A(i)[e] x row_B(i)[e],
                         then p = p+1
DRAIN    8 rows          for j = 0 to 7, row j holds the BF16 of acc[e][j] for
                         every e, and acc[e][j] becomes +0 (its zero mark), row
                         j is sent to the output queue or written to memory row
                         (D.base + j x D.stride) mod 512, and p = 0 at the end
LOAD     D.length rows   for each row i, pop 16 words w0 to w15 from input queue
                         q as they arrive, and write them as row i of D
STORE    A.length rows   for each row i, read row i of A and send its 16 words
                         to output queue D.target[0]
=======  ==============  ======================================================

6.1 Data layout
---------------

Element e (0 to 31) of a row is bits [16e+15:16e], and tile k lane l holds
element 4k+l. Word k (0 to 15) of a row is bits [32k+31:32k], so it holds
element 2k in its bits [15:0] and element 2k+1 in bits [31:16]. LOAD fills a
row from word 0 to word 15 in the order of popping. STORE and a DRAIN to an
output queue push row j's words from word 0 to word 15, and rows in order of j.
Every word sent to the router carries its output queue's channel in bits
[36:32]. A MACS scalar is the low half of its word, and the high half is
ignored.

6.2 MAC counter
---------------

p counts the MAC vectors issued since the last DRAIN or core reset, modulo 8,
across instructions. A vector of MACS or MACV uses entry p mod 8 of every lane,
and a DRAIN sets p to 0.

6.3 Lengths
-----------

An instruction whose length is 0 passes through with no effect and issues no
step (section 8.2). A MACS of length 0 pops nothing and leaves p unchanged.
DRAIN ignores D.length and always drains 8 rows.

6.4 Order
---------

Every instruction sees memory, the descriptors, the accumulators and the queues
as all earlier instructions left them, and instructions execute in the order in
which they were accepted. The hardware keeps this order by the waits in section
8.2. Within one instruction, rows are written in order, so where two rows of a
DRAIN or a LOAD fall on one address (stride 0, say) the later row is the one
that stays.

A MACS or LOAD from an input queue that receives no words waits, and a STORE or
a DRAIN to an output queue waits while the router withholds credits. Only the
words or credits, or a core reset, end that wait.

============
7 Arithmetic
============

Results are bit-exact against the reference model.

7.1 Multiply-accumulate
-----------------------

A MAC computes v = acc + a x b with the product exact and one rounding to FP32.
The rules below are applied in order, and the first that applies gives the
result.

1. Input flush. A BF16 input with exponent 0 (zero or subnormal) is a zero of
   its own sign. The accumulator is never subnormal, because it holds only
   flushed results or the +0 of a zero mark.

2. NaN. If a, b or acc is a NaN, or a x b is infinity times zero, or acc and a x
   b are infinities of opposite sign, the result is the canonical NaN
   0x7FC00000.

3. Infinity. If a x b is infinite, the result is that infinity, with the sign
   sa XOR sb. Otherwise, if acc is infinite, the result is acc.

4. Zeros. A zero product has the sign sa XOR sb. If acc and the product
   are both zero, the result is -0 when both are -0 and +0 otherwise. If they
   are nonzero and cancel exactly, the result is +0.

5. Rounding. Otherwise v is rounded to a 24-bit significand, to nearest with
   ties to even, with an unbounded exponent. If the rounded magnitude is at
   least 2^128 the result is the infinity with the sign of v. If it is below
   2^-126 the result is the zero with the sign of v, so the output flush is
   tested after rounding. Otherwise the result is the normal FP32 value.

The product's exponent can lie beyond the FP32 range (from 2^-252 to below
2^256), and it is carried exactly into the addition.

7.2 Drain rounding
------------------

A drain converts each FP32 entry to BF16 as given in the following table.

============================  ===========================================
Entry                         BF16 result
============================  ===========================================
zero-marked                   0x0000
NaN                           0x7FC0
infinity or zero              same sign and kind (0x7F80, 0xFF80, 0x0000,
                              0x8000)
normal                        significand rounded to 8 bits, to nearest with
                              ties to even, and a carry out of the largest
                              exponent gives infinity
============================  ===========================================

A normal FP32 value never rounds into the BF16 subnormal range, because the two
formats have the same exponent range.

7.3 Examples
------------

The cases in the following table were computed by the rules above, and the
reference model must give the same results.

==========  ======  ======  ==========  =========================================
acc         a       b       Result      Case
==========  ======  ======  ==========  =========================================
0x00000000  0x3F80  0x3F80  0x3F800000  1 x 1
0x00000000  0x3F81  0x3F81  0x3F820200  exact product, 1 + 2^-6 + 2^-14
0x3F800000  0x3380  0x3F80  0x3F800000  1 + 2^-24, tie to even (down)
0x3F800001  0x3380  0x3F80  0x3F800002  tie to even (up)
0x00800000  0x1C80  0x1C80  0x00800200  product 2^-140 added exactly
0x3F800000  0xBF80  0x3F80  0x00000000  exact cancellation gives +0
0x40400000  0xC000  0x3FC0  0x00000000  3 - 2 x 1.5 gives +0
0x00000000  0x8001  0x3F80  0x00000000  subnormal input is -0, +0 + -0
0x80000000  0x8001  0x3F80  0x80000000  -0 + -0
0x80000000  0x0000  0x3F80  0x00000000  -0 + +0
0x00800000  0x8080  0x3F7F  0x00000000  2^-134 flushed to +0
0x00800000  0x8080  0x3F81  0x80000000  -2^-133 flushed to -0
0x7F7FFFFF  0x7380  0x3F80  0x7F800000  rounds to 2^128, overflow
0x7F7FFFFF  0x7300  0x3F80  0x7F800000  half an ulp, tie to even, overflow
0x3F800000  0x7180  0x7180  0x7F800000  product 2^200
0x00000000  0x7F80  0x0001  0x7FC00000  infinity x flushed subnormal
0x7F800000  0xFF80  0x3F80  0x7FC00000  +inf + -inf
0xFF800000  0x3F80  0x4000  0xFF800000  infinite acc, finite product
0x00000000  0x7F81  0x3F80  0x7FC00000  NaN input
==========  ======  ======  ==========  =========================================

Some drain conversions are given in the following table.

==========  ======  ==================================
FP32        BF16    Case
==========  ======  ==================================
0x3F808000  0x3F80  tie to even (down)
0x3F818000  0x3F82  tie to even (up)
0x3F808001  0x3F81  above half
0x3F7FFFFF  0x3F80  carry into the exponent
0x7F7FFFFF  0x7F80  carry out of the largest exponent
0xFF7F8000  0xFF80  tie to even into -infinity
0x80000000  0x8000  -0 kept
0x7FC00000  0x7FC0  NaN
==========  ======  ==================================

=========================
8 Issue and latencies
=========================

8.1 Latencies
-------------

The engine issues one step per cycle at most, where a step is a MAC vector, a
drain row, a LOAD word or a STORE row. The latencies are given in the following
table.

=================================  ============================================
From                               To
=================================  ============================================
instruction accepted at edge t     first step issued in cycle t+3 at the
                                   earliest, and in t+3 when the engine is idle
                                   and the operands are present
issue in cycle t                   tile operation sampled at edge t+4
issue of a MAC vector in cycle t   accumulator written at edge t+8 (9 cycles)
last step of an instruction        first step of the next instruction in the
issued in cycle t                  next cycle at the earliest, with no gap for
                                   any instruction length
word sampled at edge n             popped in cycle n+1 at the earliest
pop in cycle m                     credit on rtr_rx_credit in cycle m+1
credit sampled at edge n on        first word that it allows on rtr_tx_valid
rtr_tx_credit                      in cycle n+2 when its queue holds a word and
                                   wins the port, later otherwise
last effect of the accepted work   ins_idle at 1 within 2 cycles (section 10)
=================================  ============================================

Back-to-back MAC instructions of any length (1, 2, 9, 33 and so on) issue one
vector per cycle while their operands are present, because p runs on across
instructions. The instructions in the following table add cycles without a step
between the last step of the instruction ahead of them and the first step of
the one behind them (section 8.2).

==========================================  ====================================
Instruction between two others              Cycles without a step
==========================================  ====================================
SETDESC that does not wait, NOP, opcodes    at most 1 each
7 to 15
instruction with no step (length 0)         exactly 1 each
SETDESC of an index that an instruction     exactly 3, the next step coming in
ahead of it uses                            cycle t+4
==========================================  ====================================

In the last row, t is the cycle of the last step of the last instruction ahead
of the SETDESC that uses its index, or the cycle in which an instruction with no
step that uses it leaves the next slot.

8.2 Waits
---------

A step issues in the cycle in which all of its conditions hold. The conditions
are given in the following table.

==========  =====================================================================
Step        Waits while
==========  =====================================================================
MACS        input queue q is empty, or A's bank has a pending write
MACV        A's or B's bank has a pending write (a vector whose two rows lie in
            one bank also takes a second cycle)
DRAIN row   the first row is less than 3 cycles after the last MAC vector, or,
            for an output queue, the row token is taken
LOAD word   input queue q is empty, or, for the first word of a row, the row
            token is taken
STORE row   A's bank has a pending write, or the row token is taken
SETDESC     the instruction in the current slot or the one in the next slot uses
            its index
==========  =====================================================================

A write to memory (a DRAIN row to memory, or a LOAD row from its first word) is
pending in its bank from issue until it enters the bank's write registers, one
edge before the SRAM write. A read that waited for it therefore reaches the SRAM
at least one cycle after the write. A DRAIN row takes its memory row from D when
it issues and carries it to its write, and a LOAD row takes its memory row from
D when its 16th word issues. The instruction behind them reloads the address
generators at their last step, while rows are still on their way to memory, and
moves none of them. The row buffer holds one row. A DRAIN row to an output
queue, a LOAD row and a STORE row each take its token at issue. A LOAD returns
it when the row enters the bank's write registers, and a DRAIN or STORE when the
row's last word is pushed into the output queue. A DRAIN row that issues in
cycle t enters the bank's write registers at edge t+10, and a LOAD row whose
16th word issues in cycle t at edge t+2. A STORE row that issues in cycle t
pushes its first word into its output queue at edge t+4, and a DRAIN row to a
queue at edge t+11. The other words follow one per edge while the queue has
room, and the row token is free from the cycle after the 16th push. A pushed
word leaves on rtr_tx_valid two cycles after its push at the earliest (the
first word of a STORE row 6 cycles after the row's issue, of a DRAIN row 13).
A MACV whose two rows lie in
one bank reads row A in the first cycle and row B in the second. The tiles see
one operation, whose accumulator update comes 9 cycles after the second.

Behind the instruction queue an instruction passes through two slots. In the
next slot it is decoded and waits. It enters the current slot, and reads its
descriptors, at the edge that ends the cycle of the last step of the instruction
ahead of it, or at the next edge when the current slot is empty, and it issues
its steps from the current slot. An instruction with no step (a MACS, MACV, LOAD
or STORE of length 0) enters the current slot in the same way and leaves it at
the next edge, so it adds one cycle between the instructions around it. SETDESC,
NOP and opcodes 7 to 15 enter neither slot. Each leaves the head of the
instruction queue in one cycle.

Descriptors are not forwarded. A SETDESC is written at the edge that ends its
cycle at the head of the instruction queue, and an instruction reads its
descriptors only when it enters the current slot, which is always later, so
every instruction sees every earlier SETDESC. A SETDESC waits while the
instruction in the current slot or the one in the next slot uses its index, as
section 4.2 lists the descriptors that each operation uses, and every
instruction behind it waits with it. An index in a field that the operation does
not use holds nothing back, and an instruction with no step holds a SETDESC back
only while it is in the next slot. When the wait ends, the SETDESC is written in
the next cycle, and section 8.1 gives the cycles that this costs. A program that
streams without a gap therefore sets the descriptors of the next instruction
while the current one streams with other descriptors.

8.3 Stall counters
------------------

There are four stall counters and a count of dropped words. Each is 16 bits,
saturates at 0xFFFF and is cleared by a core reset. In each clk cycle in which
an instruction is ready to issue its next step but cannot, exactly one stall
counter increments, the first that applies in the order given in the following
table. A cycle in which no instruction waits to issue a step counts nothing. A
SETDESC is not a step, so a cycle in which it waits for a descriptor in use is
counted by the state of the instruction that uses it.

=====  ==============  ==========================================================
Order  Counter         Cause
=====  ==============  ==========================================================
1      interlock       a DRAIN's first row waits for the last MAC vector
2      bank            a read waits for a pending write, or the second cycle of a
                       MACV with both rows in one bank
3      output credit   a step waits for the row token
4      queue empty     a step waits for a word in its input queue
=====  ==============  ==========================================================

The dropped-word count increments by one for each word on rtr_rx that is
dropped after the core leaves reset (section 9.1). Section 11.4 gives where the
counters are read.

=============
9 Router port
=============

9.1 Input words and the mapping
-------------------------------

There are four input queues of four 32-bit words. Each queue q has a mapping
entry with an enable bit and a 5-bit channel, copied from the ring at the end
of every core reset (section 11.5). If two enabled queues name one channel,
only the lower-numbered queue is mapped, and the other is unmapped and gets no
credits.

A word that arrives in cycle n (rtr_rx_valid at 1 at edge n) is written into
the queue that its channel maps to at edge n. The push uses the occupancy at the
start of the cycle, and a pop uses the registered occupancy, so a word cannot be
popped in the cycle in which it arrives. A word is dropped and counted if its
channel matches no mapped queue, or if its queue is full at the start of the
cycle, even when that queue pops in the same cycle. During a core reset and
until the mapping copy, no credit is sent and every word is dropped. Words
dropped while the core is in reset are not counted, and words dropped after it
leaves reset are counted as unmapped.

9.2 Credit loop
---------------

The element grants a credit for each entry that a pop frees, one cycle after the
pop. The following table shows one queue with four credits and a router that
sends one word per cycle.

=====  ===========  =========  =====  ============  ==================
Cycle  rtr_rx word  Held at    Pop    rtr_rx        Router credits at
                    start                           start
=====  ===========  =========  =====  ============  ==================
n      w0           0                               4
n+1    w1           w0         w0                   3
n+2    w2           w1         w1     w0's credit   2
n+3    w3           w2         w2     w1's credit   2
n+4    w4           w3         w3     w2's credit   2
=====  ===========  =========  =====  ============  ==================

A credit that the router receives in cycle n+2 can carry a word in cycle n+3.
From n+3 on the router launches each word with one credit to spare, so one
queue sustains one word per cycle. The loop is 3 cycles against 4 entries.

9.3 Credits after a core reset
------------------------------

The router's port logic is reset by the same rst_n, so both sides start with no
credits. After the mapping copy, four credits are owed to each mapped queue, and
each pop owes one more. At most one credit leaves per cycle, on rtr_rx_credit with the
queue's channel on rtr_rx_credit_channel. A pop's credit goes in the cycle after
the pop, ahead of any other. Owed initial credits go in the cycles that remain,
to the lowest-numbered queue that is owed one, so with every queue mapped and no
traffic, queue 0's channel gets four credits in four consecutive cycles, then
queue 1's, and so on. For every queue the words held, the credits owed and the
credits outstanding at the router add up to 4, so the router never holds more
than four credits for a queue.

9.4 Output queues and credits
-----------------------------

There are two output queues of four 32-bit words. Each has a 4-bit credit
counter, which is zero after a core reset and is loaded at the mapping copy
with its credit start value from the ring (4 after a ring reset). The counter
decrements for each word sent, and increments for each credit on rtr_tx_credit
whose rtr_tx_credit_channel equals the queue's channel. If both queues have
that channel, the credit goes to queue 0. A credit on any other channel is
ignored. A credit that arrives in the cycle in which a word of its queue leaves
is counted as well.

From release 1.2 the counter is clamped at the queue's credit start value. A
credit that finds the counter at the start value is dropped, as is a credit
that arrives in the cycle of the mapping copy, and a dropped credit cannot be
spent in its cycle. In releases 1.0.1 and 1.1 the counter does not saturate.
It counts modulo 16, so there the router must never return more credits than
the start value plus the words it has received. With such a router both
behave the same in every cycle, because a credit comes back only for an
outstanding word, at least two cycles after its send has lowered the counter.
The cases in which they differ are given in the following table, each for a
router that returns credits it does not owe.

=============================  ==================================  ==================================
Case                           Releases 1.0.1 and 1.1              Release 1.2
=============================  ==================================  ==================================
A credit with the counter at   counted, so the queue can have one  dropped, so the router never holds
its start value                word more outstanding than the      more words than the start value
                               router holds
16 minus the start value       the counter wraps to 0 and the      the counter stays at the start
excess credits on an idle      queue never sends again             value and the queue sends its next
queue (12 at 4)                                                    words
A credit on channel 0 in the   the counter and channel still hold  dropped, and no word leaves before
cycle of the mapping copy,     0, so a waiting head word leaves    the copy
with words waiting             on channel 0, and the load of the
                               start value ignores that send
Start value 0                  the queue sends one word for each   the queue never sends, and every
                               credit on its channel               credit is dropped
Both queues on one channel     queue 0 takes every credit, and     the same, and queue 0 drops the
                               queue 1 stops after its start       credits beyond its start value
                               value of words
=============================  ==================================  ==================================

Words pushed into an output queue before the mapping copy wait for it. The
router holds no credits of the element before the copy and must return none,
because the copy loads the start values over whatever the counters hold. In
release 1.2 a credit that comes before the copy is dropped, because the start
values are 0 from the core reset until the copy.

A queue may send when it holds a word and has a credit, and a returned credit
that is counted can be spent at once (section 8.1). One word leaves per cycle on
rtr_tx_valid and rtr_tx_data, with the queue's channel in bits [36:32], and
the words of one queue leave in order. The queue that sends in a cycle is
given in the following table.

==================================  =========================================
Queues that can send                Queue that sends
==================================  =========================================
one                                 that queue
both                                the queue that did not send the last word
both, with no word sent since the   queue 0
core reset
==================================  =========================================

A word counts as the last word whether or not the other queue could send in
its cycle. After a word that queue 0 sent alone, queue 1 therefore goes first
when both can send, and the other way round. The last row of the table is
never seen at the port, because the first word after a core reset always
leaves alone. A STORE or DRAIN row keeps the row token until all 16 of its
words are in its queue (section 8.2), and a queue holds four, so only one queue
can hold words until the first word leaves. This holds also for words pushed
before the mapping copy.

===================
10 Instruction port
===================

ins_ready is a register, gated by the core reset. An instruction transferred
while ins_ready is 1 is never lost. The instruction queue holds four
instructions and a skid buffer one more, and ins_ready falls when they are
nearly full. The occupancy at which it falls is free, but ins_ready is 1 while
the core is out of reset and both are empty. An instruction offered in the first
cycle in which ins_ready is 1 after a reset is accepted. ins_valid may fall
before its instruction is taken, and an instruction that is not taken has no
effect.

ins_idle is 1 when the queue and skid buffer are empty, no instruction is
executing, and every effect of every accepted instruction is complete. The
effects are the accumulator updates, the memory writes, and the words pushed
into and sent out of the output queues. ins_idle is a register. It is 0 in every
cycle after an edge at which an instruction is accepted, until that
instruction's effects are complete, while the value sampled at the accepting
edge itself still shows the state before it. It is 1 within 2 cycles of the last
effect, counting the edge of the last accumulator or SRAM write or the cycle of
the last word on rtr_tx_valid, and it is 0 during a core reset. An instruction
with no effect that is accepted at edge t, with the engine otherwise idle,
brings ins_idle back to 1 in cycle t+3 for a SETDESC, a NOP or opcodes 7 to 15,
and in cycle t+4 for an instruction with no step.

========================
11 Configuration ring
========================

The ring is an 8-bit shift path on ring_clk through this element's 18 ring
registers R[0] to R[17], with a 2-bit command that travels with the data.

11.1 Commands
-------------

At every edge of ring_clk the element acts on ring_in_cmd and loads it into
a command register, whose value is ring_out_cmd. ring_out_data is an output
register out_q. The commands are given in the following table.

===========  ========  =========================================================
ring_in_cmd  Command   Action at the edge
===========  ========  =========================================================
2'b00        IDLE      none
2'b01        SHIFT     out_q = R[17], R[i] = R[i-1] for i = 17 down to 1,
                       R[0] = ring_in_data
2'b10        CAPTURE   R[0..7] = configuration C[0..7], R[8..17] = counter
                       snapshot, out_q unchanged
2'b11        UPDATE    C[0..7] = R[0..7], R and out_q unchanged
===========  ========  =========================================================

Each element passes every command on to the east one ring_clk cycle later, so a frame is
18 bytes per element and the commands reach the elements east of it in order.

11.2 Frame
----------

The bytes of the frame are given in the following table. Byte b is R[b]. Bytes 0
to 7 are the configuration C[0..7], which UPDATE writes and a ring reset returns
to its defaults. Bytes 8 to 17 hold the counters, high byte first. Bits that are
not listed read 0 and are ignored by UPDATE.

======  ========  ============================================  =========
Byte    Bits      Content                                       Default
======  ========  ============================================  =========
q       7, [4:0]  enable and channel of input queue q (q = 0    0x80 + q
                  to 3)
4       [4:0]     channel of output queue 0                     0x10
5       [4:0]     channel of output queue 1                     0x11
6       [2:0]     credit start of output queue 0                0x04
7       [2:0]     credit start of output queue 1                0x04
8, 9    [7:0]     interlock stall count                         0x00
10, 11  [7:0]     bank stall count                              0x00
12, 13  [7:0]     output credit stall count                     0x00
14, 15  [7:0]     queue empty stall count                       0x00
16, 17  [7:0]     dropped-word count                            0x00
======  ========  ============================================  =========

11.3 Reading and writing
------------------------

To read an element, CAPTURE at one edge and then SHIFT at 18 later edges. IDLE
may come between them. After the k-th SHIFT, ring_out_data holds byte 18-k, so
byte 17 leaves first and byte 0 last, with ring_out_cmd at SHIFT in the same
cycle.

To write an element, SHIFT 18 bytes in, byte 17 first and byte 0 last, and then
UPDATE. After the 18th SHIFT, R[b] holds byte b, and the UPDATE copies bytes 0
to 7 into C. The values shifted into bytes 8 to 17 have no effect. In a row of N
elements, 18 x N SHIFTs move every frame, and the bytes of the element farthest
east leave first.

The configuration takes effect in the core only at the next core reset (section
11.5). A CAPTURE after an UPDATE reads back the new C, even while the core still
uses the copy from the last core reset.

11.4 Counters
-------------

The stall counts and the dropped-word count (section 8.3) live in the core. An
event reaches its counter 2 to 3 clk cycles after the cycle in which it occurs.
The ring keeps a snapshot of all five counters, refreshed continuously while
both domains are out of reset, and CAPTURE loads that snapshot. All five values
of one snapshot are taken at one edge of clk. A CAPTURE in the cycle of a
refresh takes the new copy, so the counts that a CAPTURE loads are at most 8
ring_clk cycles old. A CAPTURE 10 ring_clk cycles or more after a counter's last
event therefore reads its final value.

A ring reset clears the snapshot, and a capture in the first ring_clk cycle
after the ring reset ends may read 0 or the core's counts. A core reset also
clears the snapshot while the ring sees it, so a CAPTURE during a long core
reset reads zero counts.

11.5 Crossings
--------------

Both crossings are four-phase request and acknowledge handshakes through
two-register synchronizers.

The mapping copy is requested by the core. When a core reset ends, the core
waits until it sees the acknowledge at 0 and raises its request. The ring side
copies C[0..7] into a hold register and acknowledges. The core copies the hold
register into its mapping, its output channels and its credit start values,
drops the request, and then grants credits. The copy needs ring_clk running and
the ring out of reset, and until it is made no credit is sent. When no
handshake is open at the end of the core reset, the first credit appears on
rtr_rx_credit within 4 ring_clk cycles plus 8 clk cycles after the core leaves
reset, or after the ring leaves reset if that is later. A request that was
still open when a core reset began is completed without a copy and then raised
again, which can take up to 10 ring_clk cycles plus 8 clk cycles. A copy counts
as open from the end of a core reset until 4 ring_clk cycles after its first
credit. If ring_clk is stopped, the bound counts from its first rising edge
after it starts again.

The counter snapshot is requested by the ring, continuously. The core copies the
five counters into a hold register when it sees the request, holds them stable
until it sees the acknowledge of the ring side, and the ring side then refreshes
its snapshot from them.

Each reset is seen in the other domain through a two-register synchronizer,
which takes the other domain's synchronized reset rather than its pin. The
intervals in which each domain sees each reset are given in the following table.

==========  ======================================  ======================================
Reset       Seen by the core                        Seen by the ring side
==========  ======================================  ======================================
rst_n       from the second clk edge after rst_n    from the second ring_clk edge after the
            is sampled low to the second clk edge   first clk edge in core reset to the
            after it is sampled high                second ring_clk edge after the first
                                                    clk edge out of it
ring_rst_n  from the second clk edge after the      from the second ring_clk edge after
            ring side enters reset to the second    ring_rst_n is sampled low to the second
            clk edge after it leaves reset          ring_clk edge after it is sampled high
==========  ======================================  ======================================

A core reset shorter than one ring_clk period may therefore pass unseen by the
ring side. The halves of the two handshakes, and what clears them, are given in
the following table. A cleared register is held at 0 at every edge of its clock
while the reset is seen.

===========  ===================================  ===============================================
Half         Registers                            Cleared
===========  ===================================  ===============================================
ring side    mapping acknowledge, counter         while the ring side sees either reset, and at
             request                              one more ring_clk edge after both have ended
core side    mapping request, counter             while the core sees the ring reset. A core
             acknowledge                          reset leaves them alone.
holds        mapping hold (ring side), counter    never. Each is loaded only when its side
             hold (core)                          answers a request.
===========  ===================================  ===============================================

The core copies the mapping only while it does not see a ring reset, and an
acknowledge that it takes before it sees one completes the copy with the
configuration from before the ring reset. Otherwise the core withdraws its
request, raises it again once it no longer sees the ring reset and the
acknowledge is 0, and the ring side answers with the configuration that it then
holds, which is the default. The first credit then appears within 4 ring_clk
cycles plus 8 clk cycles after the ring leaves reset. The core stops seeing a
ring reset only after the ring side's acknowledge has been cleared at two
ring_clk edges, so it never takes an acknowledge that was raised before the ring
reset, and the mapping hold does not change while the core may copy it. The ring
side keeps its half clear for the one extra edge so that a request that was
withdrawn during a reset, and is still in the synchronizer, is not answered.

A reset of either domain alone therefore never produces a false request or
acknowledge, and never copies a torn value. When a ring reset races the mapping
copy, the credits are granted on the mapping from before the reset or on the
defaults, never on a mix of the two.

The crossings rely on clk being much faster than ring_clk, as it is in func
(1.0667 ns against 10 ns). The core completes the mapping copy within about
3.2 ns of seeing the acknowledge, and the ring side changes its hold register
no sooner than 10 ns later.

=========
12 Resets
=========

12.1 Assertion and release
--------------------------

rst_n resets the core and ring_rst_n the ring. Each passes through a
two-register synchronizer on its own clock, for assertion as well as release, so
every register of the domain and every port gate behind it changes at one edge
of its clock, and no output port changes between edges.

Let E0 be the first rising edge of clk at which rst_n is sampled low. At E1, the
next edge, ins_ready, rtr_rx_credit and rtr_tx_valid fall, because they are
gated by the synchronized reset, and at E2 the core's registers take the reset.
Transfers that complete at E0 or E1 are taken in the normal way and are then
discarded by the reset at E2. No transfer completes at E2 or later while the core
is in reset, and every input of the core is ignored. A bank write that was
issued before E2 writes its own row with its own data or is dropped whole, and
no other row changes. ins_idle, which is a register, falls at E2.

The release is the same: if E0' is the first edge at which rst_n is sampled
high, the synchronized reset ends at E1' and the core acts on its inputs from
E2'. The ring behaves in the same way on ring_clk with ring_rst_n. A domain
leaves reset at E1' of its clock.

rst_n must stay low for at least 3 clk cycles and ring_rst_n for at least 3
ring_clk cycles, and both clocks must run while their reset is low. A shorter
pulse may be missed. Section 11.5 gives how each domain sees the other's reset.

The accesses in the first cycles after a reset are as follows.

* ins_ready rises at one of the edges E2' to E4', and an instruction offered in
  the first cycle in which it is 1 is accepted.

* A word on rtr_rx after the core leaves reset and before the mapping copy is
  dropped and counted.

* A credit on rtr_tx_credit before the mapping copy is not allowed (section
  9.4).

* A ring command at the edge E2' of ring_clk after ring_rst_n rises is carried
  out.

12.2 State after each reset
---------------------------

A reset of either domain alone affects the state as given in the following
table.

==============================  ==========================  =====================
State                           Core reset alone            Ring reset alone
==============================  ==========================  =====================
instruction queue, skid buffer  emptied                     kept, running
instruction in progress         abandoned                   kept, running
descriptors                     zero                        kept
p and zero marks                p = 0, every entry marked   kept
input and output queues         emptied                     kept
credits                         none outstanding, four per  kept
                                mapped queue after the
                                copy
output credit counters          zero, then start values at  kept
                                the copy
mapping in use                  copied from C at the end    kept
stall and drop counts           zero                        kept
memory contents                 kept, except a write in     kept
                                flight, which may or may
                                not land (free)
ring registers R and C          kept                        defaults
counter snapshot                zero, then refreshed        zero, then refreshed
ring_out_data, ring_out_cmd     kept, running               0x00 and IDLE
==============================  ==========================  =====================

============
13 Conflicts
============

Where two requests can meet on one address or resource, the outcome is given in
the following table.

=======================================  ============================================
Case                                     Outcome
=======================================  ============================================
read and write of one bank in one cycle  never happens, because reads wait for the
                                         bank's pending writes
two reads of one bank (MACV)             two issue cycles, row A first, the second
                                         counted as a bank stall
two rows of one instruction on one       written in order, the later row stays
memory row
a DRAIN and a MAC on one accumulator     the DRAIN issues at least 3 cycles after
entry                                    the last MAC and sees every earlier MAC,
                                         and MACs after it start from +0
push and pop of one queue entry          the push uses the occupancy at the start
                                         of the cycle and the pop the registered
                                         occupancy, so a word is popped no earlier
                                         than the cycle after it arrives
a word arriving at a full queue that     dropped and counted
pops in the same cycle
a word arriving with its credit          independent, the queue write and the
returning                                credit register both take effect
a pop credit and an owed initial credit  the pop credit goes first
due in one cycle
an output credit in the cycle a word     both counted
of that queue is sent
output credit on an unknown channel      ignored
two input queues mapped to one channel   only the lower-numbered queue is mapped,
                                         the other gets no credits and no words
two output queues on one channel         both send on that channel, and its
                                         credits go to queue 0
more credits returned than words sent    releases 1.0.1 and 1.1: the credit counter
plus the start value                     wraps modulo 16, which the router must
                                         never cause. Release 1.2: the excess
                                         credits are dropped (section 9.4)
both output queues able to send          the queue that did not send the last
                                         word goes (section 9.4)
SETDESC of a descriptor that the         the SETDESC waits, with every
current or the next instruction uses     instruction behind it, until neither
                                         uses it, which costs 3 cycles
                                         (section 8.1)
SETDESC followed by an instruction       the instruction reads the new value,
that uses its descriptor                 because it reads its descriptors only
                                         when it becomes current
DRAIN or LOAD to memory followed at      every row is written to the memory row
once by an instruction that reloads D    of its own instruction (section 8.2)
or by a SETDESC of D
ring UPDATE during traffic               takes effect at the next core reset, and
                                         grants no extra credits
CAPTURE while the counters change        the snapshot is from one clk edge
core reset alone                         section 12.2
ring reset alone                         section 12.2
reset of either domain during a          that side's half is cleared, no false
handshake                                request or acknowledge
=======================================  ============================================
