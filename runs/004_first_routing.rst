First clock tree and routing
============================

The netlist of the current RTL (57,891 cells at synthesis) was taken from the floorplan to GDS with ``make route
finish gds``, four threads. Both modes are timed from the clock tree on, at SS for setup and FF for hold.

The first routing attempt stopped at once in detailed routing: 913 pins of the five lower-row memories had no
access point, because at a row-aligned y of 0.54 um their M4 pins lay 12 nm off the M4 tracks (offset 12 nm,
pitch 48 nm). Raising that row alone left 1,166 violations between the router's pin wires and the memories' own
M4 supply bars on three memories whose x was off the M5 tracks. The floorplan now steps each memory by whole
sites and rows until its ``wen_in`` pin lies on an M4 track and at the right offset from an M5 track, and the lower
row sits six rows above the core edge. The router then finished with no violation.

.. code-block:: text

   global route without overflow
   global route, after repair
     slow  setup WNS     94.2 ps  TNS        0.0 ps  hold WNS     34.6 ps  TNS        0.0 ps
     fast  setup WNS    250.1 ps  TNS        0.0 ps  hold WNS     12.0 ps  TNS        0.0 ps
   router violations: 0

======================================== ========================= ==================
Figure                                   After the tree, repaired  Final, extracted
======================================== ========================= ==================
Setup WNS, SS (func)                     +29.2 ps                  +93.1 ps
Hold WNS, SS                             +28.6 ps                  +34.8 ps
Setup WNS, FF                            +248.6 ps                 +264.9 ps
Hold WNS, FF                             +12.0 ps                  +9.7 ps
Hold WNS, shift, FF                      +12.0 ps                  +9.7 ps
Utilization                              57.5%                     58.2%
======================================== ========================= ==================

The tree of clk has 844 buffers; the clock check of the project read 229.2 ps of insertion delay and 25.4 ps
of skew at SS, and 151.9 ps and 17.8 ps at FF, on a layout that differs only in the memory rows' placement
(limits 350 ps and 80 ps). About 5,000 hold buffers were added after the tree. A rehearsal of the sign-off
command's slack, electrical and clocks checks on that layout passed slack and clocks and failed electrical on
136 ports with no buffer between the pin and logic; a buffer now stands at every switching port.

Stage times: clock tree 53 s (3.2 GB), routing 118 s (3.4 GB, detailed routing about a minute), final views
22 s, GDS 17 s.
