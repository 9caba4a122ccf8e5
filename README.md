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

The picture is the routed speed grade of run 38 in `runs/runs.rst`, made by `make hia_fast-picture-level`.
`doc/layout_hia16.png` shows the derivative of the same run.

Status: not signed off. Run 38, the recorded `make signoff` of `63576de` beside the lock, gave SIGNOFF OPEN at
`hia`, `hia_eco`, `hia_fast` and `hia16`, with the lock check passing: every check that failed stands in
`signoff/pending`. The open items are the requirement's 17 cycles per packet for 256-byte frames in both
directions, which the AXI port cannot meet (every level), `hia16`'s power goal of 94 mW, three runs of the locked
testbench that state the credit and frame rules before the present RTL, with the coverage and mutant checks that
need them, and the starting utilization, which the credit records raised above 54% in the outline fixed at
freeze. The figures below are run 38's. The commits after `63576de` add the second testbench's own steps to CI and `make signoff`, and documents and records, and change no design file. The last signed-off release is 1.3 (`08c751c`, runs 35 and 36), before
the RTL change; the earlier ones are 1.2 (`54e2c3c`), 1.1 (`525bc97`) and 1.0 (`da5e210`).

The change lists of every release, and of the changes since 1.3, are in the release notes,
`doc/release_notes.rst`.

## Targets and results

Every figure comes from run 38, the recorded `make signoff` of all four levels from a clean checkout of
`63576de` beside the lock, with the project's checks of the same build, unless a row names another run. Timing
is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates, the clock uncertainty and extracted
parasitics. `hia_eco`, `hia_fast` and `hia16` are extracted with the kit update's rules. `hia_fast`'s port
budgets are 415 ps (AXI, interrupts) and 336 ps (switch streams), at 833 ps.

| Target | Limit | `hia` (943 ps) | `hia_eco` (ECO, updated kit, 943 ps) | `hia_fast` (speed grade, updated kit, 833 ps) | `hia16` (16 rings, updated kit, 943 ps) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, core clock, both modes | slack at least 0 | +82.4 ps | +69.8 ps | +39.0 ps | +101.3 ps | sign-off `slack` |
| Hold, both modes | slack at least 0 | +0.3 ps | +10.2 ps | +9.7 ps | +9.9 ps | sign-off `slack` |
| Hold at every memory input, FF, both modes | at least 20 ps on the updated kit | +0.3 ps, 90 of 744 inputs under 20 ps (not a target) | +27.6 ps, none under 20 ps | +37.1 ps, none under 20 ps | +32.1 ps, none under 20 ps | `make check-eco-memory-hold`, `hia_fast-check-memory-hold`, `hia16-check-memory-hold` |
| Clock insertion delay, clk | at most 350 ps | 222.8 ps SS, 147.9 ps FF | 228.9 ps SS, 152.6 ps FF | 261.9 ps SS, 169.0 ps FF | 278.7 ps SS, 174.6 ps FF | `make check-clock`, `check-clock-eco`, `hia_fast-check-clock`, `hia16-check-clock` |
| Clock skew, clk | at most 80 ps | 27.0 ps SS, 20.8 ps FF | 27.4 ps SS, 21.8 ps FF | 47.8 ps SS, 30.0 ps FF | 61.6 ps SS, 34.9 ps FF | the same |
| Banned masters of the kit update | none on the updated kit | 12,412 `INVx1`, the ECO's starting netlist (not a target) | 0 | 0 | 0 | `make check-eco-banned`, `hia_fast-check-banned`, `hia16-check-banned` |
| Legal cells unmoved by the ECO | at least 90% of logic cells and of all instances, every tap | \- | 99.1% of 58,935 logic cells; 94.8% of 375,891 with fill and taps; 4,191 of 4,191 taps | \- | \- | `make check-eco-unmoved` |
| Macros at frozen places | all 9 | \- | 9 of 9 | 9 of 9 at `hia`'s places and orientations (the DEFs compared by hand, run 26) | \- (own outline, `hia`'s arrangement) | `make check-eco-macros`, sign-off `frozen` |
| The specification's outline | die of 24,860 to 24,870 um2 (`hia16`: 28,480 to 28,490 um2), 2:1 | 223.02 x 111.51 um (24,869 um2) | the same | the same | 238.68 x 119.34 um (28,484.1 um2) | sign-off `goals` |
| Starting utilization | 54% +-2 of the core, at global placement | 57.3%, missed | as `hia`'s | 57.7%, missed | 57.5%, missed | `make check-floorplan`, `hia_fast-check-floorplan`, `hia16-check-floorplan` |
| Pins and pin order | `hia_fast` equal to `hia`, `hia16` in `hia`'s order | \- | equal (one committed abstract) | 895 pins, 934 shapes, order equal | `hia`'s order, edges and layers, 893 signal pins | `make check-pins-hia_fast`, `check-pins-hia16`, sign-off `rebuilt` |
| Transmit throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.27 | 16.27 | 16.36 | 16.35 | bench `workload`, sign-off `goals` |
| Receive throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.32 | 16.32 | 16.27 | 16.21 | bench `workload`, sign-off `goals` |
| Throughput, 256-byte frames in both directions | at most 17 cycles per packet (requirement) | 18.02, missed | 18.02, missed | 18.00, missed | 17.95, missed | bench `short_frames`, sign-off `goals` |
| The same, against the documents' figure | at most 18.1 over 400 packets | 18.02 | 18.02 | 18.00 | 17.95 | bench `short_frames` |
| One direction alone, 256-byte frames, responses after 96 cycles | at most 17 cycles per packet | 17.00 transmit, 17.00 receive | the same | the same | the same | second bench `slow_reads`, `slow_writes` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | not judged: three locked runs fail | the same | the same | the same | sign-off `mutants` (pending) |
| Coverage of the RTL | 90% of lines and branches | not judged: three locked runs fail | the same | the same | the same | sign-off `coverage` (pending) |
| Planned size | 57,882 cells at 12 rings, 64,301 at 16 (specification, section Size, at freeze) | 61,056 cells, 19,608 flip-flops | 72,625 placed cells, 58,935 legal logic cells | 58,032 cells, 19,608 flip-flops | 68,351 cells, 22,804 flip-flops | sign-off `size` |
| SLVT share | at most 32% of cells | 3.0% | 3.0% | 3.4% | 4.2% | `make slvt-final`, `slvt-eco`, `hia_fast-slvt-final`, `hia16-slvt-final` |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off `routing` |
| Static IR drop | 3% per rail | 1.79% (12.5 mV) VDD, 1.11% (7.7 mV) VSS | 1.79% (12.5 mV) VDD, 1.11% (7.7 mV) VSS | 1.94% (13.6 mV) VDD, 1.20% (8.4 mV) VSS | 1.28% (8.9 mV) VDD, 1.24% (8.7 mV) VSS | sign-off `ir` |
| Power on the workload | no limit (`hia16`: at most 94 mW) | 108.7 mW at TT, 943 ps | 109.6 mW, 943 ps | 120.8 mW at TT, 833 ps | 112.1 mW at TT, 943 ps, missed | sign-off `power`, `goals` |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | 0 markers judged | 0 markers judged | sign-off `drc` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | none over | sign-off `electrical` |

