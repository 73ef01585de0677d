source [file dirname [info script]]/open.tcl
read_db $build_dir/6_final.odb
set db [ord::get_db]

# NETLIST
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# PARASITICS
# The kit has one set of extraction rules, which serves every corner. This
# session saves no database, since extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
