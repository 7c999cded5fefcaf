# ==============================================================================
# setup.tcl : top level settings shared by every stage
# ==============================================================================

source flow/lib/stage.tcl

set design   txe_top
set build    $::env(BUILD_DIR)
set func_sdc constraints/txe_top_func.sdc
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# As in synthesis: no fractional drives, no flop without a scan twin, and the
# instantiated clock gates stay as they are.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}
set tap_cell TAPCELL_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAM has a typical view only, which serves both corners.
set sram_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
set tile_lef $::env(TILE_LEF)
set tile_lib [dict create ss $::env(TILE_LIB_SS) ff $::env(TILE_LIB_FF)]

proc read_macro_views {} {
    foreach corner {ss ff} {
        read_liberty -corner $corner $::sram_lib
        if {[file exists [dict get $::tile_lib $corner]]} {
            read_liberty -corner $corner [dict get $::tile_lib $corner]
        }
    }
}

proc load_top_stage {stage sdc} {
    read_corners
    read_macro_views
    read_db $::build/$stage.odb
    read_constraints $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The top owns M1 to M7 for signals and M8 and M9 for supplies only. M1 carries
# the cells' pins and rails, so signals route on M2 to M7. The clock stays on
# M4 to M7.
set signal_layers M2-M7
set clock_layers  M4-M7
