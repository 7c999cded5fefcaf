# ==============================================================================
# eco.tcl : top repair on the routed database
# ==============================================================================

source flow/txe_top/setup.tcl

set ::clock_tree_built 1
load_top_modes 7_route
puts "port buffers kept: [keep_port_buffers]"
use_cells $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set summary       $build/reports/8_eco_summary.txt
set timing_report $build/reports/8_eco_timing.txt
set skew_report   $build/reports/8_eco_receive_clock.txt

# ------------------------------------------------------------------------------
# Violations on extracted wires
# ------------------------------------------------------------------------------
# The constraints pick the reference register of the port budgets when they
# are read. Read before extraction they pick it on wires that are not there,
# which put the reference 7 ps late, so they are read again.
extract_for_timing $rules
read_modes
report_top_timing $timing_report "routed, extracted"

set checks {max_delay min_delay max_slew max_capacitance max_fanout}
set found {}
foreach check $checks {
    dict set found $check [count_violations $check]
}
set to_fix [tcl::mathop::+ {*}[dict values $found]]

# ------------------------------------------------------------------------------
# Receive leaf nets
# ------------------------------------------------------------------------------
set receive_ports [get_ports {rtr_rx_valid rtr_rx_data[*]}]
set leaves {}
foreach path [find_timing_paths -from $receive_ports -path_delay max -scenes ss \
                  -group_path_count 1000 -endpoint_path_count 1 -slack_max $receive_slack] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set net [$clock_pin getNet]
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
    }
}
puts "receive leaf nets to delay: [llength $leaves]"
set delayed {}

# ------------------------------------------------------------------------------
# Scan enable port buffer
# ------------------------------------------------------------------------------
# scan_en switches in the shift mode, and sign-off wants a buffer between each
# port that switches and any logic. Placement buffers the other inputs, but
# not scan_en, which the layout stages hold at 1 (setup.tcl), so where the
# scan enable's tree left a flop or a tile pin on the port's net, one buffer
# beside the pin takes over those loads. The tree's own buffers stay on the
# port.
set enable_port [$block findBTerm scan_en]
set enable_loads [lmap iterm [[$enable_port getNet] getITerms] {
    expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
}]
set enable_logic [lmap iterm $enable_loads {
    expr {[[[$iterm getInst] getMaster] getType] eq "CORE" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
          ? [continue] : $iterm}
}]
puts "scan_en port net: [llength $enable_loads] loads, [llength $enable_logic] not buffers\
      ([lmap iterm [lrange $enable_logic 0 3] {[$iterm getInst] getName}])"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Only what fails on the extracted wires is repaired, after the receive
