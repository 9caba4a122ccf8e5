Release 1.3
===========

Run 36 is ``SIGNOFF_RELEASE=1 make signoff`` on a clean clone of commit ``08c751c``, the commit that holds the
figures of the recorded run 35 in ``runs/signoff.csv``, in a folder beside the lock and with an empty build
folder. It rebuilt the layouts of all four levels and their hand-off views, then ran the four whole sign-offs
with the release bars, one at a time, beside every project check of each level and its bad case. It took 79
minutes, and all 61 steps passed. The four sign-off reports (``report.json``) carry ``"release": true`` and
verdict ``PASS``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia16: 30 passed; not applicable: frozen, antenna, levels, faults
   61 passed, 0 failed, of 61 steps

With the release bars, ``record`` compared each level's figures with ``runs/signoff.csv`` and passed, and nothing
was pending. The lock check passed at each level. ``goals`` of ``hia16`` checked its locked outline again.

The synthesized netlists, the netlists after placement and routing and every DEF of the four levels (33 files of
``hia``, ``hia_eco`` and ``hia_fast``, 13 of ``hia16``) have the same SHA-256 sums as run 35's, and so as the
rebuild of release 1.2's commit that run 35's record names.
