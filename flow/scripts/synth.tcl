yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/scripts/platform.tcl
source $flow_dir/settings/$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)

# LIBRARIES
set synth_libs [stdcell_libs ss $synth_vts]
foreach lib $synth_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The RTL instantiates the RVT clock gate directly.
foreach lib [stdcell_libs ss RVT] {
  if {[string match *SEQ* $lib]} {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

# Every memory that the design names is read, so that the wrappers of those
# inside a hardened partition elaborate too.
set design_macros [split [string trim [read [open $build_dir/macros.txt]]] "\n"]
foreach name $design_macros {
  if {$name ni $blackbox_modules} {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $name]
  }
}

# RTL
set files [split [string trim [read [open $build_dir/files.txt]]] "\n"]
set boxes {}
foreach name $design_macros {
  lappend boxes --blackboxed-module $name
}
read_slang --best-effort-hierarchy --ignore-assertions --top $design_top {*}$boxes {*}$files
hierarchy -check -top $design_top

# A hardened partition is one macro with no parameters, but the box keeps the
# local parameters of its RTL, which are dropped here.
foreach name $blackbox_modules {
  foreach file $files {
    set text [read [open $file]]
    if {![regexp "module\\s+$name\\M" $text]} {
      continue
    }
    foreach {match parameter} [regexp -all -inline {(?:localparam|parameter)\s+(?:\w+\s+)*?(\w+)\s*=} $text] {
      setparam -unset $parameter t:$name
    }
  }
}

# REGISTER COPIES
# The opt passes merge equal registers. Registers without a reset then lose
# copies that the RTL keeps on purpose (the top's reset register for each
# partition), and the RTL check cannot match them, since their start states
# differ. Where keep_register_copies is set, the steps of Yosys's synth
# script run here with -keepdc, which leaves such registers apart.
set keep_copies [expr {[info exists keep_register_copies] && $keep_register_copies}]
set keep [expr {$keep_copies ? "-keepdc" : ""}]

proc coarse_steps {keep flatten} {
  yosys proc
  yosys check
  if {$flatten} {
    yosys flatten
  }
  yosys opt_expr {*}$keep
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff {*}$keep
  yosys fsm
  yosys opt {*}$keep
  # wreduce also merges register bits that share their input, such as
  # the copies of a replicated register, so registers are left out.
  if {$keep eq ""} {
    yosys wreduce
  } else {
    yosys wreduce {t:$*dff*} %n
  }
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt {*}$keep
  yosys memory -nomap
  yosys opt_clean
}

# COARSE
if {$keep_copies} {
  coarse_steps $keep 0
} else {
  synth -top $design_top -run :fine
}

# Boxes count as one gate each when the units' sizes are estimated.
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
if {$keep_copies} {
  coarse_steps $keep 1
} else {
  synth -top $design_top -flatten -run coarse:fine
}

# FINE
# Adders are not mapped to the kit's full adders, which are slow at SS. Their
# carries use Kogge-Stone prefix trees, and ABC then maps for delay.
if {$keep_copies} {
  opt -fast -full {*}$keep
  memory_map
  opt -full {*}$keep
  techmap -map +/techmap.v -map +/choices/kogge-stone.v
  opt -fast {*}$keep
  hierarchy -check
  stat
  check
} else {
  synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
}
opt_clean -purge

# REGISTERS
# Registers take the names of their outputs so that equivalence finds them.
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt {*}$keep

# LOGIC
# ABC drives each output with the buffer and loads it with about four buffer inputs.
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $clock_period -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# The units were mapped apart so that their replicated registers stay apart.
# The netlist itself is flat.
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# CLEANUP
setundef -zero
hilomap -singleton -hicell {*}[split $tie_high_cell] H -locell {*}[split $tie_low_cell] L
splitnets -ports
insbuf -buf {*}[split $buffer_cell] A Y
opt_clean -purge
check -assert

# OUTPUT
set stat_args [concat $liberty_args -liberty [lsearch -inline [stdcell_libs ss RVT] *SEQ*]]
foreach name $macros {
  lappend stat_args -liberty [macro_lib $name]
}
tee -o $build_dir/reports/synth_cells.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
