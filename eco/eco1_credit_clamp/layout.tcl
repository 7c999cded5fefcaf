# ==============================================================================
# layout.tcl : credit clamp gates on the routed top
# ==============================================================================

source flow/txe_top/setup.tcl
source $::env(ECO_CUTS)

set ::clock_tree_built 1
load_top_modes base
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set db    [ord::get_db]

set summary $build/reports/8_eco_summary.txt
set changes $build/reports/8_eco_changes.txt

# ------------------------------------------------------------------------------
# Timing of the base
# ------------------------------------------------------------------------------
extract_for_timing $rules
read_modes
report_top_timing $build/reports/8_eco_timing.txt "base, extracted"
set base_setup [worst_slack -max -scene ss]
set base_hold  [worst_slack -min -scene ff]

# ------------------------------------------------------------------------------
# Named nets
# ------------------------------------------------------------------------------
# Every register is a scan flop with QN alone, so each named net holds the
# inverse of its register.
proc register_net {key} {
    set inst [$::block findInst [dict get $::eco_registers $key]]
    if {$inst eq "NULL"} {
        error "eco: register $key ([dict get $::eco_registers $key]) not found"
    }
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "eco: register $key has no QN net"
    }
    return [$pin getNet]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# The routed rows are full of fillers and decaps. A new cell takes the run of
