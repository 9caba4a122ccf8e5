Bluestem-HIA protocol models
============================

The descriptor ring protocol is checked by two Murphi models before its RTL is written. The message model
(``model/ring_messages.m``) follows the messages between software, the ring manager, the prefetcher, the receive
write path, the AXI write responses and the switch credits, one atomic step per message. The pipeline model
(``model/ring_pipeline.m``) follows the ring-state pipeline of the ring manager cycle by cycle, with the
transmit scheduler and the prefetcher as its requesters. Both are explicit-state models for rumur, which
translates each model into a C verifier.

A message that a state does not expect is an error in both models. Every receiver asserts what it may
receive, and rumur stops on any read of an undefined field and on any value outside its range. Idle fields are
undefined so that states differing only in dead values are not counted twice.

Running the models
------------------

``make model`` translates each model into ``build/model/NAME.c``, compiles it with ``cc -std=c11 -O2 -mcx16``
and runs it with two threads under a limit of 300 seconds. The verifiers run one after the other. The target
fails if a verifier reports an error, if it runs into the time limit, or if its log lacks ``No error found``. The
log of a passing run is kept as ``build/model/NAME.log``. A failing run leaves ``build/model/NAME.log.run`` with
its error trace. The target is not part of CI.

Each model has constants that switch in a known fault. The committed values are the design's rules.

============= ========================== ======== =========================================================
Model         Constant                   Design   Fault when changed
============= ========================== ======== =========================================================
Messages      ``FETCH_PAST_TAIL``        false    A fetch runs to the group end and ignores TAIL
Messages      ``WRITEBACK_BEFORE_DATA``  false    A writeback is issued before the data writes of its
                                                  buffer have their responses
Messages      ``DRAIN_IN_ARRIVAL_ORDER`` false    The drain serves staged packets first in, first out
Pipeline      ``SEND_HOLD_STAGES``       4        0 turns the scheduler's hold-out off
Pipeline      ``FETCH_HOLD_STAGES``      4        0 turns the prefetcher's hold-out off
Pipeline      ``SEND_CHECK``             true     The scheduler's update ignores the state it read
Pipeline      ``FETCH_CHECK``            true     The prefetcher's update ignores the state it read
============= ========================== ======== =========================================================

Message model
-------------

The model holds two receive rings of four descriptors. Each ring is enabled at the start and the switch holds
its one credit. The agents and their messages are as follows.

================ ====================================================================================
Agent            Behaviour
================ ====================================================================================
Software         Posts one to ``POSTED`` descriptors and writes TAIL in one step. Reclaims every
                 descriptor below HEAD when HEAD has moved, which stands for the interrupt. May stop
                 posting to one ring for good, so that a starved ring can be checked against the other.
Ring manager     Holds TAIL, HEAD and the writeback pointer. Issues each writeback on AXI ID 1. Advances
                 HEAD on the writeback's response.
Prefetcher       Issued, fetched and consumed pointers per ring. One fetch in flight per ring. The fetch
                 reads from the issued pointer to the earlier of TAIL and the end of the group of four.
                 Fetches of both rings share AXI ID 0 and return in order.
Receive path     One staged packet per ring. The drain takes a descriptor, writes as much of the packet
                 as the buffer holds in one burst on AXI ID 0, and closes the buffer when it is full or
                 the frame ends. It requests the writeback of a closed buffer once no data write into
                 that buffer is outstanding.
Memory           Completes the oldest write of either ID in any order between the IDs. A write lands
                 and its B response arrives in one step.
Switch           Sends a packet of one or two units, with or without EOF, only while it holds the ring's
                 credit. Takes back a returned credit.
================ ====================================================================================

A buffer holds two units and a packet carries one or two, so a packet of two units that meets a buffer with
one unit left fills it, and its second unit waits in staging for the next descriptor.

============================ ====== ==============================================================
Size                         Value  Note
============================ ====== ==============================================================
``RINGS``                    2      Receive rings, symmetric (scalarset)
``SLOTS``                    4      Descriptors per ring, the smallest ring. The group end is the
                                    ring end.
``POSTED``                   2      Descriptors software keeps posted per ring, at most
``BUFFER_UNITS``             2      Units per buffer, packets of 1 or 2 units
``QUEUE_DEPTH``              2      Outstanding writes per AXI ID
Credits                      2      One per ring
============================ ====== ==============================================================

The model checks the following.

=============================== ============ ============================================================
Check                           Kind         Statement
=============================== ============ ============================================================
Ownership of fetches            assertion    Every descriptor read by a fetch lies between HEAD and the
                                             TAIL that the ring manager holds, and is read once.
Ownership of use                assertion    A descriptor is used only after its fetch has returned, and
                                             no data or writeback lands in a descriptor software has
                                             reclaimed.
Data before writeback           assertion    When a writeback lands, no data write into its buffer is
                                             outstanding.
Writeback before HEAD           assertion    When software sees HEAD pass a descriptor, its writeback and
                                             all its data have landed. Writebacks land in ring order.
Credit conservation per HopID   invariant    The ring's one credit is held by the switch, by a staged
                                             packet or by a return in flight, and no packet meets an
                                             occupied staging.
