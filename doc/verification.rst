Bluestem-HIA verification
=========================

The block is verified at its ports by one self-checking testbench, ``hia_tb``. It was written from the
interface specification (Bluestem-HIA interface) alone, and it checks the RTL against that document and
nothing else. The same testbench is the sign-off bench, so it runs in Verilator with ``--binary --timing``
and in the four-state simulator, reads no file, calls no DPI routine and looks at nothing inside ``dut``.

Testbench
---------

The testbench contains the design under test, a memory model on the AXI4 manager port, a switch model on
the two switch streams and an APB4 driver, all joined by a scoreboard that runs once a cycle on the falling
edge of ``clk``.

================================ ========================================================================
File                             Contents
================================ ========================================================================
``tb/hia_ref.sv``                Package ``hia_ref``: sparse memory, random numbers, HEC, descriptor and
                                 status encoding, the reference model of both directions, the write rules
                                 of the register map, the scoreboard and the credit accounting
``tb/hia_tb_axi.sv``             AXI4 memory model with its protocol checks and error injection
``tb/hia_tb_switch.sv``          Switch model with its stream checks and credit handling
``tb/hia_tb.sv``                 Top ``hia_tb``: clocks, resets, the APB driver, the driver software that
                                 posts descriptors, and the twelve runs
================================ ========================================================================

Simulation also needs the macro models in ``macros/`` and the models of the library cells that the RTL places in ``tb/cells/`` (the clock gate, and the AOI22 and inverter of the reset selection).
The sign-off tool supplies kit cells itself, so ``tb/cells`` is given to the simulators by ``tools/sim.mk``
and not listed in ``design.json``.

Clocks and resets
~~~~~~~~~~~~~~~~~

``clk`` takes its period from ``+period_ns`` (0.943 ns by default). ``pclk`` runs at 5 ns and starts
1.237 ns after time zero, so its edges drift against those of ``clk``. ``scan_en`` and ``scan_in`` are held
at 0. ``scan_out`` is not checked, because the scan chains drive it in the netlist. Both resets are asserted
at time zero and released separately. The resets run asserts and releases each of them again at times that
are not aligned to either clock.

``test_mode`` is 0 except in the last part of the resets run. There it is 1 with ``scan_en`` at 0, so the
reset synchronizers are bypassed and the ``clk`` domain is in reset exactly while ``rst_n`` is low. This
allows resets that span a single rising edge of ``clk``, placed on a chosen cycle. Such a pulse is driven
from a process of the top module, because Verilator does not settle the logic between ``rst_n`` and the
registers after a write from a class task.

AXI4 memory model
~~~~~~~~~~~~~~~~~

The model keeps memory as 16-byte lines with a background pattern where nothing was written, over the
full 48-bit address space. Requests wait a random latency before their responses. Read responses of
different IDs are interleaved beat by beat in some runs, and write responses of different IDs are
reordered. Per run, the fabric can stall every ready at random. An error region names a kind of transfer
(descriptor fetch, frame read, data write or writeback), an address range and SLVERR or DECERR. A failed
read beat returns random data, so a descriptor taken from it would point the block at memory that the
scoreboard does not expect it to touch. A failed write is not stored. While RVALID or BVALID is low, the
other signals of that channel carry random values. Write responses have a latency range of their own,
which the errors run raises so that writebacks queue behind a failed one.

The model fails the run on any of the following.

* A request with an ID other than 0 or 1, AxSIZE other than 4, a burst type other than INCR, AxLOCK,
  AxCACHE, AxPROT or AxQOS other than the specified values, or an address that is not a multiple of 16.
* A burst of more than 16 beats, a burst that crosses 4 KB, or a frame read or data write that crosses a
  256-byte boundary.
* A channel whose valid falls, or whose payload changes, before its ready.
* A W beat that is transferred before its AW request, or WLAST on the wrong beat.
* ``axi_bready`` or ``axi_rready`` low outside reset, or any valid high after the eighth cycle of a reset
  of the ``clk`` domain.

Switch model
~~~~~~~~~~~~

On the receive stream the model sends packets from one queue per HopID. It sends a packet only while it
holds a credit for the HopID, except for packets that a run marks as sent without credit. Header bits
127:32 and bit 27, and the unused lanes of the last beat, carry random values that the block must ignore.
The HEC is always valid. Some runs leave gaps before headers and between beats, and ``sw_rx_last`` is
random while ``sw_rx_valid`` is low, as is ``sw_tx_crd_hopid`` while ``sw_tx_crd_valid`` is low. Credits
returned on ``sw_rx_crd_*`` are counted per HopID. The switch keeps the credits it holds over a disable and an
enable, and the bench expects one receive credit per HopID, at the first enable with it after ``rst_n``.

On the transmit stream the model checks the header (bits 127:32 and 27 zero, HEC), the number of payload
beats, ``sw_tx_last``, that valid stays high from header to last beat and that a beat does not change while
``sw_tx_ready`` is low. It grants transmit credits per HopID so that at most a run-given number are
outstanding, and returns each one a few cycles after the packet that used it. Runs can also send credits
that the block must drop. The disable run can hold ``sw_tx_ready`` low while the last beat of a packet is at
the port, until the bench releases it.

APB driver
~~~~~~~~~~

Every access has a setup phase and an access phase and waits for PREADY. A write is first judged by the
write rules of the specification, section Registers, and the PSLVERR seen must match. Writes that succeed
update a copy of the ring registers, against which reads are checked. A failed read must return 0.

Reference model and scoreboard
------------------------------

The software model builds descriptors with random values in every ignored field (buffer address bits
63:48, flag bits 15:1, the old status) and writes them to memory before it writes TAIL. Frames are random
bytes at any byte address. The scoreboard then predicts the following.

