Placement at 12 rings
=====================

The netlist of ``RINGS`` = 12 was taken through the floorplan, the power grid, the scan swap, global placement,
stitching and detailed placement (``make report``), four threads. The outline is still computed from the scan
netlist: 10,741 um2 of cells and 2,349 um2 of memories gave a core of 220.32 x 110.16 um at 53.9%.

Timing is at SS with 5% derates, 30 ps of setup uncertainty and ideal clocks.

====================== ============================= ===========================
Figure                 First placement, 16 rings      This run, 12 rings
====================== ============================= ===========================
Worst setup slack      +0.6 ps                        +96.4 ps
Total negative slack   0                              0
Worst hold slack       -6.5 ps (before repair)        -6.6 ps (before repair)
Instances with taps     72,095                         65,341
Starting utilization   55.3%                          55.2%
SLVT share             1.6%                           1.3%
====================== ============================= ===========================

The first placement's worst path ran from ``rst_n`` through the asynchronous set of the reset pipeline register
into the gating of the AXI valid outputs, a port-to-port path. The valids and readies are now registered at the
port, and that path is gone. The worst paths of this run are inside units:

.. code-block:: text

    96.4    22  u_rx_path  u_rx_path/u_burst/page_q[1] -> u_rx_path/u_burst/page_q[39]
   102.4     7  u_tx_seg   u_tx_seg/u_send/h_pdf[1] -> u_tx_seg/u_send/l0_word[2]
   105.2    12  u_rx_path  u_rx_path/u_sched/addr_q[0] -> u_rx_path/u_sched/low_sum_q[8]
   106.6    22  u_prefetch u_prefetch/u_issue/issue_q[1] -> u_prefetch/u_issue/ar_addr_q[47]

The placement target of this stage (worst setup slack no worse than -47 ps) is met with margin. Hold is not
repaired before the clock tree. The flow's CI checks found one unconstrained endpoint in shift mode
(``u_apb/prst_q``, fed by ``presetn`` through the reset bypass), which the shift constraints now cover by holding
both resets released.

Not run at this stage: clock tree, routing, extraction and the fast corner.
