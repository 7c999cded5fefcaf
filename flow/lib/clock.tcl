# ==============================================================================
# clock.tcl : clock arrivals over registers, macros and blocks
# ==============================================================================

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
# Rising clock arrival at a pin, midway between early and late so that the
# derates cancel; empty where the clock does not arrive.
proc clock_arrival {pin clock scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return ""
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock tree delay inside a hardened block, from the min and max clock tree
# paths of its clock pin in a timing view, at the slew that reaches the pin.
# The view gives them as tables over the input slew, or as single values.
proc block_latency {liberty slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set latency {}
    foreach side {min max} {
        set pattern {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{[^\}]*?values\("([^"]+)"\)}
        if {![regexp [string map [list SIDE $side] $pattern] $text -> template values]} {
            error "block_latency: no ${side}_clock_tree_path in $liberty"
        }
        set values [split $values ,]
        if {[llength $values] == 1} {
            dict set latency $side [lindex $values 0]
            continue
        }
        if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*?index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
            error "block_latency: no index of template $template in $liberty"
        }
        set index [split $index ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low  [lindex $index [expr {$i - 1}]]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
                break
            }
        }
        dict set latency $side $value
    }
    return $latency
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Nets of the ungated tree below a clock port, through buffers only.
proc clock_tree_nets {port} {
    set root  [[[ord::get_db_block] findBTerm $port] getNet]
    set nets  [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend nets  [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# Insertion delay and skew of clk over every register clock pin, the SRAM
# clock pins and the registers inside the tiles, which arrive at the tile's
# clock pin plus the tile's own tree delay. Returns {insertion skew} of the
# first scene.
proc report_clock_tree {file title scenes tile_libraries {append ""}} {
    set out [open $file [expr {$append eq "-append" ? "a" : "w"}]]
    puts $out "== $title"
    puts $out [format "%-8s %-16s %7s %9s %9s %9s" scene group pins min_ps mean_ps max_ps]
    set result {}
    set tile_delay {}
    foreach scene $scenes {
        set groups [dict create registers {} srams {} tile_pins {} tile_registers {}]
        foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set time [clock_arrival [get_full_name $pin] clk $scene]
            if {$time eq ""} continue
            if {[string match fakeram* $master]} {
                dict lappend groups srams $time
            } elseif {$master eq "txe_tile"} {
                set tile [block_latency [dict get $tile_libraries $scene] [get_property $pin slew_max_rise]]
                dict lappend groups tile_pins $time
                dict lappend groups tile_registers [expr {$time + [dict get $tile min]}]
                dict lappend groups tile_registers [expr {$time + [dict get $tile max]}]
                dict set tile_delay $scene $tile
            } else {
                dict lappend groups registers $time
            }
        }
        set all {}
        dict for {group times} $groups {
            if {![llength $times]} {
                close $out
                error "report_clock_tree: no clock arrival at the $group at $scene"
            }
            set count [llength $times]
            if {$group eq "tile_registers"} {
                set count [expr {$count / 2}]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $out [format "%-8s %-16s %7d %9.1f %9.1f %9.1f" $scene $group $count \
                [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            if {$group ne "tile_pins"} {
                set all [concat $all $times]
            }
        }
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $out [format "%-8s %-16s %7s %9.1f %9s %9.1f   insertion %.1f ps, skew %.1f ps" \
            $scene all "" $low "" $high $high [expr {$high - $low}]]
        if {![llength $result]} {
            set result [list $high [expr {$high - $low}]]
        }
    }
    dict for {scene tile} $tile_delay {
        puts $out [format "tile tree delay at %s from its view: %.1f to %.1f ps" $scene [dict get $tile min] [dict get $tile max]]
    }
    close $out
    return $result
}
