..
   ============================================================================
   integration.rst  Sparrow-TXE macro integration datasheet
   ============================================================================

#################################
Sparrow-TXE Integration Datasheet
#################################

========
1 Design
========

Sparrow-TXE is the tensor execution engine of one processing element, hardened
as one ASAP7 macro (txe_top) with its core clock at 937.5 MHz. The array
places one macro in every element, in rows that abut east to west. The router
macro stands against the north edge of each element, and the element's scalar
core drives the instruction port on the south edge. The macro contains eight
hardened lane tiles (txe_tile), eight fakeram_256x128 SRAMs and the top-level
logic. Both levels are signed off at release 1.0, by make signoff from a clean
checkout of the release commit with the release bars of the sign-off command
(runs/117). Release 1.1 adds a grade of the same macro at 1.0 GHz, signed off
in the same way, whose differences are given in section 9 (runs/124).

Every figure below names the run that measured it, under ``runs/``. The
function of each port is specified in the Sparrow-TXE Interface Specification,
and the floorplan, clock tree and budgets are derived in the Sparrow-TXE Design
Specification.

The views are characterized at the corners in the following table, which are
those of the kit's cell libraries and of the views' Liberty headers (runs/117).

======  =======  ===========  ===================================
Corner  Supply   Temperature  Used for
======  =======  ===========  ===================================
SS      0.63 V   100 C        timing, worst setup
TT      0.70 V   25 C         timing, power and static IR drop
FF      0.77 V   0 C          timing, worst hold
======  =======  ===========  ===================================

==================
2 Outline and pins
==================

2.1 Outline
-----------

The macro is a rectangle of 270.540 x 180.360 um (48,794.6 um2), 1.5:1 with
the long side east to west, and its origin is the lower left corner. It is
placed in R0 only, because the router port must face north and the ring must
enter on the west edge. The macros of a row abut at a pitch of 270.540 um, and
the ring and scan pins of neighbours then meet at the common edge without
routing (section 2.3). The array routes the clocks, the resets, the router port
and the instruction port to their pins.

The LEF abstract obstructs M1 to M9 over the whole outline, so no wire of the
array may cross the macro, and the supply pins on M9 are reached from above
(section 3.1). The outline and every pin below were read from the LEF abstract
(``build/txe_top/views/txe_top.lef``). The hand-off check of make handoff
compared its 201 pins with the final DEF (``build/txe_top/9_final.def``) of
the same build, and they agree shape for shape (runs/117).

2.2 Pin map
-----------

Every signal pin is a rectangle that touches the die edge and reaches 0.240 um
into the die. The M5 pins are 0.024 um wide and the M6 pins 0.032 um, the
minimum width of each layer. The pin groups are given in the following table.
An offset is the x of a pin's centre on the north and south edges, and its y on
the west and east edges, from the die origin. The pins of a group follow one
another at the pitch in the order listed, bit 0 of each bus first (runs/117).

=====  ==========================================  ===  =====  =========  =========  ======
Edge   Pins, in order of offset                    Dir  Layer  First      Last       Pitch
                                                               (um)       (um)       (um)
=====  ==========================================  ===  =====  =========  =========  ======
north  rtr_tx_valid, rtr_tx_data[36:0]             out  M5     71.148     92.460     0.576
north  rtr_tx_credit, rtr_tx_credit_channel[4:0]   in   M5     93.036     95.916     0.576
north  rst_n, clk, ring_clk, ring_rst_n            in   M5     134.700    136.428    0.576
north  rtr_rx_valid, rtr_rx_data[36:0]             in   M5     174.636    195.948    0.576
north  rtr_rx_credit, rtr_rx_credit_channel[4:0]   out  M5     196.524    199.404    0.576
south  ins_valid, ins_data[63:0]                   in   M5     168.012    204.876    0.576
south  ins_ready, ins_idle                         out  M5     205.452    206.028    0.576
west   ring_in_data[7:0], ring_in_cmd[1:0]         in   M6     86.352     89.232     0.320
west   scan_in[8:0], scan_en                       in   M6     91.152     94.032     0.320
east   ring_out_data[7:0], ring_out_cmd[1:0]       out  M6     86.352     89.232     0.320
east   scan_out[8:0], scan_en_out                  out  M6     91.152     94.032     0.320
=====  ==========================================  ===  =====  =========  =========  ======

The core clock pin is at x = 135.276 um. The transmit half of the router port
lies over the west edge strip of the memory column and the receive half over
the east edge strip, and the instruction port lies under the east edge strip.
The clocks and resets are not abutment pins. The array brings them from the
router row.

2.3 Abutment pins
-----------------

Each input on the west edge and its output on the east edge lie at one offset,
on M6, with shapes of one size, so the output of an element touches the input
of its east neighbour. The project's edge-pin check found all 20 pairs so
(runs/117). The pairs are given in the following table (runs/117).

===================  ===================  ================  =========================
West pin (in)        East pin (out)       y offset (um)     Clock
===================  ===================  ================  =========================
ring_in_data[i]      ring_out_data[i]     86.352 + 0.320 i  ring_clk
ring_in_cmd[j]       ring_out_cmd[j]      88.912 + 0.320 j  ring_clk
scan_in[k]           scan_out[k]          91.152 + 0.320 k  clk for k = 0 to 7,
                                                            ring_clk for k = 8
scan_en              scan_en_out          94.032            none (section 6.3)
===================  ===================  ================  =========================

The ten ring pins lie below the M6 supply pair in the channel between the tile
rows, and the ten scan pins above it. scan_en passes to scan_en_out through
buffers, so a row carries scan_en along itself (section 6.3). The array
drives the west pins of the first element of a row and takes the east pins
of the last.

2.4 Scan chains
---------------

Chain k of a row passes through chain k of every element in turn. The chains of
one element are given in the following table, as the project's scan shift
simulation found them in the final netlist (runs/117). Each chain ends in a
lock-up latch, and an inverting chain gives the complement of the bit shifted
in.

=======  ==============  ========  ==========
Chain    Clock           Flops     Inverting
=======  ==============  ========  ==========
0        clk             2,588     yes
1        clk             2,585     yes
2        clk             2,586     yes
3        clk             2,585     yes
4        clk             2,584     no
5        clk             2,585     yes
6        clk             2,585     yes
7        clk             2,585     yes
8        ring_clk        325       yes
=======  ==============  ========  ==========

Chain k (0 to 7) holds the 1,801 flops of tile k and the top-level flops near
it. The lengths and inversions depend on the netlist, so they must be taken
again from each new build.

==========
3 Supplies
==========

3.1 Supply pins
---------------

The macro has one supply, VDD and VSS, and its supply pins are its M9 straps,
which run north to south over the core. The M8 straps below them run east to
west and are not pins. Both layers are given in the following table, with the
offsets of the strap centres from the die origin, read from the LEF abstract
and the final DEF (runs/117).

