# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains and a memory BIST of all 20 macros.

![Placed layout](doc/layout.png)

The picture shows the placed design of the CI run on commit 5e5a566: the three macro columns with their pin-facing pairs, the TopMetal1 straps and edge bars, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks) edges.

## Targets and results

Figures come from the runs named in the last column, on commit 5e5a566 unless stated. The block is **not signed off**: no routed database has been through a whole sign-off run yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns, 0.19 ns setup uncertainty, 5% OCV | +0.187 ns WNS at placement, func; hold not yet repaired (-0.154 ns) | make place (CI) |
| Throughput | at least 1,990 pixels per 1,000 cycles | 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles | bench, test=workload |
| Testbench | every run passes | 11 of 11 runs pass on the RTL | signoff --only bench |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | signoff --only coverage |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 95.0% | signoff --only mutants |
| Cells | about 100,000, at most 200,000 | 79,991 logic cells by module at the first synthesis (83,574 in the flat netlist with buffers); 97,911 placed | runs/synthesis_1.rst, make place |
| Macros | 20 x RM_IHPSG13_2P_256x32_c2_bm_bist, 1,925,300 um2 | 20 placed, 1,925,333 um2 | make place |
| Outline | about 4:3, 66% of the core outside the macros | core 2,568.96 x 1,927.80 um, 64.2% placed (provisional until RTL freeze) | make place |
| Scan | 16 chains | 16 chains of 1,220 to 1,221 flops, shifted without error | make scan-sim |
| Reset | no control output unknown after reset | none unknown on the RTL and the synthesized netlist | make xcheck |
| Static IR drop | 1.6% at the workload power | not yet run | |
| Current density | under 70% of the technology LEF's DC limit at 1.25 times the workload power | not yet run | |
| DRC, LVS, antennas | clean | not yet run | |

## Status

Closed: the specification and plan (doc/), the reference model and its cases, the full RTL at two lanes, the self-checking testbench with its eleven runs, constraints for the three modes, synthesis, the floorplan, macro and pin placement, the power grid, scan insertion and placement with timing repair, the four-state reset check and the scan shift simulation, and CI.

Open: the clock tree, routing, GDS and the ECO stage; the whole sign-off run in func, shift and bist at every corner; the IR-drop and current-density scripts and pictures; RTL freeze. Every open item of a sign-off run stands in signoff/pending with its figure once that run has been made.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys, Verilator and KLayout, and the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, case regeneration check, reset check, testbench with coverage and mutants, flow through placement, floorplan and scan checks with their self-tests, and the early sign-off run |
| `make all` | synthesis, floorplan and placement, pictures and the floorplan check |
| `make bench` | the testbench runs through sign-off |
| `make signoff` | the whole sign-off |
| `make cases` | regenerates tests/cases from model/gen_cases.py |

## Documents

- doc/interface.rst: ports, registers, frames, scores, records, banks, BIST and resets
- doc/plan.rst: the plan, with the pipeline, floorplan, clocking, power grid and budgets
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst: the test plan
- doc/integration.rst: notes for chip integration
- runs/: the run table (runs/runs.csv) and a record of each run that decided something
