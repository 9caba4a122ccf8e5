# Bluestem-HIA

Bluestem-HIA is the USB4 host interface adapter of a client application processor. It moves frames between host
memory and one host router's switch. Software posts 16-byte descriptors on transmit and receive rings over APB,
and the block fetches them, reads and writes frames over a 128-bit AXI4 manager, exchanges tunneled packets with
the switch on two 128-bit streams with credits, writes each descriptor back and raises moderated interrupts on
32 wires. It is one flat block with nine SRAM macros on ASAP7, delivered at four levels.

| Level | Rings each way | Period | Kit | Outline |
| --- | --- | --- | --- | --- |
| `hia`, the frozen design | 12 | 943 ps (1.06 GHz) | as installed | 223.02 x 111.51 um |
| `hia_eco`, `hia`'s layout closed again by ECO | 12 | 943 ps | late kit update | `hia`'s |
| `hia_fast`, the speed grade | 12 | 833 ps (1.2 GHz) | kit update | `hia`'s, with its pins |
| `hia16`, the derivative | 16 | 943 ps | kit update | 238.68 x 119.34 um, `hia`'s pin order |

![Routed layout of the speed grade](doc/layout_hia_fast.png)

The picture is the routed speed grade, made by `make hia_fast-picture-level` from the layout of run 25 in
`runs/runs.rst`, which every recorded run since has rebuilt byte for byte. `doc/layout_hia16.png` shows the
derivative (run 31, rebuilt byte for byte in runs 32 and 35).

Status: release 1.3 at `08c751c`, with all four levels signed off. `hia`, `hia_eco`, `hia_fast` and `hia16`
each gave SIGNOFF PASS, with the lock check passing, in run 35, the recorded `make signoff` of `68ecb8c`, and
in run 36, the release run at `08c751c`, which holds run 35's figures. The figures below are run 35's. The
earlier releases are 1.2 (`54e2c3c`), 1.1 (`525bc97`) and 1.0 (`da5e210`). No item is pending in
`signoff/pending`.

The change lists of every release are in the release notes, `doc/release_notes.rst`.

## Targets and results

Every figure comes from run 35, the recorded `make signoff` of all four levels from a clean checkout of
`68ecb8c` beside the lock, with the project's checks of the same build, unless a row names another run. Timing
is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates, the clock uncertainty and extracted
parasitics. `hia_eco`, `hia_fast` and `hia16` are extracted with the kit update's rules. `hia_fast`'s port
budgets are 415 ps (AXI, interrupts) and 336 ps (switch streams), at 833 ps.

