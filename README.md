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

The picture is the routed speed grade of run 40 in `runs/runs.rst`, made by `make hia_fast-picture-level`.
`doc/layout_hia16.png` shows the derivative of the same run.

Status: not signed off. Run 40, the recorded `make signoff` of `6ed88cc` beside the lock, gave SIGNOFF OPEN at
`hia`, `hia_eco` and `hia_fast` and SIGNOFF FAIL at `hia16`, with the lock check passing at every level. At the
first three every whole-run check passed but `goals`, whose miss stands in `signoff/pending`: the requirement's
17 cycles per packet for 256-byte frames in both directions, which the AXI port cannot meet. `hia16` also misses
its power goal of 94 mW (listed), and fails `crossings`: its synthesis folded the reset synchronizer's scan
bypass into gates with a redundant term that joins `rst_n` to the registers in functional mode (see Open). The
locked testbench passes all its runs at every level, and the coverage and mutant checks pass again. The
project's floorplan check fails on the starting utilization alone, 57.0% on `hia`, which stands in `signoff/pending`. The figures below
are run 40's. The commits after `6ed88cc` add five runs to the second testbench (`hop_limit_tx`, `hop_limit_cut`,
`hop_limit_rx`, `cut_each_ring` and `rx_disable_fetch`), which run 40 did not include and which pass at 943 ps,
833 ps and 16 rings, and documents
and records, and change no file of the design or the layout. The last signed-off release is 1.3 (`08c751c`,
runs 35 and 36), before the RTL change; the earlier ones are 1.2 (`54e2c3c`), 1.1 (`525bc97`) and 1.0
(`da5e210`).

The change lists of every release, and of the changes since 1.3, are in the release notes,
`doc/release_notes.rst`.

## Targets and results

Every figure comes from run 40, the recorded `make signoff` of all four levels from a clean checkout of
`6ed88cc` beside the lock, with the project's checks of the same build, unless a row names another run. Timing
is at SS (0.63 V, 100 C) for setup and FF for hold, with 5% derates, the clock uncertainty and extracted
parasitics. `hia_eco`, `hia_fast` and `hia16` are extracted with the kit update's rules. `hia_fast`'s port
budgets are 415 ps (AXI, interrupts) and 336 ps (switch streams), at 833 ps.