Owned range                     invariant    The block owns exactly the descriptors from software's
                                             reclaim point up to TAIL.
Deadlock                        rumur        Some step changes the state.
Progress                        liveness     From every state, every ring that software still serves can
                                             reach an empty staging with HEAD at TAIL and all its
                                             descriptors reclaimed, even while the other ring is starved.
=============================== ============ ============================================================

Decisions. The model could be made consistent only with these rules, which the RTL must keep.

- A staged packet's credit is returned, and its staging freed, when its last write has been issued. Its B
  responses need not have arrived, and the next packet of the ring queues behind them on ID 0.
- The writeback of a buffer is requested only when no data write into that buffer is outstanding. Because ID 0
  responds in order, the receive path needs to track only the last burst into each closed buffer.
- A buffer is closed when it is full even if its packet goes on. The rest of the packet stays staged with its
  credit, and the closed buffer is written back without waiting for the packet to end, because software can
  post again only after HEAD moves.
- The fetch takes TAIL as it stands when the fetch is issued. A TAIL write that arrives later is picked up by
  the next fetch.
- Software reclaims only below HEAD and counts its free descriptors from its own reclaim point.

Left out. The model does not contain the transmit direction, enable, disable and restart, error responses,
interrupt moderation and the IRQ flag (software acts on every HEAD change), unmatched HopIDs, byte offsets,
partial beats and the split of bursts at 256-byte boundaries. A ring never holds three posted descriptors,
because with ``POSTED`` at 3 the search passes 22 million states within five minutes even with one write
outstanding per ID. A group end inside a ring does not occur at four descriptors, and the
latency of APB and of a B response after its write lands is not modelled.

Pipeline model
--------------

The model holds two transmit rings of four descriptors with one credit each. Every state change is one cycle of
``clk``. The ring state that the requesters share has these fields per ring.

============== ================ ==============================================================
Field          Writer           Note
============== ================ ==============================================================
credit         merged           Take of the scheduler and return from the switch, one cycle
credit_avail   register         credit not zero, one cycle later
tail           APB              Advanced by one in any cycle, within ``POSTED``
issued         prefetcher       Written by its update stage
fetched        R path           Written when the burst's last beat is written
fetching       prefetcher, R    Set by the update stage, cleared by the R path
consumed       scheduler        Written by its update stage
desc_avail     register         fetched not equal to consumed, one cycle later
fetch wanted   register         not fetching and issued not equal to tail, one cycle later
============== ================ ==============================================================

Each requester runs the same pipeline. A pick in cycle t is made from the registered flags and the hold-out
rule, round robin with the other ring first.

======= ================ =======================================================================
Cycle   Register         Action
======= ================ =======================================================================
t       pick             Ring picked among the eligible rings that are not held out
t+1     level 1          The ring's fields are read through the first multiplexer level
t+2     level 2          Second multiplexer level
t+3     update           New pointer value computed from what was read, with the check below
t+4     (ring state)     Written under the decoded per-ring enable. The scheduler's credit take
                         pulse and the prefetcher's AR are issued in this cycle.
======= ================ =======================================================================

A ring is held out of its requester's pick while it is in any of the ``HOLD_STAGES`` registers, so with 4 it
is not picked in cycles t+1 to t+4. Transmit credits from the switch pass one port register and are added in
the next cycle, merged with a take of the same ring. The R data of ID 0 return in the order of the fetches,
after any number of cycles.

============================ ====== ==============================================================
Size                         Value  Note
============================ ====== ==============================================================
``RINGS``                    2      Transmit rings, symmetric (scalarset)
``SLOTS``                    4      Descriptors per ring
``CREDITS``                  1      Credits per ring
``POSTED``                   2      Descriptors posted and not yet sent, over both rings
============================ ====== ==============================================================

The model checks the following.

=============================== ============ ============================================================
Check                           Kind         Statement
=============================== ============ ============================================================
No packet sent twice            assertion    Each send uses the next descriptor of its ring in order.
Credit never negative           assertion    A take meets a credit count of at least one.
Descriptor shown once written   assertion    A send uses a descriptor whose fetch has returned.
One fetch in flight             assertion    A fetch starts at the ring's issued pointer while no fetch
                                             of that ring is in flight.
Fetch within TAIL               assertion    Every fetched descriptor is posted and not yet sent.
Credit conservation per HopID   invariant    Counter, credits held by the switch and the return in the
                                             port register add up to ``CREDITS``.
Deadlock                        rumur        Some step changes the state.
Progress                        liveness     From every state, both rings can send every posted
                                             descriptor and get their credits back.
=============================== ============ ============================================================

Decisions. These rules had to be fixed to make the pipeline consistent.

- The hold-out covers the pipeline registers, so a ring picked in cycle t can be picked again in cycle t+5.
  Three stages (t+1 to t+3) also pass, because a pick in t+4 reads in t+5 after the write. The design keeps
  four.
