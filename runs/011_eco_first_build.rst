Kit-update ECO, first build and sign-off
========================================

Run 15 is the first build of the ECO (``make eco``) on the frozen routed database of run 11, followed by the
whole sign-off of ``signoff/hia_eco.toml`` at ``-j 8`` on the kit update's extraction rules and the ECO's own
checks.

The stages took 5 minutes at four threads: swap 31 s, repair 135 s, route 73 s, finish 35 s and the GDS 28 s.

.. code-block:: text

   replaced INVx1_ASAP7_75t_R: 10653
   replaced INVx1_ASAP7_75t_SL: 211
   replaced INVx1_ASAP7_75t_L: 592
   replaced cells shifted by legalization: 6117
   nets with changed pins: 23178, wires taken off: 21916
   router violations: 0

Every ``INVx1`` became an ``INVx2`` of its Vt. Legalization with every other cell locked shifted 6,117 of them,
and moved 25 cells up to 5.1 um, where no wider gap lay nearer. The repair on global routes found no setup miss;
it resized 177 cells and added 358 buffers for hold at FF with a margin of 12 ps. The router's first pass met
1,543 markers on the 23,178 rerouted nets, and the fifth pass left none.

The sign-off passed every check but ``record``, which failed because ``runs/signoff.csv`` had no row for
``hia_eco`` yet. The release run writes those rows.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1655 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hia_eco: run once with --record, and commit it
   SIGNOFF FAIL hia_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

=============================== ================== ================== ================================
Figure                          Frozen, run 11     ECO, run 15        Note
=============================== ================== ================== ================================
Setup, func, SS                 +65.6 ps           +56.2 ps           updated rules
Hold, FF                        +7.5 ps            +9.2 ps
Wire capacitance, SS            68.2 pF            76.6 pF            1.124 times
Clock latency, sign-off, SS     201.6 ps           207.9 ps           skew 23.1 ps
Power, TT                       108.1 mW           108.7 mW           estimate
Static IR drop, VDD             1.79%              1.79%              estimate
DRC markers judged              0                  0                  43,579 stock markers
Router violations               0                  0
Placed cells                    68,233             68,591
Cells resized, moved, added     \-                 11,633, 6,277, 358 sign-off's frozen figures
Nets rerouted                   \-                 18,816
=============================== ================== ================== ================================

The ECO's own checks on the same build:

.. code-block:: text

   PASS banned        none of the 116 banned masters among the 68600 instances of build/eco/hia_final.v
   PASS unmoved       99.6% of 56777 legal logic cells unmoved in build/eco/final.def (at least 90%),
                      88.4% of all 390241 legal instances with fill and taps
   PASS macros        9 of 9 macros at their start location and orientation and FIXED
   scan-sim PASS: 17 chains
   FOUR-STATE PASS: 668 clk and 124 pclk cycles checked
   slvt-eco PASS: at most 32%   (SLVT 2.7%)

The sign-off counts 6,277 cells moved where the project's check counts 235 legal cells. The sign-off's figure
includes the 6,117 replaced inverters that legalization shifted, which the unmoved share leaves out by its
definition (specification, section Unmoved cells). Fill is taken out and put back by the ECO, and 45,092 of the
frozen layout's 329,264 fill cells are not found again with the same master and place. That 13% of changed fill
brings the share with fill and taps down to 88.4%. Where the changed fill lies was not examined.
