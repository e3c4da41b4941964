.. ----------------------------------------------------------------------
.. interface.rst    Ports, registers and ordering rules
.. ----------------------------------------------------------------------

######################################
Teal-HXU Halo-Exchange Unit: Interface
######################################

=========
1. Design
=========

The chip sees Teal-HXU as one block, ``hxu_top``. It has one tap port, one
line-buffer port and one readiness port for each of the eight cores, a 256-bit
NoC port on the core clock, and an AHB-Lite slave on the fabric clock. Inside
it, eight instances of the partition ``hxu_halo`` serve one core each and are
joined by the mesh links. Formats of the position tag, line-buffer tag, flit
and NoC beat are those of the specification, sections 4 and 6.3.

Every partition input is registered at the pin, and no partition output
depends on an input in the same cycle. A transfer on a valid/ready port takes
place at a rising edge where both are 1. A valid output of such a port, once
raised, stays high with its data unchanged until the transfer, and falls
without one only when the core domain enters reset. Credit and token signals are pulses, and
each cycle in which one is 1 counts once. Data outputs have no reset and are
defined only while their valid is 1. In the tables, "ignored" means that the
input has no effect while its domain is in reset.

=============
2. Top Ports
=============

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports of ``hxu_top`` are listed below.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
clk_core               in   1               runs       Core clock, 1.0 GHz, 100 MHz in shift
clk_fab                in   1               runs       Fabric clock, 500 MHz, asynchronous to
                                                       clk_core, 100 MHz in shift
rst_core_n             in   1     async     0          Core reset, active low, synchronised in the
                                                       top (section 6.1)
rst_fab_n              in   1     clk_fab   0          Fabric reset, the AHB-Lite HRESETn, active
                                                       low, deasserted synchronously to clk_fab
scan_en                in   1               0          Scan shift enable, 0 in functional mode
test_mode              in   1               0          Test mode, 0 in functional mode. Bypasses the
                                                       core reset synchroniser and holds the clock
                                                       gates open
scan_in                in   6     both      ignored    [3:0] partition chains and [4] the top chain
                                                       on clk_core, [5] the top chain on clk_fab
scan_out               out  6     both      not reset  Chain outputs in the same order, defined in
                                                       shift mode only
====================== ==== ===== ========= ========== ==============================================

2.2 Core ports
--------------

Each core k (0 to 7) has the ports below, with the prefix ``core<k>_``. Core
k is served by the partition of core index k (the specification, section
2.1). All are on ``clk_core``.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
core<k>_tap_valid      in   1     clk_core  ignored    Tap beat valid
core<k>_tap_ready      out  1     clk_core  0          Tap beat accepted. Low while a beat waits in
                                                       the tap with a second one behind it, and for
                                                       single cycles while it waits alone
                                                       (section 5.3)
core<k>_tap_data       in   128   clk_core  ignored    16 INT8 or FP8 channels, or 8 BF16
core<k>_tap_tag        in   19    clk_core  ignored    Position tag
core<k>_lb_valid       out  1     clk_core  0          Line-buffer beat valid
core<k>_lb_ready       in   1     clk_core  ignored    Line-buffer beat accepted by the core
core<k>_lb_data        out  128   clk_core  not reset  Beat data, zero for a padding beat
core<k>_lb_tag         out  20    clk_core  not reset  Line-buffer tag
core<k>_rdy_valid      out  2     clk_core  0          Bit p is 1 while the halo of the tile in slot
                                                       p is complete
core<k>_rdy_release    in   2     clk_core  ignored    Bit p, pulsed for one cycle, releases slot p
====================== ==== ===== ========= ========== ==============================================

2.3 NoC port
------------

The NoC port carries the twelve cluster-edge links of the cluster. Its ports
are listed below.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
noc_tx_valid           out  1     clk_core  0          Outbound beat valid
noc_tx_ready           in   1     clk_core  ignored    Outbound beat accepted by the NoC
noc_tx_data            out  256   clk_core  not reset  Outbound NoC beat
noc_rx_valid           in   1     clk_core  ignored    Inbound beat valid
noc_rx_ready           out  1     clk_core  0          1 whenever the core domain is out of reset
noc_rx_data            in   256   clk_core  ignored    Inbound NoC beat
====================== ==== ===== ========= ========== ==============================================