=====  ====  ===========  =====  =====  =============================  ==================  ===
Layer  Net   Direction    Width  Pitch  Centres (um)                   Extent (um)         Pin
                          (um)   (um)
=====  ====  ===========  =====  =====  =============================  ==================  ===
M9     VSS   north-south  1.600  21.6   x = 6.54 + 21.6 k, k = 0..12   y 0.531 to 179.829  yes
M9     VDD   north-south  1.600  21.6   x = 9.14 + 21.6 k, k = 0..12   y 0.531 to 179.829  yes
M8     VSS   east-west    1.600  21.6   y = 4.54 + 21.6 k, k = 0..8    x 2.268 to 266.540  no
M8     VDD   east-west    1.600  21.6   y = 7.14 + 21.6 k, k = 0..7    x 2.972 to 269.140  no
=====  ====  ===========  =====  =====  =============================  ==================  ===

The two straps of a pair are 1.0 um apart. No strap reaches the die edge, so
the grids of abutted macros do not join, and every macro is fed from above,
through V9 onto its 13 VDD and 13 VSS straps. The element pitch of 270.540 um
is 12.525 strap pitches, so the straps of neighbouring macros do not fall on
one common 21.6-um grid. The array must place its feed points at the offsets
above within each element.

3.2 Static IR drop
------------------

The static drop is limited to 2.5% of the supply per rail, from the M9 pins to
every cell. The Sparrow-TXE Design Specification, section 7, shares it as 1.0%
in the tile, from the tile's M5 pins, and 1.5% at the top. Sign-off holds each
level to its share, and a project check holds their sum to 2.5%. Sign-off
modelled the supply as ideal over every pin shape of a net, the 13 M9 straps of
VDD and the 13 of VSS, at the power of the sustained workload (section 3.3).
The measured drops are given in the following table, at TT (0.70 V).

===========================  ===============  ===============  ========
Figure                       VDD              VSS              Run
===========================  ===============  ===============  ========
Tile, from its M5 pins       0.14%, 0.95 mV   0.13%, 0.90 mV   runs/117
Top, from the M9 pins        1.19%, 8.34 mV   1.14%, 7.96 mV   runs/117
Both levels, summed          1.33%, 9.29 mV   1.27%, 8.86 mV   runs/117
Limit per rail               2.5%, 17.5 mV    2.5%, 17.5 mV
Left within the limit        1.17%, 8.21 mV   1.23%, 8.64 mV   derived
===========================  ===============  ===============  ========

These figures hold for an ideal supply along the whole length of every M9
strap. Any drop in the array's grid up to the straps adds to them, and so does
a feed that reaches a strap at only a few points. If the array is held to the
same 2.5% per rail from its own supply, its drop to the M9 straps of every
element must stay within 1.17% on VDD and 1.23% on VSS at the power of section
3.3.

3.3 Power
---------

The macro draws 81.7 mW at TT on the testbench's sustained workload, in the
functional mode with clk at 937.5 MHz and ring_clk at 100 MHz (runs/117). Each
tile is drawn at the power of its own sign-off run. Each SRAM is drawn at the
power that its Liberty view gives at the workload's activity, and the sign-off
configuration adds 4 mW to it, the SRAM's power at full rate (Design
Specification, section 7). The parts are given in the following table
(runs/117).

==================================================  ==========
Part                                                Power (mW)
==================================================  ==========
Top-level cells (clock 2.00, registers 3.74,        8.06
logic 2.32)
Eight tiles, 2.52 each                              20.17
Eight SRAMs, 2.67 to 2.69 each from Liberty         21.43
Eight SRAMs, 4.0 each added                         32.00
Total                                               81.66
==================================================  ==========

The SRAM power therefore holds both its Liberty figure and the 4 mW at full
rate, and is an estimate. The activity comes from a simulation without cell
delays, so glitch power is left out.

=========
4 Clocks
=========

4.1 Core clock
--------------

clk enters at the centre of the north edge. One tree runs from it down the
memory column to the SRAMs, the top-level registers and the eight tile clock
pins, and each tile has a tree of its own below its pin. The insertion delay is
the mean of the early and late arrival of the rising edge at a register or SRAM
clock pin, less its arrival at the clk pin. The project's flat timing check
measures it at every one of the 20,699 register and SRAM clock pins, the
registers inside the tiles included, on sign-off's netlists and extracted
parasitics of both levels, with the BUFx4 driver of the constraints on the
pin. Its results are given in the following table, in ps (runs/117).

======  ==========  ========  =====  ==============  ===============  ==============
Corner  Insertion   Earliest  Skew   Top registers,  Tile registers,  SRAM clock
        (max)       pin              mean            mean             pins
======  ==========  ========  =====  ==============  ===============  ==============
SS      333.3       251.6     81.7   306.7           295.4            251.6 to 266.1
TT      244.7       185.9     58.8   224.8           219.2            185.9 to 193.9
FF      194.2       147.7     46.5   178.4           176.0            147.7 to 155.1
Limit   595                   100
======  ==========  ========  =====  ==============  ===============  ==============

The SRAM clock pins are clocked ahead of the registers on purpose, to cover
the SRAM's input hold (Design Specification, section 5.2). The insertion-delay
report handed off (section 7) gives the same measurement for an ideal edge at
the pin, without the driver, as the Liberty models are written. Its figures
are given in the following table, in ps (runs/117).

======  ==========  ==============  ==============  =====
Corner  Insertion   Top registers,  SRAM clock      Skew
        (max)       mean            pins
======  ==========  ==============  ==============  =====
SS      311.1       285.4           229.2 to 245.2  82.0
TT      231.1       211.7           172.0 to 180.2  59.2
FF      185.2       169.8           138.6 to 146.0  46.7
======  ==========  ==============  ==============  =====

4.2 Router clock
----------------

The port budgets count from the mean clock arrival at the top-level registers,
not from the clk pin (section 6.1). Sign-off measures that mean and the spread
of the port registers about it, with the constraints' driver, as given in the
following table in ps (runs/117).

======  =================  ==================  ==================  ==================
Corner  clk, mean arrival  clk, port register  ring_clk, mean      ring_clk, port
        at registers       spread (665 regs)   arrival             register spread
======  =================  ==================  ==================  ==================
SS      306.8              26.6                152.3               4.5
TT      224.8              19.9                111.1               5.6
FF      178.4              15.8                88.2                6.6
======  =================  ==================  ==================  ==================

Sign-off allows a spread of 53.3 ps on clk. The router must time its side of
the port against the edge as it reaches the element's registers, which is the
mean arrival above after the edge at the element's clk pin. Where the array
clocks the router's registers with the same delay, the router keeps its whole
693 ps in each direction. An edge that reaches the router earlier than the
element's registers adds the difference to the router's paths into the element
and takes it from the paths out of the element, and a later edge does the
reverse.

