# ----------------------------------------------------------------------
# eco_route.tcl    Halo partition ECO detailed route, one pass a session
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
set eco_blocks {}

# The first pass routes the whole edited block from its guides, as the
# route stage does and with its limit. Routed incrementally, the edited
# block stopped on pins without access points (DRT-1231) and kept 80 M1
# spacings of the clock root nets (runs halo_r30_eco and
# halo_eco_passes). Two DRC rounds follow for what it leaves.
set eco_full_route_last_iteration 36
set eco_drc_rounds 2
# As the route stage
set eco_threads 9

source flow/lib/eco_route.tcl
