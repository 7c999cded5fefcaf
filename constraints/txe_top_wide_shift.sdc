# ==============================================================================
# txe_top_wide_shift.sdc : element top level, scan shift mode, wide-memory derivative
# ==============================================================================

source /opt/signoff/sdc.tcl
source constraints/grade.tcl
source constraints/scan_enable.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan flop takes its scan input and every clock gate is held
# open by its test enable. scan_en is held at 1 on every load that it reaches
# off its buffered feedthrough to scan_en_out, and not at the port, so that the
# feedthrough is timed between the ports (Scan ports, below).
set_case_analysis 1 [scan_enable_side_loads]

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
# Scan ports
# ------------------------------------------------------------------------------
# Chains 0 to 7 run on clk and chain 8 on ring_clk. Each chain ends in a
# lock-up latch that opens at the falling edge, so as on the ring an output
# of 4 ns and an input of 6 ns add up to one shift cycle between abutted
# elements, with about half a cycle of hold margin.
set_input_delay  {*}$core -max 6000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$ring -max 6000 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[8]}]

# scan_en passes through the element to scan_en_out by buffers alone, and
# along a row of abutted elements each scan_en_out drives the next element's
# scan_en, so that a change of the enable reaches the whole row within the
# sum of their feedthroughs. The scan ports' budgets of 4 ns in and 4 ns out
# leave each feedthrough 2 ns of the shift cycle.
set_input_delay  {*}$core -max 4000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_output_delay {*}$core -max 4000 [get_ports scan_en_out]
set_output_delay {*}$core -min 0    [get_ports scan_en_out]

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
# Router and instruction ports
# ------------------------------------------------------------------------------
# The functional budgets are kept, which is stricter than needed at 10 ns.
set_input_delay  {*}$core -max $router_budget [get_ports {rtr_rx_valid rtr_rx_data[*] rtr_tx_credit rtr_tx_credit_channel[*]}]
set_input_delay  {*}$core -min 0   [get_ports {rtr_rx_valid rtr_rx_data[*] rtr_tx_credit rtr_tx_credit_channel[*]}]
set_output_delay {*}$core -max $router_budget [get_ports {rtr_rx_credit rtr_rx_credit_channel[*] rtr_tx_valid rtr_tx_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {rtr_rx_credit rtr_rx_credit_channel[*] rtr_tx_valid rtr_tx_data[*]}]
set_input_delay  {*}$core -max $ins_budget [get_ports {ins_valid ins_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {ins_valid ins_data[*]}]
set_output_delay {*}$core -max $ins_budget [get_ports {ins_ready ins_idle}]
set_output_delay {*}$core -min 0   [get_ports {ins_ready ins_idle}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous to their clocks, and both their
# assertion and their release pass through reset synchronizers. Each is
# bounded to one period of its own clock, and its hold check is removed
# because the synchronizer absorbs both edges.
set_input_delay  {*}$core 0 [get_ports rst_n]
set_input_delay  {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing is a request and
# acknowledge handshake through two-stage synchronizers, with its data held
# until acknowledged, so each path is bounded to one core period and has no
# hold relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