The Liberty models hold the macro's clock tree inside their arcs, measured from
the clk pin. An array that times the router against the models with propagated
clocks therefore accounts for the element's latency, and puts no latency of its
own on the macro.

4.3 Ring clock and abutment
---------------------------

ring_clk runs at 100 MHz, asynchronous to clk, and has a small tree of its own
to the ring registers and the ring pins. The clock-domain crossings rely on clk
being much faster than ring_clk, as it is in the functional mode (Interface
Specification, section 11.5).

ring_out_data, ring_out_cmd and scan_out[8] on ring_clk, and scan_out[7:0] on
clk, leave through lock-up latches that are open while their clock is low. Each
output changes at the falling edge, 5 ns after the rising edge that loaded it,
and the east neighbour samples it at its next rising edge. In each mode in
which a pair carries data, the constraints give the output 4 ns of outside
delay and the matching input 6 ns, so an abutted pair fits one 10-ns cycle with
about half a cycle of margin each way.

The project's abutment check times an element against a copy of itself on
every ring and scan pair, at SS and FF, in the functional and shift modes, and
finds the largest offset between the two elements' clocks that each pair
tolerates. Early means that the east element's clock arrives before the west
element's, and late the reverse. The tolerated offsets are given in the
following table, in ps (runs/117). The ring pairs gave the same figures in both
modes, and the scan pairs are timed in shift, where they carry data.

=================================  ========  ========  ========  ========  ========
Pairs                              Clock     Early,    Early,    Late,     Late,
                                             SS        FF        SS        FF
=================================  ========  ========  ========  ========  ========
ring_out_data to ring_in_data      ring_clk  4,519     4,723     5,199     5,106
ring_out_cmd to ring_in_cmd        ring_clk  3,882     4,370     5,318     5,166
scan_out[7:0] to scan_in[7:0]      clk       4,406     4,668     5,163     5,069
scan_out[8] to scan_in[8]          ring_clk  4,680     4,807     5,160     5,087
=================================  ========  ========  ========  ========  ========

The pair as a whole tolerates an east clock from 3.9 ns early to 5.1 ns late
(runs/117). The array must keep the offset between the ring_clk of
neighbouring elements within this window, and in scan shift that of clk as
well. In the functional mode the scan ports carry no function.

=====================
5 Resets and start-up
=====================

rst_n resets the core and ring_rst_n the ring. Each passes through a
two-register synchronizer on its own clock, for assertion as well as release,
so a domain and its port gates change at one edge of their clock. The
behaviour is specified in the Sparrow-TXE Interface Specification, section 12.
E0 is the first edge of a domain's clock at which its reset is sampled low, and
E1 and E2 are the edges after it. E0' to E2' are the same edges at the release.
Each reset is summarized in the following table.

=====================  ===========================================  ===========================================
Item                   rst_n (core)                                 ring_rst_n (ring)
=====================  ===========================================  ===========================================
Minimum low time       3 clk cycles, with clk running               3 ring_clk cycles, with ring_clk running
Takes effect           ins_ready, rtr_rx_credit and rtr_tx_valid    the ring registers take the reset at E2 of
                       fall at E1, the core registers take the      ring_clk
                       reset at E2
Outputs in reset       ins_ready, ins_idle and the router port      ring_out_data 0x00, ring_out_cmd IDLE
                       outputs 0
Acts on inputs from    E2' of clk                                   E2' of ring_clk
This reset alone       instruction queue, descriptors, queues,      configuration and ring registers return to
                       credits and counts cleared, memory kept      their defaults, the core keeps its mapping
                       but for a write in flight, ring kept and     and runs on, and the new configuration
                       running                                      takes effect at the next core reset
=====================  ===========================================  ===========================================

Transfers that complete at E0 or E1 of a core reset are taken and then
discarded by the reset, and none completes at E2 or later while the core is in
reset. The first transfers after each reset are given in the following table.

=======================  ==================================================================
Port                     First transfer after the reset ends
=======================  ==================================================================
ins_valid, ins_data      ins_ready rises at one of the edges E2' to E4', and an instruction
                         offered in the first cycle in which it is 1 is accepted
rtr_rx_valid,            only against credits. The core first copies the channel-to-queue
rtr_rx_data              mapping from the ring and then grants four credits to each mapped
                         queue. The first credit comes within 4 ring_clk cycles plus 8 clk
                         cycles after the later of the core and the ring leaving reset, or
                         within 10 ring_clk cycles plus 8 clk cycles when a copy was open
                         as the core reset began. A word sent before the copy is dropped
                         and counted.
rtr_tx_credit            none before the mapping copy, which loads the output credit
                         counters with their start values (4 after a ring reset)
ring_in_cmd,             a command at E2' of ring_clk is carried out
ring_in_data
=======================  ==================================================================

The mapping copy needs ring_clk running and the ring out of reset, and no
credit is sent until it is made. The testbench's mapping run saw the first
credit at most 43.7 ns after the later of the two domains left reset, of the
48.5 ns that the bound gives at 937.5 MHz and 100 MHz (runs/117). The router's
port logic must be reset by the same rst_n, so that both sides start with no
credits.

=============
6 Port timing
=============

6.1 Budgets
-----------

The port budgets are the outside delays of the sign-off constraints
(``constraints/txe_top_func.sdc`` and ``constraints/txe_top_shift.sdc``), given
in the following table in ps. Each counts from the mean clock arrival at the
top-level registers (section 4.2), and every minimum outside delay is 0. Every
input is driven by a BUFx4_ASAP7_75t_L and every output carries 5 fF. clk runs
at 1,066.7 ps in the functional mode and 10 ns in shift, and ring_clk at 10 ns
in both, with 32 ps of setup and 8 ps of hold uncertainty and 5% OCV.

=================================================  ========  =======  ========  ========  =========
Ports                                              Clock     func in  func out  shift in  shift out
=================================================  ========  =======  ========  ========  =========
rtr_rx_valid, rtr_rx_data, rtr_tx_credit,          clk       693      693       693       693
rtr_tx_credit_channel (in), rtr_rx_credit,
rtr_rx_credit_channel, rtr_tx_valid,
rtr_tx_data (out)
ins_valid, ins_data (in), ins_ready,               clk       480      480       480       480
ins_idle (out)
ring_in_data, ring_in_cmd (in), ring_out_data,     ring_clk  6,000    4,000     6,000     4,000
ring_out_cmd (out)
scan_in[7:0] (in), scan_out[7:0] (out)             clk       533      200       6,000     4,000
scan_in[8] (in), scan_out[8] (out)                 ring_clk  6,000    4,000     6,000     4,000
scan_en (in), scan_en_out (out)                    clk       held     held      4,000     4,000
=================================================  ========  =======  ========  ========  =========

