Bluestem-HIA design review
==========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who
reported only faults that they could show with a failing case. A second reading of the plan added the cases
R1 to R5. The plan was then fixed as below. Runs are named as the testbench names them (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D1
     - high
     - Ring 2 holds one credit and is picked in cycles 0 and 2, before the first pick's update is written, so two packets leave on one credit with the same bytes.
     - A picked ring is held out of that requester's next pick until its update is written.
     - Ring pipeline protocol model (hold-out rule off shows the fault); run ``credits``
   * - D2
     - high
     - A frame at 0x1008 spreads one 256-byte packet over 17 beats, overflowing a 16-word slot and costing a beat per packet.
     - Fill-side aligner with carried bytes on transmit, trailing partial beat kept per ring on receive.
     - Run ``offsets``; run ``workload``
   * - D3
     - high
     - A receive ring with no descriptor heads a first-in first-out drain queue and stops every other ring.
     - The drain picks round robin among rings with a complete packet and a descriptor.
     - Run ``starve``
   * - D4
     - high
     - A fetch returning 100 cycles late is repeated, or a slot is read before it is written.
     - One fetch in flight per ring, separate issued and fetched pointers, descriptors shown once written.
     - Ring message protocol model; run ``prefetch``
   * - D5
     - medium
     - A 1,500-byte frame into 1,024-byte buffers either overruns the first buffer or never writes it back.
     - Descriptors filled in order, each written back when full or at end of frame.
     - Run ``starve``
   * - D6
     - medium
     - A ring at 0xFC0 fetching from index 2 crosses 4 KB.
     - A fetch stops at the end of its aligned group of four.
     - Run ``prefetch``; AXI protocol assertions
   * - D7
     - high
     - After an odd number of APB accesses a reset of the clk domain alone replays the last access.
     - The clk side loads its acknowledge toggle from the synchronized request toggle; accesses in flight at ``rst_n`` complete with PSLVERR.
     - Run ``resets``
   * - D8
     - high
     - A packet for a just-disabled ring has no path; a rewritten HopID returns a staged packet's credit under the new HopID; two rings share a HopID.
     - Unmatched packets are discarded, counted and their credit returned; staged packets keep their HopID; duplicate HopIDs are refused with PSLVERR.
     - Runs ``credits``, ``disable``, ``registers``
   * - D9
     - medium
     - 17 chains but 16 scan port pairs.
     - 17 port pairs, ``scan_in[16:0]`` and ``scan_out[16:0]``.
     - Scan shift simulation; shift mode timing
   * - D10
     - high
     - 256-byte frames need 18 beats per packet on R and W.
     - None within the AXI port's beat a cycle: 17 cycles for frames of 1 KB and more and for one direction alone, 18 for 256-byte frames in both directions, which misses the requirement's 17 and stands as a miss.
     - Runs ``workload`` and ``short_frames``; sign-off goal ``bench_short_frame_packet_cycles`` (pending); ``hia_tb_extra`` runs ``slow_reads``, ``slow_writes`` and ``short_frames_both``
   * - D11
     - medium
     - A buffered LVT trunk from the south-west pin exceeds 350 ps of insertion.
     - Tree built from the pin with SLVT buffers and M5 wire estimates, 80 ps to the east half and 250 ps below.
     - Insertion and skew script at both corners
   * - D12
     - medium
     - Sizing the core after scan and repair gives 47 to 52% starting utilization.
     - Starting utilization measured on the placed scan netlist; outline fixed at RTL freeze (409 rows, sized from the scan netlist of the RTL at ``cddda3e``).
     - Floorplan check in CI
   * - R1
     - high
     - Descriptors 0 and 1 are posted with TAIL = 2; a fetch to the group end also keeps stale entries 2 and 3, which are used after software posts them.
     - A fetch ends at the earlier of TAIL and the group end.
     - Ring message protocol model; run ``prefetch``
   * - R2
     - high
     - A packet that outlasts its ring's last descriptor holds the drain engine and stops every ring.
     - Per-ring drain position; the engine is released and the rest stays staged until a descriptor arrives.
     - Run ``starve``
   * - R3
     - high
     - Changing the HopID of a ring with a staged packet lets a new packet overwrite it.
     - HOP writes only on a disabled ring; disable discards staged data and returns its credit under the old HopID, then shows IDLE.
     - Run ``disable``
   * - R4
     - high
     - SLVERR and DECERR are reported to software as good data, and a failed descriptor read is used.
     - ERR status bit for failed data transfers; a failed fetch or writeback stops the ring with ERROR.
     - Run ``errors``
   * - R5
     - medium
     - With one credit per ring, frames at offset 5 re-read one beat per packet, 17.5 cycles per packet.
     - Per-ring leftover register in the transmit segmenter; throughput also measured with one credit per ring.
     - Run ``one_credit``

The first review also found sound, by working them through: the widths (46-bit ring word, 128 descriptor slots,
256 staging words, 128 buffer words, 32 wires with 5-bit vectors), the pin counts per edge against the M4 and M5
tracks, the receive latencies, the single-cycle HopID match, the port budgets around the memory read paths, and the
order of data response, writeback response and interrupt.

Credits over a disable and frames cut short
-------------------------------------------

Four faults found at the ports after release 1.3 changed the credit and frame rules and added credit records
to both directions. They are D14 to D17 below. The new design was then reviewed by reading its RTL against the
interface and by simulating the transmit credit unit alone, which showed R6 to R8. D18 to D20 were found at the
ports once a direction had used more HopIDs than it has rings, and led to the present HopID records, which are
never reused. Tests named without a testbench are runs of ``hia_tb_extra``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D14
     - high
     - A receive ring with HopID h is enabled, disabled with no traffic and enabled again, and grants a second credit under h while the switch still holds the first. The switch sends two packets back to back, and the second is lost in RX_OVERRUN. A HopID moved to another receive ring does the same.
     - HopID records, ``RINGS`` + 1 in each direction and kept until reset: an enable grants a credit only when it makes its HopID's record.
     - ``rx_credits``
   * - D15
     - high
     - A transmit ring that holds all eight credits of its path is disabled and enabled. The enable clears its count, credits returned while it is disabled are dropped, and it never sends again.
     - A credit count and an OPEN bit in each transmit HopID record, kept over a disable, an enable and a move of the HopID, counting while no ring is enabled with it.
     - ``tx_credits``
   * - D16
     - high
     - A 700-byte frame whose read fails in its second packet, or a frame cut by a disable after two packets, never sends EOF_PDF, and the receiver joins the next frame to it (556 bytes for 256 and 300).
     - A closing packet (EOF_PDF, Length 1, one zero beat) in place of the failed packet, or before the HopID's next packet after an enable.
     - ``cut_frames``
   * - D17
     - medium
     - Receive of one-packet frames with write responses after 60 cycles runs at 22.25 cycles per packet, because four closed buffers wait for their B responses.
     - A queue of eight, which covers 107 cycles of write latency.
     - ``slow_writes +latency=60`` and ``+latency=96``
   * - R6
     - high
     - Transmit ring 0 sends one packet on HopID 100 and is disabled. Ring 1 is enabled with HopID 200 and takes record 0, whose count is 0, although eleven records never held a HopID. The switch then returns the credit of ring 0's packet, which is dropped, and ring 0 enabled again with HopID 100 never sends.
     - Then an enable took a record that never held a HopID first. Now no record is ever taken from another HopID (D18 to D20).
     - ``tx_credits``
   * - R7
     - high
     - With R6's choice, a walk that kept finding credits on the record it was about to take started again, and the credits of a second enable that waited behind it were dropped.
     - Then the walk no longer restarted. Now there is no walk: the enable links its ring to the record that the register access looked up.
     - ``tx_credits``, and the locked runs ``registers``, ``errors`` and ``disable``
   * - R8
     - medium
     - At a count of 255, a returned credit and a take in one cycle left 254 and counted a drop, and a credit and a restore at 254 lost one credit without counting it.
     - A returned credit is refused only where the count has no room after the take and the restore of the same cycle.
     - ``tx_credits`` checks the totals at 255. The cycle of a take is not seen at the ports, so the meeting itself is not told apart.
   * - D18
     - high
     - A transmit ring is enabled with thirteen HopIDs in turn, each given 3 credits and disabled. The thirteenth enable takes the record of the twelfth, so the ring enabled again with the twelfth reads CREDIT 0 and never sends its frame.
     - Records are never taken from another HopID. An enable with a HopID beyond the direction's ``RINGS`` + 1 records fails with PSLVERR and no effect.
     - ``hop_limit_tx``
   * - D19
     - high
     - A frame cut by a disable leaves HopID h open. After the other eleven rings and a new HopID of the same ring are enabled, h's record is taken and its OPEN bit cleared, so the next ring enabled with h sends its frame with no closing packet and the receiver joins the two frames.
     - As D18: the record of h, with its OPEN bit, stays until reset.
     - ``hop_limit_cut``
   * - D20
     - high
     - A receive ring is enabled with thirteen HopIDs in turn. The thirteenth drops the twelfth from the grant records, so the ring enabled again with the twelfth grants a second credit and the switch's second packet is lost in RX_OVERRUN.
     - As D18, for the receive records.
     - ``hop_limit_rx``

Reset selection and starting utilization
----------------------------------------

Two faults were shown by the sign-off and by the project's floorplan check on the RTL with the HopID records.
They are D21 and D22.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D21
     - high
     - Synthesis of the 16-ring RTL built ``rst = test_mode ? ~rst_n : clk_rst_q`` with a redundant term ``~clk_rst_q & rst_n``. With ``test_mode`` at 0 the value was right, but ``rst_n`` had a path around the synchronizer to 4,087 register and clock-gate pins, and nothing in the RTL kept another synthesis from building the same at any level.
     - The selection of each domain is an AOI22 with one inverter on ``test_mode``, placed in ``hia_reset`` as library cells that synthesis and layout keep, so that ``test_mode`` at 0 blocks ``rst_n`` and ``presetn`` at that cell.
     - The sign-off's ``crossings`` check at every level (failed at ``hia16`` in run 40)
   * - D22
     - medium
     - The HopID records, the closing packet and the receive writeback queue took the scan netlist to 57.0% of ``hia``'s core at global placement (57.5% at ``hia_fast``, 57.2% at ``hia16``), outside 54 +-2 in the outlines fixed at freeze.
     - Synthesis puts clock gates on register groups of 8 bits or more that share an enable, in place of their hold multiplexers, except at the port registers and in the APB bridge. Scan stitching puts every clock gate's test enable on the nearest leaf of the scan enable tree.
     - ``make check-floorplan``, ``hia_fast-check-floorplan`` and ``hia16-check-floorplan``; the shift simulation through every chain

Memory placement
----------------

One fault was shown by the project's floorplan check on the layouts with the clock gates. It is D23.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D23
     - medium
     - Nothing in the floorplan or the placement held a memory's logic on its pin side. The staging memories' address, enable and write data drivers went where the shared channels and the write data's source pulled them, and at ``hia16`` the mean of ``u_stage_b0_hi``'s logic fell 1.0 um west of its middle, against its east pin edge.
     - Every standard cell on a memory's signal nets stands in an exclusive placement band in front of the pin edge of one of its memories, on the pin side of all of them (specification, section Floorplan).
     - The floorplan check's item ``macros`` at every level (``make check-floorplan``, ``hia_fast-check-floorplan``, ``hia16-check-floorplan``, and ``check-floorplan-eco`` on the routed ECO)

Sixteen-ring derivative
-----------------------

The plan's section on the derivative ``hia16`` was reviewed in one round against the budgets and at the limits of
16 rings. It showed no high or medium fault, and one low one.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D13
     - low
     - The insertion delay baseline of 223.7 ps plus 10 ps for the larger outline is the installed kit's, while the derivative is on the updated kit, where the same tree reads 230.4 ps in ``hia``'s outline and 235.8 ps in the speed grade. The expected figure is 240 to 246 ps, not 234. No limit is broken.
     - Baseline restated as the updated kit's figure.
     - ``make hia16-check-clock`` on the derivative's routed tree at SS and FF: 245.0 ps and 159.8 ps of insertion delay, 37.3 ps and 26.4 ps of skew (run 30); 245.6 ps and 160.2 ps, 38.5 ps and 26.5 ps (run 32, and again in the recorded run 35).

The RTL's every use of ``RINGS`` was read before the derivative's first synthesis, and the testbench ran all twelve
runs at 16 rings (specification, section Sixteen-ring derivative hia16). Neither showed a fault, so the
derivative's patch holds only the ring count and no row was added for it.
