# ==============================================================================
# trial_route.tcl : trial route of the placed top, no stage saved
# ==============================================================================

source flow/txe_top/setup.tcl
load_top_stage 5_place $func_sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
# The placed top is routed as the routing stage would route it, without the
# clock tree, so that pin access and congestion show before the full flow.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set congestion $build/reports/5_trial_congestion.rpt
set overflow [global_route_overflow -congestion_report_file $congestion -verbose]
if {$overflow eq ""} {
    error "global routing reported no overflow"
}

set markers $build/reports/5_trial_drc.rpt
tee -variable routing [list detailed_route_within $route_time_limit \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $markers \
    -verbose              1]
set drc_count [lindex [regexp -all -inline -line {Number of violations = (\d+)} $routing] end]
if {$drc_count eq ""} {
    error "the router reported no violation count"
}

# ------------------------------------------------------------------------------
# Markers by area
# ------------------------------------------------------------------------------
# Each overflowing gcell and each router marker is counted in the register
# region that holds its centre, in the pin channels beside the SRAMs (within
# a channel's width of a pin edge), or elsewhere. Both floorplans have pin
# channels of 10.044 um.
set channel_width 10.044
set areas {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend areas [list [$region getName] \
            [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_macro} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($units)}]
    set x2 [expr {[$box xMax] / double($units)}]
    set edge [expr {[$inst getOrient] in {MY R180} ? $x2 : $x1}]
    set side [expr {$edge == $x1 ? -1 : 1}]
    lappend areas [list "pin channel of [string map {\\ ""} [$inst getName]]" \
        [expr {min($edge, $edge + $side * $channel_width)}] [expr {[$box yMin] / double($units)}] \
        [expr {max($edge, $edge + $side * $channel_width)}] [expr {[$box yMax] / double($units)}]]
}

proc count_markers {file areas} {
    set counts [dict create elsewhere 0]
    foreach entry $areas {
        dict set counts [lindex $entry 0] 0
    }
    set source [open $file]
    set text [read $source]
    close $source
    foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set where elsewhere
        foreach entry $areas {
            lassign $entry name ax1 ay1 ax2 ay2
            if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
                set where $name
                break
            }
        }
        dict incr counts $where
    }
    return $counts
}

set out [open $build/reports/5_trial_route.txt w]
puts $out [format "%-44s %8s" "global route overflow (tracks)" $overflow]
puts $out [format "%-44s %8s" "router violations" $drc_count]
foreach {title file} [list "overflowing gcells" $congestion "router markers" $markers] {
    dict for {name count} [count_markers $file $areas] {
        puts $out [format "%-44s %8d" "$title, $name" $count]
    }
}
close $out
