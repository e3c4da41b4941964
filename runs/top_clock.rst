.. ----------------------------------------------------------------------
.. top_clock.rst    Top clock tree and first global routes
.. ----------------------------------------------------------------------

########################
Top clock tree and route
########################

The top's clock stage (``flow/hxu_top/clock.tcl``) builds its own tree.
Two trunks of BUFx16f repeaters carry ``clk_core`` from its port along the
spine, one to the eight partition clock pins and one to the top's
registers. Each partition column has a tap, and each placement region has
one tap for its clock gates and one for its other registers. The tree
builder then works below the taps only. Taps whose sinks arrive early are
padded with BUFx2 stages, the partition taps to the latest partition pin
and the register taps to the partitions' registers, which lie behind the
pins by the views' clock insertion (139.5 to 177.1 ps at SS). The runs below
were made on the top placement top_place_regions, with the timing views of
a routed partition (the build from before the R27 fix, whose pins, outline
and clock insertion match the rebuilt one).

1. Trials
=========

The table gives each trial's clock arrival at SS and its result after
repair.

==================== ================ ================== ================= ===============================
Run                  Partition pins   Top registers      Hold before       Result
                                                         repair, SS
==================== ================ ================== ================= ===============================
top_cts_stock        470 to 540 ps    617 to 955 ps      -966 ps           stock tree, not usable
top_cts_placeviews   1,686 to 1,882   -                  -                 placed views, see below
top_cts_far          206.1 to 209.6   415.5 to 453.7     -81.6 ps          3,729 hold buffers, legaliser failed
top_cts_near         206.1 to 209.6   360.9 to 417.6     -60.3 ps          1,560 hold buffers, 10 unplaced
top_cts_trunk        206.1 to 209.6   360.9 to 417.6     -60.3 ps          setup +12.5, hold +11.1 / +8.9
==================== ================ ================== ================= ===============================

**Placed views.** The first trial read the partition's placed views, in
which the clock pin carries the whole ideal clock net of the partition, so
each partition tap drove some 3 pF and the pins came in near 1.9 ns. The
top's clock stage needs the views of a partition with a built tree.

**Far taps.** With every register tap hung on the end of a trunk branch,
the east column, beside the port, was clocked through the whole trunk, and
its clock gates arrived at 424.7 ps. The registers were padded to that
latest region instead of the partitions' registers (367.6 ps), which put
every partition-to-top path 60 ps behind, and hold repair added 3,729
buffers that no longer fitted.

**Near taps.** Register taps now hang on the nearest repeater of the
register trunk, the clock buffers below the taps are SLVT, and the
registers are padded to the partitions' registers. Before padding the east
column gates came in at 236.7 ps and the latest region at 394.4 ps. Hold
repair needed 1,560 buffers, of which 10 stood in a partition's halo beside
the spine, outside every region, and could not be legalised.

**Trunk.** A buffer that stands within 3 um of a region when the repair is
legalised now joins that region. The stage then closed at setup +12.5 ps
and hold +11.1 ps at SS and +8.9 ps at FF, with 62,008 instances at 71.7%.
The partition pins lie at 206.1 to 209.6 ps at SS, 3 to 5% over the plan's
0.20 ns budget, because the farthest column (n0 and s0) needs four
repeaters and a tap. The top registers lie at 360.9 to 417.6 ps (mean
383.9), the partitions' registers at about 367.6 ps.

2. Global route
===============

Global routing of top_cts_trunk (run top_grt_trunk) did not converge. The
router went into its overflow iterations and had run 14 of 100 after 25
minutes, when it was stopped. The nets it rerouted to relieve congestion
were the clock and data nets of ``u_aggr_west`` lanes 0 and 2, in the west
spine region between the south partition s0 and the north partition n0,
which held 1,570 um2 of cells in 2,324 um2 (67%) after placement. A trial
that enlarged the west spine and the pocket together and let every new
buffer join a region within 3 um (top_regions_pocket) sent the legaliser
into its slow group placement for over half an hour, after which setup
read -1.6 ns, and was abandoned.

3. West spine to the die edge
=============================

The west spine region was then extended to the die's west edge (x 0 to
254 um, y 110 to 126.6 um), and the west-south region ends at y 110 um, so
that the region's 1,569 um2 of cells have 4,216 um2 (37%). The outline of
all regions, and so the channel check, is unchanged (check-top-floorplan
passes, widest plain channel 11.968 um). The new placement
(top_place_spine) gave +60.9 ps at SS, and the clock stage
(top_cts_spine) setup +24.0 ps, hold +9.8 ps at SS and +9.6 ps at FF with
1,396 hold buffers, 61,843 instances at 71.6%.

The global route of that database (top_grt_spine) still overflows. A first
pass with no congestion iterations reported, by layer:

======== ============ ========== ==========
Layer    Direction    Usage      Overflow
======== ============ ========== ==========
M2       horizontal   29.6%      20,233
M3       vertical     20.2%      106
M4       horizontal   30.6%      21,927
M5       vertical     14.4%      54
M6       horizontal   22.4%      33,388
M7       vertical     2.6%       1,548
======== ============ ========== ==========

The overflow is horizontal and lies in three places, as the map below
shows (``scripts/congestion_png.py`` on the route's congestion report,
4 um bins, red for the largest, partitions in blue): the east column
(x 640 to 716 um, about 45% of it), the west end and west spine with the
first rows over n0 and s0 beside it, and over n3 and s3 next to the east
column. The nets named most often are the west aggregator's own
(``u_aggr_west``, about 27,000 entries), the partition links
``east_link_rx_flit``, ``west_link_rx_flit`` and ``east_link_tx_flit``
(25,500), the outer lanes ``outer_tx_flit`` (9,500) and the trunk's
``westbound_in_data`` and ``eastbound_data`` (6,100). The spine is 16.6 um
high and carries the 256-bit trunk and the six lanes' flit buses beside
the partitions' M1 to M5 obstructions, so its horizontal tracks on M2, M4
and M6 (about 770 after derating) fall short, and the east column is only
50 um wide for the east aggregator, the NoC port and two partition links.
The full run (congestion iterations on) was stopped after 21 of its 100
overflow iterations, in about 110 minutes, and no detailed route of the
top was started.

.. image:: ../doc/images/hxu_top_congestion.png

A routable top needs more horizontal room along the spine and the east
column, which means a taller spine (and die) or the wide buses on M6 and
M7 over the partitions by rule, and partition link pins that face each
other across the channels. That is a floorplan change of both levels and
is not made in this run.
