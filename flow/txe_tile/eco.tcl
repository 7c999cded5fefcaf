# ==============================================================================
# eco.tcl : lane tile repair on the routed database
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage 7_route $func_sdc
use_cells $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set summary $build/reports/8_eco_summary.txt
set timing_report $build/reports/8_eco_timing.txt

# ------------------------------------------------------------------------------
# Violations on extracted wires
# ------------------------------------------------------------------------------
extract_for_timing $rules
report_stage_timing $timing_report "routed, extracted"

set checks {max_delay min_delay max_slew max_capacitance max_fanout}
set found {}
foreach check $checks {
    dict set found $check [count_violations $check]
}
set to_fix [tcl::mathop::+ {*}[dict values $found]]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only what fails on the extracted wires is repaired. The fillers make way,
# the changed nets are routed again, and the rows are filled once more.
if {$to_fix > 0} {
    set cells_before [lindex [logic_cells [list $tap_cell {*}$fill_cells]] 0]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_setup
    repair_timing -hold
    detailed_placement
    connect_supplies
    global_route -end_incremental

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose

    set route_command [list detailed_route \
        -bottom_routing_layer M2 \
        -top_routing_layer    M5 \
        -output_drc           $build/reports/8_eco_drc.rpt \
        -verbose              1]
    tee -variable routing $route_command
    set drc_count [lindex [regexp -all -inline -line {Number of violations = (\d+)} $routing] end]
    if {$drc_count eq ""} {
        error "the router reported no violation count"
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage 8_eco

set out [open $summary w]
dict for {check count} $found {
    puts $out [format "%-26s %8d" "$check before" $count]
}
if {$to_fix == 0} {
    puts $out "nothing to repair, the routed database is kept as it is"
} else {
    extract_for_timing $rules
    report_stage_timing $timing_report "after repair, extracted" -append
    foreach check $checks {
        puts $out [format "%-26s %8d" "$check after" [count_violations $check]]
    }
    set cells_after [lindex [logic_cells [list $tap_cell {*}$fill_cells]] 0]
    puts $out [format "%-26s %8d" "cells added" [expr {$cells_after - $cells_before}]]
    puts $out [format "%-26s %8d" "router violations" $drc_count]
}
close $out
