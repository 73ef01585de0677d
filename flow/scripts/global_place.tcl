source [file dirname [info script]]/open.tcl
open_stage 2_5_pdn
set_cell_usage $repair_vts

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_1_global_place
