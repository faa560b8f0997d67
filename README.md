# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, and a masked adder tree forms the disk sum at every position from running row prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the normalized score without a square root, and 3 x 3 suppression with a threshold and a subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring.

The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains, a memory BIST of all 20 macros and groups of spare cells for metal-only changes. Release 3.0 is a 180 MHz grade (core_clk 5.555 ns), and its one layout is signed off both at 180 MHz and under the specification's 160 MHz limits (6.25 ns), at the slow corner. The sources hold the function of revision 2.1, folded in. Earlier releases are described in "Assabet-NCC releases".

![Routed layout](doc/layout.png)

The picture shows release 3.0's routed layout and is made by `make readme-picture`.

## Targets and results

One layout is judged by two sign-off configurations: signoff/assabet_ncc_180.toml at 5.555 ns and signoff/assabet_ncc.toml under the 160 MHz limits at 6.25 ns. The core clock has 0.19 ns of setup uncertainty in both, and the slow corner is 1.08 V and 125 C. Every figure below comes from one release run, release run J, on a clean checkout of commit 1ce6970, but the spare-cell row, which `scripts/spare_reach.py` gave on the same final DEF (SHA-256 571697e0...) in the working tree. Slack is the worst of func and bist at the corner named.

| Target | 180 MHz grade | 160 MHz limits | Source |
|---|---|---|---|
| Setup slack, slow corner, at least 0 | +0.113 ns | +0.808 ns | sign-off slack |
| Setup slack, fast corner, at least 0 | +1.360 ns | +2.055 ns | sign-off slack |
| Hold slack, slow corner, at least 0 | +0.327 ns | +0.327 ns | sign-off slack |
| Hold slack, fast corner, at least 0 | +0.108 ns | +0.108 ns | sign-off slack |
| Throughput, at least 1,990 pixels per 1,000 cycles | 2,000 | 2,000 | sign-off bench, test=workload |
| Testbench, every run passes on the RTL and the synthesized and final netlists | 12 of 12 runs on the RTL and on both netlists; the extra runs loss_flag, bist_faults, bist_back_clock and reset_merge on the RTL | the same | sign-off bench and gatesim |
| Equivalence, final netlist equal to the RTL | proved (sign-off equiv and rtl) | proved | sign-off equiv and rtl; `make equiv` |
| Cells, about 100,000 and at most 200,000 | 84,280 after synthesis (19,123 registers); 80,536 logic cells in the layout | 84,280 after synthesis (19,123 registers); 80,536 logic cells in the layout | sign-off size and placement |
| Cell area, goal at most 2,040,000 um2 | 1,996,646 um2 | 1,996,646 um2 | sign-off goals |
| Die area, at most 5,000,000 um2 | 4,924,681 um2 (2,554.56 x 1,927.80 um) | 4,924,681 um2 (2,554.56 x 1,927.80 um) | sign-off goals |
| Workload power, goal at most 515 mW at 180 MHz | 500.2 mW | 445.8 mW | sign-off power and goals |
| Static IR drop, 1.6% at the workload power (2% at 1.25 times) | 0.73% (VDD), 0.71% (VSS); 0.91% at 1.25 times | 0.65%, 0.64%; 0.81% at 1.25 times | sign-off ir; `make power-grid` |
| Current density at 1.25 times the workload power, under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15 | worst Metal4 at 87.2% of the allowance, TopMetal1 80.4%, tap landings 79.6% | Metal4 77.7%, TopMetal1 71.7%, tap landings 71.0% | `make power-grid` |
| DRC, no marker | 0 | 0 | sign-off drc |
| LVS, clean | 10 of 10 matched | 10 of 10 matched | sign-off lvs |
| Antenna, no violation | 0 | 0 | sign-off antenna |
| Hand-off views equal to a rebuild | 11 of 11 | 11 of 11 | sign-off rebuilt; `make handoff-check handoff-timing-check` |
| Scan, 16 balanced chains shifted on the final netlist | 16 chains of 1,180 to 1,195 flops | 16 chains of 1,180 to 1,195 flops | `make scan-sim` |
| Memory BIST of all 20 macros, planted faults found | bist passes on the RTL and both netlists; all five planted faults found on the final netlist | the same | sign-off bench, test=bist; `make bist-faults-sim` |
| Column alignment, at most 3 cycles from pixel acceptance and 4 from a line-buffer read address to the row prefix | 3 and 3 cycles on the RTL and both netlists | 3 and 3 cycles on the RTL and both netlists | `make alignment-sim` |
| Spare cells, about 1% of the cell area | 81 groups, 1,701 cells and 567 ties, 25,572 um2 (1.3%); every register within 380 um of a group | 81 groups, 1,701 cells and 567 ties, 25,572 um2 (1.3%); every register within 380 um of a group | `make check-floorplan`; `scripts/spare_reach.py` |

