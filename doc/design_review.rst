Assabet-NCC design review
=========================

The plan was read against the requirements by independent reviews before design work, each hunting one kind of failure across the whole design: ordinary operation at full rate, limits, errors and mode changes, and budgets recomputed from the kit's views. Each finding below has the failing case that was shown, the fix that the plan and the specification now carry ("Assabet-NCC plan" and "Assabet-NCC interface"), and the test or run that covers it. Findings R2-1 to R2-5 are from the second round.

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
