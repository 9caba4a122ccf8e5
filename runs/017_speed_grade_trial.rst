Speed grade hia_fast, trial at 833 ps
=====================================

Run 22 synthesized the frozen RTL at 833 ps on the updated kit and took it through placement, scan stitching
and the placement report (``make hia_fast-report``), with the level's settings from ``levels/hia_fast.mk``: the
kit update's banned masters in the dont-use list of synthesis and of every stage, its layer RC for the wire
estimates, and the constraints at 833 ps with port budgets of 415 ps (AXI, interrupts) and 336 ps (switch
streams). Scan flops, the instantiated clock gates, 5% derates and 30 ps of setup uncertainty were in. No
setting was changed against ``hia`` other than the level's.

Synthesis estimated the clock met with 4 ps to spare, by its own estimate of wires, clock tree and port
buffers. It gave 55,605 cells, 18,975 of them flip-flops, 11,902.6 um2 of cell area and 1.5% SLVT, against
1.7% for ``hia``.

Paths at placement
------------------

The placed layout met the period at SS with ideal clocks, so it was within the trial's bar of 5% of the period
(-42 ps) with no fix:

.. code-block:: text

   worst setup slack      11.4 ps
   total setup slack       0.0 ps
   worst hold slack       29.8 ps
   cells                 60109   11394.8 um2
   utilization            56.4 %  (cells and macros)
   slvt share              1.4 %  of cells

``make hia_fast-path-classes`` sorted the 100 worst setup endpoints of ``clk`` into classes by start unit, end
unit and endpoint register, with the logic depth, the share of the path's delay spent in wires and whether a
memory is on the path:

.. code-block:: text

   paths    worst   depth  wire% macro  start unit   end unit     endpoint register
       2     11.4     6-7    9.2 -      port         u_tx_seg     u_tx_seg/u_send/space
       2     11.6    9-10    7.1 -      port         u_tx_seg     u_tx_seg/u_send/q_count
       1     18.0   17-17    2.3 -      u_tx_seg     u_tx_seg     u_tx_seg/u_send/run_head
       3     28.4   15-17    0.3 -      u_rx_path    u_rx_path    u_rx_path/u_burst/page_q
       1     55.3     8-8    9.5 -      port         u_tx_seg     u_tx_seg/u_send/frames_out
       1     57.7     7-7   11.6 -      port         u_axi_arb    u_axi_arb/u_ar_slice/skid_valid_q
      29     62.8     9-9    5.1 -      port         u_tx_seg     u_tx_seg/u_send/sw_data
       2     63.0   23-23    1.7 -      u_prefetch   u_prefetch   u_prefetch/u_issue/ar_addr_q
       2     68.6   19-19    0.3 -      u_rx_path    u_rx_path    u_rx_path/u_sched/addr_up_q
      49     69.1     6-8    7.6 -      port         u_axi_arb    u_axi_arb/u_w_slice/out_data_q
       2     72.3     3-3   11.5 -      u_axi_arb    port         axi_wstrb
       1     74.3   19-19    0.6 -      u_tx_seg     u_tx_seg     u_tx_seg/u_plan/b_next_beat
       4     78.9   13-13    0.3 -      u_prefetch   u_prefetch   u_prefetch/u_issue/entry_low
       1     80.1   14-14    2.6 -      u_axi_arb    u_axi_arb    u_axi_arb/u_w_slice/out_data_q

Three classes lead. The switch's ``sw_tx_ready`` input reaches the transmit header send's queue counters and
data register after its 336 ps budget (``u_send/space``, ``q_count``, ``sw_data``), in 6 to 10 cells with 5 to
9% of the delay in wires. The transmit header send's ``run_head`` state, the receive burst page register
(``u_burst/page_q``), the receive scheduler sums (``u_sched/addr_up_q``) and the prefetch issue address
(``u_issue/ar_addr_q``) are deep logic inside one unit, 15 to 23 cells with under 3% in wires. The AXI write
data slice takes ``axi_wready`` after its 415 ps budget. No memory lies on any of the 100 paths, so the macro
places of ``hia`` stay.

The path report counts cells. Its slack is that of ``openroad`` on the placed DEF, which reads the ``ar_addr_q``
class 5 ps better than the flow's own report above.

Decision
--------

No class needed a fix before the clock tree: every path met the period at placement, and the flow's own repair
after the tree left +35.1 ps at SS (run 23). The levers of the trial (threshold voltage, sizing, placement
around the memories, the clock tree) were not used, and no RTL change was made.
