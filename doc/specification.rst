Bluestem-HIA specification
==========================

Bluestem-HIA is the USB4 host interface adapter of a client application processor. It moves frames between host
memory and one host router's switch. Software posts 16-byte descriptors on 12 transmit and 12 receive rings and
advances each ring's tail index over APB (16 and 16 in the derivative ``hia16``). The block fetches descriptors in blocks, reads transmit frames over a
128-bit AXI4 manager, cuts them into tunneled packets for the switch, reassembles received packets into host
buffers, writes each descriptor back with its status and raises moderated interrupts on 32 level wires. The
producer and consumer ring protocol follows the COMBOv2 network interface card thesis (DMA controller and
device driver), chapter 4, sections 4.1 and 4.3.

What is seen at the ports and registers is defined in the interface document (Bluestem-HIA interface). This
document describes how the block is built and why its sizes are what they are.

The design is one flat level, ``hia``, signed off on ASAP7 at the SS corner (0.63 V, 100 C) with on-chip
variation, with hold also checked at FF. The same RTL is laid out again as the speed grade ``hia_fast`` and, with
16 rings, as the derivative ``hia16`` (sections Speed grade hia_fast and Sixteen-ring derivative hia16).

Parameters and sizes
--------------------

=================== =============== ===================================================================
Name                Value           Derivation
=================== =============== ===================================================================
``RINGS``           12              Rings per direction. The plan allows 12 to 16. The first synthesis
                                    (run 1) gave 66,157 cells at 16 and 57,210 at 12, so 12 came nearest
                                    the planned 50,000. Throughput does not depend on it. The size at 12
                                    is given in section Size.
Descriptor          16 bytes        64-bit address, 16-bit length, 16-bit flags, 32-bit status
Ring index          16 bits         Ring size 4 << SIZE descriptors, SIZE 0 to 14
Ring word           46 bits         BASE bits 47:6 (42 bits) and SIZE (4 bits) in one memory word
Descriptor queue    128 x 128 bits  2 directions x 16 ring places x 4 descriptors
Transmit buffer     128 x 128 bits  8 slots of 256 bytes (2 KB)
Receive staging     256 x 128 bits  16 ring places x 256 bytes (4 KB), in two banks of 128 words
AXI                 128-bit data    48-bit address, 4-bit ID, bursts of at most 16 beats
Packet              17 beats        1 header beat and up to 16 payload beats of 16 bytes
=================== =============== ===================================================================

The memories keep their planned depth, which leaves the words of rings 12 to 15 unused at ``RINGS`` = 12. The
memories are two-port register files of the kit. One ``fakeregfile_32x46`` holds the ring words, and eight
``fakeregfile_128x64`` hold the descriptor queue (two), the transmit buffer (two) and the receive staging (four).
Their area is 8 x 280.9 + 102.1 = 2,349 um2.

Size
----

Synthesis of the frozen RTL (section RTL freeze) at ``RINGS`` = 12 gives 57,882 standard cells and the nine
memories, and 18,975 of the cells are flip-flops. These are the counts of the netlist that the whole
sign-off read in run 11 of the runs table, whose size check records 57,882 cells. They replace the plan's
estimate of about 50,000 cells and 12,000 flip-flops, which was made for 16 rings, so the planned size of the
block is 57,882 cells. No function was removed
and no logic was added to reach a size. The columns of ``hia16`` are the first synthesis of the sixteen-ring
derivative (section Sixteen-ring derivative hia16, run 29 in the runs table), counted the same way.

The RTL changed after release 1.3 (section RTL freeze). Its synthesis at 12 rings without clock gating gave
59,897 cells and 19,567 flip-flops (run 40), 2,015 cells more than at freeze, mostly in the ring manager's
HopID records and transmit credit counts. With the clock gates that synthesis now adds, the netlist of run 44
has 53,629 cells at 12 rings and 62,270 at 16, of which 19,567 and 22,773 are flip-flops; 345 clock
gates are added at each ring count, on 4,924 and 4,925 flip-flops, beside the RTL's own gates.

====================== ======= ========== ========== ====== ======= ========== ========== ======
\                      ``hia``, 12 rings                    ``hia16``, 16 rings
---------------------- ------------------------------------ ------------------------------------
Unit                   Cells   Flip-flops Per-ring   Clock  Cells   Flip-flops Per-ring   Clock
                                          flip-flops gates                     flip-flops gates
====================== ======= ========== ========== ====== ======= ========== ========== ======
Ring manager           15,413  4,073      2,640      24     18,484  4,953      3,520      32
Prefetcher             6,420   1,419      744        0      7,566   1,667      992        0
Transmit segmenter     14,498  5,705      2,544      32     15,507  6,553      3,392      40
Receive path           17,565  6,901      3,252      36     18,740  7,985      4,336      48
AXI arbiter            2,138   687        0          0      2,223   687        0          0
APB bridge, resets     506     190        0          0      506     190        0          0
Between units          1,342   0          0          0      1,275   0          0          0
Total                  57,882  18,975     9,180      92     64,301  22,035     12,240     120
====================== ======= ========== ========== ====== ======= ========== ========== ======

Cells are counted by instance path. They include clock gates, buffers and ties, and leave out the memories.
The cells between units are those that synthesis placed at the top level, 1,071 of them inverters. The APB
bridge and resets hold the 14 synchronizer flip-flops.

The flip-flops divide into state kept for every ring and state that does not depend on ``RINGS``. The RTL
keeps the following for every ring. The ring manager and the prefetcher keep one copy for each ring of each
direction, and the data paths one for each ring of their own direction.

=================== ====================================================== ==== ====== ==========
Unit                State                                                  Bits Copies Flip-flops
=================== ====================================================== ==== ====== ==========
Receive path        Trailing partial beat                                  128  12     1,536
Receive path        Buffer descriptor (address 48, length 17, count 17,    98   12     1,176
                    byte strobes 15, IRQ 1)
Receive path        Staging (HopID 11, length 9, end of frame, drain       32   12     384
                    position 8, three flags)
Receive path        Request, lock and credit flags, three arbiter masks    13   12     156
Transmit segmenter  Leftover bytes of the last beat                        120  12     1,440
Transmit segmenter  Frame state (beat 44, offset 4, bytes left 17,         79   12     948
                    packet index 8, IRQ, held, sequence 4)
Transmit segmenter  Failed frame and its sequence                          5    12     60
Transmit segmenter  Busy, pick and release flags                           8    12     96
Ring manager        TAIL, CTRL, HOP, MOD and the copy of SIZE              54   24     1,296
Ring manager        HEAD and the writeback pointer                         32   24     768
Ring manager        Moderation timer 8, status 10                          18   24     432
Ring manager        Writeback busy                                         1    24     24
Ring manager        Credit counter 8, credit available, HopID match        10   12     120
Prefetcher          Issued 16, head 2, count 3, span 3                     24   24     576
Prefetcher          Fetch flags 5, pick, arbiter mask                      7    24     168
Total                                                                                   9,180
=================== ====================================================== ==== ====== ==========

The receive byte strobes are 16 bits wide in the RTL, and synthesis removes the top bit because it is never
read. Each transmit and receive ring pair therefore costs 765 flip-flops. The other 9,795 flip-flops do not
depend on ``RINGS``. The largest of them are the receive write queue (1,200), the AXI port slices and the
arbiter (687), the transmit packet and writeback queues (644), the registers beside the memories (495) and
the transmit slot states (416). The count follows