rst_n is bounded to one period of clk and ring_rst_n to one period of
ring_clk, each without a hold check, because their synchronizers absorb both
edges. scan_en is held at 0 in the functional mode. In shift it is held at 1
on every load inside the macro but not on its feedthrough to scan_en_out,
which is timed between the two ports (section 6.3). The ring inputs, and
scan_in in shift, take 6 ns of outside delay, which is tighter than the 4 ns
that the requirements give, so that an abutted pair fits one cycle (section
4.3).
ins_data[18:0] and ins_data[47] are not read.

The array times these budgets with the Liberty models of the same mode
(section 6.2). Sign-off met every budget at SS, TT and FF in both modes. The
worst setup slack is +25.7 ps at SS in the functional mode, on the router
receive path from rtr_rx_data[35], and the worst hold slack +3.5 ps at FF
(runs/121), and the same again with the feedthrough timed (runs/136).

6.2 Liberty models
------------------

One Liberty model is written for each mode and corner from the routed top, in
a timing run that reads only that corner's libraries, from the constraints of
the mode without their set_driving_cell lines and on parasitics extracted from
the final layout. The functional models are ``txe_top_ss.lib``,
``txe_top_tt.lib`` and ``txe_top_ff.lib``, and the shift models
``txe_top_shift_ss.lib``, ``txe_top_shift_tt.lib`` and
``txe_top_shift_ff.lib``. The shift models are written with the tile's shift
models inside, on the same parasitics as the functional model of their
corner.

Each data input that is read has setup and hold arcs to the rising edge of its
clock, clk or ring_clk, and each output but scan_en_out a clock-to-output arc,
measured from the clock pin with the macro's tree inside the arc. The outputs
behind lock-up latches (ring_out_data, ring_out_cmd and scan_out) have
falling-edge arcs. The shift models have a combinational arc from scan_en to
scan_en_out as well, and the functional models have no arc from scan_en,
which is held at 0 in that mode. Apart from that arc the two modes have the
same arcs, because the functional constraints time the scan ports too, and
differ only in their values. The models hold no outside delay, so the
budgets of section 6.1 stay in the array's constraints.

The 5% derates of the constraints are inside the models' setup and hold values
and not in their delay arcs. The array therefore derates the macro's delay arcs
as it derates cells, and leaves its checks as they stand, so that each derate
counts once (runs/008). rst_n and ring_rst_n have setup arcs alone, to the
clock pin with the tree's latency inside them, because an arc cannot hold the
constraints' bound that ignores clock latency.

Each clock pin also carries the arcs in the following table, which gives what
each holds and what flat timing gives for it.

======================  =====================================  ====================================
Arc                     Value in the model                     Flat timing compared with it
======================  =====================================  ====================================
min_clock_tree_path,    earliest and latest clock arrival at   the same arrivals, derates off
max_clock_tree_path     the registers and SRAM clock pins,
                        without derates
min_pulse_width         high and low pulse that the clock pin  the same requirement with the
                        needs, with the derates, without the   credit turned off, and once more
                        credit for clock reconvergence         with it, as flat timing checks it
                        pessimism
minimum_period          shortest period of the register        the shortest period of all
                        paths, ports left out                  register paths, ports left out
======================  =====================================  ====================================

The timing tool writes the top's minimum period of clk from the top's own
register paths and leaves out the tiles', which need 20 to 24 ps longer. The
view script therefore gives clk the tile's minimum period where it is the
larger (runs/119).

Every arc of each model was compared with flat extracted timing of the routed
top and tile under the same constraints, at six clock slews from 5 to 160 ps,
and the data arcs at six combinations of data slew and load for each. The
largest differences at the top, model less flat, are given in the following
table in ps (runs/121; runs/136 for the feedthrough, which only the shift
models carry). The two modes agreed within 0.1 ps of each other.

==========================================  ==============  ==============  ==============  =======
Arcs                                        SS              TT              FF              Allowed
==========================================  ==============  ==============  ==============  =======
Input setup                                 +2.17           +2.19           +2.22           10
Input hold                                  -0.69           -0.42           -0.32           10
Clock to output                             -1.11           -0.87           -0.60           10
scan_en to scan_en_out, shift (runs/136)    -1.27           -0.98           -0.52           10
Clock tree paths                            -0.01           -0.01           +0.00           10
Minimum pulse width                         +0.42           -0.01           +0.01           10
Minimum pulse width, flat with the credit   +10.2 to +30.2  +7.7 to +21.2   +6.6 to +12.7   -10
Minimum period, ring_clk                    +1.90           +1.10           +0.86           10
Minimum period, clk                         +0.30           +0.26           +0.02           10
==========================================  ==============  ==============  ==============  =======

The models' pulse widths ask for 7 to 30 ps more than flat timing checks,
because flat timing credits the reconvergence pessimism of the tree and the
models do not, which errs on the safe side. The tile's models, functional and
shift, agreed with flat timing within 0.5 ps on every arc at SS, TT and FF,
and within 0.31 ps on the minimum period.

6.3 Scan enable feedthrough
---------------------------

scan_en reaches scan_en_out through buffers of the scan enable's tree, which
spans the die from the west pin to the east pin (16 buffers in release
1.0.1). Along a row each element's scan_en_out drives the next element's
scan_en, so a change of the enable reaches element n after the sum of n
feedthroughs, and the array's scan test must allow that sum before a capture
and before the first shift after it. The shift constraints hold scan_en at 1
on every load inside the macro but not on the feedthrough, and time the
feedthrough between the ports with 4 ns of input and 4 ns of output delay
against clk, which leave it 2 ns of the 10 ns cycle. The functional
constraints hold scan_en at 0, so the feedthrough has no functional figure.
The shift models carry it as a combinational arc, and the model comparison
held that arc within 2.0 ps of flat timing at SS, TT and FF for every
released top (runs/136).

The feedthrough's delay on sign-off's paths, with the BUFx4 driver, the 5 fF
load and the 5% derates of the constraints, is given in the following table
in ps, latest at each corner and earliest at SS and FF, with sign-off's
slack against the 2 ns (runs/136).

====================  =======  ======  ======  ======  ======  ======  ===========  ==========
Top                   Release  SS      TT      FF      SS      FF      Setup        Hold
                               latest  latest  latest  early   early   slack, SS    slack, FF
