Bluestem-HIA interface
======================

Bluestem-HIA is the host interface adapter between host memory and one host router's switch. Software builds
16-byte descriptors in memory on transmit and receive rings and posts them by writing each ring's tail index
over APB. The block fetches the descriptors, reads transmit frames over its AXI4 manager port and sends them
to the switch as tunneled packets. Received packets are written into the buffers that the receive descriptors
name. Each used descriptor is written back with its status, and the block raises level interrupts.

This document states what is seen at the ports and in the registers. Internal structure is in the
specification. ``RINGS`` is the number of rings in each direction (12 in ``hia`` and ``hia_fast``, 16 in the derivative ``hia16``, read from CONFIG).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ===============================================================================
Port          Dir   Width Description
============= ===== ===== ===============================================================================
clk           in    1     Core clock, 943 ps. Clocks AXI, switch streams, interrupts and all ring state.
rst_n         in    1     Reset of the ``clk`` domain, active low, asserted asynchronously.
pclk          in    1     APB clock, 5 ns, asynchronous to ``clk``.
presetn       in    1     Reset of the ``pclk`` domain, active low, asserted asynchronously.
test_mode     in    1     0 in functional mode. 1 in scan shift: bypasses the reset synchronizers.
scan_en       in    1     0 in functional mode. 1 in scan shift: clock gates pass the clock.
scan_in       in    17    Scan chain inputs, 16 chains in ``clk`` and chain 16 in ``pclk``.
scan_out      out   17    Scan chain outputs. Driven by the chains after scan insertion, 0 before it.
============= ===== ===== ===============================================================================

Both resets may be asserted at any time. Each is released through a synchronizer in its own domain.

AXI4 manager
~~~~~~~~~~~~

Full AXI4 with a 128-bit data bus, 48-bit addresses and 4-bit IDs (450 pins). Every signal is synchronous to
``clk`` and carries the AXI4 name with the prefix ``axi_``.

======== ========================================================================================================
Channel  Ports
======== ========================================================================================================
AW       axi_awid[3:0], axi_awaddr[47:0], axi_awlen[7:0], axi_awsize[2:0], axi_awburst[1:0], axi_awlock,
         axi_awcache[3:0], axi_awprot[2:0], axi_awqos[3:0], axi_awvalid (out); axi_awready (in)
W        axi_wdata[127:0], axi_wstrb[15:0], axi_wlast, axi_wvalid (out); axi_wready (in)
B        axi_bid[3:0], axi_bresp[1:0], axi_bvalid (in); axi_bready (out)
AR       axi_arid[3:0], axi_araddr[47:0], axi_arlen[7:0], axi_arsize[2:0], axi_arburst[1:0], axi_arlock,
         axi_arcache[3:0], axi_arprot[2:0], axi_arqos[3:0], axi_arvalid (out); axi_arready (in)
R        axi_rid[3:0], axi_rdata[127:0], axi_rresp[1:0], axi_rlast, axi_rvalid (in); axi_rready (out)
======== ========================================================================================================

Every request has AxSIZE = 4 (16 bytes), AxBURST = INCR, AxLOCK = 0, AxCACHE = 0011, AxPROT = 000 and
AxQOS = 0. Every address is a multiple of 16. No burst is longer than 16 beats, and no burst crosses a 256-byte
address boundary, so none crosses 4 KB. Write data follow the order of their AW requests. As AXI4 requires, the
block does not wait for AWREADY before it drives WVALID, so a W beat may reach the port before, with or after its
AW request. The block keeps ``axi_bready`` and ``axi_rready`` high outside reset.

===== ======= ================================================= ============================================
ID    Channel Transfer                                          Burst
===== ======= ================================================= ============================================
0     AR      Descriptor fetch                                  1 to 4 beats, one descriptor a beat
1     AR      Transmit frame read                               1 to 16 beats
0     AW      Receive data write                                1 to 16 beats, with byte strobes
1     AW      Descriptor writeback, both directions             1 beat, WSTRB = F000 (hex)
===== ======= ================================================= ============================================

