# ----------------------------------------------------------------------
# asap7.tcl    ASAP7 kit files and corner libraries
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir  $platform_dir/lib/NLDM

# The first flavour named gives the flip-flops and the clock buffers
set vt_flavours {L R SL}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set corner_process {slow SS fast FF typical TT}

proc corner_liberty {corner} {
  global liberty_dir vt_flavours corner_process
  set process [dict get $corner_process $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib.gz
    }
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
  return $files
}

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The register file has a typical view only, read at every corner
set macro_master  fakeregfile_128x64
set macro_lef     $platform_dir/lef/fakeregfile_128x64.lef
set macro_liberty $liberty_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set tie_high    {TIEHIx1_ASAP7_75t_L H}
set tie_low     {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Small and sub-unit drives crowd the pins. DFFHQx4 and the flops without
# a scan twin are barred so that every register maps to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
