Floorplan 2: the band and the channel mouths
============================================

The placement of the third run left 452 tracks of global-route overflow, nearly all of it
vertical. The congestion report and the placed cells showed two causes that the floorplan
had made:

* The back end did not stay where the plan drew it. Global placement put the normalizers and
  dividers in the free area at the south end of column B (their registers' centre lay at
  x 1,534, y 510 um) and the peak FIFO, the subpixel fit and NMS in the gap of column C
  (centre x 2,447, y 959 um). Scores therefore ran from the south end of column B to the
  middle of column C, and the only way north past SR1 was the band between LB15 and SR1,
  which stood side by side at y 518 to 655 um.
* The peak pins sat beside the score-row pair, 1,100 um south of the peak FIFO, so that all
  68 port wires climbed the 20 um strip between SR1 and the die edge. The report showed 34
  tracks of capacity there and 38 to 39 in use along 140 um.

Fixes
-----

Each step was judged by a placement and a global route of 30 rounds at the old layer
adjustment of 0.3, as in the third placement run.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - Third placement run
     - 452
   * - Peak pins in the gap of column C; LB15 at the south end of column B, mirrored so that
       its pins face the free area above it
     - 116
   * - CS3 below the gap of column C, mirrored above the score-row pair, so that the double
       stacks LB10 and LB11 and CS2 and CS3 no longer stand side by side
     - 75
   * - Spine and band given the same width (220.2 um each, from 244.6 and 195.7)
     - 21

Tried and dropped, on the same measure:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - A partial blockage of 40% in the band where LB10 and LB11 face CS2 and CS3
     - 599
   * - The spine wider than the band (220 to 140, and 190 to 170)
     - 816 and 154
   * - The layer adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above
     - 2,297

The last one shows that Metal2 is needed for vertical wires here. Metal5 runs east to west
and the macros close Metal2 to Metal4, so the channels between the columns have only Metal2
and Metal4 for every north-to-south wire.

After the clock tree
--------------------

With the clock tree and about 500 hold buffers, the same floorplan left 27 tracks at the
start of the routing stage (100 rounds). From here on the changes were judged at that stage,
and the figures moved by 20 to 30 tracks from run to run for changes that did not touch the
regions in question, so only large differences count.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - Columns stacked from both ends, so that rounding to rows no longer shortens the gap of
       column A (55.8 um at the old margin of 15 um)
     - 673
   * - The same with a margin of 5 um to the core edge (gap of column A 74.7 um)
     - 36
   * - Columns A and C flush with the core edges
     - 581 and 615
   * - Scan chains stitched along the lanes instead of in upright strips (rows of 30 and 60 um)
     - 34 and 28
   * - Rows kept 15 or 20 um from the macro sides
     - 65 and 44
   * - A partial blockage of 50% in the spine beside the pixel gap
     - 194

In the run with 673 tracks the overflow lay in the spine beside the pixel gap of column A,
where the rows that the macros leave are only 36 um high. The stacking from both ends and
the margin of 5 um were kept.

About a quarter of the congested gcell edges carried scan hops. A chain that climbed an
upright strip of a macro column crossed every stack of it twice, each time with a detour
round the stack through the spine or the band. The stitch now takes the flops lane by lane
(column A, spine, column B, band, column C), climbs each column area by area with rows of
60 um, and sweeps the spine and the band in upright strips. The chain ends are no longer at
the south edge, so each scan port has one long wire to its chain.

The remaining overflow lay at the mouths of the channels into the spine and the band, one
or two tracks at a time. One such gcell beside column B, under a TopMetal1 strap and its via
stacks, had 12 vertical tracks where its neighbours had 20. The routing stage gives Metal2 a
reserve of 0.25, for the cell pins, and the upper layers 0.15 (Metal3) and 0.1 (Metal4,
Metal5). On the same database that left 4 tracks, against 28 at the placement's flat 0.3.

Moving CS3 above SR1 had made a new pinch: CS3 (y 611 to 748 um) stood beside LB14 (677 to
814 um), and the band there carried 14 to 20 tracks of overflow in three runs. CS3 now
stands 230 um above SR1 (y 835 to 972 um), level with the channel between LB13 and LB14,
and that pinch was gone in the next run. The band beside CS3 itself then carried 5 to 6
tracks, at the mouth of that channel.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Third placement run
     - Now
   * - Global route overflow (tracks)
     - 452 (placement, 30 rounds)
     - 21 (clock tree and hold buffers, 100 rounds)
   * - Router violations after detailed routing
     - not routed
     - 0

The overflow is not closed. Detailed routing has ended with no violation in every run, in
five iterations, so what is left is a shortfall of the global router's reserve at the
channel mouths and the strip west of column A, not of tracks. The routing check fails on it.