=========================== ==================================================================================
Item                        Prediction and check
=========================== ==================================================================================
Transmit packets            For each ring, the packets of its frames in ring order. Length, PDF (SOF or EOF),
                            HopID, HEC and every payload byte are compared. Rings may interleave in any order,
                            except where a run keeps its rings on ample credit. There no packet of another ring
                            may come between the packets of one frame.
Transmit credits            Packets sent on a HopID never exceed the credits granted to it, and STATUS.CREDIT
                            equals granted minus used when traffic stops.
Frame reads                 Every read lies inside a posted frame of a ring that is not idle. Its data have
                            arrived before the frame's writeback is issued.
Receive buffers             The packets of each ring fill its buffers in order. A buffer is complete when it
                            is full or its frame ends. Every strobed byte lies inside a posted buffer and
                            below its final COUNT, and the buffer holds exactly the expected bytes.
Descriptor fetches          A fetch starts at the next unfetched descriptor, stays in its aligned group of
                            four and never passes the TAIL written so far.
Writebacks                  One beat with WSTRB F000 (hex) per descriptor, in ring order, with DONE, ERR, EOF
                            and COUNT as predicted. A receive writeback is issued only after every data write
                            into its buffer has its response. A transmit writeback is issued only after the
                            last beat of the frame's last packet.
HEAD                        Never ahead of the writebacks with an OKAY response, and equal to their count
                            when traffic stops.
Failed transfers            The ring stops with ERROR and IRQ_PENDING after a failed fetch or writeback, with
                            HEAD on that descriptor and no fetch issued after the failure. Writebacks issued
                            behind a failed one may complete, and HEAD stays where it is. A failed frame
                            read ends its frame at the packet that held the failed beat. A failed data
                            write sets ERR only in the status of its own buffer.
Receive credits             Per HopID, credits returned never exceed enables plus packets. When traffic
                            stops they are equal, less the packets sent without credit into occupied staging.
Counters                    RX_DISCARD, RX_OVERRUN and TX_CRD_DROP against the events the runs caused.
Interrupts                  The wire rises after the writeback response of a flagged descriptor, TIMEOUT x 64
                            cycles after the first writeback, or after an error, and IRQ_WIRES reads ``irq``.
=========================== ==================================================================================

A run prints ``BENCH FAIL`` with the cycle and the reason at the first mismatch and stops with
``$fatal``. A watchdog ends every run that exceeds its cycle budget. A run that completes prints
``BENCH PASS`` as its last line.

Runs
----

Each run is selected by ``+test=NAME`` and may take ``+seed=N`` (1 by default).

============== ==================================================================================================
Run            Coverage
============== ==================================================================================================
workload       Every ring in both directions at once, frames of 1 KB to 4 KB at random byte offsets, ample
               credits, AXI latency 8 to 64 cycles. Prints ``tx_packet_cycles`` and ``rx_packet_cycles``
               (D2, D10). This run gives the activity for power.
one_credit     Two transmit rings alternating on one credit each, credit returned at once (D1). Then every
               transmit ring on one credit at byte offset 5, printing ``tx_one_credit_packet_cycles`` (e).
short_frames   256-byte frames in both directions, printing ``short_frame_packet_cycles`` and one figure per
               direction (D10).
offsets        Transmit frames of 1 to 1,030 bytes at every byte offset 0 to 15. Receive buffers at every
               offset, 1,500-byte frames into 1 KB buffers, packets split over 100-byte buffers, buffers that
               a packet fills exactly before its frame ends, frames of 1 to 16 bytes (D2, D5). Rings of eight
               descriptors wrap many times. Stalls on every channel, read interleaving, gaps on receive.
resets         ``presetn`` alone in mid-traffic after an odd and an even number of accesses, with the next
               access presented in the first ``pclk`` cycle, and with a write in flight. ``rst_n`` alone in
               mid-traffic after an odd and an even number of accesses, accesses during the reset, an access
               in the first cycle after the release, a write in flight at the reset, reset values, and
               traffic after the reset (D7). Then in scan mode (``test_mode`` 1): the ``clk`` domain runs
               while ``rst_n`` is high, and resets of a single rising edge come just after an overrun
               header, on each of the eight cycles before a drained packet's credit would leave, and in
               the middle of traffic on every ring. No credit, count or transfer may follow such a reset.
               A reset edge on each beat of a descriptor fetch and on the cycle after it, each followed by
               new descriptors and traffic on that transmit ring, its neighbour and receive rings 0 and 1.
registers      Reset values, field masks of every register of every ring with every SIZE from 0 to 14, byte
               strobes, ignored address bits, unlisted addresses, and every write rule: BASE_LO, BASE_HI and
               HOP of an enabled ring, SIZE 15, ENABLE on a ring that is not IDLE, a duplicate HOPID in one
               direction but not across them, TAIL of a disabled ring and TAIL not below the ring size, HEAD
               and the read-only registers (D8). Every ring is disabled with a descriptor fetch outstanding,
               must not read IDLE until the fetch has returned, and refuses ENABLE meanwhile.
errors         SLVERR and DECERR on descriptor fetch (first beat and middle of a burst), frame read, data
               write and writeback, in both directions where they apply, then recovery by disable, IDLE and
               enable (d). On every transmit ring a frame read fails in the second packet of a 2 KB frame
               while later packets are in flight. On every ring a writeback fails while the ring's next two
               writebacks are issued, and HEAD must stay on the failed descriptor.
interrupts     Descriptor flag on a wire shared by a transmit and a receive ring, IRQ_EN low while pending,
               moderation with TIMEOUT 3 and 1 and after a clear, every ring on its own reversed vector, then
               moderation with TIMEOUT 3 and 4 on every ring at once.
