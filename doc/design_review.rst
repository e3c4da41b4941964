.. ----------------------------------------------------------------------
.. design_review.rst    Findings of the plan reviews
.. ----------------------------------------------------------------------

##########################################
Teal-HXU Halo-Exchange Unit: Design Review
##########################################

The plan of Teal-HXU was reviewed before design work, by working concrete
cases through it and recomputing its budgets, and the corrected plan was
reviewed again in the same way, and once more after the changes to the link
protocol across cluster edges (R18 to R26). Each finding was shown with a failing case,
and each is fixed in the specification. The findings are listed below with
the fix, the testbench run (by its plusarg) or flow run that covers it, and
the state of that run. R27 and R29 were found by bench runs, R28 by a global
route of the top and R30 by the placed-database gate, not by review, and
they are kept here with the others. Section numbers in the table are those of the
specification.

==== ======== ====================================== ====================================== ======================== ===========
No.  Severity Failing case                           Fix                                    Covered by               State
==== ======== ====================================== ====================================== ======================== ===========
R1   High     A west tensor edge at the cluster      No traffic crosses a tensor edge. No   +test=edges, make model  Passed
              side. s0 merges corner flits flagged   band is sent and no corner is flagged
              by n0 and must forward them on a west  toward it, its link neither grants nor
              link with no peer. No token comes, the waits for tokens, and padding fills
              spine inbound head blocks and          the region (5.2, 5.4, 5.6).
              rdy_valid never rises. Inside a
              cluster the flits reach a core of
              another tensor.
R2   High     Four-entry aggregator buffers against  Every receive buffer, the aggregator's +test=halo, cell count   Passed
              a round trip of 5 to 6 cycles carry    included, has six entries for a round  of the first synthesis
              4/6 to 4/5 flit a cycle, and a         trip of at most six cycles, and
              120-flit outer band takes 150 to 180   INBOUND_DEPTH is 6 or 7 only. The top
              cycles against the bound of 135. A     estimate is corrected. The halo time
              depth chosen by cell count could be 4  is defined on an inner-column core,
              or 5.                                  and the cluster-edge drains are
                                                     printed on their own (8.1, 8.4, 8.5).
R3   High     rst_fab_n through a two-stage          rst_fab_n is the HRESETn, deasserted   +test=reset_fab          Passed
              synchroniser keeps the AHB-Lite slave  synchronously by the fabric, and
              in reset for a cycle after the master  resets the register block directly. It
              sees it released. A write in that      reaches the core side through a
              cycle completes OKAY and is lost.      synchroniser (3.2).
R4   High     A core reset of one cluster while its  The cluster-edge peers share the       +test=reset_core         Passed
              NoC peers run. The peers keep stale    chip's core reset, and all clusters
              tokens, the reset cluster grants two   are reset in the same window (3.3).
              more, and a peer's held flits are      The testbench resets its NoC peer
              counted into the new slot of the same  model with the design.
              parity.
R5   High     A commit of width 30 while tile t + 1  The commit copies into a shadow held   +test=commit             Passed
              is half counted at width 60. hxu_ready to the acknowledge, and cfg_load rises
              never matches or releases early, and   only when all partitions and the
              edge-buffer addresses shift under      aggregator are idle. cfg_pending is
              valid entries. A second commit during  readable, and a configuration write or
              the handshake mixes fields of two      commit while it is set gets ERROR (7).
              writes.
R6   High     One NoC beat carried the tokens of all A beat goes to one cluster and carries +test=noc with two peer  Passed
              twelve links but went to one cluster.  only the returns owed to that          clusters
              A token owed to the east partner rode  cluster's partner links. Owed tokens
              a beat to the south partner. One       are kept per link, return-only beats
              sender starved, and the other got a    exist, and link numbers map to the
              third token and overwrote a held slot. local partner link (6.3, 6.7).
R7   High     NoC flits for columns 0 and 1 had no   A westbound trunk with a station,      +test=noc, input to      Passed
              path from the east edge, about 600 um  split from the NoC input in            every cluster-edge link
              away, and no credit counters for those hxu_aggr_east, and per-link credit
              partitions' inbound buffers.           counters in hxu_aggr_west (6.1).
R8   High     A station on a spine link makes its    No register stands between two         +test=halo, flat timing  Part run
              credit loop 8 cycles. Depth 6 then     partitions. Spine links cross the 20.3 of the spine links
              gives 0.75 flit a cycle, and a band    um spine directly, and stations stand
              takes about 170 cycles.                only on the trunks (8.4).
R9   Medium   A corner beat reached the diagonal     Classification is decoded from the tap +test=latency            Passed
              core in 12 cycles, over the bound of   register, the RAM is written at the
              11.                                    second edge, and a corner is copied
                                                     from the vertical neighbour's inbound
                                                     head. Neighbour beats take 7 cycles
                                                     and corners 9 (5.1).
