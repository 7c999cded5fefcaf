# ==============================================================================
# spares.tcl : spare-cell groups of revision B
# ==============================================================================

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# Each entry is the instance suffix, the master, and its inputs with the tie
# that holds them. The suffixes are the kinds that the spare figures count.
# The two rows of the list are the two rows of the group, so the group stays
# about 2.8 um wide.
set spare_rows {
    {
        {xnor2_0 XNOR2x1_ASAP7_75t_L  {A low  B low}}
        {aoi22_0 AOI22x1_ASAP7_75t_L  {A1 high A2 high B1 high B2 high}}
        {oai22_0 OAI22x1_ASAP7_75t_L  {A1 low  A2 low  B1 low  B2 low}}
        {nand2_0 NAND2x1_ASAP7_75t_L  {A high B high}}
        {nand2_1 NAND2x1_ASAP7_75t_L  {A high B high}}
        {tiehi_0 TIEHIx1_ASAP7_75t_L  {}}
    }
    {
        {flop_0  SDFHx1_ASAP7_75t_L   {D low SI low SE low}}
        {nor2_0  NOR2x1_ASAP7_75t_L   {A low B low}}
        {nor2_1  NOR2x1_ASAP7_75t_L   {A low B low}}
        {inv_0   INVx1_ASAP7_75t_L    {A low}}
        {inv_1   INVx1_ASAP7_75t_L    {A low}}
        {buf_0   BUFx2_ASAP7_75t_L    {A low}}
        {tielo_0 TIELOx1_ASAP7_75t_L  {}}
    }
}
set spare_tie_pins {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}

# ------------------------------------------------------------------------------
# Free rows
# ------------------------------------------------------------------------------
# The standard-cell area as {y x_min x_max} segments in database units: every
# row, less the macros and the hard placement blockages over it.
proc spare_free_segments {} {
    set block [ord::get_db_block]
    set cuts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend cuts [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend cuts [$blockage getBBox]
        }
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach cut $cuts {
            if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} continue
            set kept {}
            foreach span $spans {
                lassign $span low high
                if {[$cut xMin] > $low} {
                    lappend kept [list $low [expr {min($high, [$cut xMin])}]]
                }
                if {[$cut xMax] < $high} {
                    lappend kept [list [expr {max($low, [$cut xMax])}] $high]
                }
            }
            set spans [lmap span $kept {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
        }
        foreach span $spans {
            lappend segments [list [$box yMin] {*}$span]
        }
    }
    return $segments
}

