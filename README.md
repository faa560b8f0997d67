# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains and a memory BIST of all 20 macros.

![Routed layout](doc/layout.png)

The picture shows the routed layout of commit 2e87744: the three macro columns with their pin-facing pairs, the TopMetal1 straps and edge bars with the five taps a rail, the signal wiring in the channels, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks) edges. It is made by `make readme-picture`.

## Targets and results

The block is **not signed off**. The first whole sign-off run (runs/signoff_1.rst, layout of commit 8d05855) passed 27 of 30 checks and failed IR drop, DRC and the record file. The IR drop was fixed in the layout of commit 2e87744, on which a run of the layout and timing groups (`--only`, build/so-layout2) passed every check it reached; its DRC had not finished when these figures were written. Figures below name their run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode | setup +0.055 ns, hold +0.124 ns, worst over func, shift and bist at every corner | sign-off slack, layout of 2e87744 |
| Ring clock | 50 ns, asynchronous | met; crossings bounded to 6.25 ns and each listed | sign-off slack and crossings |
| Port budgets | west 2.5 ns, east 3.1 ns, south 20 ns | met from the mean clock arrival | sign-off sdc and slack |
| Throughput | at least 1,990 pixels per 1,000 cycles | 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles | bench, test=workload |
| Testbench | every run passes on RTL and netlists | 11 of 11 runs on the RTL, and on the synthesized and final netlists from random starts | sign-off bench and gatesim, layout of 8d05855 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 19 of 20 | sign-off mutants |
| Equivalence | final netlist equal to the RTL | proved by sign-off (equiv, rtl) and by the project's own proof in CI | sign-off equiv; `make equiv` |
| Cells | about 100,000, at most 200,000 | 79,991 logic cells at the first synthesis, 83,566 in the flat netlist, 104,485 placed without fill | runs/synthesis_1.rst, sign-off size |
| Macros | 20 x RM_IHPSG13_2P_256x32_c2_bm_bist, 1,925,300 um2 | 20 placed, 1,925,333 um2 | sign-off placement |
| Outline | about 4:3, 66% of the core outside the macros | die 2,589.12 x 2,158.38 um (5.588 mm2), core 2,568.96 x 1,927.80 um (4.952 mm2), 67.0% of the core outside the macros | sign-off placement, runs/power_grid_1.rst |
| Static IR drop | 1.6% on each rail at the workload power | VDD 1.19%, VSS 1.14% at 453.7 mW | sign-off ir, layout of 2e87744 |
| Current density | under 70% of the technology LEF's DC limit at 1.25 times the workload power | worst Metal1 at 77% of the allowed 70%, every layer and via under it (per-cut reading of the via limits) | runs/power_grid_2.rst |
| Tap currents | reported at the workload | north taps about 60 to 68 mA, south taps 89 to 96 mA | runs/power_grid_2.rst |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, 17 tracks of global-route overflow | sign-off routing and antenna, runs/power_grid_2.rst |
| DRC, LVS | clean | LVS clean; DRC 4 markers of Slt.c.TM1 on the TopMetal1 edge bars | sign-off drc and lvs, layout of 8d05855 |
| Scan | 16 chains | 16 chains of 1,220 to 1,221 flops, shifted without error on the final netlist | `make scan-sim` |
| Reset | no control output unknown after reset | none unknown on the RTL and the synthesized netlist | `make xcheck` |

Flat timing across a hierarchy does not apply: the block is a single level with no hardened partition.

## Status

Closed: the specification, plan and review table (doc/), the reference model and its cases, the full RTL at two lanes, the self-checking testbench, constraints for func, shift and bist, synthesis, the floorplan, macro and pin placement, the power grid, scan insertion, placement, the clock trees with the SRAM clocks ahead of their capture flops, routing, the ECO stage and the GDS, the project's own checks (four-state reset, scan shift, floorplan, routing, power grid, equivalence) with their self-tests, and CI through detailed routing.

Open, each in signoff/pending or below:
- DRC: four Slt.c.TM1 markers where the TopMetal1 edge bars meet the middle tap column's straps; the bars need slits there.
- Global route keeps 17 tracks of overflow, although detailed routing ends clean.
- runs/signoff.csv holds the main figures of the layout of 2e87744 (bench, placement, slack and power, written with `--record`); the next whole run compares against it.
- A whole sign-off run on the current layout, and DRC on it.
- RTL freeze is not declared yet, so the outline stays provisional.
- The via current limits pass when read per cut; read as a density over the cut area, Via1 to Via3 would be at 113% and the Via4 stubs over the macros at 731% of the allowed value (runs/power_grid_2.rst).
- Two mutants survive that no test at the ports can see: the BIST term of the back end's clock enable, without which the score-row macros would go untested while good memories still pass, and a BIST background step that changes nothing visible. The equivalence proof treats the peak FIFO's reads past its 13-entry store, which its 4-bit pointer never makes after reset, as free values.
- The ECO stage reads sign-off's parasitics when a timing run of the same layout exists, and its own extraction otherwise, so a clean rebuild can land a few picoseconds from the layout that was signed off.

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
