Assabet-NCC plan
================

Assabet-NCC scores every position of a detector frame by the normalized correlation of a disk template with the pixels around it, and reports the local maxima that pass a threshold as peak records with subpixel positions. It is one flat level in IHP SG13G2 with 20 two-port SRAMs, and it runs at 160 MHz at the slow corner (1.08 V, 125 C). What is seen at the ports and registers is specified in "Assabet-NCC interface". This plan describes how the block is built, floorplanned, clocked and powered, and you should read it together with that document.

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

The outline is a rectangle of about 4:3, wider than tall, sized so that the placed standard cells fill 66% of the core area outside the macros. In this project utilization always means that ratio. Note that the sign-off placement figure counts the macros too and will read about 79% for the same layout (81.0% in release run C, whose cells fill 68.6% after the clock tree and the ECO). The outline is fixed at RTL freeze, and sized again only where synthesis of the same RTL changes the placed area before a release (release 2.0, section "Release 2.0"). Release 2.0's core is 2,526.72 x 1,897.56 um (4,794,603 um2), and release 1.1's was 2,547.36 x 1,912.68 um (4,872,285 um2, run record "Floorplan 3"). The die adds only a pin margin of 13.92 um at the east and west edges and 7.56 um at the north and south edges, because the supply bars lie over the core (see "Power grid"). Release 2.0's die is 2,554.56 x 1,912.68 um, 4,886,056 um2, with an aspect ratio of 1.336 (release 1.1: 2,575.20 x 1,927.80 um, 4,964,471 um2).

The core size follows from the macro area and the placed cell area at the freeze:

* macros: 20 x 702.83 x 136.97 um = 1,925,333 um2
* cells: 1,941,729 um2 at the first placement of the frozen RTL, with scan flops and repair buffers (run record "Floorplan 3"); the clock tree, hold cells and ECO add about 4% later
* area outside the macros: 1,941,729 / 0.66 = 2,941,998 um2
* core: 1,925,333 + 2,941,998 = 4,867,332 um2, which at 4:3 on the site and two-row grid is 2,547.36 x 1,912.68 um, 4,872,285 um2, with 2,946,952 um2 outside the macros

Before the freeze the plan estimated 2.0 mm2 of placed cells and a core of 4.96 mm2 (2,570 x 1,928 um). The placed area came out 3% lower, and the frozen core follows it.

Metal5 runs east to west and no signal uses TopMetal1, so a stack of macros is a wall for north-to-south signals. Those signals must run in the vertical channels. The macros stand in three columns, mostly in pairs that face their pins into a common channel about 180 um high (upper macro R0, lower macro MX). A pair is then 2 x 136.97 + 180 = 454 um high, and four pairs take 1,816 um of the core's 1,912.68 um. In column A the two macros of neighbouring pairs stand back to back, 10.45 um apart, where their halos leave no rows, except between LB4 and LB5, 59.59 um apart.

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

At the frozen outline the core is 2,547.36 um wide. On the placement grid, columns A and C stand 10.16 and 10.37 um inside its west and east edges, and the spine and the band share the rest, 209.17 um each. The pin strips at the west and east edges lie outside the core, in the die's pin margin.

Signals between the cell bands above and below a macro detour round the macro's ends and turn into the spine or the band at its corners. The gcell at such a corner is cut by the macro's edge, and the cells placed at the corner take the same tracks for their own nets. Each macro end that does not lie on the core's north or south edge therefore gets two placement blockages on each side that faces the spine or the band, 20 um beyond the 10 um halo: one across the end of the halo, from 20 um inside the macro's length to 20 um past its halo (50 x 20 um), and one beside the halo, from the halo's end to 20 um along the macro (20 x 30 um), ``corner_blockage_size``. That gives 14 corners in column A, 24 in column B and 8 in column C, 46 in all. Twelve of them stand at the back-to-back gaps of 10.45 um, where the boxes fall on the facing macro and its halo and block only the spine or the band beside the gap. Outside the macros and their halos the 92 boxes block 60,434 um2, 2.3% of the 2,643,157 um2 in which cells can be placed, so the cells at the frozen outline's 66% fill 75.3% of what remains (73.6% without the boxes). Without them global routing kept 2 tracks of overflow at the south-east corner of LB14, where column B's south band meets the band (run record "Routing 3"); with them it ends without overflow, which the routing check requires.

Each slice sits in the channel next to its macro's pins, with the capture flops under the data pins, so only two 16-bit chords a lane leave the slice for the spine. A chain hop inside a pair is a short wire across the channel, because the pins of bit i line up. A hop between pairs goes through the spine. The disk sums cross column B to the normalizer on Metal5, and the arriving pixels reach col_sum in column C along a pipelined path.

Before the outline is frozen, you must check each region's placed cell area at 66% against its free area, using the first placement. A region that does not fit is re-planned, and the figures above are corrected.

The pixel input pins are on the west edge, the peak output pins on the east edge, and the ring, test, clock and reset pins on the south edge, under the spine. The scan pins are spread along the south edge. The north edge carries only supply taps. The macros of the south row stand under the supply bars, so a pin below one of them is reached along the die edge, and the core clock and reset pins stand under the spine, next to the clock root.

Power grid
----------

The grid uses the Metal1 rails, TopMetal1 straps running north to south over the whole core, Metal5 straps running east to west over the cell rows, and two pairs of wide TopMetal1 bars that lie over the macro rows at the north and south ends of the core. Each rail is fed by a via stack from Metal1 to TopMetal1 where a TopMetal1 strap of its net crosses it. The straps are 10 um wide, 53 um apart for each net, and the stacks are 4 cuts across, centred under the strap, so that the vertical Metal2 and Metal4 tracks beside them stay free. The Metal5 straps, 2 um wide at a pitch of 75.6 um for each net, start 3.78 um (VDD) and 22.68 um (VSS) above the core's lower edge, 5 rows apart, so that each lies over a rail of its own net and joins the stacks that it crosses. Over a macro that is not under a bar, short Metal5 stubs join the TopMetal1 straps to the macro's Metal4 supply stripes (VDD!, VDDARRAY! and VSS!). The stubs are gathered into bands 5 um high, two of VDD and one of VSS on each macro, so that the rest of the macro stays open to signals on Metal5.

VDD and VSS each enter through five taps on TopMetal1: three on the north edge at 1/6, 1/2 and 5/6 of the die width, and two on the south edge at 1/4 and 3/4. The chip's TopMetal2 straps land on them. The bars join the taps to every strap, because Metal5 is too resistive to spread a tap's current sideways. At each end one net's bar lies nearer the die edge than the other's: VDD at the north end and VSS at the south end. Both nets' straps and bars are on TopMetal1, so the outer net's straps stop short of the inner bar, widen into an 8 um pad, and pass under the inner bar on Metal5 underpasses. Each underpass is 3 slots of 8 um, 2 um apart and centred on the strap, so that the middle slot lies over the strap's stacks, and each slot ends in an 8 x 8 um array of TopVia1 cuts under the pad and under the outer bar. The inner net's straps run into their own bar. The kit allows Metal5 and TopMetal1 no wider than 30 um without a slit, so the underpasses are drawn as slots 8 um wide and each bar as two fingers of at most 29 um with a 3 um slit, joined by 10 um bridges midway between the straps and by a 16 um bridge under each tap.

Bars over the macro rows
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro column ends in a macro at the north and at the south end of the core (LB8, LB9 and CS1 at the north end, LB1, LB15 and SR2 at the south end), and each of these rows is 136.97 um tall. The macros block Metal1 to Metal4 only, so TopMetal1 over them is free, and the bars are placed there. The outer bar starts 1 um inside the die edge, so the zone also covers the core's rows between its edge and the macro row. The bars cross the ends of the spine and the band too, where cells are placed under them. The strips beside the columns lie inside the macros' halo and have no rows. The die is therefore the core with a pin margin only: 13.92 um at the east and west edges and 7.56 um at the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Row, in um from the die's south edge
     - North end
     - South end
   * - outer bar
     - VDD, 1,882.80 to 1,926.80 (fingers of 20.5 um)
     - VSS, 1.00 to 61.00 (fingers of 28.5 um)
   * - inner bar
     - VSS, 1,834.80 to 1,878.80
     - VDD, 65.00 to 125.00
   * - the outer net's strap pads
     - 1,822.80 to 1,830.80
     - 129.00 to 137.00
   * - core edge
     - 1,920.24
     - 7.56
   * - macro row
     - 1,776.60 to 1,913.57
     - 15.12 to 152.09

Where the bars cross cell rows, a stack whose TopVia1 would now meet the other net's bar keeps only its cuts up to Metal5:

* under the inner bar and the pads, the outer net's stacks land on the underpass slots, which run over them, and TopVia1 arrays at the ends of the slots replace their own
* under the outer bar, the inner net's stacks are joined by a Metal5 piece along the cut-back strap, which runs into the inner bar's zone and meets the stacks that reach that bar
* under a slit of the outer bar, where no strap covers the slit, the outer net's stacks end at Metal5

The Metal5 straps stay 2 um clear of the bar zones, where Metal5 belongs to the underpasses.

The six macros under the bars have no stubs. Each Metal4 supply stripe gets a Metal5 pad 6 um high in every finger of its own net's bar that it crosses, with a Via4 array below and a TopVia1 array above. A pad keeps 2 um clear of every underpass slot, so a stripe that lies under an underpass gets no pad. Each of these macros has 40 VSS! stripes over its full height, and its VDD! and VDDARRAY! stripes cover the lower 47 um and the upper 84 um, so each net reaches its own bar at both ends, whatever the orientation, and the VDD! stripes of the north row also reach the VDD band below the bars.

Supply current
~~~~~~~~~~~~~~

The grid is sized for the workload power that sign-off measures. The whole sign-off run of the run record "Sign-off 2" read 450.0 mW, which is 375 mA a rail at the typical 1.20 V and 469 mA at 1.25 times that power. The SRAMs take about 190 mW of it (59.4 pJ a cycle each in the typical Liberty).

The load sets the split between the taps. The TopMetal1 straps are fed from both ends and the load's centre lies near the core's middle, so each end supplies about half of each rail, and a south tap carries about 1.5 times the current of a north tap. At 1.25 times the workload power a south tap carries about 117 mA. The tap landings are 16 um wide and span their bar's height.

IR budget
~~~~~~~~~