.. code-block:: text

   flip-flops = 9,795 + 765 x RINGS

which gives 18,975 at 12 rings and 22,035 at 16. The first synthesis (run 1), of the RTL before the freeze,
measured 21,903 flip-flops at 16 rings and 18,843 at 12. The difference is 765 for each ring.

The 22,035 flip-flops of ``hia16`` equal the formula at 16 rings (9,795 + 765 x 16) exactly. They replace the
plan's estimate for the derivative of about 67,000 cells and 22,000 flip-flops, so the planned size of ``hia16`` is
64,301 cells.

Clocks and resets
-----------------

======== ====== ============ =====================================================================
Clock    Port   Period       Domain
======== ====== ============ =====================================================================
clk      clk    943 ps       Every unit, AXI, switch streams and interrupts
pclk     pclk   5 ns         APB slave, asynchronous to clk
======== ====== ============ =====================================================================

Scan shift runs both clocks at 10 ns. The modes are ``func`` (test_mode and scan_en at 0) and ``shift`` (both at 1).

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is asserted asynchronously and released
through a two-stage synchronizer in its own domain, then pipelined by one register. These synchronizer and
pipeline registers are the only ones with an asynchronous reset. Every other register is reset synchronously,
because the ASAP7 scan flip-flop has no asynchronous reset. In scan shift ``test_mode`` bypasses the
synchronizers. The selection between the synchronized reset and the bypass is built in ``hia_reset`` from
library cells that the RTL places and that synthesis and layout keep: ``rst = ~(test_mode & rst_n |
~test_mode & clk_run_q)``, an AOI22 with one inverter on ``test_mode`` shared by both domains, and the same for
``prst`` with ``presetn`` and ``pclk_run_q``. ``clk_run_q`` and ``pclk_run_q``, the last synchronizer stages,
hold the released level, low while the reset holds. With ``test_mode`` at 0 the AOI22 blocks ``rst_n`` and
``presetn``, so in functional mode no path leads from either reset input to the registers except through its
synchronizer, whatever the synthesis of other gates.

An APB access crosses to clk by a request and acknowledge handshake of toggles through two-stage synchronizers,
and the address and data are held until the acknowledge returns. Three level signals cross as well: the clk
side's ready and linked states into pclk, and the pclk side's ready state into clk. Two are needed in the pclk
direction, because the bridge must tell a clk domain in reset (answer PSLVERR at once) from a clk side that has
not yet seen the pclk side leave reset (wait). Each side holds its level low after a reset until the other side
has answered, so even a reset shorter than a cycle of the other clock is seen. The toggles pass one register more
than the levels, so the level change that a reset causes always arrives before the toggle change.

- While the clk domain is in reset, the pclk side completes every access at once with PSLVERR, and an access
  that is waiting for its acknowledge when ``rst_n`` is asserted completes with PSLVERR. Its effect, if it had
  any, is removed by the reset.
- When the clk side leaves reset it loads its acknowledge toggle from the synchronized request toggle, so the
  last access before the reset is not performed again.
- While the pclk domain is in reset, the clk side keeps its acknowledge toggle equal to the synchronized request
  toggle and performs nothing, so a reset of the pclk domain alone returns the handshake to idle. An access that
  starts just after ``presetn`` rises waits until both sides have seen each other leave reset.
- An access that is under way while ``presetn`` is low gets PREADY after the release and either completes
  normally or with PSLVERR and no effect, depending on where the release falls in its handshake.

Units
-----

====================== =================== ============================ =================================
Unit                   Module              Memories                     Instance
====================== =================== ============================ =================================
Ring manager           ``hia_ring_mgr``    one 32x46 (ring words)       ``u_ring_mgr/u_base_mem``
Prefetcher             ``hia_prefetch``    two 128x64 (queue)           ``u_prefetch/u_desc_lo``, ``u_desc_hi``
Transmit segmenter     ``hia_tx_seg``      two 128x64 (buffer)          ``u_tx_seg/u_buf_lo``, ``u_buf_hi``
Receive path           ``hia_rx_path``     four 128x64 (staging)        ``u_rx_path/u_stage_b0_lo`` and three more
AXI arbiter            ``hia_axi_arb``     none                         ``u_axi_arb``
APB bridge, resets     ``hia_apb_bridge``, none                         ``u_apb``, ``u_reset``
                       ``hia_reset``
====================== =================== ============================ =================================

