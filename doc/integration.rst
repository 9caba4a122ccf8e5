Bluestem-HIA integration notes
==============================

The block is delivered as one flat hard macro, ``hia``, for ASAP7. Each host router instantiates one copy, and
both copies are the same layout. The speed grade ``hia_fast`` fits the same slot, and the sixteen-ring derivative
``hia16`` is a larger block with a slot of its own (sections Speed grade views and Derivative views).

Clocks and resets
-----------------

======== =========================================================================================
Signal   Connection
======== =========================================================================================
clk      From the router's clock generator, 943 ps, entering at the south-west corner. The fabric
         and the switch are balanced against the block's insertion delay at its registers.
pclk     APB clock, 5 ns, asynchronous to clk, entering on the south edge.
rst_n    Reset of the clk domain, shared with the AXI fabric and the switch port. Any pulse width.
presetn  Reset of the pclk domain. Any pulse width.
======== =========================================================================================

Both resets may be asserted at any time and alone. Software must program every ring again after ``rst_n``. The
block needs no reset ordering between the two domains.

Test
----

``test_mode`` and ``scan_en`` must be tied to 0 in functional use. In scan shift both are 1, both clocks run at
10 ns, and the 17 chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 15 in clk and chain 16 in pclk.
The chain order is written by the layout flow next to the placed database.

Ports and budgets
-----------------

Port budgets are given in the specification, section Timing budgets, and stand in the constraint files
(``constraints/hia_func.sdc`` and ``constraints/hia_shift.sdc``). They count from the mean clock arrival at the
block's registers. Every AXI and switch port is registered inside the block. The interrupt wires are registered
levels in the clk domain. APB outputs are registered in the pclk domain.

Pins
----

AXI pins are on the east edge (M4), the switch streams on the east half of the north edge (M5), APB and the
interrupt wires on the south edge (M5), clk and rst_n at the west end of the south edge, and the scan ports on
the west edge (M4). The pin order of all 893 signal pins, counterclockwise from the south-west corner, is committed
as ``handoff/hia.pins`` with each pin's edge, layer and centre. The supply pins are the M9 straps (VDD and VSS),
listed after the signal pins.

Hand-off views
--------------

The views for chip integration are written from the routed DEF by OpenROAD with the kit's LEF and Liberty files.
``make handoff-hia`` writes those of the frozen layout to ``build/handoff/hia/``, ``make handoff-hia_eco``
those of the kit-update ECO to ``build/handoff/hia_eco/``, ``make handoff-hia_fast`` those of the speed grade
to ``build/handoff/hia_fast/`` and ``make handoff-hia16`` those of the sixteen-ring derivative to
``build/handoff/hia16/``, under the same file names. ``make handoff`` builds the first two, and stops with a
message when the ECO layout has not been built. SS is 0.63 V at 100 C, FF 0.77 V at 0 C.
The figures in this section come from ``make handoff-hia`` on the frozen layout of run 44 where they name no
other source.

Each level's views are its own. The committed abstract and pin order are those that the level's build must
equal. The kit update is the one that ``make kit`` writes to ``build/kit`` (specification, section Kit update),
with its banned masters, layer RC and extraction rules.

========== ============= =============== ========================== ==============================================
Level      Design        Kit             Views                      Committed abstract and pin order
========== ============= =============== ========================== ==============================================
hia        hia           as installed    ``build/handoff/hia``      ``handoff/hia.lef``, ``handoff/hia.pins``
hia        hia_eco (ECO) kit update      ``build/handoff/hia_eco``  ``handoff/hia.lef``, ``handoff/hia.pins``
hia_fast   hia_fast      kit update      ``build/handoff/hia_fast`` ``handoff/hia_fast.lef``, ``handoff/hia_fast.pins``
hia16      hia16         kit update      ``build/handoff/hia16``    ``handoff/hia16.lef``, ``handoff/hia16.pins``
========== ============= =============== ========================== ==============================================

============== ================================================================= ================
File           Content                                                           Corner, mode
============== ================================================================= ================
hia.gds        Routed layout, copied from the layout flow. The nine register     \-
               file macros are empty cells and must be merged from their own
               layout.
hia.v          Routed netlist without fill and tap cells                         \-
hia.lef        Abstract of the block, committed as ``handoff/hia.lef``            \-
hia.pins       Pin order, committed as ``handoff/hia.pins``                       \-
hia_SS.lib     Timing model of the block                                         SS, func
hia_FF.lib     Timing model of the block                                         FF, func
hia_SS.spef    Extracted parasitics of the routed netlist                        SS
hia_FF.spef    Extracted parasitics of the routed netlist                        FF
hia_func.sdc   Constraints of the functional mode, as written by the timer       func
hia_shift.sdc  Constraints of scan shift, as written by the timer                shift
hia_clock.txt  Mean clock arrival at the registers                               SS and FF, func
============== ================================================================= ================

