# ==============================================================================
# txe_top_wide_func.sdc : element top level, functional mode, wide-memory derivative
# ==============================================================================

source /opt/signoff/sdc.tcl
source constraints/grade.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: scan shift is off, and scan_en and scan_en_out stay at 0,
# so the feedthrough between them is timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% at every corner. Its check
# margins grow by 10% at both ends, which gives the 55 ps setup and hold
# of the budget.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Router port
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max $router_budget [get_ports {rtr_rx_valid rtr_rx_data[*] rtr_tx_credit rtr_tx_credit_channel[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rtr_rx_valid rtr_rx_data[*] rtr_tx_credit rtr_tx_credit_channel[*]}]
set_output_delay {*}$core -max $router_budget [get_ports {rtr_rx_credit rtr_rx_credit_channel[*] rtr_tx_valid rtr_tx_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {rtr_rx_credit rtr_rx_credit_channel[*] rtr_tx_valid rtr_tx_data[*]}]

# ------------------------------------------------------------------------------
# Instruction port
# ------------------------------------------------------------------------------
set_input_delay  {*}$core -max $ins_budget [get_ports {ins_valid ins_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ins_valid ins_data[*]}]
set_output_delay {*}$core -max $ins_budget [get_ports {ins_ready ins_idle}]
set_output_delay {*}$core -min 0   [get_ports {ins_ready ins_idle}]

# ------------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------------
# ring_out leaves through lock-up latches that open at the falling edge, so
# the abutted neighbour sees it change 5 ns after the edge that loaded it. An
# output of 4 ns and an input of 6 ns add up to one ring_clk cycle, and the
# pair keeps about half a cycle of hold margin against a clock offset.
set_input_delay  {*}$ring -max 6000 [get_ports {ring_in_data[*] ring_in_cmd[*]}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data[*] ring_in_cmd[*]}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_cmd[*]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data[*] ring_out_cmd[*]}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 7 run on clk and chain 8 on ring_clk. Each chain ends in a
# lock-up latch that opens at the falling edge. The scan ports carry no
# function in this mode, so the inputs keep half of the core period and the
# outputs, launched at the falling edge, keep 200 ps of outside delay.
set_input_delay  {*}$core -max $half_period [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 200  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$ring -max 6000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous to their clocks, and both their
# assertion and their release pass through reset synchronizers. Each is
# bounded to one period of its own clock, and its hold check is removed
# because the synchronizer absorbs both edges.
set_input_delay  {*}$core 0 [get_ports rst_n]
set_input_delay  {*}$ring 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000  -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing is a request and
# acknowledge handshake through two-stage synchronizers, with its data held
# until acknowledged, so each path is bounded to one core period and has no
# hold relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