2.4 AHB-Lite port
-----------------

The register block is an AHB-Lite slave with the ports below, all on
``clk_fab``.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
ahb_hsel               in   1     clk_fab   ignored    Slave select
ahb_haddr              in   32    clk_fab   ignored    Address, bits [7:0] decoded
ahb_htrans             in   2     clk_fab   ignored    IDLE and BUSY complete with OKAY and have no
                                                       effect
ahb_hwrite             in   1     clk_fab   ignored    Write when 1
ahb_hsize              in   3     clk_fab   ignored    Only 2 (word) is defined
ahb_hburst             in   3     clk_fab   ignored    Not used
ahb_hprot              in   4     clk_fab   ignored    Not used
ahb_hwdata             in   32    clk_fab   ignored    Write data, in the data phase
ahb_hready             in   1     clk_fab   ignored    Bus ready, qualifies the address phase
ahb_hreadyout          out  1     clk_fab   1          Low in the wait state of a CTRL write and in
                                                       the first cycle of an ERROR response
ahb_hresp              out  1     clk_fab   0          ERROR when 1
ahb_hrdata             out  32    clk_fab   not reset  Read data, defined in the data phase of a read
====================== ==== ===== ========= ========== ==============================================

===================
3. Partition Ports
===================

3.1 Core side
-------------

The partition's tap, line-buffer and readiness ports are those of section 2.2
without the ``core<k>_`` prefix, and connect straight to the top ports of its
core. Its clock, reset, test, configuration and status ports are listed
below. All are on ``clk_core``.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
clk_core               in   1               runs       Core clock
rst_core_n             in   1     clk_core  0          Synchronous reset, active low, from the top's
                                                       reset register, registered again at the pin
scan_en                in   1               0          Scan shift enable
test_mode              in   1               0          Test mode, holds the clock gates open
scan_in                in   4     clk_core  ignored    Chain inputs
scan_out               out  4     clk_core  not reset  Chain outputs, defined in shift mode only
cfg_load               in   1     clk_core  0          One-cycle pulse that loads cfg_width to
                                                       cfg_edge
cfg_width              in   6     clk_core  0          Tile width, depth to 60
cfg_height             in   6     clk_core  0          Tile height, depth to 60
cfg_depth              in   2     clk_core  0          Halo depth, 1 or 2
cfg_groups             in   7     clk_core  0          Channel groups, 1 to 64
cfg_edge               in   4     clk_core  0          Tensor edges in the tensor frame, [0] N, [1]
                                                       S, [2] W, [3] E
strap_south            in   1               static     0 in the north row, 1 in the south row
sts_idle               out  1     clk_core  0          Partition idle (the specification, section
                                                       5.8)
sts_tag_error          out  1     clk_core  0          A tap beat was dropped since the last cfg_load
                                                       or core reset
====================== ==== ===== ========= ========== ==============================================

The top drives the configuration inputs from its loaded configuration, which
a core reset clears to 0. It changes them only in the cycle of ``cfg_load``
and holds them until the next one. The partition takes ``cfg_width`` to
``cfg_edge`` at the end of the cycle after ``cfg_load`` and times them as
two-cycle paths, so they must not change in that cycle.

3.2 Links
---------

Each of the four links has the ports below, with ``<l>`` one of ``west``,
``east``, ``spine`` and ``outer`` (the specification, section 2.2). All are
on ``clk_core``.

====================== ==== ===== ========= ========== ==============================================
Port                   Dir  Width Clock     In reset   Meaning
====================== ==== ===== ========= ========== ==============================================
<l>_tx_valid           out  1     clk_core  0          Flit valid, sent only with a buffer credit and
                                                       the tile's slot open at the peer
<l>_tx_flit            out  144   clk_core  not reset  Flit
<l>_tx_credit          in   1     clk_core  ignored    Buffer credit from the peer
<l>_tx_token           in   1     clk_core  ignored    Tile token from the peer
<l>_rx_valid           in   1     clk_core  ignored    Flit valid from the peer
<l>_rx_flit            in   144   clk_core  ignored    Flit from the peer
<l>_rx_credit          out  1     clk_core  0          Buffer credit to the peer
<l>_rx_token           out  1     clk_core  0          Tile token to the peer
====================== ==== ===== ========= ========== ==============================================

