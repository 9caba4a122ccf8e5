Whole sign-off from a clean checkout, with the outline goal
===========================================================

Run 14 is ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of commit ``b627a3b``, the commit that copied the
outline goal (``die_area_um2`` between 24,860 and 24,870 um2) into the specification's limits, with an empty
build folder. Synthesis, every layout stage, the GDS, the whole sign-off (38 minutes at ``-j 8``) and the
project's own checks ran in one command.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=24869 core_area_um2=24390 cell_area_um2=11773 ... setup_slack_ns=0.065565 hold_slack_ns=0.00746
   SIGNOFF PASS hia: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   11 passed, 0 failed

The goals check now holds the die area: 223.02 x 111.51 um gives 24,869 um2, inside the outline goal. The
layout came out the same as in run 11. Every figure that the run wrote to ``runs/signoff.csv`` equals the one
recorded there, so the file did not change, and synthesis, slack, power and wire length repeat to the last
digit. The project's checks that followed (scan shift, four-state reset, clock, SLVT and floorplan, each with its
bad case) passed as in run 11.

The clone stood outside the folder that holds the locked limits, so the lock check found nothing to compare and
reported N/A. The lock check passes on the working checkout (``signoff run --only lock``), and CI runs it on
every landing. The later recorded and release runs were made from a clone placed beside the working checkout, so
that their lock check compares (runs 17 and 18).