credits        Transmit ring without credit, then one credit at a time, credit count at 255, dropped credits,
               unmatched HopIDs, overrun of occupied staging, HopID change only on a disabled ring, a
               duplicate HopID refused (D8). Three rings with 40 credits each and two frames of 10 to 15
               packets, while the switch is ready one cycle in five, so that the transmit buffer stays full.
               Every frame must leave back to back.
starve         A receive ring without descriptors and a ring whose packet outlasts its only buffer, beside
               rings at full rate (D3, b).
disable        Transmit ring disabled in the middle of a frame and while a frame waits for credit, receive
               ring disabled in the middle of a frame, receive ring disabled with a staged packet and given
               a new HopID, each enabled again and run (c). Every transmit ring disabled while the switch
               holds the last beat of its packet at the port, where IDLE must stay low until the beat leaves.
               Receive ring 2 disabled just after posting one descriptor, with the fetch latency swept from 20
               to 44 cycles so that the disable meets the descriptor's hand-over from the queue. After each
               enable HEAD must read 0, and the next frame must fill the newly posted descriptor 0.
prefetch       AXI read latency of 100 to 300 cycles with TAIL written one descriptor at a time (D4), rings
               based 64 and 128 bytes below a 4 KB boundary (D6), rings of four descriptors kept full, and
               descriptors 2 and 3 posted after stale values sat in memory (a).
============== ==================================================================================================

Conservation of receive credits per HopID, the counters, HEAD, ERROR and CREDIT of every enabled ring are
checked at the end of every run that does not stop earlier. D9 concerns scan and is verified by the scan
shift simulation, not by this testbench.

Throughput
----------

The switch model records the cycle of every header beat it sends or receives. A figure is the number of
cycles between two headers that are a given count apart, divided by that count. The workload run measures
packets 100 to 1,100 in each direction, so the first packets, which wait for descriptors and the first
frame reads, are left out, and every ring still has frames queued at the end of the window. The other runs
use packets 100 to 600. During the workload run every ready is high and AXI responses arrive within 64
cycles. The runs report the figures and do not judge them. They still fail on any data error.

Running
-------

``make bench`` builds the testbench with Verilator in ``build/bench`` and runs every run. A second target
in ``tools/sim.mk`` repeats the runs in the four-state simulator. Both print one line per run with its
figures or its first failure, and fail if any run fails.

Not covered
-----------

* Scan shift (D9) and the scan outputs.
* A credit returned in the cycle a ring is enabled, a packet header in the cycle its ring is disabled, and
  a counter cleared in the cycle it counts. These need cycle-exact control of internal timing.
* Counter saturation at 0xFFFF, which takes 65,535 events.
* Duration of the APB wait states. Only the outcome of each access is checked.
* ``RINGS`` below 16 is supported by reading CONFIG, but only the default was simulated.
* A HopID moved to a ring while the ring that held it is still busy, which the interface forbids. The second
  testbench covers the moves of a HopID between idle rings and the records when all are in use.
* Faults that the ports cannot show: a descriptor loaded into the buffer state of a stopped receive ring,
  and a descriptor queue entry written during a reset or in the cycle after a single-edge reset. Both are
  written again before they are used. The section Mutants gives the argument.

Mutants
-------

The mutation check of the sign-off injects faults into the RTL and runs this testbench on each. It needs
every run to pass on the unmodified RTL. The table
lists the three faults that the runs left alive up to release 1.0, with the run that now reaches each. The
sign-off's own result for each is that of run 20 in the runs table. Every case was reproduced on a copy of the RTL with exactly that
fault, and a copy of the unmodified RTL with a display on the fault's condition shows how often a run reaches
the case.

====== =================================================== ============ ======================================
Mutant Fault                                               Run          Result
====== =================================================== ============ ======================================
101    ``hia_tx_plan.v`` line 232: ``run_sel &             credits      caught: ``transmit ring 9 frame 0
       credit_sel`` stuck at 0 in ``commit_stop``, so a                 packet 0 sent inside an open frame of
       planner that waits for a transmit slot gives up                  transmit ring 7, which had credit``
       its ring                                                         (cycle 7247)
15     ``hia_rx_desc.v`` line 133: ``run[g]`` stuck at 1   disable      alive, case reached 4 times
       in the clock-gate enable of receive ring 2's
       buffer state
107    ``hia_prefetch.v`` line 280: ``rst`` stuck at 0 in  resets       alive, case reached 4 times
       the reset of ``write_q``, the write enable of the
       descriptor queue memories
====== =================================================== ============ ======================================

Mutant 101 lets a ring that waits in the planner for a free slot lose its turn, and the next pick takes
another ring, whose packet then leaves inside the open frame. The rule that a ring keeps its turn through a
full transmit buffer is given in the interface, section Transmit. The credits run fails on it at every seed
tried (1 to 6), and the unmodified RTL passes.

Mutant 15 loads the buffer state of receive ring 2 from a descriptor that arrives after the ring stopped.
The ring does not take the descriptor, because the flag that marks a held descriptor is set only by an
arrival while the ring runs. The buffer state is read only while that flag is set, and the next arrival that
sets it loads every field again. The only difference is one extra enable of the clock gate, which no
port shows. The specification states no enable condition for that gate, so the fault costs one clock edge of
the ring's buffer state for each late descriptor and changes no output, cycle count or order. The disable run reaches the case in 4 of its 25 steps and checks the stated behaviour there: the
late descriptor's buffer is never written, and the next enable starts at descriptor 0.

Mutant 107 lets the descriptor queue memories be written in the second and third cycles of a reset, or in
the first cycle after a reset of a single edge in scan mode, with the data of the fetch that the reset cut.
The memories have no reset value. After a reset every ring's count of fetched descriptors is 0, and a queue
entry is shown to a data path only after a fetch of the enabled ring has written it, which is many cycles
later. The resets run reaches the case on 4 of its 5 reset edges (the edge on the first beat has no beat
before it) and checks that new descriptors on that ring and its neighbour are used as posted.

