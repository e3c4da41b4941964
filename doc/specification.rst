.. ----------------------------------------------------------------------
.. specification.rst    Teal-HXU halo-exchange subsystem specification
.. ----------------------------------------------------------------------

##########################################
Teal-HXU Halo-Exchange Unit: Specification
##########################################

=========
1. Design
=========

Teal-HXU moves the halo of a spatially split convolution layer between the
eight cores of one NPU cluster. Each core has one halo unit (``hxu_halo``), a
hardened partition that taps the core's output stream, keeps the border beats
in four edge buffers, sends them to the four mesh neighbours over
credit-based links and merges what it receives, with zero padding at tensor
edges, into the core's input line buffer. The top (``hxu_top``) holds the
eight partitions, the link stations, the aggregator that carries the twelve
cluster-edge links to one 256-bit NoC port, and the AHB-Lite register block.
The process is ASAP7 and the core clock is 1.0 GHz at SS, 0.63 V, 100 C.
The chip has four clusters, numbered 0 to 3.

===============================
2. Levels, Instances and Frames
===============================

2.1 Instances
-------------

The top holds eight copies of one hardened partition, listed below. The north
row is placed R0 and the south row MX.

=========== ====== ======== ============= ===========
Instance    Row    Column   Core index k  Orientation
=========== ====== ======== ============= ===========
u_halo_n0   north  0        0             R0
u_halo_n1   north  1        1             R0
u_halo_n2   north  2        2             R0
u_halo_n3   north  3        3             R0
u_halo_s0   south  0        4             MX
u_halo_s1   south  1        5             MX
u_halo_s2   south  2        6             MX
u_halo_s3   south  3        7             MX
=========== ====== ======== ============= ===========

2.2 Partition frame and tensor frame
------------------------------------

Link ports are named by the physical edge of the partition in its own frame,
which lets one abstract serve both orientations. ``west`` and ``east`` are the
side links, ``spine`` connects to the other row and ``outer`` to the
neighbouring cluster. The tile, however, has tensor directions. The strap
``strap_south`` (0 in the north row, 1 in the south row) maps them as follows.

=============== ================= =================
Tensor side     strap_south = 0   strap_south = 1
=============== ================= =================
north (row -1)  outer             spine
south (row H)   spine             outer
west (col -1)   west              west
east (col W)    east              east
=============== ================= =================

Rows grow southward and columns eastward in the tensor frame. In the rest of
this document N, S, W and E are tensor sides, and the vertical links are the
two links that serve N and S.

===========================
3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The design has two clocks, asynchronous to each other.

========== ====================== ============= ========== =====================================
Clock      Port                   Functional    Shift      Domain
========== ====================== ============= ========== =====================================
Core       ``clk_core``           1.000 ns      10 ns      partitions, aggregator, trunks, NoC,
                                                           core-side configuration
Fabric     ``clk_fab``            2.000 ns      10 ns      AHB-Lite register block
========== ====================== ============= ========== =====================================

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. The modes are
``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz.

3.2 Resets
----------

``rst_core_n`` is asynchronous and active low. ``hxu_reset_sync`` in the top
turns it into a synchronous reset, which ``test_mode`` bypasses. The result is
registered once in the top and once at each partition pin, and every
partition and the top's core logic leave reset in the same cycle.
``rst_fab_n`` is the AHB-Lite HRESETn. The fabric deasserts it synchronously
to ``clk_fab``, and it resets the register block directly, so the first
access after it ends is captured. It resets only registers on the fabric
side, and reaches the core side only through the two-stage ``hxu_sync``
synchronisers of the configuration and status handshakes, which read their
fabric halves' request and acknowledge flags.

Functional flip-flops have a synchronous reset, because no ASAP7 scan
flip-flop has an asynchronous one. Payload registers and RAM contents have no
reset.

3.3 A reset of one domain alone
-------------------------------

Either reset may be asserted while the other domain runs. No valid/ready port
accepts a transfer while the logic behind it is in reset. In that time
``tap_ready``, ``noc_rx_ready`` and every link credit and token output are 0,
and ``lb_valid``, ``noc_tx_valid`` and every link ``tx_valid`` are 0.

A core reset clears every core-side state, including the loaded
configuration, both readiness slots, all buffers, credits and tokens. The
fabric registers keep their values. A commit that was pending when the core
reset began completes after it, once the partitions and the aggregator are
idle, and ``cfg_pending`` falls after that load. The fabric side sees
``rst_core_n`` through a synchroniser of its own, up to three fabric cycles
late, so a reset that begins in the last fabric cycles before ``cfg_pending``
falls is seen only after the fall. A reset that the fabric side sees within
three fabric cycles after ``cfg_pending`` has fallen, whenever it began,
sets ``cfg_pending`` again: the configuration of the last commit is loaded
again (``cfg_load``) once the partitions and the aggregator are idle, and
``cfg_pending`` falls after that load. A reset seen later leaves
``cfg_pending`` at 0, and nothing is loaded until the next commit, which is
loaded once. From the fourth rising edge of ``clk_fab`` after ``rst_core_n``
falls, ``cfg_pending`` (STATUS [0]) thus tells whether a load follows the
reset: 1 if one does, 0 if none does.

