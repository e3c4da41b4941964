.. ----------------------------------------------------------------------
.. rebuild_r32.rst    Rebuild from synthesis, top clock trials, own checks
.. ----------------------------------------------------------------------

############################
Rebuild and top clock trials
############################

The build folder was lost, and both levels were built again from synthesis
(partition run halo_r32, top run top_r3). This record covers the
partition's repeat, the top started on the placed partition's views,
trials of the top's clock tree and global route on the partition's
global-route views, and a fault shared by the partition's timing views and
the physical check: routed clock arrivals without their wires.

1. Partition repeat
===================

The partition was built from synthesis with ``make abstract-halo
gds-halo`` (run halo_r32, 218 minutes, the top's trials sharing the
machine). At the pinned thread counts every stage repeated halo_r31 and
its swap stage of halo_swap_margin: placement +26.2 ps with ideal clocks,
clock tree -2.7 ps and -2.3 ps at FF, global route +4.7 ps and -5.2 ps,
route stage 2 violations, ECO edit 78 cells added and 4 resized, and the
whole ECO route 0 violations; the swap stage found 13 endpoints under the
setup margin, made 6 cells SLVT and left +12.1 ps setup at SS and -3.5 ps
hold at FF (flow extraction), 31,072 instances and 50.9%. The swap stage
now calls the shared procedures of ``flow/lib/swap.tcl``, which first gave
the same figures and messages as the stage they replace.

Run on the top, those procedures showed that the stage had looked cells
up by their timing names, in which brackets are plain, while the database
escapes them, so every register on a path had been skipped without a
message. With cells taken from the database (run halo_r32_swapfix, the
swap, finish, GDS and views of halo_r32 again), the failing-setup swap
also made registers SLVT and left 1 endpoint under the margin instead of
13. The stage swapped 46 cells instead of 44 and 12 slow drivers instead
of 11, and ended at the same +12.1 ps and -3.5 ps. Its views changed with
it (the clock tree path did not), so the clock tree and global route of
top_r3 were built on the views before this fix. The clock stage, run
again on the mended views (top_r3b_cts), gave the same figures (+11.5 ps
setup, +9.1 ps hold at FF, +10.9 ps at SS); its global route has not
been run again. The whole sign-off run
on the mended block (halo_signoff_r32_swapfix, recorded) again passes 26
checks with electrical open (the same 2 pins), setup +8.6 ps at SS, hold
+1.5 ps at FF, 75.98 mW.

The route stage took 6,500 s and the ECO's whole route 5,753 s, both at
nine threads; in halo_r30 the route stage took 4,580 s. The route stage's
iterations 8 to 35, the router's "stubborn tiles" passes, took most of
that time to bring 81 violations down to 2. The ECO routes the whole block
again, so the route stage could stop far earlier; that has not been tried,
because it would change every later stage's result.

2. Top on the placed partition's views
======================================

The top's synthesis, floorplan and placement read only the partition's
pins, outline and obstructions. Those are fixed at the partition's
floorplan: the LEF of the placed partition (``abstract_place``) and that
of its global route (``abstract_grt``) are byte for byte the same
(``cmp``), and so is the routed partition's. These three stages now read
the placed partition's views, and the clock tree and every stage after it
read the routed views, to whose clock latency the tree is balanced. In the
rebuild the top's synthesis, floorplan and placement took 3 min 24 s and
ran while the partition was routed. Placement read +9.7 ps setup with
ideal clocks (top_r3_place).

3. Top clock tree and global route trials
=========================================

Trials of the clock stage on the placement of top_r3, read with the views
of the partition's global route (halo_r32), in scratch folders. The
register trees are padded to one arrival at SS, with ``BUFx2`` cells of
LVT. The arrivals of the near regions, which take about 500 ps of pads,
scale from SS to FF by 0.50 (east column, 670 to 337 ps), and those of the
far ones, mostly trunk, by 0.62 (west north, 651 to 402 ps), so the near
regions arrive first at FF. Pads of SLVT, whose FF delay is a larger share
of their SS delay (Liberty, 0.60 to 0.64 at light load against 0.55 to
0.57), were tried:

=============================== ================ ================ ================
Figure (clock stage)            top_cts_pad_lvt  top_cts_pad_sl2  top_cts_pad_sl6
=============================== ================ ================ ================
Pad cell                        BUFx2 LVT        BUFx2 SLVT       BUFx6f SLVT
Register tap means, FF (ps)     337 to 420       358 to 413       366 to 419
Hold before repair, FF / SS     -48.0 / -110.5   -46.7 / -114.6   -52.8 / -115.3
Hold endpoints before repair    12,824           13,401           12,900
Hold buffers                    11,279           10,673           10,471
Hold after repair, FF / SS      -33.6 / -83.1    -33.1 / -89.5    -40.7 / -88.5
Hold TNS after repair (ns)      -16.7            -18.1            -17.9
=============================== ================ ================ ================

The SLVT pads narrow the spread of the register taps at FF from 83 to 52
to 55 ps, but the hold misses that the repair leaves are not those: they
are scan shifts between spine columns (``QN`` to ``SI``, -33.6 ps at FF)
and the NoC inputs at SS (``noc_rx_data[*]`` to
``u_aggr_east/rx_beat[*]_reg``, -83.1 ps). The inputs' budgets count from
the register nearest the clock's mean arrival, 621 ps at SS in this tree,
while the east column's port registers stand at 670 ps, so every input
path there needs about 50 ps more hold delay than its budget allows for.
The trials ran with a hold margin of 20 ps, which the repair did not reach
(RSZ-0064). Neither the pads nor the margin were kept: the margin is back
at 10 ps and the pads stay LVT.

On the tree of top_cts_pad_lvt the global-route stage (top_grt_trial, 59
minutes on six threads, 14 min 18 s of it the first global route) read
-229.4 ps setup before its repair and -105.2 ps after it (TNS -202.3 ps),
hold -39.6 ps at FF and -92.3 ps at SS, 57 overflowed edges, 73,623
instances and 67.5%. The worst setup paths run from
``u_aggr_east/rx_valid_reg`` through 8 cells to
``u_station_west/out_side[*]_reg``, about 300 um along the spine, and then
from ``u_aggr_east/request[1]_reg`` to the arbiter's ``u_arb/out_data``.
The trial already repaired slews 15% below Liberty's limit, the stage's
new target.

4. Physical check: clock arrivals without wires
===============================================

The physical check read the routed block's clock arrivals from
``extract_parasitics`` alone, which left the wires out of the STA delays:
on the routed partition of halo_r32 (its route stage) the port registers
read 155.9 to 176.0 ps at SS, the figures of earlier records, and on a top
clock-tree database the eight partition clock pins all read 228.6 ps, the
tree's cells alone. The check now writes the extraction and reads it back
for each corner, as the finish stages do. The same partition database then
reads (run physical_check_fix, both versions of the check):

=============================== ============== ==============
Figure (halo_r32 route)         before         after
=============================== ============== ==============
Port registers at SS            155.9 to 176.0 227.0 to 263.1
Spread from the mean, SS        14.9 ps        20.9 ps
Port registers at FF            91.9 to 102.9  135.4 to 168.8
Spread from the mean, FF        8.0 ps         21.0 ps
=============================== ============== ==============

Both pass the 50 ps limit. The partition's own views give its clock tree
path as 208.4 to 267.4 ps at SS, which agrees with the new reading. The
top's insertion item, which read 223.5 ps at every partition pin in
physical_top_r2, has not been run with the fix.

5. Partition views without wires
================================

The same fault was in the partition's timing views. The routed views were
written from ``extract_parasitics`` alone, and their clock tree path left
the partition's clock wires out:

=============================== ================ ================
Clock tree path, min to max     SS (ps)          FF (ps)
=============================== ================ ================
Global-route views (estimate)   208.4 to 267.4   128.3 to 185.7
Routed views before the fix     139.5 to 190.7   83.8 to 112.2
Routed views from the SPEF      199.9 to 249.8   119.7 to 164.7
=============================== ================ ================

The clock-to-output and the input checks of those views lacked the same
wires. That accounts for most of the 40 ps less clock-to-output at FF that
the top read from the routed views against the global-route views
(top_r2_eco_full). It is also the likely cause of the hold that flat
timing found across the partition edges, -70.4 ps where the top's own
timing on those views read -19.5 ps (flat_route_r2): the partitions'
registers are clocked later than the views said, so the top's paths into
them miss hold. No flat run has confirmed this yet. Every top built on the
routed views so far was balanced to the shorter latency. The views are now
written from the block's SPEF read back in the session of each corner, and
the abstract stage was run again on the block of halo_r32.

