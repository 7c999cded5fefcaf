# ==============================================================================
# place_revb.tcl : top placement with spare groups
# ==============================================================================

source flow/txe_top/setup.tcl

load_top_stage 4_scan $func_sdc
use_cells $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The clock tree will clock the SRAMs 40 ps ahead of the registers that drive
# them. Until then the ideal clock carries that lead, so that repair neither
# pads the SRAM inputs for hold nor counts on setup time that it will lose.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_macro" *] -filter "name == clk"]
set_clock_latency -40 $sram_clocks

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density 0.62

# ------------------------------------------------------------------------------
# Ports and electrical repair
# ------------------------------------------------------------------------------
# A buffer on every port that switches. Repair then fixes slew, capacitance
# and fanout, which also builds the buffer tree of scan_en.
estimate_parasitics -placement
buffer_ports -inputs -outputs
keep_port_buffers
repair_design
connect_supplies

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup only, keeping the logic as synthesized so that the equivalence check
# stays simple.
repair_setup -setup_margin 10 -skip_pin_swap
connect_supplies

# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Groups are placed until every free row lies within spare_reach of one,
# the channels between the tiles and the pin channels included,
# so that each cell has every kind of spare near. Detailed
# placement legalizes them with the rest.
source flow/lib/spares.tcl
set spare_reach  10.0
set spare_sample 2.0
spare_insert_groups $spare_reach $spare_sample clk $build/reports/5_place_spares.txt
connect_supplies

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing at SS, before the clock tree
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set report $build/reports/5_place_timing.txt
close [open $report w]
foreach command {
    {puts "setup at ss"}
    {report_worst_slack -max -digits 1}
    {report_tns -max -digits 1}
    {puts "hold at ff, ideal clock"}
    {report_worst_slack -min -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout}
    {report_checks -path_delay max -scenes ss -group_path_count 20 -format end}
    {report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1}
} {
    tee -file $report -append -quiet $command
}
report_design_area

save_stage 5_place
write_verilog -remove_cells [list $tap_cell] $build/5_place.v