Because the cluster-edge peers share the chip's core reset, a core reset is
taken in all clusters in the same window. A NoC beat that was waiting at
``noc_rx`` or in the NoC during the reset can still arrive afterwards.
Section 6.6 states how such beats are discarded.

A fabric reset returns every register to its reset value and ends the AHB-Lite
transfer in progress. The core side keeps its loaded configuration and goes on
with its traffic. The commit handshake returns to its idle state, and
``cfg_pending`` reads 1 until the core side has dropped its acknowledge.

==========
4. Formats
==========

4.1 Position tag
----------------

Every tap beat carries a 19-bit tag with the fields below.

========= ====== ===========================================
Bits      Field  Meaning
========= ====== ===========================================
[18]      parity Tile parity, tile index modulo 2
[17:12]   group  Channel group, 0 to groups - 1
[11:6]    row    Row, 0 to height - 1
[5:0]     col    Column, 0 to width - 1
========= ====== ===========================================

Within a tile the core sends channel group 0 in raster order, then group 1 and
so on. Tiles follow one another in order, and the parity alternates from 0 at
the first tile after each ``cfg_load``.

4.2 Line-buffer tag
-------------------

Every line-buffer beat carries a 20-bit tag, given below. Rows and columns are
extended by the halo and offset by two, so row -2 is 0 and row height + 1 is
height + 3.

========= ======= ===========================================
Bits      Field   Meaning
========= ======= ===========================================
[19]      pad     1 for a padding beat, whose data is zero
[18]      parity  Tile parity
[17:12]   group   Channel group
[11:6]    row     Extended row, row + 2
[5:0]     col     Extended column, col + 2
========= ======= ===========================================

4.3 Flit
--------

A flit is 144 bits, the 128-bit payload in bits [127:0] and a 16-bit header
in bits [143:128]. The header fields are listed below.

========= ======= ======================================================
Bits      Field   Meaning
========= ======= ======================================================
[143:142] mark    Vertical link: {forward east, forward west}.
                  Side link: {from north, corner}, both 0 in a band flit
[141]     parity  Tile parity
[140:135] group   Channel group
[134]     depth   Depth index within the band (section 5.3)
[133:128] pos     Position along the edge: column for N and S bands,
                  row for W and E bands
========= ======= ======================================================

The header is built when a flit leaves the edge buffer, and no header is
stored in the RAM.

============
5. Partition
============

5.1 Units and pipeline
----------------------

The partition holds the units below, one module per file.

==================== =======================================================
Unit                 Function
==================== =======================================================
hxu_tap              Registers the tap beat, checks its tag and classifies
                     it into bands and corners
hxu_edge_buffer (4)  Stores one band of one channel group, with a valid bit
                     per entry, and reads entries back in raster order
hxu_link_tx (4)      Chooses between the edge buffer and forwarded corners,
                     holds credits and tile tokens, registers the flit at
                     the pin
hxu_link_rx (4)      Registers the flit at the pin, keeps INBOUND_DEPTH
                     entries behind per-entry clock gates, returns credits
                     and tokens
hxu_forward          Copies flagged flits from the two vertical links to
                     the west and east links
hxu_merge            Picks one beat a cycle from the four inbound heads and
                     the padding generator and drives the line-buffer port
hxu_ready            Counts beats for four edges and four corners in each of
                     two slots, raises rdy_valid and opens a slot on release
==================== =======================================================

Without contention a beat moves through the stages below. Cycle c is the cycle
in which the tap beat is accepted, and the latency is the cycle in which the
line-buffer beat is accepted, less c, with ``lb_ready`` held high.

===== ===============================================================
Cycle Stage
===== ===============================================================
c+1   Tap input register, classification decoded from it
c+2   Edge RAM write and valid bit set
c+3   Edge RAM read (data after the edge)
c+4   Link output register at the partition pin
c+5   Neighbour's link input register at its pin
c+6   Merge select register (inbound head, bypassed when empty)
c+7   Line-buffer port register, beat accepted
===== ===============================================================

A flagged corner is copied from the vertical neighbour's inbound head to its
side link output register in cycle c+6, reaches the diagonal core's input
register in c+7, and its line-buffer port in c+9. The bound is 11 cycles.

5.2 Tap and classification
--------------------------

``hxu_tap`` accepts one beat a cycle. It keeps the expected next position
(parity, group, row, col). A beat whose tag is out of range for the loaded
configuration, or differs from the expected position, is accepted and
dropped, the expected position is left as it was, and ``sts_tag_error`` is set
until the next ``cfg_load`` or core reset. A beat at the expected position is
written to every band that contains it and whose side is not a tensor edge.
The bands and their edge-buffer addresses are given below.

========== =============================== ===================================
Band       Contains                        Edge-buffer address
========== =============================== ===================================
N          row < depth                     row x width + col
S          row >= height - depth           (row - height + depth) x width + col
W          col < depth                     row x depth + col
E          col >= width - depth            row x depth + (col - width + depth)
========== =============================== ===================================

A pixel of an N or S band flit is marked for forwarding west when
col < depth and W is not a tensor edge, and east when col >= width - depth and
E is not a tensor edge. A narrow tile (width < 2 x depth) therefore marks some
flits for both sides.