A transmit frame of L bytes takes at most ceil(L / 16) + 1 read beats. Responses of one ID return in order, as
AXI4 requires. Responses of different IDs may come in any order, and
the block accepts every order. OKAY and EXOKAY are success. SLVERR and DECERR are failures, handled as
described in the section Errors. A response with an ID that the block did not issue is not allowed.

Switch streams
~~~~~~~~~~~~~~

======================== ====== ===== =========================================================
Port                     Dir    Width Description
======================== ====== ===== =========================================================
sw_tx_valid, sw_tx_ready out/in 1     Transmit handshake; a beat moves when both are high
sw_tx_data               out    128   Header beat, then payload beats
sw_tx_last               out    1     High on the last payload beat of a packet
sw_tx_crd_valid          in     1     One transmit credit returned by the switch, in this cycle
sw_tx_crd_hopid          in     11    HopID of that credit
sw_rx_valid, sw_rx_ready in/out 1     Receive handshake
sw_rx_data               in     128   Header beat, then payload beats
sw_rx_last               in     1     High on the last payload beat of a packet
sw_rx_crd_valid          out    1     One receive credit returned to the switch, in this cycle
sw_rx_crd_hopid          out    11    HopID of that credit
======================== ====== ===== =========================================================

A packet is one header beat followed by 1 to 16 payload beats. Payload byte ``i`` of a packet travels in payload
beat ``i / 16`` on bits ``8*(i % 16) + 7`` down to ``8*(i % 16)``. Unused byte lanes of the last beat are undefined
on transmit and ignored on receive. The block holds ``sw_tx_valid`` from the header to the last beat of a packet
once it has started one, and keeps data stable while ``sw_tx_ready`` is low. The switch may hold ``sw_tx_ready``
low at any time. The block keeps ``sw_rx_ready`` high outside reset and low during reset of the ``clk`` domain.
The credit ports have no handshake: each cycle with ``*_crd_valid`` high is one credit. The switch sends no
credit and no packet before ``sw_rx_ready`` has risen after reset.

The header beat carries the tunneled packet header in bits 31:0. Bits 127:32 are zero on transmit and ignored
on receive.

====== ======= ===========================================================================================
Bits   Field   Meaning
====== ======= ===========================================================================================
31:28  PDF     Protocol-defined field: the ring's start-of-frame or end-of-frame code
27     \-      Zero on transmit, ignored on receive
26:16  HopID   Path of the packet
15:8   Length  Payload length in bytes, 1 to 256, with 0 standing for 256
7:0    HEC     CRC-8 of bits 31:8, generator x^8 + x^2 + x + 1, initial value 0, no final inversion, bit 31 first
====== ======= ===========================================================================================

The last payload beat of a packet is beat ``ceil(Length / 16)``, and the switch marks it with ``sw_rx_last``.
The receive path does not check the HEC, because the switch checks it before forwarding.

Credits. No port tells the switch that a ring was disabled, enabled or given another HopID, so the switch keeps
its credits, and the block keeps them right over those changes.

The block keeps a record of each HopID that a ring of a direction has been enabled with since ``rst_n``, up to
``RINGS`` + 1 records in each direction. The first enable with a HopID makes its record, and the record stays
until ``rst_n``. Once a direction holds ``RINGS`` + 1 records, an enable with any other HopID fails (section
Registers, write rules), so no credit and no open frame is lost to a record being reused.

The switch returns one transmit credit per packet that it can take for a HopID. The block counts these credits
in the record of the HopID, from 0 to 255, whether or not a ring is enabled with that HopID when it arrives. A
credit under a HopID that has no transmit record is dropped and counted. A transmit ring sends a packet only
while the count of its HopID is above zero, and takes one credit for each packet.

For each HopID of its receive rings the block grants the switch one credit, because each ring has staging for
exactly one packet. Enabling a receive ring grants that credit only when the enable makes the HopID's record, so
once per HopID until ``rst_n``. A staged packet's credit is returned when the packet has been drained or
discarded.

APB
~~~