## Status

Closed: release 3.0 is signed off by release run J at commit 1ce6970, with SIGNOFF PASS under the 180 MHz grade and under the 160 MHz limits (31 checks passed in each; frozen, levels and faults not applicable), and its three goals met. The project's own checks passed on the same layout in that run, each with its self-test: the column-alignment bench, the core reset in the middle of a merge, the metal-only ECO check on this layout, scan shift, the memory fault run, the reset check, the equivalence proof, the merge map, the hand-off views and the power-grid checks at both grades. CI: a clean clone of commit 1ce6970 passed `.ci/run` with an empty environment in 25 minutes, beside release run J, and one of commit a255095 in 22 minutes alone on the machine; the later commits change documents only. Release 2.0 and revision 2.1 stay signed off and can be rebuilt from commit 5e090f6, as "Assabet-NCC releases" describes.

Open, none of them a sign-off check:

- The equivalence proof treats the peak FIFO's reads past its 13-entry store as free values.
- No run compares release 3.0's RTL cycle by cycle with revision 2.1's, whose function it keeps; the locked testbench and the proof of the netlist against the RTL stand in.
- The alignment bench and the memory BIST run on netlists without cell delays; hold and pulse width are judged by sign-off's timing instead.
- The row-start and valid controls of the fifteen row prefixes are left to repair; a synthesis that keeps one control register a slice was not tried on its own.
- The register stage of the BIST bus in each SRAM wrapper was not built, because no path of the layout needs it.
- At the release bars, which count the design's bench alone, two mutants survive: rtl/assabet_ncc.sv:124 (the BIST term of the back end's clock enable), which the extra run bist_back_clock catches, and rtl/mbist.sv:158, proved equivalent at the outputs the design reads (`make mutant-proof`).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the IHP SG13G2 PDK in `$PDK_ROOT`. You also need the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Tcl and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) lists with their versions and the steps they run. The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, case and reset checks, the testbench with coverage and mutants, the flow to GDS, the floorplan, routing, scan, memory fault and equivalence checks, the hand-off views, the early sign-off run, the mutant proof, the column-alignment and reset-in-merge benches and the metal-only ECO check, each check with its self-test |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | rebuilds to GDS, builds and checks the hand-off views, runs the project's own checks, signs off under both configurations (build/signoff-180 and build/signoff-full) and runs the power-grid checks on each; add `SIGNOFF_FLAGS=--release` for a release |
| `make bench` | the testbench runs through sign-off |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make handoff` | the hand-off views in build/handoff/ |
| `make power-handoff POWER_SIGNOFF_DIR=DIR POWER_LAYOUT_COMMIT=COMMIT` | the tables and maps of the power hand-off from a whole sign-off run |
| `make readme-picture` | doc/layout.png from the latest routed layout |
| `make functional-eco FUNCTIONAL_ECO_PATCHES="PATCH ..."` | a functional ECO on this checkout's final layout, or with `FUNCTIONAL_ECO_MODE=metal` one made in the spare cells and the metal layers alone; `functional-eco-checks` and `functional-eco-signoff` check and sign it off |
| `make alignment-sim`, `make reset-merge-sim` | the column-alignment bench on the RTL and both netlists, and the core reset in the middle of a merge |
| `make eco-check` | the metal-only ECO stage with its check change (eco/check/rtl.patch) on this checkout's layout, with its self-tests |
| `make merge-map`, `make mutant-proof` | the merge map of the synthesis, and the proof that the surviving mutant at rtl/mbist.sv:158 is equivalent at the outputs the design reads |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, frames, scores, records, banks, BIST and resets
- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, floorplan, clocking, power grid, budgets and each release's changes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst): the test plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views
- [doc/power.rst](doc/power.rst): the power hand-off, with tap currents, IR drop and current-density maps
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 2.0 and revisions 1.2 and 2.1, with their figures, release runs and commits and how to rebuild them
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their versions and the step each runs
- [runs/](runs/): the run table (runs/runs.csv) and a record of each run that decided something; "Release 3.0 layout" and "Sign-off 7" for release 3.0
