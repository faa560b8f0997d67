Assabet-NCC plan
================

Assabet-NCC scores every position of a detector frame by the normalized correlation of a disk template with the pixels around it, and reports the local maxima above a threshold as peak records with subpixel positions. It is one flat level in IHP SG13G2 with 20 two-port SRAMs, and it runs at 160 MHz at the slow corner (1.08 V, 125 C). What is seen at the ports and registers is specified in "Assabet-NCC interface". This plan describes how the block is built, floorplanned, clocked and powered, and you should read it together with that document.

Function and data flow
----------------------

Pixels arrive two a cycle in raster order. A window of 15 rows moves down the frame: the arriving row (row 0) and the 14 rows before it, which are held in line buffers. Each window row keeps a running prefix sum, so the chord of row r around column x is P_r(x + w_r) - P_r(x - w_r - 1). The disk sum S is the sum of the 15 chords, and a disabled row adds nothing. The row enables and half-widths act as the template mask, and the chords are added in a widening binary tree, in the same way as the masked reference and the adder tree of the correlator in "A 128-bit microprocessor compatible programmable correlator chip for use in synchronous communication" (section "Design of the chip").

The mean and energy of the 15 x 15 box come from column sums. C1(x) and C2(x) hold the sum of p and of p squared over the window rows, and each row updates them by read-modify-write with C += p(row 0) - p(row -15). Row 0 of a frame writes C = p and ignores what it reads, and rows 1 to 14 add p only. The sums are therefore rebuilt from the rows of each frame, whatever the memories held before (power-up, BIST or a reset). A sliding sum over 15 columns gives the box sums B1 and B2. The normalizer forms D and V, the divider gives the signed score without a square root, and the score rows feed 3 x 3 suppression.

.. list-table::
   :header-rows: 1
   :widths: 16 56 14 14

   * - Unit
     - Function
     - Memories
     - Cycles
   * - pix_in
     - accepts beats, unpacks lanes, counts columns and rows, loads the line-buffer read addresses
     -
     - 1
   * - line_slice (x15)
     - read capture, prefix and prefix history, chord selection and difference. Slice 15 only feeds the column sums
     - LB1 to LB15
     - 3 to the prefix, 3 more to the chord
   * - row0_prefix
     - prefix, history and chord of the arriving row
     -
     - 3 to the prefix
   * - chord_tree
     - adds 15 chords a lane, 16 bits widening to 20
     -
     - 3
   * - col_sum
     - read-modify-write of C1 and C2, sliding box sums B1 and B2
     - CS1 to CS3
     - 8
   * - normalizer
     - D, D squared and V, per lane
     -
     - 6
   * - divider
     - signed score from D squared over V, per lane
     -
     - 18
   * - score_rows
     - two earlier score rows for 3 x 3 suppression
     - SR1, SR2
     - 3
   * - nms
     - suppression and threshold
     -
     - 2
   * - subpixel_fit
     - parabolic fit in x and y, one unit for both lanes, one candidate a cycle
     -
     - 12
   * - peak_out
     - 16-entry FIFO, record packing, end-of-frame record
     -
     - 2
   * - ring_node
     - register ring node and register file, on ring_clk
     -
     -
   * - cfg_cdc
     - configuration, status and reset crossings between the clocks
     -
     -
   * - mbist
     - March C- test of all 20 SRAMs on core_clk
     -
     -

The cycle counts are the plan's indicative figures. The measured latencies are in the run records.

The line buffers form a chain. In each cycle LB1 is written with the pixels that arrived three cycles before, LBk+1 with what LBk has just read, and each buffer reads the next column, so all macros read and write each cycle at full rate. LB15 holds row -15, which leaves the box. The score rows chain in the same way on each accepted beat, and 0 is written where a position has no score, so that SR1 and SR2 also read and write on every beat.

The pipeline does not stall. Each stage carries a valid flag, an input bubble travels down the pipeline as an invalid beat, and the peak port never holds back the pixel port. pix_tready is low only in reset, during the configuration load that follows a core reset, and while BIST starts or runs. Each valid beat carries its frame tag (configuration bank, frame number, end-of-frame marker), and each stage reads the bank that its beat names. The rules for banks and commits are in "Assabet-NCC interface", section "Configuration banks", and the FIFO and merge rules are in its section "Records".

