# ==============================================================================
# modes.tcl : lane tile timing of one stage in one mode
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

set ::clock_tree_built 1
load_stage $stage constraints/${design}_$mode.sdc

# Routed stages are extracted, placed ones estimated.
if {[string index $stage 0] >= 7} {
    extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

report_stage_timing $build/reports/${stage}_timing_$mode.txt "$stage, $mode mode"