The static drop must stay within 2% at 1.25 times the workload power, 24 mV at 1.20 V. The drop scales with the current, so this is 1.6% at the workload power, which is the specification's IR limit. The budget is divided between the parts of the grid in series, and each width below is derived from its share at 1.25 times the power. The sheet resistances are those of the technology LEF: 0.021 ohm a square for TopMetal1, 0.103 for Metal5 and 0.135 for Metal1.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 14 24

   * - Part
     - Share
     - Width chosen
     - Drop
     - Basis
   * - bars
     - 8 mV
     - north 44 um, south 60 um for each net, less the slit
     - 4.3, 7.0 mV
     - load spread along the bar from each tap
   * - underpasses
     - 2.5 mV
     - 1,152 um of slots at each end, TopVia1 arrays at both ends
     - 1.3, 1.6 mV
     - outer net's share of the current through the inner bar's zone
   * - TopMetal1 straps
     - 10 mV
     - 10 um at 53 um pitch for each net
     - 4.3 mV
     - strap fed at both ends, load spread along it
   * - below TopMetal1
     - 3.5 mV
     - stacks of 4 cuts, stub arrays of Via4 cuts
     - 2.9 mV
     - rails, via stacks and macro stubs and pads
   * - total
     - 24 mV
     -
     - 15.8 mV
     - worst path, through the south end

A bar takes its load evenly along the width W of 2,575 um. From a tap the current flows both ways, and the drop at a distance a is lambda x a^2 x R_sq / (2 w), where lambda is the current drawn per um of bar and w is the bar's metal width. Each end carries about 234 mA, so lambda is 0.091 mA/um at both ends. At the north end a = W / 6 = 429 um and w = 41 um, which gives 4.3 mV. At the south end a = W / 4 = 644 um and w = 57 um, which gives 7.0 mV. The south bars cannot be made much wider, because a third finger would add another slit and the zone must stay over the south row.

A strap of width w at pitch p is fed from both bars and loaded evenly over the height H between the pads, 1,686 um. Its drop at mid-height is I x R_sq x H / (8 x W x w/p), which is 0.82 mV divided by w/p, so 10 um at 53 um gives 4.3 mV. The pitch is set by the rails, not by this share: with straps 106 um apart a Metal1 rail between two stacks of its net carried up to 156% of its allowed current beside the dividers (run record "Sign-off 3"). The Metal5 straps and the rails share the load between neighbouring straps and lower this figure.

An underpass carries its end's share of the outer net's current, about 234 mA, from the pad to the outer bar, about 60 um at the north end and 76 um at the south end between the centres of its TopVia1 arrays. With 1,152 um of slots that is 0.103 x 60 / 1,152 = 5.4 mohm and 0.103 x 76 / 1,152 = 6.8 mohm, or 1.3 and 1.6 mV. Each end has 288 arrays of TopVia1 cuts (two for each slot), whose resistance adds less than 0.1 mV.

Below TopMetal1 a stack of 4 cuts a level has about 4 x 20 / 4 + 4 / 4 = 21 ohm. The worst stack in release run B of the run record "Sign-off 3" carried 0.032 mA a cut in Via1 to Via3 at 1.25 times the power, 0.13 mA a stack, which drops 2.7 mV. A rail segment of 0.44 um between stacks of its net 53 um apart drops about 0.2 mV. Each macro draws about 9.9 mA at 1.25 times the power, divided among its stubs or pads. The rest of this share is held as margin, because the load is not even.

Release run B of the run record "Sign-off 3" measured 0.61% on each rail at the workload power (7.3 mV), 0.76% at 1.25 times, below this budget because the Metal5 straps and the rails share the load between straps. Release run C of the run record "Sign-off 4", whose figures are those of release 1.1 in "Assabet-NCC releases", measured 0.58% on VDD and 0.61% on VSS, 0.72% and 0.76% at 1.25 times.

Current density
~~~~~~~~~~~~~~~

