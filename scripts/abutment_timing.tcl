# ==============================================================================
# abutment_timing.tcl : clock offset tolerated between abutted elements
# ==============================================================================

set mode     $::env(MODE)
set report   $::env(REPORT)
set limit    [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 1000.0}]
set corners  {ss ff}
set failures {}
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

proc note {text} {
    set file [open $::report a]
    puts $file $text
    close $file
    puts $text
}

proc judge {passed text} {
    if {$passed} {
        note "PASS $text"
    } else {
        note "FAIL $text"
        lappend ::failures $text
    }
}

close [open $report w]

# ------------------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------------------
# The tiles are read as their timing views, whose arcs cover any port path
# that reaches a tile.
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set sram_macro [expr {[info exists ::env(TXE_SRAM_MACRO)] ? $::env(TXE_SRAM_MACRO) : "fakeram_256x128"}]
define_corners {*}$corners
foreach corner $corners {
    set name [string toupper $corner]
    foreach vt {LVT SLVT RVT} {
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    }
    read_liberty -corner $corner $kit_lib/$sram_macro.lib
    read_liberty -corner $corner $::env(TILE_VIEWS)/txe_tile_${corner}.lib
}
read_db $::env(DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
note "mode $mode, constraints $::env(SDC), layout $::env(DB)"

# ------------------------------------------------------------------------------
# Abutted pairs
# ------------------------------------------------------------------------------
# Each output drives the input of the same name on the east neighbour, an
# identical element whose clock pins switch at the same time.
set groups {
    ring_data {func shift} ring_clk {0 1 2 3 4 5 6 7} ring_out_data ring_in_data
    ring_cmd  {func shift} ring_clk {0 1}             ring_out_cmd  ring_in_cmd
    scan      {shift}      clk      {0 1 2 3 4 5 6 7} scan_out      scan_in
    scan_ring {shift}      ring_clk {8}               scan_out      scan_in
}

# The input delay is set to zero, so the input's slack counts from the edge at
# the clock pin. The neighbour's output arrival, measured from the same edge,
# is then taken off the setup slack and added to the hold slack.
foreach {group modes clock indices output input} $groups {
    if {$mode in $modes} {
        foreach index $indices {
            set_input_delay 0 -clock $clock [get_ports $input\[$index\]]
        }
    }
}

# {early late} arrival at an output port, from every edge of the clock
proc output_arrival {port clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_ports $port]]
    set early {}
    set late {}
    foreach {all rise_early rise_late fall_early fall_late} \
        [regexp -all -inline "\\($clock \[\\^v\]\\) r (-?\[0-9.\]+):(-?\[0-9.\]+) f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text] {
        lappend early $rise_early $fall_early
        lappend late $rise_late $fall_late
    }
    if {![llength $late]} {
        error "no arrival of $clock at $port at $corner"
    }
    return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

proc input_slack {port clock corner path_delay} {
    with_output_to_variable text {
        report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $path_delay \
            -scenes $corner -format slack_only -digits 3
    }
    if {![regexp -line "^$clock\\s+(-?\[0-9.\]+)\\s*\$" $text -> slack]} {
        error "no $path_delay path from $port to $clock at $corner"
    }
    return $slack
}

# ------------------------------------------------------------------------------
# Margins by group
# ------------------------------------------------------------------------------
# Each row gives the worst pair of the group. The setup margin is how much
# earlier the east element's clock may come, and the hold margin how much later.
set results {}
foreach {group modes clock indices output input} $groups {
    if {$mode ni $modes} {
        continue
    }
    note ""
    note "== $group: $output\[i\] to $input\[i\] of the east neighbour on $clock, i in $indices"
    note [format "%-7s %-7s %11s %-7s %11s" corner pair "setup (ps)" pair "hold (ps)"]
    foreach corner $corners {
        set worst_setup {}
        set worst_hold {}
        if {[catch {
            foreach index $indices {
                lassign [output_arrival $output\[$index\] $clock $corner] early late
                set setup [expr {[input_slack $input\[$index\] $clock $corner max] - $late}]
                set hold  [expr {[input_slack $input\[$index\] $clock $corner min] + $early}]
                if {$worst_setup eq "" || $setup < [lindex $worst_setup 1]} {
                    set worst_setup [list $index $setup]
                }
                if {$worst_hold eq "" || $hold < [lindex $worst_hold 1]} {
                    set worst_hold [list $index $hold]
                }
            }
        } problem]} {
            judge 0 "$group at $corner not measured: $problem"
            continue
        }
        lassign $worst_setup setup_index setup
        lassign $worst_hold hold_index hold
        note [format "%-7s %-7s %11.1f %-7s %11.1f" $corner "\[$setup_index\]" $setup "\[$hold_index\]" $hold]
        lappend results [list $group $corner $setup $hold]
    }
}

note ""
foreach result $results {
    lassign $result group corner setup hold
    judge [expr {$setup >= $limit && $hold >= $limit}] \
        [format "%s %s at %s tolerates the east clock %.0f ps early and %.0f ps late, limit %.0f ps" \
            $group $mode $corner $setup $hold $limit]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    note "ABUTMENT TIMING FAIL ($mode): [llength $failures] failures"
    exit 1
}
note "ABUTMENT TIMING PASS ($mode)"
exit 0