Each memory stands behind a wrapper (``hia_sram_128x64``, ``hia_sram_32x46``) that registers the read data beside
the macro, so a read issued in cycle t gives its data in cycle t + 2. A wrapper is never asked to read and write
one address in one cycle, and asserts it. Each clock gate that the RTL places stands behind ``hia_clock_gate``
(the kit's integrated clock gate, whose test enable is ``scan_en``) and each synchronizer behind ``hia_sync``.

Synthesis adds clock gates of the same cell where 8 or more register bits share an enable, in place of
their hold multiplexers. Synthesis ties such a gate's test enable low, and scan stitching puts the test enable of
every clock gate, the RTL's and the added ones, on the nearest leaf of the scan enable tree. The
AXI arbiter's port slices, the switch input and output registers and the APB bridge stay ungated, so that the
port registers keep their clock near the mean arrival and the APB bridge's held words keep their form.
The gated registers load in the same cycles with the same values, so latencies, reset values and what the
ports see are unchanged, and the equivalence check proves the netlist equal to the RTL through the gates.

Ring manager
~~~~~~~~~~~~

The ring manager holds the registers behind APB and the state of every ring: TAIL, HEAD, the writeback pointer,
CTRL, HOP, MOD and STATUS, a register copy of SIZE and the moderation timer. Transmit credits are kept apart
from the rings, in credit records (below).
BASE and SIZE sit in the 32x46 memory, transmit ring n at word n and receive ring n at word 16 + n, and are
written with the memory's bit mask so that BASE_LO and BASE_HI can be written apart.

State is banked by direction and read by each requester through a registered ring index and a two-level
multiplexer with a register between the levels. Updates are written one cycle later under a decoded per-ring
enable. A ring that a requester has picked is held out of that requester's next pick until the update is
written, four cycles after the pick, which costs nothing at one packet every 17 cycles. The stage that computes
the update checks again the state that it read (a credit above zero and a fetched descriptor for the scheduler,
no fetch in flight and an unfetched posted descriptor for the prefetcher) and drops the pick otherwise, because
the registered eligibility flags that made the pick lag the update by a cycle. The ring pipeline protocol model
shows that the hold-out alone does not prevent a second send on one credit. A credit return and a
credit use of one counter in one cycle are merged arithmetically.

Transmit credits belong to a HopID, because the switch keeps them over a disable, an enable or a move of
the HopID to another ring. The HopID unit (``hia_ring_mgr_hops``) holds ``RINGS`` + 1 records in each direction,
each a valid bit and a HopID, cleared only by reset, so the records of a direction never change owner. At step 2
of every APB access the HopID of the addressed ring is compared with the valid records of its direction, and the
first blank record is found. A write that sets ENABLE fails when neither is found. When the enable commits, a
HopID without a record is written into the blank one, and the index of the ring's record goes with the enable
pulse. The records are written only there, so no two records of a direction hold one HopID.

The credit unit (``hia_ring_mgr_credit``) keeps an 8-bit count and an OPEN bit for each transmit record, and
every transmit ring points to its record by an index, loaded at the ring's enable and kept after a disable.
A credit on ``sw_tx_crd_valid`` and ``sw_tx_crd_hopid`` is registered, compared with the HopID of every valid
transmit record in the next cycle, and counted in the cycle after. It is dropped into TX_CRD_DROP only when no
record holds its HopID or the count is 255. Takes, restores and the send side's updates of OPEN reach the record
through the ring's index. A returned credit is refused only where the count has no room after the take and the
restore of the same cycle, so a credit and a take at 255 leave the count at 255.

The ring manager also owns the writeback engine. The transmit segmenter and the receive path hand it a ring, a
status word and the descriptor's IRQ flag. It reads the ring's base from the memory, writes the status to
BASE + 16 x (writeback pointer) with AXI ID 1 and keeps the request in a queue of outstanding writebacks, whose B
responses return in order. An OKAY response advances HEAD and may set IRQ_PENDING. An error stops the ring. The engine issues a writeback
as soon as its AW register is free and its four-entry queue of status words has room, so the W beats of
writebacks can wait behind receive data bursts without holding up the next writeback. Without the queue,
256-byte frames ran at 27 cycles per packet.

The memory's read port serves the prefetcher's base lookups, the writeback engine and APB reads of BASE_LO and
BASE_HI. The interrupt wires are registered.

Prefetcher
~~~~~~~~~~

The prefetcher keeps four descriptors of every ring in the two 128x64 memories, which hold the low and high 64
bits of a descriptor at address {direction, ring, slot}, with slot equal to the descriptor index modulo four.
Each ring has an issued, a fetched and a consumed pointer. One fetch is in flight per ring. A fetch reads from
the issued pointer to the earliest of TAIL, sampled when the read is issued, the end of the aligned group of
four and the queue's free space, so it never crosses the ring's end or a 4 KB boundary, never reads a descriptor
that is not yet posted and never overwrites one that is not yet used.
The fetched pointer advances when the burst has been written, and a descriptor is shown to its consumer only
then. A burst with an error response is dropped whole and stops its ring.

The transmit segmenter and the receive path take descriptors through one port each. A take is granted, pops the
descriptor and returns its 128 bits three cycles later. Both ports share the memories' read port. Because a fetch
writes only slots at or beyond the fetched pointer and a take reads only the slot of the consumed pointer, one
address is never read and written in one cycle.

Transmit segmenter
~~~~~~~~~~~~~~~~~~

The scheduler registers a one-hot pick among the transmit rings that are running and hold a descriptor and a
credit, round robin. It keeps a ring until its frame ends or its credit runs out.
While every slot of the transmit buffer is taken, the planner holds the ring's next packet and waits for a slot,
so a full buffer does not end the ring's turn.
The next stage reads the ring's descriptor state and credit. A packet's credit is taken when its first read is
issued, so every buffered packet can be sent.

Frame reads cover the frame's 16-byte beats in bursts that end at 256-byte address boundaries, all with one ARID
so that data return in order. The read data pass the fill-side aligner, which shifts in two registered stages of
4-to-1 byte selection and carries the leftover bytes of each beat into the next, so each slot of the 2 KB buffer
holds one packet's payload already aligned in up to 16 words. A frame that is suspended for lack of credit keeps
the leftover bytes of its last beat in a per-ring register and resumes with the next unread beat.

A packet is sent only when its slot is complete, so the stream never stalls mid-packet. The header beat carries
the ring's PDF code, HopID, the payload length and the HEC. The buffer read is registered and an output slice
drives ``sw_tx_*``. After the frame's last packet the descriptor is handed to the writeback engine.

A frame whose first packet has left is always ended at the receiver. The send side records in the HopID's
credit record whether its last header left a frame open (any code but the last packet's EOF_PDF). A failed
read in packet k > 0 turns that packet into a closing packet at the send side: a header with the ring's
EOF_PDF and Length 1, and one zero payload beat, on the credit that the packet took. The descriptor is written
back with ERR and COUNT = 256 k once the closing packet has left. The planner marks a ring fresh at its enable,
and before the first packet of a fresh ring it commits a closing packet without a read if the record holds an
open frame (a disable or an error stopped a frame). The fill side completes such a slot as soon as it is the
oldest, and it takes one credit.

Receive path
~~~~~~~~~~~~

The input slice registers each beat. In the next cycle the header's HopID is compared with every receive ring's
HopID and the staging write address {ring, beat} is formed, so both complete in one cycle. The first payload beat
is written to staging within five cycles of the header's acceptance. Each ring has 256 bytes of staging (16
words), bank ring[3] and word {ring[2:0], beat}. A staged packet keeps the HopID it arrived with, and its credit
is returned under that HopID.

Every receive credit that the block has granted stays with the switch, held or spent on a packet whose credit
comes back, so the block grants at most one per HopID. The ring manager sends the receive path a grant pulse for
an enable that made its HopID's record (above), two cycles after the enable commits, and the receive path returns
that credit under the ring's HopID.

The drain engine picks round robin among the rings that hold a complete packet and a descriptor, so a ring
without a descriptor holds back only its own staging and credit. It reads staging, aligns to the buffer's byte
offset in two registered stages and issues AW and W with byte strobes, with AXI ID 0. Each ring's trailing
partial beat is kept in a register until that ring's next packet, so a frame at any byte offset takes one write
beat per 16 bytes plus at most one. Each ring keeps its drain position, so a packet that fills the ring's last
posted buffer waits, with its remaining bytes staged, and releases the engine. A descriptor is handed to the
writeback engine when its buffer is full or the frame ends, after every data write into it has its B response.

AXI arbiter
~~~~~~~~~~~

The arbiter merges the read requests of the prefetcher (ARID 0) and the transmit segmenter (ARID 1), and the
write requests of the receive path (AWID 0) and the writeback engine (AWID 1), round robin. It routes R and B by
ID and holds W to the order of AW. Every AXI channel passes a register slice at the port, with a skid buffer on
each ready.

Throughput
----------

Each direction sends or accepts one 256-byte packet every 17 cycles (one header beat and 16 payload beats),
2,048 bits in 17 x 943 ps, which is 127.7 Gb/s and above the link's 120 Gb/s.

The AXI port sets the conditions. A 1 KB frame at any byte offset takes at most 65 read beats (64 plus one for the
offset). With both directions busy, R carries those 65 beats, one transmit descriptor beat and one receive
descriptor beat (a fetch of four descriptors serves four frames, one beat each), which is 67 beats in the 68 cycles
of the frame's four packets. W carries at most 65 data beats and two writebacks, 67 beats. Frames of at least 1 KB
therefore run at 17 cycles per packet at any byte offset. A 256-byte frame needs 18 beats on each channel (16 or
17 data beats and the descriptor traffic), so frames that short run at one packet every 18 cycles, 120.6 Gb/s.
This misses the requirement's 17 cycles per packet for 256-byte frames in both directions at once, because the
AXI port moves one beat a cycle on each channel. One direction alone keeps 17 cycles per packet with such
frames at 16-byte aligned addresses. Over a window of 400 packets a direction can read up to 0.09 above 18,
because the window's two ends fall anywhere within a frame period, so the bound that the testbenches hold for
256-byte frames in both directions is 18.1.

A transmit slot is held from the packet's first read request until its last beat is sent, which is the read
latency plus about 38 cycles: 16 of fill, 3 of alignment, 17 of sending and 2 in the register slices at the
port. Eight slots therefore sustain 17 cycles per packet up to a read latency of 8 x 17 - 38 = 98 cycles. The
interface states 96 cycles, counted from the AR handshake to the first R beat, and the same for write
responses from the last W beat.

With AXI responses after up to 96 cycles, transmit of one-packet frames of 256 bytes still runs at 17 cycles
per packet. A slot is held about 96 + 38 = 134 cycles, under the 136 that eight slots cover. The transmit writeback
queue holds an entry only until its packet leaves, not until the B response. The writeback engine keeps 16
tags until their B responses, and a writeback is held for about 96 + 20 = 116 cycles, so at one writeback
every 17 cycles it needs 7 tags alone and 13 with both directions at 18 cycles per packet. The prefetcher keeps
16 fetch tags and one fetch per ring, and each fetch serves up to four frames. None of these limits transmit.

On receive, a closed buffer waits in a queue of eight until the B response of its last burst, which is about the
write latency plus 29 cycles. Eight entries sustain one-packet frames at 17 cycles per packet up to a write
latency of 8 x 17 - 29 = 107 cycles. The 16 burst tags are each held from AW to B, about the latency plus 23
cycles, and a 256-byte packet into a buffer aligned to 64 bytes usually takes two bursts, so they last up to
about 16 x 17 / 2 - 23 = 113 cycles.

When every transmit ring holds a single credit, every packet suspends its frame. The per-ring leftover register
keeps a frame of L bytes to at most ceil(L / 16) + 1 read beats, so the budget above still holds.

The testbench's workload run sends frames of 1 KB to 4 KB at random byte offsets on every ring in both
directions, measures the mean cycles per packet over at least 1,000 packets per direction in steady state and
prints ``FIGURE tx_packet_cycles`` and ``FIGURE rx_packet_cycles``. Both must be at most 17.

Timing budgets
--------------

The clock enters at the south-west corner beside the PHY, while most registers and every memory sit in the east
half, about 180 um away. The fabric and the switch balance against the block's fixed insertion delay, so port
budgets count from the mean clock arrival at the registers.

============================ =========== ================================================================
Interface                    Delay       Left for the block's own path at 943 ps
============================ =========== ================================================================
AXI in and out               470 ps      943 - 470 - 30 = 443 ps, one register stage at the port
Switch streams and credits   380 ps      943 - 380 - 30 = 533 ps
Interrupts out               470 ps      443 ps from the interrupt register
APB                          2.2 ns      of 5 ns, in the pclk domain
============================ =========== ================================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% derates early and late on cells and nets, and 10%
on the memories, whose only timing view is typical. Every AXI and switch port is registered at the boundary. The
memories' clock-to-output of 218 ps is captured by a register beside the memory, so their read data never meet
logic in the same cycle.

The crossings between clk and pclk carry only synchronized toggles, synchronized reset levels and held data.
They are bounded with ``set_max_delay -ignore_clock_latency`` at one clk period and ``set_false_path -hold``.

The clock tree is built from the pin with SLVT buffers and inverters. Its budget is 80 ps from the pin to the
east half and 250 ps below, within the limits of 350 ps insertion delay and 80 ps skew. Registers on port paths
stay within 30 ps of the mean arrival.

The plan's double width and spacing on the tree's long leg is applied as double spacing only. The kit's width
table for M6 and M7 allows 32 nm and then 160, 288, 416 and 544 nm, so a 64 nm wire is illegal there, and the
next legal width would take five tracks for each trunk wire. The 241 nets above the leaf buffers therefore get
a rule of 64 nm spacing at the minimum width, assigned after the tree is built. The tree builder's own rule
is turned off (``-apply_ndr none``), so that the trunk carries one rule, on exactly the nets above the leaves. With that tree, the clock
check reads 223.7 ps of insertion delay and 31.3 ps of skew at SS and 147.7 ps and 23.0 ps at FF (run 11), and
230.4, 32.7, 152.3 and 23.6 ps with the kit update's 12% of wire capacitance (run 13).

Floorplan
---------

The die is a rectangle of 2:1, wider than tall, sized for 54% starting utilization. Starting utilization is the
cell area of the placed scan netlist plus the memories over the core area, at global placement. The first
estimate was about 7,700 um2 of cells and 2,350 um2 of memories, so a core of about 18,600 um2 (193 x 96 um). The
scan netlist of the frozen RTL (section RTL freeze) measures 10,835.0 um2 of cells and 2,349.3 um2 of memories,
which at 54% need 24,415 um2. The outline is fixed from that figure in the floorplan script: a core of 409 rows,
220.86 x 110.43 um (24,390 um2, 54.1% at the floorplan), and a die of 223.02 x 111.51 um with margins of 1.08 um
at the sides and 0.54 um at top and bottom. This die, 24,869 um2, is the specification's outline: its limits
hold the die area between 24,860 and 24,870 um2 as a goal of every sign-off run. The RTL changed after release
1.3 in this outline. Its HopID records, closing packet and writeback queue took the scan netlist to 57.0% of
the core at global placement (run 40); with the clock gates that synthesis now puts on shared enables
(section Units), the same RTL fills 54.4% at ``hia`` and 54.9% at ``hia_fast`` (run 44), inside the
floorplan check's band of 54 +-2.

The memories stand in two rows of four 128x64 columns in the east half, the transmit buffer and prefetcher pairs
in the upper row facing west and the four staging memories in the lower row, with the ring manager's memory west
of them. Each memory is stepped by whole sites and rows until its pins lie on the M4 and M5 routing tracks,
because pins off the tracks cannot be reached by the router.

Each memory's logic, the standard cells on its signal nets (the drivers of its address, enable, write data and
write mask pins and the registers that capture its read data), stands in a band of rows 4.32 um wide in front
of its pin edge, beyond the halo and as tall as the memory. The bands are exclusive placement regions, made
before global placement, so that placement keeps their cells inside and other cells out. A cell that several
memories share stands in the band of one of them that lies on the pin side of all: the address and enable
drivers of the four staging memories and the high half of their write data in the band of
``u_stage_b0_hi``, in the middle channel that both banks face, the low half of the write data in that of
``u_stage_b0_lo``, and the shared drivers of the transmit buffer and prefetcher pairs in the band of the pair's
western memory. The floorplan check's item ``macros`` measures the result: the mean of each memory's logic
must lie on its pin side.

