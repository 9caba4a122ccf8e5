Memory bands, trial layouts
===========================

Run 45 laid out ``bf0fb4b`` with each memory's logic held in a band in front of its pin edge (``54690dd``) at
``hia``, ``hia_fast`` and ``hia16`` to the routed database, 4 threads a level, in development builds, with the
flow's own reports, the project's floorplan and memory hold checks, and the sign-off's ``slack``,
``electrical`` and ``clocks`` checks run alone (``--only``) on ``hia16``'s first variant. The ECO of
``hia_eco`` was built on ``hia``'s layout and given its own checks. The same three levels were laid out from
``bf0fb4b`` itself beside them, as the baseline.

What was wrong
--------------

Runs 42 and 44 failed the floorplan check's item ``macros`` at ``hia16``: ``u_rx_path/u_stage_b0_hi`` faces
east, and the mean of the 144 standard cells on its nets lay 1.0 um west of its middle. Its 64 read capture
registers stood beyond its east edge (+7.2 um from the middle on average), but the drivers of its 64 write data
pins stood at its middle (-0.2 um), and those of its address and enables 18 to 50 um west, toward the channel
that it shares with ``u_stage_b0_lo`` and the receive input. Every driver is an inverter behind a flip-flop,
and nothing held it anywhere, so the placer put it between its loads and its register. The baseline of ``hia``
and ``hia_fast`` read the same memory at +0.6 um, and ``u_desc_lo``'s write data lay 6 to 13 um on the wrong
side of its middle at every level, so the item rested on where a run happened to place these cells.

The change
----------

Before global placement every standard cell on a memory's signal nets of 16 pins or fewer joins an exclusive
region 4.32 um wide beyond the halo of a pin edge, as tall as the memory. A cell of several memories goes to the
band, of theirs, that lies on the pin side of all of them and nearest their pin edges. At ``hia16``:

======================== ====== ================================================================= ==========
Band                     Cells  Members                                                           Filled
======================== ====== ================================================================= ==========
``u_stage_b0_hi``        144    its read capture, the high write data, the shared addresses and   19.6%
                                enables of the staging memories
``u_stage_b0_lo``        128    its read capture, the low write data                              18.9%
``u_stage_b1_hi``        64     its read capture                                                  16.1%
``u_stage_b1_lo``        66     its read capture, bank 1's enables                                16.2%
``u_buf_lo``             144    its read capture and write data, the pair's shared drivers        19.4%
``u_buf_hi``             128    its read capture and write data                                   18.7%
``u_desc_lo``            129    its read capture and write data, the pair's shared drivers        15.4%
``u_desc_hi``            81     its 17 read capture registers and its write data                  6.9%
``u_base_mem``           151    all of its logic                                                  32.2%
======================== ====== ================================================================= ==========

Results
-------

At global placement the floorplan check passed every item at all three levels, ``macros`` with 9 of 9. The
mean of each memory's logic now lies 6.1 um (``u_base_mem`` at ``hia16``) to 27.9 um inside its pin side;
``u_stage_b0_hi`` reads +6.8, +6.8 and +6.6 um at ``hia``, ``hia_fast`` and ``hia16``. Starting utilization
was 54.5%, 54.9% and 55.0%. On the routed layouts, with hold buffers on the memories' nets, every memory passes
by 6.1 um or more.

========================================= ============ ============ ============ ==========================
Figure                                    ``hia``      ``hia_fast`` ``hia16``    Source
========================================= ============ ============ ============ ==========================
Setup at SS, flow's final report          +70.1 ps     +31.3 ps     +74.4 ps     ``final_summary.rpt``
The same, baseline                        +82.8 ps     +37.7 ps     +42.6 ps     the same
Hold at FF, flow's final report           +10.5 ps     +6.8 ps      +9.8 ps      the same
The same, baseline                        +8.9 ps      +10.2 ps     +9.6 ps      the same
Router violations                         0            0            0            ``route_summary.rpt``
Setup, sign-off ``slack``, first variant  \-           \-           +78.4 ps     ``--only`` run
The same, baseline                        \-           \-           +49.9 ps     the same
Hold, sign-off ``slack``, first variant   \-           \-           +10.1 ps     the same
The same, baseline                        \-           \-           +9.1 ps      the same
Worst memory input hold at FF             \-           +28.4 ps     +21.9 ps     ``check-memory-hold``
========================================= ============ ============ ============ ==========================

At placement with ideal clocks (``make path-classes``) the worst classes end at port paths and control
registers, none at a memory, as in the baseline: +4.1 ps against +1.6 ps at ``hia``, +28.6 ps against +12.4 ps
at ``hia_fast``. ``slack`` (39 items), ``electrical`` (13) and ``clocks`` (16) passed on ``hia16``'s
first variant; the sign-off read the DEF with its regions and groups.

In the first variant ``hia16``'s memory hold check failed one input: ``wdata_in[17]`` of ``u_stage_b1_hi`` at
19.1 ps against 20 ps (baseline 33.6 ps at the same pin). Its driver now stands in the band of
``u_stage_b0_hi``, and its wire crosses ``u_stage_b1_lo``; the repair had judged the path on global-route
estimates at 34 ps or more, 15 ps above its extracted value, and added no hold buffer. The second variant
(``63da613``) extracts the detailed routes at the end of the routing stage of a level with a memory hold
target and buffers each memory input still under 24 ps, as the ECO's hold stage does: two buffers at
``hia16`` (20.7 and 22.5 ps in the stage's own timing), none at ``hia_fast`` (30.1 ps), and the check then
read 21.9 ps at worst. ``hia`` has no target, and its layout was the same in both variants.

The ECO on the new ``hia`` layout: 98.7% of 55,024 legal logic cells and 95.5% of 389,179 legal instances
unmoved, every tap in place, the memories at their places, no banned master, the floorplan check passing every
item that a routed layout can show, and +28.6 ps of hold at the worst memory input (four hold buffers in its
hold stage), the same with the ECO's procedures moved into the flow's settings.

Not checked here: the whole sign-off, the hand-off views and ``hia_fast``'s and ``hia``'s sign-off timing;
run 46 is the recorded ``make signoff``.