Pipeline and column alignment
-----------------------------

All window rows must reach the chord tree column-aligned without extra delay. Two limits set this: a pixel must enter its row's prefix at most three cycles after the pixel port accepts it, and a line-buffer pixel at most four cycles after its read address is loaded. The plan meets both with the following schedule, counted from the clock edge t at which a beat is accepted.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - t
     - the beat is accepted, and the read address of its column pair is loaded into the address registers
   * - t+1
     - the SRAMs latch the read address
   * - t+2
     - the read data is captured in flops placed at the SRAM data pins
   * - t+3
     - the prefix adds the captured pixels, and the arriving pixels enter row0_prefix

The arriving pixels enter their prefix three cycles after acceptance, and the line-buffer pixels three cycles after their address, one cycle inside the four-cycle limit. Each macro writes a word two edges after it reads it. LB1 is written at t+3 with the delayed pixels that also enter row0_prefix, LBk+1 is written at t+3 with what LBk read, and SR1, SR2 and the column-sum macros follow the same rule. The two ports of one macro therefore do not address the same word in one cycle. The macro does not define the result of such a collision, and the kit's simulation model hides it by returning the old word, so the wrapper asserts in simulation that it never happens.

The column-sum read-modify-write must finish before the same column comes round again in the next row. At the narrowest row (W = 32) that is 16 beats later, and the plan allows 8 cycles.

With one lane (LANES = 1) the same macros hold two pixels a word. Each beat then reads its word and writes its half through the bit mask, so a bubble between the two beats of a word does not push the second pixel past the four-cycle limit.

Arithmetic widths
-----------------

All quantities are exact integers, as defined in "Assabet-NCC interface", section "Scores". The widths follow from the pixel range of 0 to 4095 and the box of 225 pixels.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Quantity
     - Bits
     - Bound
   * - pixel p
     - 12
     - 4095
   * - prefix P
     - 16
     - kept modulo 2^16, which keeps chords exact because a chord is below 2^16
   * - chord
     - 16
     - 15 x 4095 = 61,425
   * - disk sum S
     - 20
     - 225 x 4095 = 921,375
   * - C1, C2
     - 16, 28
     - 15 x 4095 and 15 x 4095^2 = 251,535,375
   * - B1, B2
     - 20, 32
     - 225 x 4095 and 225 x 4095^2 = 3,773,030,625
   * - a x B1
     - 36
     - 16-bit AREA_RATIO times B1, rounded and shifted by 16
   * - D
     - 21 signed
     - plus or minus 921,375
   * - D squared, V
     - 40
     - both at most 225^2 x 4095^2, about 8.49 x 10^11
   * - quotient q
     - 16
     - saturates at 65535
   * - score
     - 16 signed
     - magnitude saturates at 32767

Memories
--------

All 20 macros are RM_IHPSG13_2P_256x32_c2_bm_bist. The LEF abstract gives 702.83 x 136.97 um (96,266.6 um2, about 20% more than the 0.08 mm2 first expected), with all signal pins on the bottom edge on Metal2. Data bits are spread over the whole width at about 21 um pitch, and address, clock and control pins sit near the middle. The supply pins are Metal4 stripes 4.42 um wide across the whole width, 17.68 um apart for each net: 40 VSS! stripes over the full height, 40 VDD! stripes over the lower 47 um and 32 VDDARRAY! stripes over the upper 84 um. VDDARRAY! must be joined to VDD. The macros block Metal1 to Metal4.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Macros
     - Use
     - Word
   * - LB1 to LB15
     - line buffers
     - left pixel in [11:0], right pixel in [23:12], [31:24] written as 0
   * - CS1
     - column sums
     - C1 of the left column in [15:0], of the right column in [31:16]
   * - CS2, CS3
     - column sums
     - C2 of the left (CS2) and of the right column (CS3) in [27:0], [31:28] written as 0
   * - SR1, SR2
     - score rows
     - left score in [15:0], right score in [31:16]