The current in each strap, via and tap stack must stay under 70% of the maximum DC currents in "SG13G2 Process Specification", Rev. 1.2, section 2.15 (11 years at 105 C), at 1.25 times the workload power. A wire is held to a current per um of width. A wire no wider than 0.36 um on Metal1, or 0.3 um on Metal2 to Metal5, is held instead to a fixed 0.36 mA or 0.6 mA. A via array is held to a current for each cut.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 46

   * - Layer
     - Limit
     - 70%
     - Worst planned use at 1.25 times the power
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
     - rail end, 0.016 mA on 0.44 um, 0.04 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
     - underpasses, 234 mA over 1,152 um of metal, 0.20 mA/um
   * - Via1 to Via4
     - 0.4 mA a via
     - 0.28 mA a via
     - stacks of 4 cuts, about 0.03 mA a cut
   * - TopVia1
     - 1.4 mA a via
     - 0.98 mA a via
     - underpass ends, 234 mA needs at least 239 cuts at each end
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     - taps. A 16 um landing carries up to 168 mA, 1.4 times a south tap
   * - TopVia2 (the chip's)
     - 10 mA a via
     - 7 mA a via
     - at least 17 cuts on each south tap landing for 117 mA

No supply wire is as narrow as the narrow widths. The project's current-density script reads the per-segment currents of the sign-off ir run and checks them against these limits.

The TopMetal1 density is left to the kit's density rules in sign-off's DRC.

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

Revision 1.2 ECO
----------------

Revision 1.2 makes the peak threshold inclusive and changes the ID register to 0x4E43_0101, as specified in "Assabet-NCC interface", sections "Peaks" and "Registers". It is made as a functional ECO on the routed layout of release 1.1 (commit 5378235). The frozen RTL, testbench and scripts stay as they are. The revision's changes to the RTL, the model and the testbench are kept as patches, and the RTL patch changes two lines: the threshold compare in nms, from greater than to greater than or equal, and the ID constant in ring_node.

The ports, the pin shapes and order, the outline, the power grid, the macros, the clock tree, the scan chains, every other register and every timing target stay as in release 1.1. No cell of the release moves or changes its master. Release 1.1 has no spare cells, so the change cannot be made in the metal layers alone. The ECO places new cells, takes out cells that no longer drive anything and changes the fill, so the base layers (active, poly, implants and contacts) change as well as the metal layers, and the masks of both must be made again.

Method
~~~~~~

The build copies the frozen RTL to a build folder and applies the RTL patch there, and the model and testbench patches are applied to the same copy. Synthesis runs on the patched copy with the release's own script and settings. Its result is the revision's synthesized netlist, against which sign-off's equivalence check compares the revision's final netlist.

The changed logic is found on the RTL, not on the netlists. Synthesis restructures the whole netlist even for a two-line change, and in a trial only 53% of the nets of the patched synthesis had a structurally equal net in the release's synthesis. Yosys therefore elaborates both RTL versions into single-bit gates without optimization, each register input, macro input and output port is given a structural key of its fan-in cone, and the keys of the two versions are compared. Only three keys differ, all of them register inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register input
     - Function
   * - u_back.u_nms.s1_peak[0], s1_peak[1]
     - peak decisions of the two lanes
   * - u_ring_node.read_value[0]
     - bit 0 of the ring node's read data, which carries the changed bit of ID

For each changed register input the build takes its fan-in cone from the patched synthesis, back to registers, macros and ports. Where a net of the cone has a structurally equal net in the layout's own netlist (any drive strength, through buffers and inverter pairs), the layout's net is used. Only the rest of the cone is copied, as new cells whose names begin with ``eco12_``. Buffers of the synthesis are not copied, because the new nets are buffered in the layout. Matching by the synthesis's instance names is not safe: the release's repairs reused some of those cells in inverter pairs, so a cell may keep its name and drive the complement, and a first patch built that way failed sign-off's equivalence check on both peak decisions.

Before the patch is used, the build simulates 4,096 random vectors through the patched synthesis and through the layout with the patch applied, and refuses the patch if any pin of a new cell or any changed register input differs. Pins inside the cones are compared too, because a peak decision rarely passes all of its compares under random values and would hide a wrong input behind them. A patch with one input moved to another net must fail this check. Random vectors cannot show a difference that only a rare value exposes, such as a score exactly equal to THRESHOLD, so the proofs of sign-off remain the test of record.

The patch is applied to the routed database of release 1.1 as make builds it from the committed files. The new nets and cells are created, each changed register input is moved to its new net, and the cells that drove only the old input are swept. Registers, macros, tie cells and the clock tree are never swept.

Every cell of the release is held fixed (status FIRM) for the whole stage, so that no placement, repair or legalization can move it. A new cell that shares at least two input nets with a swept cell takes that cell's place, because the release's placement chose it for the same logic: 198 of the 320 patch cells do so. Each other new cell is placed at the weighted centre of its neighbours, 40 times over, with a link between two new cells weighing four times a link to a release cell, so that the chains of the new cone stay together. Without the swept places, the comparators' chains of AOI gates zigzagged 40 to 100 um a stage and missed setup by 2 to 5 ns.

The repairs may change only new cells, the nets that reach them and the nets of the release's logic ahead of them up to the registers. Every other cell and net is dont_touch, so no path of the release alone changes. Buffers for fanout and slew come first, then a setup repair on estimated wires aimed at 0.5 ns of slack, because estimates read the new chains 0.3 to 0.6 ns faster than extraction. Aimed at 0.3 ns, the peak decisions ended 0.03 ns short of zero after extraction. The legalizer then moves only the new cells into free sites. Fill cells that a new cell covers are taken out, every other fill cell is put back under its own name and in its own place, and the remaining gaps get new fill.

Only the nets whose pins changed (a new, removed, resized or moved cell on them) lose their wires, and an incremental global route and a detailed route route them again. Up to three rounds then repair setup and hold on extracted wires, again on the new logic only, each routing again what it changed. Antennas are checked and repaired if needed. The revision's ECO stage reports the cells added, removed, resized and moved and the nets routed again, and writes the revision's DEF, GDS and netlists.

Size
~~~~

The size follows from the patch and from the repairs that the new cells need. The fan-in cones of the patched synthesis hold 174 and 161 cells for the two peak decisions and 57 for the read data. Cells that two cones share, cells that the layout already has and buffers make up the difference to the 320 cells that the patch adds. 206 of those are a221oi cells, which select and compare the neighbour scores of the 3 x 3 window. The patch makes 954 connections to nets of the layout, which often carried the library's fanout limit of 8 already, so about 90 buffers are needed for fanout and slew. The two peak decisions had only 0.24 and 0.26 ns of setup slack in the flow's report of release 1.1, and their new cones must close among fixed cells, so about 150 more cells come from the setup repair. The sweep takes out the 300 combinational cells of the old cones. Each new cell brings one new net, and about 500 nets of the release gain or lose a load.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Estimate
     - Sign-off goal
   * - cells added
     - about 560 (320 patch cells, 90 buffers, 150 from the setup repair)
     - at most 1,120
   * - cells removed
     - about 300
     - listed by name in the frozen-layout exceptions
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - none possible, every release cell is dont_touch
   * - nets routed again
     - about 1,060 (560 new, 500 of the release)
     - at most 2,120

The sign-off goals on cells added and nets routed again are twice the estimates, and no cell may move. Sign-off counts the cells and nets itself, from the layouts, not from the ECO's report. Setup and hold must stay at least at release 1.1's +0.151 and +0.135 ns in every mode and corner of sign-off; a path that ends below that after the repair rounds is named in the run record of the revision with its cause. Sign-off proves the final netlist equal to the patched synthesis (equiv) and to the patched RTL (rtl), so a fault of the synthesis in a copied cone, and a change of any register outside the three, would fail there. The area of the patch is small against the 537,000 um2 of fill cells in the release layout (the 206 a221oi cells take 14.5 um2 each, about 3,000 um2).

Spare cells
~~~~~~~~~~~

A later base revision can carry spare cells, so that a change of this size can be made in the metal layers only. Release 1.1 and revision 1.2 carry none. This section proposed them, and release 2.0 builds a smaller set (section "Release 2.0").

A metal-only ECO cannot copy the cone of a new synthesis, which took 320 cells here. It must add the smallest logic to the release's own netlist. The inclusive compare of one lane is the existing strict compare ORed with an equality term. The equality term takes 16 XNOR2 cells, one for each bit of the score and the threshold, and a tree of 15 two-input gates (10 NAND2, 5 NOR2), and the OR takes a NOR2 and an inverter. That is 33 cells a lane and 66 for both, because each lane compares its own score. The ID bit needs bit 0 of the read mux ORed with the decode of address 0x00 on ring_in_data, another NOR2 and inverter. The eight bits that are 1 in the release's ID value use the same decode, so it may already exist as a net of the layout. If it does not, the decode of the 8 bits takes 7 more two-input gates. The change therefore needs 68 cells (32 XNOR2, 20 NAND2, 13 NOR2, 3 inverters), or 75 with the decode. The new inputs add two loads to each threshold bit and one to each score bit that the lanes compare. A new load can hang on any copy of its signal in a buffer tree that has room, and only where none has room is a spare buffer needed.

A spare group holds the cells below, with every input tied low and every output open. The group's 57 inputs need eight tie cells, because the library's fanout limit of 8 holds for tie nets too. The cells are dont_touch, and the groups are placed after global placement. The scan flip-flop is the type that the design uses, so that a register added later can be stitched into a chain. The sizes are those of the kit's LEF, with one site of 0.48 x 3.78 um.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 18 20

   * - Cell
     - Count
     - Width of one, um
     - Sites
     - Area, um2
   * - sg13g2_nand2_1
     - 4
     - 1.92
     - 16
     - 29.0
   * - sg13g2_nor2_1
     - 4
     - 1.92
     - 16
     - 29.0
   * - sg13g2_inv_1
     - 4
     - 1.44
     - 12
     - 21.8
   * - sg13g2_xnor2_1
     - 4
     - 3.84
     - 32
     - 58.1
   * - sg13g2_a21oi_1
     - 2
     - 2.40
     - 10
     - 18.1
   * - sg13g2_a221oi_1
     - 2
     - 3.84
     - 16
     - 29.0
   * - sg13g2_mux2_1
     - 2
     - 4.80
     - 20
     - 36.3
   * - sg13g2_buf_2
     - 2
     - 2.40
     - 10
     - 18.1
   * - sg13g2_sdfrbpq_1
     - 1
     - 16.80
     - 35
     - 63.5
   * - sg13g2_tielo
     - 8
     - 1.92
     - 32
     - 58.1
   * - group
     - 33
     - 95.52 in all
     - 199
     - 361.4

One group is placed in each 100 x 100 um tile of the core that holds logic. On a grid from the core's lower-left corner the release layout has 386 such tiles, so the base revision would carry 386 groups.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Spares at one group a tile
     - Value
   * - groups, cells
     - 386, 12,738 (116,475 placed cells with those of release 1.1)
   * - area
     - 139,500 um2, 6.9% of the 2,022,909 um2 of placed cells
   * - against the free sites
     - 23% of about 602,000 um2 of free sites in the rows of release 1.1 (537,000 um2 of them fill); the rows leave out the macros' halos and the corner blockages, so they hold 2,625,000 um2, not the 2,946,952 um2 of the core outside the macros
   * - utilization
     - 73.4% instead of 68.6% of the core outside the macros, at the frozen outline (81.9% instead of 77.1% of the rows)

The frozen outline has room for them, but 52 tiles of release 1.1 have less than 400 um2 of free sites, where a group would take the last of them or move to a neighbouring tile. Whether routing still ends without overflow at 73.4% must be shown by the base revision's own placement and route.

Such an ECO is limited in three ways:

* The spares must lie within reach of the changed logic. Within 200 um of the middle of nms there are 11 tiles with logic. Their groups hold 44 XNOR2 and 88 NAND2 and NOR2 for the 32 XNOR2 and 32 two-input gates of the peak change, but only 22 buffers.
* The patch must be mapped onto the spare types, and a function that needs more cells of one type than the nearby groups hold cannot be made. The 206 a221oi cells of the trial show how far a fresh synthesis is from such a patch.
* The wires to the spares add delay. The OR adds two gate delays after the strict compare, and the peak decisions have only 0.24 and 0.26 ns of setup slack in release 1.1, so their group must lie next to the decision flops. A spare flip-flop also needs a clock, which changes the load on the clock tree.

Release 2.0
-----------

Release 2.0 is a new base layout with revision 1.2's function and ID (0x4E43_0101). Its RTL is revision 1.2's, folded into the sources, and its testbench is revision 1.2's. Only the netlist and the layout differ from revision 1.2: the standard cells and registers that release 1.1 spent without need are recovered, spare cells are placed for later metal-only changes, and the outline is sized again at 66% utilization. The RTL freeze of release 2.0 is the commit that folded revision 1.2 into rtl/ (d363f97), because none of the recoveries below needs an RTL change. The outline was first fixed at that freeze (core 2,542.56 x 1,905.12 um, run record "Floorplan 5"); when synthesis began to merge registers, which lowered the placed area by 2%, it was sized once more, by the same rule, before release 2.0's sign-off (run record "Recovery 3").

Where the area went
~~~~~~~~~~~~~~~~~~~

``scripts/cell_breakdown.py`` classifies every standard cell of a layout by its master, by whether synthesis made it and by the name that the layout gave it, and assigns cells without a hierarchical name to the unit of their loads. With sign-off's table of instance power it also splits the workload's power by the same classes. Fill cells are left out. On the final layout of release 1.1 (release run D) it gives:

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 10 14

   * - Class
     - Cells
     - Area, um2
     - Area
     - Power, mW
   * - scan flip-flops
     - 19,535
     - 1,241,111
     - 61.4%
     - 179.9
   * - other flip-flops (synchronizer first stages)
     - 18
     - 882
     - 0.0%
     - 0.1
   * - logic
     - 47,601
     - 492,240
     - 24.3%
     - 23.5
   * - buffers and inverters of synthesis
     - 13,071
     - 76,245
     - 3.8%
     - 4.7
   * - buffers of the layout's repairs
     - 9,871
     - 74,459
     - 3.7%
     - 4.9
   * - clock tree
     - 3,054
     - 52,806
     - 2.6%
     - 49.2
   * - hold delay cells
     - 2,913
     - 29,477
     - 1.5%
     - 1.3
   * - tie cells
     - 7,671
     - 55,673
     - 2.8%
     - 0.0
   * - antenna diodes
     - 3
     - 16
     - 0.0%
     - 0.0
   * - all standard cells
     - 103,737
     - 2,022,909
     - 100%
     - 263.5
   * - the 20 macros
     - 20
     - 1,925,333
     -
     - 186.2

The scan flip-flops and the logic are the design itself. Three classes hold area that the design does not need: the tie cells, the hold delay cells and part of the repair buffers. The flip-flops hold some too: synthesis kept every register of the RTL, also those that are constant or copies of another from reset on. Most of the power is the clock: the flip-flops' 163 mW of internal power is drawn at their clock pins, and the tree takes another 49 mW. Only the merged registers below change the clocked registers, so the power can fall by a few milliwatts at most, and the goal is to spend no more than release 1.1.

Recoveries
~~~~~~~~~~

Each recovery removes a cause, and each was judged at placement or after the first global route (run record "Recovery 1").

* Tie cells. Synthesis gives each constant one tie cell, and the layout gave every tied pin a tie cell of its own: 5,080 for the constant pins of the macros (254 per macro), 2,557 for the reset pins of the 18,309 flip-flops without a reset, and 34 for constant data inputs. The library allows 8 loads on any output, so 23,432 tied pins need 2,929 tie cells. The placement stage now splits each constant's loads across their longer side, always at a whole number of parts of 8, until a part has at most 8, so that a constant with n loads gets exactly n/8 tie cells, rounded up. Each part gets one tie cell at its centre. The tie cells and their nets are dont_touch, because the repairs otherwise give every macro pin its own tie cell again. Expected saving: 4,742 cells and 34,400 um2. Tie cells draw no switching power. The shared nets add about 150,000 um of wire, 2.5% of the total.
* Buffers of synthesis. Of the 13,071 cells in this class only 1,927 are buffers, most of them on the select lines of the read multiplexers. The other 11,144 are inverters, 6,812 of them in front of flip-flop data pins, which the rule that keeps each register's polarity requires. Taking the buffers out before global placement (``remove_buffers``) made the placement's repair insert 3,704 buffers more, and the placed area grew by 3,400 um2 and the final area by 5,500 um2 (run record "Recovery 1"). The buffers of synthesis therefore stay.
* Repair margins. The ECO stage repairs on extracted wires, whose setup the flow reads 0.04 to 0.05 ns below sign-off and whose hold it reads within 1 ps of sign-off (release runs C and D). Its setup margin falls from 0.15 to 0.05 ns and its hold margin from 0.1 to 0.05 ns, which should leave about 0.1 ns of setup and 0.05 ns of hold at sign-off. In release run E the ECO did not reach its setup target on the BIST expected-data bus, which ended at +0.036 ns at sign-off, and hold ended at +0.105 ns; release 2.0's final layout ends at +0.146 ns of setup and +0.108 ns of hold (release run G). At the old setup margin the ECO of a trial layout bought 2,512 buffers for paths that sign-off passes anyway (run record "Recovery 1"). The stages before the ECO keep their margins, because estimated wires read the SRAMs' hold too well. Recovery of area and power after routing was tried with ``repair_timing -recover_power`` and with ``set_opt_config -spend_slack 1``. Neither changed a cell on the routed database, so nothing is recovered after routing.
* Hold delay cells in front of the macros. The macros hold write data 0.96 to 1.03 ns after their clock at the slow corner at the library's sharpest clock edge, and up to 1.09 ns at the tree's slews, and a flip-flop's fastest clock to output is about 0.34 to 0.37 ns. Release 1.1 gave each macro 0.19 to 0.29 ns of clock lead over its capture flip-flops, so most paths into a macro needed two or three delay cells. Each macro's clock buffer now hangs on the tree net whose arrival is predicted to give 0.55 to 0.80 ns of lead, and the stage stops if a macro ends below 0.4 ns. The leads came out at 0.49 to 0.90 ns on release run E's layout and at 0.50 to 0.94 ns on the final one (the clock tree stage's report). A direct path then needs one delay cell (dlygate4sd3_1) at most. The read path gains the same lead, because the macro's clock to output takes 5.3 to 5.6 ns, and the paths into the macros lose it. Their worst slack fell from 0.51 to 0.38 ns in a trial on an earlier flow, which removed 578 of its 3,396 hold cells (5,400 um2, run record "Recovery 1").
* The mean-term net of the normalizer. In release 1.1 an xor2_1 drove the register of bit 14 of the mean term across the band, 94 fF at 1.22 ns of slew at the slow corner. The register had been pulled toward its loads on the other side, and nothing in the flow bounded the slew of a net under the library's limits, which lie far above. Routing and the ECO now repair every net to 1.0 ns of slew at most, on the global routes and then on extracted wires. On the final layout of a trial, 785 nets broke that bound (run record "Recovery 1"). The repair costs about 1,800 cells and 13,000 um2 on global routes. Bounding the slew at the ECO alone cost about 4,000 um2, but its buffers left 5 tracks of global-route overflow beside column B (run record "Recovery 1").
* Registers kept by synthesis. Synthesis kept every register of the RTL under its own name, because the checks that compare the netlist with the RTL were taken not to follow merged registers. Without that rule (each register keeps its polarity) it builds 642 fewer flip-flops: each of the 15 line buffer slices delayed the same shared read address and enables, the BIST's 32-bit patterns hold copies and complements of two values, and the lanes carried equal pipeline copies of banks, steps and flags; 56 bits are constants from reset on. Sign-off's equivalence, RTL, crossing and structure checks, the gate-level bench and the project's own equivalence proof pass on the merged netlist. Saving: 38,800 um2 at synthesis and 48,800 um2 of final cell area at the same outline; with the smaller outline that follows, the workload's power fell from 449.0 to 443.5 mW (run record "Recovery 3").
* Clock tree cells. The tree builder sizes each tree cell by its load but had sg13g2_buf_4 as its smallest cell, while 399 of its nets drove fewer than 8 loads. With sg13g2_buf_2 allowed the tree of release run E's flow held 128 fewer cells and 147 fewer buf_8: 3,170 um2 and 1.4 mW (run record "Recovery 2").
* The BIST expected-data bus. Three of release 1.1's ten worst setup paths ran from mbist to the compare registers of the corner macros, at +0.157 ns and more. A register stage per column would add a cycle to the BIST's compare pipeline, which the BIST runs of the testbench check. The stage is needed where a BIST path ends below 0.1 ns of setup slack at sign-off, the margin that the ECO aims at. In release run E one did: the worst setup path of the whole sign-off ran from u_mbist.bist[26] to LB14's compare register at +0.036 ns, in function and BIST mode at the slow corner. With the registers merged (above), the worst setup path of release 2.0's final layout reads +0.146 ns at sign-off (release run G), so no BIST path needs the stage now. It was not built in release 2.0, whose RTL stays frozen at the fold of revision 1.2.