The tap holds up to two beats and writes the older one. That beat waits
while an edge buffer that it must be written to still holds a valid entry at
its address. The first beat of a tile also waits while three earlier tiles
wait for a free slot for their padding. ``tap_ready`` is a register, so it is
0 while the older beat waits with a second one behind it, and it can be 0 for
single cycles while the beat waits alone. A beat's tag is checked, and its
tile started, when it is the older beat.

5.3 Edge buffer
---------------

Each edge buffer is one ``hxu_edge_ram`` of 128 entries of 128 bits (two
``fakeregfile_128x64`` macros side by side), with a valid bit per entry. A
band of one channel group has depth x length entries, at most 120. The reader
sends entries in address order, waiting for each valid bit, and wraps to
address 0 for the next channel group and, after the last group, the next
tile. The header's depth index is the row within an N or S band and the
column within a W or E band, counted from the tile's outer edge
(0 is row 0 or column 0 of the tile for N and W, and row height - depth or
column width - depth for S and E). An entry's valid bit is cleared when it is
read, and the tap may then write the next group's beat there.

5.4 Links, credits and tokens
-----------------------------

A link carries one flit a cycle in each direction. Two kinds of credit return
on the opposite direction's wires as one-cycle pulses: a buffer credit
(``rx_credit`` at the receiver, ``tx_credit`` at the sender) returns one
inbound entry, and a tile token (``rx_token``, ``tx_token``) opens one
readiness slot.

Both counts start at zero after reset. Once its own reset has ended, a
receiver grants ``INBOUND_DEPTH`` credits, one a cycle, and two tokens. It
returns a credit when an inbound entry is freed, and a token when a readiness
slot is released (section 5.7). Tokens are granted in strict alternation of
parity, starting with parity 0, and a sender takes them in the same order, so
the wire needs no parity. At every ``cfg_load`` the receiver's and the
sender's token order return to parity 0, in step with the tile parity
(section 4.1). A layer may then have an odd number of tiles.

A sender keeps a credit count and an open bit per parity. A token sets the open
bit of its parity. A flit of parity p may leave only with a credit and open[p].
The sender counts, for each parity, the flits that it takes from each source:
the band from its edge buffer (depth x length x groups) and, on a side link,
the copies from each vertical head whose corner it forwards (depth x depth x
groups each). It takes nothing more from a source whose count for the open
tile is reached, and clears open[p] when every source's count is reached. A
single count per parity would not do, because a vertical neighbour can
already send tile t + 2, of the same parity, while the band of tile t is
still leaving.

A tile edge that is a tensor edge carries no traffic. Its sender sends
nothing, its receiver expects nothing, and it grants no token on release.

5.5 Inbound buffer and forwarding
---------------------------------

``hxu_link_rx`` registers the flit at the pin and keeps up to
``INBOUND_DEPTH`` entries. The head is the oldest entry, or the input register
itself when the buffer is empty. A head from a vertical link needs a merge and
one copy for each set forward bit. A head from a side link needs a merge only.
The head is freed, and its credit returned, when all of these are done, which
means that a flit marked for both sides is copied to both.

A side link's transmitter takes, each cycle, one flit from its edge buffer
reader or a copy from one of the two vertical heads, by round robin among
those whose parity is open and that have a credit. A copy is sent with mark
{from north, 1}. A flit from a side link is never forwarded, so the channel
dependencies form no cycle.

5.6 Merge and padding
---------------------

``hxu_merge`` takes one beat a cycle, by round robin, from the four inbound
heads and the padding generator, and drives the line-buffer port. Because
``lb_ready`` is registered at the pin, no register can hold the beat with an
enable taken from it. Two registers stand behind the port instead. The next
register takes the beat that follows the one shown, and the held register
keeps the beat shown. The ``lb_ready`` pin register, copied for each group of
eight port bits, selects the next register after a cycle in which ``lb_ready``
was 1 and the held one after a cycle in which it was 0, so a refused beat is
shown again unchanged and no beat is lost or repeated. After a cycle that
showed no beat, both registers take the same beat. The beat's extended
position is derived from the link, the header and the loaded size.

In the table below i is the flit's depth index, x its position, d the loaded
halo depth, and W and H the loaded width and height.

========================== ================= =================
Flit received              Extended row      Extended column
========================== ================= =================
N link, band               i - d + 2         x + 2
S link, band               H + 2 + i         x + 2
W link, band               x + 2             i - d + 2
E link, band               x + 2             W + 2 + i
W link, corner from north  i - d + 2         x - W + 2
W link, corner from south  H + 2 + i         x - W + 2
E link, corner from north  i - d + 2         W + 2 + x
E link, corner from south  H + 2 + i         W + 2 + x
========================== ================= =================

The padding generator fills every region behind a tensor edge with zero beats
(``pad`` = 1). It pads an edge region when its side is a tensor edge, and a
corner when either of its sides is. It pads tile t in group, row and column
order once the first beat of tile t has left the tap and slot t mod 2 is
free, and after the padding of tile t - 1 has ended.

5.7 Readiness
-------------

