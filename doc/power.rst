Assabet-NCC power hand-off
==========================

Assabet-NCC takes VDD and VSS through five taps a rail on TopMetal1, three on the north edge and two on the south edge, and the chip's TopMetal2 straps land on them through TopVia2. The tap positions are given in "Assabet-NCC integration notes", section "Supply taps". Inside the block, wide TopMetal1 bars over the macro rows at the north and south ends of the core join the taps to TopMetal1 straps that run north to south over the core, and via stacks from the straps feed the Metal1 rails and the macros. This document gives the current of each tap, the static IR drop inside the block and the current density in each layer of its grid, so that you can size the chip's straps and the vias onto the taps.

Power and supply current
------------------------

The power is the one that sign-off's power check measures over its workload, which is three back-to-back frames of 512 x 64 pixels at 180 MHz (core_clk at 5.555 ns, the 180 MHz configuration's run), at the full rate of two pixels a cycle. Section "At the 160 MHz limits" gives the same figures with core_clk at 6.25 ns. The switching activity comes from a simulation of the final netlist without cell delays, so glitch power is not included. The grid is sized for 1.25 times this power, and every current below is given at both.

.. include:: power/summary.rst

The drop comes from a static analysis in which each tap is held at an ideal supply. It covers the block alone, and the drop of your grid up to the taps adds to it. The two together must stay within 2% at 1.25 times the workload power, as "Assabet-NCC integration notes", section "IR budget", describes.

Tap currents
------------

A tap's current is the current that leaves the tap's landing into the block's grid. The load sets the split between the taps. Because the TopMetal1 straps are fed from both ends and the load's centre lies close to the middle of the core, each edge supplies about half of each rail, so the two south taps carry more than the three north taps.

.. include:: power/taps.rst

The taps of each net sum to the supply current that the run's power draws (416.4 mA at 499.7 mW in release run N), which shows that every landing of the table is where the analysis fed the grid.

The last column gives the fewest TopVia2 cuts that you must place on each 16 um landing. With that many cuts, the tap's current at 1.25 times the workload power stays under 70% of the 10 mA a cut that the process allows for TopVia2.

IR drop maps
------------

Each map shows the static drop at the cells' supply pins at the workload power, the largest in each 8 um square. On VSS the drop is the rise above ground. Full scale (red) is 19.2 mV, the block's limit of 1.6% of 1.20 V. The macros are drawn in grey, and the dots on them are their own supply pins.

.. list-table::
   :widths: 50 50

   * - .. image:: power/ir_VDD.png
     - .. image:: power/ir_VSS.png

Current density
---------------

The limits are the maximum DC currents for 11 years at 105 C in "SG13G2 Process Specification", Rev. 1.2, section 2.15. A wire is held to a current per um of its width, and a via array to a current for each cut, as the table lists. A wire no wider than 0.36 um on Metal1, or 0.3 um on Metal2 to Metal5, is held instead to a fixed current of 0.36 mA on Metal1 and 0.6 mA on Metal2 to Metal5. The grid must stay under 70% of each limit at 1.25 times the workload power.

The table gives the worst segment or via array of each layer against that 70%. The tap landing row takes each tap's whole current across the width of its landing.

.. include:: power/density.rst

Current inside the cells' own Metal1 pins is left out, because the cell library answers for it. Metal2 and Metal3 hold only the pads of the via stacks, through which the current passes straight from cut to cut, so they have no row and no map. TopVia2 and TopMetal2 belong to the chip.

In each map, a pixel of 8 um shows the largest share of the allowed current within it, for VDD and VSS together. Full scale (red) is 70% of the limit, so a layer that stays within its allowance shows no red.

.. list-table::
   :widths: 33 33 34

   * - .. image:: power/density_Metal1.png
     - .. image:: power/density_Metal4.png
     - .. image:: power/density_Metal5.png
   * - .. image:: power/density_TopMetal1.png
     - .. image:: power/density_Via1.png
     - .. image:: power/density_Via2.png
   * - .. image:: power/density_Via3.png
     - .. image:: power/density_Via4.png
     - .. image:: power/density_TopVia1.png

