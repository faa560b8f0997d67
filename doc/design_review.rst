Assabet-NCC design review
=========================

The plan was read against the requirements by independent reviews before design work, each hunting one kind of failure across the whole design: ordinary operation at full rate, limits, errors and mode changes, and budgets recomputed from the kit's views. Each finding below has the failing case that was shown, the fix that the plan and the specification now carry ("Assabet-NCC plan" and "Assabet-NCC interface"), and the test or run that covers it. Findings R2-1 to R2-5 are from the second round. Later sections hold the reviews of changes made after the first release.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - The column sums were only updated, never rebuilt. From unknown SRAM contents all scores are X, and after a checkerboard BIST each C1 is off by 1,370.
     - high
     - Row 0 of a frame writes C = p and ignores the read, and rows 1 to 14 add p only.
     - workload (straight after reset), bist (a frame after BIST), resets (a frame after a core reset in mid-frame)
   * - DR-2
     - One configuration copy served two frames. With back-to-back frames at thresholds 20000 and 500, a noise maximum in the tail of the first frame is reported with the second frame's number.
     - high
     - Two banks with a commit, and a frame tag carried with each valid beat.
     - settings
   * - DR-3
     - A 43-cycle stall before a frame's last beat drained the gated stages, so the gate closed while the last scores were still upstream. SR1 and SR2 had no clock in BIST.
     - high
     - The gates are also enabled while any valid beat is in the pipeline, while BIST runs and in test mode.
     - gating, bist on the final netlist
   * - DR-4
     - Column C held about 0.8 mm2 of cells in 0.875 mm2 of free area, 91% locally.
     - high
     - Multipliers moved to a 160 um band, fit and FIFO to column B, ring and BIST to the spine, FIFO cut to 16 entries.
     - region area table of the first placement, congestion map at global route
   * - DR-5
     - A half-width of 0 still adds one pixel, so a radius-4 disk of 49 pixels became 55.
     - high
     - A row enable beside each half-width.
     - settings (templates of radius 0, 4 and 7)
   * - DR-6
     - The capture flops become scan flops, and their setup leaves no slack with the worst SRAM clock-to-output.
     - medium
     - Each macro is clocked 0.2 ns ahead of its capture flops with a sharp clock slew, and the higher hold requirement of that slew is budgeted.
     - SRAM read paths in the placed and routed timing reports
   * - DR-7
     - Both nets' straps and bars are on TopMetal1, so the outer net's straps would short to the inner bar. A jumper as wide as a strap brings the drop near 22 mV against 19 mV.
     - medium
     - Slotted Metal5 underpasses of at least 1,000 um in total at each edge, with a share of the IR budget.
     - sign-off ir check, current-density script
   * - DR-8
     - A BIST start and an accepted start-of-frame beat on the same edge lose the frame's first writes.
     - medium
     - The pixel port stops first, and BIST starts one cycle later only if nothing was accepted and the pipeline is empty. Otherwise the start is refused.
     - bist_race
   * - DR-9
     - With peak_tready low the FIFO fills, and the end-of-frame record has no place.
     - medium
     - The last entry is kept for end-of-frame records, and a second one is merged into it.
     - overflow
   * - DR-10
     - Two lanes were kept up to the ceiling of 200,000 cells, beyond what sign-off fits on the project's machine.
     - medium
     - A logic-cell count above 150,000 means restructuring before layout. The lane rule was revised in R2-5.
     - cell count by module of the first synthesis
   * - DR-11
     - Scores exist for only 76% of the beats of a 512 x 64 frame, so SR1 and SR2 idle and the workload falls short of all macros being busy each cycle.
     - low
     - The score rows read and write on each accepted beat, and write 0 where there is no score.
     - RTL assertion that each macro is read and written on each beat
   * - DR-12
     - With one lane, a bubble between the two beats of a word delays the second pixel past four cycles from its read address.
     - low
     - Each beat reads its word and writes its half through the bit mask.
     - stalls at one lane, run only if one lane is chosen
   * - DR-13
     - LB1 was written with the arriving pixels on the same word and cycle as its read. The kit's model returns the old word, so simulation passes where the macro reads an undefined word.
     - medium
     - Each macro, LB1 and SR1 included, writes a word two edges after it reads it, and the wrapper asserts that the ports never meet on one word.
     - SRAM collision assertion in all runs, on RTL and netlists
   * - R2-1
     - A committed bank could be overwritten before or while the core used it.
     - high
     - A committed set stays closed until its last frame has left the pipeline. COMMIT_READY shows when a commit is possible, and a refused commit sets COMMIT_REFUSED.
     - ring, transfer_resets
   * - R2-2
     - A reset of one domain changed the crossing flops of the other domain asynchronously.
     - high
     - Each reset reaches the other domain only through a synchronizer, which clears that domain's end of the crossings synchronously. A reset lasts at least 4 ring_clk and 8 core_clk cycles.
     - resets, transfer_resets
   * - R2-3
     - The first frame after a core reset could start before the kept configuration had crossed.
     - medium
     - The configuration load is part of the core reset sequence, and pix_tready stays low until it completes.
     - resets
   * - R2-4
     - The end-of-frame merge rule could be read so that records were misordered and the record at the output changed.
     - medium
     - A merge happens only when all 16 entries are in use, into the newest entry, and the output record never changes.
     - overflow
   * - R2-5
     - The lane rule could pick one lane, which cannot meet the throughput limit of 1,990 pixels per 1,000 cycles.
     - medium
     - LANES stays 2 up to 150,000 logic cells.
     - cell count of the first synthesis in the run records

The review also corrected a fact of the plan. The SRAM supply pins are Metal4 stripes across the whole macro width (VDD!, VDDARRAY! and VSS!), and VDDARRAY! must be joined to VDD.

Supply bars over the macro rows
-------------------------------

