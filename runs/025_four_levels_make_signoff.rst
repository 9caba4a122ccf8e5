make signoff of the four levels
===============================

Run 32 was ``make signoff`` on a clean clone of ``1ce2347`` in a folder beside the lock, with an empty build
folder: the layouts of ``hia`` with its ECO, of ``hia_fast`` and of ``hia16`` side by side with their hand-off
views, then the four whole sign-offs one at a time beside the project's checks of each level. It was not a
recorded run. It took 164 minutes.

.. code-block:: text

   SIGNOFF PASS hia: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS hia_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS hia_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN hia16 (not signed off): 29 passed; open: record; not applicable: frozen, antenna, levels, faults
   failed: whole sign-off of hia16, both modes
   60 passed, 1 failed, of 61 steps

The released levels
-------------------

``hia``, ``hia_eco`` and ``hia_fast`` passed their whole sign-offs with the lock check at every level and the
record check comparing all 21 recorded figures of each with ``runs/signoff.csv`` (21 of 21). Their synthesized
and routed netlists and their DEFs are byte for byte those of release 1.2's recorded run 27. Their GDS files
have the same 12.3, 12.4 and 12.1 million records as run 27's, and differ only in the dates that the library
and cell headers carry.

The derivative
--------------

``hia16`` is run 31's layout, rebuilt byte for byte from the clean clone. Its whole sign-off passed every check
but ``record``, which is open on its pending row, so the ``make signoff`` step of its whole run fails until its
first recorded run. Every one of the project's checks of its routed layout passed.

================================ ========================= ===================================================
Figure                           hia16, run 32             Source
================================ ========================= ===================================================
Setup, both modes, SS            +69.6 ps                  sign-off ``slack``
Hold, both modes, FF             +9.0 ps                   sign-off ``slack``
Memory inputs, hold at FF        +32.3 ps, 0 of 744 under  ``make hia16-check-memory-hold``
                                 20 ps
Clock insertion, SS / FF         245.6 / 160.2 ps          ``make hia16-check-clock``
Clock skew, SS / FF              38.5 / 26.5 ps            the same
SLVT share                       3.2%                      ``make hia16-slvt-final``
Banned masters                   none in 77,682 instances  ``make hia16-check-banned``
                                 and the DEF
Static IR drop, VDD / VSS        1.28% / 1.24%             sign-off ``ir`` (estimate)
Power on the workload, TT        110.9 mW                  sign-off ``power`` (estimate)
Cell area, routed                13,957 um2                sign-off ``placement``
Pin order                        893 signal pins as hia's  ``make check-pins-hia16``
Mutants                          29 of 30, 19 of 20        sign-off ``mutants``
Coverage, lines / branches       98.2% / 97.7%             sign-off ``coverage``
Throughput, transmit / receive   16.35 / 16.21             sign-off ``bench``
================================ ========================= ===================================================

The lock check of ``hia16`` passed (3 of 3) in this clone, which lies beside the lock.
