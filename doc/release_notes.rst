Release notes
=============

Each release is a recorded ``make signoff`` from a clean checkout, a commit of ``runs/signoff.csv`` with its
figures, and a release run at that commit with the release bars. The runs are numbered as in the table of runs
under ``runs/``. RTL freeze is at commit ``cddda3e`` (specification, section RTL freeze), and no release up to 1.3
carries an RTL change.

============ ============ ================================== ==============================
Release      Commit       Levels                             Recorded run, release run
============ ============ ================================== ==============================
1.3          ``08c751c``  hia, hia_eco, hia_fast, hia16      35, 36
1.2          ``54e2c3c``  hia, hia_eco, hia_fast             27, 28
1.1          ``525bc97``  hia, hia_eco                       20, 21
1.0          ``da5e210``  hia, hia_eco                       17, 18
============ ============ ================================== ==============================

Changes after 1.3
-----------------

These changes are not released. They change the RTL after freeze, so every level has a new layout, and no
level is signed off (the README gives the status).

- The block keeps the switch's credits right over a disable and an enable of a ring and over a HopID moved
  from one ring to another. HopID records (``hia_ring_mgr_hops``), ``RINGS`` + 1 in each direction and kept
  until reset, hold every HopID that a direction has been enabled with. Transmit credits are counted per record
  (``hia_ring_mgr_credit``), which replaces the rings' own counters, and a receive enable grants a credit only
  when it makes its HopID's record. An enable with a HopID beyond the records fails with PSLVERR. Design review
  rows D14, D15, R6 to R8 and D18 to D20.
- A frame cut short after its first packet, by a failed read, a disable or an error stop, is ended at the
  receiver by a closing packet with EOF_PDF and Length 1. Design review row D16.
- The receive writeback queue holds eight closed buffers instead of four, so one-packet frames keep 17 cycles
  per packet with write responses after up to 96 cycles. Design review row D17.
- The interface states the latency bound of 96 cycles, the credit records and the closing packet, and settles
  fourteen points of behaviour at the ports that it had left open. The specification states the miss of the
  requirement's 17 cycles per packet for 256-byte frames in both directions, with the bound of 18.1 that the
  testbenches hold.
- A second testbench, ``hia_tb_extra``, with thirteen runs on the new rules, the HopID records, disables on
  every ring, every ring size and the rates, runs in every level's sign-off beside the locked one. The locked testbench follows the new credit and frame rules,
  and all its runs pass.
- The locked limits add the requirement's goal of 17 cycles per packet for 256-byte frames at every level and
  ``hia16``'s power goal of 94 mW. Both are missed and stand in ``signoff/pending``.
- The reset selection of both domains (``test_mode`` bypass or synchronized reset) is built from library
  cells that ``hia_reset`` places and synthesis keeps, an AOI22 for each domain and one inverter, so that no
  netlist gives ``rst_n`` or ``presetn`` a path around its synchronizer in functional mode. Design review
  row D21.
- Synthesis puts clock gates of ``hia_clock_gate``'s cell on register groups of 8 bits or more that share an
  enable, in place of their hold multiplexers, except at the port registers and in the APB bridge, and the
  layout's scan stitching puts the test enable of every clock gate on the nearest leaf of the scan enable
  tree. ``hia`` keeps its scan enable buffer sizes through timing repair, as the other levels do. This brings the starting
  utilization of every level back into 54 +-2 in the outlines fixed at freeze, and lowers the power on the
  workload. Design review row D22.
- CI and ``make signoff`` accept a failing project check only where each failing item stands in
  ``signoff/pending``.
- Placement holds each memory's logic, the standard cells on its signal nets, in an exclusive band of rows in
  front of its pin edge; a cell that several memories share stands in the band of one of them that lies on
  the pin side of all. The floorplan check's item ``macros`` passes at every level, ``hia16`` included.
  Design review row D23.
- The routing stage of a level with a memory hold target (``hia_fast``, ``hia16``) extracts its detailed routes
  and gives each memory input still under 24 ps of hold one buffer at the pin, as the ECO's hold stage does.

Release 1.3
-----------

Release 1.3 adds the derivative ``hia16`` with 16 transmit and 16 receive rings, at 943 ps on the updated kit in
an outline of its own (specification, section Sixteen-ring derivative hia16). The layouts of ``hia``,
``hia_eco`` and ``hia_fast`` are those of release 1.2. Their netlists and DEFs rebuild byte for byte.

- The build copies the frozen RTL to ``build/hia16/rtl`` and applies ``levels/hia16_rtl.patch``, which sets the
  top's ``RINGS`` to 16. ``rtl/`` is unchanged. Every RTL line that names ``RINGS`` was read before the first
  synthesis and none breaks at 16, and the locked testbench passes its twelve runs at 16 rings unchanged.
- The level's settings stand in ``levels/hia16.mk`` (943 ps, the kit update, 438 core rows, the memory hold
  target and scan enable sizes of ``hia_fast``), and ``make hia16-TARGET`` runs any target in ``build/hia16``.
  It is signed off by ``signoff/hia16.toml`` with the locked ``signoff/hia16.limits.toml``, whose goal holds the
  die area to 28,480 to 28,490 um2.
- The outline was fixed at the trial (run 29) from the derivative's own scan netlist at 54% utilization.
  12,746.2 um2 of cells and 2,349.3 um2 of memories give 438 rows, a core of 236.52 x 118.26 um and a die of
  238.68 x 119.34 um (28,484.1 um2). The floorplan script is the same for every level and takes the rows from
  the level (409 where none is given).
