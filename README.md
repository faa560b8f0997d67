# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains and a memory BIST of all 20 macros. Revision 1.2 changes the peak threshold to inclusive and the ID value, as a functional ECO on release 1.1's routed layout.

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit 5378235 (release 1.1): the three macro columns with their pin-facing pairs, the TopMetal1 straps, the slit supply bars over the macro rows at the north and south ends with the five taps a rail, the signal wiring in the channels, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks, scan) edges. It is made by `make readme-picture`.

## Revision 1.2

Revision 1.2 counts a score that equals THRESHOLD as passing it (release 1.1 required it to be greater), so that THRESHOLD is the lowest score that counts, and ID reads 0x4E43_0101 (release 1.1: 0x4E43_0100). Nothing else changes: the ports, pins, outline, grid, macros, clock tree, scan chains and timing targets are release 1.1's. The frozen RTL, testbench and model stay as they are; the revision's changes are the patches in eco/, which the build applies to a copy of them ("Assabet-NCC interface", sections "Peaks" and "Registers", states both revisions).

It is made by `make revision-final` as a functional ECO on the routed database of release 1.1 that make builds from the committed files ("Assabet-NCC plan", section "Revision 1.2 ECO"; run record "ECO 1"). Comparing the two elaborated RTL versions finds three changed register inputs (s1_peak[0], s1_peak[1], read_value[0]); their cones are copied from the patched synthesis and checked by simulation against it, every release cell stays in place and unchanged, and only changed nets are routed again. Release 1.1 has no spare cells, so the change reaches the base layers.

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 5c295f9, made beside the locked limits so that the lock check ran, signed off release 1.1 and then revision 1.2 in one run (64 minutes, release run D). Both ended with **SIGNOFF PASS** at the release bars: release 1.1 with 31 checks passed and frozen, levels and faults not applicable, revision 1.2 with 32 passed (its frozen-layout check and its goals included) and levels and faults not applicable. The project's own checks passed on both layouts in the same run: scan shift through all 16 chains, the memory fault run on the final netlist, the reset check, the equivalence proof, the hand-off views' checks, the floorplan and routing checks and the power-grid checks, each with its self-test. Release 1.1's final DEF was the same file as in release run C. Setup and hold of revision 1.2 are 0.4 ps and 1.3 ps below release 1.1's, on the same two endpoints, which are far from the new logic; run record "ECO 1" gives the cause.

| ECO | Estimate (plan) | Sign-off goal | Result (release run D) |
|---|---|---|---|
| cells added | about 560 | at most 1,120 | 518 (518 in the ECO's own report, 320 of them the patch) |
| cells removed | about 300 | listed by name | 300 combinational cells of the old cones |
| cells moved, resized | 0 | 0 moved | 0, 0 |
| nets routed again | about 1,060 | at most 2,120 | 1,514 by sign-off's count (1,016 in the ECO's report; the router also redrew neighbouring wires) |

| Figure | Release 1.1 (release run D) | Revision 1.2 (release run D) |
|---|---|---|
| Setup slack, worst of func, shift and bist at every corner | +0.151 ns (u_front.g_lb[10] row chord, prefix[16][15]) | +0.150 ns (same endpoint) |
| Hold slack | +0.135 ns (u_cfg_cdc.u_core.cfg[223] scan input) | +0.134 ns (same endpoint) |
| Peak decisions s1_peak[0], s1_peak[1], setup at the slow corner | +0.280, +0.320 ns | +0.159, +0.196 ns |
| Clock insertion at the slow corner, skew, port skew | 2.229, 0.350, 0.186 ns | 2.232, 0.355, 0.188 ns |
| Placed cells without fill, cell area | 103,737, 2,022,909 um2 | 103,955, 2,024,566 um2 |
| Synthesized netlist | 83,594 cells | 83,475 cells (the patched copy) |
| Power at the workload | 449.7 mW | 449.9 mW |
| Static IR drop at the workload | 0.61% (7.29 mV) | 0.61% (7.29 mV) |
| Wire length, vias | 5,907,512 um, 797,387 | 5,940,792 um, 800,667 |
| Global-route overflow (flow), router violations, DRC markers, LVS | 0, 0, 0, 10 of 10 | 0, 0, 0, 10 of 10 |
| Testbench runs on RTL and netlists | 11 of 11 | 12 of 12 (threshold_boundary added) |
| Coverage, mutants (design bench alone) | 99.37% lines, 98.05% branches; 29 of 30, 19 of 20 | 99.37% lines, 98.05% branches; 29 of 30, 19 of 20 |
| Equivalence | final netlist equal to the synthesis and to the RTL | final netlist equal to the patched synthesis and to the patched RTL |
| Hand-off views equal to a rebuild | 7 of 7 | 7 of 7 (LEF as release 1.1's) |

## Release 1.1

Release 1.1 is the layout of commit 5378235; later commits leave its build unchanged, and release run D rebuilt the same final DEF and signed it off again at the release bars, with the lock check passing (see Revision 1.2). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit ended with **SIGNOFF PASS** at the release bars, 30 checks passed and 4 not applicable (lock: the checkout had no locked copy beside it, frozen, levels, faults), in func, shift and bist at the slow, typical and fast corners, and the project's own checks passed (run record "Sign-off 4", release run C). The lock check passes in the working tree. Global routing ends without overflow, so no target of the project stays open. Every figure below comes from release run C unless its row names another. In release run D the mutant sample of both layouts left a different survivor (rtl/assabet_ncc.sv:124, the BIST term of the back end's clock enable, which the memory fault run catches outside a release), again 29 of 30.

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