================ =================================================================================
Region           Contents
================ =================================================================================
East strip       AXI port slices and the arbiter
North-east       Switch port slices, the transmit sender and the HopID match
East, middle     Transmit buffer pair nearest the switch pins, the four staging memories between the
                 switch pins and the AXI write side, in upright columns with their pin edges facing
                 their logic
Centre           Prefetcher pair, between the ring manager and both data paths
South centre     Ring manager memory and APB bridge, near the APB and interrupt pins
West half        Per-ring state of the ring manager
================ =================================================================================

Channels between memories are at least 12 um wide, and no row beside a memory is too short for a tap within
30 um. Signals use M1 to M7. The grid has M1 and M2 rails, M5, M6 and M7 straps and M8 and M9 straps, with the
M9 straps as the block's supply pins; each layer is tied only to the next, so that no via stack lands a strap
wider than its layer allows. Over each memory a denser grid of M5 (1.08 um pitch), M6 (2.16 um) and M7 (4.32 um)
straps carries the memory's current from its M4 bars up to the M8 straps. Static IR drop is at most 3% on each
rail, with 3 mW for each of the nine memories.

The block is one flat level, so no timing across a hierarchy of separately built partitions applies: the
sign-off's timing of the flat layout is the block's timing. The power and IR drop figures are estimates: the
memories have only a typical Liberty view, and the sign-off adds the limits' 3 mW for each memory.

