# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis of the top around the partitions
# ----------------------------------------------------------------------

yosys -import

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/hxu_top/setup.tcl
file mkdir $build/synth $build/reports

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

set liberty [corner_liberty slow]
foreach file $liberty {
  read_liberty -lib $file
}

# The partitions are black boxes, known by their abstract's Liberty view
read_liberty -lib $halo_early_views/${halo_master}_slow.lib

read_slang --top $design --ignore-assertions --no-implicit-memories --keep-hierarchy \
  --blackboxed-module $clock_gate_module {*}$::env(RTL_FILES)
hierarchy -check -top $design

techmap -map $clock_gate_map t:$clock_gate_module
hierarchy -top $design

foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 $module
}

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

synth -top $design -flatten -noabc
chformal -remove

# Registers are named after the signal they drive
yosys rename -wire -suffix _reg {t:$_*FF*}

opt -purge

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}

# The first flavour gives the flip-flops
dfflibmap -liberty [lindex [lsearch -all -inline $liberty *SEQ*] 0] {*}$dont_use
opt
setundef -zero

# No adder map, so the arithmetic goes to ABC, which maps for delay. Each
# output is loaded with four buffer inputs.
set constraints [open $build/synth/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use -constr $build/synth/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -q -o $build/reports/synth_stat.txt stat -top $design {*}$liberty_args \
  -liberty $halo_early_views/${halo_master}_slow.lib

write_verilog -noattr -noexpr -nohex -nodec $build/synth/$design.v

# Cell counts of the top's own logic, over the whole hierarchy
setattr -mod -unset keep_hierarchy
flatten
proc count_cells {pattern} {
  return [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list $pattern]]]
}
set counts [open $build/reports/synth_cells.txt w]
puts $counts [format "%-12s %8d" cells       [expr {[count_cells t:*] - [count_cells t:$halo_master]}]]
puts $counts [format "%-12s %8d" flip-flops  [count_cells t:DFF*]]
puts $counts [format "%-12s %8d" clock-gates [count_cells t:ICG*]]
puts $counts [format "%-12s %8d" buffers     [count_cells t:BUF*]]
puts $counts [format "%-12s %8d" inverters   [count_cells t:INV*]]
puts $counts [format "%-12s %8d" partitions  [count_cells t:$halo_master]]
close $counts

set handle [open $build/reports/runtime.txt a]
puts $handle [format "%-12s %6d s" synth [expr {[clock seconds] - $start}]]
close $handle