The estimate of release 2.0's cell area follows from these and from the spares below:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change from release 1.1
     - Area, um2
   * - shared tie cells
     - -34,400
   * - fewer hold delay cells (lead and ECO margin), measured on release 2.0's layout
     - -6,300
   * - slew bound
     - +13,000
   * - spare cells
     - +23,950
   * - clock tree cells, measured on release 2.0's layout
     - -3,200
   * - registers merged in synthesis, measured at the same outline
     - -48,800
   * - estimate for release 2.0
     - about 1,967,000

The first four changes give about 2,019,000 um2, 0.2% below release 1.1, and the setup repairs of routing and the ECO, whose buffers grow with every layout's worst path, add 5,000 to 20,000 um2 on top. That estimate missed the goal of at most 1,960,000 um2 (3% below release 1.1), and no layout step could remove the rest, which lies in the design's own registers and logic. The registers that synthesis merges close most of the gap, and the final layout at the new outline measured 1,958,157 um2 (run record "Recovery 3"), within the goal by 0.1%.

Spare cells
~~~~~~~~~~~

The spare groups follow section "Spare cells" of the revision 1.2 ECO, cut to about 1% of the cell area. A group holds 20 cells and 6 tie cells:

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18

   * - Cell
     - Count
     - Sites
     - Area, um2
   * - sg13g2_xnor2_1
     - 6
     - 48
     - 87.1
   * - sg13g2_nand2_1
     - 4
     - 16
     - 29.0
   * - sg13g2_nor2_1
     - 4
     - 16
     - 29.0
   * - sg13g2_inv_1
     - 2
     - 6
     - 10.9
   * - sg13g2_a21oi_1
     - 1
     - 5
     - 9.1
   * - sg13g2_mux2_1
     - 1
     - 10
     - 18.1
   * - sg13g2_buf_2
     - 1
     - 5
     - 9.1
   * - sg13g2_sdfrbpq_1
     - 1
     - 35
     - 63.5
   * - sg13g2_tielo
     - 5
     - 20
     - 36.3
   * - sg13g2_tiehi
     - 1
     - 4
     - 7.3
   * - group
     - 26
     - 165
     - 299.4

The group's 41 inputs, the flip-flop's clock aside, are tied, 8 to a tie cell: the flip-flop's reset high and the rest low. Every output is open. Every spare cell and tie is dont_touch, the flip-flop only once the clock tree is built, because the tree builder cannot connect a dont_touch sink. The flip-flop is the design's scan type and is clocked by core_clk, so that sign-off finds every register clocked and a later change needs no clock wiring. It is not on a scan chain, because the chains are stitched before the spares are placed.

Release 2.0 carries 80 groups: 2,080 cells and 23,950 um2, 1.2% of the cell area. They are placed after the timing-driven global placement, among the placed cells. The core is cut into 150 um tiles, and the groups are shared out over the tiles in proportion to the cells in each, so dense logic gets more of them. Every 300 um tile with at least 100 cells gets at least one group, taken from the tile with the most, so that sparse logic such as the register ring has spares too. A group is placed around the centre of its tile's cells with four sites free between its cells, and the legalizer puts its cells in free sites nearby.

Revision 1.2's change needed 68 cells beside nms (32 XNOR2, 20 NAND2, 13 NOR2, 3 inverters), and for the ID a NOR2 and an inverter beside the ring node, with 7 more two-input gates if the address decode has to be built. In release 2.0's final layout (``scripts/spare_reach.py`` on the layout of release run G) five groups lie within 350 um of the middle of nms's registers, with 30 XNOR2, 20 NAND2, 20 NOR2, 10 inverters and 5 MUX2. The two missing XNOR2 are each a MUX2 that selects one input or its complement by the other, with one of the spare inverters, so the groups cover the peak change: 30 XNOR2, 2 MUX2, 20 NAND2, 13 NOR2 and 5 inverters. A sixth group lies within 400 um, with 6 more XNOR2. Three groups lie within 350 um of the middle of the ring node, with 12 NAND2, 12 NOR2 and 6 inverters, which covers the ID bit and its decode. Every register lies within 315 um of a group. (On release run E's layout, before the registers were merged and the outline shrank, seven groups lay within 350 um of nms, with 42 XNOR2.) The count does not time the change: a metal-only change must show its own slew and setup, and a wire of 350 um from a spare xnor2_1 comes near the slew bound of 1.0 ns, so the groups' buffers would serve its longest nets. The floorplan check counts the groups, their cells and ties, and their tied inputs and open outputs, holds every tie to 8 loads, and fails on a layout with one group missing.

Outline
~~~~~~~

The outline is sized as section "Floorplan" defines it, from the placed standard cells of the frozen RTL with the spares. At the freeze they took 1,928,954 um2 at release 1.1's outline, which gave a core of 4,847,991 um2 (2,542.56 x 1,905.12 um, die 2,570.40 x 1,920.24 um, 4,935,785 um2; run record "Floorplan 5"). The die goal of at most 4,900,000 um2 needs a core of at most 4,808,000 um2, that is at most 1,902,500 um2 of placed cells with the spares, and that outline missed it.

With the registers that synthesis merges, the placed cells took 1,890,022 um2 at that first outline. At 66% of the core area outside the macros they need 2,863,670 um2, and the macros take 1,925,333 um2, so the core is 4,789,003 um2. At 4:3 on the placement grid it is 2,526.72 x 1,897.56 um (4,794,603 um2), and the die, with release 1.1's pin margins, is 2,554.56 x 1,912.68 um (4,886,056 um2, aspect ratio 1.336), within the goal. The placement at this outline came out 7,100 um2 smaller than at the first one, so the placed cells fill 65.6%, and the final cells 68.2%. The three macro columns, the spine, the band, the corner blockages and the pins keep their places relative to the core's edges.

Power grid
~~~~~~~~~~