The top's clock stage on the views before the fix had put the partition
pins at 483.7 ps and met hold (+9.1 ps at FF after repair); it was stopped
and run again on the fixed views (section 6).

6. Top on the fixed views
=========================

``make grt-top`` on the placement of top_r3_place, with the fixed views of
halo_r32 (run top_r3). The clock stage (top_r3_cts) put the partition pins
at 431.3 to 436.3 ps at SS and the registers at 641.8 to 696.3 ps, the
views' insertion now being 225 ps. Before its repair it read the trials'
figures (-45.1 ps setup, hold -48.0 ps at FF and -110.5 ps at SS, TNS
-34.0 ns); with the 10 ps hold margin its repair inserted 4,512 hold
buffers and met both:

=============================== ================ ================
Figure (clock stage, top_r3)    before repair    after repair
=============================== ================ ================
Setup WNS, SS                   -45.1 ps         +11.5 ps
Hold WNS, FF                    -48.0 ps         +9.1 ps
Hold WNS, SS                    -110.5 ps        +10.9 ps
Instances                       61,844           66,361
Utilisation                     67.0%            67.2%
=============================== ================ ================

The trials read the same figures before their repair, so their hold misses
came from the 20 ps margin, which their repair could not reach.

The global-route stage (top_r3_grt, 43 minutes on six threads) repaired
273 slews to the new target (418 buffers, 89 cells resized) and 258 setup
endpoints, and routed the repaired top again from scratch:

=============================== ================ ================
Figure (top_r3_grt)             before repair    after repair
=============================== ================ ================
Setup WNS, SS                   -145.0 ps        -164.6 ps
Setup TNS, SS                   -5.03 ns         -2.06 ns
Hold WNS, FF                    -17.9 ps         -20.2 ps
Hold WNS, SS                    +0.2 ps          -17.1 ps
Instances                       66,361           66,794
Overflowed edges                -                52
=============================== ================ ================

The worst paths, all of the first nine, run from
``u_aggr_east/request[1]_reg`` through 17 cells into the east arbiter's
``u_arb/out_data[57:66]``, as in every top so far; the repair shortened
the others but not these. The route and later stages have not been run.

7. Flow changes not yet run on a routed top
===========================================

- Swap stages: the partition's swaps now come from a shared library
  (``flow/lib/swap.tcl``), with the lookup fault of section 1 mended. The
  top gains a swap stage after its ECO, with the partition's setup swaps
  and a hold swap that slows the cells of a failing hold path one
  threshold voltage at a time while setup through each keeps its margin.
  It ran on the global-route database of top_r3 (run top_swap_trial), with
  placement parasitics in place of the extraction, to exercise it at the
  top's size (7 minutes): 10 cells made SLVT on failing setup paths; 3,000
  endpoints under 5 ps of hold at FF (-107.4 ps at worst on those
  parasitics), 763 cells slowed, none taken back, and all 3,000 still
  short; 63 slow drivers made SLVT. Swaps alone do not mend hold misses of
  that size. That run first stopped on a bus pin of a partition as a
  path's endpoint, which the lookup now also tries unescaped.
- Top ECO: where the routed top has no setup, hold, slew or capacitance
  miss, the edit writes the stage's database itself and no route pass
  runs, and its hold repair works to 5 ps on the extracted wires instead
  of the tree's margin.

8. Left open
============

- The top of top_r3 has not been routed, and its ECO, swap, finish, GDS
  and whole sign-off have not run. The top's figures in the README that
  come from top_r2 rest on the views without wires.
- Flat timing has not been run since the views were fixed, so the cause
  given for its hold across the partition edges is not confirmed.
- The top's new swap stage and the ECO's path without an edit have only
  been parsed and exercised on a placed partition.
- The partition's electrical miss (net7819, 2 pins at SS) is unchanged.
  The mend stage of the earlier trial was kept only in the lost build
  folder and is not in the flow.
- The partition's route stage spends about an hour in iterations that the
  ECO's whole route makes moot; stopping it earlier has not been tried.
- The partition pins stand at 431 to 436 ps at SS against the plan's 0.20
  ns.