``hxu_ready`` has two slots. Slot p holds the tile of parity p. Each slot
counts the beats accepted at the line-buffer port for its eight regions (four
edges and four corners), received and padded alike, against depth x length x
groups for an edge and depth x depth x groups for a corner. ``rdy_valid[p]``
rises when all eight are complete and stays high until ``rdy_release[p]``,
which frees the slot. A release of a slot that is not valid is ignored.
Tokens for a release go out in parity order, so a release of the younger
slot is held until the older one is released.

5.8 Idle
--------

``sts_idle`` is 1 when both slots are free, the tap expects the first beat of
a tile, all edge buffers and inbound buffers are empty, and every link's
sender holds every credit granted to it since reset (``INBOUND_DEPTH`` from a
partition, six from the aggregator) and both open bits. A slot is taken from
the start of its tile's padding, or from the completion of one of its
regions, until its release.

======
6. Top
======

6.1 Units
---------

The top holds the units below besides the eight partitions.

=================== =======================================================
Unit                Function
=================== =======================================================
hxu_aggr_west       Cluster-edge links 0, 1, 4, 5, 8 and 9: six-entry receive
                    buffers, the west merge onto the eastbound trunk,
                    staging and delivery of westbound flits
hxu_aggr_east       Cluster-edge links 2, 3, 6, 7, 10 and 11, the eastbound
                    trunk's station, arbitration with the trunk, the NoC
                    port, decoding of NoC input
hxu_link_station    One register stage with flow control and a skid entry:
                    the west merge and east arbitration registers and the
                    eastbound station, and without the skid entry the
                    westbound station
hxu_ahb_regs        AHB-Lite slave, configuration and status registers
hxu_cfg_cdc         Commit handshake and configuration shadow, fabric to core
hxu_sts_cdc         Status handshake, core to fabric
=================== =======================================================

6.2 Cluster-edge links
----------------------

The twelve cluster-edge links are numbered as follows.

====== ============ =========== ========
Link   Partition    Port        Half
====== ============ =========== ========
0..3   n0..n3       outer       0, 1 west; 2, 3 east
4..7   s0..s3       outer       4, 5 west; 6, 7 east
8      n0           west        west
9      s0           west        west
10     n3           east        east
11     s3           east        east
====== ============ =========== ========

6.3 NoC beat
------------

A NoC beat is 256 bits and goes to one cluster. It carries at most one flit,
and the returns owed to the destination's partner links, indexed by the
sender's link number. Its fields are given below.

=========== ============== ==============================================
Bits        Field          Meaning
=========== ============== ==============================================
[143:0]     flit           Flit, valid when flit_valid is 1
[147:144]   link           Sender's link number of the flit
[148]       flit_valid     The beat carries a flit
[150:149]   dest           Destination cluster
[152:151]   source         Sending cluster
[164:153]   layer_ready    One per link: a layer-ready message
[176:165]   restart        One per link: first message after a core reset
[200:177]   tokens         Two bits per link: tile tokens, 0 to 2
[236:201]   credits        Three bits per link: end-to-end credits, 0 to 7
[255:237]   zero
=========== ============== ==============================================

A link sends returns (credits, tokens, restart and layer-ready) only once it
has been live at some ``cfg_load`` since the last core reset, and from then
on whether or not it is live, so that a link at the chip's edge sends
nothing and returns owed when a link stops being live still reach the
partner.

Partner links are fixed by the chip's layout: the outer link of north-row
core i (link i) meets the outer link of south-row core i (link 4 + i) of the
cluster to the north, and the west links 8 and 9 meet the east links 10 and 11
of the cluster to the west, in the same row. A received field for sender link
k therefore belongs to the local link that partners k (link k + 4 for k below
4, k - 4 for k from 4 to 7, k + 2 for 8 and 9, k - 2 for 10 and 11), whether
or not that link is live yet. The source field is not checked. A link's
partner cluster is fixed between core resets, and only its live bit may change
from one layer to the next.

6.4 End-to-end credits
----------------------

The NoC input is never held for one link's partition. A flit takes its
end-to-end credit, and needs its link's layer-ready (section 6.5), where it
is picked by the west merge or the east arbitration, so that no flit without
a credit ever waits on the trunk. Every cluster-edge link
has end-to-end buffer credits, returned in NoC beats and backed, at the
receiving cluster, by a two-entry staging buffer in the aggregator and the
partition's own inbound buffer. The sending aggregator holds
``INBOUND_DEPTH + 2`` credits for each live link once granted, and sends a
flit to the NoC only with one. The receiving aggregator owes two credits after
reset and one more for each ``rx_credit`` pulse from the partition, and
delivers staged flits to the partition under the partition's local credits.
A beat carries at most 7 credits for one link, and any more that are owed
wait for a later beat. ``noc_rx_ready`` is 1 whenever the core domain is out
of reset.

Towards the partition, the aggregator is the link's peer. After reset it
grants credits for its six-entry receive buffer and gives the partition's
sender its two starting tokens itself, and it keeps the two starting tokens
that the partition's receiver grants, because the partner's aggregator gives
its own partition those. Later tokens from the NoC are relayed as
``tx_token`` pulses, and later ``rx_token`` pulses from the partition become
owed tokens. A partition can therefore report idle, and the first
configuration can load, before any NoC beat has arrived.