Neither fault can be caught at the ports. A check on the clock-gate enable or on the memories' write enable
would have to look inside ``dut``. The sign-off's rules for a bench (its help on function, section design) bar
that, because the same bench also runs on the synthesized and the routed netlists, where those names do not
stand. Both mutants therefore stay listed as survivors with the argument above. Mutant 15 does change a
clock-gate enable: one extra edge of a stopped ring's buffer state for each late descriptor, which costs
dynamic power only, and the specification states no enable condition for that gate.

The sign-off of ``hia16`` draws its mutants from the RTL copy at 16 rings, and the same two survive there
(run 30): its mutant 16 is the change of mutant 15 above, on the ``run`` bit of receive ring 2, and its mutant
107 is the reset condition of the descriptor queue's writes. 29 of 30 and 19 of 20 are caught, as in ``hia``.

The mutation check on the RTL with the HopID records (run 40, every level) caught 90% of the faults drawn from
all the logic and 90% of those in control logic, and left five alive: 10, 16, 19, 93 and 109 in its numbering.
Three of them are in the table below. After run 40 the second testbench got two runs for them, written from the
interface's rules on a disable and applied to every ring. The first two faults were reproduced on a copy of the 12-ring RTL with exactly that change. The third was
not simulated, for the reason given below. In run 44, with the two runs in the sign-off's lists, the check at
``hia`` caught 28 of 30 (93.3%) and 18 of 20 in control logic (90%), and left 16, 19, 93 and 108 alive; 108 is
the change numbered 109 in run 40, and 10 is caught.

=========================== ================ =======================================================
Fault                       Run              Result
=========================== ================ =======================================================
``hia_tx_plan.v`` line 159  cut_each_ring    caught: ``transmit packet 2 on HopID 574 has Length
                                             256 and PDF 6, expected the closing packet (Length 1,
                                             PDF d)`` (cycle 6257)
``hia_rx_desc.v`` line 133  rx_disable_fetch alive (mutant 15), case reached 4 times
``hia_prefetch.v`` line 280 \-               alive (mutant 107), no port can show it
=========================== ================ =======================================================

The first fault holds bit 5 of ``fresh_q & ~(go ? ring_hot : 0)`` at 0, so transmit ring 5 forgets a fresh
enable one cycle after it. In cut_each_ring ring 5 is enabled with the HopID of ring 4, whose 1000-byte frame
was cut after two packets, and sends its own frame without the closing packet. The unmodified RTL sends the
closing packet on each of the 12 rings in turn, and on each of the 16 at ``hia16``.

The second fault is mutant 15 above, ``run[g]`` stuck at 1 for receive ring 2. rx_disable_fetch steps the read
latency under each ring's disables, and a copy of the unmodified RTL with a display on the fault's condition
shows a descriptor arriving at a stopped ring 45 times in the 12-ring run, 3 to 5 times on every ring and 4
times on ring 2. The run checks what the interface states there, and the fault changes none of it, for the
reason given above. The disable of a ring whose fetch waits 600 cycles alone never reaches the case, because
the fetch's data are dropped before they leave the descriptor queue.

The third fault is mutant 107 above, the reset of ``write_q`` removed, and needs no new run. ``write_q`` is
the write enable of the two descriptor queue memories and drives nothing else. Without its reset it keeps the
value that the read data valid had before the reset, so the queue can be written in the cycles of the reset
and in the first cycle after it. After the reset every ring's count of fetched descriptors is 0 and the read
enable is low, so no entry can be read until a fetch issued after the reset has written it. That fetch needs a
ring programmed and enabled over APB, which takes many cycles after the release, so every stray write comes
before the first real one to the same entry. No output, cycle count or order at the ports can differ.

Survivor 19 holds ``fresh`` at 1 in ``make & fresh`` of the HopID unit, so an enable whose HopID already has a
record writes the same HopID and valid bit into that record again. The record's contents do not change, and no
other state reads the write, so no port can show it.

Survivor 93 inverts the HopID unit's ``record_rx``, the direction of the record that an enable makes. A copy of
the RTL with ``record_rx <= ~look_rx`` fails all twelve locked runs and the ten runs that the second testbench
had then (the credits run, for example, reports ``0 packets sent on one credit``), yet the sign-off reports it
alive. The cause of the difference is not known.

One fault outside the sign-off's draws, in ``hia_ring_mgr_regs.v`` line 227, widens the clear of TAIL at an
enable from ``cfg_new[53:38]`` to ``cfg_new[53:37]``, so an enable also clears bit 3 of the ring's working copy
of SIZE. BASE_HI does not show it, because it reads SIZE from the ring manager's memory, so only an enabled ring
of SIZE 8 or more can: its TAIL range and its index wrap at ``4 << (SIZE - 8)``. The locked testbench enables
rings of SIZE 0 to 4 only and writes the other SIZEs to disabled rings, and the other runs of the second
testbench use SIZE 2, 4 and 5, so every run passed with the fault. ring_sizes enables a ring of every SIZE from 0
to 14 in each direction. On a copy of the RTL with exactly this change it fails at its first check beyond the
shortened ring, ``write 110 = 00000006 failed with PSLVERR``, the TAIL of 6 that posts descriptors 3 to 5 of
transmit ring 8 at SIZE 8, at 12 and at 16 rings. With ``+keep_going`` it also fails the receive ring's TAIL of
``4 << SIZE`` - 1 at each SIZE from 8 to 14. The unmodified RTL passes it at 943 ps, at 833 ps and at 16 rings.
The fault is not among the 50 changes that the sign-off drew at ``hia``. With ring_sizes in its list, the
sign-off's function check in CI at ``cb3355a`` caught 28 of 30 and 18 of 20 in control logic, the same four
survivors (16, 19, 93 and 108) as run 44, and measured coverage of 98.7% of lines and 98.8% of branches. The recorded
run 46 at ``f20beb5`` gave the same at ``hia``, and at ``hia16`` caught 29 of 30 and 18 of 20, with 18, 93 and 109
alive.

