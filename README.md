# Teal-HXU halo-exchange unit

Teal-HXU moves the halo of a spatially split convolution layer between the
eight cores of one NPU cluster, in ASAP7 at 1.0 GHz. Each core has one
hardened halo partition (`hxu_halo`, eight `fakeregfile_128x64` macros) that
taps the core's output stream, keeps the border beats in four edge buffers,
sends them to the mesh neighbours over credit-based links and merges what it
receives, with zero padding at tensor edges, into the core's line buffer. The
top (`hxu_top`) holds the eight partitions, the trunk stations, the
aggregator that carries the twelve cluster-edge links to one 256-bit NoC port
with end-to-end credits, and the AHB-Lite register block.

![Finished partition hxu_halo (run halo_r35): macro row across the middle, M2 to M5](doc/images/hxu_halo_r35.png)

The design is **not signed off**. The RTL of this commit changes the
configuration commit under a core reset, in the top alone. A core reset
that begins while `cfg_pending` reads 1 no longer loses the commit (record
"Commit under a core reset and shift-mode constraints"), and a reset that
the fabric side sees within three fabric cycles after `cfg_pending` has
fallen sets it again until the configuration has been loaded once more, so
that STATUS [0] tells software whether a load follows the reset (record
"STATUS [0] after a core reset"). Every top layout named below was built
from an earlier RTL, so the top has to be laid out and signed off again. The shift-mode SDC of both levels
now holds the scan flip-flops' SE pins instead of `scan_en` and
`test_mode`, so that the registers behind clock gates are timed in shift
mode too. The top figures below were read under the earlier shift-mode SDC.

