Release 1.0
===========

Run 18 is ``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=8 make signoff`` at commit ``da5e210``, the commit that holds both
levels' figures of run 17 in ``runs/signoff.csv``. It ran in run 17's clone after a pull; make found every
stage's inputs unchanged between ``c0c269b`` and ``da5e210`` (those commits change the CI script, the README and
``runs/``), so it rebuilt nothing and reran the hand-off checks, both whole sign-offs with ``--release`` and every
project check. It took 57 minutes. Both sign-off reports (``report.json``) carry ``"release": true`` and verdict
``PASS``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=57882 die_area_um2=24869 ... power_mw=108.08 period_ns=0.943 setup_slack_ns=0.065565 hold_slack_ns=0.00746 ...
   SIGNOFF PASS hia: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 288 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=68233 die_area_um2=24869 ... power_mw=108.65 period_ns=0.943 setup_slack_ns=0.056203 hold_slack_ns=0.009195 ...
   SIGNOFF PASS hia_eco: 31 passed; not applicable: antenna, levels, faults
   ...
   30 passed, 0 failed

With the release bars, ``record`` compared each level's figures with ``runs/signoff.csv`` and passed, and nothing
was pending. The figures equal run 17's. The project's checks printed the same figures as in run 17.

``make picture-eco`` on this build wrote a ``doc/layout_eco.png`` byte for byte equal to the committed picture
of run 15.

The sign-off's notes in both runs state what it left out: the memories' timing and power views are typical only;
asap7 has no LVS deck, so metal and vias were traced to the cells' pins; the drc deck ran on 56 of the die's 276
windows, with 43,494 markers of ``hia`` in 16 rules that stock blocks break too, not judged; equivalence and
the ``rtl`` check compare only with ``scan_en`` and ``test_mode`` at 0 and leave the
scan outputs out; mutants 15, 101 and 107 survive.
