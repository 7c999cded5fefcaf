# ==============================================================================
# compare_models.tcl : boundary slacks and clock figures, flat or by model
# ==============================================================================

set design $::env(DESIGN)
set corner $::env(CORNER)
set side   $::env(SIDE)
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}
if {$side ni {flat model}} {
    error "SIDE must be flat or model, not $side"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# One corner only. The model side reads the level's own timing view and
# nothing else. The flat side reads every threshold of the kit, so that a
# cell of any threshold links, and the macros' views.
define_corners $corner
if {$side eq "model"} {
    read_liberty -corner $corner $::env(MODEL_LIB)
} else {
    set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
    set name [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
    foreach library $::env(MACRO_LIBS) {
        read_liberty -corner $corner $library
    }
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------
# The model is one instance in a wrapper with the level's own ports, so that
# the same constraints and queries serve both sides. On the flat side every
# hardened block is linked as its netlist and gets its SPEF by path.
if {$side eq "model"} {
    read_verilog $::env(WRAPPER)
    link_design ${design}_model
} else {
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design $design
    read_spef $::env(SPEF)
    foreach {block spef} $::env(BLOCK_SPEFS) {
        set instances [get_cells -quiet -filter "ref_name == $block" *]
        if {![llength $instances]} {
            error "no instance of $block to annotate"
        }
        foreach instance $instances {
            read_spef -path [get_full_name $instance] $spef
        }
    }

    # Drivers without a load (unread instruction bits, a spare carry) have
    # nothing to annotate. Any other driver without parasitics ends the run.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "parasitic annotation not read from the timer's report"
    }
    set missing {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "driver $name of the annotation report not found"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    if {$partial || [llength $missing]} {
        error "drivers without parasitics: [llength $missing] with none, $partial in part ([lrange $missing 0 4])"
    }
    puts "every driver with a load has parasitics"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The views were written from the constraints of their mode with the 5%
# derates and without set_driving_cell, and both sides are timed from the
# same copy. The model's setup and hold values already hold the derates,
# while the derates apply to its clock-to-output arcs as cell delays, as they
# do at the next level. ::clock_tree_built stays unset, so that port delays
# count from the clock edge at the port on both sides: a reference pin exists
# on the flat side only.
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\M}]
close $source
set copy_sdc [file join $::env(WORK) ${side}.sdc]
set copy [open $copy_sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $copy_sdc
set_propagated_clock [all_clocks]

# A Liberty arc is written against the clock pin, with the latency of the
# tree inside, so it cannot carry a set_max_delay -ignore_clock_latency on an
# input (the resets' bounds). Such bounds are lifted on both sides, so that
# each side times the recovery or setup check that the arc stands for.
if {[info exists ::env(LIFTED_INPUTS)] && [llength $::env(LIFTED_INPUTS)]} {
    unset_path_exceptions -setup -from [get_ports $::env(LIFTED_INPUTS)]
    puts "setup exceptions lifted from $::env(LIFTED_INPUTS)"
}

# Paths to outputs get their own group, so that a query from an input
# finds either a check inside the level or a path through it.
group_path -name boundary_outputs -to [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports $source
    }
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set launch_pins [all_registers -clock_pins]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
puts "[llength $data_inputs] data inputs, [llength $outputs] outputs, clocks $clock_names, [llength $launch_pins] launch pins"

# ------------------------------------------------------------------------------
# Conditions
# ------------------------------------------------------------------------------
# Each condition sets the slew at every clock port, the slew at every data
# input and the load on every output. The slews are index points of the
# view's setup and hold tables. Its output tables share only some of these
# slews and loads, and between their points the timer interpolates the model
# as it will at the next level.
set clock_slews {5 10 20 40 80 160}
set data_points {
    {5   1.44}
    {10  2.88}
    {20  5.76}
    {40  11.52}
    {80  23.04}
    {160 46.08}
}

# ------------------------------------------------------------------------------
# Boundary slacks
# ------------------------------------------------------------------------------
set table [open $::env(OUTPUT) w]
puts $table "kind,pin,edge,group,clock_slew,data_slew,load,slack,arrival,startpoint,endpoint"

proc record {kind pin edge group end} {
    puts $::table [join [list $kind $pin $edge $group $::clock_slew $::data_slew $::load \
        [format %.3f [get_property $end slack]] [format %.3f [get_property $end arrival]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] ,]
}

set rows 0
foreach clock_slew $clock_slews {
    foreach point $data_points {
        lassign $point data_slew load
        set_input_transition $clock_slew $clock_ports
        set_input_transition $data_slew $data_inputs
        set_load $load $outputs

        # Setup and hold of each input, by capturing clock. Recovery and
        # removal checks count as setup and hold, as the model writes them.
        foreach port $data_inputs {
            set pin [get_full_name $port]
            foreach edge {rise fall} {
                foreach {path_delay kind} {max setup min hold} {
                    set worst {}
                    foreach end [find_timing_paths -${edge}_from $port -path_delay $path_delay] {
                        if {[$end path_group_name] eq "boundary_outputs"} {
                            continue
                        }
                        set clock [$end target_clk]
                        set capture [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
                        if {![dict exists $worst $capture]
                            || [get_property $end slack] < [get_property [dict get $worst $capture] slack]} {
                            dict set worst $capture $end
                        }
                    }
                    dict for {capture end} $worst {
                        record $kind $pin $edge $capture $end
                        incr rows
                    }
                }
            }
        }

        # Inputs with a path through the level to each output, found once
        if {![info exists through]} {
            set through {}
            foreach port $outputs {
                set sources {}
                foreach end [find_timing_paths -from $data_inputs -to $port -path_delay min_max \
                                 -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
                    set source [get_property $end startpoint]
                    if {[get_full_name $source] ni [lmap other $sources {get_full_name $other}]} {
                        lappend sources $source
                    }
                }
                dict set through [get_full_name $port] $sources
            }
        }

        # Clock to output, and input to output
        foreach port $outputs {
            set pin [get_full_name $port]
            foreach edge {rise fall} {
                foreach {path_delay timing} {max late min early} {
                    set ends [find_timing_paths -${edge}_to $port -path_delay $path_delay]
                    if {[llength $ends] && [get_property [get_property [lindex $ends 0] startpoint] is_port]} {
                        set ends [find_timing_paths -from $launch_pins -${edge}_to $port -path_delay $path_delay]
                    }
                    if {[llength $ends]} {
                        record output_$timing $pin $edge - [lindex $ends 0]
                        incr rows
                    }
                    foreach source [dict get $through $pin] {
                        set ends [find_timing_paths -from $source -${edge}_to $port -path_delay $path_delay]
                        if {[llength $ends]} {
                            record through_$timing [get_full_name $source]>$pin $edge - [lindex $ends 0]
                            incr rows
                        }
                    }
                }
            }
        }
    }
}
close $table
puts "$rows boundary slacks at [expr {[llength $clock_slews] * [llength $data_points]}] conditions in $::env(OUTPUT)"

# ------------------------------------------------------------------------------
# Clock arcs
# ------------------------------------------------------------------------------
# Pulse width each clock must give at its port, high and low: the ideal
# width less the least pulse width slack over its pins.
proc pulse_requirements {} {
    tee -variable text -quiet {report_check_types -min_pulse_width -verbose -max_count 10000000 -digits 3}
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {^Pin: (\S+)} $line -> pin]} {
            set edges {}
            set side ""
        } elseif {[regexp {^\s*\S+\s+(\S+)\s+clock (\S+) \((?:rise|fall) edge\)$} $line -> time clock]} {
            lappend edges $time
        } elseif {[regexp {required pulse width \((high|low)\)$} $line -> side]} {
        } elseif {[regexp {^\s*(\S+)\s+slack } $line -> slack]} {
            if {[llength $edges] != 2 || $side eq ""} {
                error "pulse width check of $pin not read from the timer's report"
            }
            set required [expr {[lindex $edges 1] - [lindex $edges 0] - $slack}]
            if {![dict exists $worst $clock $side] || $required > [lindex [dict get $worst $clock $side] 0]} {
                dict set worst $clock $side [list $required $pin]
            }
        }
    }
    return $worst
}

# Shortest period of each clock: the longest of its register paths, ports
# left out, and of the minimum period checks at its pins.
proc minimum_periods {} {
    set shortest {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        tee -variable text -quiet [list report_clock_min_period -clocks $clock]
        if {![regexp "(?n)^$name period_min = (\\S+)" $text -> period]} {
            error "minimum period of $name not read from the timer's report"
        }
        dict set shortest $name [list $period "register paths"]
    }
    tee -variable text -quiet {report_check_types -min_period -verbose -max_count 10000000 -digits 3}
    foreach {-> pin period} [regexp -all -inline -line {^Pin: (\S+)\n\s*\S+\s+period\n\s*-(\S+)\s+min period$} $text] {
        foreach clock [get_property [get_pins $pin] clocks] {
            set name [get_name $clock]
            if {$period > [lindex [dict get $shortest $name] 0]} {
                dict set shortest $name [list $period $pin]
            }
        }
    }
    return $shortest
}

# Earliest and latest arrival of each edge at the register and macro clock
# pins, with the tree inside a macro taken from its view.
proc clock_arrivals {clock} {
    tee -variable text -quiet [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    set arrivals {}
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (?:rise|fall)$} $line -> edge]} {
            set pins {}
        } elseif {[regexp {^\s*\S+\s+network latency (\S+)$} $line -> pin]} {
            lappend pins $pin
        } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
            dict set arrivals $edge [list $early [lindex $pins 0] $late [lindex $pins end]]
        }
    }
    if {[lsort [dict keys $arrivals]] ne {fall rise}} {
        error "clock arrivals of [get_name $clock] not read from the timer's report"
    }
    return $arrivals
}

