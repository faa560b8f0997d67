Assabet-NCC releases
====================

Every release of Assabet-NCC is a layout of the block that a whole sign-off run judged at the release bars on a clean checkout. Such a run is called a release run, and the runs are lettered A to N in the order they were made. A revision is an ECO on the routed database of the release before it and keeps that release's ports, pins, outline, grid and macros. Release 3.2, which lays out both parts of release 3.1 again, is described in the README. Every figure below is from the release run that the section names, and run records are cited by title.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 28 20

   * - Release
     - ID
     - Layout
     - Release runs
     - Rebuilt from commit
   * - Release 3.2
     - 0x4E43_0102 (two lanes), 0x4E43_1102 (one lane)
     - both parts laid out again at commit 99a265a, RTL changed at 47d4cfb
     - N (99a265a), SIGNOFF PASS under all three configurations
     - 99a265a
   * - Release 3.1
     - 0x4E43_0102 (two lanes), 0x4E43_1102 (one lane)
     - release 3.0's layout and the one-lane derivative's, commit 3885095, the derivative's RTL frozen at 3450a07
     - K (d15fb08), stopped at the ECO check; L (1255376), SIGNOFF FAIL on the two-lane views; M (3885095), SIGNOFF PASS under all three configurations
     - 3885095
   * - Release 3.0
     - 0x4E43_0102
     - commit 1ce6970, RTL frozen at 923ccd1
     - I (9ad0163), SIGNOFF FAIL on the record alone; J (1ce6970), SIGNOFF PASS under both configurations
     - 1ce6970
   * - Revision 2.1
     - 0x4E43_0102
     - metal-only ECO on release 2.0's routed database, in its spare cells
     - H (commit 951f61d), SIGNOFF PASS
     - 5e090f6
   * - Release 2.0
     - 0x4E43_0101
     - commit 3b7e103, RTL frozen at d363f97
     - E (2445364) and F (3c3083b), SIGNOFF FAIL on the goals; G (3b7e103) and H (951f61d), SIGNOFF PASS
     - 5e090f6
   * - Revision 1.2
     - 0x4E43_0101
     - functional ECO on release 1.1's routed database
     - D (commit 5c295f9), SIGNOFF PASS
     - 5c295f9
   * - Release 1.1
     - 0x4E43_0100
     - commit 5378235, RTL frozen at c126a89
     - C (5378235) and D (5c295f9), SIGNOFF PASS
     - 5c295f9
   * - Release 1.0
     - 0x4E43_0100
     - commit 63dd483
     - A (6ec1bae), SIGNOFF PASS with the project's current-density check failed; B (63dd483), SIGNOFF PASS
     - 63dd483

Release 2.0 and revision 2.1 stay buildable and signed off from a clean checkout of commit 5e090f6. Run ``git checkout 5e090f6`` and then ``make signoff SIGNOFF_FLAGS=--release``, which rebuilds and signs off both, as release run H did. Release 1.1 and revision 1.2 are rebuilt in the same way from commit 5c295f9, as release run D did. The locked testbench and cases were later replaced by revision 1.2's and then by revision 2.1's, each folded into the sources, so they no longer match the testbench of commit 5c295f9. Commit 5e090f6 holds revision 2.1's testbench as a patch and release 2.0's in tb/, and the locked limits now include the 180 MHz grade's file, which that commit does not carry. Both commits therefore differ from the current locked files in those files, so their lock check is expected to fail beside them; no run of either commit was made beside today's locked files.

Release 3.1
-----------

Release 3.1 has two parts built from the same sources. The two-lane block is release 3.0's layout unchanged (final DEF SHA-256 571697e0...), signed off at 180 MHz and under the 160 MHz limits. The one-lane derivative (the define ASSABET_ONE_LANE) has a smaller layout of its own, signed off under the 160 MHz limits (plan, section "One-lane derivative"; run records "Release 3.1 layout" and "Sign-off 8"). ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 3885095, made beside the locked files, ended with **SIGNOFF PASS** under signoff/assabet_ncc_180.toml, signoff/assabet_ncc.toml and signoff/assabet_ncc_1l.toml (release run M, 78 minutes, 31 checks passed in each), with every goal met and the project's checks of both parts passed in the same run. Every figure below is from release run M, except the spare-cell row, which ``scripts/spare_reach.py`` and ``scripts/cell_breakdown.py`` gave on the same final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Target
     - Two lanes, 180 MHz
     - Two lanes, 160 MHz
     - One lane, 160 MHz
   * - Setup slack, slow corner, at least 0
     - +0.113 ns
     - +0.808 ns
     - +0.209 ns
   * - Setup slack, fast corner
     - +1.360 ns
     - +2.055 ns
     - +1.991 ns
   * - Hold slack, slow and fast corners, at least 0
     - +0.327, +0.108 ns
     - +0.327, +0.108 ns
     - +0.285, +0.094 ns
   * - Throughput, at least 1,990 (two lanes) or 995 (one lane) pixels per 1,000 cycles
     - 2,000
     - 2,000
     - 1,000
   * - Cells, at most 200,000 (120,000 at one lane)
     - 84,280 synthesized, 19,123 registers
     - the same
     - 63,645 synthesized, 15,624 registers
   * - Cell area, goal
     - 1,996,646 um2 (goal 2,040,000)
     - the same
     - 1,571,120 um2 (goal 1,600,000)
   * - Die area
     - 4,924,681 um2
     - the same
     - 4,294,968 um2
   * - Workload power, goal
     - 500.2 mW (goal 515)
     - 445.8 mW
     - 240.3 mW (goal 280)
   * - Static IR drop at 1.25 times the workload power
     - 0.91% (VDD)
     - 0.81%
     - 0.59%
   * - Current density at 1.25 times the power, worst layer against 70% of the DC limits
     - Metal4 87.2% of the allowance
     - Metal4 77.7%
     - Metal1 70.6%
   * - DRC, LVS, antenna
     - 0, 10 of 10 matched, 0
     - the same
     - the same
   * - Scan, 16 chains
     - 1,180 to 1,195 flops a chain
     - the same
     - 966 to 976 flops a chain
   * - Spare cells
     - 81 groups, 25,572 um2 (1.3%)
     - the same
     - 48 groups, 15,154 um2 (0.96%)
   * - Mutants killed; line and branch coverage
     - 96.7%; 99.4%, 98.2%
     - the same
     - 93.3%; 99.4%, 97.9%