| Target | Limit | `hia` (943 ps) | `hia_eco` (ECO, updated kit, 943 ps) | `hia_fast` (speed grade, updated kit, 833 ps) | `hia16` (16 rings, updated kit, 943 ps) | Source |
| --- | --- | --- | --- | --- | --- | --- |
| Setup, core clock, both modes | slack at least 0 | +61.6 ps | +49.0 ps | +47.0 ps | +60.2 ps | sign-off `slack` |
| Hold, both modes | slack at least 0 | +4.8 ps | +9.1 ps | +10.7 ps | +10.4 ps | sign-off `slack` |
| Hold at every memory input, FF, both modes | at least 20 ps on the updated kit | +4.8 ps, 34 of 744 inputs under 20 ps (not a target) | +28.7 ps, none under 20 ps | +35.0 ps, none under 20 ps | +32.3 ps, none under 20 ps | `make check-eco-memory-hold`, `hia_fast-check-memory-hold`, `hia16-check-memory-hold` |
| Clock insertion delay, clk | at most 350 ps | 244.5 ps SS, 154.8 ps FF | 250.6 ps SS, 158.7 ps FF | 253.6 ps SS, 166.4 ps FF | 277.4 ps SS, 180.1 ps FF | `make check-clock`, `check-clock-eco`, `hia_fast-check-clock`, `hia16-check-clock` |
| Clock skew, clk | at most 80 ps | 43.3 ps SS, 26.3 ps FF | 43.5 ps SS, 26.7 ps FF | 32.8 ps SS, 24.0 ps FF | 39.2 ps SS, 23.9 ps FF | the same |
| Banned masters of the kit update | none on the updated kit | 11,802 instances, the ECO's starting netlist (not a target) | 0 | 0 | 0 | `make check-eco-banned`, `hia_fast-check-banned`, `hia16-check-banned` |
| Legal cells unmoved by the ECO | at least 90% of logic cells and of all instances, every tap | \- | 98.3% of 58,691 logic cells; 95.0% of 378,747 with fill and taps; 4,191 of 4,191 taps | \- | \- | `make check-eco-unmoved` |
| Macros at frozen places | all 9 | \- | 9 of 9 | 9 of 9 at `hia`'s places and orientations (the DEFs compared by hand, run 26) | \- (own outline, `hia`'s arrangement) | `make check-eco-macros`, sign-off `frozen` |
| The specification's outline | die of 24,860 to 24,870 um2 (`hia16`: 28,480 to 28,490 um2), 2:1 | 223.02 x 111.51 um (24,869 um2) | the same | the same | 238.68 x 119.34 um (28,484.1 um2) | sign-off `goals` |
| Starting utilization | 54% +-2 of the core, at global placement | 57.0%, missed | as `hia`'s | 57.5%, missed | 57.2%, missed | `make check-floorplan`, `hia_fast-check-floorplan`, `hia16-check-floorplan` |
| Pins and pin order | `hia_fast` equal to `hia`, `hia16` in `hia`'s order | \- | equal (one committed abstract) | equal | `hia`'s order, edges and layers | `make check-pins-hia_fast`, `check-pins-hia16`, sign-off `rebuilt` |
| Transmit throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.27 | 16.27 | 16.36 | 16.35 | bench `workload`, sign-off `goals` |
| Receive throughput, 1 to 4 KB frames | at most 17 cycles per packet | 16.32 | 16.32 | 16.27 | 16.21 | bench `workload`, sign-off `goals` |
| Throughput, 256-byte frames in both directions | at most 17 cycles per packet (requirement) | 18.02, missed | 18.02, missed | 18.00, missed | 17.95, missed | bench `short_frames`, sign-off `goals` |
| The same, against the documents' figure | at most 18.1 over 400 packets | 18.02 | 18.02 | 18.00 | 17.95 | bench `short_frames` |
| One direction alone, 256-byte frames, responses after 96 cycles | at most 17 cycles per packet | 17.00 transmit, 17.00 receive | the same | the same | the same | second bench `slow_reads`, `slow_writes` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90.0% of all, 90.0% in control | the same | 90.0% of all, 90.0% in control | 93.3% of all, 95.0% in control | sign-off `mutants` |
| Coverage of the RTL | 90% of lines and branches | 98.2% of lines, 97.7% of branches | the same | 98.1% of lines, 97.7% of branches | 98.3% of lines, 97.8% of branches | sign-off `coverage` |
| Planned size | 57,882 cells at 12 rings, 64,301 at 16 (specification, section Size, at freeze) | 59,897 cells, 19,567 flip-flops | 71,599 placed cells, 58,691 legal logic cells | 57,480 cells, 19,567 flip-flops | 67,177 cells, 22,773 flip-flops | sign-off `size` |
| SLVT share | at most 32% of cells | 3.4% | 3.2% | 3.1% | 3.2% | `make slvt-final`, `slvt-eco`, `hia_fast-slvt-final`, `hia16-slvt-final` |
| Router violations | none | 0 | 0 | 0 | 0 | sign-off `routing` |
| Static IR drop | 3% per rail | 1.79% (12.5 mV), worse rail | 1.79% (12.5 mV) | 1.94% (13.6 mV) | 1.28% (9.0 mV) | sign-off `ir` |
| Power on the workload | no limit (`hia16`: at most 94 mW) | 108.7 mW at TT, 943 ps | 109.6 mW, 943 ps | 120.9 mW at TT, 833 ps | 111.9 mW at TT, 943 ps, missed | sign-off `power`, `goals` |
| DRC | no class beyond a stock block's | 0 markers judged | 0 markers judged | 0 markers judged | 0 markers judged | sign-off `drc` |
| Slew, capacitance, fanout | Liberty and SDC limits | none over | none over | none over | none over | sign-off `electrical` |

