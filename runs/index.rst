.. ----------------------------------------------------------------------
.. index.rst    Run table of both levels
.. ----------------------------------------------------------------------

####
Runs
####

Every flow and sign-off run that decided something is listed below, with a
record of its own. Setup figures are at the SS corner and hold figures at FF,
with 5% OCV and the SDC's uncertainty. Placement figures use ideal clocks. A
dash marks a figure that the stage does not give. The area of a sign-off
run is its cell area in um2. ``runs/signoff.csv`` holds the main figures of
each whole sign-off run, written by ``signoff run --record``.

Commits
=======

The mutant and coverage figures come from commit 441e343 and were
confirmed by halo_signoff_final, which also gave the bench figures. The
partition runs halo_r27_* were built with the RTL of commit a9190a1 and
the flow of commits a9190a1 (through the ECO stage) and 3496077 (swap
stage), and halo_signoff_final ran on commit 3496077. The top runs
top_cts_split and top_grt_split come from commit c3e8b96, on the views of
the partition's global route (halo_r29, flow of commit 148ec73);
top_place_regions, scan_flush_place and flat_place come from commits
e1c2421 and 7569e5d. The partition run halo_r30 was built through its
route by the flow of commit ba8587e, and halo_noeco and halo_signoff_noeco
finished and judged it on commit 4784dea. The top runs top_cts_slewlimit
and top_grt_allow come from commit 4784dea (SDC of commit 4ce4f5f), on the
views of halo_r30's global route; top_route_first, top_finish_first and
flat_route_first from commit b58e937, the top's GDS with the partition GDS
of halo_noeco. The rebuild runs halo_r31_* come from commit f0e5a4b, but
the stage of halo_r31_swap that made the GDS and halo_signoff_r31_swap
from commit b0a4f92 (its slew swaps), top_r2_place and top_r2_cts from
commit 1838596, and top_r2_grt_nohold and later top runs from commit
9a7d38f. The partition's halo_swap_margin (its swap stage and GDS) and
halo_signoff_r31_margin come from commit de696fa; the top's
top_r2_eco_full (ECO stage on the route of top_r2, read with the views of
halo_swap_margin) from commit 4a8a903, and its finish, GDS,
top_signoff_r2, flat_route_r2 and scan_flush_r2 from the same build. The
partition's rebuild halo_r32, halo_signoff_r32 and physical_halo_r32 come
from commit 5e76ac0 (its views from commit 975dda2), halo_r32_swapfix and
halo_signoff_r32_swapfix from commit 86ffee3, and the top's top_r3 runs
from commit 975dda2. The top runs top_r3c_grt, top_r3c_route,
top_r3c_noeco, flat_route_r3c, scan_flush_r3c and physical_top_r3c come
from commit a373513, with the partition of halo_r32_swapfix, and
top_signoff_r3c_noeco from commit 6b3ef0a. The runs of top_r3d (ECO route,
swap, finish), top_signoff_r3d, flat_route_r3d, scan_flush_r3d and
physical_top_r3d come from commit 612b9c6 (the ECO edit from commit
a373513), and halo_signoff_r32_dates from commit 509ad32. The runs of
top_r3e (finish and GDS on top_r3d's routed database), top_signoff_r3e,
flat_route_r3e, physical_top_r3e and scan_flush_r3e come from commit
7829cbd. The partition's halo_r33 (mend stage, finish, GDS and views),
halo_signoff_r33 and physical_halo_r33 come from commit ac47f4a,
port_buffers_r3e from commit 446319b, and the top's top_r3f (ECO edit,
global route, detailed route, swap and finish) from commit b771252. On the
RTL of commit 43d2261: reset_commit_head ran that commit's bench on the
earlier RTL, and reset_commit_bench, function_r34 and commit_order come
from commit 43d2261 itself; shift_gate_head read the shift-mode SDC of
commit f415e6b, and shift_gate_halo and early_r34 that of commit d2fb6d4;
token_bench comes from commit c494726. The partition rebuild halo_r34 runs
the flow and RTL of commit f415e6b, and the trial top top_r4_trial the RTL
of commit 43d2261 with the flow of commit f415e6b. halo_r34's ECO, swap,
mend, finish and views ran on commit 499af9b; top_shift_probe and
early_r35 on the working tree that became commit d913ded (its shift-mode
SDC, before a comment was reworded); halo_signoff_r34,
scan_flush_halo_r34, physical_halo_r34 and top_r4 on commit d913ded.
halo_r35 (mend stage, finish, GDS and views), halo_signoff_r35,
scan_flush_halo_r35, physical_halo_r35 and top_r5 come from commit
f6eb1c8. early_r35_draft and crossing_trial_r35 ran on the working tree
that became commit d913ded, with the draft SDC and sign-off entry that
their record gives. reset_status_bench ran the bench of commit 2365d94,
and reset_status_head the same bench with the ``hxu_cfg_cdc`` of commit
c65872d, and function_r36 ran on commit 2365d94's tree. top_r6 (synthesis
to GDS), top_r6_hold, top_signoff_r6_partial, top_signoff_r6, hold_trial1,
hold_trial2, and the hold stage's runs hold_stage_first and top_r6h (in
earlier forms of that stage, before its commit) build the RTL of commit
2365d94 with the flow of commit f6eb1c8, unchanged in it, and
flat_place_r6_shift ran on commit 7ac6a54. halo_r35_rebuild ran the flow
of commit 6b429b6. halo_r36 ran the flow of commit 921ebf1 through its
first ECO route and DRC rounds, and that of commit 806df53 from its
second ECO edit to the mend stage. halo_r35_rebuild2 ran the flow of commit
49b5887, and halo_signoff_r35_rebuild2 the sign-off configuration of
commit 8ff20ea on it. top_r7 and the probe pin_uncertainty ran the top's flow
of commit 6d12681.

