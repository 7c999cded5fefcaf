# ==============================================================================
# floorplan_wide.tcl : top floorplan with two wide SRAMs a bank
# ==============================================================================

source flow/txe_top/setup.tcl

read_kit_lefs
read_lef $sram_lef
read_lef $tile_lef
read_corners
read_macro_views
read_verilog $build/1_synth.v
link_design $design
read_constraints $func_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set site_width     0.054
set row_height     0.270
set core_margin    0.540
set utilization    0.52
set aspect         1.5
set tile_channel_h 8.100
set tile_channel_v 2.160
set halo_x         1.080
set halo_y         0.540
set pin_channel    10.044
set spine_growth   16.200

# Scan adds 0.0729 um2 to each flop. Placement, with buffers on the ports,
# electrical and setup repair and the taps, added 18% to the scan netlist of
# the top when it was first placed with the tile's timing view.
set repair_growth  1.18

# ------------------------------------------------------------------------------
# Measured areas
# ------------------------------------------------------------------------------
set tiles {}
set srams {}
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "txe_tile"} {
        lappend tiles $inst
    } elseif {[$master getName] eq $sram_macro} {
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match DFFHQN* [$master getName]]} {
            incr flop_count
        }
    }
}
if {[llength $tiles] != 8 || [llength $srams] != 4} {
    error "floorplan: expected 8 tiles and 4 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set top_area    [expr {($cell_area + $flop_count * 0.0729) * $repair_growth}]
set sram_area   [expr {4 * $sram_width * $sram_height}]
set tile_area   [expr {8 * $tile_width * $tile_height}]
set free_area   [expr {($top_area + $sram_area) / $utilization}]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# The die is the array's element pitch, frozen with the RTL. It was sized from
# the measured areas of the signed-off build (spec section 4): 52% outside
# the tiles, 1.5:1, and a height that is a multiple of two rows, so that the
# width is a whole number of sites. The netlist no longer changes it, and the
# figures below it are reported only. The bank stack (two SRAMs, their halos
# and the channel between the tile rows) must still fit.
set die_width    270.540
set die_height   180.360
set core_area    [expr {$tile_area + $free_area}]
set area_height  [expr {(-$core_margin + sqrt($core_margin * $core_margin + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set stack_height [expr {2 * $sram_height + 2 * $halo_y + $tile_channel_h}]
if {$stack_height + 2 * $core_margin > $die_height} {
    error "floorplan: the bank stack of [format %.3f $stack_height] um does not fit a die of $die_height um"
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$die_width - $core_margin}]
set core_top    [expr {$die_height - $core_margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# The channel between the tile rows is centred on the die. Tile origins are
# kept on a 0.432 um grid, common to the sites and the M3 and M5 tracks, so
# the tiles' pins stay on the top's tracks.
set middle_y      [expr {$die_height / 2.0}]
set channel_south [snap [expr {$middle_y - $tile_channel_h / 2.0}] $row_height]
set channel_north [expr {$channel_south + $tile_channel_h}]
set south_row_y   [expr {$channel_south - $tile_height}]
set north_row_y   $channel_north
if {$south_row_y < $core_bottom || $north_row_y + $tile_height > $core_top} {
    error "floorplan: tiles of [format %.3f $tile_height] um do not fit a die of [format %.3f $die_height] um"
}

set tile_grid 0.432
set west_outer [snap_up $core_left $tile_grid]
set east_outer [snap_down [expr {$core_right - $tile_width}] $tile_grid]
set column_x [list \
    $west_outer \
    [snap_up [expr {$west_outer + $tile_width + $tile_channel_v}] $tile_grid] \
    [snap_down [expr {$east_outer - $tile_width - $tile_channel_v}] $tile_grid] \
    $east_outer]
set memory_left  [expr {[lindex $column_x 1] + $tile_width}]
set memory_right [lindex $column_x 2]
set memory_width [expr {$memory_right - $memory_left}]
set bank_width   [expr {2 * $sram_width + 2 * $pin_channel}]
set edge_strip   [expr {($memory_width - $bank_width) / 2.0}]
if {$edge_strip < 2 * $halo_x} {
    error "floorplan: memory column of [format %.3f $memory_width] um is narrower than the banks"
}

# Height beyond the stack first widens the spine, then makes a north strip and
# a south strip, three to one.
set surplus     [expr {$core_top - $core_bottom - $stack_height}]
set spine_extra [expr {min($surplus, $spine_growth)}]
set strips      [expr {$surplus - $spine_extra}]
set north_strip [expr {0.75 * $strips}]
set south_strip [expr {0.25 * $strips}]
set bank0_y     [snap_down [expr {$core_top - $north_strip - $sram_height}] 0.048]
set bank1_y     [snap_up [expr {$core_bottom + $south_strip}] 0.048]
set spine_south [expr {$bank1_y + $sram_height + $halo_y}]
set spine_north [expr {$bank0_y - $halo_y}]
if {$spine_south > $channel_south || $spine_north < $channel_north} {
    error "floorplan: the spine does not meet the channel between the tile rows"
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# Tile k sits in column k/2, in the south row for odd k. The north row is
# mirrored so that every tile's pin edge faces the channel.
foreach inst $tiles {
    regexp {u_tile(\d)} [$inst getName] -> index
    set x [lindex $column_x [expr {$index / 2}]]
    if {$index % 2} {
        place_macro -macro_name [$inst getName] -location [list $x $south_row_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_row_y] -orientation MX
    }
}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# W0 (sram[0], bits 255:0 of the row, tiles 0 to 3) stands west of the
# column's centre line with its pins facing west, and W1 (sram[1], bits
# 511:256, tiles 4 to 7) east of it, mirrored, with its pins facing east. The
# two abut back to back, because the gap that snapping both to the sites
# leaves breaks the M4 spacing. The pin channels lie on the outer sides, so
# each quad reads its half of the row from the macro on its own side.
# Address and control pins are at the north end of every SRAM.
set centre_line [snap [expr {($memory_left + $memory_right) / 2.0}] $site_width]
set sram_x [list [expr {$centre_line - $sram_width}] $centre_line]
set sram_orientation {R0 MY}
foreach inst $srams {
    if {![regexp {u_bank(\d)} [$inst getName] -> bank] || ![regexp {sram\\?\[(\d)} [$inst getName] -> index]} {
        error "floorplan: cannot tell bank and index of [$inst getName]"
    }
    set x [lindex $sram_x $index]
    set y [expr {$bank ? $bank1_y : $bank0_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $sram_orientation $index]
}

# ------------------------------------------------------------------------------
# Rows and blockages
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {2 * $halo_x}]

# The gaps between the tile columns carry only wires.
foreach {left right} $column_x {
    set x1 [expr {$left + $tile_width}]
    create_blockage -region [list $x1 $south_row_y $right $channel_south]
    create_blockage -region [list $x1 $channel_north $right [expr {$north_row_y + $tile_height}]]
}

# ------------------------------------------------------------------------------
# Register regions
# ------------------------------------------------------------------------------
# Each region holds the registers whose names match its pattern, and other
# cells may share it. Where half is given, only bits of that half of the row
# (256 bits each) are taken.
proc add_region {name box pattern count {half ""}} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $::units)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName] -> bit] && ($half eq "" || $bit / 256 == $half)} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != $count} {
        error "floorplan: region $name holds $members registers, expected $count"
    }
    lappend ::regions [list $name {*}$box $members]
}
set regions {}

# The outer channels are about 78 um apart, and the ready decision can take
# no register, so each bank's address and control registers stay in the
# spine beside the column's centre line, bank 0's in its north half and
# bank 1's in its south half, rather than at the SRAMs' pin corners. Their
# path to the SRAM pins has most of a cycle.
set control_x1   [snap [expr {$centre_line - $pin_channel}] $site_width]
set control_x2   [snap [expr {$centre_line + $pin_channel}] $site_width]
set spine_middle [snap [expr {($spine_south + $spine_north) / 2.0}] $row_height]
set control_rows [expr {4 * $row_height}]
add_region bank0_control [list $control_x1 $spine_middle $control_x2 [expr {$spine_middle + $control_rows}]] \
    {^u_bank0\.()(?:enable_q|write_q|row_q\\?\[\d\\?\])\$} 10
add_region bank1_control [list $control_x1 [expr {$spine_middle - $control_rows}] $control_x2 $spine_middle] \
    {^u_bank1\.()(?:enable_q|write_q|row_q\\?\[\d\\?\])\$} 10

# The read and write data registers of each SRAM stand in the pin channel
# beside its pin edge, so that the control path keeps the edge strips.
foreach bank {0 1} {
    set y [expr {$bank ? $bank1_y : $bank0_y}]
    foreach index {0 1} {
        if {$index == 0} {
            set x2 [lindex $sram_x 0]
            set x1 [expr {$x2 - $pin_channel}]
        } else {
            set x1 [expr {[lindex $sram_x 1] + $sram_width}]
            set x2 [expr {$x1 + $pin_channel}]
        }
        add_region bank${bank}_channel$index [list $x1 $y $x2 [expr {$y + $sram_height}]] \
            [format {^u_bank%d\.(?:read_data|write_data_q)\\?\[(\d+)\\?\]\$} $bank] 512 $index
    }
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Every row segment gets its own taps, at most 50 um apart and centred, so no
# cell is beyond 25 um of a tap in its row, also in short rows beside macros.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width  [um [$tap_master getWidth]]
set tap_count  0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set x1   [um [$box xMin]]
    set x2   [um [$box xMax]]
    set taps [expr {int(ceil(($x2 - $x1) / 50.0))}]
    set step [expr {($x2 - $x1) / $taps}]
    for {set i 0} {$i < $taps} {incr i} {
        set x [expr {$x1 + [snap [expr {$step * ($i + 0.5) - $tap_width / 2.0}] $site_width]}]
        set tap [odb::dbInst_create $block $tap_master TAP_[incr tap_count]]
        $tap setOrient [$row getOrient]
        $tap setLocation [expr {round($x * $units)}] [$box yMin]
        $tap setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set m5_pitch   0.048
set m5_offset  0.012
set m6_pitch   0.064
set m6_offset  0.016
set pin_pitch  0.576

proc bits {name width} {
    set result {}
    for {set i 0} {$i < $width} {incr i} {
        lappend result "$name\[$i\]"
    }
    return $result
}

proc edge_pins {names edge_y centre} {
    set first [expr {$centre - $::pin_pitch * ([llength $names] - 1) / 2.0}]
    set i 0
    foreach name $names {
        set x [expr {[snap [expr {$first + $i * $::pin_pitch - $::m5_offset}] $::m5_pitch] + $::m5_offset}]
        place_pin -pin_name $name -layer M5 -location [list $x $edge_y] -pin_size {0.024 0.240} -force_to_die_boundary
        incr i
    }
}

# Clock and resets at the centre of the north edge. The banks reach the top
# of the core, so the router port enters over the edge strips beside them. The
# control path (instruction queue, descriptors, sequencer, input queues) runs
# up the east edge strip, so the receive side and the instruction port are on
# the east and the transmit side, fed from the row buffer, on the west.
set centre_x [expr {[snap [expr {$die_width / 2.0 - $m5_offset}] $m5_pitch] + $m5_offset}]
# The pins stay where release 1.0.1 has them, centred on its edge strips,
# which its four 16.72-um SRAMs a bank left 16.51 um wide.
set release_edge_strip [expr {($memory_width - 4 * 16.72 - 2 * $pin_channel) / 2.0}]
set west_strip_x [expr {$memory_left + $release_edge_strip / 2.0}]
set east_strip_x [expr {$memory_right - $release_edge_strip / 2.0}]
edge_pins {clk} $die_height $centre_x
edge_pins {rst_n} $die_height [expr {$centre_x - $pin_pitch}]
edge_pins {ring_clk ring_rst_n} $die_height [expr {$centre_x + 1.5 * $pin_pitch}]
edge_pins [concat rtr_tx_valid [bits rtr_tx_data 37] rtr_tx_credit [bits rtr_tx_credit_channel 5]] $die_height $west_strip_x
edge_pins [concat rtr_rx_valid [bits rtr_rx_data 37] rtr_rx_credit [bits rtr_rx_credit_channel 5]] $die_height $east_strip_x
edge_pins [concat ins_valid [bits ins_data 64] ins_ready ins_idle] 0 $east_strip_x

# Ring and scan pins on M6, each input on the west edge and its output on the
# east edge at the same height, so that abutted elements connect. They sit in
# the channel between the tile rows, half below and half above the M6 supply
# pair at mid-height (0.672 um wide).
set pairs {}
foreach i {0 1 2 3 4 5 6 7} {
    lappend pairs "ring_in_data\[$i\]" "ring_out_data\[$i\]"
}
lappend pairs "ring_in_cmd\[0\]" "ring_out_cmd\[0\]" "ring_in_cmd\[1\]" "ring_out_cmd\[1\]"
foreach i {0 1 2 3 4 5 6 7 8} {
    lappend pairs "scan_in\[$i\]" "scan_out\[$i\]"
}
lappend pairs scan_en scan_en_out

set side_pitch [expr {5 * $m6_pitch}]
set half       [expr {[llength $pairs] / 4}]
set i 0
foreach {west east} $pairs {
    if {$i < $half} {
        set y [expr {$middle_y - 0.336 - 0.640 - ($half - 1 - $i) * $side_pitch}]
    } else {
        set y [expr {$middle_y + 0.336 + 0.640 + ($i - $half) * $side_pitch}]
    }
    set y [expr {[snap [expr {$y - $m6_offset}] $m6_pitch] + $m6_offset}]
    place_pin -pin_name $west -layer M6 -location [list 0 $y] -pin_size {0.240 0.032} -force_to_die_boundary
    place_pin -pin_name $east -layer M6 -location [list $die_width $y] -pin_size {0.240 0.032} -force_to_die_boundary
    incr i
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set free_core [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $tile_area}]
set report [open $build/reports/2_floorplan.txt w]
puts $report [format "%-34s %10.1f um2" "synthesized top cell area" $cell_area]
puts $report [format "%-34s %10d"       "flops to be swapped for scan" $flop_count]
puts $report [format "%-34s %10.1f um2" "top cell area, placed estimate" $top_area]
puts $report [format "%-34s %10.1f um2" "SRAM area" $sram_area]
puts $report [format "%-34s %10.3f x %.3f um" "tile outline" $tile_width $tile_height]
puts $report [format "%-34s %10.1f um2" "tile footprints" $tile_area]
puts $report [format "%-34s %10.3f um" "die height for 52%" [expr {$area_height + 2 * $core_margin}]]
puts $report [format "%-34s %10.3f um" "die height for the bank stack" [expr {$stack_height + 2 * $core_margin}]]
puts $report [format "%-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-34s %10.2f um2" "die area" [expr {$die_width * $die_height}]]
puts $report [format "%-34s %10.1f um2" "core outside the tiles" $free_core]
puts $report [format "%-34s %10.1f %%" "planned top utilization" [expr {100.0 * ($top_area + $sram_area) / $free_core}]]
puts $report [format "%-34s %10.3f um" "memory column width" $memory_width]
puts $report [format "%-34s %10.3f um" "edge strips" $edge_strip]
puts $report [format "%-34s %10.3f um" "pin channels" $pin_channel]
puts $report [format "%-34s %10.3f um" "centre line" $centre_line]
puts $report [format "%-34s %10.3f to %.3f um" "W0" [lindex $sram_x 0] [expr {[lindex $sram_x 0] + $sram_width}]]
puts $report [format "%-34s %10.3f to %.3f um" "W1" [lindex $sram_x 1] [expr {[lindex $sram_x 1] + $sram_width}]]
foreach entry $regions {
    lassign $entry name x1 y1 x2 y2 members
    puts $report [format "%-34s %10.3f %.3f %.3f %.3f um, %d registers" "region $name" $x1 $y1 $x2 $y2 $members]
}
puts $report [format "%-34s %10.3f um" "north strip" [expr {$core_top - $bank0_y - $sram_height}]]
puts $report [format "%-34s %10.3f to %.3f um" "spine" $spine_south $spine_north]
puts $report [format "%-34s %10.3f to %.3f um" "channel between tile rows" $channel_south $channel_north]
puts $report [format "%-34s %10.3f um" "south strip" [expr {$bank1_y - $core_bottom}]]
puts $report [format "%-34s %10d" "taps" $tap_count]
close $report

save_stage 2_floorplan
