source [file dirname [info script]]/open.tcl
open_stage 3_2_resize
set_cell_usage $repair_vts

# LEGALIZE
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# SLVT is offered only here, so that it goes where a path needs it.
set_cell_usage $timing_repair_vts
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets, and the grid is checked. check_power_grid
# follows only the grid, so check_floorplan.py also checks every cell's supply pins.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_place
