# DESIGN
set design_top band
set macros {fakeram7_64x256}
set blackbox_modules {}
set hard_blocks {}
set clock_period 1111

# SYNTHESIS
set synth_vts {LVT}
set keep_hierarchy_cost 3000

# FLOORPLAN
# Core of band_route_4 (52% of the cells and memories after the scan swap).
set partition_core_width 143.694
set partition_core_height 115.020
set aspect_ratio 1.25          ;# plan figures that the floorplan check holds
set target_utilization 0.52    ;# the outline to
set core_margin 1.08
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# MACROS
set macro_halo 10.8

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# POWER
set supply_pin_layer M6
set strap_pitch_m5 4.32
set strap_pitch_m6 4.32

# PLACEMENT
set place_density 0.62
set repair_vts {LVT}
set timing_repair_vts {LVT SLVT}
set setup_margin 0

# ROUTING
# Threads of the detailed router, pinned so that a run repeats. The top
# waits for the partition's views, so the partition routes alone.
set route_threads 12

# Supply via stacks taken out after routing: net, x, y in um (route_eco.tcl)
set supply_via_removals {VDD 92.292 35.91}