A link has no ready signal. A flit is taken by the peer in each cycle in
which ``tx_valid`` is 1. The peer's ``rx_credit`` and ``rx_token`` drive the
sender's ``tx_credit`` and ``tx_token``. The peers are given below, where
"link n" is the aggregator's end of cluster-edge link n (the specification,
section 6.2).

========== ========== ========== ========== ==========
Instance   west       east       spine      outer
========== ========== ========== ========== ==========
n0         link 8     n1 west    s0 spine   link 0
n1         n0 east    n2 west    s1 spine   link 1
n2         n1 east    n3 west    s2 spine   link 2
n3         n2 east    link 10    s3 spine   link 3
s0         link 9     s1 west    n0 spine   link 4
s1         s0 east    s2 west    n1 spine   link 5
s2         s1 east    s3 west    n2 spine   link 6
s3         s2 east    link 11    n3 spine   link 7
========== ========== ========== ========== ==========

=============
4. Registers
=============

4.1 Access
----------

The register block decodes ``ahb_haddr[7:0]`` as word addresses. Only word
transfers (``ahb_hsize`` = 2) at word-aligned addresses are defined. A write
to CTRL takes one wait state, because its response depends on its write data.
A CTRL write of any size other than a word gets ERROR without a wait state,
and every other OKAY transfer completes without wait states. A write takes
effect at the end of its data phase, and a read returns the register values
as they stand in its data phase, so it sees every write and commit of an
earlier transfer.

A configuration write is a write to TILE, EDGE, CLUSTER or ROUTE, and a
commit is a write of 1 to CTRL bit 0. A write of 0 to CTRL bit 0 completes
with OKAY and does nothing. The following transfers get the two-cycle ERROR
response and change nothing:

* a transfer of any size other than a word,
* a write to ID, STATUS or an unmapped address,
* a configuration write or a commit while ``cfg_pending`` is 1,
* a commit of an invalid configuration.

A read of an unmapped address returns 0 with OKAY. Bits not listed below read
0 and ignore writes.

4.2 Register map
----------------

The registers and their fields are listed below. All RW fields reset to 0.

========= ========== ========== ======= ============ ============================================
Address   Register   Bits       Access  Field        Meaning
========= ========== ========== ======= ============ ============================================
0x00      ID         [31:0]     RO      id           Reads 0x4858_0001
0x04      CTRL       [0]        WO      commit       Write 1 to commit the configuration. Reads 0
0x08      STATUS     [0]        RO      cfg_pending  1 from a commit until the core side has
                                                     loaded it and dropped its acknowledge,
                                                     and set again by a core reset that the
                                                     fabric side sees within three fabric
                                                     cycles after it fell, until the load after
                                                     that reset (section 6.2)
0x08      STATUS     [1]        RO      all_idle     1 when bits [2] and [15:8] are all 1
0x08      STATUS     [2]        RO      aggr_idle    Aggregator idle (the specification, section
                                                     7)
0x08      STATUS     [15:8]     RO      idle         Bit 8 + k is sts_idle of the partition of
                                                     core k
0x08      STATUS     [23:16]    RO      tag_error    Bit 16 + k is sts_tag_error of the partition
                                                     of core k
0x0C      TILE       [5:0]      RW      width        Tile width, depth to 60
0x0C      TILE       [13:8]     RW      height       Tile height, depth to 60
0x0C      TILE       [17:16]    RW      depth        Halo depth, 1 or 2
0x0C      TILE       [30:24]    RW      groups       Channel groups, 1 to 64
0x10      EDGE       [4k+3:4k]  RW      edge_k       Tensor edges of core k (k = 0 to 7), 1 for a
                                                     tensor edge, [4k] N, [4k+1] S, [4k+2] W,
                                                     [4k+3] E
0x14      CLUSTER    [1:0]      RW      cluster      This cluster's number, sent as the NoC
                                                     source
0x20+4l   ROUTE[l]   [0]        RW      live         Cluster-edge link l (0 to 11) carries
                                                     traffic
