# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains and a memory BIST of all 20 macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit 4c98886 at the RTL-freeze outline: the three macro columns with their pin-facing pairs, the TopMetal1 straps and the slit edge bars with the five taps a rail, the signal wiring in the channels, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks) edges. It is made by `make readme-picture`.

## RTL freeze

The RTL is frozen at commit c126a89, the last change under rtl/, and every layout since commit 4f5d8be uses the freeze's outline. Later RTL changes need a reason from a report, a review or a failing test. The layout uses the outline computed at the freeze (run record "Floorplan 3"): the placed standard cells (1,941,729 um2) at 66% of the core area outside the 20 macros (1,925,333 um2), at 4:3.

| Outline | Size |
|---|---|
| Core | 2,547.36 x 1,912.68 um, 4,872,285 um2 |
| Die | 2,567.52 x 2,143.26 um, die_area_um2 5,502,863 |

## Targets and results

The block is **signed off**: the whole sign-off run B on the layout of commit 4c98886 (run record "Sign-off 2") ended with SIGNOFF PASS, 30 checks passed and 4 not applicable, in func, shift and bist at the slow, typical and fast corners. The figures below come from that layout's runs A and B, which read the same values, unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode | setup +0.110 ns, hold +0.104 ns, worst over func, shift and bist at every corner | sign-off slack |
| Ring clock | 50 ns, asynchronous | met; crossings bounded to 6.25 ns and each listed | sign-off slack and crossings |
| Port budgets | west 2.5 ns, east 3.1 ns, south 20 ns | met from the mean clock arrival | sign-off sdc and slack |
| Throughput | at least 1,990 pixels per 1,000 cycles | 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles | sign-off bench, test=workload |
| Testbench | every run passes on RTL and netlists | 11 of 11 runs on the RTL, and on the synthesized and final netlists from random starts | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.37% of lines, 98.05% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | sign-off mutants |
| Equivalence | final netlist equal to the RTL | proved by sign-off (equiv, rtl) and by the project's own proof in CI | sign-off equiv and rtl; `make equiv` |
| Cells | about 100,000, at most 200,000 | 83,594 in the synthesized netlist (79,810 logic cells), 103,960 placed without fill | sign-off size and placement |
| Macros | 20 x RM_IHPSG13_2P_256x32_c2_bm_bist, 1,925,300 um2 | 20 placed, 1,925,333 um2 | sign-off placement and macros |
| Outline | about 4:3, 66% of the core outside the macros | core 2,547.36 x 1,912.68 um; 66% at placement, 68.6% after the clock tree, repairs and ECO | sign-off placement, `make power-grid` |
| Static IR drop | 1.6% on each rail at the workload power | VDD 1.30%, VSS 1.14% at 450.0 mW | sign-off ir and power |
| Current density | under 70% of the technology LEF's DC limit at 1.25 times the workload power | worst: tap landings 70.2% and Metal1 63.4% of the allowed 70%; every layer and via under it (per-cut reading of the via limits) | `make power-grid` on run A |
| Tap currents | reported at the workload | north taps 61.6 to 66.6 mA, south taps 87.9 to 94.4 mA; each net's taps sum to the 375.0 mA supply | `make power-grid` on run A |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, 0 opens and shorts; 6 tracks of global-route overflow | sign-off routing and antenna; flow report |
| DRC, LVS | clean | 0 DRC markers (862 rules, the extra rules among them); LVS 10 of 10 | sign-off drc and lvs |
| Scan | 16 chains | 16 chains of 1,220 to 1,221 flops, shifted without error on the final netlist | `make scan-sim` |
| Reset | no control output unknown after reset | none unknown on the RTL and the synthesized netlist | `make xcheck` |

Flat timing across a hierarchy does not apply: the block is a single level with no hardened partition.

## Status

Closed: the whole sign-off (SIGNOFF PASS), the specification, plan and review table (doc/), the reference model and its cases, the full RTL at two lanes and its freeze, the self-checking testbench, constraints for func, shift and bist, synthesis, the floorplan at the RTL-freeze outline, macro and pin placement, the power grid with slit edge bars, scan insertion, placement, the clock trees with the SRAM clocks ahead of their capture flops, routing, the ECO stage and the GDS, the project's own checks (four-state reset, scan shift, floorplan, routing, power grid, equivalence) with their self-tests, and CI through detailed routing.

Open, each in signoff/pending or below (none of them is a sign-off check):
- Global route keeps 6 tracks of overflow, one track on each of six gcell edges, in the strip west of column A beside LB5 and at a corner of CS2; detailed routing ends clean (run record "Floorplan 3").
- The via current limits pass when read per cut; read as a density over the cut area, Via1 to Via3 would be at 305% and the Via4 stubs over the macros at 688% of the allowed value. The narrower via stacks that cleared the routing tracks under the straps raised the first figure from 113%.
- Two mutants survive that no test at the ports can see: the BIST term of the back end's clock enable, without which the score-row macros would go untested while good memories still pass, and a BIST background step that changes nothing visible. The equivalence proof treats the peak FIFO's reads past its 13-entry store, which its 4-bit pointer never makes after reset, as free values.
- The ECO stage reads sign-off's parasitics when a timing run of the same layout exists, and its own extraction otherwise. The layout of run A was built without them, as a clean checkout builds it.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, case check, reset check, testbench with coverage and mutants, the flow through detailed routing and GDS, the floorplan, routing, scan and equivalence checks with their self-tests, and the early sign-off run |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks |
| `make bench` | the testbench runs through sign-off |
| `make power-signoff power-grid power-pictures` | the power and IR checks of the final layout, tap currents, current density and maps |
| `make cases` | regenerates tests/cases from model/gen_cases.py |

## Documents

- doc/interface.rst: ports, registers, frames, scores, records, banks, BIST and resets
- doc/plan.rst: the plan, with the pipeline, floorplan, clocking, power grid and budgets
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst: the test plan
- doc/integration.rst: notes for chip integration
- runs/: the run table (runs/runs.csv) and a record of each run that decided something
