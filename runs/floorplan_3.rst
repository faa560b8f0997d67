Floorplan 3: the RTL-freeze outline, slit bars and narrow via stacks
====================================================================

Outline
-------

The outline is fixed at RTL freeze from the placed standard-cell area, at 66% of the core
area outside the macros and at 4:3. The placement stage of the layout before this change
(commit 62150e3, the RTL of commit c126a89) placed 1,941,729 um2 of standard cells:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed standard cells
     - 1,941,729 um2
   * - Core area outside the macros at 66%
     - 1,941,729 / 0.66 = 2,941,998 um2
   * - 20 macros of 702.83 x 136.97 um
     - 1,925,333 um2
   * - Core area
     - 4,867,332 um2
   * - Core at 4:3, on the site and two-row grid
     - 2,547.36 x 1,912.68 um = 4,872,285 um2
   * - Die, with 10.08 um at each side, 139.86 um south and 90.72 um north for the edge bars
     - 2,567.52 x 2,143.26 um = 5,502,902 um2

The core is 1.6% smaller than the provisional one (2,568.96 x 1,927.80 um). The spine and
the band, which share the width left by the three macro columns, are now 209.4 um each.

The repairs' utilization ceiling (``max_utilization``) counts the macros' halos and the tap
cells as taken, so the first run at the new outline stopped in the clock-tree stage with
RSZ-9472 at 80.45%; the ceiling is now 85%.

Slits in the TopMetal1 edge bars
--------------------------------

The first whole sign-off run found Slt.c.TM1 markers on all four edge bars: TopMetal1 may
be at most 30 um wide without a slit, and the bars are 60 um (south) and 36 um (north)
wide. The markers stood at the bars' centres, x = 1,294.56 um, which is where the check
reports a bar that spans the die.

Each bar is now drawn as two fingers of at most 29 um (28.5 um south, 16.5 um north) with a
3 um slit between them. Bridges of 10 um join the fingers midway between neighbouring
straps, and a 16 um bridge lies under each tap, so that each landing is solid metal and the
sign-off power sources land on metal. Where a strap of the inner net runs through its bar,
the strap crosses the slit; a landing and a strap closer than 2 um are joined into one
bridge so that no notch narrower than the TopMetal1 spacing of 1.64 um is left, and the
script stops if a joined bridge would exceed 29 um. The floorplan has 236 bridges.

Via stacks and global-route overflow
------------------------------------

At the new outline the first global route kept 186 tracks of overflow (against 17 before).
The congestion report put 106 of the 162 overfull gcell edges at a capacity of 2 or 4
tracks, against about 24 elsewhere, and each of them lay under a TopMetal1 strap: the
stacks from Metal1 to TopMetal1 were as wide as the 10 um strap, 24 cuts across, and their
Metal2 and Metal4 landings at every rail closed every vertical track beneath.

The stacks are now held to 8 cuts across (``stack_columns``), centred under the strap.
Each cut layer carries at most 0.4 mA a cut (technology LEF); the first sign-off IR run
read 0.011 mA a cut at 1.25 times the workload power with 24 cuts, so 8 cuts stay far under
the limit.

.. list-table::
   :header-rows: 1

   * - Run
     - Global-route overflow (tracks)
     - Notes
   * - Provisional outline, full-width stacks (layout of 2e87744)
     - 17
     -
   * - RTL-freeze outline, full-width stacks
     - 186
     - 106 overfull edges under straps
   * - RTL-freeze outline, stacks of 8 cuts
     - 33
     - sign-off IR: VDD 1.33%, VSS 1.17% (limit 1.6%); routing passes
   * - Same, after the synthesis margin of "Routing 2"
     - 6
     - the final layout

The 6 tracks left are one track each on five gcell edges in the 20 um strip between the
die edge and LB5's lower corner (x 0 to 21.6 um, y 1,123 to 1,159 um), where the buses
from the LB3 and LB4 channel to the LB5 and LB6 channel pass column A, and one at the
upper west corner of CS2. Detailed routing ends with no violation. A capacity raised by a
region adjustment in the strip was tried on the clock-tree database and made it worse (615
tracks), because the tool cuts the region's capacity rather than replacing the layer's
reserve; it was dropped. A die margin of 17.28 um at each side (die 2,581.92 um wide,
against 10.08 um and 2,567.52 um), which widens the strip outside the core, left 1 track
(under a strap in the band) and an ECO result of +0.066 ns against +0.111 ns; it was
dropped too, since it did not reach zero and cost die area and timing margin. The
overflow stays in signoff/pending.

DRC of the bars
---------------

The DRC of a layout with slit bars and 8-cut stacks is in "Sign-off 2".