The word address is the column pair, so a row of up to 512 pixels fills the 256 words. Port A writes and port B reads in all macros.

Each macro stands behind the wrapper sram_2p_256x32, which contains the BIST input multiplexer, the BIST comparator and the collision assertion. The macro's BIST pins are tied inactive, A_DLY and B_DLY are tied to 1, and the bit masks are tied to all ones at two lanes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 6.25 ns (func, bist), 40 ns (shift)
     - everything but the ring node
   * - ring_clk
     - 50 ns, asynchronous to core_clk
     - ring_node and the ring side of cfg_cdc

Each domain has an active-low reset (core_rst_n, ring_rst_n) that is asserted asynchronously and released through the synchronizer wrapper reset_sync. A reset reaches the other domain only through a synchronizer, and that domain then clears its end of the crossings synchronously, so a reset of one domain never changes a flop of the other domain asynchronously and no handshake resumes half done. A core reset alone loses the frame in progress and keeps the configuration, and the configuration load is part of the core reset sequence, so pix_tready stays low until the committed set has crossed. A ring reset alone returns the registers to their defaults, and the frame in progress finishes with the bank it started with. The outcomes and minimum reset lengths are specified in "Assabet-NCC interface", section "Resets".

Configuration crosses as a bank transfer with a request and acknowledge handshake, and the status bits cross through two-flop synchronizers (sync_2ff). No data path crosses without a synchronizer or a handshake, and the crossing paths are bounded by a maximum delay of one core period instead of being declared false.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Mode
     - SDC
     - What differs
   * - func
     - functional
     - test_mode = 0, scan_en = 0
   * - shift
     - scan shift at 25 MHz
     - test_mode = 1, scan_en = 1, every flop on core_clk through the test clock multiplexer (clock_mux)
   * - bist
     - memory BIST at 160 MHz
     - the BIST multiplexers select the controller

Clock gates (wrapper clock_gate on sg13g2_slgcp_1) stop the normalizer, divider and peak stages between frames. Each gate is enabled while a frame is active, while any valid beat is anywhere from pix_in to peak_out, while BIST runs and in test mode. A gate that looked only at the gated stages would close while the last scores are still upstream, and SR1 and SR2 need their clock during BIST.

Floorplan
---------

The outline is a rectangle of about 4:3, wider than tall, sized so that the placed standard cells fill 66% of the core area outside the macros. In this project utilization always means that ratio. Note that the sign-off placement figure counts the macros too and will read about 79% for the same layout. The outline is fixed at RTL freeze.

The core size follows from the macro area and the planned cell area:

* macros: 20 x 702.83 x 136.97 um = 1,925,333 um2
* cells: about 1.8 mm2 from synthesis, growing to about 2.0 mm2 as placed with scan flops, buffers, hold delay cells and the clock tree (an estimate until the first placement)
* area outside the macros: 2.0 mm2 / 0.66 = 3.03 mm2
* core: 1.93 + 3.03 = 4.96 mm2, so at 4:3 the width is the square root of 4.96 x 4/3, 2,570 um, and the height 1,928 um

Metal5 runs east to west and no signal uses TopMetal1, so a stack of macros is a wall for north-to-south signals. Those signals must run in the vertical channels. The macros stand in three columns, mostly in pairs that face their pins into a common channel about 180 um high (upper macro R0, lower macro MX). A pair is then 2 x 136.97 + 180 = 454 um high, and four pairs take 1,816 um of the 1,928 um.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Column
     - Width
     - Contents
   * - A
     - 703 um
     - at the west edge, LB1 to LB8 in four pairs, pix_in at the west end of a channel near mid-height, next to the west pins
   * - spine
     - about 200 um
     - row0_prefix and chord_tree running north to south, ring_node, cfg_cdc and mbist at the south end next to the south pins
   * - B
     - 703 um
     - LB9 to LB15 (three pairs and LB15 alone), subpixel_fit and the peak FIFO in the free area at the south end
   * - band
     - about 160 um
     - the normalizer's multipliers, and the north-to-south signals between columns B and C
   * - C
     - 703 um
     - at the east edge, CS1 to CS3 with col_sum in the north, the dividers in the middle, SR1 and SR2 as a pair with nms and the peak output registers next to the east pins

