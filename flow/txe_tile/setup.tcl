# ==============================================================================
# setup.tcl : lane tile settings shared by every stage
# ==============================================================================

source flow/lib/stage.tcl
source $::env(PNR_HOOKS)

set design   txe_tile
set build    $::env(BUILD_DIR)
set func_sdc constraints/txe_tile_func.sdc

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# As in synthesis: no fractional drives, no flop without a scan twin, and the
# instantiated clock gates stay as they are.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
}
# Where the grade allows SLVT, the filler also needs SLVT fillers for the gaps
# beside SLVT cells.
if {"SLVT" in [flow_thresholds]} {
    lappend fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
        DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The tile owns M1 to M5. M1 carries the cells' pins and rails, so signals
# route on M2 to M5 and the clock on the two upper layers.
set signal_layers M2-M5
set clock_layers  M4-M5
