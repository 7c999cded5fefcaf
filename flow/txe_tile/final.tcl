# ==============================================================================
# final.tcl : lane tile final database, netlist and abstract
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage 8_eco $func_sdc
set physical [list $tap_cell {*}$fill_cells]

# ------------------------------------------------------------------------------
# Database and netlist
# ------------------------------------------------------------------------------
save_stage 9_final
write_verilog -remove_cells $physical $build/9_final.v

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
write_sdc $build/views/${design}_func.sdc

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
# The port drivers of the constraints are in these figures. The insertion
# delay that the top balances to is the one of the timing views, which are
# written without them.
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $build/reports/9_final_timing.txt "final, extracted"
report_clock_summary $build/reports/9_final_clock.txt "final, extracted, port drivers of the constraints"

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
lassign [logic_cells $physical] cells cell_area
set placed_area [lindex [logic_cells $fill_cells] 1]

set out [open $build/reports/9_final_summary.txt w]
puts $out [format "%-26s %8.1f ps" "setup wns ss" [worst_slack -max -scene ss]]
puts $out [format "%-26s %8.1f ps" "setup tns ss" [total_negative_slack -max -scene ss]]
puts $out [format "%-26s %8.1f ps" "hold wns ff" [worst_slack -min -scene ff]]
puts $out [format "%-26s %8.1f ps" "hold wns ss" [worst_slack -min -scene ss]]
puts $out [format "%-26s %8.3f x %.3f um" "die" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts $out [format "%-26s %8d" "cells" $cells]
puts $out [format "%-26s %8.1f um2" "cell area" $cell_area]
puts $out [format "%-26s %8.1f %%" "utilization" [expr {100.0 * $placed_area / $core_area}]]
close $out
