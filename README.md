# Bluestem-HIA

Bluestem-HIA is the USB4 host interface adapter of a client application processor. It moves frames between host
memory and one host router's switch. Software posts 16-byte descriptors on transmit and receive rings over APB,
and the block fetches them, reads and writes frames over a 128-bit AXI4 manager, exchanges tunneled packets with
the switch on two 128-bit streams with credits, writes each descriptor back and raises moderated interrupts on
32 wires. It is one flat block with nine SRAM macros on ASAP7, delivered at four levels.

| Level | Rings each way | Period | Kit | Outline |
| --- | --- | --- | --- | --- |
| `hia`, the base design | 12 | 943 ps (1.06 GHz) | as installed | 223.02 x 111.51 um |
| `hia_eco`, `hia`'s layout closed again by ECO | 12 | 943 ps | late kit update | `hia`'s |
| `hia_fast`, the speed grade | 12 | 833 ps (1.2 GHz) | kit update | `hia`'s, with its pins |
| `hia16`, the derivative | 16 | 943 ps | kit update | 238.68 x 119.34 um, `hia`'s pin order |

![Routed layout of the speed grade](doc/layout_hia_fast.png)

The picture is the routed speed grade of run 46 in `runs/runs.rst`, made by `make hia_fast-picture-level`.
`doc/layout_hia16.png` shows the derivative of the same run.

Status: not signed off. Run 46, the recorded `make signoff` of `f20beb5` beside the lock, gave SIGNOFF OPEN at
all four levels, with the lock check passing at every level; `make signoff` counted 58 steps passed, 4 open on
listed misses and none failed of 62. At each level every whole-run check passed but `goals`, whose misses stand
in `signoff/pending`: the requirement's 17 cycles per packet for 256-byte frames in both directions, which the
AXI port cannot meet, and at `hia16` its power goal of 94 mW. The project's floorplan check passes every item at
every level, `macros` included: placement now holds each memory's logic in a band in front of its pin edge. The
starting utilization is inside 54 +-2 at every level (54.5% `hia`, 54.9% `hia_fast`, 55.0% `hia16`), and
`crossings` passes at every level. The figures below are run 46's. The commits after `f20beb5` change records
and documents only. The last signed-off release is 1.3 (`08c751c`, runs 35 and 36), before the RTL change;
the earlier ones are 1.2 (`54e2c3c`), 1.1 (`525bc97`) and 1.0 (`da5e210`).

The change lists of every release, and of the changes since 1.3, are in the release notes,
`doc/release_notes.rst`.

## Targets and results

Every figure comes from run 46, the recorded `make signoff` of all four levels from a clean checkout of
`f20beb5` beside the lock, with the project's checks of the same build, unless a row names another run. Timing
is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates, the clock uncertainty and extracted
parasitics. `hia_eco`, `hia_fast` and `hia16` are extracted with the kit update's rules. `hia_fast`'s port
budgets are 415 ps (AXI, interrupts) and 336 ps (switch streams), at 833 ps.

