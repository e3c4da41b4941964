# ----------------------------------------------------------------------
# eco_route.tcl    Top ECO detailed route, one pass a session
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
set eco_blocks $halo_files
# Eight threads, so that a route pass leaves the machine's other cores to
# the partition's runs
set eco_threads 8
source flow/lib/eco_route.tcl