The columns and channels take 3 x 702.83 + 200 + 160 = 2,468 um of the 2,570 um width, which leaves about 100 um for the pin strips at the west and east edges.

Each slice sits in the channel next to its macro's pins, with the capture flops under the data pins, so only two 16-bit chords a lane leave the slice for the spine. A chain hop inside a pair is a short wire across the channel, because the pins of bit i line up. A hop between pairs goes through the spine. The disk sums cross column B to the normalizer on Metal5, and the arriving pixels reach col_sum in column C along a pipelined path.

Before the outline is frozen, you must check each region's placed cell area at 66% against its free area, using the first placement. A region that does not fit is re-planned, and the figures above are corrected.

The pixel input pins are on the west edge, the peak output pins on the east edge, and the ring, test, clock and reset pins on the south edge. The north edge carries only supply taps.

Power grid
----------

The grid uses the Metal1 rails, TopMetal1 straps running north to south over the whole core, and Metal5 where TopMetal1 must reach a macro or pass under a bar. Each rail is fed by a via stack from Metal1 to TopMetal1 where a TopMetal1 strap of its net crosses it. Metal5 carries no straps over the cell rows. A Metal5 strap running east to west would be parallel to the rails and could feed only the one rail below it, while the stacks already feed them all, and Metal5 is the layer that the signals crossing the macro columns need. Over a macro, short Metal5 stubs join the TopMetal1 straps to the macro's Metal4 supply stripes (VDD!, VDDARRAY! and VSS!). The stubs are gathered into two bands about 8 um high on each macro, one over the VDD! region and one over the VDDARRAY! region, so that the rest of the macro stays open to signals on Metal5.

VDD and VSS each enter through five taps on TopMetal1: three on the north edge at 1/6, 1/2 and 5/6 of the width, and two on the south edge at 1/4 and 3/4. Wide TopMetal1 bars along the north and south edges join the taps to every strap, because Metal5 is too resistive to spread a tap's current sideways. At each edge one net's bar lies outside the other's. Both nets' straps and bars are on TopMetal1, so the outer net's straps pass under the inner bar on slotted Metal5 underpasses. Metal5 is slotted because the technology allows it no wider than 30 um. The same limit holds for TopMetal1, so each bar is drawn as two fingers of at most 29 um with a 3 um slit between them, joined by 10 um bridges midway between the straps and by a bridge under each tap. Near the north and south edges the bars lie partly over the outer macros of each column, which is allowed because the macros block only Metal1 to Metal4. The underpasses there take Metal5 over those macros.

Supply current
~~~~~~~~~~~~~~

The grid is sized for an estimate of the workload power. The SRAMs each read and write once a cycle at full rate, and the typical Liberty gives 33.4 pJ a write and 26.0 pJ a read, so the 20 macros take 20 x 59.4 pJ x 160 MHz = 190 mW. The logic adds an estimated 150 to 250 mW. At 440 mW and the typical 1.20 V the current is 367 mA a rail, and 458 mA at 1.25 times that power. All power figures in this section are estimates that rest on the typical SRAM figures. Note that the fast-corner Liberty gives 75.3 pJ a cycle for each macro, 27% more than typical.

The bars were sized so that the five taps carry about the same current, with the north edge supplying 3/5 of each rail. The load sets the split instead, because the TopMetal1 straps are fed from both ends and the load's centre lies within a few microns of the core's middle. The sign-off ir run at 453.7 mW (run record "Power grid 2") reads about 62 mA on each north tap and about 90 to 96 mA on each south tap, or 120 mA at 1.25 times the power, so the tap landings are 16 um wide.

IR budget
~~~~~~~~~

