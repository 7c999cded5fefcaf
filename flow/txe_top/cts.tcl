# ==============================================================================
# cts.tcl : top clock trees, SRAM clock lead and timing repair
# ==============================================================================

source flow/txe_top/setup.tcl
source flow/lib/scan.tcl

load_top_modes 5_place
puts "port buffers kept: [keep_port_buffers]"
use_cells $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set srams [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_macro ? [$inst getName] : [continue]}
}]]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, far ahead
# of their registers. Their clock pins are taken off until the register tree
# stands.
foreach name $srams {
    [[$block findInst $name] findITerm clk] disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The tree is routed on M4 to M7, so its wires are estimated as M5 (19 ohm/um)
# instead of the platform's 51 ohm/um. The tiles' clock pins carry the tiles'
# own tree delay in their timing view, which the tree builder balances.
set_wire_rc -clock -layer M5

build_clock_tree $clock_root $clock_buffers $clock_max_skew $clock_max_slew \
    -sink_clustering_size         32 \
    -sink_clustering_max_diameter 50
connect_supplies
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock lead
# ------------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, which keeps the
# pin's 25 fF off the tree. The buffer is fed from the tree net that puts the
# pin nearest sram_lead ahead of the earliest of the registers that drive
# the SRAM's inputs. The sixteen nets whose arrival fits best are tried in turn
# and the pin's arrival is measured each time, because the branch to a far
# net adds wire delay that the estimate does not know. The clock lead is set
# at FF, where the SRAM's hold is checked.
set driver_master [[ord::get_db] findMaster $sram_driver]
set tree_nets {}
foreach net [clock_tree_nets clk] {
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set source $iterm
        }
    }
    if {$source eq ""} {
        set time 0.0
        set time_ss 0.0
        set box [[lindex [$net getBTerms] 0] getBBox]
        set place [list [$box xMin] [$box yMin]]
    } else {
        set pin [[$source getInst] getName]/[[$source getMTerm] getName]
        set time    [clock_arrival $pin clk ff]
        set time_ss [clock_arrival $pin clk ss]
        set place [lrange [$source getAvgXY] 1 2]
    }
    if {$time ne "" && $time_ss ne ""} {
        lappend tree_nets [list $net $time $time_ss {*}$place]
    }
}

# Latest register arrival at SS, the tiles' registers included.
set latest_ss 0.0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set time [clock_arrival [get_full_name $pin] clk ss]
    if {$master eq $sram_macro || $time eq ""} continue
    if {$master eq "txe_tile"} {
        set time [expr {$time + [dict get [block_latency [dict get $tile_lib ss] [get_property $pin slew_max_rise]] max]}]
    }
    set latest_ss [expr {max($latest_ss, $time)}]
}

