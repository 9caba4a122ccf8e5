Memory grid and scan enable groups
==================================

Run 8 left the static IR drop at 5.26% on VDD and 3.81% on VSS at the ring manager's memory. The signoff's
current file of that run (``ir/VDD.current.csv``) showed where it went: 8.0 mA through one M6 to M7 via array at
(101.3, 12.2), 4.6 mA along 1.1 um of the 0.288 um M6 strap beside it and 4.9 mA up 3.5 um of the 0.544 um M7
strap to the M8 strap. At 1.32 ohm per um of that M6 strap and 0.74 ohm per um of that M7 strap, those two
pieces alone account for most of the 36.8 mV. The memory's current had only the core's M6 and M7 straps, at a
10.8 um pitch, to reach M8.

Run 9 (commit ``24f0c80``): the macro grid adds M6 straps at a 2.16 um pitch and M7 straps at 4.32 um over each
memory, with M6 to M7 and M7 to M8 connections at a 78 nm cut pitch, and no via stack. Judged with
``signoff run signoff/hia.toml --only drc,ir,grid,routing,electrical,slack -D build=...``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 187 s
   FAIL  electrical   11 of 13 items passed, 562 s
           fail slew/func/SS: 7 pins over; worst scan_en_level1_61/A 0.3391 ns (at most 0.32), scan_en_level1_60/A 0.3374 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 566 s
   PASS  routing      6 of 6 items passed, 1349 s
   FAIL  ir           2 of 3 items passed, 1465 s
           fail pending/drop/*: nothing fails under the pending row hia:ir:drop/*: remove the row
   PASS  drc          3 of 3 items passed, 1466 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others

The drop fell to 1.79% (12.5 mV) on VDD and 1.11% on VSS; the IR row left the pending list. The slew misses were
the same kind as in run 7: all seven pins are inputs of the scan enable tree's first level above the leaves,
driven by a second-level net. That net, ``scan_en_level2_10_out``, ran from x = 25 um to x = 207 um, because
each level above the leaves took six buffers in chain order, and chain order jumps across the die between
chains. The buffers on it had also been sized down to BUFx2 by the design repair, which saw the short estimates.

Run 10 (commit ``fe55568``): the levels above the leaves are grouped by place (the set halved across its longer
side until each part holds six), and the design repair on global routes keeps a 10% slew margin for the
difference between the router's estimates and the extracted wires. ``--only electrical,slack,clocks`` on that
layout, stopped during the clocks check to start the whole run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 482 s
   PASS  slack        39 of 39 items passed, 485 s

The flow's own report after routing read setup +60.9 ps at SS and hold +8.4 ps at FF, and the router left no
violation. The same layout, rebuilt in the main build folder, gave a DEF equal byte for byte. Its whole sign-off
is run 11 (record 008).

=========================== ================= ================= =================
Figure                      Run 8             Run 9             Run 10
=========================== ================= ================= =================
Static IR drop, VDD         5.26%             1.79%             see run 11
Static IR drop, VSS         3.81%             1.11%             see run 11
Setup slack, SS             +53.9 ps          +74.7 ps          pass (see run 11)
Hold slack, FF              +8.0 ps           +7.7 ps           pass (see run 11)
Slew overs                  none              7 pins, 339 ps    none
DRC markers judged          none              none              see run 11
Router violations           0                 0                 0
=========================== ================= ================= =================
