Release 1.2, recorded run
=========================

Run 27 is ``SIGNOFF_RECORD=1 make signoff`` (8 sign-off jobs) on a clean clone of commit ``cf802eb`` with an
empty build folder. It built the layouts of ``hia`` with its kit update and ECO beside the speed grade's, wrote
the hand-off views of all three designs, then ran the three whole sign-offs with the record written, one at a
time, while the project's checks ran in a second lane. It took 146 minutes, and all 48 steps passed. For its
first 24 minutes in the second phase a CI run of ``097ba8e``, at the lowest priority, shared the machine.

.. code-block:: text

   SIGNOFF PASS hia: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS hia_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS hia_fast: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   48 passed, 0 failed, of 48 steps

The clone lay in a folder beside which there is no copy of the lock, so the sign-off's ``lock`` check had
nothing to compare and was not applicable at each level. The lock check passed at every level in run 26 and in
the release run (run 28), whose clone lay beside the lock.

The layouts came out byte for byte those of the working build: ``hia``'s DEF equals release 1.1's, and
``hia_fast``'s DEF equals that of run 25. ``runs/signoff.csv`` kept every row of ``hia`` and ``hia_eco`` and
gained the 19 rows of ``hia_fast``. The figures of ``hia`` and ``hia_eco`` equal run 20's.

============================== ============ ============ ============
Figure                         hia          hia_eco      hia_fast
============================== ============ ============ ============
Period                         943 ps       943 ps       833 ps
Setup slack, SS                +65.6 ps     +56.4 ps     +69.0 ps
Hold slack, FF                 +7.5 ps      +8.5 ps      +10.4 ps
Synthesized cells              57,882       68,233       55,596
Cell area                      11,773 um2   12,045 um2   11,986 um2
Wire length                    450,160 um   456,130 um   451,660 um
Power, workload, TT            108.08 mW    108.96 mW    120.15 mW
Transmit, cycles per packet    16.27        16.27        16.36
Receive, cycles per packet     16.32        16.32        16.27
============================== ============ ============ ============

The project's checks of ``hia_fast`` gave the figures of run 26 again: memory hold +36.0 ps with no input
under 20 ps, insertion delay 235.8 and 158.7 ps and skew 27.9 and 23.8 ps at SS and FF, SLVT 3.1%, no banned
master, and its pins equal to ``hia``'s.