6.5 Layer-ready
---------------

After every ``cfg_load`` the aggregator sends one layer-ready message on each
live cluster-edge link. Received layer-ready messages are counted per link,
and the count is cleared only by a core reset. After a ``cfg_load`` at which
a link is live, its flits are held until the count is above zero, and one
message is then consumed. A load at which the link is not live consumes
nothing, so a partner that is one live layer ahead is never lost. A cluster that starts a
layer first therefore cannot send flits that its partner would count under
its previous configuration.

Both clusters of a link must make the same sequence of loads at which it is
live, and one can be at most three such loads ahead of the other. The
aggregator keeps the count as live loads less received messages, in three
bits per link, and an assertion fails at a fourth load ahead. Loads that the
partner does not match pair the layers of the two clusters wrongly.

6.6 Restart after a core reset
------------------------------

After a core reset every link discards the NoC fields addressed to it until a
beat arrives with its restart bit set. The first message that the aggregator
sends on each link after a core reset carries the restart bit. Tokens,
credits and flits that were in the NoC before the reset are thus never
counted. A restart message of the previous reset that is still in the NoC
when a new reset ends would be taken as the new one. This is not covered.

6.7 Latency and arbitration
---------------------------

From a cluster-edge partition pin to the NoC port a flit takes at most four
cycles without contention: the receive buffer, the west merge or east
arbitration register, one trunk station for the west half, and the NoC output
register. The west half takes four cycles and the east half three. The
eastbound trunk runs from the west merge register to its station at the east
end, inside the east half. The westbound trunk runs from its station in the
spine, next to the east column, to the west half, where its fields pass a few
gates before the lane registers, because a further register would lengthen the
end-to-end credit loop of section 8.4. The NoC output arbitrates by round
robin over the twelve link numbers, and a beat also carries all returns owed
to its destination. Returns owed to a cluster that no flit is going to leave
in a return-only beat. A tile token owed to a partner is on the NoC within 32
cycles of the release while the NoC accepts every beat.

The west merge and the east arbitration pick by round robin over their six
lanes, each from a registered request per lane. The request is loaded with
that for the next cycle, which already counts the flit picked in the current
cycle and the flit, credits and layer-ready message that arrive in it, so a
flit is picked in the same cycle as from a request formed from the lane's
counters. The lane's counters and read pointer take the pick one cycle later.
The merge and arbitration registers each have a skid entry, and a lane is
picked whenever that entry is empty, so the trunk's ready and the NoC output
arbitration never reach the pick. The west half registers ``cfg_load`` from
the westbound trunk before it reaches the lanes. The receive buffers are empty
at a load, so this delay is not seen.

==============================
7. Configuration and Registers
==============================

Configuration is written over AHB-Lite and committed by a write of COMMIT.
The commit copies the registers into a shadow held until the core side
acknowledges. The core side raises ``cfg_load`` for one cycle when every
partition reports ``sts_idle`` and the aggregator is idle. The aggregator is
idle when no flit is held in its receive buffers, merge and arbitration
registers, staging buffers or trunk stations, no beat is held in its NoC
output register or skid entry, no flit arrives from the NoC, and no
layer-ready message waits to be sent. A return-only beat counts as well, so
a load waits until the NoC has taken it. ``cfg_pending`` is readable, and a configuration
write or a commit while it is set gets an AHB-Lite ERROR response and changes
nothing. A commit of an invalid configuration also gets ERROR. A
configuration is invalid when its TILE fields are out of range (section
7.1), or when its tensor edges disagree between neighbours (core k's E and
core k + 1's W for k = 0, 1, 2, 4, 5, 6, and core i's S and core i + 4's N
for i = 0 to 3), or when a cluster-edge link's live bit equals the tensor-edge
bit of the side that it serves (link i and core i's N, link 4 + i and core
4 + i's S, links 8, 9, 10 and 11 and the W of cores 0 and 4 and the E of
cores 3 and 7).

The tensor edges must cut the cores into rectangles, one for each tensor.
The commit check does not test this. With any other set, some corner is
neither received nor padded.

7.1 Register map
----------------

The register block decodes ``ahb_haddr[7:0]`` as word addresses. Only word
transfers (``ahb_hsize`` = 2) are defined. Any other size, and a write to a
read-only or unmapped address, gets ERROR. A read of an unmapped address
returns 0 with OKAY. The registers are listed below.

======= ========= ====== ==========================================================
Address Name      Access Fields
======= ========= ====== ==========================================================
0x00    ID        RO     [31:0] 0x4858_0001
0x04    CTRL      WO     [0] COMMIT, write 1 to commit, reads 0
0x08    STATUS    RO     [0] cfg_pending, [1] all idle, [2] aggregator idle,
                         [15:8] partition k idle, [23:16] partition k tag error
0x0C    TILE      RW     [5:0] width, [13:8] height, [17:16] depth,
                         [30:24] groups
0x10    EDGE      RW     [4k+3:4k] tensor edges of core k: [4k] N, [4k+1] S,
                         [4k+2] W, [4k+3] E
0x14    CLUSTER   RW     [1:0] this cluster's number
0x20+4l ROUTE[l]  RW     l = 0 to 11: [0] live, [5:4] partner cluster
======= ========= ====== ==========================================================

