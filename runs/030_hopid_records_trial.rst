HopID records, trial layouts and the starting utilization
=========================================================

Run 39 laid out the RTL with the HopID records, which replace the credit and grant records of run 38, to judge
timing and the starting utilization before the recorded run. The layouts went to the routed database with the
flow's own report, 4 threads a level, in the development build. They were not signed off.

The first version kept ``RINGS`` records a direction. The locked run ``disable`` then failed at 12 rings
("write 168 = 30c06b9d strobes 1111: PSLVERR 1, expected 0"): it enables transmit HopIDs ``tx_hop(0)`` to
``tx_hop(11)`` and 0x2aa before one reset, and keeps ``tx_hop(0)``'s frame open across the move. The records
became ``RINGS`` + 1 a direction, and every locked run then passed at 12 and 16 rings.

================================ =============== =============== =============== =====================
Figure                           ``hia``         ``hia_fast``    ``hia16``       Source
================================ =============== =============== =============== =====================
Synthesized area (12 rings)      12,081 um2      \-              \-              synthesis report
Setup at SS, flow's final report +55.6 ps        +38.8 ps        +53.7 ps        ``final_summary.rpt``
Hold at FF, flow's final report  +1.1 ps         +10.0 ps        +11.5 ps        the same
Starting utilization             57.0%           57.5%           57.2%           floorplan check
================================ =============== =============== =============== =====================

The starting utilization is measured on the placed scan netlist at global placement. On ``hia`` with
``RINGS`` records it read 56.7%, made of the scan netlist (11,168 um2, 55.4% of the core with the memories),
196 to 216 um2 of buffers from the timing-driven placement's repair and 127 um2 of the scan enable tree.
Release 1.3's RTL through the same flow reads 55.4% (54.1% before placement), so the records, the closing packet
and the writeback queue add about 1.6 points. The ``RINGS`` + 1 records add 53 um2 of synthesized area.

Two changes were tried on ``hia`` with ``RINGS`` records and not kept:

- The placement's repair pass kept only below an overflow of 0.2: the later pass added 196 um2 in place of
  216, and the check still read 56.7%. Kept at no overflow, the check read 55.9%, but setup at SS fell from
  +77.5 to +66.3 ps and hold at FF from +10.3 to +0.1 ps in the flow's report, so the buffers are needed.
  With the ``RINGS`` + 1 records this would read about 56.2%, still outside the band.
- Synthesis at high effort saved 26 um2 of 12,028.

So the records leave the starting utilization at 57.0 to 57.5% in the outlines fixed at freeze. Bringing it to
54 +-2 would need the outline grown, which the requirements fix at freeze, or about 250 um2 of logic removed
elsewhere. It stays in ``signoff/pending``.

Not checked here: the sign-off's checks on these layouts (run 40 is the recorded run).
