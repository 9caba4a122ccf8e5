Speed grade hia_fast, first routes
==================================

Runs 23 to 25 took the placed speed grade of run 22 through the clock tree, routing, fill and GDS
(``make hia_fast-gds``, about 7 minutes on four threads) three times, each with the fixes that the run before
called for.

Run 23: the flow as it stands
-----------------------------

The clock tree left 35.1 ps of setup slack at SS after repair, and the flow's extracted report 29.8 ps. The
sign-off's slack, electrical and clocks checks (``--only``, four jobs) then read the routed layout with the
updated kit's extraction rules. Every slack item passed, with +34.7 ps of setup at SS (``sw_rx_valid`` into
``u_rx_path/u_input/in_data[96]``) and +1.3 ps of hold at FF, at a memory input. The clocks check was stopped
before it printed, to start run 25. Two targets failed:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 770 s
           fail slew/func/SS: 5 pins over; worst scan_en_level3_3/A 0.4558 ns (at most 0.32), scan_en_level3_2/A 0.4516 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst scan_en_level3_3/A 0.3445 ns (at most 0.32), scan_en_level3_2/A 0.3393 ns (at most 0.32)
   PASS  slack        39 of 39 items passed, 774 s

   FAIL hold/func          fast: worst 1.3 ps at u_rx_path/u_stage_b1_hi/u_macro/wdata_in[9], 107 of 744 pins under 20 ps

The second is the project's memory hold check at FF, whose limit of 20 ps the repair did not aim at. The flow
repaired hold to the constraints' 8 ps of uncertainty and a 12 ps margin on estimates, as for ``hia``.

The slew misses are on the scan enable tree, which ``make`` builds by place after stitching. The scan enable
is constant in both timed modes, so no path runs through the tree, and the timing repair after the clock tree
had shrunk every one of its buffers to ``BUFx2``: the four top-level buffers, drawn as ``BUFx12f``, then loaded
the root's net from across the die. In ``hia`` the same repair had left the top level at ``BUFx12f``.

Run 24: memory inputs repaired to 20 ps
---------------------------------------

The level now sets a memory hold target of 20 ps (``HIA_MEMORY_HOLD_PS``). During each hold repair the memories'
clock pins take the target and a routing allowance of 14 ps on top of the constraints' 8 ps of hold
uncertainty, less the repair's margin, which is the method of the kit-update ECO. The memory hold check then
read a worst of +24.9 ps at ``u_tx_seg/u_buf_lo/u_macro/raddr_in[4]`` and no input under 20 ps, in both modes.
The flow's extracted report gave +33.7 ps of setup at SS and +9.8 ps of hold at FF, and utilization rose from
58.9% to 59.2%.

Run 25: scan enable sizes kept
------------------------------

The level also holds the scan enable tree dont-touch through each setup and hold repair
(``HIA_KEEP_SCAN_ENABLE_SIZES``). A first try marked the buffers when stitching created them, and the stitch
stopped because a dont-touch instance can't be connected (ODB-0369), so the flag is set and cleared around the
repairs instead. The top level kept ``BUFx12f``. The slew repair after global routing, which stays free,
resized the root and split its net with one buffer. The flow's extracted report gave +70.6 ps of setup at SS
and +10.8 ps of hold at FF.

============================ ============== ============== ==============
Figure                       Run 23         Run 24         Run 25
============================ ============== ============== ==============
Setup, SS, flow's report     +29.8 ps       +33.7 ps       +70.6 ps
Hold, FF, flow's report      +3.5 ps        +9.8 ps        +10.8 ps
Memory inputs under 20 ps    107 of 744     0              see run 26
Scan enable top level        ``BUFx2``      ``BUFx2``      ``BUFx12f``
Utilization after routing    58.9%          59.2%          59.3%
============================ ============== ============== ==============

Both settings are the speed grade's alone. ``hia``'s settings leave them empty, and its synthesis, placed and
routed netlists and DEF, and the ECO's DEF and netlist, rebuilt from the changed scripts byte for byte equal to
release 1.1's.