Release 3.2 replaces both parts (run record "Release 3.2 layout"). Release 3.1 stays buildable and signed off from a clean checkout of commit f22c08e with ``make signoff SIGNOFF_FLAGS=--release``, as release run M did on commit 3885095, whose build the later commits up to f22c08e leave unchanged. Its testbench lacks release 3.2's runs of the peak port rate and of core resets at consecutive cycles. The metal-only ECO check (``make eco-check``), whose base is release 3.0's final DEF, runs at that commit.

Release 3.0
-----------

Release 3.0 is the two-lane block's 180 MHz grade, one layout signed off at 5.555 ns and under the 160 MHz limits at 6.25 ns (plan, section "Release 3.0"; run records "Release 3.0 layout" and "Sign-off 7"). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 1ce6970, made beside the locked files, ended with **SIGNOFF PASS** under both configurations (release run J, 60 minutes, 31 checks passed in each), with its three goals met and the project's checks passed in the same run. Release 3.1 keeps this layout unchanged as its two-lane block: its sources synthesize to the same netlist and its flow to the same final DEF (SHA-256 571697e0...). Every figure below is from release run J, except the spare-cell row, which ``scripts/spare_reach.py`` gave on the same final DEF.

.. list-table::
   :header-rows: 1
   :widths: 28 26 26 20

   * - Target
     - 180 MHz grade
     - 160 MHz limits
     - Check
   * - Setup slack, slow corner, at least 0
     - +0.113 ns
     - +0.808 ns
     - sign-off slack
   * - Setup slack, fast corner, at least 0
     - +1.360 ns
     - +2.055 ns
     - sign-off slack
   * - Hold slack, slow corner, at least 0
     - +0.327 ns
     - +0.327 ns
     - sign-off slack
   * - Hold slack, fast corner, at least 0
     - +0.108 ns
     - +0.108 ns
     - sign-off slack
   * - Throughput, at least 1,990 pixels per 1,000 cycles
     - 2,000
     - 2,000
     - sign-off bench, test=workload
   * - Testbench, every run passes on the RTL and the synthesized and final netlists
     - 12 of 12 runs on the RTL and on both netlists; the extra runs loss_flag, bist_faults, bist_back_clock and reset_merge on the RTL
     - the same
     - sign-off bench and gatesim
   * - Equivalence, final netlist equal to the RTL
     - proved (sign-off equiv and rtl)
     - proved
     - sign-off equiv and rtl; ``make equiv``
   * - Cells, about 100,000 and at most 200,000
     - 84,280 after synthesis (19,123 registers); 80,536 logic cells in the layout
     - 84,280 after synthesis (19,123 registers); 80,536 logic cells in the layout
     - sign-off size and placement
   * - Cell area, goal at most 2,040,000 um2
     - 1,996,646 um2
     - 1,996,646 um2
     - sign-off goals
   * - Die area, at most 5,000,000 um2
     - 4,924,681 um2 (2,554.56 x 1,927.80 um)
     - 4,924,681 um2 (2,554.56 x 1,927.80 um)
     - sign-off goals
   * - Workload power, goal at most 515 mW at 180 MHz
     - 500.2 mW
     - 445.8 mW
     - sign-off power and goals
   * - Static IR drop, 1.6% at the workload power (2% at 1.25 times)
     - 0.73% (VDD), 0.71% (VSS); 0.91% at 1.25 times
     - 0.65%, 0.64%; 0.81% at 1.25 times
     - sign-off ir; ``make power-grid``
   * - Current density at 1.25 times the workload power, under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15
     - worst Metal4 at 87.2% of the allowance, TopMetal1 80.4%, tap landings 79.6%
     - Metal4 77.7%, TopMetal1 71.7%, tap landings 71.0%
     - ``make power-grid``
   * - DRC, no marker
     - 0
     - 0
     - sign-off drc
   * - LVS, clean
     - 10 of 10 matched
     - 10 of 10 matched
     - sign-off lvs
   * - Antenna, no violation
     - 0
     - 0
     - sign-off antenna
   * - Hand-off views equal to a rebuild
     - 11 of 11
     - 11 of 11
     - sign-off rebuilt; ``make handoff-check handoff-timing-check``
   * - Scan, 16 balanced chains shifted on the final netlist
     - 16 chains of 1,180 to 1,195 flops
     - 16 chains of 1,180 to 1,195 flops
     - ``make scan-sim``
   * - Memory BIST of all 20 macros, planted faults found
     - bist passes on the RTL and both netlists; all five planted faults found on the final netlist
     - the same
     - sign-off bench, test=bist; ``make bist-faults-sim``
   * - Column alignment, at most 3 cycles from pixel acceptance and 4 from a line-buffer read address to the row prefix
     - 3 and 3 cycles on the RTL and both netlists
     - 3 and 3 cycles on the RTL and both netlists
     - ``make alignment-sim``
   * - Spare cells, about 1% of the cell area
     - 81 groups, 1,701 cells and 567 ties, 25,572 um2 (1.3%); every register within 380 um of a group
     - 81 groups, 1,701 cells and 567 ties, 25,572 um2 (1.3%); every register within 380 um of a group
     - ``make check-floorplan``; ``scripts/spare_reach.py``