Second testbench
----------------

``hia_tb_extra`` checks the interface's rules on credits kept over a disable and an enable and over a HopID
moved to another ring, on frames cut short by a failed read or a disable, on descriptors dropped at a disable,
on the whole range of ring sizes, and on throughput of 256-byte frames with slow AXI responses. It
instantiates the same top, reads the ring count from CONFIG and shares no code with ``hia_tb``. It keeps the
same rules as the sign-off bench, and its reference is the behaviour stated in each check, not ``hia_ref``.

``hia_tb`` and ``hia_ref`` are locked. They keep the same credit and frame rules: the switch keeps its credits
over a disable and an enable, and the model expects the closing packets of frames cut short.

================================ ========================================================================
File                             Contents
================================ ========================================================================
``tb/hia_tb_extra_pkg.sv``       Package ``hia_extra``: sparse memory, random numbers, HEC and the state
                                 that the models share with the runs
``tb/hia_tb_extra_axi.sv``       Memory model with fixed response latency and one failing read range
``tb/hia_tb_extra_switch.sv``    Switch model with credits kept per HopID and a loop from transmit to
                                 receive
``tb/hia_tb_extra.sv``           Top ``hia_tb_extra``: clocks, resets, APB driver and the runs
================================ ========================================================================

The memory model answers every read burst exactly L cycles after its AR handshake and gives every write
response exactly L cycles after the last W beat of its burst. It holds ARREADY low in any cycle whose
handshake would start a burst while the read data channel is still busy, so the latency is never
stretched. AWREADY and WREADY are always high, and W beats may arrive ahead of their AW request. L is 12
cycles, except in the slow_writes and slow_reads runs, which take it from ``+latency``, in
short_frames_both, where it is 96, and in rx_disable_fetch, which steps it from 2 to 40 cycles and sets 600
for one disable of each ring. Frame reads inside one address range answer SLVERR. A throughput run fails
if the model had to answer any request later than L.

The switch model keeps the receive credits it holds per HopID, also over a disable, and sends a packet only
on a credit it holds. It fails the run as soon as it holds more than one credit for a HopID, since each ring
stages one packet. On transmit it checks the header, the beat count and ``sw_tx_last``, fails on a packet
beyond the credits granted to its HopID, and returns each packet's credit 2 to 10 cycles after it, or keeps
it until the run grants it. Packets of a transmit HopID can be forwarded to a receive HopID, so that a
receive ring of the same block sees the frames as the switch passes them on. The model records the cycle of
every header it sends or receives, and a figure is the cycles between two headers divided by their distance
in packets.

============================= =============================================================================
Run                           Checks
============================= =============================================================================
rx_credits                    A receive ring disabled and enabled again without traffic grants no second
                              credit, and two 256-byte frames then arrive as two frames with RX_OVERRUN 0.
                              A staged packet discarded at a disable returns its credit, and a second ring
                              enabled with that HopID grants none. A HopID moved to another ring grants
                              none, keeps its record after that ring is enabled again, and the first ring
                              gets one credit under its new HopID. Every frame is checked in memory.
tx_credits                    Ring 2 sends a 256-byte frame on one credit, which the switch keeps back
                              while ring 2 is disabled and ring 3 is enabled with a new HopID, with most
                              records never used. The credit then returns, and after its enable ring 2
                              reads CREDIT 1 and sends its next frame with TX_CRD_DROP 0. Eight credits,
                              frames of 300 bytes at offset 0 and 100 bytes at offset 3, then CREDIT 8. A
                              disable and an enable keep CREDIT 8, and a 300-byte frame at offset 5 leaves
                              without a new credit. A credit returned while the ring is disabled is
                              counted. A HopID moved to another ring brings its count, and the first ring
                              starts at 0 with a new HopID. 100 credits spread over an enable are all
                              counted. TX_CRD_DROP counts one credit on an unused HopID and one over 255,
                              and nothing else. Ring 4 at 255 credits sends 12 packets while the switch
                              returns a credit in every cycle, and must end at CREDIT 255 with TX_CRD_DROP
                              (cleared before) equal to the credits granted above 255 less the packets. The
                              ports do not show the cycle in which a packet takes its credit, so a credit
                              that meets that take at 255 is checked only through these totals.
cut_frames                    A failed read in a frame's first packet sends nothing. A failed read in the
                              second packet of a 700-byte frame sends packet 0, a closing packet (EOF_PDF,
                              Length 1, 16 zero bytes) and then the next frame, and the looped receive ring
                              sees frames of 257 and 300 bytes. A ring disabled while a 2000-byte frame
                              waits for credit sends the closing packet after its enable, before the next
                              frame, writes back nothing for the cut frame, and the receive ring sees
                              frames of 513 and 300 bytes. The same holds for a ring stopped by a failed
                              descriptor fetch while its frame waits for credit.
slow_writes +latency=L        Receive alone on every ring, one-packet frames of 256 bytes into 2,048-byte
                              buffers at offset 0, the switch always ready. Prints
                              ``rx_slow_write_packet_cycles_L<L>`` over packets 100 to 500 of 624
                              and fails above 17.0. Every frame is checked in memory.
slow_reads +latency=L         Transmit alone on every ring with 16 credits each, one-packet frames of 256
                              bytes at offset 0, the switch always ready. Prints
                              ``tx_slow_read_packet_cycles_L<L>`` over packets 100 to 500 of 624 and fails
                              above 17.0. Every packet is checked against its frame in memory, every
                              descriptor must be written back with DONE, EOF and COUNT 256, and every ring
                              must read CREDIT 16 at the end.
