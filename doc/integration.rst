Assabet-NCC integration notes
=============================

Assabet-NCC is delivered as one hard block in IHP SG13G2 that sits behind the chip's frame buffer. Pixels come in on the west edge from the adjacent neighbour, peak records leave on the east edge, and the register ring, test, clock and reset ports are on the south edge. The block's behaviour is specified in "Assabet-NCC interface" and its construction in "Assabet-NCC plan". These notes give what you need to place, supply, time and test it in the chip.

Changes in release 3.2
----------------------

Release 3.2 rebuilds both parts of release 3.1 and replaces them in the chip. The outlines, pins, taps, ports, port budgets, clocks, resets, register map and IDs stay as they are. The peak port now takes a record in every cycle while peak_tready stays high, as "Assabet-NCC interface", section "Records", states, with the same latency, entry count, drops and merges. The hand-off views of both parts, the scan chains and the power figures are renewed from the new layouts, and the table below gives the chain lengths of release 3.2.

Release 3.1: the one-lane derivative
------------------------------------

Release 3.1 keeps the two-lane block of release 3.0 unchanged and adds the one-lane derivative, a second hard block built from the same sources with one pixel lane. Use it where half the pixel rate is enough and a smaller die pays. The derivative's views are committed in views/1l/ and built by ``make handoff PART=1l`` into build/1l/handoff/, with the same file names as the two-lane block's.

The chip keeps everything that it sees of the two-lane block except what is listed below: the port names and widths, the edge of every pin and the order of the pins along each edge, the AXI4-Stream protocol of both ports with the same beat packing, the records, the register map and the ring protocol, the clocks (core_clk at 160 MHz in func and bist, 25 MHz in shift, ring_clk at 20 MHz), the resets and their minimum lengths, the test pins, the 16 scan chains and the memory BIST, the supply nets and layers with five taps a rail, and the port budgets in ns (west 2.5, east 3.1, south 20).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Two-lane block
     - One-lane derivative
   * - die
     - 2,554.56 x 1,927.80 um, 4,924,681 um2
     - 2,397.12 x 1,791.72 um, 4,294,968 um2
   * - core
     - 13.92 to 2,540.64 um in x, 7.56 to 1,920.24 um in y
     - 13.92 to 2,383.20 um in x, 7.56 to 1,784.16 um in y
   * - west pins (pixel input)
     - 944.90 to 983.54 um, 0.84 um apart
     - 881.58 to 910.98 um, 0.84 um apart
   * - east pins (peak output)
     - 1,033.94 to 1,437.14 um, 3.36 um apart
     - 1,031.10 to 1,086.54 um, 0.84 um apart
   * - south pins
     - release 2.0's places
     - 1,172.16 to 1,224.96 um, 0.96 um apart
   * - north taps (VDD at y, VSS at y)
     - x = 425.76, 1,277.28, 2,128.80 um; VDD 1,904.80, VSS 1,856.80
     - x = 399.36, 1,198.56, 1,997.76 um; VDD 1,768.72, VSS 1,720.72
   * - south taps (VDD at y, VSS at y)
     - x = 638.88, 1,916.16 um; VDD 95.00, VSS 31.00
     - x = 599.52, 1,798.08 um; VDD 95.00, VSS 31.00
   * - throughput
     - two pixels a cycle
     - one pixel a cycle
   * - pixel port acceptance
     - pix_tready high except in reset, configuration load and BIST
     - also low in the cycle after each accepted beat, so a beat is taken at most every second cycle
   * - ID register
     - 0x4E43_0102
     - 0x4E43_1102
   * - end-of-frame record taken, with the FIFO otherwise empty
     - at the 59th core_clk edge after the last beat's
     - at the 60th
   * - scan chains
     - 16 of 1,183 to 1,195 flops
     - 16 of 969 to 976 flops
   * - integration constraints
     - views/assabet_ncc_*.sdc (180 MHz) and _160_*.sdc
     - views/1l/assabet_ncc_*.sdc (160 MHz)

