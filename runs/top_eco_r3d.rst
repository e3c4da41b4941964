.. ----------------------------------------------------------------------
.. top_eco_r3d.rst    Top r3d: the flow's own ECO, swap, finish and sign-off
.. ----------------------------------------------------------------------

#############################################
Top r3d: ECO route, finish and whole sign-off
#############################################

The routed top of top_r3c_route taken through the flow's own remaining
stages (ECO with its whole reroute, swap, finish, GDS), signed off whole,
with flat timing and the top's own checks on the result. Two flow changes
came first: GDS streams with cleared dates, and wires for the core ports
that meet their partition's pin.

1. Streams with cleared dates
=============================

Sign-off's levels check matches a partition's run to the top by the hash
of the partition's GDS. The partition's GDS had been streamed again after
its run halo_signoff_r32_swapfix from the same database (the run read
``final.odb`` 0c59c527, as the build holds), and KLayout stamps each
stream with the time of writing, so the run had judged 6879cc47 where the
build held 86796640: "no run of its own has judged this GDS".
``scripts/gds_zero_dates.py`` now clears the dates of BGNLIB and BGNSTR
after each stream, as KLayout does with its timestamps off. A second
stream of the partition from its DEF, cleared, equalled the cleared build
GDS byte for byte (76f0cae1). ``make check-gds-dates`` runs it on a good
stream and three broken ones; with BGNSTR left out, or with a missing
ENDLIB accepted, it failed.

The partition's whole run on the cleared GDS (halo_signoff_r32_dates,
recorded, -j 2 beside the ECO route) gave the same verdict and figures as
halo_signoff_r32_swapfix: SIGNOFF OPEN, 26 checks pass, electrical open
on the same 2 pins; ``runs/signoff.csv`` unchanged.

2. Port nets that meet a partition pin
======================================

Each core port of the top lies on the die edge over its partition's pin
(M5, ``core0_lb_data[0]``: port 95.760 to 95.784 by 252.59 to 252.99 um,
the pin of ``u_halo_n0`` to 252.72 um). The router left these 2,424 nets
without a wire, and the extraction wrote no parasitics for them, which
failed sign-off's parasitics check and the flat timing's parasitics item
in every top run. The finish stage now draws one wire a net on the pin's
layer (``flow/hxu_top/abutment.tcl``), from the part of the pin that the
port does not cover to the part of the port that the pin does not cover,
inside both shapes. A wire inside the overlap alone gave an RC net with
the partition pin but without the port; the wire across both gave both
(8.05 ohm, 0.067 fF on ``core0_lb_data[0]``). The routing checker
(``drt::check_drc``) read 0 markers over x 94 to 130 um of the north edge
before and after. The finish stage rerun with it on top_r3c_noeco's
database (run top_finish_abutment, in a folder of its own) gave the same slack (+6.8 ps setup at SS, -43.5 ps hold at FF).

3. ECO, swap and finish (run top_r3d)
=====================================

``make top-eco-passes`` from the edit of top_r3c_eco (``eco.edit.odb``
and ``eco.state``: 2,053 slew and 2 capacitance misses, 4,597 cells
added, 194 resized, 67,177 nets to route afresh), then ``make -o
build/hxu_top/eco.odb gds-top``. The ECO's whole route took 8,302 s at 14
threads (peak 25.2 GB), the partition's sign-off running beside it at two
jobs; its iterations read 45,766, 9,572, 7,832, 780, 297, 136, 67, 55
and 55 violations.