Power and IR drop are estimates, because the memories have typical-only Liberty views and count 3 mW each.

## Closed and open

Closed:

- The RTL of all five units and the nine memories behind wrappers, frozen at `cddda3e` with 12 rings and changed
  after release 1.3 for the credit records, the closing packet of a frame cut short and the receive writeback
  queue, and the derivative's copy with 16 rings made by the build.
- The self-checking testbench (twelve runs) with its reference model, and a second testbench (seven runs) on the
  credit and frame rules and the rates with slow responses and 256-byte frames.
- Synthesis, the constraints of the `func` and `shift` modes, equivalence, and the layout flow to GDS for every
  level, the kit update and the ECO by script, each with the project's own checks.
- The hand-off views of all four designs, with their abstracts and pin orders committed under `handoff/`.
- The documents in `doc/`: specification, interface, integration notes, design review, protocol models,
  verification and release notes.

Open:

- 256-byte frames in both directions run at 18 cycles per packet (18.02 on `hia` over the bench's window),
  against the requirement's 17, because each frame pair needs 18 beats on each AXI channel, which carries one
  beat a cycle. The goal stands in `signoff/pending` at every level. One direction alone keeps 17, and the
  documents' figure of 18.1 over a window of 400 packets is met.
- `hia16`'s power on the workload is 112.1 mW against the locked goal of 94 mW. The power recovery is
  deferred.
- Three runs of the locked testbench, `registers`, `errors` and `disable`, state the credit and frame rules
  before the present RTL: their switch forgets the receive credit of an idle ring's HopID and waits for a new
  one at the next enable, and their model expects no closing packet. They fail at every level, on the RTL and on
  both netlists, and with them the coverage and mutant checks, which need every run to pass, have no verdict.
  The second testbench passes its seven runs at every level, inside the sign-off's coverage check and by
  itself. The locked testbench needs a switch that keeps its credits before these checks can pass again.
- The starting utilization is 57.3% on `hia`, 57.7% on `hia_fast` and 57.5% on `hia16`, against 54 +-2: the
  credit records added about 3,200 cells after the outline was fixed. The layouts close at it.
- Hold slack at FF is under 10 ps on `hia` (+0.3 ps, at a memory input whose hold time is a typical value),
  `hia_fast` (+9.7 ps) and `hia16` (+9.9 ps), and +10.2 ps on `hia_eco`, where the flow's 12 ps repair margin
  is what routing leaves. Flat timing at a chip top can read a few ps worse than the block alone, so
  integration should keep that in view. On `hia`, 90 of its 744 timed memory inputs have less than 20 ps. The
  updated kit's levels hold every memory input to 20 ps.
- The credit records keep the credits of as many HopIDs as a direction has rings. With more HopIDs in use, an
  enable forgets the credits of a HopID that no enabled or busy ring uses, and a later enable with a forgotten
  receive HopID grants a second credit. A HopID moved to a ring while the ring that held it is still busy, and
  the meeting of a returned credit and a take at a count of 255, are not tested at the ports.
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
| `make ci` | The test command: the checks of every landing, as CI runs them, in three lanes side by side, the derivative's after the function checks (26 minutes for `.ci/run` on a clean clone of `d6401af` with an empty HOME, beside a running `make signoff`, 25 of 25 steps passed) |
| `make bench` | Builds the testbench in Verilator and runs all twelve runs |
| `make bench-extra` | Builds the second testbench and runs its seven runs (`make hia16-bench-extra` at sixteen rings) |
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