The derivative's workload power, tap currents and maps are given beside the two-lane block's in "Assabet-NCC power hand-off". Software tells the parts apart by the ID register. A source that holds pix_tvalid high has a beat taken in every second cycle, so the adjacent neighbour needs no change beyond honouring pix_tready as AXI4-Stream requires.

Changes in release 3.0
----------------------

Release 3.0 is the block's 180 MHz grade. It replaces release 2.0 and revision 2.1 in the chip, and one layout serves both grades: it is signed off with core_clk at 5.555 ns (180 MHz) and under the 160 MHz limits at 6.25 ns. Its function is revision 2.1's, so the end-of-frame record has the LOSS bit and ID reads 0x4E43_0102. For the chip, the following changed:

* The die is 15.12 um taller (2,554.56 x 1,927.80 um against 2,554.56 x 1,912.68 um, 4,924,681 um2). The core runs from 13.92 um to 2,540.64 um in x and from 7.56 um to 1,920.24 um in y.
* The north taps stand 15.12 um higher (VDD at y = 1,904.80 um, VSS at 1,856.80 um) at the same x positions, and the south taps are unchanged (section "Supply taps").
* The pins keep their edges and their order along each edge. The west pins stand 0.84 um apart as before, 2.94 to 12.18 um higher than in release 2.0 (944.90 to 983.54 um). The east pins stand 3.36 um apart again, between 1,033.94 and 1,437.14 um, because the gap in the east macro column is taller. The south pins are unchanged.
* The workload's power at 180 MHz is about an eighth above release 2.0's, and the tap currents rise with it ("Assabet-NCC power hand-off" gives both grades).
* The integration constraints come in two sets: views/assabet_ncc_func.sdc, _shift.sdc and _bist.sdc for the 180 MHz grade, and views/assabet_ncc_160_func.sdc, _160_shift.sdc and _160_bist.sdc for the 160 MHz limits. The Liberty models and the LEF abstract serve both.
* The scan chains are 16, of 1,180 to 1,195 flops, and the chain list is rebuilt from the new layout.

Unchanged are the ports, the port budgets in ns (west 2.5, east 3.1, south 20), the drivers and loads, the latency of both streams, the AXI4-Stream behaviour of both ports, the clocks and resets, the supply nets and layers with five taps a rail, the memory BIST and the register map. The peak port now has a register slice behind peak_tready ("Assabet-NCC interface", section "Records"), with the same latency and protocol, and peak_tlast is 0 while peak_tvalid is low. The 81 groups of spare cells have no port. As in release 2.0, the block is delivered without metal fill.

Changes in release 2.0
----------------------

Release 2.0 replaces release 1.1 and revision 1.2 in the chip. Its function is revision 1.2's: a score equal to THRESHOLD counts as a peak, and ID reads 0x4E43_0101. For the chip's floorplan and wiring, the following changed:

* The die is 20.64 um narrower and 15.12 um lower (2,554.56 x 1,912.68 um against 2,575.20 x 1,927.80 um), and the core shrinks by the same amounts.
* The supply taps move with the die: the north taps lie 15.12 um lower and 3.36, 10.56 and 17.28 um further west, and the south taps 4.80 and 15.36 um further west (section "Supply taps").
* The east pins keep their order and move 20.64 um west with the die edge, but now stand 0.84 um apart between 1,114.26 and 1,169.70 um (release 1.1: 3.36 um apart between 1,034.04 and 1,437.24 um), because the gap in the east macro column no longer holds release 1.1's span. The pixel pins on the west edge keep their order and stand 0.84 um apart, between 942.06 and 971.46 um (release 1.1: 945.00 to 983.64 um), because the gap in the west macro column is shorter. The south pins keep their places.
* The scan chains are 16 as before, but of 1,178 to 1,181 flops (release 1.1: 1,220 or 1,221), because synthesis now merges registers that are copies of others (the block's function is unchanged).
* The hand-off views are rebuilt from the new layout, so the clock insertion, the timing arcs and the integration constraints' numbers differ from release 1.1's.

Unchanged are the ports, their edges, layers and order along each edge, the pin size, the supply nets and layers with five taps a rail, the port budgets, drivers and loads, the clocks and resets, the number of scan chains and the memory BIST. The 80 groups of spare cells inside the block have no port and need nothing from the chip.

Changes in revision 2.1
-----------------------

Revision 2.1 is a metal-only change of release 2.0. It adds the LOSS bit to the end-of-frame record and makes ID read 0x4E43_0102 ("Assabet-NCC interface", sections "Records" and "Registers"). It is made in release 2.0's spare cells, so every cell, fill cell and tie cell of release 2.0 stays in its place and keeps its master, and the masks below Metal1 are release 2.0's.

* Masks. The mask comparison of the two GDS files finds differences on Metal2 to Metal5 and Via1 to Via4 only. Activ, GatPoly, Cont, the implants, NWell and every other layer of the kit's map, Metal1 and TopMetal1 included, are release 2.0's (``make revision-checks``, run record "ECO 2"). The block has no metal fill of its own.
* Timing. The ID's new decode reads ring_in_data inside the block, so the setup time that the Liberty models give for ring_in_data[7:0] grows by up to 1.65 ns at the slow corner (table maximum 4.39 ns in release 2.0 against 6.04 ns), well inside the south budget of 20 ns. The arcs of peak_tdata move by 3 ps or less, and the clock arrivals in the integration constraints by up to 5 ps. Use the views of revision 2.1 (views/r21), whose LEF abstract is release 2.0's.
* Test. The scan chains are release 2.0's. Test patterns made for release 2.0 do not hold for revision 2.1, because the captured values of the store entries' bit 2 and the read register's bits 0 and 1 change. The two cells whose outputs the change cut off, and the unused spare cells, are untestable.
* Power. The workload's power, the static drop and the tap currents of revision 2.1 are given in "Assabet-NCC power hand-off".

The block is delivered without metal fill, and the kit's density rules and extra DRC rules were not run at block level (sign-off's note in run record "Sign-off 6"), so the chip's fill and density checks must cover the block for release 2.0 and revision 2.1 alike.

Outline and pins
----------------

The die of release 3.0 is 2,554.56 x 1,927.80 um (4,924,681 um2, an aspect ratio of 1.325). The core runs from 13.92 um to 2,540.64 um in x and from 7.56 um to 1,920.24 um in y, so the die is the core with a pin margin of 13.92 um at the east and west edges and 7.56 um at the north and south edges. The block routes its signals on Metal2 to Metal5 and uses Metal1 to TopMetal1 for its power grid, so you must not route on Metal1 to TopMetal1 over the block. TopMetal2 belongs to the chip and is free over the block.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - Side
     - Ports
     - Layer
     - Pins
   * - west
     - pix_tdata[31:0], pix_tvalid, pix_tready, pix_tuser, pix_tlast
     - Metal3
     - 36
   * - east
     - peak_tdata[63:0], peak_tvalid, peak_tready, peak_tlast
     - Metal3
     - 67
   * - south
     - core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0], test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - Metal2
     - 56
   * - north
     - supply taps only
     -
     -

Each signal pin is 0.2 um wide and 0.8 um deep at the die edge. The pixel pins stand between LB4 and LB5, opposite the gap in the west macro column, and the peak pins opposite the gap in the east column. The clocks, resets, ring and test controls stand under the south end of the spine, between the west and middle macro columns, and the scan pins are spread along the south edge, each chain's input beside its output. The exact positions are those of the LEF abstract (views/assabet_ncc.lef).

Supply taps
-----------