short_frames_both             Every ring in both directions, L of 96. Transmit as in slow_reads, and receive
                              one-packet frames of 256 bytes with the EOF code into buffers of 256 bytes at
                              offset 0. Prints ``short_frames_both_tx_packet_cycles`` and
                              ``short_frames_both_rx_packet_cycles`` over packets 100 to 1,100 of at least
                              1,224 each way and fails if either is above 18.1. Each window must lie within
                              the other direction's traffic. Frames, writebacks, CREDIT and RX_OVERRUN are
                              checked as in the two runs above.
hop_limit_tx                  One transmit ring enabled with ``RINGS`` + 1 HopIDs in turn, each given 3
                              credits and disabled. An enable with one more HopID must fail with PSLVERR
                              and leave ENABLE 0, and a credit under it is dropped into TX_CRD_DROP. The
                              ring enabled again with the last HopID reads CREDIT 3 and sends a 100-byte
                              frame on those credits.
hop_limit_cut                 A 2000-byte frame cut by a disable after two packets under HopID h, every
                              other record filled, and an enable with a new HopID refused. A ring enabled
                              with h then sends the closing packet before both packets of its 300-byte
                              frame, and the cut frame is not written back.
hop_limit_rx                  One receive ring enabled with ``RINGS`` + 1 HopIDs in turn, one credit each.
                              An enable with one more HopID must fail and grant nothing, and the ring
                              enabled again with the last HopID grants no second credit. Two 256-byte
                              frames sent back to back on the switch's credit arrive whole, with
                              RX_OVERRUN 0, and the credits granted total ``RINGS`` + 3.
cut_each_ring                 Every transmit ring in turn sends two packets of a 1000-byte frame on two
                              credits and is disabled. The next ring (ring 0 after the last) is enabled
                              with the same HopID and EOF_PDF and must send the closing packet before both
                              packets of its 300-byte frame, and then read CREDIT 2. The cut frame is not
                              written back. Each ring's own first frame, under a HopID with no open frame,
                              must start without a closing packet.
rx_disable_fetch              Every receive ring in turn is disabled 39 times just after the AR of
                              descriptor 0, with the read latency stepped from 2 to 40 cycles so that the
                              disable meets the descriptor at each point of its way into the ring, and
                              enabled again each time. It is then disabled once the AR of descriptors 0
                              and 1 is out, with read responses after 600 cycles. No dropped descriptor
                              may be written back, and no dropped buffer read or written. After the next
                              enable HEAD reads 0 and a 300-byte frame must land in the buffer of
                              descriptor 0 as posted after that enable. The ring is then disabled with
                              descriptors 1 to 4 fetched ahead and enabled again, and a 200-byte frame
                              must land in the new descriptor 0, while descriptors 1 to 4 keep status 0.
ring_sizes                    For every SIZE from 0 to 14, on ring SIZE modulo ``RINGS`` of each direction,
                              programmed while disabled and then enabled: BASE_HI reads the SIZE written.
                              Transmit sends one-packet frames of 1 to 256 bytes, posted three at a time,
                              and receive takes one frame of 1 to 500 bytes into each 512-byte buffer; six
                              frames each way, and ``4 << SIZE`` + 2 at SIZE 0 and 1, so that the index
                              runs past the end of the ring. Each packet, frame and writeback is checked,
                              with HEAD after each group. A TAIL of ``4 << SIZE`` must then fail with
                              PSLVERR and leave TAIL as it was (SIZE below 14). The receive ring takes a
                              TAIL of ``4 << SIZE`` - 1, reads it back, and lands one more frame in the
                              next descriptor with HEAD one on. Each ring keeps its HopID over its SIZEs and
                              its transmit ring two credits.
============================= =============================================================================

The bound of short_frames_both follows from the interface, section Throughput: a 256-byte frame needs 18 beats
on each AXI channel with both directions busy. A window of 1,000 packets can read up to about 0.09 above 18,
because its two ends fall anywhere within a frame period.

Every level's sign-off lists the thirteen runs (``+test=rx_credits``, ``+test=tx_credits``, ``+test=cut_frames``,
``+test=slow_writes +latency=60``, ``+test=slow_writes +latency=96``, ``+test=slow_reads +latency=96``,
``+test=short_frames_both``, ``+test=hop_limit_tx``, ``+test=hop_limit_cut``, ``+test=hop_limit_rx``,
``+test=cut_each_ring``, ``+test=rx_disable_fetch`` and ``+test=ring_sizes``) as an
extra bench, which it runs only inside its coverage and mutant checks. CI and ``make signoff`` also run them by
themselves: ``make bench-extra`` builds the testbench in ``build/bench_extra`` and runs them, at 943 ps and again
at 833 ps, and ``make hia16-bench-extra`` at sixteen rings. ``make bench-extra-four-state`` repeats them in the
four-state simulator. A run stops at its first failure, and ``+keep_going`` lets it go on to show the later
checks.

Release 1.3 follows the earlier rules, so the first five runs of ``hia_tb_extra`` fail on it. The first failure
of each is the following, at 12 and at 16 rings. slow_reads and short_frames_both have not been run on release
1.3.

=========================== ===============================================================================
Run                         First failure on release 1.3
=========================== ===============================================================================
rx_credits                  switch holds 2 receive credits under HopID 0x123 (the second enable of ring 0)
tx_credits                  transmit ring 0 STATUS.CREDIT 0 after a disable and an enable, expected 8
cut_frames                  transmit packet 1 on HopID 0x301 has Length 256 and PDF 2, expected the closing
                            packet
slow_writes +latency=60     22.00 cycles per packet
slow_writes +latency=96     31.00 cycles per packet
=========================== ===============================================================================

