# Assabet-NCC

Assabet-NCC is a normalized disk-template correlator and peak finder for a 4D-STEM detector processor, built as one flat block in IHP SG13G2 at 160 MHz at the slow corner. Frames of 12-bit pixels arrive two a cycle on an AXI4-Stream port. Fifteen line buffers hold the window rows, each row keeps a running prefix sum, and a masked, widening adder tree forms the disk sum at every position from the chord differences of those prefixes. Column sums give the mean and energy of the 15 x 15 box, a pipelined divider forms the signed, normalized score without a square root, and 3 x 3 suppression with a threshold and a parabolic subpixel fit turns the local maxima into 64-bit peak records on a second AXI4-Stream port. Configuration comes over a daisy-chained register ring. The block holds 20 two-port 256 x 32 SRAMs, its own power grid, 16 scan chains, a memory BIST of all 20 macros and 80 groups of spare cells.

Release 2.0 is the last signed-off base layout, and revision 2.1 its metal-only change (a loss flag in the end-of-frame record, ID 0x4E43_0102). Both stay buildable and signed off from a clean checkout of commit 5e090f6: `git checkout 5e090f6` and then `make signoff SIGNOFF_FLAGS=--release` rebuild and sign off both, as release run H did. Revision 2.1 is now folded into the sources (rtl/, model/ and tb/ hold its loss flag and ID), and release 3.0, a 180 MHz grade signed off at 180 MHz and at 160 MHz on one layout, is in work; the sections on releases 2.0 and 2.1 below give the figures of release run H at commit 951f61d, which the layout that this checkout builds does not carry.

![Routed layout](doc/layout.png)

The picture shows the routed layout of release 2.0 (commit 3b7e103): the three macro columns with their pin-facing pairs, the TopMetal1 straps, the slit supply bars over the macro rows at the north and south ends with the five taps a rail, the signal wiring in the channels, and the pins on the west (pixels), east (peaks) and south (ring, test, clocks, scan) edges. It is made by `make readme-picture`.

## Release 2.0

Release 2.0 is a new base layout with revision 1.2 folded into the sources: the RTL, the model and the testbench are revision 1.2's, and the testbench and cases equal the locked copies. Synthesis now merges the registers that are constant or copies of others from reset on (642 fewer flip-flops), and the layout takes back the area that release 1.1 spent on tie cells, hold delay cells and clock tree cells, places 80 groups of spare cells for later metal-only changes, keeps release 1.1's pins on their edges and in their order, and sizes the outline at 66% utilization ("Assabet-NCC plan", section "Release 2.0"; run records "Recovery 1" to "Recovery 3", "Floorplan 5"). The RTL is frozen at commit d363f97, the fold of revision 1.2. The outline was fixed at that freeze and sized once more by the same rule when synthesis began to merge registers.

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 3b7e103, made beside the locked files so that the lock check ran, ended with **SIGNOFF PASS** (release run G, 33 minutes): 31 checks passed, the three goals of release 2.0 among them, and frozen, levels and faults were not applicable. The project's own checks passed in the same run, each with its self-test, and the floorplan and routing checks passed on the same layout (run record "Sign-off 6"). Every figure below is from release run G unless its row names another run.