====================  =======  ======  ======  ======  ======  ======  ===========  ==========
txe_top               1.0.1    953     656     500     766     419     +1,015       +411
txe_top_1ghz          1.1      920     642     501     745     418     +1,048       +410
txe_top_eco1          1.2      953     656     500     766     419     +1,015       +411
txe_top_1ghz_eco1     1.2      920     642     501     745     418     +1,048       +410
txe_top_revb          1.3      1,037   721     553     855     466     +931         +458
txe_top_revb_eco2     1.3      1,037   721     553     855     466     +931         +458
txe_top_wide          1.4      692     483     378     559     314     +1,276       +306
====================  =======  ======  ======  ======  ======  ======  ===========  ==========

Each ECO top keeps its base's feedthrough. A row of n elements of one
release needs about n times its SS figure for the enable to settle at the
last element's scan_en_out, which the array's scan test must allow; no
bound on the row is set here.

In releases 1.1 and 1.4 and the 1.0 GHz ECO of release 1.2 a buffer beside
the scan_en pin drives the tile pin or flop that the tree left on the port's
net, so that the port drives buffers alone (Release Notes, section 8).

=======
7 Views
=======

make handoff collects the views of the macro into ``build/handoff/``. How
each is made and what was checked on it is given in the following table.
Every path is under ``build/txe_top/`` unless another is given.

==================  ======================================  ==============  ================================================
View                File                                    Made by         Checked on it
==================  ======================================  ==============  ================================================
GDS                 ``9_final.gds``                         make gds-top    sign-off DRC and LVS, and its wires and cells
                                                                            against the final database (runs/117)
LEF abstract        ``views/txe_top.lef``                   make final-top  every pin against the final DEF, by the
                                                                            hand-off check (runs/117)
Netlist             ``9_final.v`` and                       make final-top  sign-off equivalence, RTL match and gate-level
                    ``build/txe_tile/9_final.v``,                           testbench on the netlists of the same
                    joined in ``txe_top.v``                                 databases, scan shift simulation (runs/117)
SRAM model          ``rtl/macros/fakeram_256x128.v``        committed       the testbench and the gate-level runs, in
                                                                            which a write replaces the row
Liberty             ``views/txe_top_ss.lib``,               make views-top  model comparison in both modes within 10 ps,
                    ``_tt.lib``, ``_ff.lib``, and the                       clock arcs included (runs/121), the shift
                                                                            models' feedthrough arc too (runs/136), and the
                    shift models                                            hand-off check, by which each of the six must
                    ``views/txe_top_shift_ss.lib``,                         parse, hold one cell txe_top and have exactly
                    ``_tt.lib``, ``_ff.lib``                                the LEF's signal pins and directions (runs/121)
SPEF                ``views/txe_top_ss.spef``,              make views-top  read by the model comparison and the flat
                    ``_tt.spef``, ``_ff.spef``, and the                     timing check, not checked on their own
                    tile's ``txe_tile_*.spef``
SDC, by mode        ``views/txe_top_func.sdc``,             make handoff    written from the sign-off constraints
                    ``views/txe_top_shift.sdc``                             (``constraints/``), which passed sign-off's
                                                                            constraint, exception and unconstrained-path
                                                                            checks (runs/117)
Insertion delay     ``build/handoff/``                      make handoff    within 1 ps of the flat timing check at SS and
                    ``txe_top_insertion_delay.txt``                         FF (runs/114)
==================  ======================================  ==============  ================================================

The netlist holds the modules txe_top and txe_tile, with the SRAMs as
instances of fakeram_256x128, and without taps and fillers. A gate-level
simulation needs the kit's cell models and the project's SRAM model beside
it. The insertion-delay report joins ``reports/9_final_clock.txt``, measured
with the constraints' port drivers at SS and FF, and one report a corner
without the driver. Sign-off reads the DEF, not the LEF, so the LEF has no
check beyond the hand-off check of its pins (section 2.1). The three SPEF files of
each level come from the kit's one set of extraction rules and hold the same
parasitics, but for a few dozen values that differ slightly.

The project's constraints call procedures of the sign-off command for the
port budgets that count from the mean clock arrival. The SDC files of the
hand-off are written from them on the final database with the extracted wires,
as sign-off reads them, and hold every budget as a plain outside delay against
a reference register near the mean (-reference_pin), so they need no other
file. The written reasons for the timing exceptions stand in the project's
constraints.

=========
8 Caveats
=========

The integration team must not take the following for granted.

* The SRAM has a typical-only timing view, derated by 10% at every corner.
  Every figure that rests on it is an estimate, in particular the slack of the
  paths to and from the SRAMs and the power of section 3.3.

* The SRAM has no layout in the kit. The GDS holds fakeram_256x128 as an empty
  cell, placed eight times, which must be replaced by the memory's own layout.
  The hand-off check reads the GDS and requires the cell to hold no shape and
  no child cell, which held (runs/117). The top lands its wires on the SRAM's M4 pins and
  V4 via arrays on its M4 supply stripes where the SRAM's LEF places them, so
  the memory's layout must match that LEF. Sign-off's DRC and LVS took the
  SRAM as its LEF pins and have not seen the memory.

* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and traced the tiles to their pins
  without checking inside them at the top. The kit has no antenna rules, so
  antennas are not checked.

* Sign-off's DRC ran the deck on every window of the tile, and on 417 of the
  top's 532 windows over 24 draws, with no marker. The 115 others, most of
  them inside the tiles, over the SRAMs or in sparse channels, were checked
  only by the kit's deck in a run of the project's own on a wider clip of
  each window. It found no marker beyond the stock rules in 91 of them, and
  only the 30 um latch-up rule ACTIVE.LUP.1, which the clip cannot judge, in
  24. A clip 31 um wider cleared four of the six of them outside the tiles,
  and windows (23, 0) and (1, 17) stay unsettled for that rule (runs/118). Markers in rules that stock blocks also break are not judged.

* The IR-drop figures assume an ideal supply along every M9 strap (section
  3.2). The power is that of one workload at TT and is not a worst case.

* The insertion delay depends on the slew at the clk pin, which the array's
  driver sets. It is given with the constraints' BUFx4 driver and for an ideal
  edge (section 4.1).

* The Liberty models' minimum pulse widths ask for up to 30 ps more than flat
  timing checks, and the minimum period of clk is the tile's, which the view
  script sets because the timing tool leaves it out (section 6.2). The reset
  arcs were compared without the constraints' bound (runs/008).

* The testbench checks the lock-up latch on scan_out only in gate-level runs
  of the stitched netlist. The other weaknesses of the testbench are listed
  in its description (Testbench, section 7).

* The sign-off command adds the 4 mW of each SRAM at full rate to the power
  that the SRAM's Liberty view gives, so the power and drop figures count
  about 6.7 mW for each SRAM (section 3.3).

========================
9 Speed grade of 1.0 GHz
========================