| Target | Limit | `hia` (943 ps) | `hia_eco` (ECO, updated kit, 943 ps) | `hia_fast` (speed grade, updated kit, 833 ps) | `hia16` (16 rings, updated kit, 943 ps) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, core clock, both modes | slack at least 0 | +76.5 ps | +82.7 ps | +36.9 ps | +78.4 ps | sign-off `slack` |
| Hold, both modes | slack at least 0 | +4.5 ps | +4.8 ps | +6.2 ps | +10.1 ps | sign-off `slack` |
| Hold at every memory input, FF, both modes | at least 20 ps on the updated kit | +8.2 ps, 102 of 744 inputs under 20 ps (not a target) | +28.6 ps, none under 20 ps | +28.4 ps, none under 20 ps | +21.9 ps, none under 20 ps | `make check-eco-memory-hold`, `hia_fast-check-memory-hold`, `hia16-check-memory-hold` |
| Clock insertion delay, clk | at most 350 ps | 244.7 ps SS, 159.5 ps FF | 250.9 ps SS, 164.0 ps FF | 279.3 ps SS, 179.0 ps FF | 273.2 ps SS, 174.1 ps FF | `make check-clock`, `check-clock-eco`, `hia_fast-check-clock`, `hia16-check-clock` |
| Clock skew, clk | at most 80 ps | 43.2 ps SS, 29.0 ps FF | 44.3 ps SS, 30.2 ps FF | 46.3 ps SS, 27.9 ps FF | 45.2 ps SS, 28.5 ps FF | the same |
| Banned masters of the kit update | none on the updated kit | 10,010 instances, the ECO's starting netlist (not a target) | 0 | 0 | 0 | `make check-eco-banned`, `hia_fast-check-banned`, `hia16-check-banned` |
| Legal cells unmoved by the ECO | at least 90% of logic cells and of all instances, every tap | \- | 98.7% of 55,024 logic cells; 95.5% of 389,179 with fill and taps; 4,191 of 4,191 taps | \- | \- | `make check-eco-unmoved` |
| Macros at frozen places | all 9 | \- | 9 of 9 | 9 of 9 at `hia`'s places and orientations (the DEFs compared by hand, run 26) | \- (own outline, `hia`'s arrangement) | `make check-eco-macros`, sign-off `frozen` |
| The specification's outline | die of 24,860 to 24,870 um2 (`hia16`: 28,480 to 28,490 um2), 2:1 | 223.02 x 111.51 um (24,869 um2) | the same | the same | 238.68 x 119.34 um (28,484.1 um2) | sign-off `goals` |
| Starting utilization | 54% +-2 of the core, at global placement | 54.5% | as `hia`'s | 54.9% | 55.0% | `make check-floorplan`, `hia_fast-check-floorplan`, `hia16-check-floorplan` |
| Memories facing their logic | every memory's pin edge toward the mean of its logic | 9 of 9 | 9 of 9 on the routed ECO | 9 of 9 | 9 of 9 | the same, and `check-floorplan-eco` |
| Pins and pin order | `hia_fast` equal to `hia`, `hia16` in `hia`'s order | \- | equal (one committed abstract) | equal | `hia`'s order, edges and layers | `make check-pins-hia_fast`, `check-pins-hia16`, sign-off `rebuilt` |
| Transmit throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.27 | 16.27 | 16.36 | 16.35 | bench `workload`, sign-off `goals` |
| Receive throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.32 | 16.32 | 16.27 | 16.21 | bench `workload`, sign-off `goals` |
| Throughput, 256-byte frames in both directions | at most 17 cycles per packet (requirement) | 18.02, missed | 18.02, missed | 18.00, missed | 17.95, missed | bench `short_frames`, sign-off `goals` |
| The same, against the documents' figure | at most 18.1 over 400 packets | 18.02 | 18.02 | 18.00 | 17.95 | bench `short_frames` |
| One direction alone, 256-byte frames, responses after 96 cycles | at most 17 cycles per packet | 17.00 transmit, 17.00 receive | the same | the same | the same | second bench `slow_reads`, `slow_writes` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 93.3% of all, 90.0% in control | the same | 93.3% of all, 90.0% in control | 96.7% of all, 90.0% in control | sign-off `mutants` |
| Coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.8% of branches | the same | 98.5% of lines, 98.7% of branches | 98.8% of lines, 98.9% of branches | sign-off `coverage` |
| Planned size | 57,882 cells at 12 rings, 64,301 at 16 (specification, section Size, at freeze) | 53,629 cells, 19,567 flip-flops | 66,366 placed cells, 54,878 legal logic cells | 52,286 cells, 19,567 flip-flops | 62,270 cells, 22,773 flip-flops | sign-off `size` |
| SLVT share | at most 32% of cells | 4.9% | 4.7% | 5.0% | 4.3% | `make slvt-final`, `slvt-eco`, `hia_fast-slvt-final`, `hia16-slvt-final` |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off `routing` |
| Static IR drop | 3% per rail | 1.79% (12.5 mV), worse rail | 1.79% (12.5 mV) | 1.94% (13.6 mV) | 1.28% (8.94 mV) | sign-off `ir` |
| Power on the workload | no limit (`hia16`: at most 94 mW) | 102.5 mW at TT, 943 ps | 103.4 mW, 943 ps | 113.5 mW at TT, 833 ps | 105.6 mW at TT, 943 ps, missed | sign-off `power`, `goals` |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | 0 markers judged | 0 markers judged | sign-off `drc` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | none over | sign-off `electrical` |