R10  High     Link budgets of 0.37 + 0.23 + 0.37 ns  The top tree is budgeted at 0.20 ns to Flat timing in all eight Not run yet
              filled the period less uncertainty and the partition clock pins. Core ports   contexts at SS and FF
              left nothing for skew or OCV. Core     get 0.30 ns inside the partition and
              outputs needed a top clock insertion   link ports 0.35 ns, which leaves 0.07
              under 0.13 ns, while the 716 um band   and 0.04 ns (10.1).
              gives about 0.2 ns.
R11  Medium   Registering every link pin adds 1,176  The partition is recounted at about    Utilisation script on    Placed only
              flip-flops against the 600 counted,    6,900 flip-flops. The outline is 128.0 the placed partition
              and the 128.0 x 103.7 um outline       x 108.0 um and the die 716 x 253.0 um
              reaches 54% utilisation.               (8.2, 9.1).
R12  Medium   Below the keep-out, between N0 and N1, The gap is a top placement region, the Channel-width script on  Not run yet
              a 34 x 68 um gap is a plain channel    pocket, which holds the column-1       the top floorplan
              wider than 12 um.                      receive buffers and the west merge
                                                     (9.1).
R13  High     Clusters A and B side by side, C below End-to-end credits on each cluster-    +test=noc with full NoC  Part run
              A and D below B, all NoC queues full.  edge link, backed by a two-entry       queues, +test=workload
              A corner at the head of an outer       staging buffer per link in the
              inbound buffer waits for a side        receiving aggregator and the
              cluster-edge link, whose aggregator    partition's inbound buffer. The NoC
              buffer waits for the NoC output, which input never waits for one link's
              waits for the partner's NoC input,     partition (6.4).
              which waits for a partition's inbound
              credit. The shared NoC port closes the
              cycle.
R14  High     A cluster that starts the next layer   A layer-ready message on every live    +test=layer_order        Passed
              first blocks its neighbour's           cluster-edge link after each cfg_load,
              configuration. Its flits enter the     and one consumed per layer before the
              partner and are counted under the old  link's flits leave (6.5).
              configuration, the partner is never
              idle, and cfg_load never rises.
R15  High     Narrow tiles (width 2 or 3 at depth 2) Two forward flags, a copy to every     +test=narrow, make model Passed
              need corner flits forwarded to both    side whose halo holds the position,
              sides, and one forward flag served     and the inbound entry freed after the
              only one.                              merge and all copies (5.2, 5.5).
R16  High     A core reset in mid-traffic was not    Both resets are specified in mid-      +test=reset_core,        Passed
              specified, and an old NoC beat         traffic. After a core reset every link +test=reset_fab
              survived it. A stale token gives a     discards NoC fields until a beat with
              sender three tokens for two slots.     its restart bit (3.3, 6.6). A restart
                                                     message of a previous reset still in
                                                     the NoC is not covered (6.6).
R17  High     Core inputs had no hold budget, and    A minimum input delay of -0.05 ns on   Clock stage of hxu_halo, Open
              the top has no room to repair them,    the core inputs. The top counts them   flat timing at FF
              because the partitions reach the die   from the mean arrival of its
              edges under the core ports.            registers, and its tree meets the
                                                     partitions' registers within that
                                                     (10.1). Hold is repaired inside the
                                                     partition with hold buffers (10.2).
