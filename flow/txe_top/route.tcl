# ==============================================================================
# route.tcl : top global route, fill and detailed route
# ==============================================================================

source flow/txe_top/setup.tcl

set ::clock_tree_built 1
load_top_modes 6_cts
puts "port buffers kept: [keep_port_buffers]"
use_cells $dont_use
set_wire_rc -clock -layer M5

set summary       $build/reports/7_route_summary.txt
set timing_report $build/reports/7_route_timing.txt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The layer adjustments are set with the congestion map in setup.tcl.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 $route_adjustment(M2)
set_global_routing_layer_adjustment M3 $route_adjustment(M3)
set_global_routing_layer_adjustment M4 $route_adjustment(M4)
set_global_routing_layer_adjustment M5 $route_adjustment(M5)
set_global_routing_layer_adjustment M6 $route_adjustment(M6)
set_global_routing_layer_adjustment M7 $route_adjustment(M7)

set overflow [global_route_overflow \
    -congestion_report_file $build/reports/7_route_congestion.rpt \
    -verbose]
if {$overflow eq ""} {
    error "global routing reported no overflow"
}

# ------------------------------------------------------------------------------
# Timing at global route
# ------------------------------------------------------------------------------
# Detailed routing starts only once the global routes hold timing with the
# wires that they will have. The constraints are read again on those wires,
# which moves the port budgets' reference register onto them.
estimate_parasitics -global_routing
read_modes
report_top_timing $timing_report "global route"
report_clock_tree $build/reports/7_route_clock.txt "global route" {ss ff} $tile_lib

# The tree was built on estimated wires and is evened out on the routes'.
balance_clock_tree $clock_max_skew
estimate_parasitics -global_routing
report_top_timing $timing_report "global route, clock tree balanced" -append
report_clock_tree $build/reports/7_route_clock.txt "global route, balanced" {ss ff} $tile_lib -append

# Electrical repair runs only where a limit fails, and only on the drivers
# of the nets that fail it, each taking the next drive of its cell. Run on
# every net, repair_design buffers the nets into and over the tiles for
# sharper edges, which no limit asks for, and the buffers overflow the
# channels between the tile rows: one flop 2 ps over its slew limit took
# 6,594 buffers at the derivative's top and stopped the global route.
# The repaired design is routed again from scratch: an incremental update
# of the routes gives up on a die this full and routes every net anew
# without the congestion passes.
set electrical 0
foreach check {max_slew max_capacitance max_fanout} {
    incr electrical [count_violations $check]
}
if {$electrical > 0} {
    tee -variable violators -quiet {report_check_types -max_slew -max_capacitance -violators}
    set upsized {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $violators] {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "electrical repair: no single driver on the net of $pin"
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[lsearch -exact $upsized [get_full_name $inst]] >= 0} continue
        if {![regexp {^(.*x)(\d+)(p\d+)?(_ASAP7_75t_\w+)$} $master -> stem drive fraction flavour]} {
            error "electrical repair: no drive strength in $master"
        }
        set larger {}
        foreach cell [get_lib_cells */${stem}*${flavour}] {
            if {[regexp "^[string map {. \\.} $stem](\\d+)${flavour}\$" [get_name $cell] -> size] && $size > $drive} {
                lappend larger [list $size [get_name $cell]]
            }
        }
        if {![llength $larger]} {
            error "electrical repair: no larger drive than $master for [get_full_name $inst]"
        }
        set target [lindex [lsort -integer -index 0 $larger] 0 1]
        replace_cell $inst $target
        lappend upsized [get_full_name $inst]
        puts "electrical repair: [get_full_name $inst] $master -> $target for $pin"
    }
    if {![llength $upsized]} {
        error "electrical repair: $electrical violations, none of slew or capacitance to mend"
    }
    estimate_parasitics -global_routing
    foreach check {max_slew max_capacitance max_fanout} {
        if {[count_violations $check]} {
            error "electrical repair: $check still fails after upsizing [llength $upsized] drivers"
        }
    }
}
repair_setup -setup_margin 5 -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
detailed_placement
connect_supplies
set overflow [global_route_overflow \
    -congestion_report_file $build/reports/7_route_congestion.rpt \
    -verbose]

estimate_parasitics -global_routing
report_top_timing $timing_report "global route, repaired" -append

# A run that has not converged stops here: hold misses beyond a few ps, which
# the routes of the new cells can move and the ECO stage mends, or a setup
# miss beyond the known receive path of the router port.
foreach scene {ss ff shift_ss shift_ff} {
    if {[worst_slack -min -scene $scene] < $route_hold_floor} {
        error "hold misses by over [expr {-$route_hold_floor}] ps at global route in $scene, see [file tail $timing_report]"
    }
}
if {[worst_slack -max -scene ss] < $route_setup_floor} {
    error "setup misses by over [expr {-$route_setup_floor}] ps at global route, see [file tail $timing_report]"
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
# the fillers' and decaps' metal.
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The time limit stops a route that does not converge, with its violations
# left for the record.
set route_command [list detailed_route_within $route_time_limit \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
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
read_modes
report_top_timing $timing_report "detailed route, extracted" -append
report_clock_tree $build/reports/7_route_clock.txt "detailed route, extracted" {ss ff} $tile_lib -append

set out [open $summary w]
foreach scene {ss shift_ss} {
    puts $out [format "%-26s %8.1f ps" "setup wns $scene" [worst_slack -max -scene $scene]]
    puts $out [format "%-26s %8.1f ps" "setup tns $scene" [total_negative_slack -max -scene $scene]]
}
foreach scene {ff shift_ff} {
    puts $out [format "%-26s %8.1f ps" "hold wns $scene" [worst_slack -min -scene $scene]]
}
puts $out [format "%-26s %8s" "global route overflow" $overflow]
puts $out [format "%-26s %8d" "antenna violations" $antennas]
puts $out [format "%-26s %8d" "router violations" $drc_count]
close $out
