Recorded sign-off of the HopID records
======================================

Run 40 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``6ed88cc`` beside the lock, with an empty
build folder and an empty HOME: the four layouts of the RTL with the HopID records, their hand-off views, the
four whole sign-offs one at a time (10 jobs each) and the project's checks of each level. It took 141 minutes.

.. code-block:: text

   SIGNOFF OPEN hia (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hia_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL hia16 (not signed off): 27 passed; failed: crossings; open: goals; not applicable: frozen, antenna, levels, faults, record
   57 passed, 6 open on listed misses, 1 failed, of 64 steps

With the locked testbench of this round, ``bench`` passes 16 of 16 items and ``gatesim`` 24 of 24 at every
level, and ``coverage`` and ``mutants`` have a verdict again. The open items are the goals:
``bench_short_frame_packet_cycles`` at every level and ``hia16``'s ``power_mw``.

``hia16`` fails ``crossings``:

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_ring_mgr.ring[0].slot.u_ring.u_bank_gate.u_icg.ENA, which is no flip-flop, ... and 4077 more

The 16-ring synthesis built ``rst = test_mode ? ~rst_n : clk_rst_q`` as ``_4695_`` (AO32, ``~tm & tm & tm |
~clk_rst_q & rst_n``), ``_4696_`` (AO32, ``~clk_rst_q & ~tm | rst_n & tm``) and an OR of the two. With
``test_mode`` at 0 the OR is ``~clk_rst_q`` for either value of ``rst_n``, so the function is right, but the
first gate's term is a path from ``rst_n`` around the synchronizer, and the check follows it to 4,087 pins. The
12-ring levels pass the check, as did run 38's 16-ring netlist. A reset mux that synthesis keeps
whole is the fix. It changes every level's netlist, so it waits for the next layout round, and the item stands
in ``signoff/pending``.

The project's checks passed at every level, except the starting utilization, open on its pending rows (57.0%,
57.5% and 57.2% against 54 +-2, as in run 39).

========================= =========== =========== =========== =========== =============================
Figure                    hia         hia_eco     hia_fast    hia16       Source
========================= =========== =========== =========== =========== =============================
Setup, both modes, SS     +61.6 ps    +49.0 ps    +47.0 ps    +60.2 ps    sign-off ``slack``
Hold, both modes, FF      +4.8 ps     +9.1 ps     +10.7 ps    +10.4 ps    sign-off ``slack``
Memory inputs, hold at FF +4.8 ps     +28.7 ps    +35.0 ps    +32.3 ps    ``check-memory-hold`` targets
Clock insertion, SS       244.5 ps    250.6 ps    253.6 ps    277.4 ps    ``check-clock`` targets
Clock skew, SS            43.3 ps     43.5 ps     32.8 ps     39.2 ps     the same
Synthesized cells         59,897      \-          57,480      67,177      sign-off ``size``
Cell area                 12,169 um2  12,442 um2  12,454 um2  14,478 um2  sign-off ``placement``
Mutants caught, all       90.0%       90.0%       90.0%       93.3%       sign-off ``mutants``
Lines, branches covered   98.2, 97.7% 98.2, 97.7% 98.1, 97.7% 98.3, 97.8% sign-off ``coverage``
Power on the workload, TT 108.7 mW    109.6 mW    120.9 mW    111.9 mW    sign-off ``power`` (estimate)
========================= =========== =========== =========== =========== =============================

The mutant check left five faults alive at the 12-ring levels (10, 16, 19, 93 and 109 in its numbering) and
three at ``hia16``. The verification document, section Mutants, gives each and the two runs of the second
testbench that followed; those runs came after this commit and were not in the sign-off's lists. Survivor 93,
the inverted direction bit of a new HopID record, fails every locked run when applied to a copy of the RTL, and
why the sign-off finds it alive is not known.

The sign-off lists of ``6ed88cc`` hold the second testbench's first seven runs; the three ``hop_limit`` runs
were added in ``fe5b3f1``. They ran in CI at ``6fbc334`` (25 of 25 steps, 29 minutes beside this run).

Not checked here: the drc check's windows outside its draws; the memories' paths and power beyond their
typical views.
