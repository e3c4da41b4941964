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

![Placed partition hxu_halo: the macro row across the middle, standard cells in black](doc/images/hxu_halo_place.png)

The design is **not signed off**. Both levels are synthesised at full size
and placed. The partition has its clock tree and global route, with hold on
the core inputs not yet repaired; the top is placed with setup not yet met.
No level has GDS or a whole sign-off run yet (table below and
`signoff/pending`).

## Targets and results

Figures at SS with 5% OCV and 30 ps setup uncertainty, hold at FF, from the
runs named in `runs/index.rst`, made on the commit that carries this README
or its parent. Placement figures use ideal clocks. The macro Liberty view is
typical only, so every figure that rests on it is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Halo drain, inner-column core (`bench_halo_cycles`) | 135 cycles | 121 | bench `+test=halo`, `signoff --only bench` |
| Tap to line-buffer latency (`bench_latency_cycles`) | 11 cycles | 9 (neighbour 7, corner 9) | bench `+test=latency` |
| Cluster-edge pin to NoC port | 4 cycles | 4 west half, 3 east half | top RTL smoke test (own script not yet committed) |
| Partition cells, plan 26,000 | 52,000 ceiling | 24,515 synthesised, 26,345 placed | halo_synth_depth7, halo_place_depth7 |
| Top cells, plan 20,000 | 40,000 | 43,432 synthesised (40,777 without buffers) | top synthesis, `make synth-top` |
| Partition placed WNS | about -50 ps | +60.0 ps (ideal clocks) | halo_place_depth7 |
| Top placed WNS | about -50 ps | -568.6 ps, open | top_place |
| Partition after clock tree | met | setup -6.7 ps, hold -149.3 ps at FF, open | halo_cts |
| Partition after global route | met | setup -14.4 ps, hold -149.2 ps at FF, open | halo_grt |
| Partition utilisation | 52% | 48% at placement | halo_place_depth7 |
| SLVT share | at most 28% | 6.5% (partition, placed) | halo_place_depth7 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | function_round2 |
| Mutants, partition | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | function_round2 |
| Coverage, both levels | 90% lines and branches | pass | function_round1 |
| Protocol models | no error, under 5 min | no error: 14.4 M states in 161 s, 3.4 M in 214 s | `make model` |
| Early sign-off (sdc, constrained, exceptions, taps) | pass | pass at both levels | `scripts/ci.sh` |

## Building and testing

The project needs the machine's installed tools: OpenROAD and OpenSTA,
Yosys (with read_slang), Verilator, KLayout, rumur for the protocol models,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
partition flow through placement with its placed-database gate and floorplan
check, and `signoff run --early` at both levels. Other targets:

| Target | What it does |
|---|---|
| `make synth-halo`, `floorplan-halo`, `place-halo` | Partition through placement |
| `make cts-halo`, `route-halo`, `final-halo`, `gds-halo` | Partition clock tree, routing, GDS |
| `make abstract-halo`, `abstract-halo-place` | Partition LEF and Liberty, routed or placed |
| `make synth-top`, `floorplan-top`, `place-top` | Top through placement |
| `make check-halo-placed`, `check-halo-floorplan`, `check-top-floorplan` | Own checks |
| `make model` | Murphi models of the link protocol (about five minutes) |

`build/` holds every result and is not committed.

## Documents

`doc/specification.rst` is the specification, `doc/interface.rst` gives
every port and register, `doc/integration.rst` the budgets and pin order for
chip integration, and `doc/design_review.rst` the review findings with their
covering runs.

## Open items

See `signoff/pending` and `tb/pending` for every miss with its figure.