All RW registers reset to 0. A commit is valid when depth is 1 or 2, width and
height lie between depth and 60, and groups lie between 1 and 64. STATUS is
sampled from the core side through ``hxu_sts_cdc`` and may lag by up to 12
fabric cycles. The tag-error bits are those of the partitions' ``sts_tag_error``.

=======
8. Size
=======

8.1 Cells
---------

The inbound depth moves the partition's size most. One entry across the four
links is 4 x 145 flip-flops and its read multiplexer, about 800 cells. Depths
4 and 5 cannot hold the halo time (section 8.4), so ``INBOUND_DEPTH`` is
chosen from 6 and 7 only, whichever gives a partition nearer the planned
26,000 cells at the first synthesis. That synthesis counted 23,618 cells at
depth 6 and 24,515 at depth 7, so ``INBOUND_DEPTH`` is 7. The flip-flops of
both levels were estimated as below, at depth 6.

=============================================== ============ ============
Flip-flops                                      Partition    Top
=============================================== ============ ============
Inbound buffers, 4 x 6 x 145                    3,480
Link pin registers, 4 x 294                     1,176
Edge-buffer valid bits and read stages          1,000
Tap and merge                                   450
Readiness and control                           750
Aggregator receive buffers, 12 x 6 x 145                     10,440
Aggregator staging buffers, 12 x 2 x 145                     3,480
Trunks and stations                                          600
NoC port                                                     500
Registers and crossings                                      1,000
Total                                           about 6,900  about 16,000
=============================================== ============ ============

The cell counts follow from the flip-flops and the logic around them. The
staging buffers add a two-way multiplexer for each of their 1,740 bits to the
7,500 other cells of the top.

=========== ============ ============ ============= =========
Level       Flip-flops   Other cells  Cells         Ceiling
=========== ============ ============ ============= =========
hxu_halo    6,900        19,100       26,000        52,000
hxu_top     16,000       9,200        about 25,000  40,000
Flat        71,200       162,000      about 233,000
=========== ============ ============ ============= =========

The top exceeds the first estimate of 16,000 cells because every cluster-edge
link needs six receive entries to carry one flit a cycle and two staging
entries for its end-to-end credits. The flat count is eight partitions and
the top.

The first synthesis gave the counts below (ASAP7 SS, scan flip-flops and
clock gates in, macros and partitions counted as one cell each). The top's
read multiplexers of its 72 receive entries take about 9,000 cells more than
the estimate, which puts it just over its planned 40,000 cells without
buffers.

=========== ============ ============= ========== ============
Level       Flip-flops   Clock gates   Buffers    Cells
=========== ============ ============= ========== ============
hxu_halo    7,104        28            1,556      24,515
hxu_top     16,321       105           2,655      43,432
Flat        73,153       329           15,103     239,544
=========== ============ ============= ========== ============

8.2 Partition outline
---------------------

The outline follows from 52% utilisation. A scan flip-flop (``SDFHx1``) is
1.35 x 0.27 um and other cells average about 0.10 um2.

========================================== ==========
Item                                       um2
========================================== ==========
6,900 scan flip-flops at 0.3645 um2        2,515
19,100 other cells at 0.10 um2             1,910
Taps, clock tree and hold buffers, 10%     443
Eight macros, 8.36 x 33.6 um each          2,247
Total                                      7,115
Core area at 52%                           13,683
Outline 128.0 x 108.0 um (400 rows)        13,824
========================================== ==========

The outline gives 51.5% at the estimate, against the 52% target. The cluster
holds 64 macros, 17,980 um2.

8.3 Field widths
----------------

The fields of sections 4 and 6.3 hold the largest values below.

================================= =============== ===========
Value                             Largest value   Field
================================= =============== ===========
Column or row of a 60 x 60 tile   59              6 bits
Extended row or column, H + 3     63              6 bits
Channel group                     63              6 bits
Band of one channel group         120 entries     128 entries
Link number                       11              4 bits
Tile tokens owed on one link      2               2 bits
Credits for one link in a beat    7               3 bits
================================= =============== ===========

Credits owed on one link can reach ``INBOUND_DEPTH + 2`` = 9, two more than a
beat carries, and the excess waits for the next beat (section 6.4).
Of the 256 NoC bits 237 are used.

8.4 Credit round trip and halo time
-----------------------------------

The credit round trip of every link is at most six cycles. A receive buffer
of D entries therefore sustains min(1, D/6) flits a cycle. No register stands
between two partitions, because a station on a link would lengthen its
round trip to eight cycles. Every cluster-edge link ends in a six-entry
receive buffer in the aggregator, placed to keep the same six-cycle round
trip.

====== =================== =====================================
Depth  Flits per cycle     Two-deep band of 120 flits, cycles
====== =================== =====================================
4      0.67                180
5      0.83                144
6      1.00                120
7      1.00                120
====== =================== =====================================

The halo time bound of 135 cycles covers one inner-column core sending the
two-deep halo of a 60 x 60 tile of one channel group. Each of its four links
carries a band of 120 flits. A flit reaches a neighbour's line-buffer port
3 cycles after it leaves the link register, a forwarded corner 5 cycles after,
and the NoC port 4 cycles after. Counting the edge-buffer read before the
first flit and the pipeline after the last, the figure is about 130 cycles
against 135, and only depths 6 and 7 meet it.