Run table
=========

============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
Run                          Level    Stage        WNS ps   TNS ps    Hold ps    Overflow DRC   Area um2     Record
============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
halo_synth_depth6            hxu_halo synthesis    -        -         -          -        -     -            Partition first synthesis
halo_synth_depth7            hxu_halo synthesis    -        -         -          -        -     -            Partition first synthesis
halo_place_depth6            hxu_halo placement    -2.6     -20.7     -200.3     -        -     45.7% util   Partition placement
halo_place_depth7            hxu_halo placement    +60.0    0.0       -200.5     -        -     6,550, 48%   Partition placement
function_round1              both     bench        -        -         -          -        -     -            Bench, coverage and mutants
function_round2              both     mutants      -        -         -          -        -     -            Bench, coverage and mutants
halo_cts                     hxu_halo clock tree   -6.7     -39.2     -149.3     -        -     -            Partition clock tree and route
halo_grt                     hxu_halo global route -14.4    -79.9     -149.2     -        -     -            Partition clock tree and route
top_place                    hxu_top  placement    -568.6   -128,938  -9.8       -        -     -            Top placement
top_place_picks              hxu_top  placement    -316.2   -6,300    -9.7       -        -     -            Top placement
top_place_final              hxu_top  placement    +58.7    0.0       -9.8       -        -     71%          Top placement
halo_row45                   hxu_halo global route -4.0     -4.6      -6.7       0        -     50.8% util   Partition hold budget and routing
halo_cts_noread              hxu_halo clock tree   -150.3   -59,643   -32.7      -        -     54.3% util   Partition hold budget and routing
halo_place_final             hxu_halo placement    +31.1    0.0       -49.6      -        -     -            Partition hold budget and routing
halo_cts_final               hxu_halo clock tree   +2.2     0.0       -2.5       -        -     50.7% util   Partition hold budget and routing
halo_grt_congested           hxu_halo global route -        -         -          4        -     -            Partition hold budget and routing
halo_grt_final               hxu_halo global route +10.0    0.0       -24.0      0        -     51.1% util   Partition hold budget and routing
halo_route_final             hxu_halo detail route -        -         -          -        1     -            Partition hold budget and routing
top_place_regions            hxu_top  placement    +61.2    0.0       -9.8       -        -     71%          Top placement
top_cts_stock                hxu_top  clock tree   -        -         -966       -        -     71.4% util   Top placement
flat_place                   both     placement    +61.2    0.0       -9.8       -        -     -            Flat timing of the placed levels
scan_flush_place             both     placement    -        -         -          -        -     -            Flat timing of the placed levels
halo_signoff_old             hxu_halo sign-off     -4.7     -8.5      -16.7      -        1     -            Partition rebuild and first sign-off
halo_gatesim_bench           hxu_halo sign-off     -        -         -          -        -     -            Partition rebuild and first sign-off
halo_r27_place               hxu_halo placement    +26.2    0.0       -44.5      -        -     -            Partition rebuild and first sign-off
halo_r27_cts                 hxu_halo clock tree   -2.7     -2.7      -2.3       -        -     50.7% util   Partition rebuild and first sign-off
halo_r27_grt                 hxu_halo global route +4.8     0.0       -5.2       0        -     50.9% util   Partition rebuild and first sign-off
halo_r27_route               hxu_halo detail route -15.2    -327.1    -3.7       -        1     50.9% util   Partition rebuild and first sign-off
halo_signoff_route           hxu_halo sign-off     -15.2    -329.2    +0.3       -        1     4,694.7      Partition rebuild and first sign-off
scan_flush_route             hxu_halo final        -        -         -          -        -     -            Partition rebuild and first sign-off
halo_r27_eco                 hxu_halo ECO          -21.7    -44.3     -3.2       -        0     50.9% util   Partition rebuild and first sign-off
halo_signoff_swap1           hxu_halo sign-off     -        -         -          -        -     -            Partition rebuild and first sign-off
halo_r27_swap                hxu_halo Vt swap      +14.9    0.0       -3.2       -        -     50.9% util   Partition rebuild and first sign-off
halo_signoff_final           hxu_halo sign-off     +6.9     0.0       +1.4       -        0     4,699.3      Partition rebuild and first sign-off
halo_r28_eco                 hxu_halo ECO          -        -         -          -        34    -            Partition rebuild and first sign-off
halo_r29_grt                 hxu_halo global route +4.7     0.0       -5.2       0        -     50.9% util   Partition rebuild and first sign-off
halo_r29_route               hxu_halo detail route -        -         -          -        2     -            Partition rebuild and first sign-off
top_cts_placeviews           hxu_top  clock tree   -        -         -          -        -     -            Top clock tree and route
top_cts_far                  hxu_top  clock tree   -2.4     -4.4      -52.8      -        -     71.6% util   Top clock tree and route
top_cts_near                 hxu_top  clock tree   +12.4    0.0       -23.3      -        -     71.6% util   Top clock tree and route
top_cts_trunk                hxu_top  clock tree   +12.5    0.0       +8.9       -        -     71.7% util   Top clock tree and route
top_grt_trunk                hxu_top  global route -        -         -          stopped  -     -            Top clock tree and route
top_regions_pocket           hxu_top  clock tree   -1603.9  -         -          -        -     -            Top clock tree and route
top_place_spine              hxu_top  placement    +60.9    0.0       -10.8      -        -     71%          Top clock tree and route
top_cts_spine                hxu_top  clock tree   +24.0    0.0       +9.6       -        -     71.6% util   Top clock tree and route
top_grt_spine                hxu_top  global route -        -         -          77,256   -     -            Top clock tree and route
top_grt_trial_ndr            hxu_top  global route -        -         -          56,067   -     -            Top spine and lane placement
top_grt_trial_nondr          hxu_top  global route -        -         -          43,689   -     -            Top spine and lane placement
top_grt_trial_adj25          hxu_top  global route -        -         -          29,446   -     -            Top spine and lane placement
top_grt_trial_adj15          hxu_top  global route -        -         -          18,976   -     -            Top spine and lane placement
top_place_trial_old          hxu_top  global route +60.9    0.0       -          22,582   -     -            Top spine and lane placement
top_place_tall60             hxu_top  global route +33.2    0.0       -11.9      7,110    -     -            Top spine and lane placement
top_place_tall40             hxu_top  global route -15.2    -160.4    -12.5      3,212    -     -            Top spine and lane placement
top_cts_tall_pack            hxu_top  clock tree   -2240.6  -         -          -        -     -            Top spine and lane placement
top_cts_tall                 hxu_top  clock tree   +10.1    0.0       +9.9       -        -     67.0% util   Top spine and lane placement
top_grt_clock_layers         hxu_top  global route -        -         -          3,568    -     -            Top spine and lane placement
top_cts_placeviews_spine     hxu_top  clock tree   -        -         -          -        -     -            Top spine and lane placement
top_cts_grtviews             hxu_top  clock tree   +18.5    0.0       +9.1       -        -     67.0% util   Top spine and lane placement
top_grt_trial_m4             hxu_top  global route -        -         -          0        -     -            Top spine and lane placement
top_grt_grtviews             hxu_top  global route -201.4   -4,725    -114.3     0        -     -            Top spine and lane placement
top_grt_diag                 hxu_top  global route -179.1   -10,271   -121.7     -        -     -            Top clock tree on the global route
top_rc_probe                 hxu_top  clock tree   -        -         -          -        -     -            Top clock tree on the global route
top_cts_m45                  hxu_top  clock tree   -75.1    -294.7    +8.6       -        -     67.1% util   Top clock tree on the global route
top_grt_m45                  hxu_top  global route -189.5   -15,914   -104.0     0        -     -            Top clock tree on the global route
top_cts_split                hxu_top  clock tree   +13.0    0.0       +9.1       -        -     67.1% util   Top clock tree on the global route
top_grt_split                hxu_top  global route -302.4   -6,000    +4.6       0        -     67.2% util   Top clock tree on the global route
top_cts_hold40               hxu_top  clock tree   +13.2    0.0       -          -        -     -            Top clock tree on the global route
halo_r30_grt                 hxu_halo global route +4.7     0.0       -5.2       0        -     50.9% util   Partition rebuild and first sign-off
halo_r30_route               hxu_halo detail route -        -         -          -        2     50.9% util   Partition rebuild and first sign-off
halo_r30_eco                 hxu_halo ECO          -        -         -          -        971   -            Partition rebuild and first sign-off
halo_noeco                   hxu_halo swap, GDS    +2.2     0.0       -2.5       -        2     50.9% util   Partition rebuild and first sign-off
halo_signoff_noeco           hxu_halo sign-off     -0.9     -0.9      +1.3       -        2     4,697.7      Partition rebuild and first sign-off
top_cts_slewlimit            hxu_top  clock tree   +11.5    0.0       +9.1       -        -     67.2% util   Top slew limit and first detailed route
top_grt_slewlimit            hxu_top  global route +12.4    -         -6.4       stopped  -     -            Top slew limit and first detailed route
top_grt_allow                hxu_top  global route -253.0   -8,971    -0.9       -        -     67.3% util   Top slew limit and first detailed route
top_route_six                hxu_top  detail route -        -         -          -        -     -            Top slew limit and first detailed route
top_route_first              hxu_top  detail route -        -         -          -        53    -            Top slew limit and first detailed route
top_finish_first             hxu_top  finish, GDS  -202.7   -9,573    -40.0      -        53    67.3% util   Top slew limit and first detailed route
flat_route_first             both     flat timing  -202.7   -         -45.8      -        -     -            Top slew limit and first detailed route
top_signoff_first            hxu_top  sign-off     -202.7   -9,682    -75.1      -        -     -            Top slew limit and first detailed route
halo_eco_passes              hxu_halo ECO          -        -         -          -        -     -            ECO stages and rebuild r31
top_eco_first                hxu_top  ECO          -        -         -          -        -     -            ECO stages and rebuild r31
top_eco_trial                hxu_top  ECO          -25.5    -         +10.0      -        -     -            ECO stages and rebuild r31
top_signoff_whole            hxu_top  sign-off     -202.7   -         -75.1      -        -     -            ECO stages and rebuild r31
halo_r31_place               hxu_halo placement    +26.2    0.0       -44.5      -        -     -            ECO stages and rebuild r31
halo_r31_cts                 hxu_halo clock tree   -2.7     -2.7      -2.3       -        -     50.7% util   ECO stages and rebuild r31
halo_r31_grt                 hxu_halo global route +4.7     0.0       -5.2       0        -     50.9% util   ECO stages and rebuild r31
halo_r31_route               hxu_halo detail route -        -         -          -        2     50.9% util   ECO stages and rebuild r31
halo_r31_eco                 hxu_halo ECO          -58.4    -74.2     -3.5       -        0     -            ECO stages and rebuild r31
halo_r31_swap                hxu_halo swap, GDS    +6.4     0.0       -3.5       -        0     50.9% util   ECO stages and rebuild r31
top_r2_place                 hxu_top  placement    +9.7     0.0       -9.1       -        -     -            ECO stages and rebuild r31
top_r2_cts                   hxu_top  clock tree   +11.5    0.0       +9.1       -        -     67.2% util   ECO stages and rebuild r31
top_r2_grt                   hxu_top  global route -        -         -          -        -     -            ECO stages and rebuild r31
top_r2_grt_nohold            hxu_top  global route -1,020.0 -54,156   -14.0      -        -     67.2% util   ECO stages and rebuild r31
top_ir_probe                 hxu_top  sign-off     -        -         -          -        -     -            ECO stages and rebuild r31
top_r2_route                 hxu_top  detail route -        -         -          -        4     -            ECO stages and rebuild r31
top_r2_eco                   hxu_top  ECO          -        -         -          -        -     -            ECO stages and rebuild r31
halo_signoff_r31             hxu_halo sign-off     -2.1     -2.1      +1.5       -        0     4,706.3      ECO stages and rebuild r31
halo_signoff_r31_swap        hxu_halo sign-off     -2.1     -2.1      +1.5       -        0     4,706.3      ECO stages and rebuild r31
top_r2_grt_fresh             hxu_top  global route -17.2    -91       -17.0      0        -     67.2% util   Top reroute and partition margin
top_r2_crossings             hxu_top  sign-off     -        -         -          -        -     -            Top reroute and partition margin
top_ir_base                  hxu_top  sign-off     -        -         -          -        -     -            Top reroute and partition margin
top_ir_dense                 hxu_top  sign-off     -        -         -          -        -     -            Top reroute and partition margin
halo_mend_trial              hxu_halo ECO          -        -         -          -        395   -            Top reroute and partition margin
halo_swap_margin             hxu_halo swap, GDS    +12.1    0.0       -3.5       -        0     50.9% util   Top reroute and partition margin
halo_signoff_r31_margin      hxu_halo sign-off     +8.6     0.0       +1.5       -        0     -            Top reroute and partition margin
top_r2_eco_full              hxu_top  ECO, GDS     -116.9   -1,565    -19.5      0        841   67.6% util   Top reroute and partition margin
flat_route_r2                both     flat timing  -116.9   -         -70.4      -        -     -            Top reroute and partition margin
scan_flush_r2                both     scan flush   -        -         -          -        -     -            Top reroute and partition margin
physical_top_r2              hxu_top  checks       -        -         -          -        -     -            Top reroute and partition margin
top_signoff_r2               hxu_top  sign-off     -116.9   -1,565    -19.5      -        -     -            Top reroute and partition margin
halo_signoff_margin_first    hxu_halo sign-off     +8.6     0.0       +1.5       -        0     -            Top reroute and partition margin
scan_flush_r31               hxu_halo scan flush   -        -         -          -        -     -            Top reroute and partition margin
physical_halo_r31            hxu_halo checks       -        -         -          -        -     -            Top reroute and partition margin
halo_r32_place               hxu_halo placement    +26.2    0.0       -44.5      -        -     -            Rebuild and top clock trials
halo_r32_cts                 hxu_halo clock tree   -2.7     -2.7      -2.3       -        -     50.7% util   Rebuild and top clock trials
halo_r32_grt                 hxu_halo global route +4.7     0.0       -5.2       0        -     50.9% util   Rebuild and top clock trials
halo_r32_route               hxu_halo detail route -        -         -          -        2     50.9% util   Rebuild and top clock trials
halo_r32_eco                 hxu_halo ECO          -58.4    -74.2     -3.5       -        0     -            Rebuild and top clock trials
halo_r32_swap                hxu_halo swap, GDS    +12.1    0.0       -3.5       -        0     50.9% util   Rebuild and top clock trials
halo_signoff_r32             hxu_halo sign-off     +8.6     0.0       +1.5       -        0     -            Rebuild and top clock trials
physical_halo_r32            hxu_halo checks       -        -         -          -        -     -            Rebuild and top clock trials
top_r3_place                 hxu_top  placement    +9.7     0.0       -9.1       -        -     -            Rebuild and top clock trials
top_cts_pad_lvt              hxu_top  clock tree   +7.5     0.0       -33.6      -        -     67.5% util   Rebuild and top clock trials
top_cts_pad_sl2              hxu_top  clock tree   +10.3    0.0       -33.1      -        -     -            Rebuild and top clock trials
top_cts_pad_sl6              hxu_top  clock tree   +11.9    0.0       -40.7      -        -     -            Rebuild and top clock trials
top_grt_trial                hxu_top  global route -105.2   -202.3    -39.6      57       -     67.5% util   Rebuild and top clock trials
top_r3_cts                   hxu_top  clock tree   +11.5    0.0       +9.1       -        -     67.2% util   Rebuild and top clock trials
top_r3_grt                   hxu_top  global route -164.6   -2,059    -20.2      52       -     67.3% util   Rebuild and top clock trials
halo_r32_swapfix             hxu_halo swap, GDS    +12.1    0.0       -3.5       -        0     50.9% util   Rebuild and top clock trials
halo_signoff_r32_swapfix     hxu_halo sign-off     +8.6     0.0       +1.5       -        0     -            Rebuild and top clock trials
physical_check_fix           hxu_halo checks       -        -         -          -        -     -            Rebuild and top clock trials
top_swap_trial               hxu_top  swap         -        -         -          -        -     -            Rebuild and top clock trials
top_r3b_cts                  hxu_top  clock tree   +11.5    0.0       +9.1       -        -     67.2% util   Rebuild and top clock trials
top_r3c_grt                  hxu_top  global route -81.5    -232      -17.3      55       -     67.3% util   Top route r3 and whole sign-off
top_r3c_route                hxu_top  detail route -        -         -          -        66    -            Top route r3 and whole sign-off
top_r3c_noeco                hxu_top  finish, GDS  +6.8     0.0       -43.5      -        66    67.3% util   Top route r3 and whole sign-off
flat_route_r3c               both     flat timing  -24.3    -         -54.9      -        -     -            Top route r3 and whole sign-off
scan_flush_r3c               both     scan flush   -        -         -          -        -     -            Top route r3 and whole sign-off
physical_top_r3c             hxu_top  checks       -        -         -          -        -     -            Top route r3 and whole sign-off
top_r3c_eco                  hxu_top  ECO          -        -         -          -        -     -            Top route r3 and whole sign-off
top_signoff_r3c_noeco        hxu_top  sign-off     +6.8     0.0       -43.5      -        60    10,648       Top route r3 and whole sign-off
top_finish_abutment          hxu_top  finish       +6.8     0.0       -43.5      -        -     67.3% util   Top r3d: ECO route, finish and whole sign-off
halo_signoff_r32_dates       hxu_halo sign-off     +8.6     0.0       +1.5       -        0     -            Top r3d: ECO route, finish and whole sign-off
top_r3d                      hxu_top  ECO, GDS     -10.7    -16       +3.1       -        55    67.5% util   Top r3d: ECO route, finish and whole sign-off
top_signoff_r3d              hxu_top  sign-off     -10.7    -         -9.4       -        55    11,029       Top r3d: ECO route, finish and whole sign-off
flat_route_r3d               both     flat timing  -47.6    -         -13.4      -        -     -            Top r3d: ECO route, finish and whole sign-off
physical_top_r3d             hxu_top  checks       -        -         -          -        -     -            Top r3d: ECO route, finish and whole sign-off
scan_flush_r3d               both     scan flush   -        -         -          -        -     -            Top r3d: ECO route, finish and whole sign-off
supply_trials                hxu_top  drop trials  -        -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
supply_timing_trials         hxu_top  finish trial -20.1    -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
supply_fresh_floorplan       hxu_top  floorplan    -        -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
top_signoff_r3e_partial      hxu_top  sign-off     -        -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
top_r3e                      hxu_top  finish, GDS  -20.1    -35       +3.0       -        55    67.5% util   Top r3e: supply straps and bump mesh after routing
top_signoff_r3e              hxu_top  sign-off     -20.1    -         -8.8       -        55    11,029       Top r3e: supply straps and bump mesh after routing
flat_route_r3e               both     flat timing  -56.8    -         -12.9      -        -     -            Top r3e: supply straps and bump mesh after routing
physical_top_r3e             hxu_top  checks       -        -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
scan_flush_r3e               both     scan flush   -        -         -          -        -     -            Top r3e: supply straps and bump mesh after routing
halo_mend_trial2             hxu_halo mend trial   +12.2    -         -4.5       -        0     -            Top r3e: supply straps and bump mesh after routing
halo_r33                     hxu_halo mend, GDS    +12.2    0.0       -4.5       -        0     50.9% util   Partition r33: slew mend stage and sign-off
halo_signoff_r33             hxu_halo sign-off     +8.8     0.0       +0.8       -        0     4,706        Partition r33: slew mend stage and sign-off
physical_halo_r33            hxu_halo checks       -        -         -          -        -     -            Partition r33: slew mend stage and sign-off
port_buffers_r3e             both     checks       -        -         -          -        -     -            Partition r33: slew mend stage and sign-off
top_r3f_hold20               hxu_top  ECO edit     -        -         -          -        -     -            Top r3f: ECO round on the sign-off misses of top_r3e
top_r3f_input_pads           hxu_top  ECO, GRT     -359.9   -20,785   +0.8       -        -     67.5% util   Top r3f: ECO round on the sign-off misses of top_r3e
top_r3f_edit                 hxu_top  ECO, GRT     -29.0    -55.3     -15.4      0        -     67.5% util   Top r3f: ECO round on the sign-off misses of top_r3e
top_r3f_route                hxu_top  ECO route    -43.0    -233.4    -5.9       -        0     -            Top r3f: ECO round on the sign-off misses of top_r3e
top_r3f                      hxu_top  swap, finish +15.2    0.0       +2.0       -        0     67.5% util   Top r3f: ECO round on the sign-off misses of top_r3e
reset_commit_head            hxu_top  bench        -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
reset_commit_bench           hxu_top  bench        -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
commit_order                 hxu_top  bench        -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
function_r34                 hxu_top  function     -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
shift_gate_head              hxu_halo placed gate  -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
shift_gate_halo              hxu_halo placed gate  -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
early_r34                    both     early        -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
top_r4_trial                 hxu_top  clock tree   +17.8    0.0       +9.7       -        -     67.2% util   Commit under a core reset and shift-mode constraints
halo_r34_cts                 hxu_halo clock tree   -2.7     -2.7      -2.3       -        -     50.7% util   Commit under a core reset and shift-mode constraints
halo_r34_grt                 hxu_halo global route +4.7     0.0       -5.2       0        -     50.9% util   Commit under a core reset and shift-mode constraints
halo_r34_route               hxu_halo detail route -        -         -          -        2     50.9% util   Commit under a core reset and shift-mode constraints
token_bench                  hxu_top  bench        -        -         -          -        -     -            Commit under a core reset and shift-mode constraints
halo_r34_eco                 hxu_halo ECO          -58.4    -74.2     -3.5       -        0     -            Partition r35: sign-off under the shift-mode SDC, and top r5
halo_r34                     hxu_halo mend, GDS    +12.2    0.0       -4.5       -        0     50.9% util   Partition r35: sign-off under the shift-mode SDC, and top r5
scan_flush_halo_r34          hxu_halo scan flush   -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
physical_halo_r34            hxu_halo checks       -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
halo_signoff_r34             hxu_halo sign-off     +8.8     0.0       +0.8       -        0     4,706        Partition r35: sign-off under the shift-mode SDC, and top r5
top_shift_probe              hxu_top  probe        -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
early_r35                    hxu_top  early        -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
top_r4                       hxu_top  clock tree   +17.8    0.0       +9.5       -        -     67.2% util   Partition r35: sign-off under the shift-mode SDC, and top r5
halo_r35                     hxu_halo mend, GDS    +12.2    0.0       -4.5       -        0     50.9% util   Partition r35: sign-off under the shift-mode SDC, and top r5
halo_signoff_r35             hxu_halo sign-off     +8.3     0.0       +0.35      -        0     4,707        Partition r35: sign-off under the shift-mode SDC, and top r5
scan_flush_halo_r35          hxu_halo scan flush   -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
physical_halo_r35            hxu_halo checks       -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
top_r5_cts                   hxu_top  clock tree   +20.3    0.0       +9.5       -        -     67.2% util   Partition r35: sign-off under the shift-mode SDC, and top r5
early_r35_draft              hxu_top  early        -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
crossing_trial_r35           hxu_top  early        -        -         -          -        -     -            Partition r35: sign-off under the shift-mode SDC, and top r5
top_r5_grt                   hxu_top  global route -18.9    -34.6     -13.5      72       -     67.3% util   Partition r35: sign-off under the shift-mode SDC, and top r5
top_r5_route                 hxu_top  route        -        -         -          -        43573 -            Partition r35: sign-off under the shift-mode SDC, and top r5
top_r5_eco                   hxu_top  ECO edit     -27.8    -39.9     -11.3      -        -     67.4% util   Partition r35: sign-off under the shift-mode SDC, and top r5
reset_status_head            hxu_top  bench        -        -         -          -        -     -            STATUS [0] after a core reset
reset_status_bench           hxu_top  bench        -        -         -          -        -     -            STATUS [0] after a core reset
top_r6_place                 hxu_top  placement    +16.6    0.0       -9.1       -        -     67% util     Top r6: the top of the mended commit handshake
top_r6_cts                   hxu_top  clock tree   +12.9    0.0       +9.7       -        -     67.2% util   Top r6: the top of the mended commit handshake
top_r6_grt                   hxu_top  global route -150.8   -1,469.2  -28.0      70       -     67.3% util   Top r6: the top of the mended commit handshake
top_r6_route                 hxu_top  route        -        -         -          -        44243 -            Top r6: the top of the mended commit handshake
top_r6_eco                   hxu_top  ECO edit     -51.3    -469.4    -7.7       -        -     67.5% util   Top r6: the top of the mended commit handshake
flat_place_r6_shift          both     flat timing  -        -         -9.1       -        -     -            Top r6: the top of the mended commit handshake
function_r36                 hxu_top  function     -        -         -          -        -     -            STATUS [0] after a core reset
top_r6_ecoroute              hxu_top  ECO route    -86.4    -1,498.6  -40.3      -        0     67.5% util   Top r6: the top of the mended commit handshake
top_r6_swap                  hxu_top  swap         +10.1    0.0       -33.1      -        -     67.5% util   Top r6: the top of the mended commit handshake
top_r6_final                 hxu_top  finish, GDS  +4.5     0.0       -34.4      -        -     67.5% util   Top r6: the top of the mended commit handshake
top_r6_hold                  hxu_top  probe        -        -         -33.1      -        -     -            Top r6: the top of the mended commit handshake
top_signoff_r6_partial       hxu_top  sign-off     -        -         -34.4      -        -     -            Top r6: the top of the mended commit handshake
hold_trial1                  hxu_top  ECO trial    -        -         -          -        -     -            Top r6: the top of the mended commit handshake
hold_trial2                  hxu_top  ECO trial    -        -         -          -        -     -            Top r6: the top of the mended commit handshake
top_signoff_r6               hxu_top  sign-off     -        -         -34.4      -        -     -            Top r6: the top of the mended commit handshake
hold_stage_first             hxu_top  hold edit    -        -         -          -        -     -            Top r6h: slew repair and hold pads on the swapped top
top_r6h                      hxu_top  hold edit    +10.1    0.0       -33.1      -        -     -            Top r6h: slew repair and hold pads on the swapped top
top_r6h_route                hxu_top  hold route   -        -         -          -        -     -            Top r6h: slew repair and hold pads on the swapped top
halo_r35_rebuild             hxu_halo ECO edit     -24.4    -75.4     -2.5       -        2     50.9% util   Partition rebuild from the committed flow
halo_r35_rebuild_eco         hxu_halo ECO route    -58.4    -74.2     -3.5       -        0     50.9% util   Partition rebuild from the committed flow
halo_r36_route               hxu_halo route        -        -         -          -        16332 -            Partition r36: route stage ended after iteration 0
halo_r36_eco                 hxu_halo ECO route    -14.7    -43.3     -2.5       -        1     50.9% util   Partition r36: route stage ended after iteration 0
halo_r36_swap                hxu_halo swap         +13.8    0.0       -2.5       -        -     50.9% util   Partition r36: route stage ended after iteration 0
halo_r36_mend                hxu_halo mend         -        -         -          -        -     -            Partition r36: route stage ended after iteration 0
halo_r35_rebuild2            hxu_halo mend, GDS    +12.2    0.0       -4.5       -        0     50.9% util   Partition rebuild from the committed flow
halo_signoff_r35_rebuild2    hxu_halo sign-off     +8.3     0.0       +0.35      -        0     4,707        Partition rebuild from the committed flow
top_r7_place                 hxu_top  placement    +16.6    0.0       -9.1       -        -     67% util     Top r7: the top built again on the rebuilt partition
top_r7_cts                   hxu_top  clock tree   +12.9    0.0       +9.7       -        -     67.2% util   Top r7: the top built again on the rebuilt partition
top_r7_grt                   hxu_top  global route -        -         -          -        -     -            Top r7: the top built again on the rebuilt partition
pin_uncertainty              hxu_top  probe        -        -         -          -        -     -            Top r7: the top built again on the rebuilt partition
============================ ======== ============ ======== ========= ========== ======== ===== ============ ==================================