set lead_report [open $build/reports/6_cts_sram_lead.txt w]
puts $lead_report "SRAM clock pins against the earliest register driving their inputs"
puts $lead_report [format "%-34s %-22s %9s %9s %9s %9s %9s" sram tree_net target_ff pin_ff lead_ff pin_ss lead_ss]
foreach name $srams {
    set inst [$block findInst $name]
    set inputs [lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        expr {[get_property $pin name] eq "clk" ? [continue] : $pin}
    }]
    dict set sram_inputs $name $inputs
    set times {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set time [clock_arrival [get_full_name $pin] clk ff]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "cts: no clocked register drives $name"
    }
    set registers [tcl::mathfunc::min {*}$times]
    set target [expr {$registers - $sram_lead}]

    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $driver_master sram_clock_[regsub -all {\W+} $name _]]
    set branch [odb::dbNet_create $block [$buffer getName]_net]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    [$inst findITerm clk] connect $branch
    $buffer setLocation [expr {$pin_x - [$driver_master getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED

    # The buffer and a short branch take about 20 ps at FF and 35 ps at SS.
    # Each ps that puts the pin more than sram_skew ahead of the latest
    # register at SS counts ten times, so that the skew over the whole tree
    # stays within its bound after routing.
    set ranked {}
    foreach candidate $tree_nets {
        lassign $candidate net time time_ss x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($units)}]
        if {$distance <= 90.0} {
            set cost [expr {abs($time + 20.0 - $target) + 10.0 * max(0.0, $latest_ss - $time_ss - 35.0 - $sram_skew)}]
            lappend ranked [list $cost $net]
        }
    }
    set best ""
    set best_error 1e9
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 15] {
        set net [lindex $pair 1]
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set time [clock_arrival $name/clk clk ff]
        set time_ss [clock_arrival $name/clk clk ss]
        if {$time eq "" || $time_ss eq ""} continue
        set error [expr {abs($time - $target) + 10.0 * max(0.0, $latest_ss - $time_ss - $sram_skew)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "cts: no tree net within 90 um of $name"
    }
    [$buffer findITerm A] connect $best
    dict set sram_rows $name [list $best $registers $target]
}
connect_supplies
detailed_placement
estimate_parasitics -placement

foreach name $srams {
    lassign [dict get $sram_rows $name] net registers target
    set starts [get_fanin -to [dict get $sram_inputs $name] -startpoints_only -flat]
    set row [list $name [$net getName] $target]
    foreach scene {ff ss} {
        set earliest [tcl::mathfunc::min {*}[lmap pin $starts {clock_arrival [get_full_name $pin] clk $scene}]]
        set time [clock_arrival $name/clk clk $scene]
        lappend row $time [expr {$earliest - $time}]
    }
    puts $lead_report [format "%-34s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
}
close $lead_report
set_dont_touch [get_cells sram_clock_*]

# ------------------------------------------------------------------------------
# Scan order by clock branch
# ------------------------------------------------------------------------------
# Each chain keeps its flops and its ends and is taken again in the order of
# the tree's leaves, so that shift hops share their clock path down to the
# last buffer. A hop across branches needs a hold cell at FF. The chain's end
# is the buffer nearest the last flop on the way to its lock-up latch.
proc lockup_end_driver {k} {
    set latch [[ord::get_db_block] findInst scan_out_${k}_lockup]
    if {$latch eq "NULL"} {
        error "scan: no lock-up latch on scan_out\[$k\]"
    }
    # Placement repair can take out the buffer in front of the latch. A new
    # one then goes at the latch, so the reorder moves only a buffer input
    # and the last flop's functional loads stay where they are.
    set block  [ord::get_db_block]
    set tail   [[$latch findITerm D] getNet]
    set driver [scan_net_driver $tail]
    set alone  [expr {[llength [$tail getITerms]] == 2 && [llength [$tail getBTerms]] == 0}]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] || !$alone} {
        set net    [odb::dbNet_create $block scan_out_${k}_end]
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_${k}_end_driver]
        [$driver findITerm A] connect $tail
        [$driver findITerm Y] connect $net
        [$latch findITerm D] connect $net
        $driver setLocation {*}[$latch getLocation]
        $driver setPlacementStatus PLACED
        return $driver
    }
    while {1} {
        set input  [[$driver findITerm A] getNet]
        set source [scan_net_driver $input]
        if {$source eq "" || [string match SDF* [[$source getMaster] getName]]} {
            return $driver
        }
        set alone [expr {[llength [$input getITerms]] == 2 && [llength [$input getBTerms]] == 0}]
        if {![regexp {^(BUF|HB)} [[$source getMaster] getName]] || !$alone} {
            return $driver
        }
        set driver $source
    }
}

for {set k 0} {$k < 9} {incr k} {
    if {$k < 8} {
        set source [[[$block findInst u_tile$k] findITerm scan_out] getNet]
    } else {
        set source [[$block findBTerm "scan_in\[8\]"] getNet]
    }
    set chain [scan_reorder_by_clock $source [lockup_end_driver $k]]
    scan_write_chain $chain $build/reports/6_cts_scan_chain_$k.txt
    puts "scan chain $k: [llength $chain] top flops in clock order"
}
puts "idle buffers removed: [scan_remove_idle_buffers]"
set electrical 0
foreach check {max_slew max_capacitance max_fanout} {
    incr electrical [count_violations $check]
}
if {$electrical > 0} {
    repair_design
}
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------
# Reading the constraints again moves every port budget onto the mean register
# arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_tree $build/reports/6_cts_clock.txt "tree built" {ss ff} $tile_lib

set report $build/reports/6_cts_timing.txt
report_top_timing $report "before repair"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Both modes are loaded, so hold is repaired on the scan shift paths too.
repair_setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $hold_margin
set_dont_use $hold_cells
connect_supplies

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_top_timing $report "after repair" -append
report_clock_tree $build/reports/6_cts_clock.txt "after repair" {ss ff} $tile_lib -append
report_design_area

save_stage 6_cts
