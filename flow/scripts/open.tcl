set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/platform.tcl
source $flow_dir/settings/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set stage_start [clock seconds]

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

proc read_libraries {} {
  global macros hard_blocks
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach name $hard_blocks {
      read_liberty -corner $corner [hard_block_view $name lib $corner]
    }
  }
}

proc read_physical {} {
  global tech_lef macros hard_blocks
  read_lef $tech_lef
  foreach lef [stdcell_lefs {LVT RVT SLVT}] {
    read_lef $lef
  }
  foreach name $macros {
    read_lef [macro_lef $name]
  }
  foreach name $hard_blocks {
    read_lef [hard_block_view $name lef]
  }
}

proc hard_block_view {name kind {corner ""}} {
  set directory [file dirname $::build_dir]/$name
  if {$kind eq "lef"} {
    return $directory/$name.lef
  }
  return $directory/${name}_[dict get {ss slow tt typical ff fast} $corner].lib
}

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops drop analysis. They take
  # sign-off's resistance and a capacitance near that of M7.
  set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
  set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
}

# A name in the constraints that matches nothing stops the stage.
proc read_mode {mode} {
  global flow_dir design_top
  tee -variable messages [list read_sdc $flow_dir/constraints/${design_top}_$mode.sdc]
  if {[regexp {STA-0(363|366|367|368|369|372)} $messages]} {
    error "constraints of mode $mode name objects that do not exist"
  }
}

proc set_cell_usage {vts} {
  global dont_use_cells vt_tag
  dict for {vt tag} $vt_tag {
    if {$vt in $vts} {
      unset_dont_use [get_lib_cells */*_ASAP7_75t_$tag]
    } else {
      set_dont_use [get_lib_cells */*_ASAP7_75t_$tag]
    }
  }
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# The platform's *xp* pattern also bars the delay cells. Hold repair takes
# them, which halved the partition's hold buffers after the tree (6,403 to
# 3,182), most of them on scan inputs.
proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
}

# Synthesis splits the ports into bits named like bus bits, which the
# database keeps as scalar ports with escaped brackets. Renamed to plain bus
# bits, ports and their nets are written as the RTL's buses again, but only
# by a session that reads the renamed database afresh.
proc rename_bus_ports {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set plain [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    if {$plain eq $name} {
      continue
    }
    set net [$bterm getNet]
    if {![$bterm rename $plain] || ($net ne "NULL" && [$net getName] eq $name && ![$net rename $plain])} {
      error "port $name cannot take the name $plain"
    }
  }
}

# Physical stages skip the libraries and constraints to save their load time.
# The others leave scan_en free, so that repair sees the shift paths and the
# enable's own tree beside the functional paths.
proc open_stage {name {timing 1}} {
  global build_dir
  if {$timing} {
    read_libraries
  }
  read_db $build_dir/$name.odb
  if {$timing} {
    set_wire_parasitics
    read_mode func
    free_scan_enable
  }
}

# At the top, each chain segment leaves through a lockup latch that opens on
# the falling edge, behind a gate on scan_en, and so does each partition's
# chain at its scan_out pins, which the functional constraints hold at 0.
# With scan_en and those pins free, setup repair would time that
# half cycle at the functional period, which the path never sees: scan_en
# holds the gate shut outside shift. Its setup is left to the shift period,
# and its hold stays.
proc free_scan_enable {} {
  global hard_blocks
  unset_case_analysis [get_ports scan_en]
  if {[llength $hard_blocks]} {
    set gates [get_pins -quiet scan_output_gate_*/A]
    foreach name $hard_blocks {
      foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
        set gates [concat $gates [get_pins -quiet [get_full_name $cell]/scan_out*]]
      }
    }
    if {[llength $gates]} {
      unset_case_analysis $gates
      set_false_path -setup -through $gates
    }
  }
}

proc save_stage {name} {
  global build_dir stage_start
  write_db $build_dir/$name.odb
  puts "stage $name took [expr {[clock seconds] - $stage_start}] s"
}
