Derivative hia16, trial at 16 rings
===================================

Run 29 built the derivative ``hia16`` from its level settings (``levels/hia16.mk``): the frozen RTL copied to
``build/hia16/rtl`` with the top's ``RINGS`` default set to 16, synthesized at 943 ps on the updated kit (its
banned masters in the dont-use list, its layer RC for the wire estimates), and taken through the floorplan,
placement, scan stitching and the placement report (``make hia16-report``). Scan flops, the instantiated clock
gates, 5% derates and 30 ps of setup uncertainty were in.

Ring count and testbench
------------------------

Every RTL line that names ``RINGS`` (307 lines in 18 files) was read before synthesis, with the ring index,
select and address signals they feed. None breaks at 16 (specification, section Sixteen-ring derivative hia16).
The locked testbench ran unchanged on the copy, and the sign-off's ``lock``, ``design`` and ``bench`` checks of
``signoff/hia16.toml`` passed:

.. code-block:: text

   workload       PASS   1.70 s  FIGURE tx_packet_cycles 16.35 FIGURE rx_packet_cycles 16.21
   one_credit     PASS   0.69 s  FIGURE tx_one_credit_packet_cycles 16.33
   short_frames   PASS   1.00 s  FIGURE short_frame_tx_packet_cycles 17.95 FIGURE short_frame_rx_packet_cycles 17.73
   total 11.60 s, 0 of 12 runs failed

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 65 s

Size
----

Synthesis gave 64,301 cells, 22,035 of them flip-flops, and 11,140.3 um2 of cell area, and estimated the clock
met with 3 ps to spare. The flip-flops are exactly 9,795 + 765 x 16. By instance path:

======================== ======= ========== ==========
Unit                     Cells   Flip-flops Per-ring
======================== ======= ========== ==========
Ring manager             18,484  4,953      3,520
Prefetcher               7,566   1,667      992
Transmit segmenter       15,507  6,553      3,392
Receive path             18,740  7,985      4,336
AXI arbiter              2,223   687        0
APB bridge, resets       506     190        0
Between units            1,275   0          0
Total                    64,301  22,035     12,240
======================== ======= ========== ==========

Outline
-------

The first floorplan ran at the plan's estimate of 435 rows and measured the scan netlist:

.. code-block:: text

   core rows fixed at 435; this netlist at 54% would give 438
   scan netlist 12746.2 um2 of cells, 2349.3 um2 of macros; core 234.90 x 117.45 um, utilization 54.7%

The level's outline was fixed at 438 rows from that measurement: a core of 236.52 x 118.26 um (27,970.9 um2) at
54.0%, and a die of 238.68 x 119.34 um (28,484.1 um2) with ``hia``'s margins. The macro places and pins follow
from the core's edges by ``hia``'s rules.

Paths at placement
------------------

At 438 rows the placed layout met the period at SS with ideal clocks, inside the trial's bar of 5% of the
period (-47 ps):

.. code-block:: text

   worst setup slack      58.1 ps
   total setup slack       0.0 ps
   worst hold slack       29.8 ps
   core area           27970.9 um2
   cells                 69438   13205.8 um2
   flops                 22035  (22024 scan)
   utilization            55.6 %  (cells and macros)
   slvt share              1.7 %  of cells

``make hia16-path-classes`` sorted the 100 worst setup endpoints of ``clk``:

.. code-block:: text

   paths    worst   depth  wire% macro  start unit   end unit     endpoint register
       4     58.4   20-22    0.3 -      u_prefetch   u_prefetch   u_prefetch/u_issue/ar_addr_q
       1     72.1   17-17    1.5 -      u_tx_seg     u_tx_seg     u_tx_seg/u_send/run_head
       1     80.0   10-10    7.7 -      port         u_tx_seg     u_tx_seg/u_send/q_count
       1     90.1     9-9    1.2 -      u_tx_seg     u_tx_seg     u_tx_seg/u_send/l0_word
       2     91.3   17-17    0.3 -      u_rx_path    u_rx_path    u_rx_path/u_burst/page_q
       1     98.3     8-8    6.1 -      port         u_tx_seg     u_tx_seg/u_send/frames_out
       2    100.4   21-21    0.3 -      u_rx_path    u_rx_path    u_rx_path/u_sched/addr_up_q
       2    100.5   19-19    0.4 -      u_tx_seg     u_tx_seg     u_tx_seg/u_plan/p_beat_next
      43    101.0     8-9   14.8 -      port         u_axi_arb    u_axi_arb/u_w_slice/out_data_q
       3    103.6   19-20    0.6 -      u_tx_seg     u_tx_seg     u_tx_seg/u_sched/pick_ring

The classes that the plan expects to grow with the ring count were looked up in a longer report of the
3,000 worst endpoints (``PATH_COUNT=3000``, same script and stage):

.. code-block:: text

   paths    worst   depth  wire% macro  start unit   end unit     endpoint register
       4    103.6   19-20    0.6 -      u_tx_seg     u_tx_seg     u_tx_seg/u_sched/pick_ring
      32    135.4   11-17    1.0 -      u_ring_mgr   u_prefetch   u_prefetch/u_pick_arb/mask_q
      99    140.4    9-16    0.6 -      u_ring_mgr   u_ring_mgr   u_ring_mgr/ring.slot.u_ring/credit_counter.count
       1    142.3   13-13    3.4 -      u_rx_path    u_rx_path    u_rx_path/u_input/keep
     128    145.4   11-14    0.5 -      u_rx_path    u_rx_path    u_rx_path/u_stage/pos_q

The HopID match (``u_input/keep``) and the staging write position (``u_stage/pos_q``) have about 140 ps to
spare in their one cycle, and the ring-select broadcast into the credit counters 140 ps.

The worst class is the prefetch issue's AXI read address, behind the per-ring multiplexers of the 32 rings'
issue pointers, 20 to 22 cells deep with almost no wire delay. The round-robin picker of the transmit
scheduler (``pick_ring``) is at +103.6 ps. No memory lies on any of the 100 paths.

Decision
--------

Every path met the period at placement, so no threshold-voltage, sizing, placement or RTL change was made, and
the derivative's patch holds the ring count alone. The layout went on to the clock tree and routing (run 30).
