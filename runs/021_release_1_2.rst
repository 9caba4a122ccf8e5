Release 1.2
===========

Run 28 is ``SIGNOFF_RELEASE=1 make signoff`` (8 sign-off jobs, the script's default) at commit ``54e2c3c``, the
commit that holds the three levels' figures of run 27 in ``runs/signoff.csv``. It ran in run 27's clone after a
pull, with the clone moved beside the lock so that the sign-off's ``lock`` check could compare it. Make found
every stage's inputs unchanged between ``cf802eb`` and ``54e2c3c`` (the commits between them change ``runs/``
and the documents), so it rebuilt nothing and reran the hand-off checks, the three whole sign-offs with
``--release`` and every project check with its bad case. It took 111 minutes, and all 48 steps passed. The three
sign-off reports (``report.json``) carry ``"release": true`` and verdict ``PASS``.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 590 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia_eco: 31 passed; not applicable: antenna, levels, faults
   ...
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   48 passed, 0 failed, of 48 steps

With the release bars, ``record`` compared each level's figures with ``runs/signoff.csv`` and passed, and nothing
was pending. The lock check passed at each level: the limits of ``hia`` and ``hia_fast`` and the bench equal the
lock. The project's checks printed the same figures as in run 27.