Power and IR drop are estimates, because the memories have typical-only Liberty views and count 3 mW each.

## Closed and open

Closed:

- The RTL of all five units and the nine memories behind wrappers, frozen at `cddda3e` with 12 rings and changed
  after release 1.3 for the HopID records with the transmit credit counts, the closing packet of a frame cut
  short and the receive writeback queue, and for the reset selection built from placed library cells; the
  derivative's copy with 16 rings made by the build.
- The starting utilization in the outlines fixed at freeze: synthesis puts clock gates on register groups of 8
  or more that share an enable (345 gates at each level), in place of their hold multiplexers, except at the port
  registers and in the APB bridge. 54.5%, 54.9% and 55.0% at global placement (run 46), against 57.0%, 57.5% and
  57.2% in run 40. This was the first attempt made after the two of run 39, and it met the band.
- Memories facing their logic at every level: placement holds every standard cell on a memory's signal nets
  in an exclusive band of rows in front of the pin edge of one of its memories, on the pin side of all of them,
  so the floorplan check's item `macros` passes 9 of 9 at every level by construction, not by where a run places
  those cells (design review row D23). The first attempt met it; the routing stage of `hia_fast` and `hia16`
  now also buffers any memory input still under 24 ps of hold once extracted, which one input of `hia16` needed
  in the trial (runs 45 and 46).
- The reset selection: each domain's `test_mode` bypass is an AOI22 with a shared inverter, placed in `hia_reset`
  and kept by synthesis and layout, so `rst_n` and `presetn` reach the registers only through their
  synchronizers in functional mode. `crossings` passes at every level.
- The self-checking testbench (twelve runs, locked) with its reference model, all passing at every level, and a
  second testbench (thirteen runs) on the credit and frame rules, the HopID records, every ring size and the
  rates with slow responses and 256-byte frames.
- Synthesis, the constraints of the `func` and `shift` modes, equivalence (through the clock gates, with the
  synthesis hints), and the layout flow to GDS for every level, the kit update and the ECO by script, each with
  the project's own checks.
- The hand-off views of all four designs, with their abstracts and pin orders committed under `handoff/`.
- The documents in `doc/`: specification, interface, integration notes, design review, protocol models,
  verification and release notes.

Open:

