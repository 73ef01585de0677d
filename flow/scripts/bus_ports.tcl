source [file dirname [info script]]/open.tcl

# The synthesized netlist again, with the RTL's bus ports, for sign-off. The
# flow itself reads the netlist as synthesis wrote it.
if {![info exists ::env(PORTS_ODB)]} {
  read_physical
  read_verilog $build_dir/1_synth.v
  link_design $design_top
  rename_bus_ports
  write_db $build_dir/1_synth_ports.odb
  set ::env(PORTS_ODB) $build_dir/1_synth_ports.odb
  exec openroad -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr
  file delete $build_dir/1_synth_ports.odb
} else {
  read_db $::env(PORTS_ODB)
  write_verilog $build_dir/1_synth_ports.v
}