0x20+4l   ROUTE[l]   [5:4]      RW      cluster      Partner cluster
========= ========== ========== ======= ============ ============================================

A commit is valid when depth is 1 or 2, width and height lie between depth and
60, and groups lie between 1 and 64. It also needs tensor edges that agree
between neighbours and a live bit on each cluster-edge link that is the
inverse of its side's tensor-edge bit (the specification, section 7).
CLUSTER and the partner clusters are not checked.
The tensor edges must cut the cores into rectangles, one for each tensor.
The commit check does not test this. With any other set, some corner is
neither received nor padded.
A valid commit copies TILE, EDGE, CLUSTER and ROUTE into the shadow and sets
``cfg_pending``. The core side loads the shadow with a one-cycle ``cfg_load``
once all partitions and the aggregator are idle, and ``cfg_pending`` falls
when the handshake has returned to idle. At an idle cluster, ``cfg_load``
follows a commit within 4 fabric cycles, and ``cfg_pending`` falls within 12
fabric cycles of the commit. Otherwise ``cfg_load`` follows within 3 core
cycles of the cycle in which the last partition or the aggregator becomes
idle. Writes after a commit reach the
loaded configuration only through the next commit.

STATUS bits [23:1] are sampled from the core side and may lag by up to 12
fabric cycles. ``cfg_pending`` is the fabric side's own handshake state and
does not lag.

=========================
5. Where Requests Meet
=========================

5.1 AHB-Lite transfers and the commit
-------------------------------------

Transfers take effect in bus order. The outcome of two transfers that meet on
the commit is given below, where the later one follows directly or after
others.

======================== ========================== ============================================
First transfer           Later transfer             Outcome
======================== ========================== ============================================
Configuration write      Commit                     The commit takes the written value
Commit                   Configuration write        ERROR while cfg_pending is 1, the register
                                                    keeps its value
Commit                   Commit                     ERROR while cfg_pending is 1
Commit                   Write of 0 to CTRL         OKAY, no effect
Commit                   Read of STATUS             cfg_pending reads 1 until the load has
                                                    completed
Commit                   Read of TILE, EDGE,        Returns the register, which the commit does
                         CLUSTER or ROUTE           not change
Invalid commit           Any                        The commit gets ERROR and sets nothing, and
                                                    the later transfer is taken as if it had not
                                                    been made
======================== ========================== ============================================

5.2 The commit against traffic
------------------------------

``cfg_load`` is raised only when all partitions and the aggregator are idle.
The cluster can also be idle between two tiles of a layer, so software
commits the next layer only once every core has presented the last tap beat
of the current layer. The core presents the first
tap beat of a layer only after ``cfg_pending`` has read 0 for that layer's
commit, and restarts the tile parity at 0. A beat presented earlier is taken
under the previous configuration, and the outcome is not defined.

5.3 Two tiles in flight and a third
-----------------------------------

Each partition holds two tiles, one in each slot. Tile t + 2 has the parity
of tile t and needs its slot. Its beats are still accepted at the tap while
the edge-buffer entries that they need are free, and its band flits wait in
the edge buffers until each receiver has released tile t and returned a
token. When a beat needs an entry that still holds an unsent flit, it waits
in the tap with at most one beat behind it until that entry has been read.
The first beat of a tile also waits while three earlier tiles wait for a
free slot for their padding. ``tap_ready`` is 0 while a second beat waits
behind a waiting one, and can be 0 for single cycles while a beat waits
alone. No beat of tile t + 2
appears at a partition's line-buffer port before that partition's own
release of tile t, because its padding waits for the free slot and its
flits for the token.

5.4 A slot release against arriving flits
-----------------------------------------

A release frees slot p. No flit of parity p can be on its way at that time,
because its sender needs the token that the release returns. A flit of the
other parity that arrives in the same cycle is counted in the other slot.
Padding of the next tile of parity p starts after the release.

5.5 A release of the younger slot first
---------------------------------------

``rdy_release[p]`` is a one-cycle pulse, given once for each rise of
``rdy_valid[p]``. A pulse while slot p is not valid is ignored. Tokens are
returned in tile order. When the younger tile's slot is released before the
older tile's, the release is recorded, and the slot keeps ``rdy_valid`` at 1,
stays occupied and returns no token until the older slot has been released.
It is freed after the older slot, its ``rdy_valid`` then falls, and its
tokens follow those of the older slot. A second pulse in the meantime has no
further effect.

