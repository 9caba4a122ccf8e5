Recorded sign-off of the credit records
=======================================

Run 38 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``63576de`` beside the lock, with an empty
build folder and an empty HOME: the four layouts from the RTL with the credit records, their hand-off views,
the four whole sign-offs one at a time and the project's checks of each level. It took 204 minutes.

.. code-block:: text

   SIGNOFF OPEN hia (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hia_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia16 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record
   54 passed, 7 open on listed misses, 0 failed, of 61 steps

Every level is open on the rows of ``signoff/pending`` alone, and every check outside them passed, the lock
check included. The open items are the same at every level:

- ``bench``: the locked runs ``registers``, ``errors`` and ``disable`` fail (13 of 16 items), as in run 37's
  record. ``gatesim``: the same three runs fail on both netlists (18 of 24 items).
- ``coverage`` and ``mutants``: no verdict, since a locked run fails with no mutant on. The coverage check ran
  the second testbench, whose seven runs passed at every level (``short_frames_both`` 18.00 transmit and 17.93
  receive at ``hia``, ``slow_reads`` and both ``slow_writes`` 17.00).
- ``goals``: ``bench_short_frame_packet_cycles`` is 18.02 at ``hia`` and ``hia_eco``, 18.00 at ``hia_fast``
  and 17.95 at ``hia16``, against the requirement's 17. ``hia16``'s ``power_mw`` is 112.1 mW against 94.

The project's checks passed at every level, except the starting utilization, which is open on its pending rows
(57.3%, 57.7% and 57.5% against 54 +-2).

========================= =========== =========== =========== =========== =============================
Figure                    hia         hia_eco     hia_fast    hia16       Source
========================= =========== =========== =========== =========== =============================
Setup, both modes, SS     +82.4 ps    +69.8 ps    +39.0 ps    +101.3 ps   sign-off ``slack``
Hold, both modes, FF      +0.3 ps     +10.2 ps    +9.7 ps     +9.9 ps     sign-off ``slack``
Memory inputs, hold at FF +0.3 ps     +27.6 ps    +37.1 ps    +32.1 ps    ``check-memory-hold`` targets
Clock insertion, SS       222.8 ps    228.9 ps    261.9 ps    278.7 ps    ``check-clock`` targets
Clock skew, SS            27.0 ps     27.4 ps     47.8 ps     61.6 ps     the same
Synthesized cells         61,056      \-          58,032      68,351      sign-off ``size``
Cell area                 12,258 um2  12,549 um2  12,471 um2  14,696 um2  sign-off ``placement``
Power on the workload, TT 108.7 mW    109.6 mW    120.8 mW    112.1 mW    sign-off ``power`` (estimate)
Static IR drop, VDD       1.79%       1.79%       1.94%       1.28%       sign-off ``ir`` (estimate)
Throughput, tx / rx       16.27/16.32 16.27/16.32 16.36/16.27 16.35/16.21 sign-off ``bench``
========================= =========== =========== =========== =========== =============================

Against release 1.3 (run 35), setup is better on ``hia``, ``hia_eco`` and ``hia16`` and worse on ``hia_fast``
(+69.0 ps then), and hold at FF is +0.3 ps on ``hia`` (+7.5 ps then), at a memory input whose
hold time is a typical value. The ECO on the updated kit keeps 99.1% of 58,935 legal logic cells and 94.8% of
375,891 legal instances unmoved, every tap and all nine macros, with no banned master left. ``runs/signoff.csv``
holds the 19 recorded figures of each level from this run.

Not run: the release bars. No release was made, since every level is open.
