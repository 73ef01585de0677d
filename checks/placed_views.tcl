set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set source $::env(SOURCE)
set output $::env(OUTPUT_DIR)
source $root/flow/scripts/platform.tcl
source $root/flow/settings/$level.tcl

# LIBRARIES AND DATABASE
foreach lib [stdcell_libs ss {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_lib $name]
}
foreach name $hard_blocks {
  read_liberty $root/build/$name/${name}_slow.lib
}
read_db $root/build/$level/$source.odb

# NETLIST
# Taps and fillers are left out, as in the final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
file mkdir $output
write_verilog -remove_cells $physical_only $output/${level}_$source.v

# PARASITICS
# Placement estimates stand in for extraction until the level is routed.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $output/${level}_$source.spef
