Derivative hia16, first full pass
=================================

Run 30 took the trial's placed layout (run 29) through scan, the clock tree, routing and GDS with the flow as
it stands (``make hia16-gds``, four threads, about five minutes of stage time), wrote the hand-off views
(``make handoff-hia16``), and ran the whole sign-off once (``signoff run signoff/hia16.toml -j 8``, 47 minutes)
beside the project's checks of the routed layout. No setting was changed against the level's after the trial.

Layout
------

The flow's own extracted report after routing:

.. code-block:: text

   final, extracted
     slow  setup WNS     65.3 ps  TNS        0.0 ps  hold WNS     24.0 ps  TNS        0.0 ps
     fast  setup WNS    234.7 ps  TNS        0.0 ps  hold WNS      7.3 ps  TNS        0.0 ps
   utilization 58.7 %

Hold repair inserted 5,048 buffers after the clock tree and 1,717 more at global routing, and the router left
no violation. The routed netlist holds 77,453 instances without fill.

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hia16: run once with --record, and commit it
   SIGNOFF FAIL hia16 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check passed but ``record``, which needs the derivative's first recorded run. It stands in
``signoff/pending`` until then, and ``signoff run --only record`` reads it as open. The figures:

============================== ===================== =======================================================
Figure                         hia16, run 30         Source
============================== ===================== =======================================================
Setup, both modes, SS          +78.0 ps              sign-off ``slack``
Hold, both modes, FF           +3.9 ps               sign-off ``slack``, ``axi_rid[1]`` into
                                                     ``u_axi_arb/r_id_q[1]``
Memory inputs, hold at FF      +29.7 ps, 0 of 744    ``make hia16-check-memory-hold``
                               under 20 ps
Clock insertion, SS / FF       245.0 / 159.8 ps      ``make hia16-check-clock``
Clock skew, SS / FF            37.3 / 26.4 ps        the same
SLVT share                     3.2%                  ``make hia16-slvt-final``
Banned masters                 none in 77,453        ``make hia16-check-banned``
                               instances and the DEF
Static IR drop, VDD / VSS      1.28% / 1.24%         sign-off ``ir`` (estimate)
Power on the workload, TT      110.9 mW              sign-off ``power`` (estimate)
Cell area, routed              13,942 um2            sign-off ``placement``
Mutants                        29 of 30, 19 of 20    sign-off ``mutants``
Coverage, lines / branches     98.2% / 97.7%         sign-off ``coverage``
============================== ===================== =======================================================

The project's checks of the routed layout all passed: clock, memory hold, banned masters, SLVT, floorplan and
scan (17 chains, 16 of 1,370 or 1,371 flip-flops and the ``pclk`` chain of 91), the scan shift through the
placed and routed netlists, the four-state reset on the routed netlist, and the pin order against ``hia``'s
(893 signal pins).

The four-state run first failed on the routed netlist, on its own expectation: it read CONFIG as at 12 rings
(0x10 read, 0x0C expected). The check now takes the level's ring count and passed with CONFIG 0x10 and the
reset vector 31 of receive ring 15 at 0x3E8.

Hold
----

Five endpoints have less than 10 ps of hold at FF, all registers behind input ports: ``axi_rid[1]`` and
``axi_rlast`` into the AXI read slice (+3.9 and +5.4 ps) and three bits of ``sw_tx_crd_hopid`` into the ring
manager (+6.7 to +7.4 ps). Their data leaves the port at the budget's reference, the mean register arrival
(133.3 ps at FF), and reaches the register through one input buffer in 30 ps, while the capture register is
clocked 16.5 ps later. The repair gave these paths its 12 ps margin at global routing, and detailed routing
with the updated kit's wire capacitance took it down to 4 ps. No limit is broken. Run 31 repaired the registers
behind the input ports to 20 ps of hold, which lifted the worst hold to +9.0 ps.

The same two mutants as in ``hia`` survive: number 16 of this draw is ``hia``'s mutant 15 (``run[g]`` stuck at
1 in the receive descriptor's clock gate enable), here on receive ring 2, and 107 is unchanged.