The top places the block from the abstract. Its outline is 223.02 x 111.51 um, and every layer that the block
uses (M1 to M9 and the Vt layers) is blocked over the whole outline, so no wire of the top crosses the block.
Timing at the top takes the Liberty models, SS for setup and FF for hold. Their arcs start at the block's pins
with no driver, so the top's own drivers and slews apply. Flat timing of the top takes the netlist with the SPEF
of the same corner and one of the two SDCs for the mode. The kit has one set of extraction rules, so the two
SPEF files hold the same parasitics. Both models are written for the functional mode only, and scan shift is
timed flat.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The fabric and the switch balance their registers against the mean arrival of clk at the block's registers. The
mean is taken over every rising-edge register of the clock (memories and clock gates left out), midway between
early and late arrival, in the functional mode with extracted parasitics. Behind the constraints' port driver
(BUFx4_ASAP7_75t_R) it is the arrival from which the port budgets count. From the pin with an ideal edge it is
the tree's own delay, as in the Liberty models, which are written without a driver.

======= ========= ============= ============= ============= =============
Clock   Design    SS, driver    SS, pin       FF, driver    FF, pin
======= ========= ============= ============= ============= =============
clk     hia       211.1 ps      202.3 ps      136.4 ps      132.3 ps
clk     hia_eco   217.7 ps      208.9 ps      140.5 ps      136.4 ps
clk     hia_fast  224.5 ps      213.1 ps      142.9 ps      137.7 ps
clk     hia16     230.1 ps      221.3 ps      151.4 ps      147.3 ps
pclk    hia       49.8 ps       37.1 ps       30.4 ps       24.6 ps
pclk    hia_eco   50.6 ps       37.4 ps       30.7 ps       24.8 ps
pclk    hia_fast  49.1 ps       37.3 ps       30.2 ps       24.7 ps
pclk    hia16     54.3 ps       42.2 ps       33.6 ps       28.1 ps
======= ========= ============= ============= ============= =============

The figures are those of ``hia_clock.txt``, over 19,470 clk and 97 pclk registers (22,676 clk registers in
``hia16``), from ``make handoff``, ``make handoff-hia_fast`` and ``make handoff-hia16`` on the layouts of run 44.
The ECO's clock arrives about 7 ps later at SS and 4 ps later at FF, from the kit update's wire capacitance on
an unchanged tree.

Hold at the memories
~~~~~~~~~~~~~~~~~~~~

The memories have a typical view only, so their hold times at FF are typical values. The ECO gives every memory
input at least 20 ps of hold slack at FF in both modes, and ``hia`` on the installed kit has no such target. The table
gives ``make check-eco-memory-hold`` on the ECO and its bad case on the frozen layout, each at FF with only that
corner loaded. Of the 1,256 memory inputs, 744 are timed and 512 write-mask inputs are tied to a constant.

========= ===================== =============== ==================================================
Design    Worst hold, FF        Under 20 ps     Worst input
========= ===================== =============== ==================================================
hia       +7.4 ps, both modes   80 of 744       ``wdata_in[38]`` of ``u_rx_path/u_stage_b1_lo``
hia_eco   +22.9 ps, both modes  0 of 744        ``raddr_in[6]`` of ``u_rx_path/u_stage_b1_lo``
hia_fast  +27.5 ps, both modes  0 of 744        ``raddr_in[0]`` of ``u_tx_seg/u_buf_hi``
hia16     +33.6 ps, both modes  0 of 744        ``wdata_in[17]`` of ``u_rx_path/u_stage_b1_hi``
========= ===================== =============== ==================================================

The figures are those of run 44 in the runs table, with ``make hia_fast-check-memory-hold`` and
``make hia16-check-memory-hold`` for the two levels of the updated kit. Integration should keep the memories'
hold margin of ``hia`` in view where it uses that level.

