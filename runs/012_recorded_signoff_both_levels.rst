Recorded sign-off of both levels from a clean checkout
=======================================================

Run 16: recording and release in one run
----------------------------------------

Run 16 was ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` in a fresh clone of commit ``7f0d962``. Synthesis,
the layout to GDS and the hand-off views of ``hia`` were built, and the whole sign-off then stopped at once:

.. code-block:: text

   === whole sign-off of hia, both modes
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   === whole sign-off of hia, both modes: FAILED in 1 s

A release run compares each figure with the committed ``runs/signoff.csv``, so it cannot also write that file.
The run was stopped. Since commit ``c0c269b``, ``make signoff`` takes ``SIGNOFF_RECORD=1`` or
``SIGNOFF_RELEASE=1`` and stops with an error when both are given. A whole run's step now passes only on
``SIGNOFF PASS``; before, ``SIGNOFF OPEN`` also passed it.

Run 17: both levels, recorded
-----------------------------

Run 17 is ``SIGNOFF_RECORD=1 SIGNOFF_JOBS=8 make signoff`` in a fresh clone of commit ``c0c269b``, with an empty
build folder. The clone stood beside the working checkout, so the lock check compared the specification's limits.
The run took 73 minutes. Of that, the whole sign-off of ``hia`` took 21, the kit update and the ECO to GDS 2,
the whole sign-off of ``hia_eco`` 24 and the hand-off views of both designs 10. Synthesis, the frozen layout,
the project's checks and their bad cases took the rest.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=57882 die_area_um2=24869 ... cell_area_um2=11773 ... setup_slack_ns=0.065565 hold_slack_ns=0.00746
   SIGNOFF PASS hia: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 330 s
   PASS  slack        39 of 39 items passed, 386 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=68233 die_area_um2=24869 ... cell_area_um2=11971 ... power_mw=108.65 ... setup_slack_ns=0.056203 hold_slack_ns=0.009195
   SIGNOFF PASS hia_eco: 30 passed; not applicable: antenna, levels, faults, record
   ...
   30 passed, 0 failed

Every step of ``make signoff`` passed: the hand-off views of both designs and their checks on bad inputs, both
whole sign-offs, the scan shift through all 17 chains, the four-state reset, the clock, SLVT and floorplan checks
of both levels, the kit update and its check with its damaged cases, and the ECO's checks of banned masters,
unmoved cells and macros with their bad cases.

The ``hia`` figures equal those of runs 11 and 14 to the last digit, so its rows in ``runs/signoff.csv`` did
not change. The ``hia_eco`` rows are new and equal run 15's figures. The project's checks printed the same
figures as in runs 11 and 15:

.. code-block:: text

   hia      insertion/clk  slow: max 223.7 ps; fast: max 147.7 ps;  skew/clk 31.3 ps slow, 23.0 ps fast
   hia_eco  insertion/clk  slow: max 230.1 ps; fast: max 152.0 ps;  skew/clk 32.6 ps slow, 23.7 ps fast
   hia_eco  PASS banned    none of the 116 banned masters among the 68600 instances of build/eco/hia_final.v
   hia_eco  PASS unmoved   99.6% of 56777 legal logic cells unmoved in build/eco/final.def (at least 90%),
                           88.4% of all 390241 legal instances with fill and taps
   hia_eco  PASS macros    9 of 9 macros at their start location and orientation and FIXED
   hia      slvt-final 2.8%;  hia_eco  slvt-eco 2.7%

Mean clock arrival at the registers that the hand-off views give (``hia_clock.txt``, from the pin and behind the
constraints' port driver): ``hia`` 184.4 and 194.9 ps at SS, 120.8 and 125.7 ps at FF; ``hia_eco`` 190.2 and
201.0 ps at SS, 124.4 and 129.3 ps at FF.
