# CLOCKS
# Every clock shifts at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_nav -period 10000 [get_ports clk_nav]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift is on for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_nav clk_ring}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PARTITION VIEWS
# The partitions' timing views carry none of the derates above, and each
# holds one clock-to-output table, the late one, which also serves early
# paths. The partition's own analysis with and without the derates (the
# back-end note, Partition views) makes a check at its inputs up to 39.5 ps
# stricter for setup and 26.4 ps for hold, and puts its earliest outputs at
# no less than 0.850 of the view's delay. The views take that margin, with
# some to spare for a rebuilt partition, on their clock pins and their arcs.
# A clock pin's own uncertainty replaces the clock's for both checks, so both
# are set. The flat analysis reads the partitions' netlists and takes none.
set view_setup_margin 45
set view_hold_margin 30
set view_early_derate 0.84
set partitions [get_cells {u_band0 u_band1 u_band2 u_band3}]
if {![get_property [lindex $partitions 0] is_hierarchical]} {
  set partition_clock_pins [get_pins {u_band0/clk_* u_band1/clk_* u_band2/clk_* u_band3/clk_*}]
  set_clock_uncertainty -setup [expr {30 + $view_setup_margin}] $partition_clock_pins
  set_clock_uncertainty -hold [expr {8 + $view_hold_margin}] $partition_clock_pins
  set_timing_derate -early $view_early_derate -cell_delay $partitions
}

# PORT BUDGETS
# The flat check links the partitions' netlists, whose registers would move
# the mean arrival, so it names the top's own reference registers in
# port_reference instead.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set core [list -clock clk_core -reference_pin [get_pins $::port_reference(clk_core)]]
  set nav [list -clock clk_nav -reference_pin [get_pins $::port_reference(clk_nav)]]
  set ring [list -clock clk_ring -reference_pin [get_pins $::port_reference(clk_ring)]]
} else {
  set core [at_mean_arrival clk_core]
  set nav [at_mean_arrival clk_nav]
  set ring [at_mean_arrival clk_ring]
}

# Scan
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$nav -max 3000 [get_ports {scan_in[9]}]
set_input_delay {*}$nav -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$nav -max 3000 [get_ports {scan_out[9]}]
set_output_delay {*}$nav -min 0 [get_ports {scan_out[9]}]

# ADC
# Functional ports keep their share of the period at the shift clock.
set adc_inputs [get_ports {adc0_* adc1_* adc2_* adc3_*}]
set_input_delay {*}$core -max 4500 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# AXI4-Stream
set axis_inputs [get_ports axis_tready]
set_input_delay {*}$nav -max 4500 $axis_inputs
set_input_delay {*}$nav -min 0 $axis_inputs
set axis_outputs [get_ports {axis_tdata* axis_tvalid axis_tlast}]
set_output_delay {*}$nav -max 4500 $axis_outputs
set_output_delay {*}$nav -min 0 $axis_outputs

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# The resets are asynchronous at the pins and end only on the synchronizers'
# clear pins, so each is bounded to one core period and has no hold check.
set reset_inputs [get_ports {rst_core_n rst_nav_n rst_ring_n}]
set_max_delay -ignore_clock_latency 1111 -from $reset_inputs
set_false_path -hold -from $reset_inputs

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

# Record FIFO: Gray pointers cross through two-flop synchronizers and an entry
# is read only after its pointer has crossed, so the pointer bits must not
# skew by more than one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_core] -to [get_clocks clk_nav]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_nav]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk_nav] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_nav] -to [get_clocks clk_core]
