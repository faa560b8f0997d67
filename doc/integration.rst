Assabet-NCC integration notes
=============================

Assabet-NCC is delivered as one hard block in IHP SG13G2 that sits behind the chip's frame buffer. Pixels come in on the west edge from the adjacent neighbour, peak records leave on the east edge, and the register ring, test, clock and reset ports are on the south edge. The block's behaviour is specified in "Assabet-NCC interface" and its construction in "Assabet-NCC plan". These notes give what you need to place, supply and time it in the chip.

Outline and pins
----------------

The outline is a rectangle of about 4:3, wider than tall, fixed at RTL freeze: the die is 2,567.52 x 2,143.26 um (5,502,902 um2) and the core 2,547.36 x 1,912.68 um, from 10.08 um to 2,557.44 um in x and from 139.86 um to 2,052.54 um in y. The run record "Floorplan 3" derives it. The block routes its signals on Metal1 to Metal5 and uses TopMetal1 for its power grid over the whole core, so the chip must not route on Metal1 to TopMetal1 over the block. TopMetal2 belongs to the chip and is free over the block.

.. list-table::
   :header-rows: 1
   :widths: 12 72 16

   * - Side
     - Ports
     - Pins
   * - west
     - pix_tdata[31:0], pix_tvalid, pix_tready, pix_tuser, pix_tlast
     - 36
   * - east
     - peak_tdata[63:0], peak_tvalid, peak_tready, peak_tlast
     - 67
   * - south
     - core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0], test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - 56
   * - north
     - supply taps only
     -

Signal pins lie on Metal3 on the west and east edges and on Metal2 on the south edge. Their positions along each side are those of the final DEF; the pixel pins stand between LB4 and LB5, opposite the gap in the west macro column, and the peak pins opposite the gap in the east column.

Supply taps
-----------

VDD and VSS each enter the block through five taps on TopMetal1, and the chip's TopMetal2 straps land on them. No other supply connection exists.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Edge
     - Taps a rail
     - Position along the width
   * - north
     - 3
     - 1/6, 1/2 and 5/6
   * - south
     - 2
     - 1/4 and 3/4

At each position the tap of the outer bar's net stands nearer the die edge: VDD on the north edge and VSS on the south edge. The landings' centres are, in um:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Net
     - North (y)
     - South (y)
   * - VDD
     - x 428.16, 1,284.00 and 2,139.36 (y 2,124.26)
     - x 641.76 and 1,925.76 (y 95.00)
   * - VSS
     - x 428.16, 1,284.00 and 2,139.36 (y 2,084.26)
     - x 641.76 and 1,925.76 (y 31.00)

Each tap landing is 16 um wide and spans its bar's height (36 um north, 60 um south); each bar is slit lengthwise into two fingers, and the landing bridges the slit. A south tap carries up to 96 mA at the workload power and 120 mA at 1.25 times it (run record "Power grid 2"), so the chip must place at least 18 TopVia2 cuts on each landing to stay under 70% of the kit's TopVia2 limit. The measured current of each tap at the workload is handed over with the IR and current-density maps.

IR budget
---------

The static drop in the block is held to 1.6% of the supply at the workload power, which is 2.0% at 1.25 times that power. In a hierarchy the drops of the levels add, so the chip's own grid must fit in the remainder of 2% at 1.25 times the workload power. That remainder is 2% minus 1.25 times the drop that the block measures. If the block reached its limit nothing would remain, so you must take the chip's share from the block's measured figure in the run records. The plan's estimate for the block is about 12.8 mV at 1.20 V (1.07%), which would leave about 0.67% for the chip. That figure is not yet a measured result.

Port timing
-----------

Every port is registered inside the block, and the outputs come straight from flops. The budgets are relative to the clock edge at the block's clock pin, and the Liberty views contain the block's clock insertion delay.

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
     - inputs valid at most 2.5 ns after the clock edge, and pix_tready captured with at most 2.5 ns of external delay before the next edge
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

The minimum input and output delays are 0 ns. The chip must therefore hold each input until after the clock edge at the block pin, and its capture flops must not need hold time beyond that edge.

Clocks and resets
-----------------

core_clk runs at 160 MHz in function and memory BIST, and at 25 MHz in scan shift. ring_clk runs at 20 MHz and is asynchronous to core_clk, so the chip needs no phase relation between them. Both resets (core_rst_n and ring_rst_n) are active low. They may be asserted and released asynchronously, because the block synchronizes each release itself. Each reset must stay low for at least 4 ring_clk and 8 core_clk cycles (200 ns at the specified clocks), and both clocks must run while it is low, so that the other domain sees it and both ends of each crossing are cleared.

test_mode must be held at 0 in function and BIST. It is set to 1 only for scan, with core_clk at 25 MHz. In test mode the ring domain runs on core_clk and both resets act directly from their pins.

What the chip provides
----------------------

The block's SDC assumes the following drivers and loads at its ports. The chip's cells must be at least as strong, and its loads no larger.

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

The chip also provides the TopMetal2 straps and TopVia2 cuts on each tap, the clocks and resets with the timing above, and test_mode held static outside scan.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - the final layout with the SRAM macros merged
   * - LEF
     - the abstract with outline, pins, taps and obstructions
   * - Liberty
     - one timing model for each sign-off corner (slow and fast), and one typical for power
   * - netlist
     - the final netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics for each corner
   * - SDC
     - one for each mode (func, shift and bist)
   * - tap currents
     - the current of each tap at the workload power
   * - IR and current-density maps
     - the static drop and the current density of each rail at the workload power