Release 1.1 adds a grade of the macro whose core clock runs at 1.0 GHz, for
arrays whose serial lanes run 32 Gb/s. The grade is the same cell, txe_top,
with the same outline, pins, pin layers and offsets, supply straps, function
and port behaviour as release 1.0.1, so the two are exchanged in the array
without any change of its floorplan or routing. Its abstract equals release
1.0.1's in all 225 pin shapes of its 201 pins (make lef-pins, runs/124).
Sections 2, 3.1, 4.2 to 4.3 and 5 hold for the grade as written. This section
gives what differs. Both levels of the grade give SIGNOFF PASS from a clean
checkout with the release bars (runs/124).

9.1 Views
---------

make handoff GRADE=1ghz collects the grade's views into
``build/handoff_1ghz/``, with the same file names as in section 7, from the
build folders ``build/txe_top_1ghz/`` and ``build/txe_tile_1ghz/``. They are
made and checked as in section 7. The grade's netlist holds SLVT cells of the
kit (names ending in _SL) beside the LVT cells, so a gate-level simulation
and the GDS merge of the array need the kit's SLVT models and layouts, which
the grade's GDS already holds.

9.2 Budgets
-----------

The grade's port budgets keep the shares of the cycle of section 6.1, as
given in the following table in ps. Every other entry of section 6.1 stands,
the ring, scan and shift-mode budgets of 4 and 6 ns among them.

=============================================  ========  =========  =========
Ports                                          Clock     1.0.1      Grade
=============================================  ========  =========  =========
clk period, functional mode                    clk       1,066.7    1,000
Router port (rtr_*), in and out, both modes    clk       693        650
Instruction port (ins_*), in and out, both     clk       480        450
modes
scan_in[7:0] in the functional mode            clk       533        500
=============================================  ========  =========  =========

Sign-off met every budget of the grade at SS, TT and FF in both modes. The
worst setup slack is +22.4 ps at SS in the functional mode, on the router
receive path from rtr_rx_data[36], and the worst hold slack +4.2 ps at FF,
from the row buffer into bank 1's write data register (runs/124).

9.3 Insertion delay
-------------------

The grade's tree has the structure of section 4.1. The project's flat timing
check measures its insertion delay and skew as for release 1.0.1, at every one
of the 20,699 register and SRAM clock pins with the constraints' BUFx4 driver,
and gives the figures in the following table, in ps (runs/124).

======  ==========  ========  =====  ==============  ===============  ==============
Corner  Insertion   Earliest  Skew   Top registers,  Tile registers,  SRAM clock
        (max)       pin              mean            mean             pins
======  ==========  ========  =====  ==============  ===============  ==============
SS      315.6       231.0     84.5   286.6           291.9            231.0 to 251.8
TT      232.5       168.2     64.3   209.5           218.4            168.2 to 185.5
FF      185.6       132.9     52.6   166.2           176.2            132.9 to 148.4
Limit   595                   100
======  ==========  ========  =====  ==============  ===============  ==============

The insertion-delay report handed off gives, for an ideal edge at the pin,
296.6 ps at SS, 221.1 ps at TT and 178.5 ps at FF, with 83.8, 63.4 and 51.8 ps
of skew over the top's registers, SRAMs and tile clock pins' registers.

9.4 Liberty models
------------------

The grade's six Liberty models are written and compared with flat extracted
timing as in section 6.2. Their clk minimum period is the tile's, as there.
All twelve models of the two levels agreed with flat timing, and the largest
differences at the top, model less flat, are given in the following table in
ps (runs/124). The two modes agreed within 0.01 ps of each other.

==========================================  ==============  ==============  ==============  =======
Arcs                                        SS              TT              FF              Allowed
==========================================  ==============  ==============  ==============  =======
Input setup                                 +3.34           +3.36           +3.38           10
Input hold                                  -0.57           -0.94           -1.08           10
Clock to output                             -0.96           -0.57           -0.47           10
Clock tree paths                            +0.00           -0.00           -0.00           10
Minimum pulse width                         +0.33           +0.30           -0.01           10
Minimum pulse width, flat with the credit   +12.0 to +29.6  +8.1 to +21.0   +5.0 to +17.5   -10
Minimum period                              +0.32           +0.13           +0.13           10
==========================================  ==============  ==============  ==============  =======

The tile's models agreed within 0.48 ps on every data arc and within 0.34 ps
on its clock arcs at SS, TT and FF.

9.5 Power
---------

The grade's power on the workload at TT is 87.1 mW, against 81.7 mW at
937.5 MHz, of which 78.6 mW are the SRAMs' and tiles' as the sign-off command
counts them, with 4.3 mW for each SRAM at full rate. Leakage is 1.08 mW, 1.2%
of the whole (1.3% at 937.5 MHz). The static IR drop of the two levels adds
up to 1.39% of VDD and 1.34% of VSS (runs/124). These figures rest on the
SRAM's typical-only view and are estimates.

9.6 Caveats
-----------

The caveats of section 8 hold for the grade. Besides them, the testbench runs
the grade's crossings of the ring clock at one phase to clk (Testbench,
section 7), and the grade's DRC covers the windows given in runs/125.

=====================================
10 Release 1.2, the credit clamp ECO
=====================================

Release 1.2 clamps each output queue's credit counter at its credit start
value (Interface Specification, section 9.4). It is made as an ECO on the
routed top of each grade, so it comes as two macros, txe_top_eco1 at
937.5 MHz and txe_top_1ghz_eco1 at 1.0 GHz, each the same cell txe_top with
the outline, pins, supply straps, tiles and clock tree of its base. Sections
2 to 9 hold for each as for its base. This section gives what differs.

10.1 What the array sees
------------------------

A router that returns credits as section 9 of the interface specifies sees
no change in any cycle. A router that returns more credits than it owes now
finds them dropped where the counter is at its start value, and no queue
sends before the mapping copy. In the layout, 15 gates are added to each
top's netlist and GDS, on sites that held fillers and decaps beside the
output queues, west of bank 0's first SRAM, and 36 nets at 937.5 MHz and 38
at 1.0 GHz are routed again. No other cell moves, and no register, port,
pin or strap changes.

The views that change and those that stay as the base's are given in the
following table.

==================  ==================================================  ================================
View                Release 1.2 against its base                        Shown by
==================  ==================================================  ================================
LEF abstract        equal to the base's byte for byte, and so to        make eco-view-delta, make
                    release 1.0.1's pins shape for shape                lef-pins
Netlist, GDS        15 gates added, 24 fillers and decaps taken out     the ECO's change list, sign-off's
                                                                        frozen check
SPEF                the touched nets and their neighbours               not compared
Liberty, six views  written again from the ECO's database, no table     make eco-view-delta, model
                    moved by more than 0.09 (937.5 MHz) or 0.54         comparison
                    (1.0 GHz), in ps and fF