Open items after release run J, none of them a sign-off check:

* The equivalence proof treats the peak FIFO's reads past its 13-entry store as free values.
* No run compares release 3.0's RTL cycle by cycle with revision 2.1's, whose function it keeps; the locked testbench and the proof of the netlist against the RTL stand in.
* The alignment bench and the memory BIST run on netlists without cell delays; hold and pulse width are judged by sign-off's timing instead.
* The row-start and valid controls of the fifteen row prefixes are left to repair; a synthesis that keeps one control register a slice was not tried on its own.
* The register stage of the BIST bus in each SRAM wrapper was not built, because no path of the layout needs it.
* At the release bars two mutants survive: rtl/assabet_ncc.sv:124, which the extra run bist_back_clock catches, and rtl/mbist.sv:158, proved equivalent at the outputs the design reads (``make mutant-proof``).

Release 3.0 stays buildable and signed off from a clean checkout of commit 1ce6970 with ``make signoff SIGNOFF_FLAGS=--release``, as release run J did. Its configurations carried the power sources in the common file and had no one-lane derivative beside them, so beside today's locked files (which add the derivative's limits) its lock check is expected to fail; release 3.1's release run signs the same layout off again.

Revision 2.1
------------

Revision 2.1 sets bit 2 of the end-of-frame record, LOSS, when the record counts dropped peaks or stands for more than one frame, so that every merged record has LOSS = 1, and ID reads 0x4E43_0102 ("Assabet-NCC interface", sections "Records" and "Registers"). Everything else is release 2.0's. It is a metal-only ECO on release 2.0's routed database, made in release 2.0's spare cells: every cell, fill cell and tie cell stays in its place with its master, and every base-layer mask of release 2.0 is used again. At commit 5e090f6, rtl/, model/ and tb/ were still release 2.0's, and the revision's changes were the patches in eco/r21/, which the build applied to a copy of them. Its testbench adds the loss_flag run and the bist_back_clock run.

At commit 5e090f6, ``make revision`` built it ("Assabet-NCC plan", section "Revision 2.1 ECO"; run record "ECO 2"). The ECO stage compares the two elaborated RTL versions (15 changed register inputs), finds by simulation of the layout's netlist against the patched synthesis the four layout nets whose new function puts every changed input right, maps those functions onto the spare types by synthesis, binds each gate to a free spare within 350 um of its unit, checks the patched netlist against the patched synthesis on fresh random states, and routes only the nets whose pins changed. The stage stops with an error that names the type and the unit when a change needs more spares than the groups within reach hold. It also stops when a change would split a register that synthesis merged. The merge map (views/assabet_ncc_merge_map.tsv) goes with the hand-off for that reason.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 951f61d, made beside the locked files, signed off release 2.0 and then revision 2.1 in one run (80 minutes, release run H). Release 2.0 ended with **SIGNOFF PASS** (31 passed; frozen, levels and faults not applicable), and its final DEF was the same file as in release run G. Revision 2.1 ended with **SIGNOFF PASS** (32 passed; levels and faults not applicable), its frozen-layout check (base layers, ports, pins, pin order, outline and clock tree of release 2.0) and its goals included. The project's own checks passed on the revision's layout in the same run, each with its self-test:

* the base's digest, the binding's simulation check, the mask comparison and the spare count
* the stops on exhausted spares and on a split register
* scan shift, the memory fault run and the reset check
* the equivalence proof of the final netlist against the patched RTL
* the hand-off views' checks and the power-grid checks

Every figure below is from release run H unless its row names another run.

