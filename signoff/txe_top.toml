# ==============================================================================
# txe_top.toml : sign-off configuration of the element top level
# ==============================================================================

include = "signoff/txe_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/txe_top/1_synth.v"
def   = "build/txe_top/9_final.def"
gds   = "build/txe_top/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txe_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in the modes that the limits leave open
# ------------------------------------------------------------------------------
# Scan ports in func run from registers at the core clock, so they take half
# of its period. The router and instruction ports keep their functional
# budgets in shift.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]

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
lef  = "build/txe_tile/views/txe_tile.lef"
gds  = "build/txe_tile/9_final.gds"
lib  = { slow = "build/txe_tile/views/txe_tile_ss.lib", typical = "build/txe_tile/views/txe_tile_tt.lib", fast = "build/txe_tile/views/txe_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the nine chains stitched by the layout flow"