set clock_table [open $::env(CLOCK_OUTPUT) w]
puts $clock_table "kind,pin,edge,group,clock_slew,value,where"
set clock_rows 0
proc record_clock {kind clock edge value where} {
    foreach port [get_property [get_clocks $clock] sources] {
        puts $::clock_table [join [list $kind [get_full_name $port] $edge $clock $::clock_slew \
            [format %.3f $value] $where] ,]
        incr ::clock_rows
    }
}

# A view writes its pulse widths without the credit for clock reconvergence
# pessimism, so flat timing gives them with the credit turned off, and once
# more with it, as it checks them.
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    set ::sta_crpr_enabled 0
    dict for {clock sides} [pulse_requirements] {
        dict for {side worst} $sides {
            record_clock pulse_width $clock $side {*}$worst
        }
    }
    set ::sta_crpr_enabled 1
    dict for {clock sides} [pulse_requirements] {
        dict for {side worst} $sides {
            record_clock pulse_width_crpr $clock $side {*}$worst
        }
    }
    dict for {clock shortest} [minimum_periods] {
        record_clock min_period $clock - {*}$shortest
    }
}

# A view's clock tree paths hold the tree's delays without the derates, and
# the next level adds none, so the arrivals are taken with the derates off.
# This comes last, because every other figure keeps them.
unset_timing_derate
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach clock $clock_names {
        dict for {edge arrival} [clock_arrivals $clock] {
            lassign $arrival early early_pin late late_pin
            record_clock tree_min $clock $edge $early $early_pin
            record_clock tree_max $clock $edge $late $late_pin
        }
    }
}
close $clock_table
puts "$clock_rows clock figures at [llength $clock_slews] clock slews in $::env(CLOCK_OUTPUT)"
exit 0