SDC                 the base's constraints                              sign-off's timing checks
Insertion delay     the base's report, line for line                    runs/126, runs/127
Port budgets        the base's                                          sign-off's sdc and slack checks
==================  ==================================================  ================================

10.2 Views
----------

make handoff ECO=eco1 collects the 937.5 MHz ECO's views into
``build/handoff_eco1/``, and make handoff ECO=eco1 GRADE=1ghz the 1.0 GHz
ECO's into ``build/handoff_1ghz_eco1/``, with the file names of section 7
and the same check. The tile views in them are the base's.

10.3 Liberty models and power
-----------------------------

The ECOs' six Liberty models each were compared with flat extracted timing as
in section 6.2, at SS, TT and FF in both modes. All passed within 10 ps. The
largest differences, model less flat, were +2.21 ps on an input setup arc and
+1.90 ps on the minimum period at 937.5 MHz, and +3.38 ps on an input setup
arc and +0.33 ps on a clock arc at 1.0 GHz, the same as the bases' within
0.1 ps (runs/128). The tiles' models are the bases'.

Power on the workload at TT is 81.66 mW at 937.5 MHz and 87.09 mW at
1.0 GHz, within 0.01 mW of the bases', and the static IR drop of the two
levels adds up to 1.33% and 1.39% of VDD, as for the bases (runs/128). These
figures rest on the SRAM's typical-only view and are estimates.

10.4 Caveats
------------

The caveats of sections 8 and 9.6 hold for the ECOs. An excess credit that
the router returns while words of its queue are outstanding cannot be told
from an owed one, and the clamp takes it, so the router then holds one word
more than the start value (Testbench, section 8.4). The DRC of the windows
that the ECO changed is given in runs/128.

=================================
11 Revision B and release 1.3
=================================

Release 1.3 holds revision B of the 937.5 MHz macro, which is release 1.0.1
with groups of spare cells at both levels, and the credit clamp of release 1.2
made on revision B in the wiring alone. The spares let a later change be made
without new base-layer masks. Both macros are the cell txe_top with release
1.0.1's outline, pins, pin layers and offsets, supply straps and port budgets.
Revision B is built from release 1.0.1's RTL and constraints, so its ports
behave as release 1.0.1's, and the clamp on it behaves as release 1.2 (section
10.1). The descriptions of sections 2 to 8 hold for both, and their figures
are release 1.0.1's. This section gives what differs.

11.1 What the array sees
------------------------

The abstract of revision B equals release 1.0.1's byte for byte. make lef-pins
finds its outline and its 225 pin shapes of 201 pins equal to release 1.0.1's,
and make edge-pins finds the 20 ring and scan pin pairs on M6, each at one
offset (runs/130). The abstract of the clamp equals revision B's byte for byte
(make eco-view-delta, runs/131). The sign-off configurations of both include
txe_top_revb's locked limits, whose values are release 1.0.1's, so the port
budgets of section 6.1 stand as written. The nine scan chains keep release
1.0.1's lengths and inversions (runs/130), and the table of section 2.4 holds.
The spare flops are registers on clk outside every chain, so the top has 122
more registers on clk than release 1.0.1 (6,397 against 6,275).

11.2 Insertion delay
--------------------

Revision B's tree has the structure of section 4.1, with the spare flops as
sinks. The flow's clock reports of its final database measure the insertion
delay and skew over the top's registers, the SRAM clock pins and the tile
registers' arrivals, with each tile's own tree taken from its Liberty view, on
the flow's extraction. Their figures are given in the following table, with
the constraints' BUFx4 driver on clk at SS and FF, and for an ideal edge at
the pin, as the insertion-delay report of the hand-off gives them, at SS, TT
and FF, in ps (runs/130).

===========  ======  ==========  ========  =====  ==============  ==============
clk pin      Corner  Insertion   Earliest  Skew   Top registers,  SRAM clock
                     (max)       pin              mean            pins
===========  ======  ==========  ========  =====  ==============  ==============
BUFx4        SS      323.9       248.9     74.9   298.7           248.9 to 257.5
BUFx4        FF      193.9       146.7     47.3   175.7           146.7 to 158.3
Ideal edge   SS      300.7       225.7     74.9   275.4           225.7 to 234.3
Ideal edge   TT      226.5       169.6     57.0   205.9           169.6 to 179.2
Ideal edge   FF      185.2       137.9     47.3   166.9           137.9 to 149.5
Limit                595                   100
===========  ======  ==========  ========  =====  ==============  ==============

For an ideal edge, release 1.0.1's report gives 311.1, 231.1 and 185.2 ps with
82.0, 59.2 and 46.7 ps of skew (section 4.1), so revision B's insertion delay
is 10.4 ps less at SS, 4.6 ps less at TT and the same at FF. An array that
takes the insertion delay from the hand-off must take revision B's report with
revision B. The clamp's clock reports give the same insertion delay and skew
at every corner, with means and earliest arrivals within 0.1 ps of revision
B's (runs/131).

11.3 Spare groups
-----------------

The tile holds 14 groups and the top 122, each of 13 LVT cells: two INVx1, one
BUFx2, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XNOR2x1, one
scan flop and a tie-low and a tie-high cell that hold the inputs of the
others. The outputs are open, and the spare flops are clocked on clk, with
their data, scan and scan enable inputs tied low. The groups are spread so
that a spare of every kind lies within 12.53 um of every standard cell in the
tile and within 12.00 um at the top (runs/129, runs/130). They add 20.0 um2 to
each tile and 174.3 um2 to the top, so the utilization is 58.8% in the tile
and 53.1% at the top. Their leakage is an estimate of about 3.2 uW for the
macro at TT (Design Specification, section 15.2).

A metal-only change can use the spares within reach of the logic that it
changes. One like the clamp, of about twenty two-input gates with up to six of
a kind that a group holds once, takes the groups within about 30 um of its
logic. The clamp cost the wiring and via masks M1 to M7 and V1 to V6 at the
top (runs/131). A change in the lanes uses the tile's groups and changes every
tile alike. A change that needs a cell outside the mix, a larger drive, a flop
in a scan chain, a change of the clock tree, or more of one kind than the
groups near it hold, needs new base-layer masks. After the clamp the top holds
116 XNOR2, 120 AOI22 and 120 OAI22 spares, and all 122 BUFx2 and spare flops
(Design Specification, section 15.4).

11.4 The metal-only clamp
-------------------------

The clamp on revision B is the level txe_top_revb_eco2. It connects 21 spare
gates of seven groups, in the west edge strip beside bank 0's first SRAM but
for one XNOR2 in bank 0's west pin channel, and reroutes 48 nets. No cell is
added, removed, resized or moved, the clock nets keep their wires, and the
change lies in the wiring and via layers M1 to M7 and V1 to V6, with the base
layers, V7, M8, V8, M9 and V9 as revision B's (runs/131). make handoff REV=b
ECO=eco2 collects its views into ``build/handoff_revb_eco2/``, with the file
names of section 7, from ``build/txe_top_revb_eco2/`` and revision B's tile
views. The views that change and those that stay as revision B's are given in
the following table.