The static drop must stay within 2% at 1.25 times the workload power. The drop scales with the current, so this is 1.6% at the workload power, 19.2 mV at 1.20 V, which is the specification's IR limit. The budget is divided between the parts of the grid in series, and each width below is derived from its share. The sheet resistances are those of the technology LEF: 0.021 ohm a square for TopMetal1, 0.103 for Metal5 and 0.135 for Metal1.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 14 24

   * - Part
     - Share
     - Width chosen
     - Drop
     - Basis
   * - edge bars
     - 4 mV
     - north 45 um, south 65 um for each net
     - 3.7, 3.8 mV
     - load spread along the bar from each tap
   * - underpasses
     - 1.5 mV
     - 1,000 um in total at each edge
     - 1.3 mV
     - outer net's edge current through the inner bar's width
   * - TopMetal1 straps
     - 7.5 mV
     - 10 um at 100 um pitch for each net
     - 7.2 mV
     - strap fed at both ends, load spread along it
   * - below TopMetal1
     - 6 mV
     - stacks 3 um wide, stub arrays of 144 Via4 cuts
     - 0.5 mV
     - rails, via stacks and macro stubs
   * - total
     - 19 mV
     -
     - 12.8 mV
     -

The edge bars take their load evenly along the width. From a tap the current flows both ways, and the drop at a distance a is lambda x a^2 x R_sq / (2 w), where lambda is the current drawn per um of bar. On the north edge a = 2,570 / 6 = 428 um and lambda = 220 mA / 2,570 um, which needs w of at least 41 um for 4 mV. On the south edge a = 2,570 / 4 = 643 um and lambda = 147 mA / 2,570 um, which needs at least 62 um.

A strap of width w at pitch p is fed from both bars and loaded evenly over the height H of 1,928 um. Its drop at mid-height is I x R_sq x H / (8 x W x w/p), which is 0.72 mV divided by the fraction w/p. A share of 7.5 mV needs w/p of at least 0.096, and 10 um at 100 um gives 7.2 mV.

An underpass carries the outer net's current at its edge across the inner bar and its via margins, about 55 um at the north edge and 75 um at the south edge. The total width for 1.5 mV is 220 mA x 0.103 x 55 / 1.5 mV = 831 um at the north edge and 147 mA x 0.103 x 75 / 1.5 mV = 755 um at the south edge. With 1,000 um drawn at each edge, about 40 um under each strap, the slots still leave margin.

Below TopMetal1 the drop is small. A rail segment of 0.44 um between straps 100 um apart carries 0.026 mA and drops 0.1 mV. A stack 3 um wide with 7 cuts a level in Via1 to Via4 and 3 TopVia1 cuts has about 12.8 ohm, which gives 0.33 mV. Each macro draws about 7.9 mA, divided among the 7 straps of each net that cross it, so a stub carries 1.13 mA, and with 144 Via4 cuts it drops 0.4 mV. The rest of this share is held as margin, because the logic power is an estimate and the load is not even.

Current density
~~~~~~~~~~~~~~~

