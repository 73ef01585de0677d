source [file dirname [info script]]/open.tcl
open_stage 5_3_route_eco 0

set db [ord::get_db]
set block [ord::get_db_block]

# FILL
# Plain fillers only, in each threshold flavour so that every gap can match
# its neighbours' implant. Decap cells carry M1 shapes that can come too
# close to wires that are already routed.
set fillers {}
foreach tag {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# BUS PORTS
rename_bus_ports

# DATABASE, DEF AND NETLIST
# These are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# The session still holds the ports as they were read, so the netlist and
# the parasitics are written in a fresh one.
exec openroad -exit -no_init -threads 4 $flow_dir/scripts/final_netlist.tcl >& $build_dir/logs/6_final_netlist.log

# GDS
# KLayout reads the DEF with the LEFs that the technology file names, and
# finds them relative to the DEF's folder. A LEF that it cannot find costs
# the layout its vias with no more than a warning, so the paths are written
# here for this build folder. Cells stay instances of the kit's GDS.
set lefs [list $tech_lef {*}[stdcell_lefs {LVT RVT SLVT}]]
foreach name $macros {
  lappend lefs [macro_lef $name]
}
foreach name $hard_blocks {
  lappend lefs [hard_block_view $name lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt \
  --reference-dir $build_dir \
  --lef-files {*}$lefs

set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach name $hard_blocks {
  lappend gds_files [file dirname $build_dir]/$name/6_final.gds
}

# The fakeram models have no layout, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=$build_dir/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/6_gds.log
puts "stage 6_final took [expr {[clock seconds] - $stage_start}] s"
