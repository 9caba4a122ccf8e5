Speed grade hia_fast, first whole sign-off
==========================================

Run 26 is ``signoff run signoff/hia_fast.toml -j 8`` on the layout of run 25 (commit ``a647123``, whose layout
scripts and settings are those of release 1.2), with the hand-off views of ``make handoff-hia_fast`` beside it
and the speed grade's project checks run by hand at the same time. For its first half a CI run of the same
commit shared the machine. Every check passed but ``record``, because ``runs/signoff.csv`` held no row of the
speed grade yet:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 788 s
   PASS  slack        39 of 39 items passed, 818 s
   PASS  bench        16 of 16 items passed, 2059 s
   PASS  power        4 of 4 items passed, 2164 s
   PASS  routing      6 of 6 items passed, 2214 s
   PASS  coverage     3 of 3 items passed, 2278 s
   PASS  clocks       16 of 16 items passed, 2502 s
   PASS  ir           2 of 2 items passed, 2537 s
   PASS  mutants      2 of 2 items passed, 2614 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hia_fast: run once with --record, and commit it
   figures: bench_tx_packet_cycles=16.36 bench_rx_packet_cycles=16.27 ... synth_cells=55596 die_area_um2=24869
            cell_area_um2=11986 power_mw=120.15 period_ns=0.833 setup_slack_ns=0.068989 hold_slack_ns=0.01041 ...
   SIGNOFF FAIL hia_fast (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The worst setup path at SS runs from ``sw_rx_valid`` into ``u_rx_path/u_input/in_data[107]`` (+69.0 ps), and
the worst hold path at FF ends at the scan input of ``u_rx_path/u_input/head_hopid[0]`` (+10.4 ps). The slew
misses of run 23 are gone, with the scan enable tree's top level at its drawn size.

The project's checks on the same layout all passed:

============================================ ===========================================================
Check                                        Result
============================================ ===========================================================
``hia_fast-check-memory-hold``               +36.0 ps at ``u_stage_b1_hi`` ``wdata_in[14]``, 0 of 744
                                             timed inputs under 20 ps, both modes
``hia_fast-check-clock``                     insertion 235.8 ps SS, 158.7 ps FF; skew 27.9 ps SS,
                                             23.8 ps FF
``hia_fast-check-banned``                    none of the 116 banned masters in the netlist or the DEF
``hia_fast-slvt-final``                      SLVT 3.1%, LVT 3.0%, RVT 93.9% of 66,091 cells
``hia_fast-check-floorplan``                 utilization 55.9%, the outline, pins, macros, 17 chains
``hia_fast-scan-sim``, ``scan-sim-final``    17 chains shift on the placed and the routed netlist
``hia_fast-four-state-final``                every output known after both resets, on the routed netlist
``check-pins-hia_fast``                      895 pins, 934 shapes and the pin order equal ``hia``'s
============================================ ===========================================================

The bench measures 16.36 cycles per packet to transmit and 16.27 to receive at 833 ps, against 16.27 and 16.32
for ``hia`` at 943 ps. The RTL is the same, and the bench's own models of AXI and the switch are timed in
nanoseconds, so a faster clock moves their answers by a cycle here and there. Coverage reads 97.9% of lines and
97.4% of branches, against 98.1% and 97.6% for ``hia``, for the same reason. The same two mutants survive.

Power on the workload is 120.1 mW at TT, against 108.1 mW for ``hia``: the clocked nodes switch 13% more often,
and the speed grade has 2% more cell area (11,986 um2 against 11,773). Static IR drop is 1.94% (13.6 mV) on VDD and 1.20% (8.4 mV) on VSS,
both at the ring manager's memory. Both are estimates, because the memories have a typical view only.

The record check can't pass before the speed grade's figures are in ``runs/signoff.csv``, which the recorded
run of release 1.2 writes (run 27).
