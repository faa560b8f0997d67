# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains and a memory BIST of all 20 macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit 5378235 (release 1.1): the three macro columns with their pin-facing pairs, the TopMetal1 straps, the slit supply bars over the macro rows at the north and south ends with the five taps a rail, the signal wiring in the channels, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks, scan) edges. It is made by `make readme-picture`.

## Release 1.1

Release 1.1 is the layout of commit 5378235; later commits change comments and documents only, and a clean build of commit db388db gave the same final DEF. `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit ended with **SIGNOFF PASS** at the release bars, 30 checks passed and 4 not applicable (lock: the checkout had no locked copy beside it, frozen, levels, faults), in func, shift and bist at the slow, typical and fast corners, and the project's own checks passed (run record "Sign-off 4", release run C). The lock check passes in the working tree. Global routing ends without overflow, so no target of the project stays open. Every figure below comes from release run C unless its row names another.

Release 1.0, the layout of commit 63dd483, also passed sign-off at the release bars (run record "Sign-off 3", release run B) but kept 2 tracks of global-route overflow at the south-east corner of LB14. Release 1.1 removes it with placement blockages at the macros' channel corners (run record "Routing 3"); the outline, the macros, the pins, the grid and the RTL are unchanged.

## RTL freeze and outline

The RTL is frozen at commit c126a89, the last change under rtl/. The core was computed at the freeze (run record "Floorplan 3") from the placed standard cells (1,941,729 um2) at 66% of the core area outside the 20 macros (1,925,333 um2), at 4:3. The supply bars lie over the core's north and south macro rows, so the die adds only a pin margin (run record "Floorplan 4"). Release run C built the outline below.

| Outline | Size | Aspect ratio |
|---|---|---|
| Core | 2,547.36 x 1,912.68 um, 4,872,285 um2 | 1.332 |
| Die | 2,575.20 x 1,927.80 um, die_area_um2 4,964,471 (goal: at most 5,000,000) | 1.336 |

| Utilization | Cell area | As the plan defines it (core outside the macros, 2,946,952 um2) | Against the die outside the macros (3,039,138 um2) |
|---|---|---|---|
| after placement (flow of release run C) | 1,939,323 um2 | 65.8% | 63.8% |
| final, after the clock tree, repairs and ECO (sign-off placement, release run C) | 2,022,909 um2 | 68.6% | 66.6% |

## Targets and results

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode | setup +0.151 ns, hold +0.135 ns, worst over func, shift and bist at every corner; clock insertion 2.229 ns at slow, skew 0.350 ns | sign-off slack and clocks |
| Ring clock | 50 ns, asynchronous | met; crossings bounded to 6.25 ns and each listed | sign-off slack and crossings |
| Port budgets | west 2.5 ns, east 3.1 ns, south 20 ns | met from the mean clock arrival; port skew 0.186 ns | sign-off sdc and slack |
| Throughput | at least 1,990 pixels per 1,000 cycles | 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles | sign-off bench, test=workload |
| Testbench | every run passes on RTL and netlists | 11 of 11 runs on the RTL and on the synthesized and final netlists from random starts; the memory fault run on the RTL and, with `make bist-faults-sim`, on the final netlist | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.37% of lines, 98.05% of branches by the design's bench alone (release); 99.58% and 98.38% with the memory fault run (sign-off coverage without --release, same RTL) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%) and 19 of 20 (95%) by the design's bench alone (release); 30 of 30 and 19 of 20 with the memory fault run. The one survivor (rtl/mbist.sv:158) is equivalent at the ports | sign-off mutants |
| Equivalence | final netlist equal to the RTL | proved by sign-off (equiv, rtl) and by the project's own proof in CI | sign-off equiv and rtl; `make equiv` |
| Cells | about 100,000, at most 200,000 | 83,594 in the synthesized netlist (79,810 logic cells), 103,737 placed without fill | sign-off size and placement |
| Macros | 20 x RM_IHPSG13_2P_256x32_c2_bm_bist | 20 placed, 1,925,333 um2 | sign-off placement and macros |
| Static IR drop | 2% at 1.25 times the workload power (requirement), which sign-off judges as 1.6% on each rail at the workload power | VDD 0.58%, VSS 0.61% at 449.7 mW; 0.72% and 0.76% at 1.25 times | sign-off ir and power; `make power-grid` |
| Current density | under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15, at 1.25 times the workload power | every layer under its allowance: Metal4 macro stripes 91.1%, tap landings 72.1%, Metal1 49.2%, TopMetal1 37.7%, TopVia1 26.9%, Via4 17.7%, Via1 to Via3 10.1% of the allowed 70%; no supply wire at or under the narrow widths | `make power-grid` |
| Tap currents | reported at the workload | north taps 58.7 to 71.7 mA, south taps 84.1 to 96.8 mA; each net's taps sum to the 374.8 mA supply; at least 11 to 18 TopVia2 cuts a landing (doc/power.rst) | `make power-grid` |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, 0 opens and shorts; 0 tracks of global-route overflow at the routing stage, after hold repair and in the ECO (flow reports of release run C) | sign-off routing and antenna; flow report |
| DRC, LVS | clean | 0 DRC markers; LVS 10 of 10; a stricter copy of the kit's antenna deck that counts no diode (a probe, not a project check) found no marker | sign-off drc and lvs; run record "Sign-off 4" |
| Hand-off views | equal to a rebuild | LEF, three Liberty models and three integration SDCs equal to sign-off's rebuild (7 of 7); LEF read back against the DEF and model arcs within 2 ps or 0.5% of flat timing | sign-off rebuilt; `make handoff-check handoff-timing-check` |
| Scan | 16 chains | 16 chains of 1,220 to 1,221 flops, shifted without error on the final netlist | `make scan-sim` |
| Reset | no control output unknown after reset | none unknown on the RTL and the synthesized netlist | `make xcheck` |

Flat timing across a hierarchy does not apply: the block is a single level with no hardened partition.

## Status

Closed: release 1.1 with SIGNOFF PASS at the release bars and a global route without overflow (corner blockages, run record "Routing 3", reviewed as findings CB-1 to CB-4); release 1.0 before it, with the die fitted to the core, the supply bars over the macro rows and their design review (findings PG-1 to PG-13), the current-density limits of the process specification, the memory fault run that catches the BIST term of the back end's clock enable, an ECO built from committed inputs only, the hand-off views with their checks, the power hand-off and the integration notes. The specification, plan and review table (doc/), the reference model and its cases, the full RTL and its freeze, the self-checking testbench, constraints for func, shift and bist, the flow from RTL to GDS with its ECO stage, the project's own checks with their self-tests, and CI through detailed routing were closed before. signoff/pending is empty.

Open, none of them a sign-off check:
- The lock check was not applicable in the release run, because a clean checkout has no locked copy of the limits beside it. It passes in the working tree (`signoff run --only lock`).
- One control mutant survives (rtl/mbist.sv:158): it moves the clearing of the BIST background register by one CLEAR cycle in which nothing is written or compared, so no output can differ. The memory fault run counts for coverage and mutants only outside a release, since sign-off counts no extra bench at a release.
- The equivalence proof treats the peak FIFO's reads past its 13-entry store, which its 4-bit pointer never makes after reset, as free values.
- The second global placement, which places the stitched netlist, made no timing-driven change (it runs with `-skip_io`); running it without that option raised the global-route overflow to 47 tracks, so it stays as it is (run record "Routing 3").
- Against sign-off's parasitics the timing models ask up to 67 ps less input setup and give outputs up to 40 ps late; the integration notes ask for that margin (run record "Sign-off 4").

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Tcl and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, case check, reset check, testbench with coverage and mutants, the flow through detailed routing and GDS, the floorplan, routing, scan, memory fault and equivalence checks with their self-tests, the hand-off views with their checks, and the early sign-off run |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | rebuilds to GDS, builds and checks the hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--release` for a release) and the project's own checks |
| `make handoff` | the hand-off views in build/handoff/ |
| `make power-handoff POWER_SIGNOFF_DIR=build/signoff-full POWER_LAYOUT_COMMIT=COMMIT` | the tables and maps of doc/power.rst from a whole sign-off run |
| `make bench` | the testbench runs through sign-off |
| `make cases` | regenerates tests/cases from model/gen_cases.py |

## Documents

- doc/interface.rst: ports, registers, frames, scores, records, banks, BIST and resets
- doc/plan.rst: the plan, with the pipeline, floorplan, clocking, power grid and budgets
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst: the test plan
- doc/integration.rst: notes for chip integration, with the hand-off views
- doc/power.rst: the power hand-off, with tap currents, IR drop and current-density maps
- runs/: the run table (runs/runs.csv) and a record of each run that decided something
