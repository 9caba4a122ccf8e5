Release 1.3, recorded run
=========================

Run 35 is ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of commit ``68ecb8c`` in a folder beside the lock,
with an empty build folder. It built the layouts of ``hia`` with its kit update and ECO, of ``hia_fast`` and of
``hia16`` side by side with their hand-off views, then ran the four whole sign-offs with the record written, one
at a time, while the project's checks of each level ran in a second lane. It took 77 minutes, and all 61 steps
passed. It repeats runs 33 and 34, which were cut off when their machines were shut down (see the table of
runs).

.. code-block:: text

   SIGNOFF PASS hia: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hia_eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS hia_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS hia16: 29 passed; not applicable: frozen, antenna, levels, faults, record
   61 passed, 0 failed, of 61 steps

The lock check passed at every level (3 of 3 items at ``hia``, ``hia_fast`` and ``hia16``, 2 of 2 at
``hia_eco``). In a recorded run the ``record`` check writes the figures and compares none, so it is not
applicable. ``goals`` of ``hia16`` passed 4 of 4 items, among them the locked outline: a die of 28,484 um2
against 28,480 to 28,490 um2.

``runs/signoff.csv`` kept every row of ``hia``, ``hia_eco`` and ``hia_fast`` unchanged, so their figures equal
run 27's, and gained the 19 rows of ``hia16``.

Rebuilt layouts
---------------

After the run, a clone of release 1.2's commit ``54e2c3c`` on the same machine built ``make gds``, ``make kit``,
``make eco`` and ``make hia_fast-gds`` into its own build folder. Its synthesized netlists, the netlists after
placement and routing and every DEF of the three layouts (33 files) have the same SHA-256 sums as run 35's. A
clone of run 32's commit ``1ce2347`` built ``make hia16-gds``, whose 13 netlists and DEFs have the same sums as
run 35's ``hia16``. Run 32 had found ``hia16`` byte for byte equal to run 31's layout.

The derivative
--------------

================================ ========================= ===================================================
Figure                           hia16, run 35             Source
================================ ========================= ===================================================
Setup, both modes, SS            +69.6 ps                  sign-off ``slack``
Hold, both modes, FF             +9.0 ps                   sign-off ``slack``
Memory inputs, hold at FF        +32.3 ps, 0 of 744 under  ``make hia16-check-memory-hold``
                                 20 ps
Clock insertion, SS / FF         245.6 / 160.2 ps          ``make hia16-check-clock``
Clock skew, SS / FF              38.5 / 26.5 ps            the same
SLVT share                       3.2%                      ``make hia16-slvt-final``
Banned masters                   none                      ``make hia16-check-banned``
Static IR drop, VDD / VSS        1.28% / 1.24%             sign-off ``ir`` (estimate)
Power on the workload, TT        110.9 mW                  sign-off ``power`` (estimate)
Synthesized cells                64,301                    sign-off ``size``
Cell area, routed                13,957 um2                sign-off ``placement``
Wire length                      530,626 um                sign-off ``record``
Mutants                          29 of 30, 19 of 20        sign-off ``mutants``
Coverage, lines / branches       98.2% / 97.7%             sign-off ``coverage``
Throughput, transmit / receive   16.35 / 16.21             sign-off ``bench``
================================ ========================= ===================================================

Every figure equals run 32's. The hand-off views of ``hia16`` give the figures of the integration notes,
section Clock insertion delay: 201.9 and 132.8 ps from the pin at SS and FF over 21,938 clk registers.