The three hop_limit runs fail on the RTL before the HopID records (``d4a0608``), at 12 and at 16 rings, at the
enable that must be refused (transmit ring 1, transmit ring 0 and receive ring 0 "enabled ... while all 13
records hold other HopIDs, expected PSLVERR", 17 records at 16 rings). With ``+keep_going`` they go on to the
faults themselves: CREDIT 0 and no frame, a 256-byte packet in place of the closing packet, and two receive
credits held under one HopID with RX_OVERRUN 1.

The checks that the earlier rules share pass on release 1.3: frames in both directions, transmit credits
without a disable, a failed read in a frame's first packet, and 17.00 cycles per packet with responses
after 8, 20 and 40 cycles.

Scan and reset checks
---------------------

Two short simulations sit beside the testbench. Both run in the four-state simulator, start with every
register unknown and are started from ``tools/sim.mk``.

Scan shift
~~~~~~~~~~

``tests/scan/scan_shift_tb.sv`` contains the placed and stitched netlist (``build/pnr/hia_placed.v``) with
the PDK's cell models, the macro models and the clock-gate model in ``tb/cells`` (the PDK models the other
cells of ``tb/cells`` itself). Path delays and timing
checks are off. ``test_mode`` and ``scan_en`` are held at 1, both resets are released and ``clk`` and
``pclk`` run at 10 ns. The PDK models only the regular threshold cells, so the low and super-low threshold
cells of the netlist are simulated as wrappers of their regular twins. ``make scan-sim`` generates the
wrappers and an include with the length, clock and inversion of every chain into ``build/scan_sim``, from
the chain order that scan stitching writes (``build/pnr/scan_chains.txt``). The generator stops when a
listed cell is missing from the netlist, is not a scan flip-flop, or when a scan flip-flop of the netlist is
on no chain.

All 17 chains are shifted at once, each on its own clock, for the length of the longest chain plus 256
shifts. Every chain receives the same kinds of bits.

============ =====================================================================================
Shifts       Bits on ``scan_in[n]``
============ =====================================================================================
0 to 63      Alternating, with neighbouring chains in opposite phase
64 to 127    A single 1 at shift 64 + 3n, so that two crossed chains of equal length differ
128 on       Pseudo-random bits from ``+seed`` (1 by default, ``SCAN_SEED`` in make)
============ =====================================================================================

Every cell of a chain drives the next from QN, so a chain of odd length inverts. A chain passes when
``scan_out[n]`` stays unknown for its first length - 1 shifts and then returns every bit that was shifted
in, inverted where the length is odd. A chain that is too short is caught by a known output before its
length, and one that is too long by unknown or shifted bits after it. The testbench prints one line per
chain and fails the run on any mismatch.

=================================== ======== ====== ======= ============ ======
Chains                              Clock    Length Inverts Bits checked Result
=================================== ======== ====== ======= ============ ======
0, 2, 4, 6, 9, 11, 13               ``clk``  1216   no      258          pass
1, 3, 5, 7, 8, 10, 12, 14, 15       ``clk``  1217   yes     257          pass
16                                  ``pclk`` 91     yes     1383         pass
=================================== ======== ====== ======= ============ ======

The table is ``hia``'s in run 44.

The registers behind the clock gates that synthesis adds shift only if the layout has put each such gate's
test enable on the scan enable network (scan stitching puts it on the nearest leaf of the tree). A copy of
the placed netlist of run 41, whose flow then wired these test enables at the scan stage before placement,
with the test enable of one such gate (``u_prefetch/u_issue/clockgate$_1``) tied low again failed 3 of the
17 chains, and the netlist as laid out passed all 17.

The run takes about 6 s. Note that the netlist is the one before the clock tree. With zero delays a clock
buffered deeper than the data path between two cells would let data pass two cells in one edge, which shows
as a failure and not as a pass. ``SCAN_NETLIST`` and ``SCAN_CHAIN_FILE`` select other inputs.

Reset to known outputs
~~~~~~~~~~~~~~~~~~~~~~

``tests/four_state/four_state_tb.sv`` runs the RTL with ``clk`` at 943 ps and ``pclk`` at 5 ns. Both resets
are asserted from time zero. ``rst_n`` is released after 8 ``clk`` cycles and ``presetn`` after 3 ``pclk``
cycles, then the block idles for 400 ``clk`` cycles and five APB reads follow. Every valid input is low,
every ready input high, data inputs, ``test_mode``, ``scan_en`` and ``scan_in`` are 0.

From the third cycle of each clock on, when the synchronous resets have acted, the following outputs are
checked with ``$isunknown`` on every falling edge of their clock, during reset as well as after it.

========= ===============================================================================================
Clock     Outputs
========= ===============================================================================================
``clk``   axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, sw_tx_valid, sw_rx_ready,
          sw_rx_crd_valid, irq[31:0]
``pclk``  apb_pready, apb_pslverr
========= ===============================================================================================

``scan_out`` is tied to 0 in the RTL and is not checked. Each read must complete within 200 ``pclk``
cycles with known data, PSLVERR low and the value below.

======= =================================== ===========================
Address Register                            Expected
======= =================================== ===========================
0x400   ID                                  0x48494101
0x404   CONFIG                              RINGS in bits 4:0
0x018   STATUS of transmit ring 0           IDLE set
0x368   CTRL of the last receive ring       VECTOR = 16 + RINGS - 1
        (0x3E8 at 16 rings)
0x414   IRQ_WIRES                           0
======= =================================== ===========================