| Target | Specification or goal | Measured (release run G) | Check |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode | setup +0.146 ns (cfg[235] to lane 0's normalizer), hold +0.108 ns (LB1's read register to LB2's write data, fast corner), worst over func, shift and bist at every corner; clock insertion 2.086 ns at slow, skew 0.203 ns | sign-off slack and clocks |
| Ring clock | 50 ns, asynchronous | met; crossings bounded to 6.25 ns and each listed | sign-off slack and crossings |
| Port budgets | west 2.5 ns, east 3.1 ns, south 20 ns | met from the mean clock arrival; port skew 0.077 ns | sign-off sdc and slack |
| Throughput | at least 1,990 pixels per 1,000 cycles | 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles | sign-off bench, test=workload |
| Testbench | every run passes on RTL and netlists | 12 of 12 runs on the RTL and on the synthesized and final netlists; the memory fault run on the final netlist (`make bist-faults-sim`) | sign-off bench and gatesim |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches by the design's bench alone | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 in control (95%); the survivors, rtl/assabet_ncc.sv:124 and rtl/mbist.sv:158, are listed below | sign-off mutants |
| Equivalence | final netlist equal to the RTL | proved with the merged registers and the spare cells, by sign-off (equiv; rtl with 146 of 64,765 points on random cycles) and by the project's own proof | sign-off equiv and rtl; `make equiv` |
| Cells | about 100,000, at most 200,000 | 82,403 in the synthesized netlist (78,821 logic cells, 18,911 registers), 99,702 placed without fill | sign-off size and placement |
| Macros | 20 x RM_IHPSG13_2P_256x32_c2_bm_bist | 20 placed, 1,925,333 um2 | sign-off placement and macros |
| Static IR drop | 2% at 1.25 times the workload power, judged by sign-off as 1.6% at the workload power | VDD 0.63%, VSS 0.63% at 443.5 mW; 0.79% and 0.78% at 1.25 times | sign-off ir; `make power-grid` |
| Current density | under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15, at 1.25 times the workload power | every layer under its allowance, worst Metal4 at 77.7%, TopMetal1 at 71.3% and the tap landings at 70.6% of the allowed 70% | `make power-grid` |
| Tap currents | reported at the workload | north taps 58.5 to 69.3 mA, south taps 82.7 to 94.9 mA; each net's taps carry its whole 369.6 mA (doc/power.rst) | `make power-grid` |
| Routing | no violation, no overflow | 0 router violations, 0 antenna violations, 0 tracks of global-route overflow in every global route of the flow | sign-off routing and antenna; `make check-route` |
| DRC, LVS | clean | 0 DRC markers, LVS 10 of 10 | sign-off drc and lvs |
| Hand-off views | equal to a rebuild | LEF, three Liberty models and three integration SDCs equal to sign-off's rebuild (7 of 7) | sign-off rebuilt; `make handoff-check handoff-timing-check` |
| Scan | 16 chains, balanced | 16 chains of 1,178 to 1,181 flops, shifted without error on the final netlist; the 80 spare flops on no chain | `make scan-sim` |
| Reset | no control output unknown after reset | none unknown on the RTL and the synthesized netlist | `make xcheck` |
| Spare cells | about 1% of the cell area | 80 groups of 26 cells, 23,950 um2 (1.2%), every register within 315 um of a group | `make check-floorplan`; `scripts/spare_reach.py` |
| Pins | release 1.1's edges and order | every pin on its edge in release 1.1's order | `make check-floorplan` |
| Cell area (goal) | at most 1,960,000 um2 | 1,958,157 um2 | sign-off goals |
| Die area (goal) | at most 4,900,000 um2 | 4,886,056 um2 (2,554.56 x 1,912.68 um) | sign-off goals |
| Power (goal) | at most 449.7 mW | 443.5 mW | sign-off goals |

Release 2.0 against release 1.1, both from whole sign-off runs (release 1.1: release run D; cell classes by `scripts/cell_breakdown.py` on each final layout):

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Cell area, placed cells without fill | 2,022,909 um2, 103,737 | 1,958,157 um2, 99,702 |
| scan flops | 1,241,111 um2 (19,535) | 1,200,287 um2 (18,893) |
| other flops | 882 um2 (18) | 882 um2 (18) |
| logic | 492,240 um2 (47,601) | 489,957 um2 (47,377) |
| buffers and inverters of synthesis | 76,245 um2 (13,071) | 76,907 um2 (13,185) |
| buffers of the repairs | 74,459 um2 (9,871) | 80,852 um2 (10,809) |
| clock tree | 52,806 um2 (3,054) | 54,390 um2 (3,401) |
| hold delay cells | 29,477 um2 (2,913) | 10,130 um2 (1,072) |
| tie cells | 55,673 um2 (7,671) | 20,786 um2 (2,864) |
| antenna diodes | 16 um2 (3) | 16 um2 (3) |
| spare cells | none | 23,950 um2 (2,080) |
| Core, die | 4,872,285 um2, 4,964,471 um2 | 4,794,603 um2, 4,886,056 um2 |
| Utilization as the plan defines it, after placement and final | 65.8%, 68.6% | 65.6%, 68.2% |
| Power at the workload (clock tree, repair buffers) | 449.7 mW (49.1, 4.9) | 443.5 mW (48.4, 6.2) |
| Setup, hold | +0.151, +0.135 ns | +0.146, +0.108 ns |
| Static IR drop at the workload (VDD, VSS) | 0.58%, 0.61% | 0.63%, 0.63% |
| Tap currents at the workload, north and south | 58.7 to 71.7 mA, 84.1 to 96.8 mA | 58.5 to 69.3 mA, 82.7 to 94.9 mA |
| Wire length, vias | 5,907,512 um, 797,387 | 5,259,479 um, 773,161 |
| Synthesized cells, registers | 83,594, 19,553 | 82,403, 18,911 |

## Revision 2.1

Revision 2.1 sets bit 2 of the end-of-frame record, LOSS, when the record counts dropped peaks or stands for more than one frame, so that every merged record has LOSS = 1, and ID reads 0x4E43_0102 ("Assabet-NCC interface", sections "Records" and "Registers"). Everything else is release 2.0's. It is a metal-only ECO on release 2.0's routed database, made in release 2.0's spare cells: every cell, fill cell and tie cell stays in its place with its master, and every base-layer mask of release 2.0 is used again. rtl/, model/ and tb/ stay release 2.0's; the revision's changes are the patches in eco/r21/, which the build applies to a copy of them, and its testbench adds the loss_flag run and the bist_back_clock run.

At commit 5e090f6, `make revision` builds it ("Assabet-NCC plan", section "Revision 2.1 ECO"; run record "ECO 2"). The ECO stage compares the two elaborated RTL versions (15 changed register inputs), finds by simulation of the layout's netlist against the patched synthesis the four layout nets whose new function puts every changed input right, maps those functions onto the spare types by synthesis, binds each gate to a free spare within 350 um of its unit, checks the patched netlist against the patched synthesis on fresh random states, and routes only the nets whose pins changed. The stage stops with an error that names the type and the unit when a change needs more spares than the groups within reach hold, and stops when a change would split a register that synthesis merged (the merge map, views/assabet_ncc_merge_map.tsv, goes with the hand-off).

`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 951f61d, made beside the locked files, signed off release 2.0 and then revision 2.1 in one run (80 minutes, release run H). Release 2.0 ended with **SIGNOFF PASS** (31 passed; frozen, levels and faults not applicable) and its final DEF was the same file as in release run G. Revision 2.1 ended with **SIGNOFF PASS** (32 passed; levels and faults not applicable), its frozen-layout check (base layers, ports, pins, pin order, outline and clock tree of release 2.0) and its goals included. The project's own checks passed on the revision's layout in the same run, each with its self-test: the base's digest, the binding's simulation check, the mask comparison, the spare count, the stops on exhausted spares and on a split register, scan shift, the memory fault run, the reset check, the equivalence proof of the final netlist against the patched RTL, the hand-off views' checks and the power-grid checks. Every figure below is from release run H unless its row names another run.

| ECO | Plan estimate | Goal | Result (release run H) |
|---|---|---|---|
| spares used | 60 (36 gates and 24 buffers or inverters, no type short within reach) | within reach of each unit | 60: 15 NOR2, 14 XNOR2, 13 NAND2, 9 INV, 8 BUF2, 1 A21OI; 2 cells cut off and listed as released |
| cells added, removed, moved, resized | 0 | 0 each | 0, 0, 0, 0 (sign-off frozen and goals) |
| nets routed again | 122 | at most 244 | 138 by sign-off's count (122 in the stage's report) |
| masks changed | Metal1 to Metal5, Via1 to Via4 | metal and via layers only | Metal2 to Metal5 and Via1 to Via4; no other layer of the kit's map differs (`make revision-checks`, mask comparison) |

| Figure | Release 2.0 (release run H) | Revision 2.1 (release run H) |
|---|---|---|
| Setup slack, worst of func, shift and bist at every corner | +0.146 ns | +0.146 ns (the same endpoint, 0.3 ps apart) |
| Hold slack | +0.108 ns | +0.108 ns (the same endpoint) |
| Changed paths at the slow corner, setup and hold (stage's extraction) | not applicable | +1.32 ns, +1.36 ns (fast corner +4.27 ns, +0.48 ns) |
| Worst slew of the nets routed again (stage, slow corner), layout bound 1.0 ns | 0.75 ns on the same net (a timing probe of the base) | 0.95 ns (_003642_, read 135 um from its driver) |
| Clock insertion at the slow corner, skew, port skew | 2.086, 0.203, 0.077 ns | 2.088, 0.201, 0.076 ns |
| Power at the workload | 443.5 mW | 443.6 mW |
| Static IR drop at the workload | 0.631%, 7.57 mV | 0.631%, 7.57 mV |
| Wire length, vias | 5,259,479 um, 773,161 | 5,266,820 um, 773,506 |
| DRC, LVS, router and antenna violations | 0, 10 of 10, 0, 0 | 0, 10 of 10, 0, 0 |
| Testbench on RTL and netlists, coverage, mutants (design bench alone) | 12 of 12; 99.4%, 98.1%; 29 of 30, 19 of 20 | 12 of 12 and the extra runs loss_flag, bist_faults and bist_back_clock; 99.4%, 98.1%; 29 of 30, 19 of 20 (the survivor rtl/mbist.sv:158 is proved equivalent at the outputs the design reads, `make mutant-proof`) |
| Equivalence | final netlist equal to the RTL | final netlist equal to the patched synthesis and the patched RTL (sign-off equiv and rtl; `make equiv`) |
| Hand-off views equal to a rebuild | 8 of 8, the merge map included | 7 of 7 (LEF as release 2.0's; Liberty models and constraints in views/r21) |

The taps of each net carry the whole 369.6 mA at 443.6 mW, as in release 2.0, with every tap's current the same as release 2.0's to 0.1 mA, and at 1.25 times the workload power the worst current density is again Metal4 at 77.7% of the allowed 70% ("Assabet-NCC power hand-off", section "Revision 2.1"). The revision's function at the ports is checked by the design's bench, whose expected records follow the patched model, and by loss_flag; the revision's views are views/r21, with release 2.0's LEF abstract ("Assabet-NCC integration notes", section "Changes in revision 2.1").

What the spares could not carry: the groups within reach held 15 BUF2 where the revision needed 24 buffers, so 16 spare inverters stand in as eight buffers, and near the ring node three nets are read 123 to 148 um from their drivers with no buffer, one of them at 0.95 ns of slew against the layout's bound of 1.0 ns. The plan's section "Revision 2.1 ECO" gives the spare mix that the next base layout needs (two BUF2 a group and one more group near the ring node's address decode).

## Releases 1.1 and 1.2

Release 1.1 and revision 1.2 stay buildable from a clean checkout of commit 5c295f9: `git checkout 5c295f9` and then `make signoff SIGNOFF_FLAGS=--release` rebuild and sign off both, as release run D did. The locked testbench and cases are now revision 1.2's, folded into the sources, so they no longer match the testbench of commit 5c295f9, and the lock check of that run fails when the checkout stands beside the current locked files. The sections below are those of commit 5c295f9, unchanged but for their headings.

### Revision 1.2

Revision 1.2 counts a score that equals THRESHOLD as passing it (release 1.1 required it to be greater), so that THRESHOLD is the lowest score that counts, and ID reads 0x4E43_0101 (release 1.1: 0x4E43_0100). Nothing else changes: the ports, pins, outline, grid, macros, clock tree, scan chains and timing targets are release 1.1's. The frozen RTL, testbench and model stay as they are; the revision's changes are the patches in eco/, which the build applies to a copy of them ("Assabet-NCC interface", sections "Peaks" and "Registers", states both revisions).

It was made by `make revision-final` at commit 5c295f9 as a functional ECO on the routed database of release 1.1 that make builds from the committed files ("Assabet-NCC plan", section "Revision 1.2 ECO"; run record "ECO 1"). Comparing the two elaborated RTL versions finds three changed register inputs (s1_peak[0], s1_peak[1], read_value[0]); their cones are copied from the patched synthesis and checked by simulation against it, every release cell stays in place and unchanged, and only changed nets are routed again. Release 1.1 has no spare cells, so the change reaches the base layers.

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

### Release 1.1

Release 1.1 is the layout of commit 5378235; later commits leave its build unchanged, and release run D rebuilt the same final DEF and signed it off again at the release bars, with the lock check passing (see Revision 1.2). `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit ended with **SIGNOFF PASS** at the release bars, 30 checks passed and 4 not applicable (lock: the checkout had no locked copy beside it, frozen, levels, faults), in func, shift and bist at the slow, typical and fast corners, and the project's own checks passed (run record "Sign-off 4", release run C). The lock check passes in the working tree. Global routing ends without overflow, so no target of the project stays open. Every figure below comes from release run C unless its row names another. In release run D the mutant sample of both layouts left a different survivor (rtl/assabet_ncc.sv:124, the BIST term of the back end's clock enable, which the memory fault run catches outside a release), again 29 of 30.

