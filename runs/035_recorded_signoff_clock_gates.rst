Recorded sign-off of the clock gates and the reset selection
=============================================================

Run 44 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``9e26bd7`` beside the lock, with an empty
build folder and an empty HOME, 10 jobs a whole run. It took 85 minutes.

.. code-block:: text

   SIGNOFF OPEN hia (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia_eco (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN hia_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN hia16 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
   58 passed, 5 open on listed misses, 1 failed, of 64 steps

The lock check passed at every level, and at each level every whole-run check passed but ``goals``: the
requirement's 17 cycles per packet for 256-byte frames in both directions, and at ``hia16`` its power goal of
94 mW, both listed in ``signoff/pending``. ``crossings`` passed at every level, ``hia16`` included, with the
reset selection kept as placed cells. ``electrical`` passed at every level, with every clock gate's test enable
on a leaf of the scan enable tree.

The project's checks:

- Starting utilization 54.4% (``hia``), 54.9% (``hia_fast``) and 55.0% (``hia16``) of the cores fixed at freeze,
  inside 54 +-2 (57.0%, 57.5% and 57.2% in run 40).
- The floorplan check passed every item at ``hia`` and ``hia_fast``; at ``hia16`` it failed on its listed item
  ``macros`` alone (``u_rx_path/u_stage_b0_hi``: 83 of its 144 connections beyond its east pin edge, the mean of
  all 144 1.0 um west of its middle; run 42's record gives the cause).
- Clock skew at SS 50.5 ps (``hia``), 51.5 ps (``hia_eco``), 44.0 ps (``hia_fast``) and 41.4 ps (``hia16``);
  insertion delay at most 264.6 ps.
- Hold at the memory inputs at FF, every input timed in both modes: +22.9 ps (``hia_eco``), +27.5 ps
  (``hia_fast``), +33.6 ps (``hia16``); the case on the frozen layout failed as it must (+7.4 ps, 80 inputs under
  20 ps).
- The ECO left 98.6% of the legal logic cells and 95.5% of all legal instances unmoved, every tap in place, no
  banned master, and the memories at their frozen places.
- The 1.0 ECO rebuilt from its commit kept 90.1% of all legal instances on the new layout, so the unmoved check
  passed it and its step failed: it is no bad case of this layout. ``fdb56bb`` takes it out of ``make signoff``
  and keeps the target for the layouts of ``da5e210``.

========================= ========== ========== ========== ========== =============================
Figure                    hia        hia_eco    hia_fast   hia16      Source
========================= ========== ========== ========== ========== =============================
Setup, both modes, SS     +87.7 ps   +58.4 ps   +46.0 ps   +49.9 ps   sign-off ``slack``
Hold, both modes, FF      +7.4 ps    +10.3 ps   +9.8 ps    +9.1 ps    sign-off ``slack``
Synthesized cells         53,629     \-         52,286     62,270     sign-off ``size``
Cell area                 11,749 um2 12,022 um2 11,912 um2 14,178 um2 sign-off ``placement``
Mutants caught, all       93.3%      93.3%      93.3%      96.7%      sign-off ``mutants``
Power on the workload, TT 102.9 mW   103.8 mW   113.3 mW   105.5 mW   sign-off ``power`` (estimate)
========================= ========== ========== ========== ========== =============================

Not checked here: the drc check's windows outside its draws; the memories' paths and power beyond their
typical views.