==================  ==================================================  ================================
View                Against revision B                                  Shown by
==================  ==================================================  ================================
LEF abstract        equal byte for byte                                 make eco-view-delta
Netlist             21 spares connected, no cell added or removed       the ECO's change list
GDS                 wiring and vias on M1 to M7 and V1 to V6            changed_layers.py on the DEFs
Liberty, SS and TT  no table moved by more than 1.95 at SS and 1.30 at  make eco-view-delta
                    TT, in ps and fF, in both modes
Liberty, FF         no table moved by more than 0.94, in ps and fF, in   make eco-view-delta
                    both modes; the clock-to-output tables of
                    rtr_tx_data[4] and [8] are written on a load index
                    of four points where revision B's has five, and
                    are compared at the points of both
SDC                 written from revision B's constraints               make handoff
Insertion delay     insertion delay and skew as revision B's            the ECO's clock reports
Port budgets        revision B's, from its locked limits                the sign-off configuration
==================  ==================================================  ================================

The largest Liberty changes at every corner are on the clock-to-output arcs of
rtr_tx_data[24] (runs/131).

11.5 Caveats
------------

The caveats of section 8 hold for revision B, and those of section 10.4 for
the clamp on it. Besides them, the spare flops have no reset and are in no
scan chain, so a test program sees them as unscanned flops whose state reaches
no output. The timing figures of both macros that rest on the SRAM's
typical-only view, in particular those of the paths to and from the SRAMs, are
estimates (section 8).

Sign-off's DRC draws 107 of the top's 532 windows a run. On revision B's top
its run and six further draws reached 268 windows, with no marker, and the
kit's deck checked the other 264 in the project's stand-in (runs/132,
runs/135). Of the 22
windows that the clamp changed, sign-off's draw reached 11 and the stand-in
found the other 11 clean. The windows that only the stand-in checked stand
open in the pending list with what it found (runs/132). After the clamp the
spares left still hold every kind in every group, but the nearest XNOR2 of
a cell at the output queues lies up to 30 um away, since the clamp took six
(runs/132).

=====================================================
12 Wide-memory derivative, release 1.4
=====================================================

Release 1.4 holds the wide-memory derivative, txe_top_wide, for arrays whose
operand memory is built from the kit's 256x256 SRAM. Each bank holds two
fakeram7_256x256 in place of four fakeram_256x128, so the memory is still
32 KB in two banks with one 512-bit row a bank each cycle. The derivative is
built on revision B, so both levels carry spare groups, and its RTL holds the
credit clamp of release 1.2, so its router port behaves as the clamp does
(section 10.1). Its tile is revision B's txe_tile, unchanged. The macro is the
cell txe_top with release 1.0.1's outline, pins, pin layers and offsets,
supply straps and port budgets, and the descriptions of sections 2 to 8 hold
for it. This section gives what differs.

12.1 What the array sees
------------------------

make lef-pins finds the derivative's outline and its 225 pin shapes of 201
pins equal to release 1.0.1's, and the tile's 217 shapes of 205 pins equal
too. make edge-pins finds the 20 ring and scan pin pairs on M6, each at one
offset. The sign-off configuration includes txe_top_wide's locked limits,
whose budgets are release 1.0.1's, so the port budgets of section 6.1 stand
as written. The nine scan chains keep release 1.0.1's lengths and inversions
(2,584 to 2,588 flops on clk, 325 on ring_clk), and the 122 spare flops of
the top stand outside them, as in revision B (section 11.3). make handoff
MEM=wide collects the views into ``build/handoff_wide/``, with the file names
of section 7, and its check passed (runs/134).

12.2 Insertion delay
--------------------

The derivative's clock reports of its final database give the insertion
delay and skew in the following table, measured as in section 11.2, in ps
(runs/133).

===========  ======  ==========  ========  =====  ==============  ==============
clk pin      Corner  Insertion   Earliest  Skew   Top registers,  SRAM clock
                     (max)       pin              mean            pins
===========  ======  ==========  ========  =====  ==============  ==============
BUFx4        SS      332.2       262.8     69.5   317.5           262.8 to 268.2
BUFx4        FF      199.2       156.2     43.0   187.4           156.2 to 161.1
Ideal edge   SS      309.1       239.7     69.5   294.3           239.7 to 245.0
Ideal edge   TT      233.1       181.4     51.7   220.8           181.4 to 185.7
Ideal edge   FF      190.5       147.5     43.1   178.7           147.5 to 152.4
Limit                595                   100
===========  ======  ==========  ========  =====  ==============  ==============

Against revision B's report for an ideal edge (section 11.2), the
derivative's insertion delay is 8.4 ps more at SS, 6.6 ps more at TT and
5.3 ps more at FF, with 5.4, 5.3 and 4.2 ps less skew. An array that takes
the insertion delay from the hand-off must take the derivative's report
with the derivative. make handoff MEM=wide writes it to
``build/handoff_wide/txe_top_insertion_delay.txt``.

12.3 Memory and power
---------------------

W0 of each bank (u_bankN.sram[0]) holds bits [255:0] of the row, the slices
of tiles 0 to 3, and W1 bits [511:256], the slices of tiles 4 to 7. Bank 0
holds rows 0x000 to 0x0FF and bank 1 rows 0x100 to 0x1FF, as in release
1.0.1, so a program sees the same memory. The two macros stand back to back
on the memory column's centre line, with their pins facing the quads, and
the read and write registers of each stand in a pin channel on its outer
side (Sparrow-TXE Design Specification, section 16.3). The wide macro's
Liberty view has the narrow one's tables, so the SRAM paths of section 8
hold, and their figures are estimates as there.

Sign-off puts the derivative's power at 71.36 mW for the workload at TT,
against 82.26 mW for revision B, with 8.0 mW for each wide SRAM at full rate
by the locked limits, where revision B counts 4.0 mW for each narrow one.
The figure of the SRAMs is the locked estimate, so the total is an estimate
too. Sign-off's static drop of VDD at the top is 1.216% of the rail (8.51 mV
in tile 6), and the largest drop over the memory column is 7.21 mV, against
7.13 mV in revision B (runs/134).

12.4 Caveats
------------

The caveats of sections 8 and 11.5 hold. The SRAM model that the hand-off
names is the project's own model of the wide macro, in which a write replaces
the row, where the kit's behavioural model ORs it into the old row
(Sparrow-TXE Design Specification, section 16.2). The DRC of the derivative's
top is given in the Release Notes, section 6.