# leaves are delayed. The fillers make way, the changed nets are routed
# again, and the rows are filled once more. The rest of the clock tree and
# the SRAM clock branches stay as they are.
if {$to_fix > 0 || [llength $leaves] > 0 || [llength $enable_logic] > 0} {
    set cells_before [lindex [logic_cells [list $tap_cell {*}$fill_cells]] 0]
    remove_fillers
    global_route -start_incremental

    if {[llength $enable_logic] > 0} {
        set pins [lmap iterm $enable_logic {
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set box [$enable_port getBBox]
        set location [list [expr {double([$box xMax]) / $units + 2.0}] \
                           [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]]
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location $location -buffer_name scan_en_port_buffer -net_name scan_en_port_net]
        set_dont_touch $buffer
        puts "scan_en port buffer at $location drives [llength $pins] loads"
    }

    # Each leaf's registers are moved onto a new net behind a buffer at
    # their centre. Every candidate buffer is timed in turn and the one that
    # brings the latest register nearest the aim is kept.
    set means {}
    foreach scene {ss ff} {
        dict set means $scene [mean_clock_arrival clk $scene]
    }
    set index 0
    foreach net $leaves {
        set loads [lmap iterm [$net getITerms] {
            expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
        }]
        set pins [lmap iterm $loads {
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set location [list [expr {double($x) / [llength $loads] / $units}] [expr {double($y) / [llength $loads] / $units}]]
        set offsets {}
        foreach pin $pins {
            lappend offsets [expr {[clock_arrival [get_full_name $pin] clk ss] - [dict get $means ss]}]
        }
        set before [tcl::mathfunc::max {*}$offsets]

        set buffer [insert_buffer -buffer_cell [lindex $receive_buffers 0] -load_pins $pins \
            -location $location -buffer_name receive_clock_$index -net_name receive_clock_${index}_net]
        set best ""
        set best_error 1e9
        foreach master $receive_buffers {
            replace_cell $buffer $master
            set worst {}
            foreach scene {ss ff} {
                set offsets {}
                foreach pin $pins {
                    lappend offsets [expr {[clock_arrival [get_full_name $pin] clk $scene] - [dict get $means $scene]}]
                }
                dict set worst $scene [tcl::mathfunc::max {*}$offsets]
            }
            if {max([dict get $worst ss], [dict get $worst ff]) > $receive_bound} continue
            set error [expr {abs([dict get $worst ss] - $receive_skew)}]
            if {$error < $best_error} {
                set best [list $master [dict get $worst ss] [dict get $worst ff]]
                set best_error $error
            }
        }
        if {$best eq ""} {
            error "eco: every buffer puts [$net getName] more than $receive_bound ps after the mean"
        }
        lassign $best master after_ss after_ff
        replace_cell $buffer $master
        set_dont_touch $buffer
        lappend delayed [list [$net getName] [lmap pin $pins {get_full_name $pin}] $master $before $after_ss $after_ff]
        incr index
    }

    # Electrical repair runs only where a limit fails, as on the global
    # routes, because on every net it buffers the nets into the tiles.
    set electrical 0
    foreach check {max_slew max_capacitance max_fanout} {
        incr electrical [dict get $found $check]
    }
    if {$electrical > 0} {
        repair_design
    }
    repair_setup -setup_margin $eco_setup_margin -skip_pin_swap
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

    # The port budgets refer to the mean clock arrival of every register.
    # With the tiles' registers counted, as flat timing counts them, that
    # mean lies about 6 ps earlier than the tile's view gives it, which takes
    # 6 ps of hold from every input path. Where TXE_ECO_PORT_HOLD_PS is set,
    # the instruction port's inputs, whose setup has most of the budget to
    # spare, are repaired to that much more hold, on a copy of each mode's
    # constraints with their earliest arrival moved that much earlier.
    if {[info exists ::env(TXE_ECO_PORT_HOLD_PS)]} {
        set port_hold $::env(TXE_ECO_PORT_HOLD_PS)
        foreach {mode sdc} [list func $func_sdc shift [layout_shift_constraints]] {
            set source [open $sdc]
            set text [read $source]
            close $source
            set pattern {(set_input_delay +\{\*\}\$core +-min +)0( +\[get_ports \{ins_valid ins_data\[\*\]\}\])}
            if {[regsub $pattern $text "\\1-$port_hold\\2" text] != 1} {
                error "eco: no earliest arrival of the instruction port in $sdc"
            }
            set copy [open $build/8_eco_port_hold_$mode.sdc w]
            puts -nonewline $copy $text
            close $copy
            read_mode_constraints $mode $build/8_eco_port_hold_$mode.sdc
        }
        repair_timing -hold -hold_margin 0 -hold_missed_only
        read_modes
        puts "instruction port inputs repaired to $port_hold ps more hold"
    }
    set_dont_use $hold_cells
    detailed_placement
    connect_supplies
    global_route -end_incremental

    filler_placement $fill_cells
    connect_supplies
    check_placement -verbose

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
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
save_stage 8_eco

set out [open $summary w]
dict for {check count} $found {
    puts $out [format "%-26s %8d" "$check before" $count]
}
if {$to_fix == 0 && [llength $leaves] == 0 && [llength $enable_logic] == 0} {
    puts $out "nothing to repair, the routed database is kept as it is"
} else {
    extract_for_timing $rules
    read_modes
    report_top_timing $timing_report "after repair, extracted" -append
    foreach check $checks {
        puts $out [format "%-26s %8d" "$check after" [count_violations $check]]
    }
    set cells_after [lindex [logic_cells [list $tap_cell {*}$fill_cells]] 0]
    puts $out [format "%-26s %8d" "receive leaves delayed" [llength $leaves]]
    if {[llength $enable_logic] > 0} {
        puts $out [format "%-26s %8d" "scan_en port buffer" 1]
    }
    puts $out [format "%-26s %8d" "cells added" [expr {$cells_after - $cells_before}]]
    puts $out [format "%-26s %8d" "router violations" $drc_count]
    puts $out [format "%-26s %8.1f ps" "setup wns ss" [worst_slack -max -scene ss]]
    puts $out [format "%-26s %8.1f ps" "hold wns ff" [worst_slack -min -scene ff]]
}
close $out

# Latest register of each delayed leaf after the mean arrival, before the
# buffer, as chosen on the unrouted branch, and on the routed one.
set out [open $skew_report w]
puts $out [format "%-22s %5s %-18s %8s %8s %8s %8s %8s" \
    leaf_net loads buffer ss_was ss_aim ff_aim ss_routed ff_routed]
set means {}
foreach scene {ss ff} {
    dict set means $scene [mean_clock_arrival clk $scene]
}
foreach row $delayed {
    lassign $row name pins master before aim_ss aim_ff
    set routed {}
    foreach scene {ss ff} {
        set mean [dict get $means $scene]
        dict set routed $scene [tcl::mathfunc::max {*}[lmap pin $pins {expr {[clock_arrival $pin clk $scene] - $mean}}]]
    }
    puts $out [format "%-22s %5d %-18s %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $pins] $master \
        $before $aim_ss $aim_ff [dict get $routed ss] [dict get $routed ff]]
}
close $out
