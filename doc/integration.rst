.. ----------------------------------------------------------------------
.. integration.rst    Integration notes for the chip
.. ----------------------------------------------------------------------

##################################################
Teal-HXU Halo-Exchange Unit: Integration Notes
##################################################

=========
1. Design
=========

``hxu_top`` is the halo-exchange subsystem of one eight-core cluster, and the
chip holds four, one for each cluster. It fills the cluster's central band,
716 x 253.0 um in ASAP7, between four cores to the north and four to the
south. The eight partitions stand in two rows, the south row mirrored (MX),
and each reaches the band's outer edge under the ports of its own core. The
NoC port, the AHB-Lite slave, the clocks, resets and scan ports are on the
east edge. The ports and registers are given in the interface document, and
the floorplan in the specification, section 9.

=====================
2. Clocks and Resets
=====================

The block has two clocks, asynchronous to each other, and one reset for each.
The chip must provide them as below.

=========== ================ ==============================================================
Port        Frequency        Requirement
=========== ================ ==============================================================
clk_core    1.0 GHz          Runs during reset. 100 MHz in scan shift
clk_fab     500 MHz          Runs during reset. Asynchronous to clk_core. 100 MHz in scan
                             shift
rst_core_n                   Asserted asynchronously, low for at least 16 clk_core cycles.
                             Asserted in all four clusters in the same window
rst_fab_n                    The AHB-Lite HRESETn, deasserted synchronously to clk_fab, low
                             for at least 4 clk_fab cycles
=========== ================ ==============================================================

The block synchronises ``rst_core_n`` itself, and ``test_mode`` bypasses that
synchroniser so that the reset is controllable in test. ``rst_fab_n`` resets
the register block directly and reaches the core side through a
synchroniser. Either reset may be asserted alone while the other domain runs,
with the outcome at each port given in the interface document, section 6.
The uncertainty is 30 ps for setup and 8 ps for hold on both clocks.

A NoC beat that carries a restart bit must be delivered before the next core
reset ends. A restart message left over from an earlier reset would
otherwise be taken for the new one (specification, section 6.6).

================
3. Port Budgets
================

3.1 Top ports
-------------

The top's ports are timed against the clocks at the top pins with the budgets
below. Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 6 fF.

============ ============================================ ========== ========== ==========
Interface    Ports                                        Clock      Input      Output
============ ============================================ ========== ========== ==========
Core k       core<k>_tap_*, core<k>_lb_*, core<k>_rdy_*   clk_core   400 ps     400 ps
NoC          noc_*                                        clk_core   550 ps     550 ps
AHB-Lite     ahb_*                                        clk_fab    1.0 ns     1.0 ns
============ ============================================ ========== ========== ==========

The minimum input and output delays are 0 ns on all three interfaces.

3.2 Partition ports
-------------------

One set of partition budgets holds in all eight contexts and both
orientations. Every partition input is registered at the pin, and the top
clock tree is budgeted at 0.20 ns of insertion to the partition clock pins.
The budgets inside a partition are given below, and their margins are
derived in the specification, section 10.

========================== ==============================================================
Ports                      Budget
========================== ==============================================================
Core outputs               0.30 ns inside the partition, from the clock pin to an output
Core inputs                0.58 ns inside the partition, from an input to a register,
                           after the top's 0.40 ns and its wire
Core inputs, hold          Minimum input delay of -0.05 ns against the mean clock
                           arrival, for the imbalance between the top's registers and
                           the partitions' ones. Hold is repaired inside the partition
Link ports                 0.35 ns inside the partition, and 0.23 ns for the top wire
                           between two partitions
Configuration fields       Two cycles from the top's loaded configuration to the
                           partition's loaded registers, hold at the launch edge
========================== ==============================================================

The configuration fields (``cfg_width``, ``cfg_height``, ``cfg_depth``,
``cfg_groups`` and ``cfg_edge``) are taken in the cycle after ``cfg_load``,
so the top takes the same two-cycle exception on its paths to the
partition pins. ``cfg_load``, ``rst_core_n`` and ``strap_south`` stay
single-cycle paths.

=================
4. Pin Placement
=================

The top's pins are placed on its edges as below.

============ ============================================================================
Edge         Pins
============ ============================================================================
North        core0 to core3 ports, each over the core edge of n0 to n3
South        core4 to core7 ports, each over the core edge of s0 to s3
East         NoC port, AHB-Lite slave, clocks, resets, scan_en, test_mode, scan_in and
             scan_out
West         None
============ ============================================================================

A core's top pins lie directly over its partition's core-edge pins, in the
same order, because the partition reaches the die edge there. The keep-out of
the process and thermal monitor lies on the north edge between the ports of
core 0 and core 1 (specification, section 9.1) and holds no pin.

