# ==============================================================================
# final.tcl : top final database, netlist, abstract and reports
# ==============================================================================

source flow/txe_top/setup.tcl

set ::clock_tree_built 1
load_top_modes 8_eco
set physical [list $tap_cell {*}$fill_cells]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Database, netlist and abstract
# ------------------------------------------------------------------------------
save_stage 9_final
write_verilog -remove_cells $physical $build/9_final.v

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
# The port drivers of the constraints are in these figures. The insertion
# delay handed off is the one of the timing views, which are written without
# them. The constraints are read again on the extracted wires, so that the
# port budgets count from the register that is nearest the mean on them.
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
read_modes
report_top_timing $build/reports/9_final_timing.txt "final, extracted"
lassign [report_clock_tree $build/reports/9_final_clock.txt "final, extracted" {ss ff} $tile_lib] insertion skew

# ------------------------------------------------------------------------------
# Static IR drop estimate
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the analysis. They
# take the extraction rules' values. The grid is fed over its M9 straps, the
# macro's supply pins, with the cells' power from their Liberty.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ir_report $build/reports/9_final_ir.txt
close [open $ir_report w]
foreach net {VDD VSS} {
    tee -file $ir_report -append -quiet [list analyze_power_grid -net $net -corner ss -source_type STRAPS]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
# Cells and area are the top's own, without the tiles, the SRAMs, taps and
# fillers. Utilization is that of the top's cells, taps and SRAMs over the
# core outside the tiles. Slack is reported by corner_timing.tcl, a session
# for each mode and corner.
set cells 0
set cell_area 0.0
set tap_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set name [$master getName]
    if {$name eq "txe_tile"} {
        set tile_area [expr {$tile_area + $area}]
    } elseif {$name eq $sram_macro} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {$name eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {$name ni $fill_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set die  [$block getDieArea]
set core [$block getCoreArea]
set free_core [expr {double([$core dx]) * [$core dy] / $units / $units - $tile_area}]

set out [open $build/reports/9_final_summary.txt w]
puts $out [format "%-30s %8.1f ps" "clock insertion delay ss" $insertion]
puts $out [format "%-30s %8.1f ps" "clock skew ss" $skew]
puts $out [format "%-30s %8.3f x %.3f um" "die" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts $out [format "%-30s %8d" "top cells" $cells]
puts $out [format "%-30s %8.1f um2" "top cell area" $cell_area]
puts $out [format "%-30s %8.1f %%" "top utilization" [expr {100.0 * ($cell_area + $tap_area + $sram_area) / $free_core}]]
close $out
