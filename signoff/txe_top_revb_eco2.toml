# ==============================================================================
# txe_top_revb_eco2.toml : sign-off of the metal-only clamp on revision B
# ==============================================================================

include = "signoff/txe_top_revb.limits.toml"
design  = "designs/txe_top_revb_eco2.json"
patience = 4

# The layout judged is the ECO's. With -D layout=txe_top_revb the base's
# netlist is compared with the patched RTL, which must fail at the points
# listed in the first ECO's folder.
[vars]
layout = "txe_top_revb_eco2"

[files]
synth = "build/txe_top_revb_eco2/1_synth.v"
def   = "build/$layout/9_final.def"
gds   = "build/$layout/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txe_top_func.sdc"]
vars = { TXE_CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/txe_top_shift.sdc"]
vars = { TXE_CLK_PERIOD_PS = "1066.7" }

# ------------------------------------------------------------------------------
# Port budgets in the modes that the limits leave open
# ------------------------------------------------------------------------------
# Scan ports carry no function in func. Inputs take half of the core period.
# Outputs, which lock-up latches launch at the falling edge, keep 200 ps of
# outside delay, which leaves them the rest of the cycle. The router and
# instruction ports keep their functional budgets in shift.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = ["rtr_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.693]
output_ns = [0.0, 0.693]

[[timing.port]]
name      = ["ins_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "txe_tile"
lef  = "build/txe_tile_revb/views/txe_tile.lef"
gds  = "build/txe_tile_revb/9_final.gds"
lib  = { slow = "build/txe_tile_revb/views/txe_tile_ss.lib", typical = "build/txe_tile_revb/views/txe_tile_tt.lib", fast = "build/txe_tile_revb/views/txe_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the nine chains stitched by the layout flow"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ins_data[18]", "ins_data[17]", "ins_data[16]", "ins_data[15]", "ins_data[14]", "ins_data[13]", "ins_data[12]", "ins_data[11]", "ins_data[10]", "ins_data[9]", "ins_data[8]", "ins_data[7]", "ins_data[6]", "ins_data[5]", "ins_data[4]", "ins_data[3]", "ins_data[2]", "ins_data[1]", "ins_data[0]", "ins_data[47]"]
reason = "bits 18 to 0 are reserved as zero in every instruction format, and bit 47, the stride's sign, has no effect because rows wrap modulo 512"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.first_stage"]
modes  = ["func"]
reason = "core reset pin, asynchronous to clk; its assertion and release both pass through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.first_stage"]
modes  = ["func"]
reason = "ring reset pin, asynchronous to ring_clk; its assertion and release both pass through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_reset_launch", "u_ring.u_ring_reset_sync.second_stage"]
reason = "each domain's synchronized reset is passed as a level through a two-stage synchronizer into the other domain, where it clears that side's half of the handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.map_request", "u_ring.map_acknowledge", "u_ring.count_request", "u_ring.count_acknowledge"]
reason = "four-phase request and acknowledge levels of the mapping copy and the counter copy"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.map_hold"]
to     = ["u_ring.map_channel", "u_ring.map_enable", "u_ring.tx_channel", "u_ring.tx_credit_start"]
reason = "the ring holds the mapping copy from before its acknowledge until the request falls, and the core loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.count_hold"]
to     = ["u_ring.frame", "u_ring.snapshot"]
reason = "the core holds its counter copy from before its acknowledge until the request falls, and the ring loads it only on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Latches
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["u_ring.u_out_lockup.*", "scan_out*_lockup"]
reason = "lock-up latches, open while their clock is low, on ring_out and at the end of each scan chain, so that abutted elements sample them half a cycle after they change"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# The clamp is made on revision B's final database in wiring alone. Every
# cell, fill included, keeps its master, name and place, the clock tree keeps
# its cells and sinks, and the supply layers above the signal routing (M8
# and M9 with the vias V7 to V9) stay as they are. The ECO script holds the
# clock nets' wires during its route and fails if any of them changed.
[frozen]
start  = "build/txe_top_revb/9_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9"]

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------
# Derived in the specification from the mapping of the clamp onto 21 spares:
# a map_load inverter shared by both queues, and for each queue an accept
# NOR2, three XNOR2 bit compares, three NAND2s, one inverter, and an OAI22
# or AOI22 each for the counter's and the ready side. The nets whose pins
# change are the 21 spare outputs, the 15 register outputs that gain a load,
# the 2 returned-credit nets that lose theirs and the 10 tie nets of the 7
# groups used that lose a pin, 48 in all. The trial ECO route on revision B
# rerouted exactly these 48 and moved no neighbour.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 48
