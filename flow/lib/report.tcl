# ==============================================================================
# report.tcl : timing and clock summaries of a stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Failing checks of one kind (max_delay, min_delay, max_slew, ...) over every
# corner.
proc count_violations {check} {
    tee -variable text -quiet [list report_check_types -$check -violators]
    set count [regexp -all -line {\(VIOLATED\)} $text]

    # Setup and hold are listed as a path group and a slack per endpoint.
    if {$check in {max_delay min_delay}} {
        incr count [regexp -all -line {^\S+\s+-\d+(\.\d+)?\s*$} $text]
    }
    return $count
}

# Setup and hold slack at every corner, limit violations and the worst paths,
# written or appended to one file.
proc report_stage_timing {file title {append ""}} {
    set out [open $file [expr {$append eq "-append" ? "a" : "w"}]]
    puts $out "== $title"
    foreach scene {ss ff} {
        puts $out [format "%-26s %8.1f ps" "setup wns $scene" [worst_slack -max -scene $scene]]
        puts $out [format "%-26s %8.1f ps" "setup tns $scene" [total_negative_slack -max -scene $scene]]
        puts $out [format "%-26s %8.1f ps" "hold wns $scene" [worst_slack -min -scene $scene]]
        puts $out [format "%-26s %8.1f ps" "hold tns $scene" [total_negative_slack -min -scene $scene]]
    }
    foreach check {max_slew max_capacitance max_fanout} {
        puts $out [format "%-26s %8d" "$check violations" [count_violations $check]]
    }
    close $out

    foreach command {
        {report_checks -path_delay max -scenes ss -group_path_count 10 -format end}
        {report_checks -path_delay min -scenes ff -group_path_count 10 -format end}
        {report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1}
    } {
        tee -file $file -append -quiet $command
    }
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# Latency of every register clock pin from the clock port, midway between its
# early and late arrival so that the derates cancel. The insertion delay is
# the mean over the registers, and the skew the spread between them.
proc clock_latencies {clock scene} {
    set head "($clock ^) r "
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    return $times
}

proc report_clock_summary {file title {append ""} {scenes {ss ff}}} {
    set out [open $file [expr {$append eq "-append" ? "a" : "w"}]]
    puts $out "== $title"
    puts $out [format "%-8s %9s %9s %9s %9s %9s" corner registers min_ps mean_ps max_ps skew_ps]
    foreach scene $scenes {
        set times [clock_latencies clk $scene]
        set count [llength $times]
        if {$count == 0} {
            close $out
            error "report_clock_summary: no register clock pin has an arrival at $scene"
        }
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
        puts $out [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f" $scene $count $low $mean $high [expr {$high - $low}]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Count and area in um2 of the cells that carry logic, leaving out the given
# physical masters (taps, fillers and decaps).
proc logic_cells {physical} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $physical} continue
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return [list $count $area]
}
