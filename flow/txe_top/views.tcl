# ==============================================================================
# views.tcl : top timing view and parasitics of one corner
# ==============================================================================

source flow/txe_top/setup.tcl

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded, the tile's view of the same corner
# among it. With two corners in one session the fast view takes the slow
# clock-to-output, which hides hold at the next level.
set corner $::env(CORNER)
define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $build/9_final.odb

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view. The view is written from a copy of the functional constraints without
# set_driving_cell.
set source [open $func_sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
file mkdir $build/views
set view_sdc $build/views/${design}_view.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_mode_constraints func $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics and view
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share their
# resistance and capacitance, and differ in the cells only.
set spef $build/views/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner $corner $spef

write_timing_model -scene $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib
report_clock_tree $build/reports/9_final_clock_$corner.txt "final, extracted, $corner, no port driver" [list $corner] $tile_lib
