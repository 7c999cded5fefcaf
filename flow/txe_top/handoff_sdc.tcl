# ==============================================================================
# handoff_sdc.tcl : self-contained constraints of one mode for hand-off
# ==============================================================================

source flow/txe_top/setup.tcl

# ------------------------------------------------------------------------------
# One mode at SS
# ------------------------------------------------------------------------------
# The project's constraints call helper procedures of the sign-off tools, for
# the port budgets that count from the mean clock arrival. They are read here
# on the final database with the extracted wires, as sign-off reads them, and
# written out with every helper resolved, so the hand-off needs none of them.
set mode $::env(MODE)
define_corners ss
foreach library [corner_libraries ss] {
    read_liberty -corner ss $library
}
read_db $build/9_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_mode_constraints $mode [dict get [dict create func $func_sdc shift $shift_sdc] $mode]

file mkdir $build/views
write_sdc -no_timestamp $build/views/${design}_$mode.sdc