The die was first planned with the supply bars outside the core, on 230 um of extra height. When the outline was fixed, the bars were moved over the macro rows at the north and south ends of the core, so that the die is the core with a pin margin only. The revised sections of the plan ("Floorplan" and "Power grid") were reviewed again against the requirements alone, by a reviewer who did not see the layout or its scripts. The findings and their answers are below. Where a finding is answered by the layout, the run that shows it is named.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PG-1
     - The bar rows were given from the die edge and the zone from the macro rows, which disagree. Read from the macro rows, the cell rows between the core edge and the zone have no bar or strap above them, and a cell there has open supplies.
     - high
     - The plan gives every row of the zone from the die edge. The outer bar starts 1 um inside the die edge, so it also covers the rows between the core edge and the macro row.
     - sign-off grid check (every supply pin connected) and LVS
   * - PG-2
     - The VDD! stripes of a macro cover only its lower 47 um. In the north row (R0) they lie below the bar zone, so only the 8 full-height VDD! stripes reach the VDD bar.
     - high
     - Each north-row macro gets one Metal5 VDD band 20 um above its lower edge, below the zone, joined to those stripes and to the VDD straps, which run on to their pads. The south row is mirrored, so its VDD! region lies under the inner VDD bar and gets pads.
     - LVS, sign-off grid and ir checks
   * - PG-3
     - A rail of the outer net under the outer bar's slit cannot take a TopVia1. The first layout of the new grid had 695 VSS pins cut off on the rail under the south VSS bar's slit.
     - high
     - Every strap of a bar's own net crosses the bar's slit as a bridge, so the stacks there land on solid metal.
     - sign-off grid check
   * - PG-4
     - A cell region under the bars narrower than the strap pitch could hold no strap line of one net, and the Metal5 piece of one net could meet the other net's underpass.
     - high
     - No fix needed. The only cell rows under the bars are the ends of the spine and the band, 209.4 um wide with two straps of each net. The strips beside the columns lie inside the macro halo and have no rows. The Metal5 piece runs along the inner net's cut-back strap, 53 um from the nearest underpass.
     - sign-off grid check and LVS
   * - PG-5
     - The underpasses' slots were not placed. With an even count the strap's centre line, where the stacks stand, falls between two slots. The TopVia1 arrays at the slot ends were left out of the IR budget.
     - medium
     - Each outer strap gets an odd number of slots (3 of 8 um, 2 um apart, with the straps 53 um apart), centred on the strap, and each slot end is filled with TopVia1 cuts over 8 x 8 um. The budget now counts the cuts.
     - LVS, DRC and the ir check
   * - PG-6
     - The grid was sized on one sign-off run and reported from another, and a whole-run average may read below the sustained workload.
     - medium
     - The power is sign-off's own power check over its workload, which is the sustained three-frame run. The grid is sized from one run, and the README and the power hand-off give the figures of the release run, each naming its run.
     - power and ir checks of the release run
   * - PG-7
     - No tap coordinates, TopVia2 count or IR reference point was given. With only 17 TopVia2 cuts on a landing and the drop measured from TopMetal2, a south tap would add 15 mV.
     - medium
     - Sign-off holds each tap landing on TopMetal1 at the supply. The integration notes give each net's landing, the least number of TopVia2 cuts at 70% of the limit, and the drop that the chip's vias and straps add.
     - integration notes and the power hand-off
   * - PG-8
     - With the Metal5 straps of the two nets half a pitch apart (10 rows), the VSS strap would lie over a VDD rail and short its stacks.
     - medium
     - The VDD and VSS straps start 3.78 and 22.68 um above the core's lower edge, 5 rows apart, so each lies over a rail of its own net.
     - LVS
   * - PG-9
     - The figures below TopMetal1 disagreed with each other. A stack of 8 cuts a level has about 10.5 ohm, so 0.03 mA a cut gives 2.5 mV, not 0.5 mV, and the macro current was given at the workload power.
     - medium
     - The budget was recomputed from one set of currents at 1.25 times the power.
     - ir check
   * - PG-10
     - The underpasses cut every east-to-west Metal5 track inside the zones, over the six end macros.
     - low
     - Accepted. The end macros face their pins into the core, and no signal needs to cross them east to west inside the zones. Global routing judges it.
     - global-route overflow of the flow
   * - PG-11
     - The current-density table lists only the worst planned item of each layer, not every strap, via and tap stack.
     - low
     - The table is the plan's estimate. The current-density script checks every segment and via array of the sign-off ir run against the limits.
     - make power-grid
   * - PG-12
     - The plan's TopMetal1 coverage of 30% could not be reproduced (about 27%), and a windowed density rule would read about 19% between the straps.
     - low
     - The plan no longer states a figure. Sign-off's DRC, with the kit's density rules, judges it.
     - sign-off drc check
   * - PG-13
     - The supply voltage of the 2% target was not fixed. At 1.08 V, 2% is 21.6 mV.
     - low
     - The target is taken at the typical 1.20 V, at which sign-off's ir check reads its limit of 1.6% at the workload power.
     - ir check

Corner blockages
----------------