=============================== ================ ================
Figure (top_r3d, flow's RC)     routed (r3c)     after ECO route
=============================== ================ ================
Setup WNS, SS                   -55.6 ps         -96.2 ps
Setup TNS, SS                   -1.40 ns         -1.04 ns
Hold WNS, FF                    -52.0 ps         -3.7 ps
Hold TNS, FF                    -26.2 ns         -0.02 ns
Route violations                66               55
=============================== ================ ================

The swap stage (239 s) made 128 cells on failing setup paths and 2 under
the margin SLVT, slowed 186 cells for hold (5 endpoints short) and made
77 of 129 slow drivers SLVT, 393 cells in all. The finished top (222 s)
reads setup -10.7 ps at SS (TNS -16.2 ps; ``u_cfg_cdc/cfg_load_reg``
into ``u_halo_n0/cfg_load``, -5.5 ps into ``u_halo_s0``), hold +3.1 ps at
FF and +12.2 ps at SS, 71,425 instances, 121,964 um2, 67.5%. Partition
clock pins 474.2 to 491.6 ps late and 295.4 to 308.7 ps early at SS.

.. figure:: ../doc/images/hxu_top_r3d.png

   Finished top of top_r3d, M2 to M7 (``reports/layout.png`` of the
   gds-top target).

4. Whole sign-off (run top_signoff_r3d)
=======================================

``signoff run signoff/hxu_top.toml --record -j 11 -D
halo_report=FOLDER/report.json`` with the report of
halo_signoff_r32_dates. SIGNOFF FAIL: 21 checks pass, ir fails, and
routing, drc, lvs, slack, clocks, electrical and levels are open under
their pending rows.

- parasitics passes for the first time on a top (the abutment wires).
- levels now finds the partition's run on the same GDS, which says OPEN.
- ir fails: 10.85% on VDD and 9.74% on VSS against 1.5%, worst inside
  ``u_halo_n2``. With the partition's run matched, the top's power counts
  each partition at that run's 75.98 mW: 625.68 mW in all, where
  top_signoff_r3c_noeco, with the partition unmatched, counted 17.66 mW
  and read 1.15% and 1.27%. The top's grid and feed points were sized for
  the top's own power and have not been reworked; this is the largest
  miss that the run shows.
- slack: setup -10.7 ps at SS (the two ``cfg_load`` paths, as in the
  flow), hold -9.4 ps at FF at ``core2_lb_ready`` into ``u_halo_n2`` (38
  input-port endpoints), shift hold -67.3 ps at SS at the reset
  synchroniser. Internal hold misses of top_r3c_noeco (-43.5 ps, 894
  endpoints) are gone.
- routing 55 (15 shorts, most among the east column's padded clock tap
  nets at (604-606, 124-126) um), drc 2 markers of M4.S.2, lvs 7 shorts.
- clocks: slew 129.0 ps at TT on 3 pins; port skew 54.7 ps at TT and
  70.3 ps at FF against 50 ps.
- electrical: 77 slew pins at SS, worst the scan_out ports (702.8 ps);
  2,485 ports without a buffer between port and logic.

5. Flat timing and own checks
=============================

- flat_route_r3d (``make CHECKS=FOLDER CHECK_THREADS=2 flat-timing``,
  154 to 189 s a mode and corner): func setup -47.6 ps at SS across the
  edge (``cfg_load`` into ``u_halo_n0/load_q_reg``), hold -13.4 ps at FF
  across edges (west links into ``u_halo_n0``), against -54.9 ps on
  top_r3c_noeco; shift hold -22.0 ps at SS, -15.3 ps at FF. Its
  parasitics item passes; shift mode still has 48,011 unconstrained
  endpoints (scan inputs), which fail the run.
- physical_top_r3d: SLVT 21.5%, channels and keep-out pass, port
  registers within 8.7 ps of their own mean at FF; insertion fails at
  444.1 to 459.8 ps at SS against 200 ps.
- scan_flush_r3d: 6 chains, 73,561 flops, 16,601 cycles, pass (1,342 s).

6. Left open
============

- The top's supply grid against the partitions' power (ir).
- The two ``cfg_load`` spine paths (setup, flat setup), candidates a
  layer range for long spine nets or a stronger driver by ECO.
- Routing shorts among the east column's padded clock taps.
- The shift-mode reset synchroniser hold and the scan_out slews.