============= ========================================== ============
Interface     Pins                                       Edge, layer
============= ========================================== ============
clk, rst_n    2                                          south, west end
AXI           450                                        east, M4
Switch        286                                        north, east half, M5
APB, irq      87 and 32                                  south, M5
Scan          36                                         west, M4
============= ========================================== ============

Test
----

Full scan uses 16 chains in clk and one in pclk, each with its own port pair (``scan_in[16:0]``,
``scan_out[16:0]``), stitched by placement after the first global placement. The clock gates pass the clock while
``scan_en`` is high, and ``test_mode`` bypasses the reset synchronizers. No chain ends on a synchronizer's first
stage. A shift simulation through every chain checks the chains.

Verification
------------

The specification and a reference model came before the RTL. Two Murphi models check the ring protocol (see
Bluestem-HIA protocol models). The self-checking top-level testbench is written from the interface document and
this specification. Its runs and what each covers are listed in the verification document, and the review
findings with the run that covers each are in the design review.

RTL freeze
----------

The RTL was frozen as it stood at commit ``cddda3e``, and the files under ``rtl/`` and the memory models under
``macros/`` stayed so through release 1.3. The first whole sign-off of the layout (run 7 in the runs table) called for no
RTL change: its timing, crossings, equivalence, RTL-to-netlist and coverage checks passed, and its structure
failures were constant outputs and unread inputs that the interface defines, now allowed with their reasons in
the sign-off configuration. The outline was fixed from the scan netlist of this RTL (section Floorplan).

From the freeze on, an RTL change needs a reason from a sign-off report, a design review finding or a failing
test, named in its commit, and the coverage check runs in every landing's checks.

The tests added for release 1.1 (Bluestem-HIA verification, section Mutants) pass on the frozen RTL, so
release 1.1 carries no RTL change.

After release 1.3 the RTL changed for four faults found at the ports and three that the review of their mend
showed (Bluestem-HIA design review, rows D14 to D20 and R6 to R8): the HopID records with the transmit credit
counts, the closing packet of a frame cut short and a receive writeback queue of eight. The outline
stayed as fixed at freeze. The reset selection was then built from placed library cells (design review row
D21), and synthesis puts clock gates on shared enables, which brings the starting utilization of every level
back into the plan's band (section Floorplan, design review row D22).

Kit update
----------

The kit update arrives after the frozen design signs off. It bans every buffer and inverter below x2 drive and
every inverting AND-OR or OR-AND cell with more than four inputs, in every Vt, and raises wire capacitance by 12%
on M2 to M7. ``make kit`` applies it by script to the installed ASAP7 platform and writes the updated kit under
``build/kit``. No file of the kit is copied into the repository.

The banned masters are derived from the SS Liberty of the RVT, LVT, SLVT and SRAM cells. A cell with one input
whose function is a buffer or an inverter is banned when the drive in its name is below 2. A cell with more than
four inputs is banned when its output is negative unate in every input and it is neither a NAND nor a NOR.

================================== =================================================== ======== =======
Family                             Cells                                               Each Vt  Masters
================================== =================================================== ======== =======
Inverters below x2                 INVx1, INVxp33, INVxp67                             3        12
Buffers below x2                   HB1xp67, HB2xp67, HB3xp67, HB4xp67 (delay cells)    4        16
AND-OR inverting, over 4 inputs    AOI221 (x1, xp5), AOI222, AOI32, AOI33, AOI311,     11       44
                                   AOI321, AOI322, AOI331, AOI332, AOI333
OR-AND inverting, over 4 inputs    OAI221, OAI222, OAI32, OAI33, OAI311, OAI321,       10       40
                                   OAI322, OAI331, OAI332, OAI333
Compound inverting, 5 inputs       A2O1A1O1Ixp25                                       1        4
Total                                                                                  29       116
================================== =================================================== ======== =======

Wire capacitance is multiplied by 1.12 on M2 to M7 and by nothing elsewhere. Resistance, M1, M8, M9 and the vias
keep their installed values.

================================ ================================================================================
File under ``build/kit``         Contents
================================ ================================================================================
``banned_masters.txt``           The banned masters with their family, input count and drive
``dont_use.tcl``                 The same list as a Tcl variable, which the ECO adds to the layout's dont-use list
``replacements.txt``             For each banned master, the legal cells of the same function and Vt
``setRC.tcl``                    Layer RC for placement and repair: capacitance of M2 to M7 and of the signal and
                                 clock wire estimates times 1.12
``rcx_patterns.rules``           Extraction rules for sign-off: coupling and fringe capacitance in every metal 2
                                 to 7 table times 1.12, resistance tables unchanged
``summary.txt``                  Counts by family
================================ ================================================================================

A banned inverter is replaced by ``INVx2`` and a banned buffer by ``BUFx2`` of the same Vt. A banned AND-OR or
OR-AND cell is replaced by its non-inverting twin of the same inputs and an ``INVx2`` on the output. Eight of the
22 families (A2O1A1O1I, AOI311, AOI321, AOI331, OAI311, OAI321, OAI322 and OAI32) have no twin in the kit, and
the ECO stops on one of them. The frozen netlist holds none of the 88 masters of those families.

``make check-kit`` holds the written files to the rule against the installed platform. The layer RC and every
row of the extraction rules must carry 1.12 times the installed capacitance on M2 to M7 and the installed value
everywhere else, and the banned list must equal the one that the cell names give by family and drive or by the
input count that the name spells. ``make check-kit-selftest`` damages a copy of the update in three ways (M8
capacitance scaled, M4 left as installed, one banned master left off the list), and the check must fail on each.

The sign-off configuration of the ECO (``signoff/hia_eco.toml``) gives the SS, TT and FF corners the updated
extraction rules.

Frozen layout on the updated kit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen routed layout was timed on the updated kit without a change (run 13 in the runs table). Its only
banned instances are 11,456 ``INVx1`` (10,653 RVT, 592 LVT, 211 SLVT), most of them on the ``QN`` outputs of the
flip-flops. The 12% of wire capacitance costs 5.6 ps of setup. Hold at FF gains 2.1 ps, because the data wires
slow down more than the clock's shared branches.

=============================== ================ =================== ========================================
Figure                          Frozen, run 11   Updated kit, run 13  Worst path on the updated kit
=============================== ================ =================== ========================================
Setup, func, SS                 +65.6 ps         +60.0 ps            ``u_prefetch/u_issue/issue_q[1]`` to
                                                                     ``ar_addr_q[47]``
Setup, shift, SS                +7,233 ps        +7,223 ps
Hold, both modes, FF            +7.5 ps          +9.6 ps             scan input of
                                                                     ``u_rx_path/u_align/ring[3].partial_q[7]``
