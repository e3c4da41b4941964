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
read_db $build/place.odb
set timing_model_view 1
read_sdc $sdc_func
set_kit_rc
estimate_parasitics -placement

file mkdir $build/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
stage_runtime abstract_$corner $start