Across the NoC a link holds ``INBOUND_DEPTH + 2`` = 9 end-to-end credits, and
sustains one flit a cycle while its end-to-end round trip through both
aggregators and the NoC is at most 9 cycles. That round trip depends on the
NoC and is measured, not bound.

8.5 Cluster-edge drain
----------------------

The NoC port carries one flit a beat for all twelve cluster-edge links, so
the cluster edge drains far slower than the links inside the cluster. The
figures below count outbound flits of one two-deep 60 x 60 tile and one
channel group. They are printed by the testbench and documented, not bound.

========================================= ======= ================
Case                                      Flits   Cycles, about
========================================= ======= ================
End-column core alone, outer and side     244     250
band and 4 corner copies
All cores, eight outer bands              960     960
All cores, eight outer and four side      1,472   1,480
bands and 32 corner copies
========================================= ======= ================

A corner copy on a side cluster-edge link comes from that link's vertical
neighbours, 4 flits from each for a depth of 2.

=============
9. Floorplan
=============

9.1 Band and rows
-----------------

The cluster's central band is 716 x 253.0 um (2.8:1), with four partitions
in each row. The process and thermal monitor's keep-out (30 x 40 um, no
cells, no routing below M6) stands on the north edge a third of the way
from the west end, where the second north partition would stand, and the
north row opens a gap for it. The south row lines up with north columns 1
to 3, and only column 0 is offset, by 22 um. The coordinates below are in
um, as they stand in the floorplan. The script asks for the south row at
0.27, and the macro placer puts it on the placement grid 0.042 higher.

============================================== ==================== ==============
Object                                         x                    y
============================================== ==================== ==============
Die                                            0 to 716             0 to 252.99
South row S0, S1, S2, S3, each 128.0 wide      116, 256, 396, 536   0.31 to 108.31
Spine                                          0 to 716             108.31 to 144.72
North row N0, N1, N2, N3, each 128.0 wide      94, 256, 396, 536    144.72 to 252.72
Keep-out                                       224 to 254           212.99 to 252.99
West region north, link 8 buffers              0 to 92              144.72 to 252.99
West region south, link 9 buffers              0 to 114             0 to 110.0
Pocket, link 1 and 5 buffers                   224 to 254           144.72 to 212.99
West spine, link 0 and 4 buffers, west merge   0 to 254             110.0 to 142.8
Spine, westbound trunk station, link 2, 3,     254 to 660           110.0 to 142.8
6 and 7 buffers
East column, east aggregator, NoC, AHB,        666 to 716           full height
crossings
============================================== ==================== ==============

Channels between partitions are 12 um. The west region is as wide as it is
because the keep-out sits a third of the way along a band whose north row
needs room for three partitions and the east column beyond it. The 34 x 68 um
gap below the keep-out is a top placement region (the pocket) and not a
plain channel, and so is the spine. The two trunks run along the spine.

The spine is 36.45 um, against the 20.3 um first planned. Between 1,000 and
1,700 top nets cross each vertical cut of the spine, and with 20.25 um it
held about 940 horizontal tracks on M2, M4 and M6 after the routing
adjustment, so global routing overflowed along it and over the partitions
beside it (runs top_grt_trunk and top_grt_spine). The band is then 2.8:1
rather than 3.0:1. The receive buffers of the outer links of columns 2 and 3
stand in the spine beside their partitions' pins rather than in the east
column, so that only each lane's head flit and the shared partner flit bus
run on to the east column.

9.2 Partition
-------------

The eight macros stand in one row across the partition, in four facing pairs
with a logic channel between the pins of each pair. The row's lower edge is
45.36 um from the spine edge and its upper edge 29.04 um from the core edge,
because the spine side holds about 60% of the logic area. Gaps between
pairs are plain channels of at most 12 um. The tap, merge and readiness logic
lie between the macro row and the core edge. The inbound buffers, link
registers and forwarding lie between the row and the spine edge, and at the
west and east ends for the side links.

In R0 the core edge is north and the spine edge south. The pins per edge are
counted below, with the length that they take at one pin every second track
(M4 at 48 nm on the side edges, M5 at 48 nm on the others).

=========== ================================================ ====== =========
Edge (R0)   Ports                                            Pins   Length
=========== ================================================ ====== =========
North       Tap, line buffer, readiness                      303    29.1 um
West        West link                                        294    28.2 um
East        East link                                        294    28.2 um
South       Spine and outer links, configuration, status,    629    60.4 um
            clock, reset and test
=========== ================================================ ====== =========

===================
10. Timing Budgets
===================

10.1 Clocks and ports
---------------------

One set of partition port budgets holds in all eight contexts and both
orientations. Every partition input is registered at the pin, and every output
comes from registers. The line-buffer outputs pass one two-input multiplexer
after their registers, whose select is a pin register of ``lb_ready`` (section
5.6). Each level's budgets count from the mean clock arrival at its own
registers. The top tree is budgeted at 0.20 ns of insertion to the partition
clock pins, and it is balanced so that the partitions' registers, behind the
insertion that the partition view gives, meet the top's registers at the same
mean. The budgets, and what they leave at 1.000 ns, are derived below.