Hold, both modes, SS            +29.4 ps         +29.9 ps
Clock insertion, SS / FF        223.7 / 147.7 ps 230.4 / 152.3 ps    latest at ``u_prefetch/u_desc_hi`` memory
Clock skew, SS / FF             31.3 / 23.0 ps   32.7 / 23.6 ps
=============================== ================ =================== ========================================

Slack, slew, capacitance and fanout are the sign-off's (``--only slack,electrical,clocks``), with parasitics
extracted by the updated rules and 5% derates. Slew, capacitance and fanout passed. Insertion delay and skew are
the project's clock check with the same rules, taken midway between early and late arrival.

The ECO's hold repair can only use the cells that the update leaves legal. The ``HB*xp67`` delay cells have
xp67 drive and are banned, and the frozen flow had kept them out too, because its dont-use list holds every
``*xp*`` cell. Hold is repaired with ``BUFx2`` and larger buffers of the three Vts, as in the frozen flow, with a
margin of 12 ps at FF on global-route estimates.

The memories have a typical view only. The derate covers their delays, but their hold times at FF are the
typical values, so every memory input must have at least 20 ps of hold slack at FF in both modes after the ECO.
The frozen design keeps its signed-off figures (worst +7.5 ps at ``waddr_in[4]`` of
``u_rx_path/u_stage_b0_lo``, 90 of the 744 timed memory inputs under 20 ps).

The tree keeps its limits of 350 ps insertion delay and 80 ps skew on the updated kit, so the ECO leaves the
clock tree as it is.

Kit-update ECO
--------------

The ECO closes the kit update on the frozen routed database, so the frozen design's RTL and scripts stay as they
are and ``make gds`` still rebuilds that database. ``make eco`` runs the ECO as a script of stages under
``eco/``, each saving a database in ``build/eco``. Floorplan, macros, pins, grid and clock tree stay where they
are, and no RTL or test change is needed.

=========== ===================================================================================================
Stage       Work
=========== ===================================================================================================
swap        Reads the frozen database with the updated layer RC, lifts the fill so that legalization sees the
            free sites, replaces every banned instance as section Kit update gives, and legalizes only the
            replaced cells while every other cell is locked
repair      Global routes every net, then repairs slew, capacitance, setup and hold with the banned masters
            added to the dont-use list, and legalizes only new and resized cells around locked neighbours.
            The clock tree is locked through the repair, whose own legalization of new buffers may
            otherwise shift a tree buffer by a site. Memory inputs are repaired to 34 ps of hold on global-route estimates (20 ps and an allowance of
            14 ps), set as extra hold uncertainty on the memories' clock pins in this session only
route       Takes the wires off every net with a new, resized or moved pin, routes globally and routes those
            nets in detail
hold        Extracts the routed layout with the updated rules and puts one ``BUFx2_ASAP7_75t_R`` in front of
            each memory input still under 24 ps of hold, then places and routes those buffers. It then puts
            every frozen fill cell back at its place where no cell of the ECO covers any of its sites, and
            fills only the gaps that are left
finish      Writes the final DEF and netlist, extracts with the updated rules and reports timing by corner
gds         Streams the GDS as for the frozen design
=========== ===================================================================================================

The ECO's own targets are four checks that ``make signoff`` runs, each with bad cases that must fail:
``make check-eco-banned`` (no banned instance in the final netlist or DEF), ``make check-eco-unmoved`` (section
Unmoved cells), ``make check-eco-macros`` (every memory at its frozen place, orientation and FIXED status) and
``make check-eco-memory-hold`` (at least 20 ps of hold at every timed memory input at FF in both modes, timed in
a session with only the FF corner loaded, with parasitics extracted by the updated rules). A memory input
without a hold check must be driven by a tie cell. The hold check's bad case is the frozen layout, which must
fail in both modes. The sign-off's own comparison with the frozen layout (``[frozen]`` in the ECO's
configuration) keeps outline, pins, pin order, ports, logic and clock tree.

The first build (run 15) replaced the 11,456 ``INVx1`` by ``INVx2`` of the same Vt, 6,117 of which legalization
shifted by a site or more, resized 177 cells and added 358 hold buffers, and routed the 23,178 nets with changed
pins again without a violation. On the updated kit it reads +56.2 ps of setup at SS and +9.2 ps of hold at FF,
and 99.6% of the 56,777 legal logic cells are unmoved (88.4% of all legal instances with fill and taps). The
wire capacitance that the sign-off extracts at SS is 1.124 times the frozen layout's.

Release 1.0 took out all 329,264 fill cells and filled again after routing, so 45,092 of them did not come back
with the same master and place. Release 1.1 keeps the frozen fill (run 19 in the runs table). The repair added
1,243 hold buffers and resized 195 cells, the hold stage added three buffers at the inputs
``waddr_in[4]`` of ``u_stage_b0_hi``, ``u_stage_b1_hi`` and ``u_stage_b1_lo``, and 311,904 frozen fill cells
went back to their places (94.7%), while 17,360 were under ECO cells and 10,993 new fill cells closed the gaps.
The worst memory input reads +26.9 ps of hold at FF in both modes, against +9.2 ps in 1.0.

Unmoved cells
~~~~~~~~~~~~~

The ECO starts from the frozen routed layout and must leave at least 90% of its legal logic cells unmoved.
An instance of the start layout is legal when its master is not on the banned list of the kit update, so the
banned instances that the ECO replaces are not part of the count. Logic cells are the standard cells other than
fill (``FILLER*``) and tap cells (``TAPCELL*``). The register file macros are also left out, because their own
rule holds each of them at its start location, orientation and FIXED status. A legal logic cell is unmoved when
the final layout holds an instance of the same name and master at the same location and orientation. A change
of placement status alone, as when a cell is locked from PLACED to FIXED, does not move it. A resized cell
counts as moved even where its origin is kept, and so does a cell shifted to make room for a resized
neighbour. The share is the number of unmoved legal logic cells over the number of legal logic cells in the
start layout. Instances that the ECO adds, such as repair buffers, do not enter the share.

A second share takes every legal instance, with fill, tap cells and macros, and must also be at least 90%. Fill
is matched by master, location and orientation instead of by name, because new fill has new names, and it is
therefore counted only as unmoved, removed or added. Every tap cell must be unmoved. The check reports the
following counts for each class and for the whole layout.

=========  ====================================================================================
Count      Definition
=========  ====================================================================================
legal      Start instances whose master is not banned
unmoved    Legal instances found with the same name, master, location and orientation
moved      Legal instances found under the same name but with another location, orientation
           or master
resized    Moved instances whose master has changed
removed    Legal instances with no instance of the same name in the final layout
added      Final instances with no instance of the same name in the start layout
=========  ====================================================================================

Speed grade hia_fast
--------------------

``hia_fast`` is the frozen RTL laid out again at 833 ps (1.2 GHz) on the updated kit (section Kit update), in the
outline and with the pins of ``hia``, for the processor's faster product. Its level settings stand in
``levels/hia_fast.mk``, and ``make hia_fast-TARGET`` runs any target of the flow for it in ``build/hia_fast``
with the same stage scripts as ``hia``. ``hia`` and ``hia_eco`` are built and signed off as released.

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The constraints take the core period from the level's ``HIA_PERIOD_PS`` (943 ps where none is given, which is
``hia``'s) and derive the AXI, interrupt and switch budgets from their shares of it, rounded to the picosecond.
The shares are those of ``hia``'s budgets.

