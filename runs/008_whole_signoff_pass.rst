Whole sign-off of the memory grid layout
========================================

Run 11 is ``make signoff`` with ``SIGNOFF_RECORD=1`` at commit ``68be9aa`` with the pending list emptied (as
committed with this record): the layout of run 10, rebuilt by ``make gds`` in the main build folder, then
``signoff run signoff/hia.toml -j 8 --record`` (36 minutes), then the project's own checks. The sign-off
ended ``SIGNOFF PASS``, and its figures were written to ``runs/signoff.csv``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  crossings    6 of 6 items passed, 601 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  bench        16 of 16 items passed, 925 s
   PASS  coverage     3 of 3 items passed, 939 s
   PASS  electrical   13 of 13 items passed, 966 s
   PASS  slack        39 of 39 items passed, 972 s
   PASS  power        4 of 4 items passed, 1525 s
   PASS  gatesim      24 of 24 items passed, 1756 s
   PASS  drc          3 of 3 items passed, 1831 s
   PASS  routing      6 of 6 items passed, 1889 s
   PASS  ir           2 of 2 items passed, 1898 s
   PASS  clocks       16 of 16 items passed, 2108 s
   PASS  mutants      2 of 2 items passed, 2139 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hia: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Fifteen of the 28 passing checks are shown; lock, size, placement, design, grid, macros, parasitics, corners,
rtl, exceptions, constrained, sdc and goals passed too.)

=========================== ==================== ==================================================
Figure                      Value                Note
=========================== ==================== ==================================================
Setup slack                 +65.6 ps             SS, func; shift +7,233 ps
Hold slack                  +7.5 ps              FF, both modes; +29.4 ps at SS
Clock latency, clk          201.6 ps mean at SS  skew 20.2 ps, port skew 8.9 ps, clock slew 37.7 ps
Power                       108.1 mW             TT, workload run; memories 79.6 mW (estimate: typical-only
                                                 Liberty and the limits' 3 mW a memory)
Static IR drop              1.79% (12.5 mV) VDD  1.11% (7.7 mV) VSS, both at the ring manager's memory
Router violations           0
DRC markers judged          0                    43,494 in rules that stock blocks break too, not judged
Cells placed                68,233               57,761 logic cells; 57,882 at the sign-off's synthesis
Mutants caught              29 of 30, 18 of 20
Coverage                    98.1% lines          97.6% branches
=========================== ==================== ==================================================

The project's own checks that followed, in the same ``make signoff``:

.. code-block:: text

   SCAN PASS: 17 chains
   scan_crossed_links: failed as expected on chain 2 chain 9 (2 s)
   FOUR-STATE PASS: 668 clk and 124 pclk cycles checked
   four_state_credit_no_reset: failed as expected, unknown sw_rx_crd_valid (0 s)
   PASS insertion/clk    slow: max 223.7 ps, mean 201.7 ps over 18905 pins, limit 350 ps
   PASS skew/clk         slow: 31.3 ps (192.4 to 223.7), limit 80 ps
   PASS insertion/clk    fast: max 147.7 ps, mean 133.0 ps over 18905 pins, limit 350 ps
   PASS skew/clk         fast: 23.0 ps (124.7 to 147.7), limit 80 ps
   clock_tight_limits: no FAIL for insertion/clk at fast
   slvt-final-selftest PASS: an all-SLVT netlist fails
   PASS utilization   55.4% of 24390 um2 (54 +-2)
   PASS aspect        die 223.02 x 111.51 um (2.000), core 2.000, wider than tall
   floorplan_rotated_macro_moved_pin: fails as expected on macros pins
   10 passed, 1 failed

One step failed: the clock check's bad case. Its insertion limit of 150 ps was meant to lie far under the tree,
but this tree reaches only 147.7 ps at FF (151.9 ps in run 7), so the case no longer failed there. The check
itself read the layout correctly; the case was too close to the layout's figure. Its limit is now 100 ps, and
``make check-clock-selftest`` on the same layout then failed both items at both corners as required (below).
The SLVT share of the routed netlist is 2.8% (1,892 SLVT, 1,346 LVT and 65,318 RVT cells).

.. code-block:: text

   make check-clock-selftest, case limits 100 ps and 5 ps, same layout:
   FAIL insertion/clk    slow: max 223.7 ps, mean 201.7 ps over 18905 pins, limit 100 ps
   FAIL skew/clk         slow: 31.3 ps (192.4 to 223.7), limit 5 ps
   FAIL insertion/clk    fast: max 147.7 ps, mean 133.0 ps over 18905 pins, limit 100 ps
   FAIL skew/clk         fast: 23.0 ps (124.7 to 147.7), limit 5 ps
   clock_tight_limits: fails as expected on insertion/clk skew/clk

Run 12 drew a second sample of the deck's windows on the same layout, as a review of the drc check:
``signoff run signoff/hia.toml --only drc --seed 2 -j 8``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 801 s
           note: the deck ran on 56 of the die's 276 windows; --seed draws others
           note: 41529 markers lie in 14 rules that stock blocks break too, and are not judged