Both levels reach GDS from the make chain. The partition is signed off
under the new shift-mode SDC (record "Partition r35: sign-off under the
shift-mode SDC, and top r5"): its whole `signoff run` on halo_r35
(halo_signoff_r35, recorded in `runs/signoff.csv`) reads SIGNOFF PASS,
with setup +8.3 ps at SS and hold +0.35 ps at FF in both modes. Its first
run under the new SDC (halo_signoff_r34) failed one item: `test_mode`, now
free in shift mode, met logic with no port buffer. The flow's mend stage
now buffers such test inputs, besides giving two drivers stronger cells in
free sites of their rows, which took the last slew miss (344.2 ps at SS)
to 211.2 ps. The earlier PASS, halo_signoff_r33, was read under the
earlier shift-mode SDC.

The top's shift-mode SDC now bounds `scan_en`, `test_mode` and
`rst_core_n` into the clk_fab domain by one shift period instead of 1 ns,
which the scan enable tree missed by 1,268 ps on a trial top (probe
top_shift_probe). Flat timing of the placed netlists under the new
shift-mode SDC reads no unconstrained endpoint (flat_place_r6_shift;
48,011 under the earlier SDC). The top of this RTL (top_r6, on halo_r35's
views, record "Top r6: the top of the mended commit handshake") reaches
GDS with no route violation: setup +4.5 ps at SS (met) and hold -34.4 ps
at FF (open, 889 endpoints at the pins of u_halo_n3 and u_halo_s3, whose
clock pins stand 39 to 57 ps after the other partitions'). Its whole
sign-off (top_signoff_r6) was stopped with its machine before routing and
levels had ended, so it has no verdict: 21 checks passed; drc found
nothing under the pending row of top_r3e's markers and failed for that
stale row, which is removed; lvs failed on an item that was not read; slack
(that hold, -6.0 ps at TT, shift hold -7.0 ps at SS from `test_mode`),
electrical (75 slew pins at SS) and clocks were open. The flow's new hold
stage (`make hold-top`, record "Top r6h: slew repair and hold pads on the
swapped top") repairs those slews and puts delay cells in front of the
missed pins, next to their drivers; on top_r6 it placed 792 of them for
883 endpoints, but its detailed route, then incremental, stopped four
times out of four on a pin without an access point, so it now routes the
whole top from the edit's guides. That form has not run yet, and no top
of this flow has been built: the build of top_r6 was lost with its
machine, and `make gds-top` builds the top again from synthesis. The
partition's rebuild from the committed flow (halo_r35_rebuild, record
"Partition rebuild from the committed flow") matched halo_r35 through
its ECO edit and had not finished its ECO route when this was written. top_r5, on the
RTL before this one, was stopped in its ECO route. The top route stage
now ends after its first iteration, since the ECO stage routes the whole
top again.

The top (top_r3, on the partition's routed views) has been taken through
the flow's own chain: route, ECO with its whole reroute, swap, finish and
GDS. Its finish stage now lays M6 and M7 straps over the partitions and
the M8/M9 bump mesh after routing (top_r3e, record "Top r3e: supply straps
and bump mesh after routing"): setup -20.1 ps at SS on two `cfg_load`
spine paths (-10.7 ps on top_r3d, before the mesh), hold +3.0 ps at FF,
55 route violations. Its whole sign-off run (top_signoff_r3e, recorded)
reads SIGNOFF OPEN: 22 checks pass, ir among them at 1.28% of VDD and
1.22% of VSS against 1.5% (10.85% and 9.74% on top_r3d, whose grid had
been sized for the top's own power, not the partitions' 625.68 mW); open
are routing (55, 15 shorts among the east column's padded clock taps),
drc (2 markers), lvs (7 shorts), slack (setup -20.1 ps, input hold
-8.8 ps at FF, shift hold -65.6 ps at the reset synchroniser), clocks
(slew at TT on 3 pins, port skew 70.5 ps at FF), electrical (84 slew pins
at SS, scan_out worst) and levels (the partition's run is OPEN). Flat
timing of top_r3e (flat_route_r3e) reads -56.8 ps setup on the `cfg_load`
path into `u_halo_n0` and -12.9 ps hold at FF across partition edges. The
top's scan chains flush through all 73,561 flops (scan_flush_r3e). The
top's partition clock pins stand at 444 to 460 ps at SS
(physical_top_r3e), over the plan's 0.20 ns, which the trunk from the
clock port at the die's east edge cannot meet at SS. The top has not yet
been finished or signed off on the partition of halo_r33. The ECO stage
now buffers the ports that meet top logic, pads the reset synchroniser's
input for shift-mode hold, strengthens slow clock drivers, repairs setup
to a 30 ps margin and routes to the 20th iteration (record "Top r3f: ECO
round on the sign-off misses of top_r3e"). Its run top_r3f routed with no
violation at iteration 16 and, after the swap and finish stages, reads
setup +15.2 ps at SS (TNS 0) and hold +2.0 ps at FF in the flow's own
extraction; it has not been signed off. The RTL is frozen
(see below). Every miss is listed in `signoff/pending`.

![Finished top hxu_top (run top_r6, RTL of commit 2365d94)](doc/images/hxu_top_r6.png)

![Finished top hxu_top (run top_r3f): eight partitions along the spine, M2 to M7, with the supply straps added over the partitions](doc/images/hxu_top_r3f.png)

## Targets and results

Figures at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, from the
runs named in `runs/index.rst`. Placement figures use ideal clocks. The
mutant and coverage figures come from commit 441e343 and were confirmed by
halo_signoff_final, which also gave the bench figures. The partition runs
halo_r27_* were built with the RTL of commit a9190a1 and the flow of
commits a9190a1 (through the ECO stage) and 3496077 (swap stage), and
halo_signoff_final ran on commit 3496077. The top runs top_cts_split and
top_grt_split come from commit c3e8b96, on the views of the partition's
global route (halo_r29, flow of commit 148ec73); top_place_regions, scan_flush_place
and flat_place come from commits e1c2421 and 7569e5d. The partition run
halo_r30 was built through its route by the flow of commit ba8587e, and
halo_noeco and halo_signoff_noeco finished and judged it on commit
4784dea. The top runs top_cts_slewlimit and top_grt_allow come from
commit 4784dea (SDC of commit 4ce4f5f), on the views of halo_r30's global
route; top_route_first, top_finish_first and flat_route_first from commit
b58e937, the top's GDS with the partition GDS of halo_noeco. The rebuild runs
halo_r31_* come from commit f0e5a4b, but the stage of halo_r31_swap
that made the GDS and halo_signoff_r31_swap from commit b0a4f92 (its slew
swaps), top_r2_place and top_r2_cts from
commit 1838596, and top_r2_grt_nohold and later top runs from commit
9a7d38f. The partition's halo_swap_margin (its swap stage and GDS) and
halo_signoff_r31_margin come from commit de696fa; the top's
top_r2_eco_full (ECO stage on the route of top_r2, read with the views
of halo_swap_margin) from commit 4a8a903, and its finish, GDS,
top_signoff_r2, flat_route_r2 and scan_flush_r2 from the same build. The
partition's rebuild halo_r32, halo_signoff_r32 and physical_halo_r32 come
from commit 5e76ac0 (its views from commit 975dda2), halo_r32_swapfix and
halo_signoff_r32_swapfix from commit 86ffee3, and the top's top_r3
runs from commit 975dda2. The top runs top_r3c_grt, top_r3c_route,
top_r3c_noeco, flat_route_r3c, scan_flush_r3c and physical_top_r3c come
from commit a373513, with the partition of halo_r32_swapfix, and
top_signoff_r3c_noeco from commit 6b3ef0a. The runs of top_r3d
(ECO route, swap, finish), top_signoff_r3d, flat_route_r3d,
scan_flush_r3d and physical_top_r3d come from commit 612b9c6 (the ECO
edit from commit a373513), and halo_signoff_r32_dates from commit 509ad32.
The runs of top_r3e (finish and GDS on top_r3d's routed database),
top_signoff_r3e, flat_route_r3e, physical_top_r3e and scan_flush_r3e come
from commit 7829cbd. The partition's halo_r33 (mend stage, finish, GDS and
views), halo_signoff_r33 and physical_halo_r33 come from commit ac47f4a,
port_buffers_r3e from commit 446319b, and the top's top_r3f (ECO edit,
global route, detailed route, swap and finish) from commit b771252.
On the RTL of commit 43d2261: reset_commit_head ran that commit's bench on
the earlier RTL, and reset_commit_bench, function_r34 and commit_order come
from commit 43d2261 itself; shift_gate_head read the shift-mode SDC of
commit f415e6b, and shift_gate_halo and early_r34 that of commit d2fb6d4;
token_bench comes from commit c494726. The partition rebuild halo_r34 runs
the flow and RTL of commit f415e6b, and the trial top top_r4_trial the RTL
of commit 43d2261 with the flow of commit f415e6b. halo_r34's ECO, swap,
mend, finish and views ran on commit 499af9b; top_shift_probe and early_r35
on the working tree that became commit d913ded (its shift-mode SDC, before
a comment was reworded); halo_signoff_r34, scan_flush_halo_r34,
physical_halo_r34 and top_r4 on commit d913ded. halo_r35 (mend stage, finish, GDS and views),
halo_signoff_r35, scan_flush_halo_r35, physical_halo_r35 and top_r5 come
from commit f6eb1c8. early_r35_draft and crossing_trial_r35 ran on the
working tree that became commit d913ded, with the draft SDC and sign-off
entry that their record gives. reset_status_bench ran the bench
of commit 2365d94, and reset_status_head the same bench with the
`hxu_cfg_cdc` of commit c65872d, and function_r36 ran on commit 2365d94's
tree. top_r6 (synthesis to GDS), top_r6_hold, top_signoff_r6_partial,
top_signoff_r6, hold_trial1, hold_trial2, and the hold stage's runs
hold_stage_first and top_r6h (in earlier forms of that stage, before its
commit) build
the RTL of commit 2365d94 with the flow of commit f6eb1c8, unchanged in
it, and flat_place_r6_shift ran on commit 7ac6a54. halo_r35_rebuild
ran the flow of commit 6b429b6.
The macro Liberty
view is typical only, so every figure that rests on it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Halo drain, inner-column core (`bench_halo_cycles`) | 135 cycles | 121 | bench `+test=halo`, `signoff --only bench` |
| Tap to line-buffer latency (`bench_latency_cycles`) | 11 cycles | 9 (neighbour 7, corner 9) | bench `+test=latency` |
| Cluster-edge pin to NoC port (`bench_noc_latency_cycles`) | 4 cycles | 4 (west 4, east 3) | bench `+test=latency` |
| Tile token on the NoC after its release (`bench_token_cycles`) | 32 cycles | 16 at most over the twelve runs (workload, link 9) | token_bench, bench in every run |
| Partition cells, plan 26,000 | 52,000 ceiling | 24,614 synthesised (7,113 flip-flops), 31,015 routed | halo_r27_place, halo_r27_swap |
| Top cells, plan 20,000 | 40,000 | 44,060 synthesised (16,657 flip-flops), 65,814 instances after the tree, 67,329 after the global route's repair, 66,828 finished, open | top_place_regions, top_cts_slewlimit, top_grt_allow, top_r3c_noeco |
| Partition placed WNS | about -50 ps | +26.2 ps | halo_r27_place |
| Top placed WNS | about -50 ps | +60.9 ps, TNS 0 | top_place_spine |
| Partition after clock tree | met | setup -2.7 ps, hold -2.3 ps at FF | halo_r27_cts |
| Partition after global route | met, no overflow | setup +4.8 ps, hold -5.2 ps at FF, 0 overflow | halo_r27_grt |
| Partition detailed route | no violation | 2 after routing (4,240 s), 0 after the ECO stage's whole reroute (4,137 s) | halo_r31_route, halo_r31_eco |
| Partition routed timing | met | setup +12.2 ps SS, TNS 0, hold -4.5 ps FF (flow's extraction, after the mend stage); +12.1 ps and -3.5 ps after the swap stage | halo_r35, halo_r34, halo_r33, halo_swap_margin |
| Partition sign-off, whole run | SIGNOFF PASS | PASS on halo_r35 under the new shift-mode SDC: 27 checks pass; setup +8.3 ps SS, hold +0.35 ps FF (both modes), 75.98 mW | halo_signoff_r35 |
| Partition sign-off, first run under the new shift-mode SDC | SIGNOFF PASS | FAIL on halo_r34 (the layout of halo_r33): 26 checks pass, electrical fails on one port (`test_mode` meets logic with no buffer); setup +8.8 ps SS, hold +0.8 ps FF | halo_signoff_r34 |
| Partition sign-off, earlier shift-mode SDC | SIGNOFF PASS | PASS on halo_r33: 27 checks pass; setup +8.8 ps SS, hold +0.8 ps FF, 75.98 mW | halo_signoff_r33 |
| Partition sign-off, first whole run | SIGNOFF PASS | every check passes but electrical (17 pins over 320 ps slew at SS); setup +6.9 ps, hold +1.4 ps, 75.96 mW | halo_signoff_final |
| Partition sign-off, rebuild halo_r32 | SIGNOFF PASS | OPEN: the same 26 checks pass and electrical is open (same 2 pins); setup +8.6 ps SS, hold +1.5 ps FF, 75.98 mW | halo_signoff_r32_swapfix |
| Partition sign-off, rebuild halo_r31 | SIGNOFF PASS | OPEN: 26 checks pass, slack (setup +8.6 ps SS, hold +1.5 ps FF), routing, lvs, drc, ir (0.37%) and clocks among them; open: electrical (2 pins of one net over 320 ps at SS, worst 344.2 ps); 75.98 mW | halo_signoff_r31_margin |
| Top sign-off, whole run | SIGNOFF PASS | no verdict on top_r6: the run was stopped with its machine before routing and levels ended; 21 checks passed, drc failed only on its stale pending row (now removed), lvs failed on an item not read, slack open (hold -34.4 ps FF, -6.0 ps TT, shift hold -7.0 ps SS), electrical open (75 slew pins at SS, port_buffers), clocks open (12 of 16) (top_signoff_r6, top_signoff_r6_partial). Last whole run: OPEN on top_r3e (supply straps and bump mesh after routing): 22 pass, ir among them; open routing (55, 15 shorts), drc (2 markers), lvs (7 shorts), slack (setup -20.1 ps SS, input hold -8.8 ps FF, shift hold -65.6 ps SS), clocks, electrical, levels. Before it, top_r3d: FAIL, 21 pass, ir 10.85%/9.74% with the partitions' 625.68 mW counted, setup -10.7 ps SS. Earlier, top_r3c_noeco (without the ECO stage): 20 pass, ir 1.15%/1.27% on 17.66 mW with the partitions unmatched, hold -43.5 ps FF | top_signoff_r6, top_signoff_r6_partial, top_signoff_r3e, top_signoff_r3d, top_signoff_r3c_noeco |
| Static IR drop, top | 1.5% a rail (2% with the partition's 0.5%) | 1.28% VDD, 1.22% VSS at 625.68 mW with the bump map's 12 um pads; 10.85% and 9.74% on top_r3d's floorplan grid | top_signoff_r3e, top_signoff_r3d |
| Top clock tree | partition pins 0.20 ns, registers balanced | open: top_r6 (RTL of commit 2365d94) pins 431.9 to 436.1 ps at SS after the tree, 454.1 to 473.9 ps at global route and 469.5 to 526.3 ps on the finished top (u_halo_n3 and u_halo_s3 latest), 4,571 hold buffers, setup +12.9 ps, hold +9.7 ps FF after the tree. Earlier: pins 414.1 to 419.8 ps (estimate), 428.0 to 434.7 ps (global route) and 450.0 to 470.4 ps at SS on the finished top, over the plan; port registers within 5.3 ps of their mean at SS (read without wires); setup +11.5 ps, hold +9.1 ps FF after the tree. On the fixed views: pins 431.3 to 436.3 ps (estimate), setup +11.5 ps, hold +9.1 ps FF and +10.9 ps SS after the tree. Finished top of top_r3c_noeco: pins 435.6 to 455.2 ps at SS, port registers within 6.4 ps of their mean. Finished top of top_r3d: pins 444.1 to 459.8 ps at SS, port registers within 8.2 ps of their own mean at SS and 8.7 ps at FF; sign-off's port skew against the mean of all the clock's registers 70.3 ps at FF | top_cts_slewlimit, top_grt_allow, top_r2_eco_full, physical_top_r2, top_r3_cts, physical_top_r3c, physical_top_r3d, top_signoff_r3d, top_r6_cts, top_r6_final |
| Top global route | no overflow | open: top_r6 -296.6 ps SS before and -150.8 ps after the repair (east arbiter), hold -28.0 ps FF, 70 overflowed edges left to the detailed router. Earlier: slew and setup repair only: before it -119.7 ps SS, after it and the incremental route -1,020.0 ps; the same database routed afresh -17.2 ps SS, hold -17.0 ps FF, 0 overflow (the stage now routes afresh after the repair). On the fixed views, with slews repaired 15% below the limit: -145.0 ps before and -164.6 ps after the repair (east arbiter), hold -20.2 ps FF, 52 overflowed edges; on the views of halo_r32_swapfix -235.5 ps before and -81.5 ps after it (core reset to the far partitions), TNS -0.23 ns, hold -17.3 ps FF, 55 overflowed edges | top_r2_grt_nohold, top_r2_grt_fresh, top_r3_grt, top_r3c_grt, top_r6_grt |
| Top detailed route | no violation | met on top_r6: 0 after the ECO stage's whole route, at iteration 14 (12,090 s); 4 after the route stage (iteration 8); the ECO stage's whole route of the edited top 54, its two incremental DRC rounds left 841 (no longer run); 66 after the route stage of top_r3 (8,201 s); 55 after the ECO stage's whole route of top_r3d (8,302 s at 14 threads), 15 shorts in sign-off's routing check; 0 after the whole route of top_r3f, run to iteration 16 (12,166 s) | top_r2_route, top_r2_eco_full, top_r3c_route, top_r3d, top_signoff_r3d, top_r3f_route, top_r6_ecoroute |
| Top routed timing | met | open on top_r6 (RTL of commit 2365d94): setup +4.5 ps SS (TNS 0, met), hold -34.4 ps FF (TNS -10.5 ns) after swap and finish; -86.4 / -40.3 ps after the ECO route. Earlier, top_r3f (ECO round, swap, finish): +15.2 ps SS, TNS 0, +2.0 ps FF (flow's extraction, not signed off). top_r3e, finished with the supply straps and bump mesh: -20.1 ps SS (the two cfg_load paths), +3.0 ps FF (flow's extraction). On the partition's final views: setup -600.1 ps SS and hold -82.5 ps FF before the ECO stage, -116.9 ps SS (TNS -1.56 ns, east aggregator arbiter) and -19.5 ps FF after it (flow's extraction). Top of top_r3 on the views with clock wires: -55.6 ps SS and -52.0 ps FF routed; finished without the ECO stage, +6.8 ps SS (TNS 0) and -43.5 ps FF after the swap stage | top_r6_final, top_r6_swap, top_r6_ecoroute, top_r3f, top_r3e, top_r2_eco_full, top_r3c_noeco |
| Flat timing, routed netlists | met | top_r3e with halo_r32_swapfix: func setup -56.8 ps SS (cfg_load into u_halo_n0), hold -12.9 ps FF across edges, shift hold -23.2 ps SS and -15.5 ps FF (flat_route_r3e). top_r3c_noeco with halo_r32_swapfix: func setup -24.3 ps SS (core reset into u_halo_n0, across the edge), hold -54.9 ps FF across edges (u_aggr_east links into u_halo_s3 and u_halo_n3); shift hold -30.8 ps SS, -48.0 ps FF. Earlier, top_r2: func setup -116.9 ps SS (-18.0 ps across partition edges, u_halo_n0 into u_sts_cdc), hold -70.4 ps FF across edges (u_aggr_east links into u_halo_s3 and u_halo_n3); shift hold -40.1 ps SS, -57.3 ps FF. On top_r3d (the flow's own chain): func setup -47.6 ps SS (cfg_load into u_halo_n0, across the edge), hold -13.4 ps FF across edges; shift hold -22.0 ps SS, -15.3 ps FF; parasitics item passes | flat_route_r3e, flat_route_r3c, flat_route_r2, flat_route_r3d |
| Flat timing, placed netlists | met | setup +61.2 ps SS, hold -9.8 ps FF (top-internal); across edges +144.0 / +13.3 ps | flat_place |
| Plain channels, top | at most 12 um | 11.97 um | top_place_regions, `make check-physical-top` |
| Partition utilisation | 52% | 50.9% routed | halo_r27_route |
| SLVT share | at most 28% | partition 6.6% finished, top 19.9% finished (top_r2), 23.8% (top_r3c_noeco), 21.5% (top_r3d and top_r3e) | halo_noeco, physical_top_r2, physical_top_r3c, physical_top_r3d and physical_top_r3e, `make check-physical-halo`, `check-physical-top` |
| Partition port registers | within 50 ps of the mean arrival | 228.5 to 264.9 ps at SS (20.6 ps from the mean), 20.6 ps at FF on halo_r35 and halo_r33; 227.5 to 264.0 ps on halo_r32; earlier readings (155.9 to 176.0 ps) left the wires out | physical_halo_r33, physical_halo_r32, `make check-physical-halo` |
| Scan chains | every flop on a chain, flush passes | partition 4 chains, 7,113 flops, pass on the final netlist (halo_r35: scan_flush_halo_r35); top 6 chains, 73,561 flops with the partitions, pass on the finished netlists of both levels; top_r3d: 6 chains, 73,561 flops, pass (1,342 s); top_r3e: pass (1,600 s) | scan_flush_route, scan_flush_r2, scan_flush_r3c, scan_flush_r3d, scan_flush_r3e |
| Port buffers behind partition pins | every top port that reaches a partition meets only buffers at both levels | 2,424 ports, pass (finished top of top_r3e with the partition of halo_r33) | port_buffers_r3e, `make check-port-buffers` |
| Commit under a core reset | no commit lost; STATUS [0] tells whether a load follows the reset | a reset at every fabric cycle from the commit to four cycles after the fall of `cfg_pending` (offsets 0 to 12, fall at edge 8), STATUS [0] read from the fourth fabric edge after the reset falls: 1 at offsets 0 to 9, each followed by one load before `cfg_pending` fell; 0 at offsets 10 to 12, no layer-ready message until a new commit, which loaded once. On the RTL before it, STATUS [0] read 0 at offsets 7 to 9 and a load followed with no commit; on the RTL before that, the commit was lost at offsets 1 to 8 | reset_status_bench, reset_status_head, reset_commit_bench |
| Shift-mode constraints | every scan flop clocked, no unconstrained endpoint | the partition's placed-database gate passes with its unconstrained-endpoint item (4,032 endpoints under the earlier shift-mode SDC); early sign-off passes at both levels; the partition's whole sign-off passes in shift mode (setup +8,694 ps SS, hold +0.35 ps FF); at the top, scan_en reached a clk_fab clock gate 1,268 ps past the 1 ns bound on a trial clock tree, and passes with one shift period (top_shift_probe); flat timing of the placed netlists reads 0 unconstrained endpoints at SS and FF (flat_place_r6_shift, commit 7ac6a54; 48,011 under the earlier SDC); the routed top_r6 misses shift hold by 7.0 ps at SS (`test_mode` into `core_reset_n_reg/D`, top_signoff_r6_partial), open; flat timing of routed netlists not run | shift_gate_halo, early_r34, early_r35, halo_signoff_r35, top_shift_probe, flat_place_r6_shift, top_signoff_r6_partial |
| Four-state reset | no control output unknown | pass at both levels (23 and 462 signals) | `make four-state` |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | `signoff --only mutants` in CI |
| Mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants` in CI |
| Coverage, both levels | 90% lines and branches | pass | `signoff --only coverage` in CI |
| Protocol models | no error, under 5 min | no error: 14.4 M states in 161 s, 3.4 M in 214 s | `make model` |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass at both levels | `scripts/ci.sh` |

## Building and testing

The project needs the machine's installed tools: OpenROAD and OpenSTA,
Yosys (with read_slang), Verilator, KLayout, rumur for the protocol models,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset simulation, the ECO report parser check, the
GDS date check, the port-buffer check on its cases, the partition flow
through placement with its placed-database gate, floorplan check and scan
flush, the top through placement, and `signoff run --early` on both placed
databases. Other targets:

| Target | What it does |
|---|---|
| `make synth-halo`, `floorplan-halo`, `place-halo` | Partition through placement |
| `make cts-halo`, `route-halo`, `eco-halo`, `swap-halo`, `mend-halo`, `final-halo`, `gds-halo` | Partition clock tree, routing, ECO on the routed block (slew, clock, setup and hold repair, then a whole reroute and DRC rounds, one session each), threshold-voltage swaps, slew mends with stronger drivers and their nets routed again, GDS |
| `make abstract-halo`, `abstract-halo-place`, `abstract-halo-grt` | Partition LEF and Liberty, routed, placed or globally routed |
| `make synth-top`, `floorplan-top`, `place-top` | Top through placement, on the placed partition's views (`HALO_EARLY_VIEWS`) |
| `make cts-top`, `grt-top`, `route-top`, `eco-top`, `swap-top`, `hold-top`, `final-top`, `gds-top` | Top clock tree, routing, ECO on the routed top (slew, setup and hold repair, its routes one session each, none where nothing misses), threshold-voltage swaps, slew repair and hold pads on the swapped top, its changed nets routed again globally and the whole top in detail (one detailed route a session), GDS with the partitions' GDS, on the routed partition's views (`HALO_VIEWS`) |
| `make signoff` | Every level to GDS, `signoff run` on each, then the own checks below |
| `make check-halo-placed`, `check-halo-floorplan`, `check-top-floorplan` | Placed-database gate and floorplan checks |
| `make check-physical-halo`, `check-physical-top` | SLVT share, port-register skew and insertion, top channels and keep-out |
| `make scan-flush-halo`, `scan-flush-top`, `four-state` | Scan shift through every chain, four-state reset simulation |
| `make check-eco-parser` | The ECO stage's DRC report parser on a good, a truncated and a garbled report, and its state reader on a good, an unparsed and a keyless state file |
| `make check-port-buffers`, `check-port-buffers-cases` | Top ports that reach partition pins meet only buffers at the top and behind those pins inside the partition (`scripts/port_buffers.py`, on both finished netlists), and the check on its cases: good netlists, top logic on such a port, logic behind a partition pin, an unparsed statement and a top without a partition |
| `make check-gds-dates` | The clearing of a GDS stream's dates (`scripts/gds_zero_dates.py`, run after each stream so that an unchanged database streams to the same file) on a good stream and on a cut-off one, one without ENDLIB and one with a short date record |
| `make flat-timing` | Flat timing of both levels in sta, every mode at SS and FF |
| `make model` | Murphi models of the link protocol (about five minutes) |

`build/` holds every result and is not committed. `scripts/congestion_png.py` draws the overflow map of a global route's congestion report, and `scripts/bump_sources.py` writes the top's supply feed points (`signoff/hxu_top.bumps.toml`).

## Documents

`doc/specification.rst` is the specification, `doc/interface.rst` gives
every port and register, `doc/integration.rst` the budgets and pin order for
chip integration, and `doc/design_review.rst` the review findings with their
covering runs.

## RTL changes

Every back-end run in the tables above, up to top_r3f and halo_r33, built
the RTL of commit 12aaa67. The only later RTL changes are in the commit
handshake of `hxu_cfg_cdc` (and the raw `rst_core_n` that `hxu_top` feeds
it), each made because the bench test `reset_commit` failed. On the RTL
of commit 12aaa67 a core reset that began 1 to 8 fabric cycles after a
commit lost it. On the RTL of commit 43d2261, which top_r4 and top_r5
built, a reset that the fabric side saw in the three fabric cycles after
`cfg_pending` fell had the configuration loaded again while STATUS [0]
read 0. The partition's RTL is unchanged. A further RTL change needs a reason from a
report, a review finding or a failing test, named in its commit.

## Open items

See `signoff/pending` for every miss with its figure. Beside it:

- The top of this RTL (top_r6) was routed and finished but misses hold
  (-34.4 ps at FF at u_halo_n3 and u_halo_s3, shift hold -7.0 ps at SS).
  The hold stage that pads those pins has not completed a run, the top's
  whole sign-off of top_r6 has no verdict (stopped with its machine), and
  flat timing of routed netlists, the top's scan flush, its physical
  check and the port-buffer check have not been run on it or under the
  new shift-mode SDC. `signoff/pending` gives top_r6's figures where its
  runs gave them and top_signoff_r3e's elsewhere.
- The partition's hold slack is +0.35 ps at FF in its sign-off
  (halo_signoff_r35), on the `rst_core_n` input, and flat timing has not
  been run on it.
