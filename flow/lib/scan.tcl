# ==============================================================================
# scan.tcl : scan flop swap and stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# Each DFF[HL]QN flop is replaced by its SDF[HL] twin of the same drive and
# threshold, under the same name and with the same connections. The twin's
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

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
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
