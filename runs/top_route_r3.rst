.. ----------------------------------------------------------------------
.. top_route_r3.rst    Top r3 global route, route, finish and sign-off
.. ----------------------------------------------------------------------

###############################
Top route r3 and whole sign-off
###############################

The top of top_r3, on the partition views of halo_r32_swapfix (the routed
views with their clock wires), taken through global route and detailed
route, finished, streamed and signed off whole, with flat timing and the
top's own checks on the result.

1. Global route on the current views
====================================

The clock stage of top_r3b_cts (rerun on the views of halo_r32_swapfix)
was kept, and the global-route stage was run on it (``make -o
build/hxu_top/place.odb grt-top``, run top_r3c_grt, 40 minutes on six
threads, 7 min 20 s of it the first global route). It repaired 283 slews
(436 buffers, 97 cells resized) and 229 setup endpoints (121 cells
resized, 27 buffers) and routed the repaired top again from scratch:

=============================== ================ ================
Figure (top_r3c_grt)            before repair    after repair
=============================== ================ ================
Setup WNS, SS                   -235.5 ps        -81.5 ps
Setup TNS, SS                   -6.69 ns         -0.23 ns
Hold WNS, FF                    -23.7 ps         -17.3 ps
Hold WNS, SS                    -17.9 ps         -14.7 ps
Instances                       66,365           66,828
Overflowed edges                -                55
Utilisation                     67.2%            67.3%
=============================== ================ ================

