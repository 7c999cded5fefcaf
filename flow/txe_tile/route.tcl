# ==============================================================================
# route.tcl : lane tile global and detailed routing
# ==============================================================================

source flow/txe_tile/setup.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage 6_cts $func_sdc
use_cells $dont_use
set_wire_rc -clock -layer M5

set summary $build/reports/7_route_summary.txt
set timing_report $build/reports/7_route_timing.txt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Unadjusted, the tile fills 12.5% of M2, 22.5% of M3, 21.3% of M4 and 16.9%
# of M5, and its fullest gcells reach 91% of what detailed routing can use.
# The adjustments only keep room for pin access where it is needed: most on
# M2, which has the fewest tracks beside its rails and takes every pin's first
# hop, less on M3, and a little on M4 and M5.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.10

global_route \
    -congestion_report_file $build/reports/7_route_congestion.rpt \
    -verbose

# ------------------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------------------
# Detailed routing starts only once the global routes meet setup and hold with
# the wires that they will have.
estimate_parasitics -global_routing
report_stage_timing $timing_report "global route"

# The hold margin was given at the clock tree, so only real misses are
# repaired here. Each ps of it pads about a hundred chain hops.
global_route -start_incremental
repair_design
repair_setup -setup_margin 5
repair_timing -hold
detailed_placement
connect_supplies
global_route -end_incremental

estimate_parasitics -global_routing
report_stage_timing $timing_report "global route, repaired" -append
foreach scene {ss ff} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
        error "timing at global route misses at $scene, see [file tail $timing_report]"
    }
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF states no antenna rule, so the check is expected
# to find nothing, and any finding stops the stage.
set antennas [check_antennas -report_file $build/reports/7_route_antenna.txt]
if {$antennas > 0} {
    error "$antennas antenna violations on the global routes"
}

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------
# Every gap in every row is filled before detailed routing, so the router sees
# the fillers' and decaps' metal. The taps stay where the floorplan put them.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set route_command [list detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer    M5 \
    -output_drc           $build/reports/7_route_drc.rpt \
    -verbose              1]
tee -variable routing $route_command
set drc_count [lindex [regexp -all -inline -line {Number of violations = (\d+)} $routing] end]
if {$drc_count eq ""} {
    error "the router reported no violation count"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage 7_route

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage_timing $timing_report "detailed route, extracted" -append

set out [open $summary w]
puts $out [format "%-26s %8.1f ps" "setup wns ss" [worst_slack -max -scene ss]]
puts $out [format "%-26s %8.1f ps" "hold wns ff" [worst_slack -min -scene ff]]
puts $out [format "%-26s %8d" "antenna violations" $antennas]
puts $out [format "%-26s %8d" "router violations" $drc_count]
close $out