- 256-byte frames in both directions run at 18 cycles per packet (18.02 on `hia` over the bench's window),
  against the requirement's 17, because each frame pair needs 18 beats on each AXI channel, which carries one
  beat a cycle. The goal stands in `signoff/pending` at every level. One direction alone keeps 17, and the
  documents' figure of 18.1 over a window of 400 packets is met.
- `hia16`'s power on the workload is 105.6 mW at TT, 943 ps against the locked goal of 94 mW. The power recovery is
  deferred.
- Each direction keeps the records of `RINGS` + 1 HopIDs until `rst_n`, and an enable with a further HopID fails
  with PSLVERR. Software that recovers rings by giving them new HopIDs must reset the `clk` domain after that many.
- Hold slack at FF is under 10 ps on `hia` (+4.5 ps in shift mode from `scan_in[12]`, +5.1 ps in functional
  mode from `axi_rdata[31]`), `hia_eco` (+4.8 ps) and `hia_fast` (+6.2 ps), at input ports. Flat timing at a
  chip top can read a few ps worse than the block alone, so integration should keep that in view. On `hia`, 102
  of its 744 timed memory inputs have less than 20 ps on the updated kit's rules (+8.2 ps at worst). The updated
  kit's levels hold every memory input to 20 ps.
- The 1.0 ECO rebuilt from its commit was a bad case of the ECO's unmoved check; on the layout of run 44 it kept
  90.1% of all instances and passed, so that step failed there. Its scripts are not needed by the current
  layout: they run at `da5e210` (`make eco-release-1-0` rebuilds them on the current frozen layout by hand),
  outside `make signoff` and CI since `fdb56bb`. The check's other bad cases still fail.
- The mutant check's survivors are listed in the verification document, section Mutants.
- A HopID moved to a ring while the ring that held it is still busy, which the interface forbids, and the
  meeting of a returned credit and a take at a count of 255 are not tested at the ports.
- The drc check samples 56 of the die's 276 windows (58 of 288 on `hia16`). Windows outside the draws have not
  been checked.
- The memories' views are typical only, so power, IR drop and memory paths are estimates.
- Eight families of banned AND-OR and OR-AND cells have no legal twin in the kit, and the ECO stops on one of
  them. The netlist holds none, so that path has not run.
- The sign-off's `equiv` and `rtl` checks compare only with `scan_en` and `test_mode` at 0. Shift mode is
  covered by the project's scan shift simulation through all 17 chains.
- The period of each level stands in three files (the level's settings, its sign-off configuration and the
  design file that the sign-off reads), which must be changed together.

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis, placement and routing, simulation
and equivalence), OpenROAD and KLayout, Verilator, the ASAP7 platform of the installed flow under `$FLOW_HOME`,
and the `signoff` command, which is the project's sign-off. rumur is needed only for `make model`.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: the checks of every landing, as CI runs them, in three lanes side by side, the derivative's after the function checks (24 minutes for `.ci/run` on a clean clone of `c643f19` with an empty HOME, 25 of 25 steps passed) |
| `make bench` | Builds the testbench in Verilator and runs all twelve runs |
| `make bench-extra` | Builds the second testbench and runs its thirteen runs (`make hia16-bench-extra` at sixteen rings) |
| `make synth` | Synthesis to `build/synth/hia.v`, with cell counts by unit |
| `make gds` | Every layout stage from the floorplan to `build/pnr/final.gds` |
| `make check-floorplan check-clock scan-sim four-state` | The project's own layout, clock and simulation checks |
| `make kit`, `make eco` | The kit update under `build/kit`, and the ECO from the frozen database to `build/eco/final.gds` |
| `make check-eco-unmoved check-eco-memory-hold` | The ECO's unmoved shares and its hold at the memory inputs |
| `make hia_fast-gds`, `make hia_fast-TARGET` | Any target for the speed grade, built in `build/hia_fast` with the settings of `levels/hia_fast.mk` |
| `make hia16-gds`, `make hia16-TARGET` | Any target for the derivative, built in `build/hia16` from its RTL copy with the settings of `levels/hia16.mk` |
| `make handoff`, `make handoff-hia_fast`, `make handoff-hia16` | The hand-off views of the four designs under `build/handoff` |
| `make signoff` | All four levels from a clean checkout: the layouts of `hia` with its ECO, of `hia_fast` and of `hia16` side by side with their hand-off views, then the whole sign-offs one at a time (`signoff run signoff/hia.toml`, `signoff/hia_eco.toml`, `signoff/hia_fast.toml`, `signoff/hia16.toml`) beside the project's own checks of each level |
| `make model` | The two protocol models |

`SIGNOFF_RECORD=1 make signoff` also writes the levels' figures to `runs/signoff.csv`. A release is such a run
from a clean checkout, a commit of that file, and then `SIGNOFF_RELEASE=1 make signoff` at that commit, which
applies the release bars and compares every figure with the record; the sign-off command takes the two in
separate runs. The clone of a recorded or release run must lie where the sign-off's lock check finds the lock, or
that check has nothing to compare.

`build/` is where every result goes. Stages are redone when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the design, its units, sizes, throughput, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, descriptors, packet format and behaviour at the ports.
- `doc/integration.rst`: clocks, resets, test ports, pins and the hand-off views for chip integration.
- `doc/design_review.rst`: review findings and the run that covers each.
- `doc/protocol_models.rst`: the Murphi models, what they check and what they leave out.
- `doc/verification.rst`: the testbench, its runs and the scan and reset checks.
- `doc/release_notes.rst`: what each release changed, one section per release.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: tool versions and which tool runs each step.
