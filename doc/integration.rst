Bluestem-HIA integration notes
==============================

The block is delivered as one flat hard macro, ``hia``, for ASAP7. Each host router instantiates one copy, and
both copies are the same layout.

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
the west edge (M4). The layout flow writes the pin order, counterclockwise from the south-west corner, as
``hia.pins`` beside the floorplan database. The supply pins are the M9 straps (VDD and VSS).

Software
--------

The register map and the ring protocol are in the interface document. A ring is set up while disabled (BASE,
SIZE, HOP, MOD), then enabled, and descriptors are posted by writing TAIL. A ring is changed only while it is
disabled and IDLE.