| Target | Limit | `hia` (frozen, 943 ps) | `hia_eco` (ECO, updated kit, 943 ps) | `hia_fast` (speed grade, updated kit, 833 ps) | `hia16` (16 rings, updated kit, 943 ps) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, core clock, both modes | slack at least 0 | +65.6 ps | +56.4 ps | +69.0 ps | +69.6 ps | sign-off `slack` |
| Hold, both modes | slack at least 0 | +7.5 ps | +8.5 ps | +10.4 ps | +9.0 ps | sign-off `slack` |
| Hold at every memory input, FF, both modes | at least 20 ps on the updated kit | +7.5 ps, 90 of 744 inputs under 20 ps (not a target) | +26.9 ps, none under 20 ps | +36.0 ps, none under 20 ps | +32.3 ps, none under 20 ps | `make check-eco-memory-hold`, `hia_fast-check-memory-hold`, `hia16-check-memory-hold` |
| Clock insertion delay, clk | at most 350 ps | 223.7 ps SS, 147.7 ps FF | 230.1 ps SS, 152.0 ps FF | 235.8 ps SS, 158.7 ps FF | 245.6 ps SS, 160.2 ps FF | `make check-clock`, `check-clock-eco`, `hia_fast-check-clock`, `hia16-check-clock` |
| Clock skew, clk | at most 80 ps | 31.3 ps SS, 23.0 ps FF | 32.5 ps SS, 23.7 ps FF | 27.9 ps SS, 23.8 ps FF | 38.5 ps SS, 26.5 ps FF | the same |
| Banned masters of the kit update | none on the updated kit | 11,456 `INVx1` (run 13) | 0 | 0 | 0 | `make check-eco-banned`, `hia_fast-check-banned`, `hia16-check-banned` |
| Legal cells unmoved by the ECO | at least 90% of logic cells and of all instances, every tap | \- | 99.2% of 56,777 logic cells; 95.4% of 390,241 with fill and taps; 4,191 of 4,191 taps | \- | \- | `make check-eco-unmoved` |
| Macros at frozen places | all 9 | \- | 9 of 9 | 9 of 9 at `hia`'s places and orientations (the DEFs compared by hand, run 26) | \- (own outline, `hia`'s arrangement) | `make check-eco-macros`, sign-off `frozen` |
| The specification's outline | die of 24,860 to 24,870 um2 (`hia16`: 28,480 to 28,490 um2), 2:1 | 223.02 x 111.51 um (24,869 um2) | the same | the same | 238.68 x 119.34 um (28,484.1 um2) | sign-off `goals` |
| Pins and pin order | `hia_fast` equal to `hia`, `hia16` in `hia`'s order | \- | equal (one committed abstract) | 895 pins, 934 shapes, order equal | `hia`'s order, edges and layers, 893 signal pins | `make check-pins-hia_fast`, `check-pins-hia16`, sign-off `rebuilt` |
| Transmit throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.27 | 16.27 | 16.36 | 16.35 | bench `workload`, sign-off `goals` |
| Receive throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.32 | 16.32 | 16.27 | 16.21 | bench `workload`, sign-off `goals` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| Coverage of the RTL | 90% of lines and branches | 98.1%, 97.6% | 98.1%, 97.6% | 97.9%, 97.4% (bench at 833 ps) | 98.2%, 97.7% | sign-off `coverage` |
| Planned size | 57,882 cells at 12 rings, 64,301 at 16 (specification, section Size) | 57,882 cells, 18,975 flip-flops | 69,479 placed cells, 59,582 without buffers and ties | 55,596 cells, 18,975 flip-flops | 64,301 cells, 22,035 flip-flops | `make check-eco-unmoved`, sign-off `size` |
| SLVT share | at most 32% of cells | 2.8% | 2.7% | 3.1% | 3.2% | `make slvt-final`, `slvt-eco`, `hia_fast-slvt-final`, `hia16-slvt-final` |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off `routing` |
| Static IR drop | 3% per rail | 1.79% (12.5 mV) VDD, 1.11% (7.7 mV) VSS | 1.79% (12.5 mV) VDD, 1.11% (7.8 mV) VSS | 1.94% (13.6 mV) VDD, 1.20% (8.4 mV) VSS | 1.28% (8.9 mV) VDD, 1.24% (8.7 mV) VSS | sign-off `ir` |
| Power on the workload | no limit | 108.1 mW at TT, 943 ps | 109.0 mW, 943 ps | 120.1 mW at TT, 1.2 GHz | 110.9 mW at TT, 943 ps | sign-off `power` |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | 0 markers judged | 0 markers judged | sign-off `drc` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | none over | sign-off `electrical` |

Power and IR drop are estimates, because the memories have typical-only Liberty views and count 3 mW each.

## Closed and open

Closed:

- The RTL of all five units and the nine memories behind wrappers, frozen at `cddda3e` with 12 rings, and the
  derivative's copy with 16 rings made by the build.
- The self-checking testbench (twelve runs) and its reference model, with coverage and mutants in CI.
- Synthesis, the constraints of the `func` and `shift` modes, equivalence, and the layout flow to GDS for every
  level, the kit update and the ECO by script, each with the project's own checks.
- The hand-off views of all four designs, with their abstracts and pin orders committed under `handoff/`.
- The documents in `doc/`: specification, interface, integration notes, design review, protocol models,
  verification and release notes.

Open:

- Hold slack at FF is under 10 ps on `hia` (+7.5 ps), `hia_eco` (+8.5 ps) and `hia16` (+9.0 ps), on register
  paths where the flow's 12 ps repair margin is what routing leaves. Flat timing at a chip top can read a few ps
  worse than the block alone, so integration should keep that in view. On `hia` the worst path ends at a memory
  input, whose hold time is a typical value, and 90 of its 744 timed memory inputs have less than 20 ps.
- Mutants 15 and 107 survive the bench (16 and 107 in `hia16`'s draw, where 16 is `hia`'s 15 on receive ring 2).
  Mutant 15 changes only a clock-gate enable of a stopped ring's buffer state (an extra clock edge, dynamic power
  only) and mutant 107 only memory writes during a reset that are written again before use. No port shows
  either, and the sign-off bars a bench from reaching inside the design. The verification document gives the
  argument, and the mutants bar passes with 29 of 30 and 19 of 20.
- The drc check samples 56 of the die's 276 windows (58 of 288 on `hia16`). Windows outside the draws have not
  been checked.
- The memories' views are typical only, so power, IR drop and memory paths are estimates.
- Eight families of banned AND-OR and OR-AND cells have no legal twin in the kit, and the ECO stops on one of
  them. The frozen netlist holds none, so that path has not run.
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
| `make ci` | The test command: the checks of every landing, as CI runs them, in three lanes side by side, the derivative's after the function checks (19 minutes for `.ci/run` on a clean clone of `dd5e9f4` with an empty HOME, 22 of 22 steps passed) |
| `make bench` | Builds the testbench in Verilator and runs all twelve runs |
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
