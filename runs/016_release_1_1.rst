Release 1.1
===========

Run 21 is ``SIGNOFF_RELEASE=1 make signoff`` (8 sign-off jobs, the script's default) at commit ``525bc97``, the
commit that holds both levels' figures of run 20 in ``runs/signoff.csv``. It ran in run 20's clone after a pull.
Make found every stage's inputs unchanged between ``155f0ef`` and ``525bc97`` (that commit changes ``runs/``, the
documents and the ECO picture), so it rebuilt nothing and reran the hand-off checks, both whole sign-offs with
``--release`` and every project check with its bad case. It took 110 minutes, and all 34 steps passed. Both
sign-off reports (``report.json``) carry ``"release": true`` and verdict ``PASS``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2183 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 2355 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hia_eco: 31 passed; not applicable: antenna, levels, faults
   ...
   FAIL unmoved/all   88.4% of all 390241 legal instances unmoved, fill and taps included (at least 90%)
   FAIL hold/func          fast: worst 7.5 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[4], 90 of 744 pins under 20 ps
   FAIL hold/shift         fast: worst 7.5 ps at u_rx_path/u_stage_b0_lo/u_macro/waddr_in[4], 90 of 744 pins under 20 ps
   34 passed, 0 failed

With the release bars, ``record`` compared each level's figures with ``runs/signoff.csv`` and passed, and nothing
was pending. The three FAIL lines are bad cases that must fail: the 1.0 ECO rebuilt from its commit, and the
frozen layout under the ECO's memory hold bar. The project's checks printed the same figures as in run 20, among
them both unmoved shares, the hold at the memory inputs of both levels and the failure of the rebuilt 1.0 ECO on
the share over all instances. The clone's working tree stayed clean through the run, so the committed
``doc/layout_eco.png`` is the picture of this build.
