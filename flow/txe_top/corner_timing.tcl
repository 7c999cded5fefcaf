# ==============================================================================
# corner_timing.tcl : top final timing of one mode at one corner
# ==============================================================================

source flow/txe_top/setup.tcl

# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------
# Sign-off times each mode at each corner in a session of its own, and picks
# the port budgets' reference register at that corner alone. This session
# does the same on the final database, with the constraints read on the
# extracted wires.
lassign [split $::env(SCENE) _] mode corner
define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $build/9_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

set ::clock_tree_built 1
read_mode_constraints $mode [dict get [dict create func $func_sdc shift $shift_sdc] $mode]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report $build/reports/9_final_timing_$::env(SCENE).txt
set out [open $report w]
puts $out [format "%-30s %8.1f ps" "setup wns $mode $corner" [worst_slack -max]]
puts $out [format "%-30s %8.1f ps" "setup tns $mode $corner" [total_negative_slack -max]]
puts $out [format "%-30s %8.1f ps" "hold wns $mode $corner" [worst_slack -min]]
puts $out [format "%-30s %8.1f ps" "hold tns $mode $corner" [total_negative_slack -min]]
puts $out [format "%-30s %8.1f ps" "mean clock arrival $corner" [mean_clock_arrival clk $corner]]
close $out
foreach command {
    {report_checks -path_delay max -group_path_count 10 -format end}
    {report_checks -path_delay min -group_path_count 10 -format end}
    {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
} {
    tee -file $report -append -quiet $command
}