``rdy_valid[p]`` rises 3 cycles after the line-buffer port accepts the last
beat of the tile. It falls 3 cycles after the release pulse that frees the
slot, and a younger slot freed by the older slot's release falls one cycle
after the older.

5.6 Padding against received beats
----------------------------------

The merge takes one beat a cycle by round robin from the four inbound heads
and the padding generator, and the order between these five sources at the
line-buffer port is free. Within one source the order is fixed. Padding comes
in group, row and column order, and the beats from one link come in the order
in which its sender sent them. A region is either padded or received, never
both. Beats of two tiles can alternate at the port, and the tag tells them
apart.

5.7 Credits and tokens at their limits
--------------------------------------

A sender's credit count runs from 0 to the depth of the receive buffer at its
peer, which is ``INBOUND_DEPTH`` (7) for a partition and 6 for the
aggregator. A
flit leaves only with a count above 0, and a flit sent and a credit received
in the same cycle leave the count unchanged. A peer does not return more
credits than it granted, and a credit that arrives at the full count is a
protocol error whose outcome is not defined. Each link has exactly two tokens, and a token for a parity
whose open bit is already set is a protocol error as well.

On a cluster-edge link the aggregator owes its partner 0 to 2 tokens and 0 to
``INBOUND_DEPTH + 2`` credits. A beat carries at most 2 tokens and 7 credits
for one link, and credits beyond 7 wait for a later beat. The sending
aggregator holds 0 to ``INBOUND_DEPTH + 2`` end-to-end credits for a link,
and its flits wait at 0. A flit from the NoC always finds room in the staging
and inbound buffers, and ``noc_rx_ready`` stays 1.

5.8 NoC beats
-------------

Each field of a received beat is taken, by the sender's link number, for
the local link that partners it (the specification, section 6.3), whether or
not that link is live yet. A beat can carry returns for several links, and
each is taken or dropped separately. These fields are dropped:

* a flit whose link number is 12 to 15,
* every field for a link that has not yet received its restart bit since the
  last core reset,
* the flit field when ``flit_valid`` is 0.

The fields of the beat that carries a link's restart bit are taken. The
source field is not checked. A layer-ready message that arrives
before the local ``cfg_load`` of the same layer is kept, and consumed after
that load.

An outbound beat goes to one cluster and carries at most one flit and all
returns owed to that cluster. The flit is chosen by round robin over the
twelve link numbers among the links whose flit may leave. A return owed to a
cluster that no flit is going to leaves in a return-only beat
(``flit_valid`` = 0).

5.9 Tap beats out of place
--------------------------

A tap beat whose tag is out of range for the loaded configuration, or not at
the expected position, is accepted, and dropped when it reaches the head of
the tap. ``sts_tag_error`` is then set until the next ``cfg_load`` or core
reset. The expected position does not
move, so later beats are dropped too until the core sends the expected one.

===========
6. Resets
===========

6.1 Entering and leaving reset
------------------------------

The scan ports are defined in shift mode only, and this section does not
cover them.

``rst_core_n`` passes ``hxu_reset_sync`` and one register in the top, and one
more register at each partition pin (the specification, section 3.2). The
outputs of ``hxu_top`` reach their reset values at the fifth rising edge of
``clk_core`` after ``rst_core_n`` falls, or at the sixth if the first stage
of ``hxu_reset_sync`` resolves late. The core domain leaves reset in the
same cycle in all partitions and in the top. The first cycle
after the core reset is the first cycle in which all
``core<k>_tap_ready`` and ``noc_rx_ready`` are 1, and they become 1
together. A tap beat or NoC beat offered in that cycle is accepted.

At a partition pin ``rst_core_n`` is synchronous. The partition's outputs
reach their reset values at the second rising edge that samples it 0, and
may leave them from the second rising edge that samples it 1.

``rst_fab_n`` resets the register block directly. The first cycle after the
fabric reset is the first cycle in which ``rst_fab_n`` is 1, and a transfer
whose address phase falls in it is captured.