The ring count comes from the plusarg ``+rings`` (12 where none is given), which the make passes from the
level's ``HIA_RINGS``: 12 for ``hia`` and ``hia_fast``, 16 for ``hia16``. At 12 the reads are 0x0C and 27 at
0x368. Before the count was passed, the run on ``hia16``'s routed netlist failed on CONFIG (0x10 read,
0x0C expected), and ``hia``'s RTL run with ``+rings=16`` fails on both CONFIG and the CTRL read at 0x3E8, which
answers with PSLVERR because ring 15 does not exist there.

BASE_LO and BASE_HI are not read, because they are held in the ring manager's memory and have no reset value.
``make four-state`` prints one line per output and per read, and takes about a second.

Self-tests
~~~~~~~~~~

Each check has a target that runs it on deliberately faulty inputs from ``tests/cases`` and passes only if
every case fails on exactly what the case names.

============================ ===================================================== ===================
Case                         Fault                                                 Must fail on
============================ ===================================================== ===================
scan_crossed_links           Scan inputs of cell 500 of chain 2 and cell 700 of     chains 2 and 9
                             chain 9 swapped in a copy of the netlist
scan_short_length            Chain 4 expected one cell shorter than laid out        chain 4
four_state_credit_no_reset   Reset of the pending receive credits removed from a    sw_rx_crd_valid
                             copy of ``hia_rx_credit.v``
============================ ===================================================== ===================

The targets are ``scan-sim-selftest`` and ``four-state-selftest``. In the crossed case chain 9 is known
200 shifts early, and chain 2 stays unknown past its length.

Neither check covers capture, the scan outputs' timing or a netlist with the clock tree. The four-state run
checks idle outputs only, so unknowns that appear with traffic are left to the testbench.

Layout checks
-------------

``make signoff`` runs the whole sign-off command and then the project's own checks on the final layout, each
followed by its bad-input case. None of them repeats a check of the sign-off command.

==================================== ================================================ ==============================
Check                                What it measures                                 Bad input that must fail
==================================== ================================================ ==============================
``check-kit``                        the generated kit update against the installed   ``kit_rules_m8``,
                                     kit: capacitance 1.12 times on M2 to M7 only,    ``kit_setrc_m4``,
                                     resistance unchanged, the banned list complete   ``kit_banned_short``
``check-eco-banned``                 no banned master in the ECO's netlist and DEF    the frozen netlist; the
                                                                                      netlist with one ``INVx1``
                                                                                      left
``check-eco-unmoved``                at least 90% of the legal logic cells unmoved,   every other row shifted a
                                     at least 90% of all legal instances with fill    site; every ``SDFHx1``
                                     and taps, and every tap cell unmoved             resized; one tap moved; the
                                     (specification, section Unmoved cells)           1.0 ECO rebuilt from its
                                                                                      commit (``make
                                                                                      eco-release-1-0``, by
                                                                                      hand, see below)
``check-eco-macros``                 every memory at its frozen place, orientation    a memory moved, mirrored, or
                                     and FIXED status                                 no longer FIXED
``check-eco-memory-hold``            at least 20 ps of hold slack at every timed      the frozen layout as signed
                                     memory input at FF in both modes, with only FF   off
                                     loaded, and a tie cell on every untimed one
``check-pins-hia_fast``              the speed grade's abstract and pin order         ``pins_moved``: a copy of
                                     against ``hia``'s: size, pin names and order,    ``hia``'s with one pin moved
                                     each pin's direction, use, layer and shapes      by a track
``check-pins-hia16``                 the derivative's abstract and pin order against  ``pins_swapped``: two
                                     ``hia``'s by name, order, edge, layer and        neighbouring pins' names
                                     direction along each edge, positions and size    traded; ``pins_layer``: one
                                     left out (``--order-only``)                      pin moved from M4 to M5
==================================== ================================================ ==============================

The 1.0 ECO rebuilt from its commit (``da5e210``) was a bad case of ``check-eco-unmoved`` on the layouts up to
release 1.3, which it failed on the share over all instances. On the layout with the clock gates it keeps 90.1%
of all legal instances and passes (run 44), so it is no bad case of this layout; ``make eco-release-1-0`` and
``check-eco-unmoved-release-1-0`` stay in the tree and run by hand, outside ``make signoff`` and CI. The other
bad cases of the check still fail.

The scan shift (``scan-sim-eco``), the four-state reset run (``four-state-eco``, on the routed netlist with the
kit's cell models), the clock check with the updated extraction rules (``check-clock-eco``), the SLVT share
(``slvt-eco``) and the floorplan check (``check-floorplan-eco``) run on the ECO as well. The floorplan check on the
routed ECO prints starting utilization and the stitched chains as skipped, because both belong to global
placement. The ECO's chains are checked by the scan shift through its routed netlist.

The speed grade ``hia_fast`` runs the same bench, coverage and mutants in its own sign-off, with clk at 833 ps,
and its layout takes the memory hold check (``hia_fast-check-memory-hold``), the banned master check
(``hia_fast-check-banned``), the clock, SLVT and floorplan checks, the scan shift through its placed and routed
netlists (``hia_fast-scan-sim``, ``hia_fast-scan-sim-final``) and the four-state reset run on its routed netlist
(``hia_fast-four-state-final``). Their bad cases run on ``hia``, with the same scripts.

The derivative ``hia16`` runs the same bench, coverage and mutants in its own sign-off at 16 rings, and its layout
takes the same checks as the speed grade's under ``hia16-`` names, with the four-state reset run expecting 16
rings. The floorplan check of every level also counts the ring manager's per-ring cells in the west half of the
die, which must hold 90% of them (``ring_state``). At global placement ``hia`` has 6,864 of 6,864 there and
``hia16`` 9,141 of 9,141. Its bad case, ``floorplan_ring_state_east``, moves every one of them into the east half
and must fail on ``ring_state``. The pin order check's bad cases run on copies of ``hia``'s committed abstract and pin order
(``make check-pins-order-selftest``).
