Release 3.1 layout: the one-lane derivative
===========================================

The one-lane derivative has a layout of its own, built by the same scripts under build/1l with the settings of flow/settings_1l.tcl. This record gives the trials that ended in the derivative's final layout. Each trial ran the flow from the RTL to the GDS at 6.25 ns in a folder of its own. Unless a row says otherwise the figures are the flow's own (``build/1l/eco/summary.txt``), which read a few tens of ps under sign-off's.

Outline and first routes
------------------------

The first placement, at a guessed outline of 4,183,000 um2, read 1,507,574 um2 of standard cells with the spares and +0.538 ns of setup slack. The outline was then sized from it at 66% (plan, section "One-lane derivative"), and the RTL froze with its first version.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Trial
     - Overflow (tracks)
     - Router violations
     - Result
   * - frozen outline, stack space of 230 um in column C as at two lanes
     - 10
     - 0
     - CS3 stood 39 um above LB13's lower edge across the band, and the band's north-to-south nets overflowed at that corner
   * - CS3 level with the channel of LB13 and LB14 (stack space 186 um)
     - 0
     - 0
     - setup +0.027 ns, hold +0.086 ns; sign-off slack +0.121 ns, hold +0.087 ns; the whole sign-off run failed grid, ir and lvs (below)
   * - one via stack kept on each rail piece whose stacks all lay in blocked corners, all of them kept
     - 1
     - 0
     - one gcell in the strip east of SR1 one track over
   * - the same with the columns 5 um further from the core's east and west edges
     - 1
     - 8
     - the straps moved against the macros of column A, and 8 TopVia1 arrays came out one cut short; the band overflowed again
   * - one stack kept on each such piece, the one nearest its middle
     - 0
     - 0
     - setup +0.123 ns, hold +0.089 ns; sign-off's grid check still found one Metal5 strap piece in the band cut off, whose stacks all lay in corners too
   * - the same rule applied to Metal5 strap pieces as well (19 stacks kept)
     - 0
     - 0
     - setup +0.122 ns, hold +0.090 ns; sign-off grid passes, setup +0.209 ns, hold +0.072 ns, 240.3 mW (record run, build/1l/so-record)

The whole sign-off run on the second trial (``signoff run signoff/assabet_ncc_1l.toml``, build/1l/signoff-full) passed 27 checks, with setup +0.121 ns, hold +0.087 ns, 240.3 mW at the workload and DRC clean, and failed these::

   FAIL  grid   fail connected/VDD: 1338 pins and shapes are cut off: FILLER_386_3298/VDD, ...
   FAIL  lvs    fail opens: 1 opens: VDD is in 19 pieces, the smallest with tie_hi_2090/VDD (1600.32, 1476.09), ...
   ERROR ir     error drop/VDD: VDD is not in one piece; see the check grid
   ERROR record (no figures recorded yet for this configuration)

Every cut-off pin lay between x = 1,590 and 1,640 um, in the band between columns B and C, and within about 30 um of a macro's upper or lower edge. There the band's rows run only between the halos of the two columns, and both VDD straps that cross the band (at x = 1,590.67 and 1,643.67 um) lie in blocked macro corners. The flow takes the rails' via stacks out of those corners (plan, section "Release 3.0"), so those rail pieces kept no stack at all. At two lanes the band is twice as wide and every piece keeps a stack in the middle. The flow now keeps one stack on each rail piece and each Metal5 strap piece that would otherwise lose all of them, the one nearest the piece's middle, which in the derivative is 19 stacks. The two-lane block has no such piece, and its final DEF is unchanged (SHA-256 571697e0...).

Region fill
-----------

The flow's region report of the frozen layout (placed cells against the free area of each region):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Region
     - Cells (um2)
     - Free (um2)
     - Fill
   * - column A
     - 312,483
     - 496,565
     - 62.9%
   * - spine
     - 154,981
     - 243,696
     - 63.6%
   * - column B
     - 408,055
     - 574,781
     - 71.0%
   * - band
     - 114,376
     - 183,150
     - 62.4%
   * - column C
     - 580,189
     - 785,738
     - 73.8%

The latest paths are the row prefixes of the slices, where synthesis has merged the slices' equal row-start registers into one whose loads spread over all fifteen slices. They meet 6.25 ns with about 0.12 ns to spare.

BIST power
----------

The memory BIST accesses every macro in every cycle, and the one-lane workload only in every second cycle. Sign-off's power and drop checks were run on a copy of the derivative's configuration whose workload is the bench's bist run, over the first BIST (11.5 to 29.5 us), on the final layout (build/1l/so-bistpower)::

   power_mw=302.6  macro_power_mw=141.6  clock_power_mw=38.3  ir_drop_pct=0.54

The workload reads 240.3 mW (macros 49.3 mW). ``make power-grid PART=1l POWER_SIGNOFF_DIR=build/1l/so-bistpower`` judges the grid at 1.25 times the BIST power: static drop 0.67% on VDD and 0.68% on VSS, and the worst layer is Metal1 at 69.4% of its allowance (48.6% of the LEF's DC limit), so the grid holds at both powers.

Not run here: any trial of a synthesis that keeps one row-start register a slice.