Release 1.0, the layout of commit 63dd483, also passed sign-off at the release bars (run record "Sign-off 3", release run B) but kept 2 tracks of global-route overflow at the south-east corner of LB14. Release 1.1 removes it with placement blockages at the macros' channel corners (run record "Routing 3"); the outline, the macros, the pins, the grid and the RTL are unchanged.

### RTL freeze and outline of release 1.1

The RTL is frozen at commit c126a89, the last change under rtl/. The core was computed at the freeze (run record "Floorplan 3") from the placed standard cells (1,941,729 um2) at 66% of the core area outside the 20 macros (1,925,333 um2), at 4:3. The supply bars lie over the core's north and south macro rows, so the die adds only a pin margin (run record "Floorplan 4"). Release run C built the outline below.

| Outline | Size | Aspect ratio |
|---|---|---|
| Core | 2,547.36 x 1,912.68 um, 4,872,285 um2 | 1.332 |
| Die | 2,575.20 x 1,927.80 um, die_area_um2 4,964,471 (goal: at most 5,000,000) | 1.336 |

| Utilization | Cell area | As the plan defines it (core outside the macros, 2,946,952 um2) | Against the die outside the macros (3,039,138 um2) |
|---|---|---|---|
| after placement (flow of release run C) | 1,939,323 um2 | 65.8% | 63.8% |
| final, after the clock tree, repairs and ECO (sign-off placement, release run C) | 2,022,909 um2 | 68.6% | 66.6% |