Only the partition views differ from top_r3_grt (the swap fix made two
more cells SLVT in each partition and changed the views' figures), yet the
east arbiter's paths, which led top_r3_grt's list at -164.6 ps, read
-3.0 ps here. The list is now led by the core reset from
``core_reset_n_reg`` to the partitions' ``rst_core_n`` at the far end of
the spine (-81.5 ps at ``u_halo_n0``, -70.7 ps at ``u_halo_s0``): five
repeaters of the placement repair, each 100 to 145 ps of wire, on a
700 um net. Then come ``u_aggr_east/rx_valid_reg`` and ``rx_beat`` into
the west station (-25.3 to -20.4 ps) and ``cfg_load`` into
``u_halo_n0`` (-5.6 ps). M6 and M7 carried 12.4% and 1.3% of their
capacity in this global route; such long spine nets were not given a layer
range of their own.

2. Clock pessimism between padded taps
======================================

On the tree of top_r3b_cts the east arbiter path that led top_r3_grt
(``u_aggr_east/request[1]_reg`` into ``u_arb/out_data[109]_reg``) was
launched at 672.2 ps and captured at 580.7 ps at SS, with 7.0 ps of
reconvergence pessimism given back, while the clock report of the same
tree puts the mean arrivals of the two registers' groups within 5.2 ps
of each other (the east column's register tap, 544 sinks, at 670.4 ps;
the arbiter's output gate, 148 sinks, at 675.6 ps; ``cts.clock_taps.txt``).
By the arithmetic of the SDC's 5% early and late derates, which take a
tenth of a path's delay between launch and capture, the 91.5 ps stand
for about 600 ps of clock path that the two registers do not share: the east column's register tap and gate tap
hang on the same trunk repeater, and each is padded on its own branch
with about 24 BUFx2 to meet the partitions' insertion. Every path
between two taps pays about a tenth of its uncommon clock delay. Padding
a region's common feed before the split into register and gate taps
would return up to 40 ps on the east column's paths between them; it has
not been tried.

3. Detailed route
=================

The route stage on that global route (``make -o build/hxu_top/place.odb
route-top``, run top_r3c_route, 14 threads, 8,201 s, peak 23.0 GB) ended
at its iteration limit of 8 with 66 violations: 24 end-of-line
keep-outs, 17 shorts, 7 metal spacings, 6 cut spacings, 5 end-of-line
spacings, 6 rechecks and one cut short. Its iterations read 42,699,
9,097, 7,249, 643, 224, 131, 95, 72 and 66 violations; the first three
took 27, 30 and 25 minutes. 0 antenna violations.

4. Finish without the ECO stage
===============================

The routed top misses hold, so the flow's ECO stage edits it and routes
the whole top again, which took about two hours and a half on top_r2.
For a sign-off run within the session the routed database was also
finished without that stage, in a folder of its own (run top_r3c_noeco:
``route.odb`` copied in as ``eco.odb``, then ``make TOP=FOLDER -o
FOLDER/eco.odb gds-top``, 653 s). The flow's own chain is route, ECO,
swap, finish; this run leaves out the ECO and nothing else.

- Routed top, flow's extraction (the swap stage's reading before its
  swaps): setup -55.6 ps at SS (TNS -1.40 ns), hold -52.0 ps at FF (TNS
  -26.2 ns) and +17.9 ps at SS.
- Swap stage (284 s): 222 cells on failing setup paths and 4 under the
  setup margin made SLVT; 1,970 endpoints under 5 ps of hold at FF, 880
  cells slowed, 2 taken back for setup, 1,936 endpoints still short; 345
  drivers over 272 ps of slew at SS, 247 made SLVT; 1,344 cells swapped
  in all.
- Finished top (finish stage, 257 s): setup +6.8 ps at SS, TNS 0 (worst
  ``u_aggr_east/g_link[2].u_link/taken_reg`` into ``u_arb/out_data[3]``),
  hold -43.5 ps at FF (TNS -19.8 ns, the east aggregator's link
  registers into ``u_halo_s3`` and ``u_halo_n3``) and +20.2 ps at SS;
  66,828 instances, 121,583 um2, 67.3%. Partition clock pins at 465.4 to
  486.8 ps late and 288.9 to 304.5 ps early at SS.

.. figure:: ../doc/images/hxu_top_r3.png

   Finished top of top_r3c_noeco, M2 to M7 (``reports/layout.png`` of
   the gds-top target).

5. Flat timing on the finished top
==================================

Run flat_route_r3c: ``make TOP=FOLDER CHECKS=FOLDER CHECK_THREADS=2
flat-timing`` on the finished netlists and SPEF of top_r3c_noeco and of
the partition of halo_r32_swapfix, 248 to 292 s a mode and corner, with
the ECO route and the sign-off run sharing the machine.

=================== ============ ============ ============ ============
Mode, corner        setup, all   setup, edge  hold, all    hold, edge
=================== ============ ============ ============ ============
func, SS            -24.3 ps     -24.3 ps     +20.2 ps     +27.0 ps
func, FF            +134.6 ps    +295.6 ps    -54.9 ps     -54.9 ps
shift, SS           +755.1 ps    -            -30.8 ps     +41.2 ps
shift, FF           +882.2 ps    -            -48.0 ps     -48.0 ps
=================== ============ ============ ============ ============

- Setup: the core reset from ``core_reset_n_reg`` into
  ``u_halo_n0/rst_n_q_reg`` (-24.3 ps) and ``u_halo_s0`` (-4.6 ps), the
  far end of the spine; ``cfg_load`` into ``u_halo_n0/load_q_reg`` +6.0
  ps. Every path inside the partitions meets setup (+12.1 ps at least).
- Hold at FF: the east aggregator's link registers
  (``u_aggr_east/g_link[5].u_link/rx_flit``, ``g_link[4]``) into the
  input registers of ``u_halo_s3`` (-54.9 ps) and ``u_halo_n3``
  (-52.9 ps), as in every flat run so far. The top's own timing of the
  same finished top reads -43.5 ps on the same path, so flat timing is
  now 11.4 ps worse than the top's view of it, where on top_r2 (views
  without the partition's clock wires) it was 50.9 ps worse (-70.4
  against -19.5 ps). The views' fix accounts for most of that gap. The
  ECO stage's hold repair, which this top did not get, is the flow's
  mend for these paths.
- Every run fails its parasitics item (2,424 port drivers of the top
  partly annotated, as in every flat run) and shift mode its
  unconstrained item (48,011 endpoints, scan inputs), as before.

6. Own checks on the finished top
=================================

- scan_flush_r3c (``make scan-flush-top``, 2,126 s): 6 chains, 73,561
  flops with the eight partitions, 16,601 cycles, every chain of the
  right length and parity: pass.
- physical_top_r3c (``make check-physical-top``): SLVT share 23.8%
  (13,121 of 55,055 cells; limit 28%); port registers of ``clk_core``
  at 605.2 to 617.3 ps at SS (6.4 ps from the mean, 475 registers) and
  347.7 to 360.1 ps at FF, ``clk_fab`` within 3.3 ps; channels 11.97 um;
  keep-out clean: pass. The insertion items fail: partition clock pins at
  435.6 to 455.2 ps at SS and 309.7 to 326.8 ps at FF against the plan's
  200 ps. The check now reads the pins with their wires, and agrees with
  the finish stage's report of them.

