# ==============================================================================
# views.tcl : lane tile timing view of one mode and corner
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------
# Only this corner's Liberty is loaded. With two corners in one session the
# fast view takes the slow clock-to-output, which hides hold at the top.
set corner $::env(CORNER)
define_corners $corner
foreach library [flow_libraries [string toupper $corner]] {
    read_liberty -corner $corner $library
}
read_db $build/9_final.odb

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# view (about 25 ps), and the top adds its own driver on top of that. The
# view is written from a copy of the mode's constraints without
# set_driving_cell.
set mode  [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
set source [open constraints/${design}_$mode.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set view_sdc $build/9_final_view_$scene.sdc
set copy [open $view_sdc w]
puts $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_constraints $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics and view
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so the three corners share their
# resistance and capacitance, and differ in the cells only. The shift view
# reads the SPEF that the functional view of its corner wrote from the same
# database, so both views and the comparison with flat timing share it.
set spef $build/views/${design}_$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef -corner $corner $spef

write_timing_model -scene $corner -library_name ${design}_$scene $build/views/${design}_$scene.lib
report_clock_summary $build/reports/9_final_clock_$scene.txt \
    "final, extracted, [string map {_ " "} $scene], no port driver" "" [list $corner]
