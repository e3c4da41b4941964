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

## Status

The design is **not signed off**: the partition is, the top and flat
timing are not.

- RTL: commit 2365d94, unchanged since. Its commit handshake sets
  `cfg_pending` again when the fabric side sees a core reset in the three
  fabric cycles after `cfg_pending` has fallen, so that STATUS [0] read
  from the fourth fabric edge after the reset tells whether a load follows
  (record "STATUS [0] after a core reset"; bench test `reset_status`).
- Partition: signed off. Its whole `signoff run` on halo_r35 (flow of
  commit f6eb1c8; the partition's RTL has not changed since commit
  12aaa67) reads SIGNOFF PASS (halo_signoff_r35, in
  `runs/signoff.csv`): setup +8.3 ps at SS, hold +0.35 ps at FF in both
  modes. The partition built again from the committed flow of commit
  49b5887 (halo_r35_rebuild2, record "Partition rebuild from the committed
  flow") is halo_r35 again, figure for figure and in its layout picture,
  and its whole sign-off (halo_signoff_r35_rebuild2) reads SIGNOFF PASS
  with the same figures.
- Top: the last finished top layout is top_r6, the RTL of commit 2365d94
  with the flow of commit f6eb1c8 and halo_r35's views (record "Top r6:
  the top of the mended commit handshake"). It reached GDS with no route
  violation and setup +4.5 ps at SS, and misses hold by 34.4 ps at FF at
  the pins of u_halo_n3 and u_halo_s3, whose clock pins stand 39 to 57 ps
  after the other partitions'. Its whole sign-off (top_signoff_r6) was
  stopped with its machine before routing and levels ended and has no
  verdict: 21 checks passed; lvs failed on an item that was not read;
  slack (that hold, -6.0 ps at TT, shift hold -7.0 ps at SS from
  `test_mode` into `core_reset_n_reg/D`), electrical (75 slew pins at SS)
  and clocks were open. Its build is lost, and `make gds-top` builds the
  top again from synthesis.
- Flat timing: not run on routed netlists of the present RTL or
  shift-mode SDC. The last routed run, flat_route_r3e, timed top_r3e (RTL
  of commit 12aaa67) under the earlier shift-mode SDC.

Every miss is listed with its figure in `signoff/pending`, and each run
named here has a record in `runs/`, indexed with the commit that built it
in `runs/index.rst`.

![Finished top hxu_top (run top_r6, RTL of commit 2365d94)](doc/images/hxu_top_r6.png)

## Targets and results

Figures at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, from the
runs named. Placement figures use ideal clocks. The macro Liberty view is
typical only, so every figure that rests on it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Halo drain, inner-column core (`bench_halo_cycles`) | 135 cycles | 121 | bench `+test=halo`, `signoff --only bench` |
| Tap to line-buffer latency (`bench_latency_cycles`) | 11 cycles | 9 (neighbour 7, corner 9) | bench `+test=latency` |
| Cluster-edge pin to NoC port (`bench_noc_latency_cycles`) | 4 cycles | 4 (west 4, east 3) | bench `+test=latency` |
| Tile token on the NoC after its release (`bench_token_cycles`) | 32 cycles | 16 at most over the twelve runs (workload, link 9) | token_bench, bench in every run |
| Commit under a core reset | no commit lost; STATUS [0] tells whether a load follows the reset | a reset at every fabric cycle from the commit to four cycles after the fall of `cfg_pending` (offsets 0 to 12, fall at edge 8): STATUS [0] reads 1 at offsets 0 to 9, each followed by one load before `cfg_pending` fell, and 0 at offsets 10 to 12, with no layer-ready message until a new commit, which loaded once | reset_status_bench |
| Partition cells, plan 26,000 | 52,000 ceiling | 24,614 synthesised (7,113 flip-flops), 30,994 routed | halo_r27_place, halo_r35_rebuild |
| Top cells, plan 20,000 | 40,000 | 44,206 synthesised (16,666 flip-flops, 107 clock gates), 70,812 instances finished; over the ceiling, as the specification's section on cells gives (the receive entries' read multiplexers) | top_r6 |
| Partition placed WNS | about -50 ps | +26.2 ps | halo_r27_place |
| Top placed WNS | about -50 ps | +16.6 ps, TNS 0, hold -9.1 ps | top_r6 |
| Partition routed timing | met | setup +12.2 ps SS, TNS 0, hold -4.5 ps FF (flow's extraction, after the mend stage) | halo_r35 |
| Partition sign-off, whole run | SIGNOFF PASS | PASS: 27 checks pass; setup +8.3 ps SS, hold +0.35 ps FF (both modes), 75.98 mW | halo_signoff_r35, halo_signoff_r35_rebuild2 |
| Top clock tree | partition pins 0.20 ns, registers balanced | open: partition pins 431.9 to 436.1 ps at SS after the tree, 454.1 to 473.9 ps at global route, 469.5 to 526.3 ps finished (u_halo_n3 and u_halo_s3 latest); the trunk from the clock port at the die's east edge cannot meet 0.20 ns at SS | top_r6 |
| Top global route | no overflow | open: 70 overflowed edges left to the detailed router; setup -150.8 ps SS after the stage's repair (east arbiter), hold -28.0 ps FF | top_r6 |
| Top detailed route | no violation | 0 after the ECO stage's whole route, at iteration 14 (12,090 s at 14 threads) | top_r6 |
| Top routed timing | met | open: setup +4.5 ps SS (TNS 0), hold -34.4 ps FF (TNS -10.5 ns) after swap and finish | top_r6 |
| Top sign-off, whole run | SIGNOFF PASS | no verdict on top_r6 (stopped with its machine; 21 pass, lvs failed on an item not read, slack, electrical and clocks open). Last verdict: OPEN on top_r3e (RTL of commit 12aaa67): 22 pass; open routing (55 violations), drc (2 markers), lvs (7 shorts), slack, clocks, electrical, levels | top_signoff_r6, top_signoff_r3e |
| Static IR drop, top | 1.5% a rail (2% with the partition's 0.5%) | 1.28% VDD, 1.22% VSS at 625.68 mW (top_r3e's supply, which the finish stage still lays) | top_signoff_r3e |
| Flat timing, routed netlists | met | not run on the present RTL. On top_r3e with halo_r32_swapfix (RTL of commit 12aaa67, earlier shift-mode SDC): func setup -56.8 ps SS (cfg_load into u_halo_n0), hold -12.9 ps FF across edges, shift hold -23.2 ps SS and -15.5 ps FF, 48,011 unconstrained endpoints in shift mode | flat_route_r3e |
| Flat timing, placed netlists | met | shift mode under the present SDC: 0 unconstrained endpoints at SS and FF, hold -9.1 ps FF (ideal clocks) | flat_place_r6_shift |
| Shift-mode constraints | every scan flop clocked, no unconstrained endpoint | partition: whole sign-off passes in shift mode (setup +8,694 ps SS, hold +0.35 ps FF); top: placed flat timing reads 0 unconstrained endpoints; the routed top_r6 misses shift hold by 7.0 ps at SS (`test_mode` into `core_reset_n_reg/D`) | halo_signoff_r35, flat_place_r6_shift, top_signoff_r6_partial |
| Plain channels, top | at most 12 um | 11.97 um | top_place_regions, `make check-physical-top` |
| Partition utilisation | 52% | 50.9% routed | halo_r35_rebuild |
| SLVT share | at most 28% | partition 6.6% finished, top 21.5% finished (top_r3e) | halo_noeco, physical_top_r3e |
| Partition port registers | within 50 ps of the mean arrival | 228.5 to 264.9 ps at SS (20.6 ps from the mean), 20.6 ps at FF | physical_halo_r35 |
| Scan chains | every flop on a chain, flush passes | partition 4 chains, 7,113 flops, pass (halo_r35); top 6 chains, 73,561 flops with the partitions, pass on top_r3e (1,600 s); not run on top_r6 | scan_flush_halo_r35, scan_flush_r3e |
| Port buffers behind partition pins | every top port that reaches a partition meets only buffers at both levels | 2,424 ports, pass on top_r3e with the partition of halo_r33; not run on top_r6 | port_buffers_r3e, `make check-port-buffers` |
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
| `make cts-top`, `grt-top`, `route-top`, `eco-top`, `swap-top`, `hold-top`, `final-top`, `gds-top` | Top clock tree, routing, ECO on the routed top (slew, setup and hold repair, its routes one session each, none where nothing misses), threshold-voltage swaps, slew repair and hold pads on the swapped top with its changed nets routed again globally and the whole top in detail (one detailed route a session; nothing where the swapped top meets hold and every slew limit), GDS with the partitions' GDS, on the routed partition's views (`HALO_VIEWS`) |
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

The partition's RTL is that of commit 12aaa67. The top's has changed since
only in the commit handshake of `hxu_cfg_cdc` (and the raw `rst_core_n`
that `hxu_top` feeds it), each time because a bench test failed
(`reset_commit`, then `reset_status`). A further RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

## Open items

See `signoff/pending` for every miss with its figure. Beside it:

- The top of the present RTL has no finished build: `make gds-top` lays it
  out again, through the ECO stage's whole route (about 3.4 h at 14
  threads), the swap, the hold stage and the finish stage. The ECO stage
  now pads the core reset register for shift-mode hold and repairs hold
  at u_halo_n3's and u_halo_s3's pins with a margin of 40 ps for their
  late clock pins; neither has run yet. Its rebuild top_r7 (record "Top
  r7: the top built again on the rebuilt partition") repeated top_r6's
  figures through the clock tree and the global route before its repair.
- Flat timing of routed netlists, the top's scan flush, its physical check
  and the port-buffer check have not run on a top of the present RTL.
- The partition's route stage still runs 36 iterations (4,837 s in
  halo_r35_rebuild2) although the ECO stage routes the whole block again:
  ended after iteration 0 (halo_r36, record "Partition r36: route stage
  ended after iteration 0"), it led to one violation at a macro pin that no
  later route removed, and the mend stage's route then stopped on a pin
  without an access point.
- The partition's hold slack is +0.35 ps at FF in its sign-off
  (halo_signoff_r35), on the `rst_core_n` input, and flat timing has not
  been run on it.
