# ----------------------------------------------------------------------
# synth.tcl    Yosys synthesis at the slow corner
# ----------------------------------------------------------------------

yosys -import

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/$::env(DESIGN)/setup.tcl
file mkdir $build/reports

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

set liberty [corner_liberty slow]
foreach file $liberty {
  read_liberty -lib $file
}
read_liberty -lib $macro_liberty

# The clock-gate wrapper stays a black box here and becomes an ICG below
read_slang --top $design --ignore-assertions --no-implicit-memories \
  --blackboxed-module $clock_gate_module {*}$::env(RTL_FILES)
hierarchy -check -top $design

techmap -map $clock_gate_map t:$clock_gate_module
hierarchy -top $design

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
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.898"
close $constraints

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
  {*}$liberty_args {*}$dont_use -constr $build/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# ----------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------

tee -q -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_liberty

proc count_cells {pattern} {
  return [llength [regexp -all -inline {\S+} [tee -q -s result.string select -list $pattern]]]
}

set counts [open $build/reports/synth_cells.txt w]
puts $counts [format "%-12s %8d" cells       [count_cells t:*]]
puts $counts [format "%-12s %8d" flip-flops  [count_cells t:DFF*]]
puts $counts [format "%-12s %8d" clock-gates [count_cells t:ICG*]]
puts $counts [format "%-12s %8d" buffers     [count_cells t:BUF*]]
puts $counts [format "%-12s %8d" inverters   [count_cells t:INV*]]
puts $counts [format "%-12s %8d" macros      [count_cells t:$macro_master]]
close $counts

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

set handle [open $build/reports/runtime.txt a]
puts $handle [format "%-12s %6d s" synth [expr {[clock seconds] - $start}]]
close $handle