================================= ============ ============ ============
Item, ns                          Core output  Core input   Link
================================= ============ ============ ============
Period                            1.000        1.000        1.000
Setup uncertainty                 -0.030       -0.030       -0.030
Outside the top                   -0.400       -0.400       0
Inside the sending partition      -0.300       0            -0.350
Inside the receiving partition    0            -0.550       -0.320
Left for top wire, skew and OCV   0.270        0.020        0.300
================================= ============ ============ ============

A core input reaches its partition pin across one row of the top, because
the partitions reach the die edge under the core ports, so 0.020 ns covers
its wire. The partition's maximum input delay there is 0.420 ns. A link
path is launched and captured by the same tree, and its 0.300 ns is shared
as 0.230 ns for the top wire and 0.070 ns for skew and OCV. The NoC port
has 0.550 ns outside, which leaves 0.420 ns inside the top, and the AHB-Lite
port 1.0 ns of its 2.000 ns period, which leaves 0.970 ns.

10.2 Hold on core inputs
------------------------

The core inputs are timed with a minimum input delay of -0.05 ns at the
partition pins. At the top they may change at the mean clock arrival of the
top's registers (a minimum input delay of 0), and the partitions' registers
are clocked within 0.05 ns of that mean. Their hold is repaired inside the
partition with hold buffers, because the top has no room for delay cells
between the core ports and the partition pins. Flat timing at FF checks the
balance in all eight contexts.

10.3 Configuration and scan inputs
----------------------------------

The loaded configuration registers take ``cfg_width``, ``cfg_height``,
``cfg_depth``, ``cfg_groups`` and ``cfg_edge`` at the end of the cycle after
``cfg_load``. The top changes them only together with ``cfg_load``, so they
are timed as two-cycle paths (setup 2, hold 1). This holds while no field
changes in the cycle after ``cfg_load``, and an assertion in ``hxu_halo``
stops any simulation in which one does. ``cfg_load``, ``rst_core_n`` and
``strap_south`` are single-cycle paths to plain pin registers.

In the functional mode ``scan_in`` reaches only the SI pins of scan
flip-flops whose SE is 0, so its setup is timed in the shift mode alone. Its
hold is checked in both modes.

10.4 Macros
-----------

The macro Liberty view is typical only, and sign-off derates it by 10%. The
macro inputs need 50 ps of hold at every corner.

=========
11. Test
=========

Scan is full, and no chain mixes clocks or ends on a synchroniser's first
stage. Each partition has four chains, and the top has one chain for each
clock. Clock gates are ICG cells behind ``hxu_clock_gate``, with the test
enable driven by ``scan_en`` or ``test_mode``. ``test_mode`` also bypasses
``hxu_reset_sync``. The chains at the top's scan ports are listed below,
with estimated lengths.

============= ========== ============================================= ==============
Port          Clock      Chain                                         Flip-flops
============= ========== ============================================= ==============
scan_in[3:0]  clk_core   Partition chains 0 to 3, each daisy-chained   about 13,800
                         through n0, n1, n2, n3, s3, s2, s1, s0        each
scan_in[4]    clk_core   Top core-clock logic                          about 15,500
scan_in[5]    clk_fab    Top fabric-clock logic                        about 500
============= ========== ============================================= ==============

At 100 MHz the longest chain shifts in about 155 us.

=======================
12. Power and Layers
=======================

Partitions route M1 to M5 and keep their supplies on M5 or below. The top
routes M1 to M7, and M8 and M9 carry its power mesh, which reaches the
partitions' M5 straps through via stacks. The M5 straps cross the macros and
reach their M4 supply pins. The keep-out blocks M1 to M5, and the top's M6
and M7 can cross it.

The floorplan lays the top's rails and its straps up to M7. M8 and M9 carry
no signal, so the bump mesh is laid after routing. At the same time, M6 and
M7 straps are added over each partition between the floorplan's, wherever
no routed wire comes within 0.1 um, since nearly all of the cluster's power
enters the partitions' M5 straps there. The top's straps are listed below.

===== ============ ===================================== ================
Layer Width (um)   Pitch of each pair (um)               Laid
===== ============ ===================================== ================
M5    0.12         10.8                                  floorplan
M6    0.288        5.4, and 1.35 over the partitions     floorplan, finish
M7    0.544        10.8, and 5.4 over the partitions     floorplan, finish
M8    1.6          4.0                                   finish
M9    1.6          5.4                                   finish
===== ============ ===================================== ================

The cluster is fed from a bump array. Each rail has a bump every 43.2 um
along six rows 48.1 um apart, and the two rails alternate every 21.6 um. Two
of the rows run along the middles of the partition rows. A bump's 12 um pad
lands on the M9 straps of its rail beneath it.

The static IR-drop limit of 2% per rail is shared out as 0.5% inside a
partition and 1.5% in the top, because the drops of the two levels add. Each
macro is taken at 3 mW, which is 24 mW for a partition and 192 mW for the
cluster. The logic power comes from the activity of the sustained workload
and is not yet known.
