# ==============================================================================
# txe_tile_func.sdc : lane tile, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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
# Operand, drain and reset ports
# ------------------------------------------------------------------------------
# Both ends of every tile port are registers, op_* launched by the top's C3
# registers in the channel and dr_* captured in the spine, so the period is
# split evenly: half the period outside the tile (grade.tcl) and the rest inside.
set core [at_mean_arrival clk]

set_input_delay  {*}$core -max $half_period [get_ports {op_* rst_n}]
set_input_delay  {*}$core -min 0   [get_ports {op_* rst_n}]
set_output_delay {*}$core -max $half_period [get_ports dr_*]
set_output_delay {*}$core -min 0   [get_ports dr_*]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# scan_en is left free here so that the chain's short register-to-register
# hops are timed at the core clock and get hold repair in the layout flow.
set_input_delay  {*}$core -max $half_period [get_ports {scan_en scan_in}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in}]
set_output_delay {*}$core -max $half_period [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]