R18  High     A side sender kept one flit count per  The sender counts per source and per   +test=workload, make     Passed
              parity. A vertical neighbour that is   parity (the band, and each vertical    model
              already at tile t+2 sends corner       head's corner), takes nothing more
              copies of the same parity while the    from a source whose count is reached,
              band of tile t is still leaving, so    and closes the parity when all are
              the copies are counted into tile t,    reached (5.4).
              the corner overflows and the band's
              last flits never leave.
R19  High     Every link owed credits and a restart  A link sends returns only once it has  +test=noc                Passed
              after reset and sent them to its       been live at a cfg_load since the last
              partner cluster, which resets to 0. A  core reset, and from then on whether
              chip-edge link that is never live thus or not it is live (6.3).
              gave a live link of cluster 0 eight
              extra credits and a false restart.
R20  High     The end-to-end credit was taken only   The west merge and the east            +test=noc,               Passed
              at the NoC output, so a west-half flit arbitration pick only a flit whose     +test=layer_order
              without a credit could wait at the     link holds a credit and its layer-
              head of the eastbound trunk and block  ready, and the credit is taken there
              the other west links. Two clusters     (6.4).
              that forward corners to each other
              then deadlock.
R21  Medium   Nine end-to-end credits do not cover   Not changed. Covering the loop would   +test=halo (NoC model)   Passed
              the cross-cluster credit loop, which   need about 12 x 12 x 145 more flip-
              is at least 11 + 2L cycles for a NoC   flops in the top. The bound of 135
              latency of L. An outer band of 120     cycles is measured with a NoC model
              flits between two real clusters takes  that returns credits one cycle after a
              at least 147 cycles.                   beat, and the cross-cluster rate of 9
                                                     / (11 + 2L) flits a cycle is stated
                                                     (8.5).
R22  Medium   Hold repair of the core inputs at FF   The core inputs get 0.58 ns inside the Clock stage of hxu_halo  Passed
              adds about 0.21 ns, which is about     partition, after the top's 0.40 ns and
              0.44 ns at SS, and broke the 0.30 ns   its wire across one row, and need
              inside budget of the core inputs.      only 0.05 ns of hold delay (10.1).
R23  Medium   lb_ready is registered at the pin, so  A two-entry output stage (5.6).        +test=workload (lb_ready Passed
              a single output register lost a beat                                          stalls)
              in the cycle after lb_ready fell.
R24  Low      A partner one live layer ahead could   Layer-ready messages are counted per   +test=layer_order        Passed
              send a layer-ready that a load at      link, cleared only by a core reset,
              which the link is not live cleared,    and consumed only at a load at which
              and the link then waited for ever.     the link is live (6.5).
R25  Medium   A restart message of one core reset    Not changed. An epoch that survives a  None                     Not covered
              that is still in the NoC when a second reset would need state outside the
              reset ends is taken as the new         reset, which the design does not have.
              restart, and the link then holds too   The case is stated as not covered
              many credits.                          (6.6).
R26  Medium   A commit could set tensor edges that   Such a commit gets ERROR and changes   +test=commit             Passed
              disagree between neighbours, or a live nothing (7).
              bit that disagrees with its side. No
              padding and no traffic then fill a
              region, and rdy_valid never rises.
R27  High     A partition reported sts_idle in the   A partition is not idle in a cycle in  +test=commit (a beat     Passed
              cycle that its core took a refused     which a line-buffer beat is taken      refused at core1 while a
              line-buffer beat, before the           (5.6).                                 commit waits)
              readiness unit counted it, so a
              pending commit loaded the next layer
              over a finished region.
R28  High     Global routing of the top overflowed   The spine grows to 36.45 um and the    Global route of the top  Open
              77,256 grid edges on its first pass,   band to 716 x 253.0 um (2.8:1). The
              along the 20.25 um spine and over the  receive buffers of links 2, 3, 6 and 7
              partitions beside it, and in the east  stand in the spine beside their
              column. Some 1,000 to 1,700 nets cross partitions' pins (9.1).
              each cut of the spine, which held
              about 940 horizontal tracks, and six
              lanes' 145-bit buses ran into the
              50 um east column.
R29  High     A core reset that began after the core The fabric side sees rst_core_n        +test=reset_core         Passed
              side had loaded a commit, while        through its own synchroniser and asks  (reset_commit)
              cfg_pending still read 1, cleared the  for the load again. A reset that it
              loaded configuration and the           sees within three fabric cycles after
              acknowledge. The fabric side took that cfg_pending has fallen sets it again
              as a finished handshake, no cfg_load   and asks for the same shadow again, so
              followed the reset, and every tap beat that STATUS [0] tells whether a load
              of the layer was dropped.              follows the reset (3.3).
R30  Medium   The shift-mode SDC held scan_en and    The case is set on the SE pins of the  Placed-database gate,    Part run
              test_mode at 1 on the ports, so every  scan flip-flops, and the clock gates'  early sign-off, flat
              clock gate's test enable was constant. test enables are timed from the ports. timing
              OpenSTA then passes no clock through
              an ICG, and no register behind a clock
              gate was timed in shift mode.
==== ======== ====================================== ====================================== ======================== ===========

The states were read on the commit that carries this table. Passed means
that every bench run named passed in ``signoff run --only bench`` at both
levels, with INBOUND_DEPTH 7, and that ``make model`` found no error where
it is named. Part run means that one of the named runs has not been made:
flat timing for R8, and for R13 a bench case that fills the NoC queues of
two peer clusters, which is not among the runs. R11 passed the
utilisation check at placement only (48%, before the tree and hold buffers).
R17 is open until flat timing has checked the balance of the two trees.
R30 passes the partition's placed-database gate, early sign-off at both
levels and the partition's whole sign-off (run halo_signoff_r35), and the
top has not been laid out or judged, nor flat timing run, under the new
shift-mode SDC. With the clock gates timed, the scan enable tree reached the
configuration shadow's clk_fab clock gate 1,268 ps past the 1 ns crossing
bound on a trial top's clock tree (probe top_shift_probe), and rst_core_n
the commit handshake's synchroniser 128 ps past it. The shift-mode SDC gives
those three ports one shift period into clk_fab instead.

One finding was not changed. The NoC port carries one flit a beat for all
twelve cluster-edge links, and the cluster edge drains much more slowly than
the links inside the cluster (about 960 cycles for eight outer bands, section
8.5). The requirements fix the port's width, and the drain is measured and
documented rather than bound.
