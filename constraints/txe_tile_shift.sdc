# ==============================================================================
# txe_tile_shift.sdc : lane tile, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is held
# open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Half the shift period outside the tile, as for the element's own scan pins.
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 5000 [get_ports scan_in]
set_input_delay  {*}$core -min 0    [get_ports scan_in]
set_output_delay {*}$core -max 5000 [get_ports scan_out]
set_output_delay {*}$core -min 0    [get_ports scan_out]

# ------------------------------------------------------------------------------
# Operand, drain and reset ports
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max 5000 [get_ports {op_* rst_n}]
set_input_delay  {*}$core -min 0    [get_ports {op_* rst_n}]
set_output_delay {*}$core -max 5000 [get_ports dr_*]
set_output_delay {*}$core -min 0    [get_ports dr_*]