Budgets, resets and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are those of the specification, section Timing budgets, at a 943 ps clk and a 5 ns pclk, with
a minimum delay of 0 on every port. In the hand-off SDCs each budget names as its reference one register clock
pin of its clock, the register whose arrival lies nearest the mean at both corners. The SDC of the functional
mode bounds rst_n and presetn with a maximum delay of one period of their domain and no hold check, holds
``test_mode``, ``scan_en`` and ``scan_in[16:0]`` at 0 and leaves ``scan_out[16:0]`` untimed. The SDC of scan
shift runs both clocks at 10 ns, holds ``test_mode`` and ``scan_en`` at 1 and both resets released, and gives
each scan port a budget of 2 ns. Note that OpenSTA passes no clock through a clock gate whose scan enable is held
at 1, so in that mode it reports 7,000 scan inputs of registers and four scan outputs as unconstrained, as it
does with the committed constraints. The sign-off times those paths.

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps: 20 for VDD and 21 for VSS, each 1.6 um wide and running north to
south the height of the core, at a 10.8 um pitch for each net, with VSS and VDD alternating 3.2 um apart. The M8
straps below them run east to west with the same width and pitch. The top connects its grid to the M9 straps. The
block's share of the static IR drop is 3% of the supply on each rail, counted from the M9 straps. The sign-off's
ir check of run 11 measured 1.79% (12.5 mV) on VDD and 1.11% (7.7 mV) on VSS at TT with the workload's 108.1 mW,
both at the ring manager's memory. On ``hia_eco`` the whole sign-off of run 20 measured 1.79% (12.5 mV) on VDD at
the same memory and 1.11% (7.8 mV) on VSS near the east edge, with 109.0 mW. All figures are estimates, because the memories have only a typical Liberty
view and are counted at 3 mW each.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints take each port budget's reference pin and value from a helper file of the sign-off
command, which chip integration does not have. The hand-off SDCs are therefore written by the timer itself. Each
is read after the clock tree is declared built, with the routed layout and both corners' parasitics loaded, so
the clocks are propagated and every reference pin and value is resolved, and is then written out by
``write_sdc``. The written file sources nothing and carries none of the committed comments, whose reasons stay in
the committed constraints. ``make handoff-hia`` reads each written SDC again in a plain sta session on the routed
netlist, with sourcing refused, and fails unless it sources no file, reads without a warning and gives the same
``check_setup`` report as the committed constraints on the layout. ``make handoff-selftest`` shows the check
failing on the committed constraints and on a reference pin that is not in the netlist. The Liberty models are
written from the functional SDC with every ``set_driving_cell`` line removed, because the timer would otherwise
count the driver into every arc. Each corner's model is written in a session of its own, because with both
corners loaded the fast model takes the slow clock-to-output.

Frozen and ECO views
~~~~~~~~~~~~~~~~~~~~

The ECO is the kit update on the frozen layout. Its banned cells (buffers and inverters below x2 drive and
inverting AND-OR and OR-AND cells of more than four inputs) are replaced, repair cells may be added, and its
extraction rules raise wire capacitance by 12% on M2 to M7. Its outline, pins, pin order and macros are those of
the frozen layout. The abstract and the pin order are therefore one committed file each, and both ``make
handoff-hia`` and ``make handoff-hia_eco`` fail if their own build differs from it in any byte. The netlist,
parasitics, models, SDCs and clock figures are the ECO's own.

Speed grade views
~~~~~~~~~~~~~~~~~

``hia_fast`` is the same RTL laid out again at 833 ps on the updated kit (specification, section Speed grade
hia_fast). Its outline, pins and pin order are those of ``hia``: its abstract and pin order are committed as
``handoff/hia_fast.lef`` and ``handoff/hia_fast.pins``, ``make check-pins-hia_fast`` compares them with
``hia``'s and fails on any pin whose name, order, layer or shape differs, so either grade drops into the same
slot. Everything else is the speed grade's own and must not be mixed with ``hia``'s: its netlist, SPEF (by the
updated kit's rules), Liberty models, SDCs (a clk of 833 ps, port budgets of 415 ps for AXI and interrupts and
336 ps for the switch streams) and clock figures.

Integration sees two differences. Its Liberty models carry the speed grade's own arcs, which come from a
different placement and a faster netlist, so a top must be timed again with them rather than with ``hia``'s. Its
power on the same workload is higher, because every clocked node switches 13% more often at 1.2 GHz.

Derivative views
~~~~~~~~~~~~~~~~

``hia16`` is the RTL at 16 rings, laid out at 943 ps on the updated kit (specification, section
Sixteen-ring derivative hia16). It is a different block for a different slot, with an outline of its own,
238.68 x 119.34 um. Its abstract and pin order are committed as ``handoff/hia16.lef`` and
``handoff/hia16.pins``, written by ``make handoff-hia16`` and proved rebuilt by the sign-off. The pins keep the
order, edges and layers of ``hia``. ``make check-pins-hia16`` compares them with ``hia``'s by name, order, edge,
layer and direction and leaves positions and size out, because the larger outline moves the pins.

Everything else is the derivative's own and stands under ``build/handoff/hia16``: its netlist, SPEF (by the
updated kit's rules), Liberty models (each corner written in a session of its own), SDCs (a clk of 943 ps, port
budgets of 470 ps for AXI and interrupts and 380 ps for the switch streams) and clock figures.

Software
--------

The register map and the ring protocol are in the interface document. A ring is set up while disabled (BASE,
SIZE, HOP, MOD), then enabled, and descriptors are posted by writing TAIL. A ring is changed only while it is
disabled and IDLE.

Software reads the number of rings in each direction from CONFIG. With ``hia16`` CONFIG reads 16 and software
may use rings 0 to 15 in each direction. With ``hia``, ``hia_eco`` and ``hia_fast`` it reads 12.
