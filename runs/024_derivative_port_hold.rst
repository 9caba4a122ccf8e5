Derivative hia16, hold at the registers behind input ports
==========================================================

Run 30 left +3.9 ps of hold at FF, on five registers behind input ports (run 30's record, section Hold). Their
data leaves the port at the budget's reference, the mean register arrival, while their capture clock arrives up
to 16.5 ps later, and detailed routing took 8 ps of the repair's 12 ps margin.

Fix
---

The level setting ``HIA_PORT_HOLD_PS`` (20 in ``levels/hia16.mk``, empty for the other levels) gives the clock
pins of the registers that the data inputs reach the uncertainty that makes hold repair aim at 20 ps there,
after the clock tree and at global routing, and restores the constraints' 8 ps afterwards, in the way the
memory inputs get their target. The registers are found by walking the netlist forward from every input port
but the clocks, resets, ``scan_en`` and ``test_mode``, through buffers and logic up to the first register;
clock gates and memories end the walk. The walk found 797 registers. With the setting empty the repair runs the
same commands as before, so the other levels are unchanged.

Run 31 rebuilt ``hia16`` from the clock tree on (``make hia16-gds``) and ran the sign-off's ``slack`` check
alone (``signoff run signoff/hia16.toml --only slack``).

Result
------

.. code-block:: text

   final, extracted
     slow  setup WNS     63.2 ps  TNS        0.0 ps  hold WNS     31.1 ps  TNS        0.0 ps
     fast  setup WNS    234.0 ps  TNS        0.0 ps  hold WNS      9.5 ps  TNS        0.0 ps

   PASS  slack        39 of 39 items passed, 551 s
   figures: period_ns=0.943 setup_slack_ns=0.069592 hold_slack_ns=0.009004

===================================== ============ ============
Figure                                Run 30       Run 31
===================================== ============ ============
Setup, SS, sign-off                   +78.0 ps     +69.6 ps
Hold, FF, sign-off                    +3.9 ps      +9.0 ps
Hold buffers after the tree           5,048        5,324
Hold buffers at global routing        1,717        1,670
Utilization after routing             58.7%        58.8%
===================================== ============ ============

No port path is among the worst hold paths any more. The worst, +9.0 ps, is a scan link from
``u_rx_path/u_input/in_data[109]`` to the scan input of ``u_tx_seg/u_buf_lo/rd_data_q[12]``, and the next ones
are register paths inside the prefetcher and the ring manager at +9.3 to +10.0 ps, where the flow's own 12 ps
margin is what routing leaves. Setup lost 8.4 ps and still has 69.6 ps. The whole sign-off of this layout is
run 32.