### Targets and results of release 1.1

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

Closed: release 2.0 and revision 2.1, signed off by release run H (commit 951f61d; buildable from commit 5e090f6). Revision 2.1 is folded into the sources: the testbench equals the locked one and the lock check passes.

In work: release 3.0 at 180 MHz (5.555 ns) under signoff/assabet_ncc_180.toml, with the same layout judged under the 160 MHz limits by signoff/assabet_ncc.toml. The layout that this checkout builds is release 2.0's flow on the folded RTL at 6.25 ns and is not signed off. The metal-only ECO stage's run and its self-tests (base digest, binding, masks, spare count, exhausted spares) ran on release 2.0's layout with revision 2.1's patches and are out of the CI run until they have a patch and a base of release 3.0; the merge map's self-test stays in it.

Open, none of them a sign-off check:
- The spares could not buffer every net of revision 2.1: 16 inverters stand in for eight buffers, and three nets near the ring node are read 123 to 148 um from their drivers without a buffer, one at 0.95 ns of slew against the layout's bound of 1.0 ns. The next base layout needs two BUF2 a group and one more group near the ring node's address decode.
- The revision's sign-off run counts 138 nets routed again against the stage's 122; the router also redrew neighbouring wires.
- A core reset in the middle of a merge of end-of-frame records is not tested.
- The rectification rests on random simulation until the equivalence proof of the final netlist, which passed; a change whose new function no single net can carry stops the stage.
- Four carriers of the merge map rest on simulation alone (registers kept under another name), and the map counts 64 constant bits where the synthesis log reports 56.
- The equivalence proof treats the peak FIFO's reads past its 13-entry store as free values.
- The cell-area goal of release 2.0 is met by 1,843 um2. The flow repeats exactly at 8 threads, but a change anywhere in the flow moves the hold and repair cells by several thousand um2 (run record "Recovery 2").
- The BIST expected-data register stage of the plan was not built; release 2.0 needs it on no path.