APB4 slave on ``pclk``: apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0], apb_pwdata[31:0],
apb_pstrb[3:0] in; apb_prdata[31:0], apb_pready, apb_pslverr out. Bits 1:0 of the address are ignored. Each
access crosses to the ``clk`` domain and back, so it takes wait states, at most 16 ``pclk`` cycles of them at the
rated clocks while neither domain is in reset. A write changes only the bytes
whose strobe is set. An access that fails has PSLVERR high in its last cycle and no effect, and a failed
read returns 0.

Interrupts
~~~~~~~~~~

``irq[31:0]`` are level outputs in the ``clk`` domain. Wire ``w`` is high while any ring whose VECTOR is ``w``
has IRQ_PENDING and IRQ_EN set.

Descriptors
-----------

A descriptor is 16 bytes in little-endian order, on a 16-byte boundary. On the AXI data bus it is one beat.

========== ======== ===========================================================================================
Bytes      Bus bits Field
========== ======== ===========================================================================================
0 to 7     63:0     Buffer address. Bits 47:0 are used, bits 63:48 are ignored. Any byte address.
8 to 9     79:64    Length in bytes, with 0 standing for 65,536. Transmit: the frame length. Receive: the buffer size.
10 to 11   95:80    Flags. Bit 0 (IRQ): raise the ring's interrupt when this descriptor has been written back.
                    The other bits are ignored.
12 to 15   127:96   Status, written by the block
========== ======== ===========================================================================================

The writeback is one beat to the descriptor's own address with WSTRB = F000 (hex), so only the status bytes
change.

====== ========= ======================================================================================
Bits   Field     Meaning
====== ========= ======================================================================================
31     DONE      Always 1 in a writeback
30     ERR       A data transfer of this descriptor failed
29     EOF       Transmit: always 1. Receive: the frame ended in this buffer.
28:17  \-        Zero
16:0   COUNT     Bytes read from (transmit) or written into (receive) the buffer
====== ========= ======================================================================================

Rings
-----

A ring is an array of ``4 << SIZE`` descriptors (SIZE 0 to 14) starting at BASE, which is a multiple of 64.
Descriptor ``i`` lies at BASE + 16 i. The block owns the descriptors from HEAD up to but not including TAIL,
modulo the ring size. Software posts descriptors by writing them to memory and then writing TAIL, and must
leave at least one descriptor free, because HEAD = TAIL means that the block owns none. The block uses its
descriptors in ring order and writes each back in that order. HEAD advances past a descriptor once its
writeback has an OKAY response. Software may then reuse it.

The block reads a descriptor only after the TAIL write that posts it. It keeps at most four fetched and unused
descriptors of a ring, and a receive ring holds one more as its next buffer. It fetches them in bursts that end at the earliest of TAIL, the end of the aligned group
of four indices and the end of that free space.

Transmit
~~~~~~~~

Each transmit descriptor is one frame of Length bytes at the buffer address. The frame is sent as
``ceil(Length / 256)`` packets in order: packet ``k`` carries bytes 256 k up to the smaller of 256 k + 256 and
Length. Each packet carries the ring's HopID. The last packet carries the ring's EOF_PDF code and the others its
SOF_PDF code, so a frame of one packet carries only EOF_PDF. A frame that lies wholly in a beat already read for the
ring's previous frame may be sent without a read of its own.

Among the enabled transmit rings that hold a posted descriptor and at least one credit, the block picks round
robin. Packets of one ring leave in order. Packets of different rings may interleave, and a frame may be
suspended for lack of credit and resumed when credit returns.
The pick is made per frame. A picked ring keeps its turn, also while it waits for room in the transmit buffer,
until the read of its frame's last packet is issued, a frame read fails, its credit count reaches zero or it
stops. While a ring has credit, the packets of a frame therefore leave back to back, and packets of other rings
come only between its frames.
After the last packet of a frame has been read and sent, the descriptor is written back with DONE, EOF and
COUNT = Length.

Receive
~~~~~~~

An arriving packet whose HopID equals that of an enabled receive ring belongs to that ring. A packet that
matches no enabled ring is accepted, discarded and counted in RX_DISCARD, and its credit is returned under the
packet's HopID. A packet for a ring whose staging still holds a packet (the switch sent it without a
credit) is accepted, discarded and counted in RX_OVERRUN, and no credit is returned for it.

