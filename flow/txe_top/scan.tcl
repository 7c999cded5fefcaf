# ==============================================================================
# scan.tcl : top scan flops and the nine chains
# ==============================================================================

source flow/txe_top/setup.tcl
source flow/lib/scan.tcl

load_top_stage 3_pdn $func_sdc
use_cells $dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set flops [scan_swap_flops]
connect_supplies
puts "scan flops: [llength $flops]"

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------
# A plain global placement, only to order the chains by location.
global_placement -density uniform

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------
# Flops are sorted by the clock port whose net reaches their CLK pin, through
# buffers, inverters and clock gates.
proc clock_domain {port} {
    set flops {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

set core_flops [clock_domain clk]
set ring_flops [clock_domain ring_clk]
if {[llength $core_flops] + [llength $ring_flops] != [llength $flops]} {
    error "scan: [llength $flops] scan flops, but [llength $core_flops] on clk and [llength $ring_flops] on ring_clk"
}

# ------------------------------------------------------------------------------
# Synchronizer pairs
# ------------------------------------------------------------------------------
# A synchronizer's first stage must feed only its second stage, also in the
# chain, so the two are kept together as one unit and the second stage takes
# its scan input from the net on its own D pin.
set second_of {}
foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} continue
    set second {}
    set nets [list [[$inst findITerm QN] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && [$iterm getIoType] eq "INPUT"} {
            lappend nets [[$load findITerm Y] getNet]
        }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[string match *second_stage* [$load getName]] && [[$iterm getMTerm] getName] eq "D"} {
                lappend second $load
            }
        }
    }
    if {[llength $second] != 1} {
        error "scan: no single second stage behind [$inst getName]"
    }
    dict set second_of [$inst getName] [lindex $second 0]
}
set seconds [dict values $second_of]

proc units_of {domain} {
    set units {}
    foreach inst $domain {
        if {[lsearch -exact $::seconds $inst] >= 0} continue
        if {[dict exists $::second_of [$inst getName]]} {
            lappend units [list $inst [dict get $::second_of [$inst getName]]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# Nearest neighbour from a start point. A unit whose last flop drives a port
# is not left at the end, where it would share its net with scan_out.
proc nearest_order {units start} {
    set left   $units
    set order  {}
    lassign $start x y
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $left {
            lassign [centre [lindex $unit 0]] ux uy
            set distance [expr {abs($ux - $x) + abs($uy - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $unit
        lassign [centre [lindex $unit end]] x y
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set last [[[lindex $order $index end] findITerm QN] getNet]
        if {$last eq "NULL" || [llength [$last getBTerms]] == 0} break
    }
    set unit  [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $unit]]
    return [concat {*}$order]
}

# Chains 0 to 7 share the core flops by location: four columns west to east,
# each with the same number of units, and in each column the northern half
# goes to the north tile (even k) and the southern half to the south tile.
set core_units [lsort -integer -index 0 [lmap unit [units_of $core_flops] {
    list [lindex [centre [lindex $unit 0]] 0] $unit
}]]
set column_size [expr {double([llength $core_units]) / 4}]
set groups {}
for {set column 0} {$column < 4} {incr column} {
    set first [expr {round($column * $column_size)}]
    set last  [expr {round(($column + 1) * $column_size) - 1}]
    set column_units [lsort -integer -decreasing -index 0 [lmap entry [lrange $core_units $first $last] {
        list [lindex [centre [lindex $entry 1 0]] 1] [lindex $entry 1]
    }]]
    set half [expr {[llength $column_units] / 2}]
    dict set groups [expr {2 * $column}]     [lmap entry [lrange $column_units 0 [expr {$half - 1}]] {lindex $entry 1}]
    dict set groups [expr {2 * $column + 1}] [lmap entry [lrange $column_units $half end] {lindex $entry 1}]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
# Every scan flop takes scan_en. The chain starts on the net before it, and the
# last QN drives the chain's scan_out through a lock-up latch at the last flop.
# The latch is open while the chain's clock is low, so scan_out changes half a
# cycle after the shift edge and the abutted neighbour keeps about half a
# cycle of hold margin. Its clock pin hangs on the clock port's net, so the
# tree treats it as one more register.
set enable_net [[$block findBTerm scan_en] getNet]

proc stitch {chain input output clock} {
    set block [ord::get_db_block]
    set previous $input
    foreach inst $chain {
        [$inst findITerm SE] connect $::enable_net
        if {[lsearch -exact $::seconds $inst] >= 0} {
            [$inst findITerm SI] connect [[$inst findITerm D] getNet]
        } else {
            [$inst findITerm SI] connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # A buffer at the last flop feeds the latch, so the chain's end is a
    # buffer input when the chains are reordered after the tree. The names
    # keep no brackets of the port's, which the extracted parasitics would
    # read as a bus bit.
    set name       [string map {[ _ ] {}} $output]
    set output_net [[$block findBTerm $output] getNet]
    scan_remove_drivers $output_net
    set latch_net [odb::dbNet_create $block ${name}_tail]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_driver]
    set latch  [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] ${name}_lockup]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $latch_net
    [$latch findITerm D] connect $latch_net
    [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$latch findITerm Q] connect $output_net
    foreach inst [list $driver $latch] {
        $inst setLocation {*}[[lindex $chain end] getLocation]
        $inst setPlacementStatus PLACED
    }
}

# Chain k: scan_in[k], tile k's own chain, the top flops of group k, scan_out[k]
for {set k 0} {$k < 8} {incr k} {
    set tile  [$block findInst u_tile$k]
    set input [[$block findBTerm "scan_in\[$k\]"] getNet]
    if {[[$tile findITerm scan_in] getNet] ne $input} {
        error "scan: u_tile$k scan_in is not on scan_in\[$k\]"
    }
    set tile_out [[$tile findITerm scan_out] getNet]
    if {$tile_out eq "NULL"} {
        set tile_out [odb::dbNet_create $block u_tile${k}_scan_out]
        [$tile findITerm scan_out] connect $tile_out
    }
    set box [$tile getBBox]
    set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$k % 2 ? [$box yMax] : [$box yMin]}]]
    set chain [nearest_order [dict get $groups $k] $start]
    stitch $chain $tile_out "scan_out\[$k\]" clk
    scan_write_chain [concat [list $tile] $chain] $build/reports/4_scan_chain_$k.txt
    puts "scan chain $k: u_tile$k and [llength $chain] top flops"
}

# Chain 8: scan_in[8], the ring_clk flops, scan_out[8]
set input [[$block findBTerm "scan_in\[8\]"] getNet]
set pin [[lindex [[$block findBTerm "scan_in\[8\]"] getBPins] 0] getBBox]
set chain [nearest_order [units_of $ring_flops] [list [$pin xMax] [$pin yMin]]]
stitch $chain $input "scan_out\[8\]" ring_clk
scan_write_chain $chain $build/reports/4_scan_chain_8.txt
puts "scan chain 8: [llength $chain] ring flops"

connect_supplies
save_stage 4_scan
