Recorded sign-off of the clock gates, failed
============================================

Run 42 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``46b8476`` beside the lock, with an empty
build folder and an empty HOME, 10 jobs a whole run. It took 87 minutes and ended with 55 of 64 steps passed,
2 open on listed misses and 7 failed. Its figures were not committed to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL hia (not signed off): 27 passed; failed: electrical; open: goals; ...
   SIGNOFF OPEN hia_eco (not signed off): 29 passed; open: goals; ...
   SIGNOFF OPEN hia_fast (not signed off): 28 passed; open: goals; ...
   SIGNOFF FAIL hia16 (not signed off): 27 passed; failed: electrical; open: goals; ...

What it settled: the starting utilization read 54.4% (``hia``), 54.9% (``hia_fast``) and 54.9% (``hia16``),
inside 54 +-2, and ``crossings`` passed at all four levels, ``hia16`` included.

What failed, and the fixes that followed
----------------------------------------

``electrical`` at ``hia`` and ``hia16``, slew at SS in both modes:

.. code-block:: text

   hia    fail slew/func/SS: 9 pins over; worst rebuffer4929/A 0.3549 ns (at most 0.32), rebuffer5261/A 0.3543 ns
   hia16  fail slew/func/SS: 8 pins over; worst u_tx_seg/u_plan/clockgate$_14/SE 0.3251 ns (at most 0.32), ...

Both were on the scan enable network. The layout's scan stage had put the test enable of the clock gates
that synthesis added on ``scan_en`` before placement, so placement buffered the 471 test enables (507 at
``hia16``) as one net, and its buffers, each with many test enables, hung on the designed tree as single loads. At ``hia16`` the far ends of
those buffers missed the limit. At ``hia``, whose scan enable sizes were left to timing repair, repair had
also shrunk an upper level of the tree to ``BUFx2`` and strung ``INVx1`` chains below it. Fixes: the scan stage
now leaves the added gates' test enables tied low through placement, and scan stitching puts every clock
gate's test enable, the RTL's and the added ones, on its nearest leaf of the designed tree and removes the
placement buffers of ``scan_en`` that then drive nothing; ``hia`` holds its scan enable sizes through repair, as
``hia_fast`` and ``hia16`` do (run 25). On trial layouts of the fixed flow, ``electrical`` passed at
``hia_fast`` and ``hia16``.

``hold at the memory inputs`` at ``hia_eco``, ``hia_fast`` and ``hia16``, and the check's case on the frozen
layout, on the item ``timed/shift``:

.. code-block:: text

   FAIL timed/shift        97 of 1256 memory input pins without a hold check, such as u_ring_mgr/u_base_mem/u_macro/wdata_in[0]

The registers that write the ring manager's memory are now behind clock gates. The shift constraints hold
``scan_en``, so every gate's test enable, at 1, and the timer then passes no clock through a gate, so those
registers had no clock and their paths no hold check. The check now takes the test enables at 0 in shift,
with the gates' enables free, which opens the gates in the timer as they are open in silicon. On run 42's
``hia_fast`` layout it then timed all 744 pins in shift with the same worst slack as in func (+36.2 ps).

The floorplan check at ``hia16``, item ``macros``:

.. code-block:: text

   FAIL macros        u_rx_path\/u_stage_b0_hi\/u_macro MY: pins east, designed east, logic west

The memory faces east as designed. Of its 144 connections, 84 lie beyond its east edge (mostly its read
capture registers) and 48 beyond its west edge: its address and enables come from the channel that it shares
with ``u_stage_b0_lo``, which faces the same way, and its write data from the north-west. The mean of all 144
lies 0.8 um west of its middle, so the item fails. The layout was not changed for it; the item stands in
``signoff/pending``.

The same item had failed at ``hia_fast`` in the CI run of ``8aa90cd`` on ``u_prefetch/u_desc_lo``, because the
item counted the other memory of the pair, on the shared address nets, 16 times as logic. ``46b8476`` counts
standard cells only; with that rule ``u_desc_lo``'s logic lies 2.0 um west of its middle, on its pin side.

Other figures of run 42, for the record: setup +98.5 ps (``hia``), +59.0 ps (``hia_eco``), +57.5 ps
(``hia_fast``) and +63.4 ps (``hia16``) in ``slack``; power on the workload 102.7, 103.7, 113.3 and 105.7 mW at
TT; bench 16 of 16 items, gatesim, coverage and mutants passing at every level.
