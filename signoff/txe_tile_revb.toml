# ==============================================================================
# txe_tile_revb.toml : sign-off configuration of the lane tile, revision B
# ==============================================================================

include = "signoff/txe_tile_revb.limits.toml"
design  = "designs/txe_tile.json"

[files]
synth = "build/txe_tile_revb/1_synth.v"
def   = "build/txe_tile_revb/9_final.def"
gds   = "build/txe_tile_revb/9_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/txe_tile_func.sdc"]
vars = { TXE_CLK_PERIOD_PS = "1066.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/txe_tile_shift.sdc"]
vars = { TXE_CLK_PERIOD_PS = "1066.7" }

# ------------------------------------------------------------------------------
# Port budgets of the tile, set by the implementation
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["op_*", "rst_n", "scan_en", "scan_in"]
input_ns  = [0.0, 0.533]

[[timing.port]]
name      = ["dr_*", "scan_out"]
output_ns = [0.0, 0.533]

[[timing.port]]
name    = ["clk", "rst_n", "op_*", "dr_*", "scan_*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and the chain stitched by the layout flow"

# ------------------------------------------------------------------------------
# Unit bench
# ------------------------------------------------------------------------------
# Reference vectors from exact rational arithmetic reach the lane's special
# cases that the top-level workload seldom makes.
[[extra_bench]]
top      = "txe_tile_tb"
files    = ["tb/unit/txe_tile_tb.sv"]
plusargs = ["+case=directed", "+case=random1", "+case=random2", "+case=rotation", "+case=reset"]
