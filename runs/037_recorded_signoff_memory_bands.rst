Recorded sign-off of the memory bands
=====================================

Run 46 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``f20beb5`` beside the lock, with an empty
build folder and an empty HOME, 10 jobs a whole run. It took 100 minutes. ``runs/signoff.csv`` holds its
figures.

.. code-block:: text

   SIGNOFF OPEN hia (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hia_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia16 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   58 passed, 4 open on listed misses, 0 failed, of 62 steps

The lock check passed at every level, and at each level every whole-run check passed but ``goals``: the
requirement's 17 cycles per packet for 256-byte frames in both directions, and at ``hia16`` its power goal of
94 mW, both listed in ``signoff/pending``. The four open steps are these whole runs. Every project check and
every bad-input case passed.

The project's checks:

- The floorplan check passed every item at ``hia``, ``hia_fast`` and ``hia16`` at global placement, ``macros``
  with 9 of 9 at each, and every item that a routed layout can show on the ECO, ``macros`` again 9 of 9.
  Starting utilization 54.5%, 54.9% and 55.0%.
- Clock skew at SS 43.2 ps (``hia``), 44.3 ps (``hia_eco``), 46.3 ps (``hia_fast``) and 45.2 ps (``hia16``);
  insertion delay at most 279.3 ps.
- Hold at the memory inputs at FF, every input timed in both modes: +28.6 ps (``hia_eco``), +28.4 ps
  (``hia_fast``), +21.9 ps (``hia16``, ``wdata_in[7]`` of ``u_stage_b1_hi``, after the routing stage's two hold
  buffers); the case on the frozen layout failed as it must (+8.2 ps, 102 inputs under 20 ps).
- The ECO left 98.7% of 55,024 legal logic cells and 95.5% of 389,179 legal instances unmoved, every tap in
  place, no banned master (10,010 instances of 3 banned masters in its starting netlist), and the memories at
  their frozen places.
- The hand-off abstracts and pin orders equal the committed ones at every level.

========================= ========== ========== ========== ========== =============================
Figure                    hia        hia_eco    hia_fast   hia16      Source
========================= ========== ========== ========== ========== =============================
Setup, both modes, SS     +76.5 ps   +82.7 ps   +36.9 ps   +78.4 ps   sign-off ``slack``
Hold, both modes, FF      +4.5 ps    +4.8 ps    +6.2 ps    +10.1 ps   sign-off ``slack``
Synthesized cells         53,629     \-         52,286     62,270     sign-off ``size``
Cell area                 11,736 um2 12,004 um2 11,982 um2 14,159 um2 sign-off ``placement``
Mutants caught, all       93.3%      93.3%      93.3%      96.7%      sign-off ``mutants``
Coverage, lines           98.7%      98.7%      98.5%      98.8%      sign-off ``coverage``
Power on the workload, TT 102.5 mW   103.4 mW   113.5 mW   105.6 mW   sign-off ``power`` (estimate)
========================= ========== ========== ========== ========== =============================

Against run 44 (``9e26bd7``), setup moved by -11.2, +24.3, -9.1 and +28.5 ps and hold by -2.9, -5.5, -3.6 and
+1.0 ps. The worst hold paths are now input ports at FF: ``scan_in[12]`` in shift mode and
``axi_rdata[31]`` (+5.1 and +5.8 ps) in functional mode at ``hia`` and ``hia_eco``, ``sw_tx_crd_hopid[2]`` at
``hia_fast``. The mutant survivors are 16, 19, 93 and 108 at ``hia``, as in run 44, and 18, 93 and 109 at ``hia16``.

Not checked here: the drc check's windows outside its draws; the memories' paths and power beyond their
typical views.