VDD and VSS each enter the block through five taps on TopMetal1, three on the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge at 1/4 and 3/4. Your TopMetal2 straps land on them through TopVia2. No other supply connection exists. At each position the tap of the outer bar's net stands nearer the die edge: VDD on the north edge and VSS on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 30

   * - Net
     - Edge
     - Landing centres (x), in um
     - Landing (y), in um
   * - VDD
     - north
     - 425.76, 1,277.28 and 2,128.80
     - 1,882.80 to 1,926.80
   * - VSS
     - north
     - 425.76, 1,277.28 and 2,128.80
     - 1,834.80 to 1,878.80
   * - VDD
     - south
     - 638.88 and 1,916.16
     - 65.00 to 125.00
   * - VSS
     - south
     - 638.88 and 1,916.16
     - 1.00 to 61.00

Each landing is 16 um wide and spans its bar's height. The bars are slit lengthwise into two fingers, and the landing is solid metal across the slit. The LEF abstract leaves each landing open on TopMetal1 and obstructs the rest of TopMetal1. The current of each tap and the least number of TopVia2 cuts on each landing, at 70% of the 10 mA a cut that the process allows, are given in "Assabet-NCC power hand-off", section "Tap currents". You should fill each landing with cuts rather than place only that minimum, because the cuts' resistance adds to the drop below.

IR budget
---------

The drops of the levels add. The requirement allows 2% of the supply at 1.25 times the workload power for the whole path from the chip's supply to the cells. Sign-off holds each tap landing at the supply and measures the block's own drop from there, against a limit of 1.6% at the workload power. What the block uses and what is left for your TopVia2 cuts and TopMetal2 grid are given in "Assabet-NCC power hand-off", section "Power and supply current", for the release run.

Port timing
-----------

Every port is registered inside the block, and the outputs come straight from flops. The budgets count from the mean arrival of the block's clock at the port registers, not from the clock pin. The integration constraints (views/assabet_ncc_func.sdc, _shift.sdc and _bist.sdc) write each budget with that arrival as a number, for each corner.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 54

   * - Interface
     - Clock
     - Budget
     - What the chip must meet
   * - pixel input, west
     - core_clk
     - 2.5 ns
     - inputs valid at most 2.5 ns after the clock edge at the registers, and pix_tready captured with at most 2.5 ns of external delay before the next edge
   * - peak output, east
     - core_clk
     - 3.1 ns
     - peak_tready valid at most 3.1 ns after the edge, and the peak outputs captured with at most 3.1 ns of external delay
   * - ring, south
     - ring_clk
     - 20 ns
     - the same rule with 20 ns
   * - test, south
     - core_clk
     - 20 ns
     - the same rule with 20 ns, at the 25 MHz shift clock

The minimum input and output delays are 0 ns. You must therefore hold each input until after the clock edge at the registers, and your capture flops must not need hold time beyond that edge.

The block's constraints assume the following drivers and loads at its ports. Your cells must be at least as strong, and your loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Driving cell
     - Load on outputs
   * - west and east
     - sg13g2_buf_4
     - 20 fF
   * - south
     - sg13g2_buf_4
     - 50 fF

Clocks and resets
-----------------

core_clk runs at 180 MHz (5.555 ns) in function and memory BIST in the 180 MHz grade, or at 160 MHz (6.25 ns) under the 160 MHz limits, and at 25 MHz in scan shift. ring_clk runs at 20 MHz and is asynchronous to core_clk, so no phase relation between them is needed. Both resets (core_rst_n and ring_rst_n) are active low. They may be asserted and released asynchronously, in either order, because the block synchronizes each release itself. Each reset must stay low for at least 4 ring_clk and 8 core_clk cycles (200 ns at the specified clocks), and both clocks must run while it is low, so that the other domain sees it and both ends of each crossing are cleared.

After core_rst_n rises, the core loads the committed configuration from the ring domain, and pix_tready rises at most 12 core_clk cycles plus 6 ring_clk cycles later if ring_rst_n is high. After ring_rst_n rises, the first ring byte may be sampled at the fourth rising edge of ring_clk.