The grid is drawn from pitches and shares of the core, so it follows the new size without a change of settings: the straps keep their pitch, the bars keep their widths over the north and south macro rows, and the five taps a rail stay at a sixth, half and five sixths of the width at the north edge and at a quarter and three quarters at the south edge. The taps move with the die's width. On the final layout (release run G) sign-off's static drop is 0.63% on VDD and VSS at the workload's 443.5 mW, each net's five taps carry the whole 369.6 mA, and at 1.25 times that power the worst current density is 77.7% of the allowed 70% of the limit on Metal4 under the north VSS bar (x = 2,140 um), and 71.3% on TopMetal1 (``make power-grid``; "Assabet-NCC power hand-off").

Goals
~~~~~

Sign-off judges release 2.0 by the specification's limits and by three goals of its own: cell area at most 1,960,000 um2 (3% below release 1.1), die area at most 4,900,000 um2 and workload power at most 449.7 mW (release 1.1's). The estimates before the registers were merged missed the first two, and the layout with merged registers at the new outline meets all three (run record "Recovery 3"). No tighter goal is set: the breakdown shows no further class that a layout step can recover by more than the run-to-run spread of the hold and repair cells, several thousand um2 (run record "Recovery 2").

Revision 2.1 ECO
----------------

Revision 2.1 adds the LOSS bit to the end-of-frame record and changes the ID register to 0x4E43_0102 ("Assabet-NCC interface", sections "Records" and "Registers"). LOSS is 1 when the record counts dropped peaks or stands for more than one frame. A merged record stands for at least two frames, so the RTL sets LOSS to 1 for a merged record and to ``dropped != 0`` for an unmerged one, which is the same rule in every state the FIFO can reach. Everything else is release 2.0's. The revision is made in the metal and via layers alone, on release 2.0's routed database (layout of commit 3b7e103), and every base-layer mask of release 2.0 is used again. It is the first use of the spare groups.

As in revision 1.2, rtl/, model/ and tb/ stay release 2.0's, and the revision's changes are patches in eco/r21/, which the ECO stage applies to a copy. The RTL patch changes two lines of peak_out and the ID constant of ring_node.

Rectification
~~~~~~~~~~~~~

A metal-only change cannot copy the cones of a new synthesis (the functional ECO of the same patch copies 176 cells). The stage instead finds the nets of the layout whose new function puts every changed register input right, and builds only those functions in the spares:

1. The comparison of the two elaborated RTL versions finds 15 changed register inputs: bit 2 of the 13 store entries of peak_out and bits 0 and 1 of the ring node's read register.
2. The layout's netlist and the patched synthesis are simulated side by side on 8,192 random states (a third of them mostly 0 and a third mostly 1 in every register, so that a count being 0 is seen). For each net within 8 gates behind a wrong input, the values that the net must carry are found by forcing it to 0 and to 1: every input ahead of it that is right must stay right, and as many wrong ones as possible must come right. A net that its inputs see in fewer than 64 states is not used.
3. The new function of a chosen net is a net of the patched synthesis, a net of the layout, or the net's old value ANDed or ORed with one of those. Its cone is copied from the synthesis down to nets that the layout already has. The cheapest function wins, and the steps repeat until every changed input agrees.
4. The cones are mapped by synthesis onto the spare types alone (XNOR2, NAND2, NOR2, INV, A21OI, MUX2, BUF2), and each gate is bound to the nearest free spare of its type within 350 um of its unit's registers.
5. The patched netlist is simulated again on 16,384 fresh states, and every input ahead of the changed nets must agree with the patched synthesis.

For revision 2.1 the stage changes four nets:

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Net
     - Unit
     - New function
     - Inputs put right
   * - _004109_
     - peak_out
     - record bit 2, inverted (10 gates of the synthesis)
     - 12 store entries
   * - _049857_
     - peak_out
     - write enable of entry 1 for bit 2, with the merge write (5 gates)
     - entry 1
   * - _003699_
     - ring node
     - its old value AND NOT (ring_in_data = 0x00) (2 gates and the decode). The net carries bit 1 of the register value inverted, so clearing it sets bit 1 when the ID is read
     - read bit 1
   * - _019382_
     - ring node
     - its old value AND NOT (ring_in_data = 0x00), sharing the decode. The net carries bit 0 of the register value ahead of the load and the shift, so bit 0 of the ID is cleared and the other bytes shift in as before
     - read bit 0

Entry 1 needs a second net because release 2.0's synthesis left the merge write out of that entry's bit 2: a merged record wrote 0 there, and the write by the write pointer alone gave the same value. The other entries take the merge write through the same gate as every other bit.

Gates and spares
~~~~~~~~~~~~~~~~

The mapped cones take 36 gates. A further 24 spares serve as buffers: a new net that spans more than 200 um, a net of the layout that a spare reads more than 100 um from its driver, and a net of the layout that the new reads would load past the library's fanout of 8 each take a spare BUF2 next to the driver, or, where no BUF2 is free there, two spare inverters (an XNOR2 with one input left on its low tie serves as one). Where a net is loaded past 8, its buffer also takes the base load nearest to it. The stage counts a spare as within reach when the cell lies within 350 um of the middle of its unit's registers. Release 2.0 has these free spares within reach, and revision 2.1 uses these (the ECO stage's report, run record "ECO 2"):

.. list-table::
   :header-rows: 1
   :widths: 16 10 11 11 11 11 10 10 10

   * - Unit
     - Groups
     - NOR2
     - NAND2
     - INV
     - A21OI
     - MUX2
     - BUF2
     - XNOR2
   * - peak_out, free
     - 11
     - 40
     - 40
     - 20
     - 10
     - 10
     - 11
     - 59
   * - peak_out, used
     -
     - 14
     - 8
     - 6
     - 1
     - 0
     - 6
     - 14
   * - ring node, free
     - 5
     - 13
     - 12
     - 8
     - 4
     - 4
     - 4
     - 23
   * - ring node, used
     -
     - 1
     - 5
     - 3
     - 0
     - 0
     - 2
     - 0

No logic type is short within reach, so no gate has to be rebuilt from other types. Had XNOR2 or NOR2 run short, a MUX2 that selects one input or its complement by the other, with an inverter, stands for an XNOR2, and a NAND2 of the inverted inputs followed by an inverter for a NOR2. The stage does not rebuild gates by itself: it stops with an error that names the type and the unit when a unit needs more cells of a type than its groups hold, and the mapping would be run again with the short type barred. Its self-test sees that error on a patch that puts the parity of 128 record bits into LOSS.

Each bound spare leaves its tie nets, so the ties lose loads and none gains one. The drivers of _004109_ and _049857_ lose their loads and stay in place with their outputs cut off, their inputs still on their nets. They are listed as released cells of their types. The two ring node nets keep their drivers, because their old values are read by the new gates.

Slew
~~~~

The longest new net, from the ring_in_data decode south of the ring node to the read register's gates, spans 439 um between its pins and is driven by a spare BUF2, with a slew of 0.69 ns at the slow corner (the stage's own extraction, run record "ECO 2"). Near the ring node no spare lies within 100 um of three drivers whose nets the decode reads, so byte_index[0] (123 um), _003642_ (135 um) and _003643_ (148 um) are read without a buffer. The nearest spare of any type lies 123 um from _003642_'s driver, a NAND2B whose net has a slew of 0.75 ns in release 2.0. With the added wire that net reaches 0.95 ns at the slow corner, the worst of every net routed again and within the layout's bound of 1.0 ns, with little to spare.

Timing
~~~~~~

The changed paths run from peak_out's drop counter and record registers through five spare gates to the store entries (6.25 ns), and from ring_in_data through the decode to the read register (50 ns ring clock). At the slow corner each spare gate and its wire take about 0.3 to 0.5 ns, so the store paths are expected to keep more than 1 ns of setup slack, and hold is not at risk, because every new path passes at least three gates. The stage's own extraction of the routed result gives the changed paths 1.32 ns of setup and 1.36 ns of hold slack at the slow corner, and 4.27 ns and 0.48 ns at the fast corner, and the design's worst paths do not pass through them (run record "ECO 2").

Routing and masks
~~~~~~~~~~~~~~~~~

Only nets whose pins change are routed again: the 60 new nets, the 33 nets of the layout that spares now read (two of which also lose a load to a fanout buffer), and the 29 tie nets that lose loads, 122 in all. The two nets whose drivers are cut off are removed. Sign-off's frozen-layout check counts the nets whose wiring changed, and its goal for revision 2.1 is twice this estimate, 244. The cells, fill and tie cells included, stay as they are, and so do the power grid's Metal5, TopVia1 and TopMetal1 wiring. The signal routing uses Metal2 to Metal5, with Metal1 and Via1 at the pins, so the masks expected to change are Metal1 to Metal5 and Via1 to Via4. The mask comparison of the two GDS files fails on any other layer.

Findings
~~~~~~~~

* One buffer a group is short. Revision 2.1 needed 24 buffers, and the groups within reach held 15 BUF2, so 16 inverters stand in as eight buffers. The next base layout should carry two BUF2 a group (or one BUF4), since XNOR2, at six a group, were otherwise unused.
* The ring node's read path is sparse in spares. Three nets there are read 123 to 148 um from their drivers because no spare lies closer, and one of them ends at 0.95 ns against the bound of 1.0 ns. The next base layout should place one more group within 100 um of the ring node's address decode.
* The NOR2 and NAND2 of a group serve OR trees. peak_out's count being 0 took 14 NOR2, a third of those within reach.
* Synthesis merges logic that a later change needs apart, as entry 1's merge write shows. The rectification finds such nets, but each costs a further cone.

Release 3.0
-----------

Release 3.0 is the block's 180 MHz grade. It is one new base layout that is signed off at 5.555 ns in func and bist at the slow corner, and on the same layout under the specification's 160 MHz limits. Its function is revision 2.1's (loss flag, ID 0x4E43_0102), folded into the sources. Everything else of the specification stays: the ports, pins and edges, the 20 macros, two lanes at 2,000 pixels per 1,000 cycles, scan shift at 25 MHz, the ring at 20 MHz, the uncertainties and derates, the port budgets in ns, both column-alignment rules, the clock gates, the memory BIST, the five taps a rail and the grid rules, now at the 180 MHz workload.

Probe
~~~~~