- The registered flags ``credit_avail``, ``desc_avail`` and fetch wanted lag the ring state by one cycle, so a
  pick in cycle t+5 still sees the values from before the write in t+4. The update stage therefore acts only
  if the fields it read allow it: a credit and a fetched descriptor for the scheduler, no fetch in flight and
  issued not equal to TAIL for the prefetcher. Otherwise the pick is dropped and costs five cycles of that
  requester. The hold-out alone is not enough (see ``send_stale_pick`` and ``fetch_stale_pick``).
- Every field has one writer, except the credit counter, whose take and return are merged arithmetically. The
  R path writes fetched and clears the in-flight flag directly, outside the requester pipeline.
- The credit take is issued in the write cycle together with the frame read, so ``credit_avail`` shows it from
  cycle t+6.

Left out. The model has no receive drain, no writeback (a descriptor goes back to software once sent), one
packet per descriptor, and no enable or disable. The credit return, drain and APB requesters are not modelled
as pipelines. A credit return passes one register instead of the port and HopID registers of the ring manager,
which only delays the credit. The base lookup and the three-cycle descriptor take are not modelled. With two
posted descriptors per ring, instead of two over both rings, the search passes 10 million states within five
minutes.

Results
-------

Runs of ``make model`` with the committed constants, two threads:

================= ========================== ============ ============== ======= ========
Model             Configuration              States       Rules fired    Time    Result
================= ========================== ============ ============== ======= ========
ring_messages     committed                  2,930,604    15,894,704     123 s   pass
ring_pipeline     committed                  324,768      2,584,992      79 s    pass
ring_pipeline     hold stages 3              204,720      1,653,568      50 s    pass
ring_messages     ``POSTED`` 3, depth 1      over 22 M    \-             300 s   time-out
ring_pipeline     ``POSTED`` 2 per ring      over 10 M    \-             280 s   time-out
================= ========================== ============ ============== ======= ========

Run times vary by about 15% between runs on the shared machine. The search of the message model takes 72 s,
and the rest of each run is the proof of the liveness property over the stored states.

Counterexamples
---------------

Each fault constant gives one counterexample. Each is named for the testbench case that must cover it. Rumur
reports the shortest trace.

========================== ================================ =====================================================
Case                       Constant and failing check       Trace
========================== ================================ =====================================================
``fetch_past_tail``        ``FETCH_PAST_TAIL``, "descriptor Software posts descriptor 0 (TAIL = 1). The fetch
                           read before it was posted"       reads four beats to the group end and reads
                                                            descriptor 1, which software has not posted.
``writeback_before_data``  ``WRITEBACK_BEFORE_DATA``,       A one-unit packet with EOF is drained into
                           "writeback landed before the     descriptor 0 on ID 0 and its writeback is issued on
                           data of its buffer"              ID 1 at once. Memory completes ID 1 first, so DONE
                                                            is visible before the data.
``drain_in_arrival_order`` ``DRAIN_IN_ARRIVAL_ORDER``,      Software stops posting to ring 0 and posts two
                           deadlock                         descriptors on ring 1, which are fetched. A packet
                                                            for ring 0 arrives, then one for ring 1. Ring 0's
                                                            packet heads the queue and has no descriptor, so
                                                            nothing can move (D3).
``send_double_pick``       ``SEND_HOLD_STAGES`` 0,          Ring 1 holds one credit and one fetched descriptor.
                           "descriptor sent twice"          It is picked in two adjacent cycles, both reads see
                                                            consumed = 0, and the second update sends
                                                            descriptor 0 again without credit (D1).
``fetch_double_pick``      ``FETCH_HOLD_STAGES`` 0,         A ring with one posted descriptor is picked by the
                           "descriptor fetched twice"       prefetcher in two adjacent cycles. Both reads see
                                                            no fetch in flight and issued = 0, and the second
                                                            update fetches descriptor 0 again (D4).
``send_stale_pick``        ``SEND_CHECK`` false,            Ring 1 with one credit and one descriptor is picked
                           "descriptor sent before it was   in cycle t and written in t+4. In t+5 it is picked
                           fetched"                         again on ``credit_avail`` and ``desc_avail`` from
                                                            before the write. Its read shows no credit and no
                                                            descriptor, and the update sends descriptor 1.
``fetch_stale_pick``       ``FETCH_CHECK`` false,           A fetch of ring 1 is written in t+4. In t+5 the
                           "descriptor fetched twice"       ring is picked again on the stale fetch wanted flag,
                                                            and the update issues a second fetch while the
                                                            first is in flight.
========================== ================================ =====================================================

For the testbench the cases become these runs. ``fetch_past_tail`` posts one descriptor at a time and checks
that every descriptor AR ends at TAIL or the group end. ``writeback_before_data`` lets the fabric model answer
ID 1 ahead of a delayed ID 0 response and checks that no writeback is issued before the data responses of its
buffer. ``drain_in_arrival_order`` starves one receive ring while another runs. ``send_double_pick`` and
``send_stale_pick`` run two transmit rings with one credit each, alternating, and check that no credit goes
negative and no byte is sent twice. ``fetch_double_pick`` and ``fetch_stale_pick`` use long and varied R
latency with TAIL written one descriptor at a time, and check that no descriptor is fetched twice.
