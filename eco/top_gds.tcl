source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/open.tcl

# The top's routed DEF of revision A streamed out again with the partition of
# revision B. The steps follow the top's finish stage (flow/scripts/finish.tcl).
set base_dir $::env(BASE_DIR)
set partition_dir $::env(PARTITION_DIR)
file mkdir $build_dir/logs

# KLAYOUT TECHNOLOGY
set lefs [list $tech_lef {*}[stdcell_lefs {LVT RVT SLVT}]]
foreach name $macros {
  lappend lefs [macro_lef $name]
}
foreach name $hard_blocks {
  lappend lefs $partition_dir/$name.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/klayout.lyt \
  --reference-dir $build_dir \
  --lef-files {*}$lefs

# GDS
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach name $hard_blocks {
  lappend gds_files $partition_dir/6_final.gds
}

# The fakeram models have no layout, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=$base_dir/6_final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$build_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/6_gds.log