.. list-table::
   :header-rows: 1

   * - ECO
     - Plan estimate
     - Goal
     - Result (release run H)
   * - spares used
     - 60 (36 gates and 24 buffers or inverters, no type short within reach)
     - within reach of each unit
     - 60: 15 NOR2, 14 XNOR2, 13 NAND2, 9 INV, 8 BUF2, 1 A21OI; 2 cells cut off and listed as released
   * - cells added, removed, moved, resized
     - 0
     - 0 each
     - 0, 0, 0, 0 (sign-off frozen and goals)
   * - nets routed again
     - 122
     - at most 244
     - 138 by sign-off's count (122 in the stage's report)
   * - masks changed
     - Metal1 to Metal5, Via1 to Via4
     - metal and via layers only
     - Metal2 to Metal5 and Via1 to Via4; no other layer of the kit's map differs (``make revision-checks``, mask comparison)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (release run H)
     - Revision 2.1 (release run H)
   * - Setup slack, worst of func, shift and bist at every corner
     - +0.146 ns
     - +0.146 ns (the same endpoint, 0.3 ps apart)
   * - Hold slack
     - +0.108 ns
     - +0.108 ns (the same endpoint)
   * - Changed paths at the slow corner, setup and hold (stage's extraction)
     - not applicable
     - +1.32 ns, +1.36 ns (fast corner +4.27 ns, +0.48 ns)
   * - Worst slew of the nets routed again (stage, slow corner), layout bound 1.0 ns
     - 0.75 ns on the same net (a timing probe of the base)
     - 0.95 ns (_003642_, read 135 um from its driver)
   * - Clock insertion at the slow corner, skew, port skew
     - 2.086, 0.203, 0.077 ns
     - 2.088, 0.201, 0.076 ns
   * - Power at the workload
     - 443.5 mW
     - 443.6 mW
   * - Static IR drop at the workload
     - 0.631%, 7.57 mV
     - 0.631%, 7.57 mV
   * - Wire length, vias
     - 5,259,479 um, 773,161
     - 5,266,820 um, 773,506
   * - DRC, LVS, router and antenna violations
     - 0, 10 of 10, 0, 0
     - 0, 10 of 10, 0, 0
   * - Testbench on RTL and netlists, coverage, mutants (design bench alone)
     - 12 of 12; 99.4%, 98.1%; 29 of 30, 19 of 20
     - 12 of 12 and the extra runs loss_flag, bist_faults and bist_back_clock; 99.4%, 98.1%; 29 of 30, 19 of 20 (the survivor rtl/mbist.sv:158 is proved equivalent at the outputs the design reads, ``make mutant-proof``)
   * - Equivalence
     - final netlist equal to the RTL
     - final netlist equal to the patched synthesis and the patched RTL (sign-off equiv and rtl; ``make equiv``)
   * - Hand-off views equal to a rebuild
     - 8 of 8, the merge map included
     - 7 of 7 (LEF as release 2.0's; Liberty models and constraints in views/r21)

The taps of each net carry the whole 369.6 mA at 443.6 mW, as in release 2.0, with every tap's current the same as release 2.0's to 0.1 mA. At 1.25 times the workload power the worst current density is again Metal4 at 77.7% of the allowed 70% ("Assabet-NCC power hand-off", section "Revision 2.1"). The revision's function at the ports is checked by the design's bench, whose expected records follow the patched model, and by loss_flag. The revision's views are views/r21, with release 2.0's LEF abstract ("Assabet-NCC integration notes", section "Changes in revision 2.1").

The spares could not carry everything. The groups within reach held 15 BUF2 where the revision needed 24 buffers, so 16 spare inverters stand in as eight buffers. Near the ring node three nets are read 123 to 148 um from their drivers with no buffer, one of them at 0.95 ns of slew against the layout's bound of 1.0 ns. The plan's section "Revision 2.1 ECO" gives the spare mix that the next base layout needs (two BUF2 a group and one more group near the ring node's address decode).

Open items after release run H
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After release run H, revision 2.1 was folded into the sources, and the testbench then equalled the locked one, so the lock check passed. The metal-only ECO stage's run and its self-tests (base digest, binding, masks, spare count, exhausted spares) ran on release 2.0's layout with revision 2.1's patches. They were then taken out of the CI run until they have a patch and a base of release 3.0, and the merge map's self-test stayed in it. The following items were open, none of them a sign-off check:

* The spares could not buffer every net of revision 2.1, as described above. The next base layout needs two BUF2 a group and one more group near the ring node's address decode.
* The revision's sign-off run counts 138 nets routed again against the stage's 122, because the router also redrew neighbouring wires.
* A core reset in the middle of a merge of end-of-frame records is not tested.
* The rectification rests on random simulation until the equivalence proof of the final netlist, which passed. A change whose new function no single net can carry stops the stage.
* Four carriers of the merge map rest on simulation alone (registers kept under another name), and the map counts 64 constant bits where the synthesis log reports 56.
* The equivalence proof treats the peak FIFO's reads past its 13-entry store as free values.
* The cell-area goal of release 2.0 is met by 1,843 um2. The flow repeats exactly at 8 threads, but a change anywhere in the flow moves the hold and repair cells by several thousand um2 (run record "Recovery 2").
* The BIST expected-data register stage of the plan was not built, because release 2.0 needs it on no path.

Release 2.0
-----------

Release 2.0 was the base layout until release 3.0. It is a new base layout with revision 1.2 folded into the sources: the RTL, the model and the testbench are revision 1.2's, and the testbench and cases equal the locked copies of that time. Synthesis merges the registers that are constant or copies of others from reset on (642 fewer flip-flops). The layout takes back the area that release 1.1 spent on tie cells, hold delay cells and clock tree cells, places 80 groups of spare cells for later metal-only changes, keeps release 1.1's pins on their edges and in their order, and sizes the outline at 66% utilization ("Assabet-NCC plan", section "Release 2.0"; run records "Recovery 1" to "Recovery 3" and "Floorplan 5"). The RTL is frozen at commit d363f97, the fold of revision 1.2. The outline was fixed at that freeze and sized once more by the same rule when synthesis began to merge registers.

Two release runs failed before it. Release run E (commit 2445364) passed every check of the specification's limits but ended with **SIGNOFF FAIL** on the three goals, with 2,022,091 um2 of cells, a die of 4,935,785 um2 and 451.04 mW (run record "Sign-off 5"). Release run F (commit 3c3083b) met the power goal at 449.04 mW and failed on cell area (2,012,454 um2) and die (4,935,785 um2) (run record "Sign-off 6").

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 3b7e103, made beside the locked files so that the lock check ran, ended with **SIGNOFF PASS** (release run G, 33 minutes). 31 checks passed, the three goals of release 2.0 among them, and frozen, levels and faults were not applicable. The project's own checks passed in the same run, each with its self-test, and the floorplan and routing checks passed on the same layout (run record "Sign-off 6"). Release run H rebuilt the same final DEF and signed it off again (see Revision 2.1). Every figure below is from release run G unless its row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification or goal
     - Measured (release run G)
     - Check
   * - Core clock, slow corner (1.08 V, 125 C)
     - 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode
     - setup +0.146 ns (cfg[235] to lane 0's normalizer), hold +0.108 ns (LB1's read register to LB2's write data, fast corner), worst over func, shift and bist at every corner; clock insertion 2.086 ns at slow, skew 0.203 ns
     - sign-off slack and clocks
   * - Ring clock
     - 50 ns, asynchronous
     - met; crossings bounded to 6.25 ns and each listed
     - sign-off slack and crossings
   * - Port budgets
     - west 2.5 ns, east 3.1 ns, south 20 ns
     - met from the mean clock arrival; port skew 0.077 ns
     - sign-off sdc and slack
   * - Throughput
     - at least 1,990 pixels per 1,000 cycles
     - 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles
     - sign-off bench, test=workload
   * - Testbench
     - every run passes on RTL and netlists
     - 12 of 12 runs on the RTL and on the synthesized and final netlists; the memory fault run on the final netlist (``make bist-faults-sim``)
     - sign-off bench and gatesim
   * - Coverage
     - 90% of lines and branches
     - 99.4% of lines, 98.1% of branches by the design's bench alone
     - sign-off coverage
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30 (96.7%), 19 of 20 in control (95%); the survivors, rtl/assabet_ncc.sv:124 and rtl/mbist.sv:158, are listed below
     - sign-off mutants
   * - Equivalence
     - final netlist equal to the RTL
     - proved with the merged registers and the spare cells, by sign-off (equiv; rtl with 146 of 64,765 points on random cycles) and by the project's own proof
     - sign-off equiv and rtl; ``make equiv``
   * - Cells
     - about 100,000, at most 200,000
     - 82,403 in the synthesized netlist (78,821 logic cells, 18,911 registers), 99,702 placed without fill
     - sign-off size and placement
   * - Macros
     - 20 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 20 placed, 1,925,333 um2
     - sign-off placement and macros
   * - Static IR drop
     - 2% at 1.25 times the workload power, judged by sign-off as 1.6% at the workload power
     - VDD 0.63%, VSS 0.63% at 443.5 mW; 0.79% and 0.78% at 1.25 times
     - sign-off ir; ``make power-grid``
   * - Current density
     - under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15, at 1.25 times the workload power
     - every layer under its allowance, worst Metal4 at 77.7%, TopMetal1 at 71.3% and the tap landings at 70.6% of the allowed 70%
     - ``make power-grid``
   * - Tap currents
     - reported at the workload
     - north taps 58.5 to 69.3 mA, south taps 82.7 to 94.9 mA; each net's taps carry its whole 369.6 mA ("Assabet-NCC power hand-off")
     - ``make power-grid``
   * - Routing
     - no violation, no overflow
     - 0 router violations, 0 antenna violations, 0 tracks of global-route overflow in every global route of the flow
     - sign-off routing and antenna; ``make check-route``
   * - DRC, LVS
     - clean
     - 0 DRC markers, LVS 10 of 10
     - sign-off drc and lvs
   * - Hand-off views
     - equal to a rebuild
     - LEF, three Liberty models and three integration SDCs equal to sign-off's rebuild (7 of 7)
     - sign-off rebuilt; ``make handoff-check handoff-timing-check``
   * - Scan
     - 16 chains, balanced
     - 16 chains of 1,178 to 1,181 flops, shifted without error on the final netlist; the 80 spare flops on no chain
     - ``make scan-sim``
   * - Reset
     - no control output unknown after reset
     - none unknown on the RTL and the synthesized netlist
     - ``make xcheck``
   * - Spare cells
     - about 1% of the cell area
     - 80 groups of 26 cells, 23,950 um2 (1.2%), every register within 315 um of a group
     - ``make check-floorplan``; ``scripts/spare_reach.py``
   * - Pins
     - release 1.1's edges and order
     - every pin on its edge in release 1.1's order
     - ``make check-floorplan``
   * - Cell area (goal)
     - at most 1,960,000 um2
     - 1,958,157 um2
     - sign-off goals
   * - Die area (goal)
     - at most 4,900,000 um2
     - 4,886,056 um2 (2,554.56 x 1,912.68 um)
     - sign-off goals
   * - Power (goal)
     - at most 449.7 mW
     - 443.5 mW
     - sign-off goals

Release 2.0 against release 1.1, both from whole sign-off runs (release 1.1 from release run D, cell classes by ``scripts/cell_breakdown.py`` on each final layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Cell area, placed cells without fill
     - 2,022,909 um2, 103,737
     - 1,958,157 um2, 99,702
   * - scan flops
     - 1,241,111 um2 (19,535)
     - 1,200,287 um2 (18,893)
   * - other flops
     - 882 um2 (18)
     - 882 um2 (18)
   * - logic
     - 492,240 um2 (47,601)
     - 489,957 um2 (47,377)
   * - buffers and inverters of synthesis
     - 76,245 um2 (13,071)
     - 76,907 um2 (13,185)
   * - buffers of the repairs
     - 74,459 um2 (9,871)
     - 80,852 um2 (10,809)
   * - clock tree
     - 52,806 um2 (3,054)
     - 54,390 um2 (3,401)
   * - hold delay cells
     - 29,477 um2 (2,913)
     - 10,130 um2 (1,072)
   * - tie cells
     - 55,673 um2 (7,671)
     - 20,786 um2 (2,864)
   * - antenna diodes
     - 16 um2 (3)
     - 16 um2 (3)
   * - spare cells
     - none
     - 23,950 um2 (2,080)
   * - Core, die
     - 4,872,285 um2, 4,964,471 um2
     - 4,794,603 um2, 4,886,056 um2
   * - Utilization as the plan defines it, after placement and final
     - 65.8%, 68.6%
     - 65.6%, 68.2%
   * - Power at the workload (clock tree, repair buffers)
     - 449.7 mW (49.1, 4.9)
     - 443.5 mW (48.4, 6.2)
   * - Setup, hold
     - +0.151, +0.135 ns
     - +0.146, +0.108 ns
   * - Static IR drop at the workload (VDD, VSS)
     - 0.58%, 0.61%
     - 0.63%, 0.63%
   * - Tap currents at the workload, north and south
     - 58.7 to 71.7 mA, 84.1 to 96.8 mA
     - 58.5 to 69.3 mA, 82.7 to 94.9 mA
   * - Wire length, vias
     - 5,907,512 um, 797,387
     - 5,259,479 um, 773,161
   * - Synthesized cells, registers
     - 83,594, 19,553
     - 82,403, 18,911

Revision 1.2
------------

Revision 1.2 counts a score that equals THRESHOLD as passing it (release 1.1 required it to be greater), so that THRESHOLD is the lowest score that counts, and ID reads 0x4E43_0101 (release 1.1: 0x4E43_0100). Nothing else changes: the ports, pins, outline, grid, macros, clock tree, scan chains and timing targets are release 1.1's. At commit 5c295f9 the frozen RTL, testbench and model were release 1.1's, and the revision's changes were the patches in eco/, which the build applied to a copy of them ("Assabet-NCC interface", sections "Peaks" and "Registers", states both revisions).

It was made by ``make revision-final`` at commit 5c295f9 as a functional ECO on the routed database of release 1.1 that make builds from the committed files ("Assabet-NCC plan", section "Revision 1.2 ECO"; run record "ECO 1"). Comparing the two elaborated RTL versions finds three changed register inputs (s1_peak[0], s1_peak[1], read_value[0]). Their cones are copied from the patched synthesis and checked by simulation against it, every release cell stays in place and unchanged, and only changed nets are routed again. Release 1.1 has no spare cells, so the change reaches the base layers.

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 5c295f9, made beside the locked limits so that the lock check ran, signed off release 1.1 and then revision 1.2 in one run (64 minutes, release run D). Both ended with **SIGNOFF PASS** at the release bars. Release 1.1 passed 31 checks with frozen, levels and faults not applicable, and revision 1.2 passed 32 (its frozen-layout check and its goals included) with levels and faults not applicable. The project's own checks passed on both layouts in the same run, each with its self-test: scan shift through all 16 chains, the memory fault run on the final netlist, the reset check, the equivalence proof, the hand-off views' checks, the floorplan and routing checks and the power-grid checks. Release 1.1's final DEF was the same file as in release run C. Setup and hold of revision 1.2 are 0.4 ps and 1.3 ps below release 1.1's, on the same two endpoints, which are far from the new logic, and run record "ECO 1" gives the cause.

.. list-table::
   :header-rows: 1

   * - ECO
     - Estimate (plan)
     - Sign-off goal
     - Result (release run D)
   * - cells added
     - about 560
     - at most 1,120
     - 518 (518 in the ECO's own report, 320 of them the patch)
   * - cells removed
     - about 300
     - listed by name
     - 300 combinational cells of the old cones
   * - cells moved, resized
     - 0
     - 0 moved
     - 0, 0
   * - nets routed again
     - about 1,060
     - at most 2,120
     - 1,514 by sign-off's count (1,016 in the ECO's report; the router also redrew neighbouring wires)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release run D)
     - Revision 1.2 (release run D)
   * - Setup slack, worst of func, shift and bist at every corner
     - +0.151 ns (u_front.g_lb[10] row chord, prefix[16][15])
     - +0.150 ns (same endpoint)
   * - Hold slack
     - +0.135 ns (u_cfg_cdc.u_core.cfg[223] scan input)
     - +0.134 ns (same endpoint)
   * - Peak decisions s1_peak[0], s1_peak[1], setup at the slow corner
     - +0.280, +0.320 ns
     - +0.159, +0.196 ns
   * - Clock insertion at the slow corner, skew, port skew
     - 2.229, 0.350, 0.186 ns
     - 2.232, 0.355, 0.188 ns
   * - Placed cells without fill, cell area
     - 103,737, 2,022,909 um2
     - 103,955, 2,024,566 um2
   * - Synthesized netlist
     - 83,594 cells
     - 83,475 cells (the patched copy)
   * - Power at the workload
     - 449.7 mW
     - 449.9 mW
   * - Static IR drop at the workload
     - 0.61% (7.29 mV)
     - 0.61% (7.29 mV)
   * - Wire length, vias
     - 5,907,512 um, 797,387
     - 5,940,792 um, 800,667
   * - Global-route overflow (flow), router violations, DRC markers, LVS
     - 0, 0, 0, 10 of 10
     - 0, 0, 0, 10 of 10
   * - Testbench runs on RTL and netlists
     - 11 of 11
     - 12 of 12 (threshold_boundary added)
   * - Coverage, mutants (design bench alone)
     - 99.37% lines, 98.05% branches; 29 of 30, 19 of 20
     - 99.37% lines, 98.05% branches; 29 of 30, 19 of 20
   * - Equivalence
     - final netlist equal to the synthesis and to the RTL
     - final netlist equal to the patched synthesis and to the patched RTL
   * - Hand-off views equal to a rebuild
     - 7 of 7
     - 7 of 7 (LEF as release 1.1's)

Release 1.1
-----------

Release 1.1 is the layout of commit 5378235. Later commits up to 5c295f9 left its build unchanged, and release run D rebuilt the same final DEF and signed it off again at the release bars, with the lock check passing (see Revision 1.2). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 5378235 ended with **SIGNOFF PASS** at the release bars, with 30 checks passed and 4 not applicable (lock, because the checkout had no locked copy beside it, and frozen, levels and faults). It checked func, shift and bist at the slow, typical and fast corners, and the project's own checks passed (run record "Sign-off 4", release run C). The lock check passed in the working tree of that time. Global routing ended without overflow, so no target of the project stayed open. Every figure below comes from release run C unless its row names another. In release run D the mutant sample of both layouts left a different survivor (rtl/assabet_ncc.sv:124, the BIST term of the back end's clock enable, which the memory fault run catches outside a release), again 29 of 30.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit c126a89, the last change under rtl/ for release 1.1. The core was computed at the freeze (run record "Floorplan 3") from the placed standard cells (1,941,729 um2) at 66% of the core area outside the 20 macros (1,925,333 um2), at 4:3. The supply bars lie over the core's north and south macro rows, so the die adds only a pin margin (run record "Floorplan 4"). Release run C built the outline below.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Aspect ratio
   * - Core
     - 2,547.36 x 1,912.68 um, 4,872,285 um2
     - 1.332
   * - Die
     - 2,575.20 x 1,927.80 um, die_area_um2 4,964,471 (goal: at most 5,000,000)
     - 1.336

.. list-table::
   :header-rows: 1

   * - Utilization
     - Cell area
     - As the plan defines it (core outside the macros, 2,946,952 um2)
     - Against the die outside the macros (3,039,138 um2)
   * - after placement (flow of release run C)
     - 1,939,323 um2
     - 65.8%
     - 63.8%
   * - final, after the clock tree, repairs and ECO (sign-off placement, release run C)
     - 2,022,909 um2
     - 68.6%
     - 66.6%

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Check
   * - Core clock, slow corner (1.08 V, 125 C)
     - 6.25 ns, 0.19 ns setup uncertainty, 5% OCV, every mode
     - setup +0.151 ns, hold +0.135 ns, worst over func, shift and bist at every corner; clock insertion 2.229 ns at slow, skew 0.350 ns
     - sign-off slack and clocks
   * - Ring clock
     - 50 ns, asynchronous
     - met; crossings bounded to 6.25 ns and each listed
     - sign-off slack and crossings
   * - Port budgets
     - west 2.5 ns, east 3.1 ns, south 20 ns
     - met from the mean clock arrival; port skew 0.186 ns
     - sign-off sdc and slack
   * - Throughput
     - at least 1,990 pixels per 1,000 cycles
     - 2,000 over three back-to-back 512 x 64 frames, 49,152 cycles
     - sign-off bench, test=workload
   * - Testbench
     - every run passes on RTL and netlists
     - 11 of 11 runs on the RTL and on the synthesized and final netlists from random starts; the memory fault run on the RTL and, with ``make bist-faults-sim``, on the final netlist
     - sign-off bench and gatesim
   * - Coverage
     - 90% of lines and branches
     - 99.37% of lines, 98.05% of branches by the design's bench alone (release); 99.58% and 98.38% with the memory fault run (sign-off coverage without --release, same RTL)
     - sign-off coverage
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30 (96.7%) and 19 of 20 (95%) by the design's bench alone (release); 30 of 30 and 19 of 20 with the memory fault run. The one survivor (rtl/mbist.sv:158) is equivalent at the ports
     - sign-off mutants
   * - Equivalence
     - final netlist equal to the RTL
     - proved by sign-off (equiv, rtl) and by the project's own proof in CI
     - sign-off equiv and rtl; ``make equiv``
   * - Cells
     - about 100,000, at most 200,000
     - 83,594 in the synthesized netlist (79,810 logic cells), 103,737 placed without fill
     - sign-off size and placement
   * - Macros
     - 20 x RM_IHPSG13_2P_256x32_c2_bm_bist
     - 20 placed, 1,925,333 um2
     - sign-off placement and macros
   * - Static IR drop
     - 2% at 1.25 times the workload power (requirement), which sign-off judges as 1.6% on each rail at the workload power
     - VDD 0.58%, VSS 0.61% at 449.7 mW; 0.72% and 0.76% at 1.25 times
     - sign-off ir and power; ``make power-grid``
   * - Current density
     - under 70% of the DC limits of "SG13G2 Process Specification", Rev. 1.2, section 2.15, at 1.25 times the workload power
     - every layer under its allowance: Metal4 macro stripes 91.1%, tap landings 72.1%, Metal1 49.2%, TopMetal1 37.7%, TopVia1 26.9%, Via4 17.7%, Via1 to Via3 10.1% of the allowed 70%; no supply wire at or under the narrow widths
     - ``make power-grid``
   * - Tap currents
     - reported at the workload
     - north taps 58.7 to 71.7 mA, south taps 84.1 to 96.8 mA; each net's taps sum to the 374.8 mA supply; at least 11 to 18 TopVia2 cuts a landing ("Assabet-NCC power hand-off")
     - ``make power-grid``
   * - Routing
     - no violation, no overflow
     - 0 router violations, 0 antenna violations, 0 opens and shorts; 0 tracks of global-route overflow at the routing stage, after hold repair and in the ECO (flow reports of release run C)
     - sign-off routing and antenna; flow report
   * - DRC, LVS
     - clean
     - 0 DRC markers; LVS 10 of 10; a stricter copy of the kit's antenna deck that counts no diode (a probe, not a project check) found no marker
     - sign-off drc and lvs; run record "Sign-off 4"
   * - Hand-off views
     - equal to a rebuild
     - LEF, three Liberty models and three integration SDCs equal to sign-off's rebuild (7 of 7); LEF read back against the DEF and model arcs within 2 ps or 0.5% of flat timing
     - sign-off rebuilt; ``make handoff-check handoff-timing-check``
   * - Scan
     - 16 chains
     - 16 chains of 1,220 to 1,221 flops, shifted without error on the final netlist
     - ``make scan-sim``
   * - Reset
     - no control output unknown after reset
     - none unknown on the RTL and the synthesized netlist
     - ``make xcheck``

Flat timing across a hierarchy does not apply, because the block is a single level with no hardened partition.

Release 1.0
-----------

Release 1.0 is the layout of commit 63dd483. It passed sign-off at the release bars (run record "Sign-off 3", release run B) but kept 2 tracks of global-route overflow at the south-east corner of LB14. Release 1.1 removes that overflow with placement blockages at the macros' channel corners (run record "Routing 3"), and the outline, the macros, the pins, the grid and the RTL are unchanged.

Two release runs were made, each with ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout and with no locked copy beside it. Release run A, on commit 6ec1bae with the straps 106 um apart, ended with **SIGNOFF PASS** (30 passed; lock, frozen, levels and faults not applicable), but the project's own current-density check then failed on a Metal1 rail at 156.4% of its allowance. Release run B, on commit 63dd483 with the straps at 53 um and stacks of 4 cuts, ended with **SIGNOFF PASS** in 30.1 minutes, and the project's checks passed. Running ``git checkout 63dd483`` and then ``make signoff SIGNOFF_FLAGS=--release``, with no locked copy beside the checkout, repeats release run B.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release run A (straps at 106 um)
     - Release run B (straps at 53 um)
   * - Setup slack, worst of all modes and corners
     - +0.165 ns
     - +0.195 ns
   * - Hold slack
     - +0.132 ns
     - +0.133 ns
   * - Clock insertion at the slow corner (mean arrival), skew
     - 2.051 ns, 0.351 ns
     - 2.077 ns, 0.286 ns
   * - Port skew
     - 0.189 ns
     - 0.143 ns
   * - Power at the workload
     - 448.9 mW
     - 449.1 mW
   * - Static IR drop, VDD and VSS
     - 1.22%, 1.00%
     - 0.61%, 0.61%
   * - Metal1, share of the allowed current
     - 156.4%
     - 59.9%
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10
   * - Global-route overflow (tracks)
     - 0
     - 2
