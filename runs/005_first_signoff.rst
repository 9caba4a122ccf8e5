First whole sign-off
====================

The whole sign-off command was run once (``signoff run signoff/hia.toml -j 8``, 30 minutes, about 16 GB) on the
layout of run 6, both modes, corners SS, TT and FF. It ended ``SIGNOFF FAIL``: 25 checks passed, and
structure, electrical, drc and record failed.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 9 pins over; worst scan_en_level1_58/A 0.3372 ns (at most 0.32)
   FAIL  drc          3 of 5 items passed
           fail rule/M6.W.2: 237 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 41 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hia

=========================== ==================== ==================================================
Figure                      Value                Note
=========================== ==================== ==================================================
Setup slack                 +96.4 ps             SS, func
Hold slack                  +9.3 ps              FF, shift
Clock latency, clk          214 ps mean at SS    skew 18 ps, port skew 8.6 ps, clock slew 40.6 ps
Power                       108.1 mW             TT, workload run; memories 79.6 mW by their Liberty
Static IR drop              1.33% (9.3 mV)       fed over the M9 pins
Router violations           0
DRC markers judged          278                  34,548 more in rules that stock blocks break too
Cells placed                67,819               57,761 logic cells
=========================== ==================== ==================================================

Causes and what followed:

- structure: the AXI fields that the interface fixes (size, burst, lock, cache, protection, QoS and the upper ID
  bits) are constant outputs, and the low APB address bits and the low bit of each AXI response are unread. They
  are now listed under ``[[allow]]`` with their reasons, and ``--only structure`` passes (7 of 7).
- electrical: the scan enable tree's upper levels drove eight loads across the block from a BUFx8. With six
  loads on BUFx12f the overs fell from 9 pins to 5 (worst 325.6 ps), judged on a second layout. Routing now also
  runs a design repair on the global routes.
- drc: the markers lie in the standard-cell area on the M5 strap pitch, where the power grid stacks vias from the
  M5 straps up to the 1.6 um M8 straps. The stack's M6 and M7 landings take the M8 strap's width, which exceeds
  the 640 nm limit of M6, and the V7 enclosure rule fails on the same stacks. Not fixed yet: the grid needs M7
  straps and M6 to M7 to M8 connections of legal widths.
- record: no figure has been recorded yet, because the run did not pass.

Not run here: the transient behaviour of the power grid, and any check of the kit update.
