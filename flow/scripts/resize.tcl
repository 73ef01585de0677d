source [file dirname [info script]]/open.tcl
open_stage 3_1_scan
set_cell_usage $repair_vts
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The flow leaves scan_en
# free of case analysis, so it is buffered here too.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# ELECTRICAL REPAIR
# At the top, long nets such as the chain hops into the partitions meet no
# slew limit at the partition pins, whose views carry none, so they are also
# buffered by length.
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
report_design_area

# SUPPLIES
# Port and repair buffers join the supply nets here.
global_connect

save_stage 3_2_resize