## Targets and results of release 1.1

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

Closed: revision 1.2 as a functional ECO on release 1.1's layout, with SIGNOFF PASS for both in one release run from a clean checkout beside the locked limits (release run D): its specification and plan, the patches and the directed boundary run, the ECO stage with its patch check and self-test, the revision's sign-off configuration with its frozen-layout check and goals, the review of the ECO plan (findings EC-1 to EC-15), the revision's hand-off views, and the revision's bench and ECO stage in CI. Before it: release 1.1 with SIGNOFF PASS at the release bars and a global route without overflow (corner blockages, run record "Routing 3", reviewed as findings CB-1 to CB-4); release 1.0 before it, with the die fitted to the core, the supply bars over the macro rows and their design review (findings PG-1 to PG-13), the current-density limits of the process specification, the memory fault run that catches the BIST term of the back end's clock enable, an ECO built from committed inputs only, the hand-off views with their checks, the power hand-off and the integration notes. The specification, plan and review table (doc/), the reference model and its cases, the full RTL and its freeze, the self-checking testbench, constraints for func, shift and bist, the flow from RTL to GDS with its ECO stage, the project's own checks with their self-tests, and CI through detailed routing were closed before. signoff/pending is empty.

Open, none of them a sign-off check:
- Setup and hold of revision 1.2 (+0.150 and +0.134 ns) are 0.4 and 1.3 ps below release 1.1's on the same endpoints, far from the new logic, because new and rerouted signal wires beside the clock tree add capacitance and the clocks arrive a few ps later (run record "ECO 1").
- No XOR of revision 1.2's GDS against release 1.1's was made; the frozen checks compare cells, places, pins, outline and the clock tree. The patch's own simulation check uses random vectors, so sign-off's proofs are its test of record.
- One mutant survives at the release bars: in release run D it is rtl/assabet_ncc.sv:124 (the BIST term of the back end's clock enable), which the memory fault run catches; earlier runs left rtl/mbist.sv:158, which moves the clearing of the BIST background register by one CLEAR cycle in which nothing is written or compared, so no output can differ. The memory fault run counts for coverage and mutants only outside a release, since sign-off counts no extra bench at a release.
- The equivalence proof treats the peak FIFO's reads past its 13-entry store, which its 4-bit pointer never makes after reset, as free values.
- The second global placement, which places the stitched netlist, made no timing-driven change (it runs with `-skip_io`); running it without that option raised the global-route overflow to 47 tracks, so it stays as it is (run record "Routing 3").
- Against sign-off's parasitics the timing models ask up to 67 ps less input setup and give outputs up to 40 ps late; the integration notes ask for that margin (run record "Sign-off 4").

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Tcl and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, case check, reset check, testbench with coverage and mutants, the flow through detailed routing and GDS, the floorplan, routing, scan, memory fault and equivalence checks with their self-tests, the hand-off views with their checks, the early sign-off run, and for revision 1.2 the model and case checks, its testbench on the patched copy, the ECO stage through detailed routing with the patch's self-test, and its reset, routing and floorplan checks |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | rebuilds to GDS, builds and checks the hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--release` for a release) and the project's own checks |
| `make handoff` | the hand-off views in build/handoff/, and revision 1.2's in build/rev12/handoff/ |
| `make power-handoff POWER_SIGNOFF_DIR=build/signoff-full POWER_LAYOUT_COMMIT=COMMIT` | the tables and maps of doc/power.rst from a whole sign-off run |
| `make bench` | the testbench runs through sign-off |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make revision-final` | revision 1.2: the patched copy, its synthesis, the patch and the ECO on release 1.1's database, to the revision's GDS in build/rev12/final/ |
| `make revision-checks` | the project's own checks on revision 1.2, with the patch's self-test |
| `make revision-signoff` | the checks and the whole sign-off of revision 1.2 (`make signoff` runs it after release 1.1) |
| `make revision-except`, `make revision-views` | rewrite the committed list of swept cells and the revision's committed views from a new ECO |

## Documents

- doc/interface.rst: ports, registers, frames, scores, records, banks, BIST and resets
- doc/plan.rst: the plan, with the pipeline, floorplan, clocking, power grid and budgets
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst: the test plan
- doc/integration.rst: notes for chip integration, with the hand-off views
- doc/power.rst: the power hand-off, with tap currents, IR drop and current-density maps
- eco/: revision 1.2's patches of the RTL, the model and the testbench
- runs/: the run table (runs/runs.csv) and a record of each run that decided something; "ECO 1" for revision 1.2