## Using the repository

You need the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, Tcl and ImageMagick, and the team's synthesis, layout, simulation and equivalence tools described in [tools/README.rst](tools/README.rst). The build folder `build/` may be a link to a scratch disk.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, case check, reset check, testbench with coverage and mutants, the flow through detailed routing and GDS, the floorplan (with spare groups and pin order), routing, scan, memory fault and equivalence checks with their self-tests, the hand-off views with their checks, the early sign-off run, revision 2.1's metal-only ECO with the stage's self-tests (binding, masks, spare count, exhausted spares, split register, base digest), and the mutant proof |
| `make all` | the flow from RTL to GDS, with pictures and the floorplan check |
| `make signoff` | rebuilds to GDS, builds and checks the hand-off views, runs the whole sign-off (`SIGNOFF_FLAGS=--release` for a release) and the project's own checks |
| `make handoff` | the hand-off views in build/handoff/ |
| `make power-handoff POWER_SIGNOFF_DIR=build/signoff-full POWER_LAYOUT_COMMIT=COMMIT` | the tables and maps of doc/power.rst from a whole sign-off run |
| `make bench` | the testbench runs through sign-off |
| `make cases` | regenerates tests/cases from model/gen_cases.py |
| `make functional-eco FUNCTIONAL_ECO_PATCHES="PATCH ..."` | a functional ECO on this checkout's final layout: the patched copy, its synthesis, the elaboration and comparison of both RTL versions, the patch and its simulation check, and the ECO on the routed database, to build/functional_eco/final/ (`FUNCTIONAL_ECO_BASE` and `FUNCTIONAL_ECO_BASE_RTL` name another base) |
| `make functional-eco-selftest`, `functional-eco-checks`, `functional-eco-signoff` | the patch check's self-test, the project's checks and the whole sign-off of the ECO, with its own configuration in `FUNCTIONAL_ECO_CONFIG` |
| `make functional-eco FUNCTIONAL_ECO_MODE=metal ...` | the same change made in the spare cells and the metal layers alone |
| `make merge-map`, `merge-map-selftest` | the merge map of the synthesis and its check's self-test |
| `make mutant-proof`, `mutant-proof-selftest` | the proof that the mutant at rtl/mbist.sv:158 is equivalent at the outputs the design reads |

## Documents

- doc/interface.rst: ports, registers, frames, scores, records, banks, BIST and resets
- doc/plan.rst: the plan, with the pipeline, floorplan, clocking, power grid, budgets, revision 1.2's ECO, release 2.0 and revision 2.1's ECO
- doc/design_review.rst: the review findings and the runs that cover them
- doc/verification.rst: the test plan
- doc/integration.rst: notes for chip integration, with the hand-off views and what release 2.0 and revision 2.1 changed
- doc/power.rst: the power hand-off, with tap currents, IR drop and current-density maps
- runs/: the run table (runs/runs.csv) and a record of each run that decided something; "Recovery 1" to "Recovery 3", "Floorplan 5", "Power grid 3", "Sign-off 5" and "Sign-off 6" for release 2.0, "ECO 2" for revision 2.1