Release 2.0's final layout was timed unchanged at 5.555 ns with sign-off's parasitics (``scripts/endpoint_slack.tcl`` on the layout of release run H, sign-off's own run with ``signoff/assabet_ncc_180.toml --only slack``, and ``scripts/timing_classes.py``). Sign-off's worst setup slack is -0.549 ns, and 523 endpoints fail in func, 510 in bist. The same layout at 6.25 ns has 543 func endpoints under 0.70 ns of slack, the margin that the shorter period takes away. Hold stays at +0.108 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Class
     - 6.25 ns, under 0.70 ns
     - worst
     - 5.555 ns func, failing
     - worst
     - 5.555 ns bist, failing
     - worst
   * - macro read data
     - 89
     - +0.592
     - 76
     - -0.103
     - 76
     - -0.103
   * - BIST bus into the macros
     - 14
     - +0.466
     - 13
     - -0.229
     - 4
     - -0.229
   * - peak_tready into the peak store
     - 52
     - +0.468
     - 51
     - -0.227
     - 51
     - -0.227
   * - pixel port into the input unit
     - 13
     - +0.483
     - 13
     - -0.212
     - 13
     - -0.212
   * - row-start and valid controls of the row prefixes
     - 98
     - +0.396
     - 95
     - -0.299
     - 91
     - -0.299
   * - normalizer
     - 106
     - +0.146
     - 106
     - -0.549
     - 106
     - -0.549
   * - divider and subpixel fit
     - 70
     - +0.204
     - 70
     - -0.491
     - 70
     - -0.491
   * - chord tree
     - 54
     - +0.195
     - 54
     - -0.500
     - 54
     - -0.500
   * - row chords
     - 29
     - +0.298
     - 28
     - -0.397
     - 28
     - -0.397
   * - column sums
     - 16
     - +0.403
     - 15
     - -0.292
     - 15
     - -0.292
   * - peak decision
     - 2
     - +0.296
     - 2
     - -0.399
     - 2
     - -0.399
   * - total
     - 543
     - 
     - 523
     - 
     - 510
     - 

Every class but the macro read data comes down to the same cause at a shorter period: logic that release 2.0 left at one cycle with 0.1 to 0.6 ns to spare. The table below gives each class its cause and the fix that release 3.0 makes. The fixes add no pipeline stage. The front end has no cycle to give, because a pixel enters its prefix exactly three cycles after acceptance. In the back end a trial with two more normalizer stages and a divider stage took 900 more registers, and together with the front end's first fixes it placed 2,021,409 um2 of cells, against 1,886,838 um2 without any fix; at 66% that needs a die of about 5,080,000 um2, over the class. The fixes below take 212 registers and place 1,916,899 um2 at release 2.0's outline.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Cause
     - Fix in release 3.0
   * - macro read data
     - 5.29 ns of clock to output (5.56 ns with the derate), 0.35 ns of setup and 0.19 ns of uncertainty need 6.10 ns; release 2.0's leads of 0.49 to 0.90 ns were sized for 6.25 ns
     - each macro's clock leads its capture flops by 0.90 to 1.20 ns (at least 0.70), through a buffer at a tap of the tree and a repeater beside the macro where the tap is far, which keeps the macro's clock slew under 0.1 ns; synthesis and placement time the read path with that lead (the final tree gives 0.73 to 1.61 ns at clock slews of 0.05 to 0.09 ns)
   * - BIST bus into the macros
     - the controller's bus runs to all 20 wrappers, and the longer lead takes 0.4 ns more off the paths into the macros
     - placement and repair at 5.555 ns; the register stage in each wrapper that release 2.0 did not build is not built either. A trial of it took 500 registers (30,500 um2 at synthesis), and no path of the routed layout needs it (run record "Release 3.0 layout")
   * - peak_tready into the peak store
     - after the 3.1 ns input delay, peak_tready chose the data of the three-entry queue at the port, 199 loads
     - a register slice at the port: a port register and two skid entries (71 loads, every choice precomputed from registers)
   * - pixel port into the input unit
     - pix_tvalid gated the frame and row counters' carry chains
     - the next frame number and row are counted ahead every cycle, so pix_tvalid only selects
   * - row-start and valid controls
     - synthesis merges the fifteen slices' equal copies, and one register drives every prefix across the die
     - with the other fixes and the longer macro lead, the repair buffers the merged registers; no copy is kept
   * - normalizer
     - the bank's area-ratio mux sat before the s1 products, and the variance floor's before the blank compare
     - each banked setting is selected one cycle before its stage (area ratio, variance floor); a bank is never written while a beat that names it is in flight, which cfg_core asserts and the new assertions check at each use
   * - divider and subpixel fit
     - the gain's bank mux before the m1 products, and a last remainder step with a compare of its own
     - the gain is selected one cycle early; the last step takes the borrow of the same subtract as the others
   * - chord tree
     - the row enables were looked up by the bank of tag_step[5] in front of the masked adds
     - the enables are looked up one edge early from tag_step[4]
   * - row chords
     - the three-bit half-width was decoded in front of the 64 chord multiplexer bits of each slice
     - a one-hot select register, loaded with the prefix
   * - column sums
     - the first-row choice sat in front of the column adders
     - the choice follows the adders
   * - peak decision
     - the threshold's bank mux in front of the peak compare
     - the threshold is selected one cycle early in the score rows

Budgets at 5.555 ns
~~~~~~~~~~~~~~~~~~~

The budgets of section "Budgets" are taken again at 5.555 ns, with the same 5% derates and 0.19 ns of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - SRAM read path
     - Slow corner
     - Worst of table
   * - clock to read data, with the 5% derate
     - 5.56 ns
     - 5.85 ns
   * - setup of the capture flop and setup uncertainty
     - 0.54 ns
     - 0.54 ns
   * - slack in 5.555 ns with the macro on the common clock
     - -0.55 ns
     - -0.84 ns
   * - slack with the macro clock 0.70 ns ahead of its capture flops
     - +0.15 ns
     - -0.14 ns
   * - slack with the macro clock 0.90 ns ahead
     - +0.35 ns
     - +0.06 ns

Every macro therefore needs more than 0.55 ns of clock lead, and the layout aims at 0.90 to 1.20 ns with 0.70 ns as the floor. The macro's clock slew must stay under about 0.1 ns, because the clock to output grows with it. The paths into the macros lose the same lead: an address or write-data flop on the later clock has 5.555 ns less the lead, the macro's setup and 0.19 ns, about 3.9 ns at a lead of 1.2 ns, which a flop next to the macro meets with a few gates. Hold into the macros gains the lead: the 1.03 ns of data hold at the slow corner falls to about 0.1 ns at a lead of 0.9 ns, so far fewer delay cells are needed than in release 2.0.

On the west edge the 2.5 ns input delay leaves 2.87 ns of the cycle after the uncertainty, and on the east edge the 3.1 ns input delay of peak_tready leaves 2.27 ns for its input buffer, its fan-out and the port register's choice, which is why the peak port's register slice holds every other term in registers. The port budgets count from the mean clock arrival, so the clock insertion delay cancels. The row prefixes and box sums stay one-cycle recurrences at two pixels a cycle, and must close in 5.555 ns with placed wires.

RTL freeze
~~~~~~~~~~

With the fixes above, placed timing at 5.555 ns at the slow corner, with the scan flops, the clock gates, the derates, the uncertainty and the macro lead that placement now models, has no failing endpoint: the flow's placement stage reads +0.35 ns at the final outline. The figure is an estimate. The routed layout's own class table, from sign-off's parasitics, is in run record "Release 3.0 layout". Synthesis counts 19,123 registers (18,911 before) and meets 5.555 ns by its own estimate with 0.10 ns to spare. Release 3.0's RTL froze at commit 923ccd1. Both column-alignment rules hold unchanged. A pixel still enters its prefix three cycles after acceptance, and a line-buffer pixel three cycles after its read address. A bench of its own measures both on the RTL and on the synthesized and final netlists (``make alignment-sim``), and fails on copies with a stage more.

Outline
~~~~~~~

The outline is sized by the rule of section "Floorplan". At the freeze the placed standard cells with the spares took 1,916,899 um2 at release 2.0's outline, so at 66% of the core outside the macros they need 2,904,392 um2, and with the macros' 1,925,333 um2 the core is 4,829,725 um2. The core keeps release 2.0's width of 2,526.72 um and takes the area in its height, 1,912.68 um on the grid of two rows (4,832,807 um2, aspect 0.757, the placed cells at 65.9%). At the 4:3 width of 2,535.36 um the straps moved against the macros, and the via stacks of one strap under the north bar came out one cut wide, which the router's checker flagged. The die is 2,554.56 x 1,927.80 um (4,924,681 um2), within the class of 5,000,000 um2. The west and east pins keep release 2.0's order on their edges, and the south pins keep their places. The north taps move up by 15.12 um with the core's top edge, the south taps stay, and every tap keeps its x position.

Rows stop 14 um short of each macro's west and east edges, 4 um more than the halo above and below. Nets between the bands of cells above and below a macro run past it there, and at 10 um the global route kept one gcell beside CS3 one track over in every trial. The rails' via stacks are also taken out of the blocked macro corners, where they fed no cell.

Spare cells
~~~~~~~~~~~

Revision 2.1 ran short of buffers, and three nets near the ring node's address decode were read 123 to 148 um from their drivers. Each of the 81 groups now holds two BUF2, and one group stands at the centre of the ring node's address registers, four rows above them. Each group's tie cells stand one row above the middle of the inputs they tie, where at the end of the row their nets had spanned the group. ``make eco-check`` runs the metal-only ECO stage on release 3.0's layout with a check change (LOSS set also on a frame that ends with an error flag, and ID 0x4E43_0301) and all its self-tests. A first check change, a FULL bit for a saturated count of entered peaks, needed 19 A21OI near the peak store where the groups within reach hold 9, and the stage stopped on it, as it must. The change that replaced it binds 68 spares (4 rectified nets) and routes 131 nets again, with no cell added, removed, moved or resized (``make eco-check`` on this layout).

The merge map is rebuilt from release 3.0's synthesis (views/assabet_ncc_merge_map.tsv). It counts 64 register bits as constant where synthesis's note FLOW-050 counts 56. The 8 more are the pad nibbles of u_row0.word (bits 15 to 12 and 31 to 28), which the RTL itself assigns the constant 0, so synthesis never finds them constant. The other 56 are bits that logic makes constant, such as bit 1 of each square and the leading quotient bits of the subpixel fit. The note gives only its count and one example, so the two lists were compared by count, not name by name.

Power grid
~~~~~~~~~~

The grid keeps release 2.0's pitches, widths and taps. The workload's power rises with the clock, by about an eighth, and the grid is judged at the 180 MHz workload: sign-off's static drop under the 180 MHz configuration and the project's current-density check at 1.25 times that power. Release 2.0's worst layer, Metal4 under the north VSS bar, stood at 77.7% of the allowance at 160 MHz, which scales to about 87% at 180 MHz. Release run J measured 500.2 mW at the 180 MHz workload and a static drop of 0.73% on VDD (0.91% at 1.25 times), and at 1.25 times that power Metal4 stands at 87.2% of the allowance, TopMetal1 at 80.4% and the tap landings at 79.6%, so no layer passes the allowance and the grid is unchanged (``make power-grid`` on the 180 MHz run; run record "Sign-off 7").

Goals
~~~~~

The project's configuration judges release 3.0 by the die class of at most 5,000,000 um2 and a cell area of at most 2,040,000 um2 (release 2.0's 1,958,157 um2 and 4%, for the longer macro leads' repeaters, the tighter repair and the registers of the fixes). The 180 MHz configuration adds the workload's power at 180 MHz, at most 515 mW: release 2.0's 443.5 mW scaled to 180 MHz is 499 mW, and the goal leaves 16 mW for the added cells. Under the 160 MHz configuration the workload runs at 6.25 ns, so its power is not held to this goal.

One-lane derivative
-------------------

Release 3.1 adds a second part built from the same sources: the one-lane derivative, the top module assabet_ncc built with the define ASSABET_ONE_LANE (LANES = 1 in the design package). It is for systems that need half the pixel rate at a lower die cost. The two-lane block of release 3.0 stays as it is, and at two lanes the sources synthesize to release 3.0's netlist byte for byte. The derivative keeps every rule of the specification: 160 MHz at the slow corner in func and bist, scan shift at 25 MHz, the ring at 20 MHz, the port budgets, the ports, pins and edges, the 20 macros, 16 scan chains, the memory BIST, the clock gates, both column-alignment rules, five taps a rail and the grid rules at its own workload. Its limits differ in three lines only: at most 120,000 cells, a throughput of at least 995 pixels per 1,000 cycles, and a die class of 4,300,000 um2. It reads ID 0x4E43_1102 ("Assabet-NCC interface", section "Registers").

Units at one lane
~~~~~~~~~~~~~~~~~

The pixel port keeps its width and its packing of two pixels a beat, so a chip built for the two-lane block feeds the derivative with the same beats at half the beat rate. pix_tready falls for one cycle after each accepted beat, and beats are therefore at least two cycles apart ("Assabet-NCC interface", section "Frames and pixels"). Everything that works on the beat stays as it is: the line buffers and their chain, the row prefixes and their history, the column-sum read-modify-write and the box prefixes. From the chord selection on, the derivative scores one column a cycle. Column 2p (lane A) is scored in the cycle in which the two-lane block scores both columns of pair p, and column 2p + 1 (lane B) one cycle later. The prefix history and the box prefixes move only when a beat arrives, so in lane B's cycle they still hold the beat's values, and lane B reads them one entry further on.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Unit
     - At one lane
     - Why
   * - pix_in
     - as at two lanes, with pix_tready low in the cycle after each accepted beat
     - a beat is scored in two cycles
   * - line_slice, row0_prefix
     - the pair prefix and its 17-entry history stay; one chord-end select, one upper and lower register and one subtractor, with a phase bit that picks lane A or lane B
     - the history of 17 prefixes covers both columns of a pair, and a column needs the same 16 of them at either lane count
   * - chord_tree
     - one tree of 15 chords
     - one column a cycle
   * - col_sum
     - the C1 and C2 update and the box prefixes stay per pair; one pair of 15-column differences, lane A then lane B
     - as the chord selection
   * - normalizer, divider
     - one of each
     - one column a cycle
   * - score_rows, nms, subpixel_fit, peak_out
     - unchanged; a register joins lane A's score to lane B's before the score rows
     - the score rows keep two scores a word, so their memory accesses and the suppression stay per pair
   * - ring_node, cfg_cdc, mbist, clock gates
     - unchanged except the ID
     - they do not depend on the pixel rate

The memories are read and written exactly as at two lanes: one read and one write of the pair's word per beat, two edges apart, with the bit mask unused. The column-sum read-modify-write closes in 8 cycles, and the narrowest row (W = 32) is 16 beats, 32 cycles at one lane, so a column never comes round before its update is written.

Column alignment
~~~~~~~~~~~~~~~~

Both pixels of a beat enter their prefixes in the same cycle, because the prefix adds the pair. The schedule of section "Pipeline and column alignment" therefore holds unchanged for both pixels, counted from the edge t at which pix_tvalid and pix_tready accept the beat.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Edge
     - Left pixel (column 2p)
     - Right pixel (column 2p + 1)
   * - t
     - accepted; read address of pair p loaded
     - accepted with it; same read address
   * - t+1
     - the SRAMs latch the address
     - the same read
   * - t+2
     - read data captured at the SRAM pins
     - the same word
   * - t+3
     - enters prefix[15] of its row, with the arriving left pixel
     - enters prefix[16] of its row, with the arriving right pixel
   * - t+5, t+6
     - lane A's chord (t+5)
     - lane B's chord (t+6)

Each pixel enters its row's prefix three cycles after its beat is accepted, within the limit of three, and each line-buffer pixel three cycles after its read address, within the limit of four. Lane B leaves the prefix history a cycle after lane A, but that is after the prefix, where the rules do not apply, and every row's lane B leaves in the same cycle, so the rows stay column-aligned. A pixel in a later beat cannot overtake, because the next beat reaches the prefix two cycles later at the earliest, after lane B has read the history. The alignment bench measures both latencies for the left and the right pixel of every beat at both lane counts.

Cells by module
~~~~~~~~~~~~~~~

The estimate below starts from the two-lane synthesis of release 3.0, counted module by module in a counting run that keeps the hierarchy (logic cells without buffers, inverters and ties, at 5.555 ns). A module that works per column halves. The slices lose one chord-end select (32 multiplexer bits of 8 inputs each become 32 bits of 9), one chord register and one subtractor, but keep the 272 bits of prefix history, which is most of their area.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Module
     - Two lanes
     - One lane, estimate
     - Rule
   * - row_chord (15)
     - 19,115
     - 14,600
     - history stays, selection and difference halve
   * - divider
     - 14,234
     - 7,117
     - halves
   * - normalizer
     - 10,232
     - 5,116
     - halves
   * - chord_tree
     - 3,090
     - 1,550
     - halves
   * - col_sum
     - 4,790
     - 4,400
     - differences halve
   * - back_end
     - 1,395
     - 1,300
     - input register halves, score join added
   * - all others
     - 15,929
     - 15,929
     - unchanged
   * - total
     - 68,785
     - 50,012
     -

The derivative is estimated at 27% fewer logic cells than the two-lane block, not the specification's "about 40%". The difference is in what does not depend on the lane count: the prefixes and their 4,080 bits of history, the column sums, the score rows and suppression, the subpixel fit and the peak FIFO, the ring and the BIST. By the table's own rules the modules that work per column hold 37,546 of the two-lane block's 68,785 logic cells and the rest holds 31,239, so one lane can save at most 27%. By area the registers weigh more, and the same module rules take 22% off the synthesized cell area, which puts the placed standard cells at about 1.49 mm2, against 1.92 mm2 at two lanes. The estimate is checked against the derivative's first synthesis in section "Size at one lane".

Floorplan at one lane
~~~~~~~~~~~~~~~~~~~~~

The derivative has the two-lane block's data flow, so its macros keep their roles and their order: the line-buffer chain runs down column A and up column B, the column-sum macros and the score rows stand in column C, pixels enter at the west edge and peaks leave at the east edge. What one lane changes is the logic along that flow, and each region is sized from the derivative's own synthesis rather than scaled from the two-lane outline.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Region
     - What it holds at one lane
     - Size
   * - channels of columns A and B
     - two slices each: capture flops, the pair prefix with its 17-entry history, one chord-end select and one subtractor a slice. A slice synthesizes to about 31,300 um2 (36,300 at two lanes), 86% of the two-lane area, which would make a channel 155 um high
     - 150 um high (180 at two lanes), because column A's four pairs must leave a gap for the west pins; the slices' overflow goes to the spine, and the first placement fills column A to 63.0%
   * - spine
     - row0_prefix and a chord tree of 15 chords a column; one 16-bit chord leaves each slice for the spine, half the two-lane wiring; ring_node, cfg_cdc and mbist at the south end
     - the share 120 of the width left by the three columns
   * - band
     - one disk sum and one pair of box sums cross it to a single normalizer, half the two-lane wiring
     - the share 90 of that width
   * - column B, south
     - subpixel_fit and the peak FIFO, unchanged
     - below LB14, as at two lanes
   * - column C
     - col_sum in the north, the single divider, nms and the peak output registers; CS3 stands level with the channel of LB13 and LB14, so that the stacks of columns B and C do not face each other across the band
     - the gaps of column C

.. figure:: layout_1l.png

   The derivative's routed layout (``make plan-picture PART=1l``)

The three columns take 2,108.5 um of the width, and with the two edge gaps of 10.08 um the spine and the band share the rest. The columns need the height of column A, four pairs of 2 x 136.97 + 150 um with three back-to-back gaps, which leaves about 40 um for the west pins and pix_in at mid-height. Every column still has a macro at its north and south end, so the supply bars lie over macro rows as at two lanes.

Outline
~~~~~~~

The outline follows the rule of section "Floorplan": the placed standard cells fill 66% of the core outside the macros. At the derivative's freeze the first placement reads 1,507,574 um2 of standard cells with the spares (flow placement report, ``place: cell_area_um2``). At 66% they need 2,284,203 um2, and with the macros' 1,925,333 um2 the core is 4,209,536 um2. At 4:3 on the site and two-row grid that is 2,369.28 x 1,776.60 um (4,209,263 um2, the placed cells at 66.0%). With the same pin margins as the two-lane block, 13.92 um east and west and 7.56 um north and south, the die is 2,397.12 x 1,791.72 um, 4,294,968 um2, 5,032 um2 within the class of 4,300,000 um2. One more pair of rows would add 18,122 um2, so the outline has no room to grow, and the cells of later stages must fit in it. The flow's utilization check (``make check-floorplan PART=1l``) holds the placed design to this figure within 3 points.

Pins keep the two-lane block's edges and order. The west pins enter at the gap of column A, the east pins at the gap of column C and the south pins along the south edge, each spaced at two tracks where the release positions no longer fit.

Clocks
~~~~~~

The macro clocks keep the two-lane block's structure: each macro's clock is taken off the register tree and hangs from a tap chosen to lead its capture flops by 0.90 to 1.20 ns, at least 0.70 ns, with a repeater beside the macro where the tap is far. At 6.25 ns the read path needs only about 0.2 ns of lead (section "SRAM read path"), so the lead is kept for hold. Into the macros, an address or data flop on the later clock keeps 6.25 ns less the lead, the macro's setup and the uncertainty, about 4.6 ns at a lead of 1.2 ns. From the macros, the capture flop's hold at the fast corner is met by the macro's clock to output of about 1.91 ns there (fast Liberty, B_DOUT), against a lead that the fast corner shortens to about half. The port registers' clocks are discussed in section "Port register clocks".

Power grid
~~~~~~~~~~

The grid keeps the two-lane block's layers, widths and pitches, and scales with the outline: TopMetal1 straps 10 um wide at 53 um a net, Metal5 straps over the cells and stubs over the macros, the bars over the north and south macro rows, and five taps a rail at 1/6, 1/2 and 5/6 of the die width on the north edge and at 1/4 and 3/4 on the south edge. The workload power falls at one lane: every macro reads and writes once a beat, which is every second cycle, and the logic carries half the columns of the two-lane block, while the clock tree still runs every cycle. The grid is judged at the derivative's own workload by sign-off's static drop and by the project's current-density check at 1.25 times that power. The memory BIST accesses every macro in every cycle, twice as often as the workload, so the grid is also judged at the power of a BIST run (run record "Release 3.1 layout").

Spare cells
~~~~~~~~~~~

The derivative keeps release 3.0's group (six XNOR2, four NAND2, four NOR2, two inverters, an A21OI, a MUX2, two BUF2 and a scan flip-flop) and the group at the ring node's address decode. At about 1% of the placed cell area that is 48 groups (15,100 um2 of 1,507,574 um2).

Size at one lane
~~~~~~~~~~~~~~~~

The derivative's first synthesis, counted by module in the same kind of counting run as the estimate but at its own period of 6.25 ns, is compared below with the two-lane block counted at 6.25 ns too (logic cells without buffers, inverters and ties).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Module
     - Two lanes
     - One lane
     - Estimate
     - Ratio
   * - row_chord (15)
     - 18,794
     - 15,697
     - 14,600
     - 0.84
   * - divider
     - 14,110
     - 7,011
     - 7,117
     - 0.50
   * - normalizer
     - 10,156
     - 5,032
     - 5,116
     - 0.50
   * - chord_tree
     - 3,134
     - 1,523
     - 1,550
     - 0.49
   * - col_sum
     - 4,611
     - 4,253
     - 4,400
     - 0.92
   * - back_end
     - 1,395
     - 1,368
     - 1,300
     - 0.98
   * - all others
     - 16,183
     - 15,903
     - 15,929
     - 0.98
   * - total
     - 68,383
     - 50,787
     - 50,012
     - 0.74

The derivative has 25.7% fewer logic cells than the two-lane block, and its flat synthesis counts 63,665 cells against 83,237 (23.5% fewer) with 1,209,318 um2 of standard cells against 1,535,634 um2 (21.2% less). The cell limit of 120,000 is far off. The estimate was 1.5% low, almost all of it in the slices, whose one-lane chord-end select chooses among nine prefixes where the estimate counted eight. The estimate above is corrected to these figures. The specification's "about 40%" does not hold for this design, because 31,239 of the two-lane block's logic cells do not depend on the lane count (section "Cells by module"); the derivative is neither padded nor cut to meet it.

RTL freeze
~~~~~~~~~~

The derivative's first placement at 6.25 ns at the slow corner, with the scan flops, the clock gates, the derates, the uncertainty and the macro lead, read +0.538 ns in the flow's placement report, within 5% of the period without any RTL change, so its RTL froze with its first version (commit 3450a07). The outline above was sized from that placement. The latest path after routing is the row prefix of a slice: synthesis merges the slices' equal row-start registers into one, whose loads spread over every slice. It meets 6.25 ns (release run M: setup +0.209 ns at the slow corner, hold +0.094 ns at the fast corner; run records "Release 3.1 layout" and "Sign-off 8").

Port register clocks
~~~~~~~~~~~~~~~~~~~~

The spread of the port registers' clocks rose from 0.077 ns in release 2.0 to 0.361 ns in release 3.0 (run record "Sign-off 7"), and the derivative reads 0.363 ns (release run M). Within each edge the registers are close: on the two-lane layout the pixel input registers' clocks arrive within 0.17 ns of each other and the peak port registers' within 0.02 ns (flow parasitics, estimated wires). The spread is between the edges. The peak port registers sit behind the back end's clock gate, and since release 3.0 the clocks of the score-row macros SR1 and SR2 hang on the root net of that gated branch, where the tree offers them enough lead. Their buffers and wires load that net, so every register behind the gate, the peak port registers included, is clocked about 0.2 to 0.3 ns after the ungated pixel input registers.

The port budgets count from the mean arrival of the port registers' clocks, so each port path gains or loses its register's distance from the mean. The table gives the worst port paths at the slow corner with the flow's own parasitics, which read about 0.05 ns under sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port path
     - Two lanes at 5.555 ns
     - Two lanes at 6.25 ns
     - One lane at 6.25 ns
   * - pixel inputs to their registers, setup (early clock, loses)
     - 0.94
     - 1.64
     - 0.85
   * - peak_tready to the peak port registers, setup (late clock, gains)
     - 0.00
     - 0.70
     - 0.66
   * - outputs, setup (pix_tready, early clock, gains)
     - 0.50
     - 1.20
     - 1.58
   * - inputs, hold
     - 0.73
     - 0.73
     - 0.52
   * - outputs, hold
     - 0.46
     - 0.46
     - 0.54

The paths that lose by the spread keep at least 0.46 ns, and the only port path that binds, peak_tready into the peak port registers at 5.555 ns, is captured by the late clock and gains from it. Pulling the gated branch early to shrink the spread would take that gain away from the path that needs it, so the spread is kept in both parts. It stays within sign-off's bound of 0.5 ns (3% of the period with macros).

Goals
~~~~~

The project's configuration of the derivative carries three goals beside the specification's limits: the die of the frozen outline (at most 4,295,000 um2), a cell area of at most 1,600,000 um2 (the routed layout's 1,570,367 um2 with 2% for the repairs of later runs), and the workload's power at most 280 mW. The power goal comes from the two-lane block's 445.8 mW at 160 MHz: the macros' share, about 190 mW, halves because each macro is accessed once a beat, the clock tree scales with the 18% fewer registers, and the rest of the logic carries one column a cycle where the two-lane block carried two, which gives about 250 mW, with 30 mW of margin.


Release 3.2
-----------

Release 3.2 rebuilds both parts of release 3.1 with a deeper register slice at the peak port, and holds the two-lane block's pixel port registers beside their pins. The ports, pins, outlines, grids, macros, clocks, budgets and IDs are release 3.1's.

Peak port slice
~~~~~~~~~~~~~~~

The peak FIFO's store, next to the fit, sends records to the queue at the east pins against credits, one for each queue entry. A credit returns one cycle after its record is taken, from the registered take, so that peak_tready reaches neither the store nor the credit count. A credit goes round in four cycles: the pop from the store, the hop register to the east pins, the take from the port register, and the return. One record a cycle therefore needs four queue entries, the port register and three skid entries, and the store keeps the other 12 of the 16 entries. The entry count that decides drops and merges still frees an entry two cycles after its take ("Assabet-NCC interface", section "Records"), because it takes the returned credits as before. peak_tready reaches 73 endpoints: the port register's 64 data bits, peak_tvalid and peak_tlast, the slice's count and two pointers, and the registered take. Every choice behind them is worked out from registers, as in release 3.0.

Pixel port registers
~~~~~~~~~~~~~~~~~~~~

Each port budget is held by a register at the port (section "Ports and recurrences"). The two-lane block's pixel pins face the channel between LB4 and LB5, and LB4 stands 10 um from the west core edge. When the placer put some of the 24 pixel input registers on the far side of LB4, their nets turned round the macro through that strip, together with row0's and LB4's slice nets, and the global route overflowed there. The flow therefore places every flop that a pix_ pin drives or is driven by in the row beside its pin, packed inward from the core edge, and holds it there through both global placements, as it holds the macros' capture flops (flow/port_flops.tcl). The derivative's channel between LB4 and LB5 holds six rows, and its routes had no overflow at the west edge, so its registers are left to the placer (flow/settings_1l.tcl).

Spare cells
~~~~~~~~~~~

The spare groups keep their number, mix and rule in both parts, and sit among the new placement. The metal-only check change of section "Spare cells" under release 3.0 does not fit the new two-lane layout: it reads u_back.u_peak_out.p0_flags[1] 295 um from its driver, and no free buffer or inverter pair lies within 100 um of that driver. ``make eco-check`` therefore stays with release 3.0's layout (commit f22c08e), and no metal-only change has been tried on release 3.2's spares. The merge map that goes with the hand-off (views/assabet_ncc_merge_map.tsv) is rebuilt from release 3.2's synthesis: of the RTL's 19,722 register bits, 64 are constant, 19,049 kept, 73 kept inverted and 536 merged.

Results
~~~~~~~

At 5.555 ns the two-lane layout keeps +0.080 ns of setup at the slow corner, on the read of SR1 into its capture flop, and peak_tready into the port register keeps +0.260 ns. Its closest hold is the pixel input registers beside their pins, +0.058 ns at the fast corner. The derivative keeps +0.409 ns of setup at 6.25 ns and +0.105 ns of hold. The port registers' clocks now spread by 0.276 ns in the two-lane block and 0.177 ns in the derivative, less than in release 3.1 (section "Port register clocks"). The figures are sign-off's, from the record runs of run record "Release 3.2 layout" and from release run N (run record "Sign-off 9").