============================ ========= ============ ============ ===================================
Interface                    Share     At 943 ps    At 833 ps    Left for the block's own path at 833
============================ ========= ============ ============ ===================================
AXI in and out, interrupts   49.84%    470 ps       415 ps       833 - 415 - 30 = 388 ps
Switch streams and credits   40.3%     380 ps       336 ps       833 - 336 - 30 = 467 ps
APB                          \-        2.2 ns       2.2 ns       of 5 ns, in the pclk domain
Scan shift                   \-        10 ns        10 ns        each scan port 2 ns
============================ ========= ============ ============ ===================================

The uncertainties (8 ps hold, 30 ps setup), the derates, the crossings' bounds of one clk period, the scan ports
and the modes are those of ``hia``. The crossing bound follows the period and is 833 ps.

What differs from hia
~~~~~~~~~~~~~~~~~~~~~

The RTL, the floorplan, the macro places, the pins, the power grid and the clock tree's structure are those of
``hia``. The speed grade differs in its kit and in two repair settings.

======================== ================================================ ===================================
Setting                  hia                                              hia_fast
======================== ================================================ ===================================
Core period              943 ps                                           833 ps
Kit                      installed ASAP7                                  kit update from synthesis on: its
                                                                          banned masters in every dont-use
                                                                          list, its layer RC and extraction
                                                                          rules
Memory hold in repair    the constraints' 8 ps and the repair's margin    20 ps target with a 14 ps routing
                                                                          allowance, and after detailed
                                                                          routing a hold buffer at each
                                                                          input under 24 ps once
                                                                          extracted, as in the ECO
Scan enable tree         free in timing repair                            dont-touch through each repair
Sign-off configuration   ``signoff/hia.toml``                             ``signoff/hia_fast.toml``
Hand-off views           ``build/handoff/hia``                            ``build/handoff/hia_fast``
======================== ================================================ ===================================

The scan enable is constant in both timed modes, so the repair sees no path through its tree and may shrink
its buffers. On the updated kit the shrunk top level missed the 320 ps slew limit after routing (run 23 in the
runs table), so the speed grade keeps the drawn sizes. The memories have a typical view only, so their inputs
are repaired to the 20 ps of hold at FF that the ECO gives them too. The repair works on global-route
estimates, so the routing stage extracts the detailed routes and gives each memory input still under 24 ps
one hold buffer at the pin, then routes the touched nets again.

No path needed an RTL change. At placement every path met the period at SS with ideal clocks (run 22), and none
of the 100 worst paths touches a memory, so no lever beyond the flow's own repair was used. The worst classes
were the switch's ``sw_tx_ready`` into the transmit header send, and deep logic of one unit each in the
transmit header send's state, the receive burst page register, the receive scheduler sums and the prefetch
issue address.

Results
~~~~~~~

The speed grade's first whole sign-off (run 26 in the runs table) passed every check but the record, which
needed its first recorded run. The table gives that layout of the frozen RTL. The layout of the RTL changed after
release 1.3 is run 44's, whose figures are in the README and in the run's record. Timing is at SS for setup and FF for hold with 5% derates, the clock uncertainty
and parasitics extracted by the updated kit's rules.

================================= ================ ================ ====================================
Figure                            hia, run 20      hia_fast, run 26 Worst place in hia_fast
================================= ================ ================ ====================================
Core period                       943 ps           833 ps
Setup, both modes, SS             +65.6 ps         +69.0 ps         ``sw_rx_valid`` into
                                                                    ``u_rx_path/u_input/in_data[107]``
Hold, both modes, FF              +7.5 ps          +10.4 ps         scan input of
                                                                    ``u_rx_path/u_input/head_hopid[0]``
Memory inputs, hold at FF         +7.5 ps          +36.0 ps         ``wdata_in[14]`` of ``u_stage_b1_hi``
Clock insertion, SS / FF          223.7 / 147.7 ps 235.8 / 158.7 ps
Clock skew, SS / FF               31.3 / 23.0 ps   27.9 / 23.8 ps
Synthesized cells                 57,882           55,596
Cell area                         11,773 um2       11,986 um2
SLVT share                        2.8%             3.1%
Power on the workload, TT         108.1 mW         120.1 mW
Static IR drop, VDD / VSS         1.79% / 1.11%    1.94% / 1.20%    the ring manager's memory
Throughput, transmit / receive    16.27 / 16.32    16.36 / 16.27    cycles per packet, bench
================================= ================ ================ ====================================

Synthesis at 833 ps without the banned masters gives 2,286 fewer cells than ``hia``'s netlist, and 1.4% more
synthesized area (11,902.6 um2 against 11,736.1). Power and IR drop are estimates, because the memories have a
typical view only.

Sixteen-ring derivative hia16
-----------------------------

``hia16`` gives software the 16 transmit and 16 receive rings that the driver was planned for. It is the frozen
RTL with the top's ``RINGS`` default set to 16 and nothing else changed. The build copies the frozen RTL into
``build/hia16/rtl`` and applies one committed patch of one line, ``levels/hia16_rtl.patch``. ``rtl/`` is not
changed, so ``hia``, ``hia_eco`` and ``hia_fast`` stay as released. The level settings stand in
``levels/hia16.mk``, and ``make hia16-TARGET`` runs any target of the flow for it in ``build/hia16`` with the
same stage scripts. Its sign-off configuration is ``signoff/hia16.toml`` and its design description
``designs/hia16.json``.

Period and targets
~~~~~~~~~~~~~~~~~~

The derivative runs at 943 ps on the updated kit (section Kit update) and keeps every target of ``hia``. The port
budgets are those of section Timing budgets (470 ps for AXI and the interrupts, 380 ps for the switch streams,
2.2 ns for APB) with the same uncertainties. The clock tree is held to 350 ps of insertion delay and 80 ps of
skew, and at most 32% of the cells may be SLVT. Signals use M1 to M7 and the grid ends in its M8 and M9
straps. Static IR drop is at most 3% on each rail with 3 mW for each memory, and the workload must take at
most 17 cycles per 256-byte packet in each direction. No banned master of the kit update may appear, and every
memory input needs 20 ps of hold slack at FF, as in the ECO and ``hia_fast``.

Ring count review
~~~~~~~~~~~~~~~~~

Before the first synthesis every line of the RTL that names ``RINGS`` was read (307 lines in 18 files),
together with the ring index, select and address signals that those lines feed. No width, counter, index or
comparison breaks at 16. The review covered:

- the 4-bit ring indices of the HopID match, of the staging bank and write address {bank, address[6:4]},
  and of the ring fields of the drain and the writeback
- the 5-bit select {direction, ring} of the ring manager's 32 entries
- the register decode, where ``ring_exists`` compares a 4-bit index with the 5-bit ``RING_COUNT``, and the
  5-bit ``RING_COUNT`` that CONFIG returns
- the prefetcher's select ``p + 16 - RINGS``, which is ``p`` at 16
- the prefix width of the round-robin arbiters
- every loop, whose variables are integers

The units below the top already default to 16 rings. The testbench reads the ring count from CONFIG and passed
its twelve runs at 16 rings without a change (run 29 in the runs table), with 16.35 transmit and 16.21 receive
cycles per packet on the workload and 17.95 and 17.73 on short frames. The patch therefore holds the one line
only, and no row was added to the design review.