A ring's payload bytes fill its descriptors' buffers in order, from byte 0 of each buffer. A frame ends with the
packet whose PDF equals the ring's EOF_PDF. A descriptor is written back when its buffer is full or the frame
ends in it, with COUNT, EOF set if the frame ended in it, and ERR set if any of its data writes failed. The next
frame starts in the next descriptor. The block never writes past a buffer's Length, and writes a buffer's
bytes only with their own strobes.

A packet waits in staging until the ring has a descriptor. Its credit is returned when all its bytes have left
staging, either on the W channel or into the ring's trailing partial beat, which waits for the ring's next packet
or for the end of the frame or buffer. Their B responses need not have arrived. The credit of a discarded packet is returned within 16 cycles of its
last beat. A drained packet's credit waits for the AXI write channel, so it has no
bound. A ring without a descriptor holds back only its own
packet and credit, and a packet that fills one buffer and spills into the next waits, with its remaining bytes
staged, until the next descriptor is posted. Other rings are not held up.

Ordering
~~~~~~~~

For each descriptor the order at the ports is: all its data transfers have their responses, then its
writeback is issued, then the writeback has its response, then HEAD advances and any interrupt it causes is
raised. HEAD advances and IRQ_PENDING is set within 16 cycles of the writeback's response, and ``irq`` follows
within 3 more. Between rings, and between transmit and receive, the order of AXI transfers is free.

Interrupts and moderation
~~~~~~~~~~~~~~~~~~~~~~~~~

A ring's IRQ_PENDING is set when a descriptor with the IRQ flag has been written back, when the ring stops
with ERROR, or by moderation. With TIMEOUT not zero, the first writeback after IRQ_PENDING was last clear
starts the ring's timer, which counts the ticks of a free-running divider of 64 ``clk`` cycles shared by all
rings. IRQ_PENDING is set at the TIMEOUT-th tick, so between (TIMEOUT - 1) x 64 and TIMEOUT x 64 cycles after
that writeback's response, plus up to 16 cycles of pipeline. The timer stops and clears when IRQ_PENDING is
set. A new TIMEOUT applies to a running timer at once: IRQ_PENDING is set when the count reaches it, at once
if the count has passed it, and TIMEOUT 0 stops the timer. Software clears IRQ_PENDING by writing 1 to it.

Enable, disable and errors
--------------------------

Enabling a ring (ENABLE written from 0 to 1) sets TAIL, HEAD and the ring's internal pointers to 0 and clears
ERROR, IRQ_PENDING and the moderation timer. A transmit ring then sends on the credits counted for its HopID,
and a receive ring grants one credit under its HopID if the enable makes the HopID's record (section Switch
streams). A disable and an enable with the same HopID therefore keep the credits on both streams, and so does a
HopID moved from one ring to another. Software must move a HopID only once the ring that held it reads IDLE.
Each direction can use ``RINGS`` + 1 HopIDs between resets of the ``clk`` domain. An enable with a further HopID
fails with PSLVERR and no effect, and only a reset of the ``clk`` domain frees the records.

Disabling a ring (ENABLE written from 1 to 0) stops it: no new descriptor fetch, frame read or packet is
started for it. Transfers already issued complete. On transmit, a packet whose first read has been issued is
still sent. A frame whose first packet has been sent and that the disable cuts short is ended at the receiver by
a closing packet: a header with the ring's EOF_PDF and Length 1, and one payload beat of zeros. It is sent under
the frame's HopID before the first packet of the next frame that a ring enabled with that HopID sends, and takes
one credit. A closing packet already planned at the disable is sent as any packet whose read has been issued.
Otherwise none is sent while the ring is disabled, and IDLE does not wait for one. On receive, the ring no longer matches arriving packets from the next header on; a packet that it
holds or is receiving is discarded when it ends, and its credit is returned under the HopID it arrived with.
Prefetched descriptors are dropped, and no descriptor is written back for the unfinished frame or buffer.
A descriptor that is still on its way into the ring at the disable, from memory or from the ring's prefetched
descriptors, is dropped when it arrives, and its buffer is neither read nor written. After the next enable the
ring starts at descriptor 0 with what software posted after that enable.
STATUS.IDLE rises when the ring is disabled and nothing of it is in flight, within 64 cycles after the ring's last
transfer has completed. A ring can be enabled again only when IDLE is set. A descriptor whose writeback has not
been issued when the ring stops is not written back, even if its frame was sent whole. A CTRL write that leaves
ENABLE at 1 changes only IRQ_EN and VECTOR.

