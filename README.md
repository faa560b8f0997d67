# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as a flat block in IHP SG13G2. Frames of 12-bit pixels arrive on an AXI4-Stream port, two pixels a beat. Fifteen line buffers hold the window rows, and a masked adder tree forms the disk sum at every position from running row prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the normalized score without a square root, and 3 x 3 suppression with a threshold and a subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring.

Each part holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains, a memory BIST of all 20 macros and groups of spare cells. Release 3.2 has two parts built from the same sources. The two-lane block (two pixels a cycle) is signed off at 180 MHz (core_clk 5.555 ns) and under the specification's 160 MHz limits (6.25 ns). The one-lane derivative (one pixel a cycle, the define ASSABET_ONE_LANE) has a smaller layout of its own, signed off under the 160 MHz limits. Earlier releases are described in "Assabet-NCC releases".

![Routed layout](doc/layout.png)

The picture shows the two-lane block's routed layout (`make readme-picture`); the derivative's is in the plan.

## Targets and results

Three sign-off configurations judge two layouts: signoff/assabet_ncc_180.toml (two lanes, 5.555 ns) and signoff/assabet_ncc.toml (two lanes, the 160 MHz limits) judge the two-lane layout, and signoff/assabet_ncc_1l.toml (one lane, the 160 MHz limits) judges the derivative's. The core clock has 0.19 ns of setup uncertainty, and the slow corner is 1.08 V and 125 C. Every figure comes from release run N, on a clean checkout of commit 99a265a, except the spare-cell row, which `scripts/spare_reach.py` and `scripts/cell_breakdown.py` gave on the same final DEFs. Slack is the worst of func and bist.

| Target | Two lanes, 180 MHz | Two lanes, 160 MHz | One lane, 160 MHz | Source |
|---|---|---|---|---|
| Setup slack, slow corner, at least 0 | +0.080 ns | +0.775 ns | +0.409 ns | sign-off slack |
| Setup slack, fast corner | +1.395 ns | +2.090 ns | +2.099 ns | sign-off slack |
| Hold slack, slow and fast corners, at least 0 | +0.127, +0.058 ns | +0.127, +0.058 ns | +0.334, +0.105 ns | sign-off slack |
| Throughput, at least 1,990 (two lanes) or 995 (one lane) pixels per 1,000 cycles | 2,000 | 2,000 | 1,000 | sign-off bench, test=workload |
| Peak port, a record every cycle while peak_tready is high | 16 records in 16 cycles after a stall; no peak dropped at one peak a cycle | the same | 16 records in 16 cycles after a stall | sign-off bench, test=overflow |
| Testbench on the RTL and the synthesized and final netlists | 12 of 12 runs and the extra runs | the same | 12 of 12 runs and the extra runs, at one lane | sign-off bench and gatesim |
| Equivalence, final netlist to RTL | proved | proved | proved | sign-off equiv and rtl; `make equiv` |
| Cells, at most 200,000 (120,000 at one lane) | 84,183 synthesized, 19,126 registers | the same | 63,568 synthesized, 15,627 registers | sign-off size |
| Cell area, goal | 1,994,597 um2 (goal 2,040,000) | the same | 1,566,567 um2 (goal 1,600,000) | sign-off goals |
| Die area, class 5,000,000 um2 (4,300,000 at one lane) | 4,924,681 um2, 2,554.56 x 1,927.80 um | the same | 4,294,968 um2, 2,397.12 x 1,791.72 um | sign-off goals |
| Workload power, goal | 499.7 mW (goal 515) | 445.4 mW | 240.0 mW (goal 280) | sign-off power |
| Static IR drop, 2% at 1.25 times the workload power | 0.93% (VSS) | 0.83% (VSS) | 0.56% (VDD) | sign-off ir; `make power-grid` |
| Current density at 1.25 times the power, worst layer against 70% of the DC limits | Metal4 87.5% of the allowance | Metal4 77.9% | Metal1 53.2% | `make power-grid` |
| DRC, LVS, antenna | 0, 10 of 10 matched, 0 | the same | 0, 10 of 10 matched, 0 | sign-off drc, lvs, antenna |
| Hand-off views equal to a rebuild | 11 of 11 | 11 of 11 | 7 of 7 | sign-off rebuilt |
| Scan, 16 chains shifted on the final netlist | 1,183 to 1,195 flops a chain | the same | 969 to 976 flops a chain | `make scan-sim` |
| Memory BIST of all 20 macros, planted faults found | passes on the RTL and both netlists; 5 of 5 faults found | the same | the same | sign-off bench; `make bist-faults-sim` |
| Column alignment, at most 3 cycles from acceptance and 4 from a read address, left and right pixel | 3 and 3 cycles on the RTL and both netlists | the same | 3 and 3 cycles | `make alignment-sim` |
| Spare cells, about 1% of the cell area | 81 groups, 25,572 um2 (1.3%) | the same | 48 groups, 15,154 um2 (0.97%) | `scripts/spare_reach.py` |
| Mutants killed; line and branch coverage | 96.7%; 99.2%, 97.9% | the same | 93.3%; 99.2%, 98.0% | sign-off mutants and coverage |

## Status