Memories and registers
~~~~~~~~~~~~~~~~~~~~~~

The nine memories are those of ``hia``, and at 16 rings every word of them is used. The ring manager's 32 words
hold 16 transmit and 16 receive rings. The descriptor queue holds four descriptors for each of the 32 rings in
its 2 KB, and the receive staging 256 bytes for each of the 16 receive rings in its 4 KB (256 words in two
banks). The transmit buffer is shared by all rings. At 12 rings a quarter of the descriptor queue and of the
staging is unused.

The ring register blocks run to receive ring 15 at 0x3E0 (0x200 + 0x20 x 15), and CONFIG reads 16.

Outline
~~~~~~~

The outline follows the rule of section Floorplan, a 2:1 core at 54% starting utilization of the scan netlist.
The scan netlist is the synthesized netlist with every flip-flop counted at the area of its scan twin, as the
floorplan stage measures it. For ``hia16`` it measures 12,746.2 um2 of cells and 2,349.3 um2 of memories,
15,095.5 um2 in all, which at 54% needs 27,955 um2. A 2:1 core of that area is 118.23 um tall, which rounds to
438 rows. The die keeps the margins of ``hia``, 1.08 um at each side and 0.54 um at top and bottom.

=================== ============================ ============================
Figure              hia                          hia16
=================== ============================ ============================
Core rows           409                          438
Core                220.86 x 110.43 um           236.52 x 118.26 um (27,970.9 um2)
Die                 223.02 x 111.51 um           238.68 x 119.34 um (28,484.1 um2)
Starting            54.1%                        54.0%
utilization
=================== ============================ ============================

The plan estimated 435 rows and about 28,100 um2. The first floorplan was run at 435 rows, and its measurement
gave 438, which is now fixed as ``HIA_CORE_ROWS`` in the level settings. The table gives the figures at the
trial. The RTL changed after release 1.3, with the clock gates that synthesis now adds, fills 55.0% of this
core at global placement (run 44). ``flow/floorplan.tcl`` takes 409 rows
where a level gives none.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` is the same for every level and places everything from the core's edges by the rules of
``hia``, so the arrangement is that of ``hia``, scaled to the larger core. Clock and reset enter at the west end
of the south edge, AXI is on the east edge and the switch streams on the east half of the north edge. APB and
the interrupts are on the south edge around the ring manager's memory, and the scan ports on the west edge with
chain i's pair in the middle of its band.

The eight 128x64 memories stand in two tiers of four against the east edge, with an 18 um east strip,
16.74 um channels and a 13.5 um gap between the tiers. They keep the orientations of ``hia``. The upper tier
is R0, and in the lower tier staging bank 1 is R0 and bank 0 MY, so that the two banks face each other. The
ring manager's memory stands west of the lower tier, R0. The per-ring state of the ring manager is left to the
placer, which puts it in the west half as in ``hia``.

The pin order (port, edge, layer, counterclockwise) is that of ``hia``. ``make check-pins-hia16`` compares the
derivative's abstract and pin order with the committed ones of ``hia`` by name, order, edge, layer and
direction, and leaves positions and size out (``--order-only``). It passes on the 893 signal pins.

Placement trial
~~~~~~~~~~~~~~~

At placement (run 29) the worst setup slack was +58.1 ps at SS with ideal clocks, utilization 55.6% after
placement repair and the SLVT share 1.7%. Every path met the period, so no threshold-voltage, sizing, placement
or RTL change was needed. ``make hia16-path-classes`` sorts the 100 worst endpoints into the following classes.

================================ ================================================= ===========
Class                            Endpoints                                         Worst slack
================================ ================================================= ===========
Prefetch issue, AXI read address ``ar_addr_q``, logic depth 20 to 22               +58.4 ps
Transmit header send             ``run_head``                                      +72.1 ps
Switch ready into transmit send  the transmit send counters, from ``sw_tx_ready``  +80.0 ps
Receive burst                    ``page_q``                                        +91.3 ps
Receive scheduler                ``addr_up_q``                                     +100.4 ps
AXI write slice                  43 endpoints from ``axi_wready``                  +101.0 ps
Transmit scheduler               ``pick_ring``                                     +103.6 ps
================================ ================================================= ===========

Of the classes that the plan expected to grow with the ring count, the per-ring multiplexers in front of the
AXI request (the prefetch read address) are the worst. The round-robin picker ``pick_ring`` is at +103.6 ps,
and neither the HopID match nor the ring-select broadcast is among the 100 worst endpoints. A report of the
3,000 worst endpoints from the same stage puts the HopID match (``u_input/keep``) at +142.3 ps, the staging
write position (``u_stage/pos_q``) at +145.4 ps and the ring-select broadcast into the credit counters at
+140.4 ps.

Repair settings
~~~~~~~~~~~~~~~

The derivative takes the speed grade's two repair settings: every memory input is repaired to 20 ps of hold at
FF, and the scan enable tree keeps its drawn buffer sizes through timing repair. A third setting is its own. The
first full pass (run 30) left +3.9 ps of hold at FF on five registers behind input ports, whose data leaves the
port at the budget's reference, the mean register arrival, while their capture clock arrives up to 16.5 ps
later. Hold repair therefore aims at 20 ps at the 797 registers that the data inputs reach through buffers and
logic (``HIA_PORT_HOLD_PS`` in the level settings), in place of the flow's 12 ps margin, which lifted the worst
hold to +9.0 ps (run 31).

Results
~~~~~~~

``hia16`` was signed off in release 1.3, and the table below gives that layout. The layout of the RTL changed
after release 1.3 is run 44's, which is not signed off, and its figures are in the README and in the run's
record. The first whole sign-offs (runs 30 and 32 in the runs table) passed every check but the record, which
needed a recorded run. The recorded run 35 signed off the layout with the port registers' hold
target, rebuilt byte for byte from run 31, with every check passing, and its figures, equal to run 32's, are
below. Timing is at SS for setup and FF for hold with 5% derates, the clock uncertainty and parasitics extracted
by the updated kit's rules.

================================= ================ ================ ====================================
Figure                            hia, run 20      hia16, run 35    Worst place in hia16
================================= ================ ================ ====================================
Setup, both modes, SS             +65.6 ps         +69.6 ps
Hold, both modes, FF              +7.5 ps          +9.0 ps          scan input of
                                                                    ``u_tx_seg/u_buf_lo/rd_data_q[12]``
Memory inputs, hold at FF         +7.5 ps          +32.3 ps         ``wdata_in[19]`` of ``u_desc_hi``
Clock insertion, SS / FF          223.7 / 147.7 ps 245.6 / 160.2 ps
Clock skew, SS / FF               31.3 / 23.0 ps   38.5 / 26.5 ps
Synthesized cells                 57,882           64,301
Cell area, routed                 11,773 um2       13,957 um2
SLVT share                        2.8%             3.2%
Power on the workload, TT         108.1 mW         110.9 mW
Static IR drop, VDD / VSS         1.79% / 1.11%    1.28% / 1.24%
Throughput, transmit / receive    16.27 / 16.32    16.35 / 16.21    cycles per packet, bench
================================= ================ ================ ====================================

Insertion delay is 245.6 ps at SS, at the top of the 240 to 246 ps that the updated kit and the larger outline
were expected to give, and 104 ps under the limit. Power and IR drop are estimates, because the memories have a
typical view only.