Errors. A failed descriptor fetch or writeback stops the ring as a disable does, with ENABLE still 1, sets
ERROR and IRQ_PENDING, and does not advance HEAD past that descriptor. A descriptor read with a failed response
is never used. A ring stopped by an error matches no arriving packet, as after a disable. Software recovers by disabling the
ring, waiting for IDLE, and enabling it again. A transfer that fails after the disable may set ERROR and
IRQ_PENDING or not, and the next enable clears both. A writeback with an OKAY response after the ring stopped on
an error may set IRQ_PENDING or start the timer as any writeback does, and HEAD does not pass the failed
descriptor. A failed
transmit frame read stops that frame. If an earlier packet of the frame has been sent, the packet that held the
failed beat is replaced by a closing packet, as after a disable, which uses that packet's credit. Otherwise
nothing of the frame is sent. Every later packet of the frame is not sent, and its credit stays with the HopID.
The descriptor is written back with ERR and COUNT equal to the frame's bytes sent before the closing packet. A
frame read that fails after its ring was disabled ends the frame in the same way, with no writeback. A ring
stopped by an error with a frame open ends it after the next enable, as after a disable. A failed receive data write sets ERR in the status of the descriptor that it wrote into, and
reception goes on.

Resets
------

``rst_n`` resets the ``clk`` domain: every ring is disabled and idle, every register of the ``clk`` domain
returns to its reset value, no AXI request or switch packet is issued and ``sw_rx_ready`` is low.
Descriptors fetched before the reset, including read data accepted in the cycle the reset is asserted, are
dropped, and each ring fetches its descriptors again from index 0 once it is programmed and enabled.
While the ``clk`` domain is in reset, every APB access completes with PSLVERR and no effect.
An access in flight when
``rst_n`` is asserted completes with PSLVERR, except one whose acknowledge had already crossed to ``pclk`` (up to
two ``pclk`` cycles before the assertion is seen there), which completes normally. In both cases the reset
removes its effect. An access that begins within 8 ``pclk`` cycles after ``rst_n`` rises either
completes normally or with PSLVERR and no effect. Software must program every ring again after this reset.

``presetn`` resets the ``pclk`` domain alone: the APB slave returns to idle and no access is repeated or lost
on the ``clk`` side. Ring state and traffic go on. An access that is under way while ``presetn`` is low gets
PREADY after the release and either completes normally or with PSLVERR and no effect. An access that begins in
the first ``pclk`` cycle after ``presetn`` rises completes normally, after wait states.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Transmit ring ``n`` (0 to RINGS - 1) has its registers at
``0x000 + 0x20 n``, receive ring ``n`` at ``0x200 + 0x20 n``. An access to any address not listed, including rings
from RINGS up, fails with PSLVERR.
With RINGS = 16 (level ``hia16``) the blocks run to receive ring 15 at 0x3E0 and CONFIG reads 16. With
RINGS = 12 (levels ``hia`` and ``hia_fast``) the addresses of rings 12 to 15 are not listed.

Ring registers
~~~~~~~~~~~~~~

====== =========== ====== ============================================================================================
Offset Name        Access Fields (reset 0 unless noted)
====== =========== ====== ============================================================================================
0x00   BASE_LO     RW     31:6 BASE bits 31:6. 5:0 read 0.
0x04   BASE_HI     RW     15:0 BASE bits 47:32. 19:16 SIZE (ring size 4 << SIZE). Other bits read 0.
0x08   CTRL        RW     0 ENABLE. 1 IRQ_EN. 12:8 VECTOR (reset: n for transmit ring n, 16 + n for receive ring n).
0x0C   HOP         RW     10:0 HOPID. 19:16 SOF_PDF. 23:20 EOF_PDF. Other bits read 0.
0x10   TAIL        RW     15:0 TAIL
0x14   HEAD        RO     15:0 HEAD
0x18   STATUS      RO/W1C 0 IRQ_PENDING (write 1 clears). 1 IDLE (reset 1). 2 ERROR. 15:8 CREDIT (transmit
                          credit count of the ring's HopID; a disabled ring shows the record it used
                          last; 0 on receive rings).