Power and IR drop are estimates, because the memories have typical-only Liberty views and count 3 mW each.

## Closed and open

Closed:

- The RTL of all five units and the nine memories behind wrappers, frozen at `cddda3e` with 12 rings and changed
  after release 1.3 for the HopID records with the transmit credit counts, the closing packet of a frame cut
  short and the receive writeback queue, and the derivative's copy with 16 rings made by the build.
- The self-checking testbench (twelve runs, locked) with its reference model, all passing at every level, and a
  second testbench (twelve runs) on the credit and frame rules, the HopID records and the rates with slow
  responses and 256-byte frames.
- Synthesis, the constraints of the `func` and `shift` modes, equivalence, and the layout flow to GDS for every
  level, the kit update and the ECO by script, each with the project's own checks.
- The hand-off views of all four designs, with their abstracts and pin orders committed under `handoff/`.
- The documents in `doc/`: specification, interface, integration notes, design review, protocol models,
  verification and release notes.

Open:

- `hia16` fails the sign-off's `crossings` check in run 40 (reset/rst_n: `rst_n` reaches 4,087 register and
  clock-gate pins that are no synchronizer). Synthesis of the 16-ring RTL built `rst = test_mode ? ~rst_n :
  clk_rst_q` as two AO32 gates and an OR whose term `~clk_rst_q & rst_n` is redundant: with `test_mode` at 0
  the output is `~clk_rst_q` whatever `rst_n` is, but the structure gives `rst_n` a path around the
  synchronizer. The other levels pass the check. The fix, a reset mux that synthesis keeps whole, needs
  new layouts of every level and was not made in this round.
- The starting utilization is 57.0% on `hia`, 57.5% on `hia_fast` and 57.2% on `hia16`, against 54 +-2: the
  HopID records, the closing packet and the receive writeback queue added about 1.6 points after the outline was
  fixed at freeze (run 39's record gives the parts). Meeting it needs a larger outline, which the requirements
  fix at freeze, or logic removed elsewhere. The layouts close at it, and no level is signed off while it stands.
- 256-byte frames in both directions run at 18 cycles per packet (18.02 on `hia` over the bench's window),
  against the requirement's 17, because each frame pair needs 18 beats on each AXI channel, which carries one
  beat a cycle. The goal stands in `signoff/pending` at every level. One direction alone keeps 17, and the
  documents' figure of 18.1 over a window of 400 packets is met.
- `hia16`'s power on the workload is 111.9 mW at TT, 943 ps against the locked goal of 94 mW. The power recovery is deferred.
- Each direction keeps the records of `RINGS` + 1 HopIDs until `rst_n`, and an enable with a further HopID fails
  with PSLVERR. Software that recovers rings by giving them new HopIDs must reset the `clk` domain after that many.
- Hold slack at FF is under 10 ps on `hia` (+4.8 ps, at a memory input whose hold time is a typical value) and
  `hia_eco` (+9.1 ps). Flat timing at a chip top can read a few ps worse than the block alone, so
  integration should keep that in view. On `hia`, 34 of its 744 timed memory inputs have less than 20 ps. The
  updated kit's levels hold every memory input to 20 ps.
- The mutant check's survivors in run 40 are listed in the verification document, section Mutants, with the
  tests that followed. The sign-off reports the inverted direction bit of the HopID unit (survivor 93) as alive,
  while the same change applied to a copy of the RTL fails every locked run; the cause is not known.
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
| `make ci` | The test command: the checks of every landing, as CI runs them, in three lanes side by side, the derivative's after the function checks (29 minutes for `.ci/run` on a clean clone of `6fbc334` with an empty HOME, beside a running `make signoff`, 25 of 25 steps passed) |
| `make bench` | Builds the testbench in Verilator and runs all twelve runs |
| `make bench-extra` | Builds the second testbench and runs its twelve runs (`make hia16-bench-extra` at sixteen rings) |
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
