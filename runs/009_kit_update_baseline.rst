Frozen layout on the updated kit
================================

Run 13 times the frozen routed layout of run 11 (``build/pnr/final.def``, unchanged) on the kit update that
``make kit`` writes, as the baseline of the ECO. The sign-off ran its slack, electrical and clocks checks with the
ECO's configuration pointed at the frozen layout, so that every corner is extracted by the updated rules:

.. code-block:: text

   signoff run signoff/hia_eco.toml -D eco=build/pnr --only slack,electrical,clocks -j 4 --out build/so_baseline

   PASS  electrical   13 of 13 items passed, 1084 s
   PASS  slack        39 of 39 items passed, 1089 s
   PASS  clocks       16 of 16 items passed, 2195 s
   SIGNOFF PARTIAL hia_eco (not signed off): 3 passed

The banned instances were counted by ``make report-eco-banned`` and the clock tree by ``make
check-clock-baseline`` (one session a corner, parasitics extracted by the updated rules).

=============================== ================ ===================
Figure                          Frozen, run 11   Updated kit, run 13
=============================== ================ ===================
Setup, func, SS                 +65.6 ps         +60.0 ps
Setup, shift, SS                +7,233 ps        +7,223 ps
Hold, both modes, FF            +7.5 ps          +9.6 ps
Hold, both modes, SS            +29.4 ps         +29.9 ps
Clock latency, sign-off, SS     201.6 ps         208.2 ps
Clock skew, sign-off            20.2 ps          22.3 ps
Port skew                       8.9 ps           9.7 ps
Clock slew                      37.7 ps          39.0 ps
Insertion, clock check, SS / FF 223.7 / 147.7 ps 230.4 / 152.3 ps
Skew, clock check, SS / FF      31.3 / 23.0 ps   32.7 / 23.6 ps
Slew, capacitance, fanout       pass             pass
Banned instances                \-               11,456
=============================== ================ ===================

The banned instances are all ``INVx1``: 10,653 RVT, 592 LVT and 211 SLVT. No buffer below x2 and no large
AND-OR or OR-AND cell is in the netlist, because the flow's dont-use list had kept the ``*xp*`` cells out.

The worst setup path stays in the prefetcher's address adder, from ``u_prefetch/u_issue/issue_q[1]`` through 20
OR and AND-OR stages to ``ar_addr_q[47]``, 1.0147 ns of arrival against a required time of 1.0746 ns. The worst
hold path at FF is a scan input, from ``u_rx_path/u_align/ring[6].partial_q[7]`` to the ``SI`` pin of
``ring[3].partial_q[7]``:

.. code-block:: text

   0.1645   data arrival time
   0.1549   data required time
   0.0096   slack (MET)

Hold improves by 2.1 ps because the data wires gain more delay from the extra capacitance than the clock's
shared branches do. The wire capacitance read by the sign-off rises by the update's factor on M2 to M7 only, so
the clock tree stays within 350 ps and 80 ps and needs no change in the ECO. What the ECO must mend is the
11,456 banned inverters; slack leaves room for it.