Release 1.1 added placement blockages at the macros' corners to end the last global-route overflow. The revised section of the plan ("Floorplan") was reviewed again against the requirements alone, by a reviewer who did not see the layout or its scripts. The findings and their answers are below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CB-1
     - The core derivation still used the estimate of 2.0 mm2 of placed cells and a core of 4.96 mm2 (2,570 x 1,928 um), which is the frozen die, not the frozen core. At 2.0 mm2 the frozen core would be 67.9% full, and four pairs leave 96.92 um of column height, not 112 um.
     - medium
     - The derivation now starts from the placed area at the freeze, 1,941,729 um2, which gives the frozen core at 65.9%, and the column figures use the core's 1,912.68 um. The estimate is kept as history.
     - sign-off size and placement; run record "Floorplan 3"
   * - CB-2
     - "A corner that faces both a channel and a band of cells" could be read with the pairs' channels (22 to 26 corners, which might leave out LB14's south-east corner) or with the spine and the band (48 or 54), and neither gives 46.
     - medium
     - The rule is stated as the script applies it: every macro end that is not on the core's north or south edge, on each side that faces the spine or the band. That gives 14, 24 and 8 corners in columns A, B and C, and LB14's south-east corner is one of them.
     - flow routing reports and the routing check (0 tracks of overflow), release run C
   * - CB-3
     - Column A's gaps between pairs cannot all hold two facing boxes of 30 um each, so boxes overlap the facing macro and halo, and 1,600 um2 a corner overstates the blocked area.
     - low
     - Twelve corners stand at back-to-back gaps of 10.45 um that hold no rows. Their boxes block only the spine or the band beside the gap, which costs little, so they stay. The plan now gives the clipped area, 60,434 um2 outside the macros and halos, 2.3% of the placeable area.
     - release run C (placement, timing and routing)
   * - CB-4
     - The spine and the band were given as 209.4 um each, 0.09 um more than the core holds.
     - low
     - On the placement grid the spine and the band are 209.17 um each, with columns A and C 10.16 and 10.37 um inside the core's west and east edges.
     - macro positions of the placed DEF

Revision 1.2 ECO
----------------