The current density in each strap, via and tap stack must stay under 70% of the technology LEF's DC limit at 1.25 times the workload power. The limits of the cut layers are read as a current for each cut.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 46

   * - Layer
     - LEF limit
     - 70%
     - Worst planned use at 1.25 times the power
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
     - rail end, 0.016 mA on 0.44 um, 0.04 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
     - underpasses, 275 mA over 950 um of metal, 0.29 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
     - macro stub, 1.41 mA on 144 Via4 cuts, 0.01 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
     - underpass ends, 275 mA needs at least 281 cuts at each edge
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - taps. A 16 um landing carries up to 168 mA, 1.4 times the measured south tap
   * - TopVia2 (the chip's)
     - 10 mA a cut
     - 7 mA a cut
     - at least 18 cuts on each tap landing for 126 mA

A strap end carries 8.9 mA on 10 um (0.89 mA/um), and a bar next to a tap carries 46 mA on 45 um (1.0 mA/um), both far inside the TopMetal1 limit. If the cut limits were read as a density over the cut area instead, a cut would allow about 0.010 mA in Via1 to Via4, 0.17 mA in TopVia1 and 5.7 mA in TopVia2. The planned arrays are large enough for that reading too, so it does not change the grid. It would need 140 Via4 cuts in a stub, 4 Via1 cuts in a stack, about 1,600 TopVia1 cuts at the underpass ends of each edge and 23 TopVia2 cuts on a tap. The project's current-density script reads the per-segment currents of the sign-off ir run and checks them against this table.

The straps and bars cover about 30% of the core on TopMetal1, above the kit's minimum global TopMetal1 density of 25%.

Test
----

Scan flops are swapped in after the floorplan and stitched by location after the first global placement, into 16 chains that start and end at the south edge (scan_in[15:0], scan_out[15:0]). Shift runs at 25 MHz on core_clk. test_mode moves the ring domain onto core_clk through the test clock multiplexer, enables all clock gates and takes the resets straight from their pins. scan_en fans out to all scan flops and needs a buffer tree, even at 25 MHz. The capture flops at the SRAM data pins become scan flops too, which sets the read path budget below.

The memory BIST controller (mbist) is started and read through the ring registers. It runs March C- with solid and checkerboard data on all 20 macros at once, writing through port A and reading through port B, and each wrapper compares the read data and keeps a fail bit. The controller keeps the collision rule too, writing each word two edges after it reads it, because the wrapper's assertion also watches BIST accesses. The two-step start and the test length are specified in "Assabet-NCC interface", section "Memory BIST".

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

The read data goes straight from the macro pin into a capture flop placed under the pin. At the slow corner the macro's clock-to-output ranges from 5.15 to 5.57 ns over the Liberty table, and it grows with the clock slew and the load.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Slow corner
     - Worst of table
   * - clock to read data (clock slew 0.06 ns, 5 fF)
     - 5.29 ns
     - 5.57 ns
   * - with the 5% derate
     - 5.56 ns
     - 5.85 ns
   * - setup of the scan capture flop (sg13g2_sdfrbp_1, sharp slews)
     - 0.35 ns
     - 0.35 ns
   * - setup uncertainty
     - 0.19 ns
     - 0.19 ns
   * - slack in 6.25 ns with the macro on the common clock
     - 0.15 ns
     - -0.14 ns
   * - slack with the macro clock 0.2 ns ahead of its capture flops
     - 0.35 ns
     - 0.06 ns

You must therefore clock each macro about 0.2 ns ahead of its capture flops and keep the macro clock slew below about 0.06 ns. The worst SRAM read paths are reported from the placed and routed timing.

Hold into SRAM inputs
~~~~~~~~~~~~~~~~~~~~~

With sharp slews the macro needs a hold time of 1.03 ns on data and 0.85 ns on address at the slow corner, and 0.40 and 0.34 ns at the fast corner. The sharp macro clock slew puts these figures at the top of the table. The early macro clock lowers the requirement by the same 0.2 ns, because the flops that drive the macro inputs are on the later clock. Each wrapper drives 52 macro inputs (42 on port A and 10 on port B), 1,040 pins in all, and most of them need one or two delay cells to meet hold at the slow corner.

Ports and recurrences
~~~~~~~~~~~~~~~~~~~~~

Each port budget is held by a register at the port, and pix_tready and the peak outputs come straight from flops. On the west edge the 2.5 ns input delay leaves 3.56 ns of the 6.25 ns cycle after the setup uncertainty. On the east edge the 3.1 ns output delay leaves 2.96 ns for the clock insertion delay, the flop's clock-to-output of about 0.4 ns and the wire to the pin. The clock insertion delay at the east port flops must therefore stay below about 2.2 ns at the slow corner.

The row prefixes (a 16-bit three-input add) and the box sums (20 and 32 bits) are one-cycle recurrences at two pixels a cycle, so pipelining cannot shorten them. Each must close in one cycle with placed wires, which is why its registers and adder stay in one placement region.

Cells and LANES
~~~~~~~~~~~~~~~

The block is planned at about 100,000 cells with two lanes, and the specification's ceiling is 200,000. The first synthesis counts the logic cells by module, leaving buffers and ties aside. LANES (1 or 2, in the design package) stays 2 whenever the two-lane logic-cell count is at most 150,000, because one lane cannot reach the specification's throughput limit of 1,990 pixels per 1,000 cycles. Above 150,000 the two-lane design is restructured before layout, because sign-off on the project's machine fits about 150,000 cells at 130 nm.

At two lanes three back-to-back 512 x 64 frames take 49,152 cycles, and the pixel port waits only in reset, during the configuration load and in BIST.