# ------------------------------------------------------------------------------
# Group places
# ------------------------------------------------------------------------------
# The free rows are sampled every sample um. Groups are then chosen one at a
# time, each at the sample that brings the most uncovered samples within
# reach um, until every sample is covered, and a group that later ones made
# redundant is dropped. This sets the count by the reach alone, and long thin
# channels get groups along their length. Each place is then moved to the
# nearest free row segment that holds the group's width.
proc spare_group_points {reach sample width} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set step  [expr {round($sample * $units)}]
    set need  [expr {round($width * $units)}]
    set radius [expr {double($reach) * $units}]
    set segments [spare_free_segments]
    set row_box [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$row_box yMax] - [$row_box yMin]}]

    # Samples, bucketed by reach
    set samples {}
    set buckets [dict create]
    foreach segment $segments {
        lassign $segment y low high
        set sample_y [expr {$y + $row_height / 2}]
        if {$y % $step < $row_height} {
            for {set x [expr {$low + ($step - $low % $step) % $step}]} {$x < $high} {incr x $step} {
                set index [llength $samples]
                lappend samples [list $x $sample_y]
                dict lappend buckets [list [expr {int($x / $radius)}] [expr {int($sample_y / $radius)}]] $index
            }
        }
    }
    if {![llength $samples]} {
        error "spares: no free row found"
    }

    # Samples within reach of each sample
    set near {}
    foreach point $samples {
        lassign $point x y
        set column [expr {int($x / $radius)}]
        set line   [expr {int($y / $radius)}]
        set found {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
                if {![dict exists $buckets $key]} continue
                foreach other [dict get $buckets $key] {
                    lassign [lindex $samples $other] other_x other_y
                    if {hypot($other_x - $x, $other_y - $y) <= $radius} {
                        lappend found $other
                    }
                }
            }
        }
        lappend near $found
    }

    # Greedy cover
    set gain [lmap found $near {llength $found}]
    set covered [lrepeat [llength $samples] 0]
    set left [llength $samples]
    set chosen {}
    while {$left > 0} {
        set best 0
        set best_gain -1
        set index 0
        foreach value $gain {
            if {$value > $best_gain} {
                set best $index
                set best_gain $value
            }
            incr index
        }
        lappend chosen $best
        foreach other [lindex $near $best] {
            if {[lindex $covered $other]} continue
            lset covered $other 1
            incr left -1
            foreach neighbour [lindex $near $other] {
                lset gain $neighbour [expr {[lindex $gain $neighbour] - 1}]
            }
        }
    }

    # Groups that a later choice made redundant are dropped, latest first.
    set count [lrepeat [llength $samples] 0]
    foreach index $chosen {
        foreach other [lindex $near $index] {
            lset count $other [expr {[lindex $count $other] + 1}]
        }
    }
    set kept {}
    foreach index [lreverse $chosen] {
        set needed 0
        foreach other [lindex $near $index] {
            if {[lindex $count $other] < 2} {
                set needed 1
                break
            }
        }
        if {$needed} {
            lappend kept $index
        } else {
            foreach other [lindex $near $index] {
                lset count $other [expr {[lindex $count $other] - 1}]
            }
        }
    }

    # Nearest segment that holds the group
    set points {}
    foreach point [lmap index [lreverse $kept] {lindex $samples $index}] {
        lassign $point centre_x centre_y
        set best ""
        foreach segment $segments {
            lassign $segment y low high
            if {$high - $low < $need} continue
            set x [expr {min(max($centre_x - $need / 2.0, $low), $high - $need)}]
            set distance [expr {hypot($x + $need / 2.0 - $centre_x, $y + $row_height / 2.0 - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [expr {round($x)}] $y]
            }
        }
        lappend points [lrange $best 1 2]
    }
    return $points
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Creates one group with its lower left corner at x y (database units), its
# inputs on the group's tie cells and its flop's clock on clock_net. Of the
# cells, only the combinational spares are dont_touch, because the tree
# builder must be free to drive the flop.
proc spare_insert_group {index x y clock_net} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set site_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
    set prefix [format "spare_%02d" $index]

    set ties [dict create]
    foreach level {low high} {
        dict set ties $level [odb::dbNet_create $block ${prefix}_$level]
    }
    set created {}
    set row_y $y
    foreach row $::spare_rows {
        set cursor $x
        foreach entry $row {
            lassign $entry suffix master_name inputs
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spare master $master_name not found"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            spare_join_region $inst
            set cursor [expr {$cursor + [$master getWidth]}]
            lappend created $inst

            if {[dict exists $::spare_tie_pins $master_name]} {
                set level [expr {[string match TIELO* $master_name] ? "low" : "high"}]
                [$inst findITerm [dict get $::spare_tie_pins $master_name]] connect [dict get $ties $level]
                continue
            }
            foreach {pin level} $inputs {
                [$inst findITerm $pin] connect [dict get $ties $level]
            }
            if {[string match SDF* $master_name]} {
                [$inst findITerm CLK] connect $clock_net
            } else {
                $inst setDoNotTouch 1
            }
        }
        set row_y [expr {$row_y + $site_height}]
    }

    # The tie nets are dont_touch once connected, or repair gives each input
    # of the flop, which is not, a tie cell of its own.
    dict for {level net} $ties {
        $net setDoNotTouch 1
    }
    return $created
}

# A spare placed inside a placement region joins the region's group, since
# legalization moves every other cell out of a region.
proc spare_join_region {inst} {
    set box [$inst getBBox]
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach boundary [$region getBoundaries] {
            if {[$box xMin] >= [$boundary xMin] && [$box xMin] < [$boundary xMax]
                && [$box yMin] >= [$boundary yMin] && [$box yMin] < [$boundary yMax]} {
                $group addInst $inst
                return
            }
        }
    }
}

# Inserts the groups and writes where each one went.
proc spare_insert_groups {reach sample clock_port report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set width [expr {max([spare_row_width 0], [spare_row_width 1]) / double($units)}]
    set points [spare_group_points $reach $sample $width]

    set out [open $report w]
    puts $out [format "%-10s %10s %10s" group x_um y_um]
    set index 0
    foreach point $points {
        lassign $point x y
        spare_insert_group $index $x $y $clock_net
        puts $out [format "%-10s %10.3f %10.3f" [format "spare_%02d" $index] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr index
    }
    close $out
    puts "spare groups: $index for a reach of $reach um"
    return $index
}

proc spare_row_width {row} {
    set width 0
    foreach entry [lindex $::spare_rows $row] {
        incr width [[[ord::get_db] findMaster [lindex $entry 1]] getWidth]
    }
    return $width
}