0x1C   MOD         RW     7:0 TIMEOUT, in units of 64 cycles of clk. 0 turns moderation off.
====== =========== ====== ============================================================================================

BASE and SIZE are held in the ring manager's memory. Their reset value is undefined, and software writes them
before enabling a ring.

Write rules. A write fails with PSLVERR and no effect when:

- it goes to BASE_LO, BASE_HI or HOP of an enabled ring;
- it writes SIZE = 15;
- it changes ENABLE from 0 to 1 on a ring that is not IDLE;
- it sets ENABLE on a ring whose HOPID equals the HOPID of another enabled ring of the same direction, or it
  would leave ENABLE set while giving the ring such a HOPID;
- it sets ENABLE on a ring whose HOPID has no record in its direction while that direction's ``RINGS`` + 1
  records all hold other HopIDs (section Switch streams);
- it goes to TAIL of a disabled ring, or writes a TAIL not below the ring size;
- it goes to HEAD, or to any read-only register below.

IDLE, ERROR, CREDIT and the write-1-to-clear bit ignore other written values.

Global registers
~~~~~~~~~~~~~~~~

====== ============== ====== =================================================================================
Offset Name           Access Fields
====== ============== ====== =================================================================================
0x400  ID             RO     0x48494101
0x404  CONFIG         RO     4:0 RINGS
0x408  RX_DISCARD     RW     15:0 receive packets that matched no enabled ring.
0x40C  RX_OVERRUN     RW     15:0 receive packets for a ring whose staging was occupied.
0x410  TX_CRD_DROP    RW     15:0 transmit credits dropped: no record held the HopID, or its count was at
                             255.
0x414  IRQ_WIRES      RO     31:0 the present value of irq
====== ============== ====== =================================================================================

Any write to a counter clears it, whatever its strobes. The counters stop at 0xFFFF.

Requests that meet
------------------

Where two requests reach one register or resource in the same cycle of ``clk``, the outcome is as follows.

=================================================== =========================================================
Requests                                            Outcome
=================================================== =========================================================
A credit returned and a credit used on one HopID     Both count: the credit count is unchanged.
A credit for the HopID of a transmit ring that is    Counted once. After the CTRL write's PREADY it goes
being enabled                                        to the HopID's record. During the write, where the
                                                     enable makes the record, it goes there or is dropped
                                                     and counted.
IRQ_PENDING set by hardware and cleared by software  It stays set.
A counter cleared by software and counting an event  The event is counted after the clear (value 1).
A packet header for a ring in the cycle it is        Matched against the ring's enable before the write.
disabled
An APB write to TAIL and a fetch of that ring        The fetch uses the old TAIL. The new descriptors are
                                                     fetched by a later fetch.
Read and write of one address of a two-port memory  Never issued: each memory's users keep the rule.
Descriptor fetch, frame read, data write and         Order between rings and between directions is free.
writeback of different rings
=================================================== =========================================================

Throughput
----------

With ``clk`` at 943 ps, each direction sends or accepts one 256-byte packet every 17 cycles (127.7 Gb/s) when
frames are at least 1 KB at any byte offset, in both directions at once, with all rings active, the switch ready,
AXI read data within 96 cycles of the AR handshake and write responses within 96 cycles of the last W beat.
One direction alone keeps that rate with frames of 256 bytes at 16-byte aligned addresses, received into
buffers at offset 0. With both directions busy, frames of 256 bytes run at one packet every 18 cycles over a long
run, and at most 18.1 over a window of 400 packets, because each frame then needs 18 beats on each AXI channel: 16
data beats, a descriptor fetch beat and a writeback beat.
