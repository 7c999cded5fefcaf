# ==============================================================================
# scan.tcl : scan flop swap and stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFF[HL]QN flop is replaced by its SDF[HL] twin of the same drive and
# threshold, under the same name, connections and placement group. The twin's
# output is QN as well, so the functional logic is unchanged. Flops without a
# twin (the asynchronous-reset ones of reset synchronizers) are left alone.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
            continue
        }
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_${flavour}]
        if {$twin eq "NULL"} {
            error "scan_swap_flops: no scan twin for [$master getName]"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient   [$inst getOrient]
        set status   [$inst getPlacementStatus]
        set group    [$inst getGroup]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        lappend swapped $scan
    }
    return $swapped
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Serpentine by location: the core is cut into an even number of vertical
# strips, taken west to east. Strips with an even index run north to south
# and the others south to north, and the rows inside a strip alternate in x,
# so a chain that starts at the north-west corner ends at the north-east one.
proc scan_order {flops strips} {
    set core [[ord::get_db_block] getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set strip_width [expr {double([$core dx]) / $strips}]
    set row_height  [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]

    set keyed {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
        set strip [expr {min($strips - 1, int($x / $strip_width))}]
        set row   [expr {int($y / $row_height)}]
        set rank  [expr {$strip % 2 == 0 ? -$row : $row}]
        set along [expr {($rank % 2 == 0) ? $x : -$x}]
        lappend keyed [list $strip $rank $along $inst]
    }
    set ordered [lsort -real -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered { lindex $entry 3 }]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Removes the logic that drove a net before, such as the tie cell and buffer
# behind a scan output that the RTL ties low, while its nets feed nothing else.
proc scan_remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
                scan_remove_drivers $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Connects scan enable to every flop, and scan_in, the flops in order and a
# buffer into scan_out. Returns the chain as a list of instances.
proc scan_stitch {flops enable input output buffer} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set input_net  [[$block findBTerm $input] getNet]
    set output_net [[$block findBTerm $output] getNet]

    set previous $input_net
    foreach inst $flops {
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    scan_remove_drivers $output_net
    set last [lindex $flops end]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${output}_driver]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $output_net
    $driver setLocation {*}[$last getLocation]
    $driver setPlacementStatus PLACED
    return $flops
}

proc scan_write_chain {chain file} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file w]
    puts $out [format "%-6s %-10s %-10s %s" index x_um y_um instance]
    set index 0
    foreach inst $chain {
        lassign [$inst getLocation] x y
        puts $out [format "%-6d %-10.3f %-10.3f %s" $index [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getName]]
        incr index
    }
    close $out
}

# ------------------------------------------------------------------------------
# Order by clock branch
# ------------------------------------------------------------------------------
# Flops whose scan input is on the net of a given driver, looking through
# buffers on the way, and through inverters, which stand between a
# synchronizer's first stage (QN only) and its second stage's D and SI.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $loads
}

# The flops of one chain in shift order, from the net that feeds the first.
# A synchronizer's second stage sits on the same net as its first stage's
# functional load, and follows it.
proc scan_trace {start} {
    set chain {}
    set net $start
    while {1} {
        set loads [scan_loads $net]
        set next {}
        foreach inst $loads {
            if {[lsearch -exact $chain $inst] < 0} {
                lappend next $inst
            }
        }
        if {![llength $next]} break
        if {[llength $next] > 1} {
            error "scan_trace: [llength $next] scan inputs on [$net getName]"
        }
        lappend chain [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    return $chain
}

# The chain's flops keep their places and their chain, and are taken in a new
# order from the net on the first flop's scan input (behind any port buffer): the flops on one clock net (a leaf of the tree) one after another, so
# that most shift hops share their clock path to the last buffer and need no
# hold cell, and the leaves in nearest-neighbour order from the chain's start.
# Returns the new chain.
proc scan_reorder_by_clock {source end_driver} {
    set chain [scan_trace $source]
    set start [[[lindex $chain 0] findITerm SI] getNet]

    # Units: a synchronizer pair stays together, first stage first.
    set units {}
    foreach inst $chain {
        set scan_in [[$inst findITerm SI] getNet]
        if {$scan_in eq [[$inst findITerm D] getNet] && [llength $units]} {
            lset units end [concat [lindex $units end] [list $inst]]
        } else {
            lappend units [list $inst]
        }
    }

    # Leaves in nearest-neighbour order, flops inside a leaf likewise.
    set leaves {}
    foreach unit $units {
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set here [scan_net_place $start]
    set order {}
    while {[dict size $leaves]} {
        set best ""
        set best_distance Inf
        dict for {leaf members} $leaves {
            foreach unit $members {
                set distance [scan_distance $here [lindex $unit 0]]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        set members [dict get $leaves $best]
        dict unset leaves $best
        while {[llength $members]} {
            set pick 0
            set pick_distance Inf
            set index 0
            foreach unit $members {
                set distance [scan_distance $here [lindex $unit 0]]
                if {$distance < $pick_distance} {
                    set pick $index
                    set pick_distance $distance
                }
                incr index
            }
            set unit [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $unit
            set here [scan_centre [lindex $unit end]]
        }
    }

    # Restitch: only the scan inputs move. The second stage of a pair keeps
    # the net on its own D pin.
    set previous $start
    foreach unit $order {
        [[lindex $unit 0] findITerm SI] connect $previous
        set previous [[[lindex $unit end] findITerm QN] getNet]
    }
    [$end_driver findITerm A] connect $previous
    return [concat {*}$order]
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {place inst} {
    lassign $place x y
    lassign [scan_centre $inst] ux uy
    return [expr {abs($ux - $x) + abs($uy - $y)}]
}

# Where a net is driven: its output pin or its port.
proc scan_net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [lrange [$iterm getAvgXY] 1 2]
        }
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Buffers left driving nothing after a restitch are taken out. A spare
# buffer, which is dont_touch, stays.
proc scan_remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# The buffer nearest the last flop on the way to a scan output port that
# feeds that port alone. A repair buffer that also drives the flop's own
# functional loads is not it, because the chain's new end must not take them.
proc scan_end_driver {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set driver [scan_net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "scan_end_driver: no buffer drives $port"
    }
    while {1} {
        set input [[$driver findITerm A] getNet]
        set source [scan_net_driver $input]
        if {$source eq ""} {
            error "scan_end_driver: nothing drives the buffer before $port"
        }
        if {[string match SDF* [[$source getMaster] getName]]} {
            return $driver
        }
        set alone [expr {[llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0}]
        if {![regexp {^(BUF|HB)} [[$source getMaster] getName]] || !$alone} {
            return $driver
        }
        set driver $source
    }
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}
