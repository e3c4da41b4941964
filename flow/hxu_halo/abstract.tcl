# ----------------------------------------------------------------------
# abstract.tcl    Halo partition LEF abstract and timing model
# ----------------------------------------------------------------------

set start [clock seconds]
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/hxu_halo/setup.tcl
set_thread_count $thread_count

# One corner a session: with several loaded, every view would get the slow
# clock-to-output.
read_kit_lefs
read_kit_liberty [list $corner]
# The routed views go to abstract/. Views of an earlier stage, with
# estimated wires, go to abstract_STAGE/, so that the top can be
# synthesised and checked before the partition is routed.
set stage final
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
set views $build/abstract
if {$stage ne "final"} {
  set views $build/abstract_$stage
}

read_db $build/$stage.odb
set timing_model_view 1
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_func
# The extraction is written and read back: from extract_parasitics alone
# the timing model left the wires out, and gave the routed block a clock
# tree path of 139.5 to 190.7 ps at SS, against 199.9 to 249.8 ps read
# back from its SPEF. The top's tree was balanced to the shorter one.
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/abstract_$corner.spef
  read_spef $build/abstract_$corner.spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}

file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
stage_runtime abstract_$corner $start
