Recorded sign-off of the fixed scan enable network, stopped on clock skew
==========================================================================

Run 43 was ``SIGNOFF_RECORD=1 make signoff`` on a clean clone of ``4c009ca`` beside the lock, with an empty
build folder and an empty HOME, 10 jobs a whole run. It was stopped after 62 minutes, once the whole runs of
``hia`` and ``hia_eco`` had ended and the project's clock check had failed at both, to start run 44 with the
fix below. The whole runs of ``hia_fast`` and ``hia16`` had not started. Its figures were not committed.

.. code-block:: text

   SIGNOFF OPEN hia (not signed off): 28 passed; open: goals; ...
   SIGNOFF OPEN hia_eco (not signed off): ...; open: goals; ...

Both passed ``electrical``, which run 42 had failed at ``hia``, and every other check but the listed goal. The
project's checks passed the starting utilization (54.4% ``hia``, 54.9% ``hia_fast``, 55.0% ``hia16``), the
memory hold at ``hia_eco`` (+35.1 ps) and ``hia_fast`` (+28.2 ps) in both modes with every input timed, and the
clock check at ``hia_fast`` (51.6 ps skew at SS) and ``hia16`` (39.7 ps). ``hia16``'s floorplan check failed
only on its listed item ``macros``.

What failed
-----------

The clock check at ``hia`` and at its ECO, skew at SS:

.. code-block:: text

   FAIL skew/clk         slow: 82.4 ps (200.6 to 282.9), limit 80 ps; earliest u_rx_path/u_burst/page_q[34]$_DFFE_PP_/CLK
   FAIL skew/clk         slow: 83.7 ps (206.3 to 290.1), limit 80 ps (the ECO)

The latest pins were memory clocks: ``u_prefetch/u_desc_hi`` at 282.9 ps and ``u_tx_seg/u_buf_lo`` at 255.4 ps,
against 238.3 ps for the latest register. The clock stage gives each memory a leaf of its own, a copy of the
leaf driver of its nearest register without a clock gate, on the branch above that leaf. With many registers
beside the memories now behind gates, the nearest such register of ``u_desc_hi`` sat on a branch whose driver
lay far away, and ``u_buf_lo``'s copy was a ``BUFx4`` driving the memory's 50 fF.

Fix (``9e26bd7``): the leaf hangs on the register branch whose driver lies nearest the memory's clock pins,
and a ``BUFx4`` leaf is copied as ``BUFx6f``. On a trial layout of ``hia`` the latest memory was clocked at
250.4 ps and the skew at SS was 50.5 ps; the flow's final report read +82.8 ps setup and +8.9 ps hold.