7. ECO stage on the routed top
==============================

The flow's ECO stage was started on the routed top beside the run of
section 4 (``ECO_THREADS=8 make -o build/hxu_top/place.odb eco-top``,
run top_r3c_eco). Its edit (1,104 s) read the routed top as the swap
stage did (-55.6 ps and -52.0 ps) and repaired 428 slews and 3
capacitances (519 buffers, 119 cells resized), 93 setup endpoints (88
cells resized; estimate +10.2 ps) and 1,968 hold endpoints (4,078 hold
buffers; estimate +5.0 ps at FF), then 78 slews left by the hold
buffers: 4,597 cells added and 194 resized in all, 10,222 nets changed.
Its global route of the whole edited top afresh took 12 min 17 s. Its
whole detailed route (pass 1), at eight threads beside the sign-off run,
took 56 minutes for its first iteration (45,766 violations; 27 minutes
at 14 threads alone in the route stage) and was stopped in its second,
since it could not end within the session. ``eco.edit.odb`` and
``eco.state`` stand in the build folder, where the passes
(``make top-eco-passes``) read them; a restart of the passes from them
has not been tried.

8. Whole sign-off on the finished top
=====================================

Run top_signoff_r3c_noeco: ``signoff run signoff/hxu_top.toml --record
-j 7`` on the top of top_r3c_noeco, with ``-D top=FOLDER`` and ``-D
halo_report=`` the report of halo_signoff_r32_swapfix (a variable added
to the configuration for it), about 141 minutes (05:16 to 07:37), the ECO
route sharing the machine for its first 77 minutes. Verdict SIGNOFF FAIL: 20 pass, failed ir and
record, open routing, drc, lvs, parasitics, slack, clocks, electrical
and levels; frozen, antenna, rebuilt and faults not applicable.

- Pass: lock, design, bench, coverage, size, structure, equiv, rtl,
  gatesim, mutants (survivor: ``u_sts_cdc.reset_n`` stuck at 1),
  placement, grid, crossings, macros, corners, power (17.66 mW at TT on
  the workload), constrained, sdc, exceptions, goals.
- ir: VDD 1.15% (8.05 mV at ``wire2273``) and VSS 1.27% (8.9 mV beside
  the east column's gate tap) against 1.5%; the check failed only since
  the pending row of earlier runs stood over it. The record check failed
  for the same reason on its row (24 figures were written to
  ``runs/signoff.csv``). Both rows are removed.
- slack: setup met in every mode and corner (+6.8 ps at SS); hold -43.5
  ps at FF (894 endpoints, the east aggregator's links into ``u_halo_s3``
  and ``u_halo_n3``), -16.0 ps at the NoC outputs at FF, and -59.5 ps at
  SS in shift mode from ``rst_core_n`` into its synchroniser.
- routing: 60 violations, 14 of them shorts, all but one at (250.2 to
  252.2, 146.3 to 148.5) um among ``u_aggr_west/g_link[1]`` and
  ``g_link[3]``, VDD and VSS among them; 0 open nets. lvs: 6 shorts
  there (77 on top_r2). drc: M4.AUX.3 8, M4.S.1 4, M4.S.2 2 at the same
  places, on 375 of 1,872 windows.
- clocks: clock slew 104.5 ps at TT on 4 pins against 60 ps; port skew
  of ``clk_core`` 39.8 ps at SS (pass), 61.4 ps at TT and 76.8 ps at FF
  against 50 ps, the NoC input registers ``u_aggr_east/rx_beat`` early.
  The project's physical check reads the same top's port registers
  within 12.4 ps at FF (mean 354.9 ps against sign-off's 424.6 ps); the
  two disagree and the cause was not looked into.
- electrical: 248 slew pins at SS, 47 at TT, 25 at FF (the scan outputs
  worst, 659.7 ps at SS), 2 capacitance pins; this top did not get the
  ECO's slew repair.
- levels: "no run of its own has judged this GDS" for ``hxu_halo``, with
  the partition's report named; not looked into.

9. Left open
============

- The flow's own top (with its ECO stage) has not been finished or
  signed off on these views; its ECO route was stopped (section 7).
- The partition's electrical miss (net7819) is unchanged.
- Clock pessimism between padded taps (section 2) and the long spine
  nets on low layers (section 1) are the top's next candidates; neither
  has been tried.