Closed: release 3.2 is signed off by release run N on a clean checkout of commit 99a265a (75 minutes): SIGNOFF PASS under signoff/assabet_ncc_180.toml, signoff/assabet_ncc.toml and signoff/assabet_ncc_1l.toml (31 checks passed in each; frozen, levels and faults not applicable), every goal met, and the project's checks of both parts passed in the same run with their self-tests: alignment and reset-in-merge benches, scan shift, memory faults, the reset check, equivalence in two steps, the merge map, the hand-off views and the power grid of each run (run record "Sign-off 9"). Release 3.2 takes a record at the peak port in every cycle while peak_tready is high, and its one-lane pairing assertion holds across core resets; both parts were laid out again (run record "Release 3.2 layout"). CI: a clean clone of commit 99a265a passed `.ci/run` with an empty environment in 18 minutes, beside a run of sign-off's power check; the later commits change documents only. Release 3.1 stays buildable from commit f22c08e ("Assabet-NCC releases").

Open, none of them a sign-off check:

- The ID register reads as in release 3.1 (0x4E43_0102 and 0x4E43_1102), so software cannot tell release 3.2 from release 3.1 by it.
- The metal-only ECO check (`make eco-check`) runs on release 3.0's layout at commit f22c08e. On release 3.2's two-lane layout its check change finds no free buffer within 100 um of one driver in u_back.u_peak_out, and no metal-only change was tried on release 3.2's spares.
- The derivative has 24% fewer cells than the two-lane block, not the specification's "about 40%": the prefixes, column sums, peak path, ring and BIST do not depend on the lane count (plan, section "Size at one lane").
- In the derivative the memory BIST draws more than the workload that the specification's grid rules name; the grid was judged at that power as well: 302.1 mW against 240.0 mW, drop 0.61% and Metal4 at 55.7% of its allowance at 1.25 times (run record "Release 3.2 layout").
- The port registers' clocks spread by 0.276 ns in the two-lane block and 0.177 ns in the derivative; the plan shows from release 3.1's port paths why such a spread loses no margin, and it was not reduced (plan, section "Port register clocks").
- The equivalence proof treats the peak FIFO's reads past its 12-entry store as free values; the alignment bench and the memory BIST run on netlists without cell delays; no run compares the RTL cycle by cycle with revision 2.1's.
- The row-start controls of the slices are left to repair, and the BIST register stage of the wrappers was not built.
- At the release bars two mutants survive in the two-lane block: rtl/assabet_ncc.sv:124, caught by the extra run bist_back_clock, and rtl/mbist.sv:158, proved equivalent by `make mutant-proof`. The derivative's run drew four survivors, those two and two of its own that no better test was written for: the one-lane box register without its reset (rtl/front_end.sv:196), which every specified reset clears one edge later through its valid pipeline, and an inverted load of a slice's width select (rtl/row_chord.sv:49), which the idle cycle between beats hides unless the bank changes.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off, and the IHP SG13G2 PDK in `$PDK_ROOT`. You also need the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Tcl and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools, which [tools/README.rst](tools/README.rst) lists with their versions and the steps they run. The build folder `build/` may be a link to a scratch disk. Add `PART=1l` to build, check or hand off the one-lane derivative under build/1l/.

| Command | What it does |
|---|---|
| `make ci` | the test command: model, case and reset checks, the testbench with coverage and mutants, the flow to GDS with the floorplan, routing, scan, memory fault and equivalence checks, the hand-off views, the early sign-off run, the mutant proof and the alignment and reset-in-merge benches, each with its self-test; then the derivative's bench, alignment bench and flow to GDS with its checks |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | builds both layouts and runs the project's checks on each, then signs off under the three configurations one run at a time with the power-grid checks on each run; add `SIGNOFF_FLAGS=--release` for a release |
| `make bench`, `make cases` | the testbench through sign-off; tests/cases from model/gen_cases.py |
| `make handoff` | the hand-off views in build/handoff/ (build/1l/handoff/ with `PART=1l`) |
| `make power-handoff POWER_SIGNOFF_DIR=DIR POWER_LAYOUT_COMMIT=COMMIT` | the tables and maps of the power hand-off from a whole sign-off run |
| `make readme-picture`, `make plan-picture PART=1l` | doc/layout.png and doc/layout_1l.png from the latest routed layouts |
| `make functional-eco FUNCTIONAL_ECO_PATCHES="PATCH ..."` | a functional ECO on the two-lane final layout, with `FUNCTIONAL_ECO_MODE=metal` in the spare cells and metal alone |
| `make alignment-sim`, `make reset-merge-sim` | the column-alignment bench on the RTL and both netlists, and the core reset in the middle of a merge |
| `make merge-map`, `make mutant-proof` | the merge map, and the proof of the surviving mutant at rtl/mbist.sv:158 |
| `make eco-check` | the metal-only ECO stage with its check change on release 3.0's layout, at commit f22c08e |

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, frames, scores, records, banks, BIST and resets, for both parts
- [doc/plan.rst](doc/plan.rst): the plan, with the pipeline, floorplan, clocking, power grid, budgets and each release's changes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the runs that cover them
- [doc/verification.rst](doc/verification.rst): the test plan
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with the hand-off views of both parts
- [doc/power.rst](doc/power.rst): the power hand-off of both parts, with tap currents, IR drop and current-density maps
- [doc/releases.rst](doc/releases.rst): releases 1.0 to 3.2 and revisions 1.2 and 2.1, with their release runs and commits
- [tools/README.rst](tools/README.rst): the synthesis, layout, simulation and equivalence tools, their versions and the step each runs
- [runs/](runs/): the run table (runs/runs.csv) and run records; "Release 3.2 layout" and "Sign-off 9" for release 3.2