- Placed timing met the period with +58.1 ps at SS (ideal clocks) before any fix, so no Vt, sizing, placement
  or RTL change was made. The path classes are in run 29's record.
- The first full pass (run 30) left +3.9 ps of hold at FF on five registers behind input ports. Hold repair now
  aims at 20 ps at the 797 registers that the data inputs reach (``HIA_PORT_HOLD_PS``, ``hia16`` only), which
  lifted the worst hold to +9.0 ps (run 31). The setting is empty for the other levels, whose repair runs the
  same commands as before.
- New checks, each with a bad case. The pin order comparison has an order-only mode for the larger outline
  (``make check-pins-hia16``). The four-state check reads back the level's ring count. The floorplan check
  wants the ring manager's per-ring state in the west half (``ring_state``) at every level.
- ``make handoff-hia16`` writes the derivative's views (GDS, netlist, LEF abstract, Liberty at SS and FF, SPEF
  per corner, each mode's SDC and the clock figures), with the abstract and pin order committed under
  ``handoff/``.
- CI runs the derivative's lock, design and bench checks, the flow through global placement, placed
  equivalence, early sign-off and floorplan check. ``make signoff`` builds and signs off all four levels.

Release 1.2
-----------

Release 1.2 adds the speed grade ``hia_fast``, the frozen RTL at 833 ps (1.2 GHz) on the updated kit, in
``hia``'s outline and pins (specification, section Speed grade hia_fast).

- Synthesis and every layout stage of the speed grade use the kit update, its banned masters in the dont-use
  list from synthesis on and its layer RC and extraction rules. Every path met the period at placement, so no
  RTL change and no lever beyond the flow's own repair was needed.
- Two repair settings are the speed grade's own. Memory inputs are repaired to 20 ps of hold at FF, and the
  constant scan enable tree keeps its drawn buffer sizes through timing repair, because the shrunk top level had
  missed the slew limit after routing.
- One flow serves every level. Each level's settings (build folder, core period, kit update, memory hold
  target, scan enable sizes) stand in ``levels/LEVEL.mk``, and ``make hia_fast-TARGET`` runs any target for the
  speed grade in ``build/hia_fast``. The constraints take the period from one variable and derive the port
  budgets from their shares of it. ``hia``'s netlists and DEF and the ECO's rebuild byte for byte as released
  in 1.1.
- New checks on the speed grade compare its abstract and pin order with ``hia``'s (``make
  check-pins-hia_fast``, with a bad case that moves one pin by a track), and judge the memory hold, banned
  masters, clock, SLVT share, floorplan, scan shift and four-state reset of its routed layout.
- CI and ``make signoff`` run the levels side by side in lanes at pinned thread counts.

Release 1.1
-----------

Release 1.1 keeps the frozen layout of ``hia`` and improves the tests and the ECO of ``hia_eco``.

- The bench's credits run now holds three transmit rings on ample credit while the transmit buffer stays full,
  and fails if another ring's packet leaves inside an open frame, a contract that the interface now states. It
  catches mutant 101, which release 1.0 had judged to change performance only. The disable and resets runs
  reach the cases of mutants 15 and 107 (a descriptor that arrives after its ring stopped, a reset during a
  descriptor fetch) and check the behaviour that the interface now states there. Both mutants still survive,
  because they change only a clock-gate enable and memory writes that are written again before use, which no
  port shows (verification document, section Mutants). No new test failed on the RTL.
- The ECO keeps the frozen fill. Release 1.0 took out all fill and filled again, which left 88.4% of all legal
  instances unmoved. Each frozen fill cell now goes back where no ECO cell covers its sites, and only the gaps
  left are filled. 95.4% of all legal instances and 99.2% of the legal logic cells are unmoved, and ``make
  check-eco-unmoved`` holds both to 90% and every tap in place. Its bad cases include the 1.0 ECO, rebuilt from
  its commit (``make eco-release-1-0``), which fails the share over all instances.
- The memories have a typical view only, so their hold times at FF are typical values. The ECO's repair now
  takes the memory inputs to a wider margin, and a new stage on the routed database buffers the three inputs
  that extraction still left under it. Every memory input of ``hia_eco`` has at least 20 ps of hold at FF in
  both modes (worst +26.9 ps, against +9.2 ps in 1.0), judged by ``make check-eco-memory-hold``, which fails on
  the frozen layout. ``hia`` stays as signed off (+7.5 ps, 90 of 744 timed inputs under 20 ps).
- The ECO's repair locks the clock tree, whose buffers the resizer's own legalization could otherwise shift.

Release 1.0
-----------

Release 1.0 is the first release, with two levels. ``hia`` is the frozen layout at 943 ps on the kit as
installed, and ``hia_eco`` is the same layout closed again by ECO after the kit update.

- The RTL of all five units and the nine memories behind wrappers, at 12 rings, frozen at ``cddda3e``.
- The self-checking testbench with twelve runs and its reference model, with coverage and mutants in CI.
- Synthesis, the constraints of the ``func`` and ``shift`` modes, equivalence, and the layout flow to GDS.
- The kit update by script (``make kit``) with its check, and the ECO by script on the frozen database (``make
  eco``) with its checks of banned masters, unmoved cells and macros.
- The hand-off views of both designs (``make handoff``), with the abstract and pin order committed under
  ``handoff/`` and proved rebuilt by both sign-off configurations.
