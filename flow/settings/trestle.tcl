# DESIGN
set design_top trestle
set macros {fakeram_256x128 fakeram7_256x256}
set blackbox_modules {band}
set hard_blocks {band}
set scan_exempt {u_*_reset_sync.* core_reset_n$* nav_reset_n$* nav_write_reset_n$* ring_reset_n$*}
set clock_period 1111

# SYNTHESIS
set synth_vts {LVT}
set keep_hierarchy_cost 3000
set keep_register_copies 1

# FLOORPLAN
set partition_gap 10.0
set partition_gap_limit 12.0
set keep_out_share 0.2
set keep_out_channel 20.0
set edge_margin 5.0
set core_margin 1.08
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# MACROS
set macro_halo 2.16
set macro_channel 8.64
set memory_arbiter_space 30.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
# Bump sites: one of each net every bump pitch along each M9 bundle, each a
# landing pad of bump_pad um over the bundle's straps (top_pdn.tcl, pdn.tcl).
# A bundle is bump_bundle straps of 1.6 um at bundle_pitch, on the 0.08 um
# track grid (with five straps at 2.6 or 2.64 um, gaps of 1.0 or 1.04 um, the
# grid generator dropped every other strap). M7 straps every m7_pitch um a
# net, M8 straps every m8_pitch um a net.
set supply_pin_layer M9
set bump_pitch 50.0
set bump_bundle 3
set bundle_pitch 5.28
set bump_pad 13.0
set m7_pitch 16.8
set m8_pitch 10.0

# PLACEMENT
set place_density 0.55

# SPARES
# Regions whose rows cover a tenth of them take spares: the strip along the
# south edge under the partitions (12 to 17%) and the regions over the code
# memories, whose rows lie only in the 4.26 um gaps between memories (10.9% of
# a 39 um region).
set level_spare_row_share 0.10
set max_wire_length 150
set repair_vts {LVT}
set timing_repair_vts {LVT SLVT}
set setup_margin 0

# GLOBAL ROUTE
# Hold repair at global route on the paths through the partitions' pins: 60
# ps of uncertainty against the SDC's 38 on the views' clock pins, and an
# early derate of 0.80 against the SDC's 0.84 on their arcs (global_route.tcl),
# for the step from this stage's estimates to extraction. With 40 ps of
# uncertainty, trestle_route_3 met hold at every corner in sign-off, but flat
# timing read a partition capture 11.5 ps worse than the top's own run.
set partition_hold_uncertainty 60
set partition_early_derate 0.80
# The ADC inputs take 30 ps more hold margin in that repair: the flat figure
# of trestle_route_6 (-8.7 ps at FF) and its sign-off figure (-0.6 ps), with
# 20 ps to spare. So do the clk_core chain inputs, which reach the first
# register of a chain through an input buffer and a wire or two: in the first
# build of trestle_route_8 three of them missed hold at FF after the route ECO
# (scan_in[2] into u_code_memory.read_high_select[1] by 6.6 ps), their
# registers clocked about 73 ps after the mean arrival. Their minimum input
# delay in the SDC of both modes is 0, to which the repair sets them back.
# More margin does not help where the extracted top clocks its registers
# earlier than this stage estimates: in trestle_route_9 they came 65 ps
# earlier at FF, and 60 ps changed no ADC path.
set partition_port_hold_ports {adc0_* adc1_* adc2_* adc3_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set partition_port_hold_clock clk_core
set partition_port_hold_sdc_min 0
set partition_port_hold_margin 30

# CLOCK WIRES
# Resistance in ohm/um and capacitance in F/um of the top's own branch to
# the partitions and its balance chains (top_wires.tcl). Routed alone (make
# -C flow wire-calibration) they fit 20.0 and 0.12e-15, but in the routed
# top of trestle_route_7 they reached the partition pins at 397.1 ps at SS
# and 252.7 ps at FF on average, against 341.5 and 204.4 with those values,
# and 30.0 and 0.15e-15 read 397.3 and 249.2 there (make -C flow
# clock-calibration). That branch ran partly on M4. In trestle_route_11 it
# ran on M6, where 30.0 read the partition pins 26.6 ps late at SS and
# 22.2 ps late at FF, and 25.0 read them 10.7 and 7.3 ps late (the same
# report, run on that build's routed top before its route ECO).
set lone_wire_rc {25.0 0.15e-15}

# Resistance in kohm/um and capacitance in fF/um of the wires of the top's
# register tree for the tree stage. With the platform's M5 values the
# registers of clk_core came out 93 ps earlier at SS and 51 ps earlier at FF
# in the routed top than the tree stage had estimated, so that the partitions
# were balanced against a top that routing did not build. With these values
# the same tree reads 656.5 and 386.4 ps against 635.9 and 377.5 extracted,
# and clk_ring 460.6 and 277.5 ps against 455.7 and 280.0 (the same report).
set clock_wire_rc {0.020 0.12}

# ROUTING
# Threads of the detailed router, pinned so that a run repeats. The top
# routes once the partition is done, beside smaller runs.
set route_threads 12

# Supply via stacks taken out after routing: net, x, y in um (route_eco.tcl)
set supply_via_removals {}
