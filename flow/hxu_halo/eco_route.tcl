# ----------------------------------------------------------------------
# eco_route.tcl    Halo partition ECO detailed route, one pass a session
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
set eco_blocks {}

# The pass routes the whole edited block from its guides. Routed
# incrementally, the edited block stopped on pins without access points
# (DRT-1231) and kept 80 M1 spacings of the clock root nets (runs
# halo_r30_eco and halo_eco_passes). The route may run to the router's
# own last iteration, 64: in run halo_r36 one M4 spacing to a macro stood
# from iteration 32 to iteration 35, the last under the earlier limit of
# 36 iterations, and those late iterations took seconds to three minutes
# each. No DRC round follows, as at the top: in halo_r36 the incremental
# round that rerouted that one net left 300 violations, and a second
# round 1,666 after its iteration 0.
set eco_full_route_last_iteration 64
set eco_drc_rounds 0
# As the route stage
set eco_threads 9

source flow/lib/eco_route.tcl