6.2 A core reset alone
----------------------

During a core reset the fabric clock, ``rst_fab_n`` and the AHB-Lite port go
on as usual. The reset clears the loaded configuration but not the registers,
so the configuration is loaded again by a write of COMMIT, unless STATUS [0]
reads 1 from the fourth rising edge of ``clk_fab`` after ``rst_core_n``
falls (STATUS [0] below). The top's ports behave as below during and after
the reset.

====================== ============================== ==========================================
Port                   During the reset               After the reset
====================== ============================== ==========================================
core<k>_tap_ready      0                              1 from the first cycle after the reset.
                                                      Until the first cfg_load each beat is
                                                      dropped and sets sts_tag_error, because
                                                      the cleared configuration matches no tag
core<k>_lb_valid       0, and a beat waiting at the   0 until a beat of a loaded layer
                       port is withdrawn
core<k>_rdy_valid      0                              0 until a tile of a loaded layer is
                                                      complete
noc_tx_valid           0, and a beat waiting at the   0 until a route is live after the first
                       port is withdrawn              cfg_load. The first message on each link
                                                      carries its restart bit
noc_rx_ready           0                              1 from the first cycle after the reset.
                                                      Each link discards its fields until its
                                                      restart bit arrives
Data outputs           Not defined                    Defined with their valid
Core and NoC inputs    Ignored                        Taken
AHB-Lite ports         Unaffected, and a commit may   Unaffected
                       be made
STATUS [0]             From the fourth rising edge of 1: the configuration of the last commit
                       clk_fab after rst_core_n       is loaded once the partitions and the
                       falls, 1 if a load follows the aggregator are idle, and cfg_pending
                       reset, else 0. It reads 1 if a then falls. 0: nothing is loaded until
                       commit was pending or fell at  the next commit, which is loaded once
                       most three fabric cycles       (the specification, section 3.3). A
                       before the fabric side saw the reset that begins in the synchroniser's
                       reset                          last cycles before cfg_pending falls
                                                      is seen only after the fall, and
                                                      cfg_pending then reads 1 again
STATUS [23:1]          Not defined                    Correct within 12 fabric cycles after the
                                                      reset
====================== ============================== ==========================================

6.3 A fabric reset alone
------------------------

During a fabric reset the core domain keeps its loaded configuration and its
traffic, and the core ports and the NoC port go on as usual. The AHB-Lite
port and the registers behave as below.

====================== ============================== ==========================================
Port or register       During the reset               After the reset
====================== ============================== ==========================================
ahb_hreadyout          1                              1, and the first transfer is captured
ahb_hresp              0                              As for any transfer
ahb_hrdata             Not defined                    Defined in the data phase of a read
AHB-Lite inputs        Ignored                        Taken
RW registers           0                              0 until written
STATUS [0]             Not readable                   0, unless the core side still had its
                                                      acknowledge raised when the reset began.
                                                      It then reads 1 until the core side drops
                                                      it, and a configuration write or commit
                                                      gets ERROR
STATUS [23:1]          Not readable                   Correct within 12 fabric cycles after the
                                                      reset
Loaded configuration   Kept. A commit in progress is  Kept
                       either loaded with its
                       committed values or cancelled,
                       never loaded in part
====================== ============================== ==========================================

6.4 Partition ports in a core reset
-----------------------------------

The partition sees only the core reset. Its outputs behave as below, and its
inputs are ignored during the reset.

====================== ============================== ==========================================
Port                   During the reset               After the reset
====================== ============================== ==========================================
tap_ready              0                              1 from the first cycle after the reset
lb_valid, rdy_valid    0                              0 until a tile of a loaded layer
<l>_tx_valid           0                              0 until the sender holds a credit and the
                                                      open bit of a flit's parity
<l>_rx_credit          0                              INBOUND_DEPTH pulses, one a cycle
<l>_rx_token           0                              Two pulses, taken as parity 0 and then 1.
                                                      Every link grants them, because the
                                                      cleared configuration has no tensor edge
sts_idle               0                              1 once each sender holds its credits and
                                                      both open bits
sts_tag_error          0                              Set by the first dropped beat
Data outputs           Not defined                    Defined with their valid
====================== ============================== ==========================================