At the 160 MHz limits
---------------------

The same layout was signed off under the specification's 160 MHz limits in the same release run, with the workload at 6.25 ns. Its supply figures, tap currents, drop maps, current densities and density maps follow, drawn to the same scales as above.

.. include:: power/160/summary.rst

.. include:: power/160/taps.rst

.. list-table::
   :widths: 50 50

   * - .. image:: power/160/ir_VDD.png
     - .. image:: power/160/ir_VSS.png

.. include:: power/160/density.rst

.. list-table::
   :widths: 33 33 34

   * - .. image:: power/160/density_Metal1.png
     - .. image:: power/160/density_Metal4.png
     - .. image:: power/160/density_Metal5.png
   * - .. image:: power/160/density_TopMetal1.png
     - .. image:: power/160/density_Via1.png
     - .. image:: power/160/density_Via2.png
   * - .. image:: power/160/density_Via3.png
     - .. image:: power/160/density_Via4.png
     - .. image:: power/160/density_TopVia1.png

One-lane derivative
-------------------

The one-lane derivative has its own layout, grid and taps ("Assabet-NCC integration notes", section "Release 3.1: the one-lane derivative"). Its workload is the same three frames at its full rate of one pixel a cycle, with core_clk at 6.25 ns. Each macro is accessed once a beat, every second cycle, so the macros draw about a third of their two-lane power. Its supply figures, tap currents, drop maps, current densities and density maps follow, drawn to the same scales as above.

.. include:: power/1l/summary.rst

.. include:: power/1l/taps.rst

.. list-table::
   :widths: 50 50

   * - .. image:: power/1l/ir_VDD.png
     - .. image:: power/1l/ir_VSS.png

.. include:: power/1l/density.rst

.. list-table::
   :widths: 33 33 34

   * - .. image:: power/1l/density_Metal1.png
     - .. image:: power/1l/density_Metal4.png
     - .. image:: power/1l/density_Metal5.png
   * - .. image:: power/1l/density_TopMetal1.png
     - .. image:: power/1l/density_Via1.png
     - .. image:: power/1l/density_Via2.png
   * - .. image:: power/1l/density_Via3.png
     - .. image:: power/1l/density_Via4.png
     - .. image:: power/1l/density_TopVia1.png

The memory BIST accesses every macro in every cycle, so in the derivative it draws more than the workload. A run of sign-off's power and drop checks with the bench's bist run as the workload, over the first BIST, read 302.1 mW (macros 141.6 mW), a static drop of 0.49% and, at 1.25 times that power, 0.61% on VDD and 0.56% on VSS, with Metal4 the worst layer at 55.7% of its allowance (run record "Release 3.2 layout"). Size your straps onto the derivative's taps for that power if your chip runs its BIST at 160 MHz.

Making the figures
------------------

The tables and maps in doc/power/ are generated by scripts/power_grid.py from a whole sign-off run and the final DEF. The script reads the run's report.json and, from its ir/ folder, the current of every grid segment and the voltage at every supply pin. Each table and map names the run and the commit of the layout that the run judged. After a new whole sign-off run, you make them again with::

    make power-handoff POWER_SIGNOFF_DIR=build/signoff-180 POWER_LAYOUT_COMMIT=COMMIT
    make power-handoff POWER_SIGNOFF_DIR=build/signoff-full POWER_LAYOUT_COMMIT=COMMIT POWER_DOC_DIR=doc/power/160
    make power-handoff PART=1l POWER_SIGNOFF_DIR=build/1l/signoff-full POWER_LAYOUT_COMMIT=COMMIT POWER_DOC_DIR=doc/power/1l

POWER_RUN_NAME, the name of the run in the titles, defaults to the name of the run's folder. The target fails without the commit, because the run's folder does not record it. ``make power-grid-selftest`` shows that the density check behind the tables fails on spoiled copies of a run, one of them with a Metal1 rail drawn narrower than 0.36 um.
