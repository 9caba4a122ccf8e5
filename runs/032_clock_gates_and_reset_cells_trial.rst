Clock gates and the reset selection, trial layouts
==================================================

Run 41 laid out the RTL with the reset selection built from placed library cells, synthesized with clock
gates on shared enables, at ``hia``, ``hia_fast`` and ``hia16`` to the routed database, 4 threads a level,
in development builds, with the flow's own reports, the project's floorplan check, and the sign-off's
``slack``, ``electrical`` and ``crossings`` checks run alone (``--only``) on the second variant below. The
ECO of ``hia_eco`` was built on the second variant's ``hia`` layout. These layouts used ``INVx1`` for the
inverter of the reset selection; the committed RTL uses ``INVx2``, because the kit update bans ``INVx1`` (its
synthesis had resized the cell at ``hia_fast`` and ``hia16``, and the ECO replaced it at ``hia_eco``).

What was wrong
--------------

Run 40 read 57.0% (``hia``), 57.5% (``hia_fast``) and 57.2% (``hia16``) starting utilization in the outlines
fixed at freeze, against 54 +-2, and failed ``crossings`` at ``hia16`` on a redundant term of the reset
selection (run 40's record). Run 39 had tried the placement's repair kept below an overflow of 0.2 and
synthesis at high effort, which missed.

The synthesized netlist of run 40's RTL has 19,567 flip-flops, of which 8,567 load through an enable, with
the hold multiplexer in the logic before them. 5,831 of its 7,571 AO32 cells (0.117 um2 each) drive a
flip-flop's data pin directly, about 680 um2 of the 9,797 um2 of standard cells. A clock gate holds a whole
group of flip-flops instead, so the multiplexers of groups that share an enable can go, at 0.277 um2 for each
gate.

Variants
--------

Gates on every shared enable of 8 bits or more (first variant):

================================ ================== ================ ================ =====================
Figure                           ``hia``            ``hia_fast``     ``hia16``        Source
================================ ================== ================ ================ =====================
Synthesized area                 11,462 um2         \-               \-               synthesis report
Clock gates added                409 on 5,832 bits  \-               \-               the same
Setup at SS, flow's final report +70.0 ps           +42.8 ps         +62.3 ps         ``final_summary.rpt``
Hold at FF, flow's final report  +9.1 ps            +8.9 ps          +9.1 ps          the same
Starting utilization             54.1%              \-               \-               floorplan check
================================ ================== ================ ================ =====================

The same, with the port registers and the APB bridge left out (second variant, committed):

================================ ================== ================ ================== =====================
Figure                           ``hia``            ``hia_fast``     ``hia16``          Source
================================ ================== ================ ================== =====================
Synthesized area                 11,512 um2         \-               \-                 synthesis report
Clock gates added                345 on 4,924 bits  \-               345 on 4,925 bits  the same
Setup at SS, flow's final report +55.3 ps           +26.7 ps         +50.1 ps           ``final_summary.rpt``
Hold at FF, flow's final report  +7.2 ps            +9.3 ps          +10.0 ps           the same
Starting utilization             54.5%              55.2%            55.1%              floorplan check
Setup, sign-off ``slack``        +60.6 ps           +33.7 ps         +55.7 ps           ``--only`` runs
Hold, sign-off ``slack``         +4.8 ps            +8.5 ps          +8.7 ps            the same
Power on the workload, TT        \-                 \-               106.6 mW           sign-off ``power``
================================ ================== ================ ================== =====================

Without a least group size, synthesis put 483 gates on 6,227 bits for 11,408 um2; the 74 further gates on
groups under 8 bits saved 54 um2, so the least size stayed at 8, as the plan's register gating has it.

The first variant also gated the AXI arbiter's port slices, the switch input and output registers and the
APB bridge's held words. The plan keeps registers on port paths within 30 ps of the mean arrival, which a
gate in front of them would move about 45 to 65 ps ahead, and the APB words are the qualified side of a
crossing. These were left out (``-except``), which cost 50 um2 and 0.4 points of utilization. The second
variant is the one committed.

Other results on the second variant:

- Every floorplan item passed at all three levels: keep-outs, channels, pins, macros, ring state, the 17 chains
  and the layers.
- ``crossings`` passed at ``hia`` and ``hia_fast``, and at ``hia16`` on every item but its pending row for
  ``reset/rst_n``, under which nothing failed any more. ``slack`` (39 items) and ``electrical`` (13 items)
  passed at all three.
- The equivalence check proved the synthesized netlist equal to the RTL through the clock gates (with the
  hints' ``clock_gates: as_enables``) in 16 s.
- The shift simulation passed all 17 chains. A copy of the placed netlist with the test enable of one
  inferred gate tied low again failed 3 chains.
- The ECO replaced 10,260 banned instances on the new ``hia`` layout and closed at +75.5 ps setup and
  +10.7 ps hold in the flow's report with the updated rules.
- The locked testbench's twelve runs passed at 943 ps, and its 16 items in the sign-off's ``bench`` check.
- ``hia16``'s power on the workload fell from 111.9 to 106.6 mW, still above its goal of 94 mW.

Not checked here: the whole sign-off (run 42 is the recorded run), and the hand-off views.
