# CLOCKS
# Every clock shifts at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is on for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ring}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Scan
# Chains pass straight from one partition to the next, so each side gets 35% of the shift period.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 6500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# Each chain leaves through a lockup latch on the falling edge, so 3500 ps of
# outside delay leaves it 1500 ps after that edge.
set_output_delay {*}$core -max 3500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 6500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# Top link
# Functional ports keep their share of the period at the shift clock.
set link_inputs [get_ports {rst_core_n band_id* code_rsp_valid code_rsp_chips*}]
set_input_delay {*}$core -max 6500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set link_outputs [get_ports {code_req_valid code_req_addr* dump_valid dump_data*}]
set_output_delay {*}$core -max 6500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# ADC
set adc_inputs [get_ports {adc_i* adc_q*}]
set_input_delay {*}$core -max 4950 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# Ring
set ring_inputs [get_ports {rst_ring_n ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# Ring node: the request and acknowledge pass two-flop synchronizers and the
# entry they qualify is held until acknowledged, so every path across needs
# only to arrive within one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring node answers return the same way, held until the ring side has seen the
# synchronized acknowledge, so they need only to settle within one functional
# ring period.
set_max_delay -ignore_clock_latency 20000 -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