Scan and BIST
-------------

Scan uses 16 chains of 1,183 to 1,195 flops (969 to 976 in the one-lane derivative), from scan_in[n] to scan_out[n]. Set test_mode to 1 and run core_clk at 25 MHz. In test mode the ring domain runs on core_clk, every clock gate is open and both resets act directly from their pins. scan_en selects shift (1) or capture (0). The chain list, with the order of the flops from scan_in to scan_out and the inversions, is a hand-off file. test_mode must be held at 0 in function and BIST.

Memory BIST tests both ports of all 20 SRAMs with March C- and solid and checkerboard data. You start it through the ring registers with BIST_START while no frame is in progress, and it takes at most 4,000 core_clk cycles. STATUS then shows BIST_DONE and BIST_FAIL, and BIST_FAIL_MAP has one bit for each macro whose read data ever differed. The register map and the rules for a start that meets a frame are in "Assabet-NCC interface", section "Memory BIST".

Hand-off views
--------------

``make handoff`` builds every view from the final layout into build/handoff/. The LEF abstract, the Liberty models and the integration constraints of release 3.0 are also committed in views/, and sign-off checks that they equal the ones that it rebuilds. The views of release 1.1 and revision 1.2 are those of commit 5c295f9.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Use it for
   * - assabet_ncc.gds
     - the final layout with the SRAM and cell layouts merged
     - the chip's GDS merge, DRC and LVS
   * - assabet_ncc.lef
     - outline, every signal pin on its edge and layer, the ten tap landings as VDD and VSS pins on TopMetal1, obstructions on Metal1 to TopMetal1, TopMetal2 free
     - floorplanning, placement and routing of the chip
   * - assabet_ncc_slow.lib, _typ.lib, _fast.lib
     - timing models in function mode: setup and hold of each input and clock to output of each output against core_clk and ring_clk at the block's pins, with the clock insertion inside, and the pin capacitances
     - the chip's timing at the slow, typical and fast corners
   * - assabet_ncc.v
     - the final netlist without physical-only cells or supply pins
     - simulation and the chip's netlist
   * - assabet_ncc_physical.v
     - the final netlist with every cell and the supply pins
     - the chip's LVS
   * - assabet_ncc_typ.spef, _slow.spef, _fast.spef
     - extracted parasitics; the corner's capacitance factor stands in the C_UNIT line
     - flat timing of the block inside the chip
   * - assabet_ncc_scan.txt
     - each chain's scan_in and scan_out, length and flops in order
     - the chip's test program
   * - assabet_ncc_func.sdc, _shift.sdc, _bist.sdc
     - the clocks, the port budgets with their reference arrivals as numbers, and each mode's case analysis
     - the block's ports in the chip's constraints

The Liberty models' delay arcs carry no derate, and their setup and hold arcs carry the block's own derates. Apply your on-chip variation to the delays only. The early clock-to-output delays stand in groups of their own. Each model was written with only its corner loaded, and its arcs agree with flat timing of the block on the same parasitics within 2 ps or 0.5%. Sign-off extracts the block itself, and its parasitics differ from the flow's. Against flat timing on sign-off's parasitics of release run C (run record "Sign-off 4"), the slow model asks up to 67 ps less setup of an input and gives clock-to-output delays up to 40 ps later (at the fast corner, 25 ps less setup and 17 ps later outputs). You should therefore keep 70 ps of setup margin on paths into the block's inputs and 40 ps of hold margin on paths from its outputs.

What was not characterized
--------------------------

The timing models cover function mode only. Shift and BIST are timed at the chip level with the integration constraints of those modes and the netlist. The models have no power or noise data, and no model was written at the SRAM's typical-only figures beyond what the kit's typical Liberty gives. The views were read back and checked against the block's own layout, but no chip-level placement, routing or LVS with them has been run.
