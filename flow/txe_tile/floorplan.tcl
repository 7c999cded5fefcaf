# ==============================================================================
# floorplan.tcl : lane tile outline, rows, taps and pins
# ==============================================================================

source flow/txe_tile/setup.tcl

read_kit_lefs
read_corners
read_verilog $build/1_synth.v
link_design $design
read_constraints $func_sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The outline is the array's tile pitch, frozen with the RTL. It was sized
# from the routed tile of the signed-off build (spec section 4): 58% of the
# scan netlist's area with a 10% allowance and the taps, at the plan's aspect
# of 113 by 60 um, tall in y. The netlist no longer changes it.
set margin      0.54
set core_width  34.884
set core_height 65.880
set tap_spacing 25.0
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------
# Reported only. Scan growth is counted from the flops that the scan step
# will swap.
set db_units   [[ord::get_db_block] getDbUnitsPerMicron]
set synth_area 0.0
set scan_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
    set synth_area [expr {$synth_area + $area}]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive flavour]} {
        set twin [[ord::get_db] findMaster SDF${edge}x${drive}_${flavour}]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $db_units / $db_units - $area}]
    }
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $build/reports/2_floorplan.txt w]
puts $report [format "%-26s %10.1f um2" "synthesized cell area" $synth_area]
puts $report [format "%-26s %10.1f um2" "scan flop growth" $scan_area]
puts $report [format "%-26s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-26s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-26s %10.2f um2" "die area" [expr {$die_width * $die_height}]]
puts $report [format "%-26s %10.1f %%" "scan netlist on the core" [expr {100.0 * ($synth_area + $scan_area) / ($core_width * $core_height)}]]
close $report

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance $tap_spacing -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin is on the north edge, which faces the channel between the
# tile rows in R0 (the north row of tiles is mirrored). Lanes run west to
# east, each with its operand and drain bits together, so lane l sits under
# bits [16l+15:16l] of op_a, op_b and dr_data. Clock and control pins are in
# the middle, scan_in at the west end and scan_out at the east end.
set lanes    4
set corner   1.0
set ends     1.0
set control  4.0
set lane_pitch [expr {($die_width - 2 * $corner - 2 * $ends - $control) / $lanes}]

proc edge_region {begin width} {
    return [format "top:%.3f-%.3f" $begin [expr {$begin + $width}]]
}

set_io_pin_constraint -pin_names scan_in  -region [edge_region $corner $ends]
set_io_pin_constraint -pin_names scan_out -region [edge_region [expr {$die_width - $corner - $ends}] $ends]
set_io_pin_constraint -pin_names {clk rst_n scan_en op_valid op_kind op_entry[0] op_entry[1] op_entry[2] dr_valid} \
    -region [edge_region [expr {$corner + $ends + 2 * $lane_pitch}] $control]

for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    foreach bus {op_a op_b dr_data} {
        for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    set begin [expr {$corner + $ends + $lane * $lane_pitch + ($lane >= 2 ? $control : 0)}]
    set_io_pin_constraint -pin_names $names -region [edge_region $begin $lane_pitch]
}

place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance $corner \
    -exclude left:* -exclude right:* -exclude bottom:*

# The pins are fixed, since the top's channel registers are placed to them.
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

save_stage 2_floorplan
