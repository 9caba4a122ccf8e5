Power grid through M7 and slew repair
=====================================

Three changes followed the first whole sign-off (run 7): the scan enable tree's upper levels drive six loads each
with BUFx12f, routing runs a design repair on the global routes, and the grid reaches the M8 straps through new
M7 straps (0.544 um at a 10.8 um pitch, tied to the M6 straps) in place of the via stacks from the M5 straps,
whose M6 and M7 landings took the 1.6 um width of the M8 straps. The memories' own grids keep their M5 straps and
their ties to M6.

The layout of the committed flow was built in a second build folder and judged with
``signoff run signoff/hia.toml --only drc,ir,grid,routing,electrical,slack -D build=...``.

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M6.W.2: nothing fails under the pending row hia:drc:rule/M6.W.2: remove the row
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.2556 % (at most 3), 36.8 mV at u_ring_mgr/u_base_mem/u_macro (99.538, 10.704)
           fail drop/VSS: 3.8061 % (at most 3), 26.6 mV at u_ring_mgr/u_base_mem/u_macro (99.538, 9.936)

(The electrical check failed only on its pending row, because nothing failed under it any more.)

========================== ================= ======================================
Figure                     Run 7             This run
========================== ================= ======================================
Setup slack, SS            +96.4 ps          +53.9 ps
Hold slack, FF             +9.3 ps           +8.0 ps
Slew overs                 9 pins, 337 ps    none (4 pins, 324 ps, with the slew
                                             change alone)
DRC markers judged         278 in 2 rules    none
Static IR drop, VDD        1.33%             5.26%
Router violations          0                 0
========================== ================= ======================================

The grid change cleared the DRC rules but starved the memories: they now draw their current through the core's
sparse M6 and M7 straps, and the worst drop sits at the ring manager's memory in the south. The next grid needs
the memories tied up to M8 through legal M6 and M7 landings (M7 straps over each memory, or denser M7 straps in
the east half). Not rerun on this layout: lvs, power, clocks, the function and logic checks, and the
project's clock and scan checks.
