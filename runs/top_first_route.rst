.. ----------------------------------------------------------------------
.. top_first_route.rst    Top slew limit, global route and first detailed route
.. ----------------------------------------------------------------------

###########################################
Top slew limit and first detailed route
###########################################

The machine's build folder was lost again. The partition was built from
synthesis through its global route and views (run halo_r30, see the
partition's rebuild record, section 7), and the top from synthesis on a
copy of those views outside the partition's make chain
(``cp build/hxu_halo/abstract_grt/* build/views_grt/`` and
``make HALO_VIEWS=build/views_grt grt-top``), at six threads beside the
partition's nine.

1. Slew limit on the partition pins
===================================

The partition's timing model (``write_timing_model``) gives its input pins
no slew limit and no default one, so ``repair_design`` at the top saw no
limit on a net whose only loads are partition pins. That is why, in
run top_grt_split, one INVx4 in ``u_cfg_cdc`` drove ``cfg_groups[2]`` to
all eight partitions over 1,668 um of wire with 4,999 ps at the far pin.
Both top SDCs now set ``set_max_transition 320 [current_design]``,
Liberty's limit of the cells that those pins drive inside the partition.

On the tree stage's database of this build (run top_cts_slewlimit), read
in a scratch session with placement estimates, every ``cfg_groups`` pin
of the eight partitions is driven through a repair buffer, at 9.5 to
11.9 ps. The worst setup path before the global route's repair went from
-411.2 ps (top_grt_split) to -141.0 ps (``u_cfg_cdc/cfg_load_reg`` to
``u_halo_n0``, top_grt_slewlimit).

========================== =============== =================
Figure                     top_cts_split   top_cts_slewlimit
========================== =============== =================
setup WNS, SS              +13.0 ps        +11.5 ps
hold WNS, FF               +9.1 ps         +9.1 ps
instances                  65,289          65,814
utilisation                67.1%           67.2%
========================== =============== =================

Placement read +9.7 ps at SS with ideal clocks. The padding of the tree
stage ended within three rounds for each group of taps, the third adding
none (FLW-0312).

2. Global route
===============

Run top_grt_slewlimit routed without overflow after 12 extra iterations,
which cleared five overflowed edges (each one track over) in the east
aggregator's densest corner, near x 584 to 606 um, y 111 to 122 um. Before
repair it read setup -141.0 ps at SS (TNS -6.1 ns) and hold -21.7 ps at
FF. The repair found 105 slews over the limit (141 in top_grt_split) and
put 171 buffers on them, met setup at +12.4 ps with 18 buffers and
81 resized cells, and the hold repair found 3,646 endpoints, added 3
buffers and 13 resized cells in a few minutes (80 minutes in
top_grt_split), ending at -6.4 ps. The incremental route that ends the
repair then stopped with GRT-0116 (congestion): it does not run the extra
iterations that had cleared the corner.

``end_global_repair`` now passes extra arguments to that route, and the
top gives ``-allow_congestion``, leaving what remains to the detailed
router. Run top_grt_allow (stage 2,089 s) gave:

========================== ===============
Figure                     top_grt_allow
========================== ===============
setup WNS, SS              -253.0 ps
setup TNS                  -9.0 ns
hold WNS, FF               -0.9 ps
hold WNS, SS               +1.9 ps
instances                  67,329
utilisation                67.3%
partition pins, SS         428.0 to 434.7 ps
top registers, SS          666.6 to 724.6 ps
top registers, FF          340.1 to 440.0 ps
========================== ===============

The router wrote no congestion report for the incremental route, so the
overflow it left is not known from this stage; the detailed route's first
iterations show the result. The worst setup paths are all in the east
aggregator's corner: ``u_aggr_east/request[0]_reg`` into
``u_aggr_east/u_arb/out_data[84..93]`` and the skid registers. On the worst
one a BUFx2 (``u_aggr_east/_6518_``) drives 61.9 fF at 392 ps of slew, over
Liberty's 320 ps, and the AO32 behind it takes 554 ps with its wire; the
launching register's clock arrives at 692.0 ps and the capturing one's at
597.5 ps. The repair had met these paths before the incremental route
lengthened the wires around the congested corner, and no repair runs
after it.

3. First detailed route
=======================

The route stage now stops the router after ``-droute_end_iter 8``. The
first try (run top_route_six) ran at six threads beside the partition's
runs and was stopped in its first iteration (50% done after 15 min 41 s,
16,540 violations) once the partition was finished; the stage now
pins 14 threads, as it runs alone (run top_route_first, commit b58e937).
The router ran nine iterations, numbered 0 to 8, none of them
stubborn-tile passes, in 1 h 42 min, at a peak of 23.4 GB:

========== =========== ===========
Iteration  Violations  Elapsed
========== =========== ===========
0          47,654      23 min 50 s
1          9,911       30 min 18 s
2          8,104       21 min 19 s
3          877         12 min 4 s
4          181         5 min 30 s
5          62          3 min 53 s
6          58          1 min 55 s
7          57          1 min 22 s
8          53          1 min 51 s
========== =========== ===========

The 53 left are 25 end-of-line keep-outs, 10 metal spacings, 10 shorts,
6 end-of-line spacings and 2 cut spacings: 26 on M2, 14 on M3, 10 on M4
and 1 on M6. Most lie in two spots, about x 250 um, y 144 to 148 um, and
x 587 to 659 um, y 114 to 140 um (the east aggregator's corner). The top
has no ECO stage yet to reroute them.

The finish stage (fill, views, extraction, run top_finish_first) read:

========================== ===============
Figure                     top_finish_first
========================== ===============
setup WNS, SS              -202.7 ps
setup TNS                  -9.6 ns
hold WNS, FF               -40.0 ps
hold TNS, FF               -15.3 ns
hold WNS, SS               -0.5 ps
instances                  67,329
utilisation                67.3%
partition pins, SS         425.9 to 469.1 ps
========================== ===============

The worst setup paths are still those of the global route,
``u_aggr_east/request[0]_reg`` into ``u_aggr_east/u_arb/out_data``. Hold
fell from -0.9 ps on the global route to -40.0 ps on the extracted
wires, and the inner partitions' pins (``u_halo_n2``, ``u_halo_s2``,
``u_halo_n3``, ``u_halo_s3``) came 35 ps later than on the global route;
neither was read path by path in this session.

``make HALO=build/halo_noeco HALO_VIEWS=build/views_grt gds-top`` then
streamed the top's GDS with the eight partitions' GDS of run halo_noeco,
and drew its picture (``doc/images/hxu_top_route.png``, M2 to M7).

4. Flat timing and own checks
=============================

``make HALO=build/halo_noeco CHECKS=build/checks_noeco flat-timing`` (run
flat_route_first) timed the top's final netlist and SPEF with the
partition's (halo_noeco) in every instance, both modes at SS and FF:

============== ========== ========== ====================== ======================
Mode, corner   Setup all  Hold all   Setup across an edge   Hold across an edge
============== ========== ========== ====================== ======================
func, SS       -202.7 ps  -0.5 ps    -67.0 ps               +28.7 ps
func, FF       +135.7 ps  -45.8 ps   +281.3 ps              -45.8 ps
shift, SS      +751.2 ps  -57.0 ps   +8,600.9 ps            +45.9 ps
shift, FF      +880.7 ps  -36.5 ps   +8,918.0 ps            -36.5 ps
============== ========== ========== ====================== ======================

The worst setup path across an edge is ``u_cfg_cdc/cfg_load_reg`` into
``u_halo_n0/load_q_reg`` (-67.0 ps; -60.7 ps into ``u_halo_s0``). The worst
hold paths across an edge at FF run from the east aggregator's link
registers ``u_aggr_east/g_link[4..5].u_link/rx_flit`` into the far-east
partitions' receive registers ``u_halo_n3`` and ``u_halo_s3``
(``g_link[1].u_rx.in_flit_q``, -44.4 and -45.8 ps). Every run failed, as
it must with these misses, and each also failed its parasitics item:
2,424 drivers on the top's port nets are only partly annotated. In
shift mode 48,011 endpoints are unconstrained (47,771 scan-input pins
and 240 ports). Neither of these two items was read further in this
session.

5. First sign-off run of the top (partial)
==========================================

``signoff run signoff/hxu_top.toml -D halo=build/halo_noeco -D
halo_views=build/halo_noeco/abstract --only placement,macros,grid,routing,
parasitics,corners,slack,clocks,electrical,structure,equiv`` (run
top_signoff_first), with ``patience = 3`` now set in the top's
configuration for its size, took the checks that do not need the decks,
the simulations or the power run, since the session had about an hour
left. Results, as far as the run had come:

* pass: equiv (6 of 6 items on the design), grid, placement, macros; their
  pending rows, written before the top had a final database, were
  removed;
* open: structure, 19 constant outputs (``noc_tx_data[237]`` and up) and
  57 unread inputs (``ahb_haddr[0]`` and more) not yet listed under
  ``[[allow]]`` with their reasons.

After 1,667 s it had also reported:

* pass: corners (its pending row removed);
* open: slack, setup -202.7 ps at SS (199 of 39,537 endpoints) and hold
  -75.1 ps at FF (5,818 endpoints, ``u_halo_s0/west_tx_flit[120]`` into
  ``u_aggr_west`` link entries) and -55.6 ps at SS, on the partition views
  of halo_noeco, where the flow's own report on the global route's views
  read -40.0 ps; electrical, 2,065 pins over 320 ps at SS (worst 871.7 ps
  at ``u_aggr_east/_6532_/A1``), 80 at TT and 75 at FF, and 8 to 9 pins
  over capacitance; parasitics, 2,424 of 63,019 loaded nets, the top's
  port nets, only partly annotated.

Routing and clocks had not reported when this record was written (the
run was still going at the session's landing time).

6. Own checks on the routed top
===============================

``make HALO=build/halo_noeco CHECKS=build/checks_noeco scan-flush-top
check-physical-top``: the scan flush passed (6 chains, 73,561 flops
with the partitions', 16,601 cycles, 1,530 s). The physical check failed
one item: it reads the partition clock pins at 223.5 ps at SS, all equal,
against the 200 ps budget. The flow's own report puts them at 425.9 to
469.1 ps; why the check reads an equal 223.5 ps at every pin was not
found. It passed the rest: SLVT share 22.8% (limit 28%), port registers
within 5.3 ps (clk_core) and 1.2 ps (clk_fab) of their mean at SS,
plain channels 11.97 um, and the keep-out (no cell, no wire below M6,
blockages on every layer below M6).