The plan's section "Revision 1.2 ECO" was reviewed against the requirements and the change request alone, by a reviewer who did not see the scripts, the layouts or the reports. Findings EC-1 to EC-15 and their answers are below. Where a finding asked for a run that was not made, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - A repair aimed at 0.3 ns on estimated wires, with estimates 0.3 to 0.6 ns optimistic, leaves the peak decisions between -0.3 and 0 ns after extraction, and the plan did not state the +0.151 and +0.135 ns gate.
     - high
     - The first repair now aims at 0.5 ns, since at 0.3 ns the peak decisions ended 0.03 ns short after extraction, and up to three repair rounds on extracted wires follow the first route. The plan states the gate, and a path that stays below it is named in the run record.
     - sign-off slack of the revision in func, shift and bist at every corner; run record "ECO 1"
   * - EC-2
     - A score exactly equal to THRESHOLD is rare under random stimulus, so a bench that never plays one passes a strict compare too. A patch applied with fuzz could land on a neighbour compare of the same form.
     - high
     - The directed run threshold_boundary plays a positive, a negative and a saturated peak with THRESHOLD at the score and one above it, and reads ID. The patches are applied with no fuzz.
     - threshold_boundary on the patched RTL (pass) and on the release 1.1 RTL (20 failed checks); sign-off bench, coverage and mutants on the patched RTL
   * - EC-3
     - The final netlist compared only with the patched synthesis would pass a synthesis fault in a copied cone, and nothing would show that the other registers stay.
     - high
     - Sign-off compares the final netlist with the patched synthesis and with the patched RTL. The RTL comparison keys every input of every register, macro and clock gate (clock, reset and data pins) and every output, and only the three named inputs differ. Scan is compared by simulation.
     - sign-off equiv and rtl; make revision-checks (scan shift through all 16 chains on the revision's netlist)
   * - EC-4
     - Release nets that gain loads or buffers also time release paths, and a rerouted net can change a scan path's hold, where the repair may not act.
     - high
     - The repair may act on the nets ahead of the new logic up to the registers. Every path is timed by sign-off, and a release path that moved is named in the run record.
     - sign-off slack and clocks of the revision; run record "ECO 1"
   * - EC-5
     - With the reset THRESHOLD unstated, a reset of 0 would make flat areas pass, and a reset of +32767 would let saturated scores through before software configures the block.
     - medium
     - The reset THRESHOLD is 0x7FFF and the reset template gives every score 0. "Assabet-NCC interface", section "Peaks", states what each revision reports at reset and with a loaded template.
     - threshold_boundary (saturated peak at the reset THRESHOLD)
   * - EC-6
     - Freeing the release nets ahead of the new logic would let the repair upsize a release driver in place.
     - medium
     - No fix needed. Only those nets are freed; every release cell stays dont_touch, so none can be resized. The plan says so.
     - sign-off frozen figure cells_resized
   * - EC-7
     - The router can change wires of nets not on the list, fill changes are not counted, and an exception list taken from the sweep cannot catch an over-sweep. Scan and grid are not in the frozen list, and no GDS comparison is made.
     - medium
     - Sign-off counts rerouted nets and changed cells from the layouts itself, and the goals bound its figures. A cell swept wrongly changes a function, which the equivalence checks would show. The grid and scan are checked by sign-off grid and the scan shift. A GDS comparison against release 1.1 was not run.
     - sign-off frozen, goals, grid, equiv and rtl; make revision-checks
   * - EC-8
     - If make does not rebuild release 1.1 exactly, the frozen start differs from the signed-off layout.
     - medium
     - make rebuilds release 1.1 from the committed files, and the release run signs it off again before the revision.
     - release run of revision 1.2 (both configurations from one clean checkout); DEF checksum in run record "ECO 1"
   * - EC-9
     - Room near nms is not shown, a wider cell may not fit a swept cell's place, and two new cells could claim one place.
     - medium
     - Each swept place is taken once. The legalizer moves only new cells into free sites, and the ECO's placement check must pass.
     - check_placement in the ECO stage; sign-off placement
   * - EC-10
     - Rerouted nets can break antenna rules, and the density of the changed area is not checked.
     - medium
     - The stage checks antennas and repairs them with diodes where needed. The layout uses standard fill cells only, as release 1.1 does, and the whole GDS goes through the kit's DRC deck.
     - sign-off antenna and drc
   * - EC-11
     - The spare proposal's free area and utilization used two denominators without saying so.
     - medium
     - The table now names both: the core outside the macros and the rows outside the halos and corner blockages.
     - plan, section "Spare cells"
   * - EC-12
     - One tie cell per spare group drives 57 inputs against the library's fanout limit of 8.
     - low
     - Eight tie cells a group, and the areas are recomputed.
     - plan, section "Spare cells" (not built)
   * - EC-13
     - The 32 XNOR2 of a metal-only peak change come from about eight groups up to 200 um apart, too far for a path with 0.24 ns of slack.
     - low
     - Kept as a stated limit of the proposal: a base revision that plans such a change needs denser groups near nms.
     - plan, section "Spare cells" (not built)
   * - EC-14
     - 320 + 90 + 150 is 560, not 550, and the goals were set from the wrong sum.
     - low
     - The estimate is 560 cells and 1,060 nets, and the goals are 1,120 and 2,120.
     - sign-off goals of the revision
   * - EC-15
     - The hand-off views and the crossings of THRESHOLD into the core are not covered by the ECO's outputs.
     - low
     - make handoff builds the revision's LEF, Liberty, SDC, netlists and SPEF, those that differ from release 1.1 are committed, and sign-off compares them. The crossings check runs on the revision.
     - sign-off rebuilt and crossings of the revision

Release 2.0
-----------

The plan's section "Release 2.0" was reviewed against the requirements alone, by a reviewer who did not see the scripts, the layouts or the reports. Findings R20-1 to R20-13 and their answers are below. The section was reviewed a second time in the same way after synthesis began to merge registers and the outline was sized again; findings R20-14 to R20-27 come from that review. Where a finding is answered by a run, the run is named. Release run E judged the layout before the registers were merged, and release run G the final layout of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R20-1
     - A spare group has 41 tied inputs with six XNOR2 (the flip-flop has D, SCD, SCE and RESET_B), so five tie cells of 8 loads cannot serve them, and a reset tied low holds the spare flip-flop in reset.
     - high
     - Each group has five tie-low cells and one tie-high cell, which holds the flip-flop's reset high. The floorplan check holds every tied input to the right level and every tie to 8 loads.
     - floorplan check (3,280 inputs tied in 80 groups); run record "Floorplan 5"
   * - R20-2
     - Splitting each constant's loads in halves gives more than n/8 tie cells (3,973 for the 18,309 reset pins).
     - high
     - The split is made at a whole number of parts of 8, so each constant gets exactly n/8 tie cells, rounded up. The plan now says so.
     - placement log: 2,929 tie cells for 23,432 loads; run record "Recovery 1"
   * - R20-3
     - The spares serve no function and cost 35,400 um2 of core, about the die goal's whole miss.
     - medium
     - Spare cells for metal-only changes are part of release 2.0's scope. With the registers that synthesis now merges, the die meets its goal with the spares in (4,886,056 um2).
     - sign-off goals (release run G)
   * - R20-4
     - The count of spares near nms ignores the slew bound: an xnor2_1 reaches 1.0 ns at about 410 um of wire, and a metal-only change cannot add buffers.
     - medium
     - The plan counts the groups within 350 um and states that a metal-only change must time its own nets, with the groups' buffers on its longest ones. No metal-only change was laid out.
     - not run
   * - R20-5
     - The larger clock lead has no ceiling from the setup of paths into the macros.
     - medium
     - Sign-off times every path into a macro in every mode and corner. The worst path into a macro in release 2.0 is listed in run record "Sign-off 5".
     - sign-off slack (release run E)
   * - R20-6
     - At realistic clock slews the macros hold write data up to 1.09 ns, and a flip-flop's clock to output can be 0.34 ns, so a macro at the 0.4 ns floor needs 0.41 ns of delay.
     - medium
     - The plan gives the hold at the tree's slews and names dlygate4sd3_1. Every macro of release 2.0 ends with 0.49 to 0.90 ns of lead (build/cts/macro_clocks.rpt), and sign-off's hold check covers each path.
     - sign-off slack (release run E)
   * - R20-7
     - The core is 4,108 um2 short of the area that 66% needs, and the die area was misprinted.
     - low
     - The core snaps to the placement grid, and the floorplan check holds the utilization within 3 points (66.1% measured at the first outline, 65.6% at the final one). The die area of the final outline reads 4,886,056 um2.
     - floorplan check
   * - R20-8
     - The outline comes from a layout made after the named RTL freeze.
     - low
     - The RTL freeze fixes the RTL (d363f97). The outline is computed from that RTL's placement. It was sized once more, by the same rule, when synthesis began to merge registers (R20-14).
     - run record "Recovery 3"
   * - R20-9
     - Leaving out a register stage on the BIST expected-data bus rests on a rank among paths.
     - low
     - The plan now decides on slack, against the ECO's margin of 0.1 ns at sign-off. In release run E one path missed it: u_mbist.bist[26] to LB14's compare register at +0.036 ns. Release 2.0's final layout ends at +0.146 ns of setup, so no path needs the stage (R20-22).
     - sign-off slack (release runs E and G)
   * - R20-10
     - The 80 spare flip-flops are clocked by core_clk and draw about 0.67 mW.
     - low
     - They stay clocked, so that sign-off finds every register clocked and a later change needs no clock wiring. Sign-off's power includes them.
     - sign-off power (release run E)
   * - R20-11
     - Scan and equivalence with 80 scan flip-flops off the chains are not addressed.
     - low
     - The spares are named spare_*, the chain trace requires every other scan flop on a chain and no spare on one, and both equivalence checks pass with the spares in.
     - make scan-sim, make equiv, sign-off equiv and rtl
   * - R20-12
     - Only part of the hold-cell saving has a figure.
     - low
     - The plan gives the measured figures: 2,221 hold cells (23,164 um2) on release run E's layout and 1,072 (10,130 um2) on the final one, against 2,913 and 29,477 um2 in release 1.1.
     - run records "Recovery 1" and "Recovery 3"
   * - R20-13
     - The spares and the slew bound could raise the power above 449.7 mW.
     - low
     - Sign-off measures the power, and the IR and current-density checks run at 1.25 times the measured power. Release run E read 451.0 mW; the final layout reads 443.5 mW.
     - sign-off power and ir, make power-grid (release runs E and G)
   * - R20-14
     - The outline changed after the RTL freeze, so the taps move off the chip's straps, and the locked limits may still hold the old outline.
     - high
     - The locked limits bound the die area only (at most 5,000,000 um2), and the lock check passes. Release 2.0 is a new tapeout of every mask, and the integration notes give the new outline, taps and pins. The freeze fixes the RTL; the outline was sized once more by the plan's rule before release 2.0's sign-off, and the plan says why.
     - sign-off lock (release run G); integration notes, section "Changes in release 2.0"
   * - R20-15
     - The sizing rule rounds each outline differently and is not applied to its own result, and the estimate's partial sum is misstated.
     - low
     - The core snaps to the site and two-row grid, which rounds 4,789,003 um2 up to 4,794,603 um2. The placement at the new outline filled 65.6%, within the floorplan check's 3 points, so the outline was not sized a third time. The plan now gives the first four changes as about 2,019,000 um2; the hold-cell trial of 3,396 cells was on an earlier flow, as run record "Recovery 1" says.
     - floorplan check (release run G); run record "Recovery 3"
   * - R20-16
     - The cell-area goal is met by 1,843 um2, inside the spread between layouts, and the estimate does not explain the measured figure.
     - medium
     - The flow repeats exactly at a fixed thread count: the record run of the working tree and release run G, a clean rebuild, wrote the same final DEF. The difference from the estimate is in the hold cells (1,072 against 1,922) and the smaller core, as the class table of "Assabet-NCC releases", section "Release 2.0", shows.
     - sign-off goals and record (release run G); "Assabet-NCC releases", section "Release 2.0"
   * - R20-17
     - The equivalence checks may pass a wrong merge of two registers.
     - high
     - Sign-off's equiv and rtl checks compare every register's next state and every output; the project's proof leaves registers unpaired and still compares every output. Its self-test now also moves the loads of ring_out_data[3] to ring_out_data[2], as a wrong merge would, and the proof finds the difference at the port.
     - sign-off equiv and rtl (release run G); make equiv, equiv-selftest
   * - R20-18
     - Registers without reset, or cleared by one domain's reset, may be merged although they differ after a reset of one domain alone.
     - high
     - Sign-off's equiv check compares each register's clock, edge, reset and set. The gate-level bench runs every run of the testbench, the resets and transfer_resets runs among them, on the final netlist from random start states, and the reset check watches every control output after each reset.
     - sign-off gatesim (24 of 24) and rtl (release run G); make xcheck
   * - R20-19
     - Synchronizer stages or registers behind the back end's clock gate may be merged with others.
     - medium
     - The 18 first stages of the synchronizers remain (class of other flip-flops in the breakdown), the crossings check finds every listed synchronizer, and the equiv check compares each register's clock.
     - sign-off crossings and equiv (release run G); scripts/cell_breakdown.py
   * - R20-20
     - A later functional ECO that copies cones by register name finds no register for a slice whose merged register must be split again.
     - high
     - The ECO stage ran its demonstration patch on the final layout and passed its simulation check and self-test. A change that splits a merged register needs a new flip-flop per bit, which the 80 spare flip-flops cover only for small changes, and no such ECO was tried. The merge is not written out as a map.
     - make functional-eco with the demonstration patch (final layout). Open: an ECO that splits a merged register
   * - R20-21
     - The register that now drives the 15 line buffer macros' addresses crosses the columns and may miss timing into macros whose clock leads.
     - medium
     - The slices' delayed read addresses were copies of the front end's own pair registers, which now drive the macros. A timing probe of the final layout with the views' extraction read the worst address path at +0.514 ns of setup (LB8, slow) and +0.362 ns of hold (LB15, fast) in function mode. Sign-off times every path in every mode and corner.
     - sign-off slack (release run G)
   * - R20-22
     - The BIST stage is decided from one run, and the merged pattern registers load the BIST bus more.
     - medium
     - Release 2.0's layout is the one sign-off judged, and its worst setup path is +0.146 ns over every mode and corner. The BIST runs of the testbench pass on the final netlist, and the memory fault run passes on it too. If a later layout ends below 0.1 ns on a BIST path, the plan's stage is the fix.
     - sign-off slack and gatesim (release run G); make bist-faults-sim
   * - R20-23
     - Scan chain lengths after the merge are not given, and the ID does not tell release 2.0 from revision 1.2.
     - medium
     - The 16 chains hold 1,178 to 1,181 flip-flops, shifted without error on the final netlist; the chain check fails on a cut chain and on a scan flip-flop off every chain. The ID is revision 1.2's, as the release's scope requires; the integration notes give the new chain lengths, so that test patterns are made for release 2.0's netlist.
     - make scan-sim, scan-sim-selftest (release run G); integration notes
   * - R20-24
     - The power grid at the new size is asserted from release 1.1's figures, and a macro may lose a strap over its supply pins.
     - high
     - The grid is checked on the final layout: sign-off's IR drop, and the project's current density and tap currents at 1.25 times the measured power, with every macro's pins on Metal4 (VDD!, VDDARRAY!, VSS!) counted. The plan now cites those figures.
     - sign-off ir; make power-grid (release run G); doc/power.rst
   * - R20-25
     - The spare reach is counted from the middle of nms, needs every NAND2 and both MUX2-made XNOR2, and leaves five buffers for long nets.
     - medium
     - The plan counts the cells within 350 um, including the MUX2 and inverter for each of two XNOR2, and states that a metal-only change must time its own nets. No metal-only change was laid out or timed, and the spare flip-flops are on core_clk only.
     - scripts/spare_reach.py (final layout). Open: a routed trial of a metal-only change
   * - R20-26
     - Hold into the macros is argued at the slow corner only.
     - medium
     - Sign-off checks hold at every corner with its derates; release 2.0's worst hold is +0.108 ns. The leads are a means to fewer hold cells, not the check.
     - sign-off slack (release run G)
   * - R20-27
     - Several figures of the section name no run.
     - low
     - Each figure now names its run record or release run.
     - plan, section "Release 2.0"

Revision 2.1 ECO
----------------

The plan's section "Revision 2.1 ECO" was reviewed against the requirements alone, by a reviewer who did not see the scripts, the layouts or the reports. Findings R21-1 to R21-15 and their answers are below. Where a finding is answered by a run, the run is named; release run H is the run that signed off release 2.0 and then revision 2.1 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 31 18

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - R21-1
     - The table gave both ID read bits the same function, which can only clear a bit, so bit 1 of the ID would stay 0.
     - high
     - The net of bit 1 carries the register value's bit 1 inverted, so clearing it sets the bit; the table now gives each net's polarity. The ring reads of every register and of all four ID bytes on the final netlist are in the bench's ring and loss_flag runs, and the equivalence proof compares both read bits with the patched RTL.
     - loss_flag and ring on the final netlist (sign-off gatesim); ``make equiv`` on revision 2.1
   * - R21-2
     - Random simulation is the only evidence, and it rarely hits combined conditions such as a merge write into entry 1.
     - high
     - The random states are biased (a third mostly 0, a third mostly 1), which is how entry 1's merge write was found. The final netlist of revision 2.1 is then proved equal to the patched RTL by the equivalence checker, and sign-off's equiv and rtl checks compare it with the patched synthesis and the patched RTL.
     - ``make equiv`` and sign-off equiv and rtl on revision 2.1
   * - R21-3
     - LOSS = 1 for merged records relies on reachability, and the release model cannot check bit 2.
     - high
     - The revision's model computes LOSS from the record's fields by the interface's rule, not from the RTL's. loss_flag merges 20 frames with nothing dropped and three with drops, and fails on an RTL that gives merged records LOSS only with drops. A reset during a merge clears the FIFO and the counts together, so no record survives it; no run resets in the middle of a merge, and that case stays untested.
     - loss_flag on RTL and on the final netlist. Open: reset in the middle of a merge
   * - R21-4
     - _003642_ reaches 1.10 ns against the layout's bound of 1.0 ns, and other long new nets have no figure.
     - high
     - The stage now also buffers far reads with two spare inverters (an XNOR2 with one input on its low tie serves as one) where no BUF2 is free. The nearest spare of any type lies 123 um from _003642_'s driver, so that net keeps its long wire; the bound is the layout's own, under the library's 2.5 ns, and sign-off's electrical check judges the library's limits. The stage reports the longest new net's slew and the worst slew of every net routed again.
     - sign-off electrical (release run H); the stage's report changed_paths.rpt. Open: the slew bound on _003642_ (finding of the spare plan)
   * - R21-5
     - The spare table did not add up, and the buffer shortage was handled silently.
     - medium
     - The figures now come from the stage's report and from the floorplan check's count of used, free and released spares on the final layout. A missing buffer is logged with the net and its distance, and a missing buffer for a fanout or a long read stops the stage.
     - ``make revision-checks`` (spare count); the stage's patch.log
   * - R21-6
     - The NOR2 fallback was written as a NAND2 of inverted inputs, which is an OR2.
     - low
     - Corrected to a NAND2 of the inverted inputs followed by an inverter. The stage does not rebuild a short type by itself; it stops and names the type and the unit, and its self-test sees that stop.
     - functional-eco-exhausted-selftest (CI)
   * - R21-7
     - Timing is given only for the changed paths from the stage's extraction, in function mode.
     - high
     - Sign-off times revision 2.1 in func, shift and bist at the slow, typical and fast corners with its own extraction and derates, and checks the port budgets and the clocks.
     - sign-off slack, clocks and constrained on revision 2.1 (release run H)
   * - R21-8
     - Scan capture values change, released cells become unobservable, and unused spares are untestable.
     - medium
     - The chains are release 2.0's and shift without error on the revision's netlist. The used spares sit between scanned flip-flops. Test patterns are not made in this project (the requirements ask for scan insertion and a shift check); the integration notes tell the chip team that release 2.0's patterns do not hold for revision 2.1 and that the released cells and the unused spares are untestable.
     - ``make scan-sim`` on revision 2.1; integration notes
   * - R21-9
     - The state of the unused spare flip-flops is not given.
     - low
     - They are clocked by core_clk, off the chains, with the reset tied high, as in release 2.0 ("Assabet-NCC plan", section "Spare cells"), and the scan check counts them as expected flops off the chains.
     - ``make scan-sim``; plan
   * - R21-10
     - The testbench, BIST and the four-state check on the final netlist are not named.
     - high
     - Sign-off runs every bench run, the BIST run included, on the revision's synthesized and final netlists, and the project runs the memory fault run, the scan shift and the four-state reset check on the revision's final netlist.
     - sign-off gatesim, bench, coverage and mutants; ``make revision-checks``
   * - R21-11
     - Fill on base layers would change, or new routes would cross old metal fill.
     - medium
     - The block has no metal or active fill; its filler cells are standard cells and stay in place. The mask comparison compares every layer of the kit's map, fill datatypes included, and allows only the metal and via layers to differ. DRC and LVS run on the revision's layout.
     - ``make revision-checks`` (masks); sign-off drc and lvs
   * - R21-12
     - Antenna repair would add diodes.
     - medium
     - The metal-only stage inserts no diode; it reports the antenna count after routing and sign-off's antenna check judges the layout.
     - the stage's log (0 violations); sign-off antenna
   * - R21-13
     - Twice the estimate lets 106 unplanned nets change.
     - medium
     - The stage routes only the nets whose pins change and lists them in its report; sign-off's count of nets whose wiring changed is the goal's figure. The goal stays twice the estimate, as the change request asks, and the run record compares the two counts.
     - sign-off frozen and goals (release run H); run record "ECO 2"
   * - R21-14
     - A rebuild could give another base layout than the released one.
     - high
     - The revision's build checks the rebuilt base's DEF against the digest of release 2.0's final DEF that is committed with the revision, and stops if they differ.
     - functional-eco-base-check (CI, release run H)
   * - R21-15
     - Hand-off views and power figures of revision 2.1 are not named.
     - low
     - The revision's Liberty models and integration constraints are rebuilt under views/r21 and checked by sign-off's rebuilt check; the LEF abstract is release 2.0's and is compared too. The power hand-off gives the revision's power, drop and tap currents.
     - sign-off rebuilt; "Assabet-NCC power hand-off"

Release 3.0
-----------

The plan's section "Release 3.0" was reviewed against the requirements alone, by a reviewer who did not see the scripts, the layouts or the reports. Findings R30-1 to R30-13 and their answers are below. Where a finding is answered by a run, the run is named; release run J is the run that signed off release 3.0 under both configurations from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 31 18

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - R30-1
     - The 0.70 ns floor of the macro lead leaves about 0.10 ns once release 2.0's gap between model and layout is counted, and the worst of the table needs 0.84 ns.
     - high
     - Sign-off times every read path with its own lead, clock slew and derate at every corner, so the model only sizes the target. The final tree gives leads of 0.73 to 1.61 ns and clock slews of 0.047 to 0.085 ns at the macros (the flow's report cts/macro_clocks.rpt), and sign-off's slack check passes in func and bist at 5.555 ns.
     - sign-off slack and clocks under signoff/assabet_ncc_180.toml (release run J)
   * - R30-2
     - The macro's minimum cycle and pulse width at 5.555 ns are not checked.
     - high
     - Sign-off's slack check includes pulse width at every corner and mode; the macros' Liberty gives the limits it judges. The memory BIST runs on the final netlist in sign-off's gatesim and in the memory fault run, without delays.
     - sign-off slack (pulse width items); ``make bist-faults-sim``. Not run: BIST simulation with slow-corner delays
   * - R30-3
     - Paths into the macros lose up to 0.71 ns of lead, the BIST bus class would start at -0.63 to -0.94 ns, and the write-back paths are not charged.
     - high
     - Every macro input is a timed endpoint in func and bist, so sign-off charges each path its own macro's lead. The routed layout was timed before the wrapper stage was dropped: the trial of release 2.0's RTL with the new leads signed off at +0.105 ns of setup, and the final layout passes sign-off's slack check in both modes.
     - sign-off slack in func and bist (release run J); run record "Release 3.0 layout"
   * - R30-4
     - The wrapper stage's 500 registers (30,500 um2) would fit the cell-area goal and the die class, so area alone does not refuse it.
     - medium
     - Agreed, and the plan now gives timing as the reason: no path of the routed layout needs the stage. The area figure refuses only the back end's extra stages, together with the first front-end fixes (2,021,409 um2 placed).
     - plan, section "Release 3.0"; run record "Release 3.0 layout"
   * - R30-5
     - Timing at the freeze rests on placement's estimate.
     - high
     - The frozen RTL was routed and signed off. The plan calls the placement figure an estimate and points to the routed results.
     - sign-off slack (release run J); run record "Release 3.0 layout"
   * - R30-6
     - The row-start controls and the one-cycle loops have no fix and no budget of their own.
     - high
     - The controls are left to repair, and the loops to the layout; both are timed endpoints at 5.555 ns in sign-off. Keeping one control register a slice was tried only as part of a global keep of every equal register, which cost area; no per-slice trial was made.
     - sign-off slack (release run J). Open: no trial with one kept control register a slice
   * - R30-7
     - The port budgets hold only if the delays count from the mean clock arrival.
     - medium
     - The constraints take every port delay from the mean clock arrival at the port registers after the tree (section "Ports and recurrences" of the plan and "Assabet-NCC integration notes", section "Port timing"), and sign-off's clocks check holds the port registers' skew. The integration constraints and the Liberty models carry release 3.0's insertion.
     - sign-off sdc and clocks; ``make handoff-timing-check``
   * - R30-8
     - The peak port's slice and the divider's last step are not shown to keep revision 2.1's function.
     - medium
     - The locked testbench is revision 2.1's, and all its runs and the extra runs pass on the RTL and on the synthesized and final netlists; the equivalence checker proves the final netlist equal to the RTL. The slice keeps the credit count of the store, so drops and merges are unchanged. No run compares the RTL with revision 2.1's RTL cycle by cycle, and the divider's last step was not swept.
     - sign-off bench and gatesim; ``make equiv``; reset_merge extra bench. Open: no equivalence proof against revision 2.1
   * - R30-9
     - Hold out of the macros and in scan shift at the fast corner is not assessed.
     - high
     - Sign-off times hold at the fast corner in func, bist and shift, paths out of the macros included. The alignment bench runs without delays, so a hold miss would show in the hold check, not in that bench.
     - sign-off slack, hold items at the fast corner (release run J)
   * - R30-10
     - The core is 8,018 um2 short of the 66% rule.
     - medium
     - The core was sized again from the frozen RTL's placed area at release 2.0's outline (1,916,899 um2), to 4,829,725 um2, built as 253 row pairs (1,912.68 um, the placed cells at 65.9%). The north taps move up by 15.12 um, which the integration notes give.
     - plan, section "Release 3.0"; ``make check-floorplan``
   * - R30-11
     - The current-density margin depends on the basis of the 77.7% figure.
     - high
     - 77.7% was measured at 1.25 times the 160 MHz workload power. The project's check is run on release 3.0's layout at 1.25 times the 180 MHz workload power measured by sign-off, with each tap's current.
     - ``make power-grid`` on the 180 MHz sign-off run (release run J); "Assabet-NCC power hand-off"
   * - R30-12
     - The static drop is not judged at 1.25 times the 180 MHz power.
     - high
     - The limit of 1.6% at the workload power is the requirement's 2% at 1.25 times, because a static drop scales with the current. Sign-off judges it under the 180 MHz configuration, and the power hand-off gives the drop at both powers.
     - sign-off ir under signoff/assabet_ncc_180.toml; "Assabet-NCC power hand-off"
   * - R30-13
     - The 160 MHz configuration would fail on a frozen outline target.
     - medium
     - The 160 MHz limits hold the die class of 5,000,000 um2, not release 2.0's outline, and the project's configuration sets release 3.0's cell-area and die goals; the power goal at 180 MHz is judged in the 180 MHz configuration. Both configurations judge the same layout in the same release run.
     - release run J, both configurations

One-lane derivative
-------------------

The plan's section "One-lane derivative" was reviewed against the requirements alone, by a reviewer who did not see the RTL, the scripts, the layouts or the reports. Findings R31-1 to R31-8 and their answers are below, with R31-9 and R31-10 from the RTL and testbench work. Release run M is the run that signed release 3.1 off from a clean checkout (commit 3885095).

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 31 18

   * - Finding
     - Failing case
     - Severity
     - Answer
     - Covered by
   * - R31-1
     - At one beat every two cycles the port can reach 1,000 pixels per 1,000 cycles at best, so the limit of 995 leaves 494 cycles over three 512 x 64 frames. A flush of four beats at each row end, or a gap of 165 cycles at each frame start, would miss it, and a full peak FIFO could stop the pixel port.
     - high
     - The specification names every cycle in which pix_tready is low: the cycle after each accepted beat, reset, the configuration load and BIST. Rows and frames follow each other with no flush, because each row's prefix restarts from zero at its first pair, and the pixel port never waits on the peak port (peaks are dropped and counted instead). The workload run measures 98,303 cycles from the first to the last accepted beat of the three frames, 1,000 pixels per 1,000 cycles, and the stalls and overflow runs stall the peak port.
     - bench workload, stalls and overflow under signoff/assabet_ncc_1l.toml (release run M)
   * - R31-2
     - The memory BIST accesses every macro in every cycle, twice as often as the one-lane workload, so BIST could draw more current than the power the grid is judged at.
     - medium
     - The finding holds: BIST draws more than the workload. Sign-off's power and drop checks on a copy of the configuration whose workload is the bist run, over the first BIST (11.5 to 29.5 us of that run), read 302.6 mW against 240.3 mW at the workload, with the macros at 141.6 mW against 49 mW. The grid was judged at both. At 1.25 times the BIST power the static drop is 0.67% on VDD and 0.68% on VSS, and the project's current-density check passes with Metal1 at 69.4% of its allowance, the worst layer.
     - run record "Release 3.1 layout" (BIST power run); ``make power-grid PART=1l`` on both runs
   * - R31-3
     - The spine gets 45% less area than at two lanes while only the chord tree halves, so it could fill past 66%.
     - medium
     - The flow reports each region's placed cells against its free area. In the first placement at the frozen outline the spine holds 154,823 um2 in 243,696 um2 (63.5%) and the band 114,311 um2 in 183,150 um2 (62.4%), so both stay under 66%. The densest regions are columns B and C (71.0% and 73.8%), which hold the unchanged peak path and the column sums, and global routing ends with no overflow.
     - the flow's regions report (place and ECO stages); routing check, overflow 0
   * - R31-4
     - A slice at 86% of the two-lane area needs a 155 um channel, not 150 um, and 155 um leaves about 19 um of column A for the west pins.
     - low
     - The channel stays 150 um so that column A keeps a gap for the west pins and pix_in; the plan now gives the ratio as 86% and says where the slices' overflow goes. Column A fills to 63.0% and the slices' prefix paths meet timing.
     - plan, section "Floorplan at one lane"; sign-off slack (release run M)
   * - R31-5
     - The text says about 36,000 logic cells are kept, but the table's rules keep 31,239.
     - low
     - Corrected, and the first synthesis was counted by module against the estimate (50,787 logic cells against 50,012).
     - plan, sections "Cells by module" and "Size at one lane"
   * - R31-6
     - The new state (the flop that lowers pix_tready, the lane phase and the held lane A score) has no stated reset, and a reset between lane A and lane B could join a stale score.
     - low
     - pix_tready's flop is reset low. The phase registers load in every cycle from the beat's valid bit, so they are defined one cycle after reset and are read only with a valid beat. The held lane A score is data: the join's valid comes from the reset valid pipeline, so no pair is presented after a reset until a new lane A has been held. The resets and transfer_resets runs reset the core in mid-traffic at random cycles, and the X-check shows no control output unknown after reset at one lane.
     - bench resets, transfer_resets; ``make xcheck PART=1l``; sign-off gatesim (release run M)
   * - R31-7
     - The die is 4,294,968 um2, not 4,294,985, and the margin to the class is only 5,032 um2.
     - low
     - Corrected, with the margin; the outline is fixed and the goal is the die of that outline.
     - sign-off goals (release run M)
   * - R31-8
     - The plan gives no power, tap current, drop or Metal5 budget over the macros at the new outline.
     - low
     - The plan now estimates the workload power (about 250 mW, goal 280 mW). The grid's widths and pitches are the two-lane block's, sized for the two-lane block's 500 mW at 180 MHz, about twice the derivative's power; sign-off measures the power and the drop, and the project's check gives every tap's current and the density of every layer at 1.25 times the power. Global routing over the macros ends without overflow.
     - sign-off power and ir; ``make power-grid PART=1l``; "Assabet-NCC power hand-off"
   * - R31-9
     - The one-lane row enables are loaded only with a beat, which no run at the ports can tell apart from loading them in every cycle, because the idle cycle between two beats carries the same frame's bank.
     - low
     - The gating is a safeguard for a bank switch between lane A and lane B. Its assertion was seen to fire on a copy whose bank changed between the two lanes; no run at the ports can show it.
     - RTL assertion in front_end
   * - R31-10
     - The two bench files had fixed lengths in time that assumed two pixels a cycle (the workload watchdog and the ring run's COMMIT lead), so they failed at one lane for reasons other than the design.
     - low
     - Both now scale with the cycles that a beat takes at the part's full rate, and every other check stays as strict at both lane counts; the changes are listed in "Assabet-NCC verification".
     - bench at both lane counts (release run M)
