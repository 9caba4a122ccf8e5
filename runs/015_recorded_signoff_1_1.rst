Release 1.1, recorded run
=========================

Run 20 is ``SIGNOFF_RECORD=1 make signoff`` (8 sign-off jobs, the script's default) on a clean clone of commit
``155f0ef`` with an empty build folder, on a new machine. It built the frozen layout, the kit update and the ECO
from committed files, ran both whole sign-offs with the record written, and every project check with its bad
case. It took 127 minutes, and all 34 steps passed. For its first 30 minutes a CI run of the same commit shared
the machine.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1395 s
   PASS  ir           2 of 2 items passed, 1723 s
   PASS  mutants      2 of 2 items passed, 1811 s
   figures: ... synth_cells=57882 die_area_um2=24869 ... power_mw=108.08 period_ns=0.943 setup_slack_ns=0.065565 hold_slack_ns=0.00746 ...
   SIGNOFF PASS hia: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 580 s
   PASS  bench        16 of 16 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 2202 s
   PASS  ir           2 of 2 items passed, 2217 s
   figures: ... synth_cells=68233 die_area_um2=24869 ... power_mw=108.96 period_ns=0.943 setup_slack_ns=0.056359 hold_slack_ns=0.008546 ...
   SIGNOFF PASS hia_eco: 30 passed; not applicable: antenna, levels, faults, record
   ...
   34 passed, 0 failed

``hia``'s figures equal run 17's. The ECO's equal run 19's, whose DEF went with the replaced machine and was
not compared; the picture ``make picture-eco`` draws from this run's ECO is byte for byte the one drawn from
run 19's. ``runs/signoff.csv`` changed in five of the ECO's rows (cell area, hold and setup slack, power, wire
length), against release 1.0's ECO.

Mutants
-------

The bench took 8.6 s of Verilator wall time for its twelve runs (the sum of the walltime lines of the sign-off's
bench logs). The mutants check now catches mutant 101 in
the credits run:

.. code-block:: text

   15,all,survived,,"rtl/hia_rx_desc.v:133: u_ring_mgr.ring[18].slot.u_ring.run stuck at 1 in 'arrived[g] & run[g]', ..."
   101,control,caught,test=credits,"rtl/hia_tx_plan.v:232: 'run_sel & credit_sel' stuck at 0, in the logic of u_tx_seg.u_plan.commit_stop"
   107,control,survived,,"rtl/hia_prefetch.v:280: u_ring_mgr.ring[0].slot.u_ring.rst stuck at 0 as the condition of 'if (rst) begin', ..."
   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see .../signoff_whole/mutants/mutants.csv
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see .../signoff_whole/mutants/mutants.csv

Mutants 15 and 107 survive. The verification document, section Mutants, gives the argument for each and the run
that reaches its case. The three faults were built again on this machine on copies of the RTL, each with only
the fault, and run in Verilator outside the sign-off: mutant 101 failed the credits run at cycle 7247, mutants
15 and 107 passed the disable and resets runs, and a copy of the unmodified RTL with a display on each fault's
condition reached mutant 15's case 4 times in the disable run and mutant 107's 4 times in the resets run.
Mutant 107 acts on ``write_q`` alone: a copy that takes the whole reset branch of that block away (``beat_q``
and the done flags too) fails the resets run (``transmit ring 0 frame 0 packet 0 byte 0``), which is a
different and stronger fault.

The ECO's project checks
------------------------

.. code-block:: text

   PASS unmoved/logic 99.2% of 56777 legal logic cells unmoved in build/eco/final.def (at least 90%)
   PASS unmoved/all   95.4% of all 390241 legal instances unmoved, fill and taps included (at least 90%)
   PASS unmoved/taps  4191 of 4191 tap cells unmoved (all of them)
   FAIL unmoved/all   88.4% of all 390241 legal instances unmoved, fill and taps included (at least 90%)   [1.0 ECO, bad case]
   PASS hold/func          fast: worst 26.9 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[5], 0 of 744 pins under 20 ps
   PASS hold/shift         fast: worst 26.9 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[5], 0 of 744 pins under 20 ps
   FAIL hold/func          fast: worst 7.5 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[4], 90 of 744 pins under 20 ps   [hia, bad case]
   PASS insertion/clk    slow: max 230.1 ps, mean 208.0 ps over 18905 pins, limit 350 ps
   PASS skew/clk         slow: 32.5 ps (197.6 to 230.1), limit 80 ps

=============================== =============== =============== =============================
Figure                          ``hia``         ``hia_eco``     Source
=============================== =============== =============== =============================
Setup, SS                       +65.6 ps        +56.4 ps        sign-off ``slack``
Hold, FF                        +7.5 ps         +8.5 ps         sign-off ``slack``
Worst memory input hold, FF     +7.5 ps         +26.9 ps        ``check-eco-memory-hold``
Static IR drop, VDD             1.79%, 12.5 mV  1.79%, 12.5 mV  sign-off ``ir`` (estimate)
Static IR drop, VSS             1.11%, 7.7 mV   1.11%, 7.8 mV   sign-off ``ir`` (estimate)
Power, TT                       108.1 mW        109.0 mW        sign-off ``power`` (estimate)
Cell area                       11,773 um2      12,045 um2      sign-off figures
DRC markers judged              0               0               43,494 and 43,707 stock
=============================== =============== =============== =============================

The worst VSS drop of ``hia_eco`` lies at ``input3382`` near the east edge, and ``hia``'s at the ring manager's
memory. Both reports note what the sign-off left out: typical-only memory views, no LVS deck for asap7, the drc
deck on 56 of 276 windows, and equivalence and ``rtl`` only with ``scan_en`` and ``test_mode`` at 0.
