set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# LIBERTY BY CORNER
set corner_tag {ss SS tt TT ff FF}
set vt_tag {LVT L RVT R SLVT SL}

proc stdcell_libs {corner vts} {
  global lib_dir corner_tag
  set tag [dict get $corner_tag $corner]
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# Fakeram views are typical only, so one file serves every corner.
proc macro_lib {name} {
  global lib_dir
  return $lib_dir/$name.lib
}

# LEF
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

proc stdcell_lefs {vts} {
  global lef_dir vt_tag
  set files {}
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
  }
  return $files
}

proc macro_lef {name} {
  global lef_dir
  return $lef_dir/$name.lef
}

# CELLS
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set hold_buffer_cell BUFx2_ASAP7_75t_L

# Every flop must have a scan twin with the same output, so the plain flops
# that the scan swap cannot replace are kept out of synthesis and repair.
set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
}
