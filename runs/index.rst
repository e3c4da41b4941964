.. ----------------------------------------------------------------------
.. index.rst    Run table of both levels
.. ----------------------------------------------------------------------

####
Runs
####

Every flow and sign-off run that decided something is listed below, with a
record of its own. Setup figures are at the SS corner and hold figures at FF,
with 5% OCV and the SDC's uncertainty. Placement figures use ideal clocks. A
dash marks a figure that the stage does not give.

============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
Run                          Level    Stage        WNS ps   TNS ps    Hold ps    Overflow DRC   Area um2     Record
============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
halo_synth_depth6            hxu_halo synthesis    -        -         -          -        -     -            :doc:`halo_first_synthesis`
halo_synth_depth7            hxu_halo synthesis    -        -         -          -        -     -            :doc:`halo_first_synthesis`
halo_place_depth6            hxu_halo placement    -2.6     -20.7     -200.3     -        -     45.7% util   :doc:`halo_placement`
halo_place_depth7            hxu_halo placement    +60.0    0.0       -200.5     -        -     6,550, 48%   :doc:`halo_placement`
function_round1              both     bench        -        -         -          -        -     -            :doc:`function_checks`
function_round2              both     mutants      -        -         -          -        -     -            :doc:`function_checks`
============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