# low-threshold fillers nearest its target whose width equals its own, so
# that no filler is added and no other cell moves.
set fill_masters {}
foreach name $fill_cells {
    if {[string match *_L $name]} {
        lappend fill_masters $name
    }
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
}
dict for {y fillers} $rows {
    dict set rows $y [lsort -integer -index 0 $fillers]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc take_sites {width target_x target_y} {
    set best ""
    set best_distance 1e18
    set reach [expr {40 * $::row_height}]
    dict for {y fillers} $::rows {
        if {abs($y - $target_y) > $reach} continue
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fillers $first 0]
            if {abs($start - $target_x) > $reach + $width} continue
            set end $start
            set last $first
            while {$last < $count && [lindex $fillers $last 0] == $end && $end - $start < $width} {
                set end [expr {$end + [lindex $fillers $last 1]}]
                incr last
            }
            if {$end - $start != $width} continue
            set distance [expr {abs($start + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$distance < $best_distance} {
                set best [list $y $first $last $start]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no run of fillers $width wide near ($target_x, $target_y)"
    }
    lassign $best y first last start
    set fillers [dict get $::rows $y]
    set removed [lmap entry [lrange $fillers $first [expr {$last - 1}]] {lindex $entry 2}]
    dict set ::rows $y [lreplace $fillers $first [expr {$last - 1}]]
    return [list $start $y $removed]
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------
set added   {}
set removed {}
set touched {}

proc add_cell {name master_name connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
        if {$net ni $::touched} {
            lappend ::touched $net
        }
    }
    lappend ::added $name
    return $inst
}

# A new gate goes to the fillers nearest the mean place of the placed cells
# on its new nets, once every connection is made, or of those on all its
# nets where none of the first is placed yet. The base's nets can run far,
# so the new nets come first.
proc place_cell {name} {
    set inst [$::block findInst $name]
    set neighbours {}
    foreach new_only {1 0} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {$new_only && ![string match eco1_* [$net getName]]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [$other_inst isPlaced] && $other_inst ni $neighbours} {
                    lappend neighbours $other_inst
                }
            }
        }
        if {[llength $neighbours]} break
    }
    if {![llength $neighbours]} {
        error "eco: $name has no placed neighbour"
    }
    set x 0
    set y 0
    foreach other $neighbours {
        lassign [$other getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
    }
    set master [$inst getMaster]
    lassign [take_sites [$master getWidth] [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]] \
        site_x site_y fillers
    set orient [[$::block findInst [lindex $fillers 0]] getOrient]
    foreach filler $fillers {
        odb::dbInst_destroy [$::block findInst $filler]
        lappend ::removed $filler
    }
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched $net
    return $net
}

proc output_of {inst} {
    return [[$inst findITerm Y] getNet]
}

global_route -start_incremental

# The shared map_load term
set map_load_low [register_net map_load]
set map_load_net [new_net eco1_map_load]
add_cell eco1_map_load_inv INVx1_ASAP7_75t_L [dict create A $map_load_low Y $map_load_net]

foreach queue {0 1} {
    set prefix eco1_q$queue

    # Counter equal to the start value: the start is 3 bits, the counter 4
    set equal {}
    foreach bit {0 1 2} {
        set net [new_net ${prefix}_bit${bit}_equal]
        add_cell ${prefix}_bit${bit}_xnor XNOR2x1_ASAP7_75t_L \
            [dict create A [register_net credit_${queue}_$bit] B [register_net start_${queue}_$bit] Y $net]
        lappend equal $net
    }
    set at_start [new_net ${prefix}_at_start]
    add_cell ${prefix}_at_start_and AND4x1_ASAP7_75t_L \
        [dict create A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [register_net credit_${queue}_3] Y $at_start]

    # Start value 0
    set start_zero [new_net ${prefix}_start_zero]
    add_cell ${prefix}_start_zero_and AND3x1_ASAP7_75t_L \
        [dict create A [register_net start_${queue}_0] B [register_net start_${queue}_1] C [register_net start_${queue}_2] Y $start_zero]

    # The loads of the returned credit, split between counter and ready. The
    # carrier holds the returned credit inverted (polarity 1) or as it is.
    foreach side {counter ready} {
        set loads $eco_loads($queue,$side)
        set polarities [lsort -unique [lmap load $loads {lindex $load 3}]]
        set carriers   [lsort -unique [lmap load $loads {lindex $load 2}]]
        if {[llength $polarities] != 1 || [llength $carriers] != 1} {
            error "eco: queue $queue $side loads hang on [llength $carriers] carriers"
        }
        set carrier [$block findNet [lindex $carriers 0]]
        if {$carrier eq "NULL"} {
            error "eco: carrier net [lindex $carriers 0] not found"
        }
        lappend touched $carrier
        if {$polarities == 1} {
            set returned_low $carrier
            set gate OR3x1_ASAP7_75t_L
        } else {
            set returned_low [new_net ${prefix}_${side}_returned_low]
            add_cell ${prefix}_${side}_returned_inv INVx1_ASAP7_75t_L [dict create A $carrier Y $returned_low]
            set gate NOR3x1_ASAP7_75t_L
        }
        set term [dict get [dict create counter $at_start ready $start_zero] $side]
        set output [new_net ${prefix}_${side}_credit]
        set pins {}
        foreach load $loads {
            lassign $load load_name load_pin
            lappend pins [[$block findInst $load_name] findITerm $load_pin]
        }
        add_cell ${prefix}_${side}_credit_gate $gate [dict create A $returned_low B $map_load_net C $term Y $output]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
    }
}

# The shared inverter goes last, beside the four gates that it drives
foreach name [concat [lrange $added 1 end] [lindex $added 0]] {
    place_cell $name
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
# The touched nets lose their wires and are routed again. Every other net
# keeps its routing.
connect_supplies
check_placement -verbose
set rerouted {}
foreach net $touched {
    if {[$net getName] in $rerouted} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental

set route_command [list detailed_route_within $route_time_limit \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -output_drc           $build/reports/8_eco_drc.rpt \
    -verbose              1]
tee -variable routing $route_command
set drc_count [lindex [regexp -all -inline -line {Number of violations = (\d+)} $routing] end]
if {$drc_count eq ""} {
    error "the router reported no violation count"
}

# ------------------------------------------------------------------------------
# Timing after the change
# ------------------------------------------------------------------------------
extract_for_timing $rules
read_modes
report_top_timing $build/reports/8_eco_timing.txt "after the clamp, extracted" -append
set checks {max_delay min_delay max_slew max_capacitance max_fanout}
set violations 0
foreach check $checks {
    incr violations [count_violations $check]
}

save_stage 8_eco

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set out [open $changes w]
puts $out "# cells added"
puts $out [join $added \n]
puts $out "# cells removed"
puts $out [join $removed \n]
puts $out "# nets rerouted"
puts $out [join $rerouted \n]
close $out

set out [open $summary w]
puts $out [format "%-26s %8d" "cells added" [llength $added]]
puts $out [format "%-26s %8d" "fillers removed" [llength $removed]]
puts $out [format "%-26s %8d" "nets rerouted" [llength $rerouted]]
puts $out [format "%-26s %8d" "router violations" $drc_count]
puts $out [format "%-26s %8d" "timing violations" $violations]
puts $out [format "%-26s %8.1f ps" "setup wns ss before" $base_setup]
puts $out [format "%-26s %8.1f ps" "hold wns ff before" $base_hold]
puts $out [format "%-26s %8.1f ps" "setup wns ss after" [worst_slack -max -scene ss]]
puts $out [format "%-26s %8.1f ps" "hold wns ff after" [worst_slack -min -scene ff]]
close $out

if {$drc_count > 0} {
    error "eco: the router left $drc_count violations"
}
if {$violations > 0} {
    error "eco: $violations timing or electrical violations after the change"
}
