# ==============================================================================
# txe_top_wide.toml : sign-off of the wide-memory derivative's top
# ==============================================================================

include = "signoff/txe_top_wide.limits.toml"
design  = "designs/txe_top_wide.json"
patience = 4

[files]
synth = "build/txe_top_wide/1_synth.v"
def   = "build/txe_top_wide/9_final.def"
gds   = "build/txe_top_wide/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txe_top_wide_func.sdc"]
vars = { TXE_CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/txe_top_wide_shift.sdc"]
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
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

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
# Planted faults
# ------------------------------------------------------------------------------
# An address line of one wide SRAM driven from another line or tied low makes
# two rows of that SRAM alias, which only a test that writes every row before
# it reads any back can see. Each fault must fail the run that holds the
# memory test.
[[fault]]
patch = "tests/cases/wide_bank_sram1_address7_from_address6.patch"
fails = "bench:run/test=ops,ring_data,memory"

[[fault]]
patch = "tests/cases/wide_bank_sram0_address3_tied_0.patch"
fails = "bench:run/test=ops,ring_data,memory"