The partition pin order follows three rules:

* Link pins are registered at the pin, and the top only wires pin to pin.
* The tx and rx bits of a link alternate along its edge, bit i of tx next to
  bit i of rx. Counted from the spine edge, tx comes first on the west edge
  and rx first on the east edge, so that each tx pin faces its peer's rx pin
  across the 12 um channel. Because the order is counted from the spine edge,
  it holds in the mirrored south row as well.
* The spine and outer pins lie along the spine edge in the same alternating
  order. MX keeps their x positions, so a north tx pin lies one track from
  its south rx pin, and the spine needs only a one-track jog, except at
  column 0, where the south row is offset by 22 um.

=======
5. Scan
=======

Scan is full, with ``scan_en`` and ``test_mode`` both 1 in shift and both
clocks at 100 MHz. The chains are connected as below, and their lengths are
estimated in the specification, section 11.

============== ========== ================================================================
Port           Clock      Chain
============== ========== ================================================================
scan_in[3:0]   clk_core   Partition chains 0 to 3, each daisy-chained through n0, n1, n2,
                          n3, s3, s2, s1 and s0 to scan_out[3:0]
scan_in[4]     clk_core   The top's core-clock logic, to scan_out[4]
scan_in[5]     clk_fab    The top's fabric-clock logic, to scan_out[5]
============== ========== ================================================================

No chain mixes clocks or ends on the first stage of a synchroniser.

In shift mode the scan ports, ``scan_en`` and ``test_mode`` are timed like
the core ports, with 400 ps outside and a minimum input delay of 0 ns against
``clk_core`` (``scan_in[5]`` and ``scan_out[5]`` against ``clk_fab``, with
1.0 ns). ``scan_en`` and ``test_mode`` reach the test enables of the clock
gates in both clock domains, so they must be held steady through the whole
shift and change only between shift and capture. Into the ``clk_fab``
domain they, and ``rst_core_n``, are bounded by one shift period (10 ns)
from their ``clk_core`` input delay, in place of the 1 ns that bounds the
other crossings, so a change must settle for a whole shift period before
either clock pulses again.

======
6. NoC
======

The NoC beat format is given in the specification, section 6.3. A beat goes
to one cluster, named in ``dest``, and carries at most one flit and the
returns owed to that cluster. The block holds ``noc_rx_ready`` at 1 whenever
its core domain is out of reset, so it never holds the NoC back. Its
end-to-end credits keep each cluster-edge link within the staging and
inbound buffers at the receiving cluster.

The port carries one flit a beat for all twelve cluster-edge links, which
limits how fast the cluster edge drains (specification, section 8.5). A link
sustains one flit a cycle while its end-to-end round trip through both
aggregators and the NoC is at most 9 cycles (specification, section 8.4).

=========================
7. What the Chip Provides
=========================

The block relies on the chip for the following:

* The NoC delivers each beat to the cluster named in ``dest``, once, and in
  order between any two clusters. The block matches received fields by link
  number only.
* The NoC accepts a beat withdrawn from ``noc_tx`` when the core reset
  begins.
* The halo units of all four clusters share the core reset window, as
  section 2 states.
* Each cluster has its own CLUSTER number. Routes are set in pairs, link l
  of cluster a to link k of cluster b and link k of cluster b to link l of
  cluster a, and the tensor edges agree on both sides of every tile edge.
* The tensor edges cut the cores into rectangles, one for each tensor. The
  commit check does not test this, and with any other set some corner is
  neither received nor padded.
* Each core sends its tap beats in tile, group and raster order, restarts the
  tile parity at 0 for each layer, and presents the first beat of a layer
  only after its commit has been loaded (``cfg_pending`` reads 0).
* Software commits the next layer only once every core has presented the last
  tap beat of the current layer. The cluster can be idle between two tiles of
  a layer, so an earlier commit can load in the middle of it.
* Each core pulses ``rdy_release[p]`` once for each rise of
  ``rdy_valid[p]``.
* Both clusters of a cluster-edge link make the same sequence of loads at
  which the link is live, and one is at most three such loads ahead of the
  other (specification, section 6.5).
* The cluster is fed from a bump array with a bump of each rail every
  43.2 um along six rows 48.1 um apart, the two rails alternating every
  21.6 um. Two of the rows run along the middles of the partition rows, and
  each bump's 12 um pad lands on the M9 straps of its rail. The top's
  supply is laid out and its static IR drop analysed for this array
  (specification, section 12).

===================
8. Measured Figures
===================

The block's figures are given against their targets, each with the run that
measured it, in the table of targets and results in the README. Figures that
rest on the macros' typical-only timing model are estimates. The end-to-end
round trip of a cluster-edge link through the NoC depends on the chip's NoC
and is not measured in this block (section 6).
