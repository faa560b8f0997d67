Routing 3: global route without overflow
========================================

The layout of release run B (run record "Sign-off 3", commit 63dd483) kept 2 tracks of
global-route overflow on one gcell edge, with detailed routing clean::

   comment: capacity:6 usage:8 congestion:2
   bbox = (1634.4000, 518.4000) - (1641.6000, 525.6000) on Layer -

Cause
-----

The global route of that layout's clock-tree database was repeated with its guides written
out, and the guides of the eight nets on the edge were read. Six of them join a cell in the
row just below LB14's halo (y = 515.9 um, at x = 1,317 to 1,555 um) to a cell just above the
macro (y = 684 to 724 um): placement put both ends as close as it could with the macro
between them, so the route detours round LB14's east end. The nets run east on Metal3 and
Metal5 in the halo strip under the macro and turn north at its south-east corner, in the
gcell column x = 1,634.4 to 1,641.6 um, whose upper part the macro's edge (x = 1,638.91 um)
cuts. The 72 cells placed within 25 um of the corner, below and beside the halo, route their
own nets in the same gcells.

Vertical usage on Metal2 and Metal4, counted from the guides at each gcell boundary beside
LB14 between y = 532.8 and 662.4 um, shows that the channel itself has room: the column
that the macro's edge cuts carried 3 to 6 tracks, the next one 21 to 24, the ten after it 9 to
23, and the columns further east 4 to 18. Only the turn at the corner was over.

Trials
------

Each trial ran the flow from the RTL to the GDS at THREADS = 8 (``make final``) in a
folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow, first global route / after hold repair (tracks)
     - Result
   * - Release run B
     - 2 / 2
     - the corner gcell
   * - Global-route capacity cut by region on Metal2 and Metal4 in the gcells that the
       macros' vertical edges cut (the release's clock-tree database, global route only)
     - 2 / not run
     - the same edge; a cut over the corner gcell itself kept the overflow (a cut of 1.0)
       or raised it (13 tracks at a cut of 0.5)
   * - Timing-driven placement without ``-skip_io``; with it, the second global placement
       had made no timing-driven change (delta area 0.00)
     - 44 / 47
     - timing-driven weighting grew the cells by 1.72% and moved congestion elsewhere
   * - The same with ``-routability_driven``
     - 49 / 50
     - stopped after global route
   * - Corner blockages of 30 um beyond the halo at a density of 40%
     - 1 / 1
     - one track left on the same edge; stopped after global route
   * - Corner blockages of 20 um beyond the halo, no cells (kept)
     - 0 / 0
     - ECO route 0, detailed routing 0 violations

Corner blockages
----------------

``flow/corner_blockages.tcl`` puts two placement blockages at each macro corner that faces
both a channel and a band of cells, before the first global placement: one across the end of
the halo, from 20 um inside the macro's width to 20 um beyond its halo (50 x 20 um), and one
beside the halo, from the halo's end to 20 um past the macro's end (20 x 30 um). The 46
corners take 73,600 um2, 2.5% of the core outside the macros. The outline, the macros and
the pins are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run B
     - Corner blockages
   * - Cells after placement, cell area, utilization as the plan defines it
     - 97,752, 1,940,936 um2, 65.9%
     - 97,624, 1,939,323 um2, 65.8%
   * - Setup slack, flow after placement / routing / ECO (ns)
     - +0.185 / +0.008 / +0.152
     - +0.176 / -0.135 / +0.098
   * - Sign-off setup and hold slack (``--only slack`` on a copy of the layout)
     - +0.195 / +0.133 (whole run)
     - +0.151 / +0.135
   * - Cells in the final layout without fill
     - 104,569
     - 103,737
   * - Global-route overflow (routing stage, ECO)
     - 2, 2
     - 0, 0

The route stage's worst path was the core reset's recovery into ``u_front.valid_step[2]``,
through a chain of repair inverters and buffers; the ECO repaired it. Sign-off setup is
0.044 ns below release run B and 0.041 ns above the floor of +0.110 ns that the closure
work keeps.

Stale congestion reports
------------------------

The router writes a congestion report only when a gcell edge is over its capacity. In a
reused build folder the flow then read the report of an earlier run and printed 6 tracks of
overflow for this layout, which has none; clean builds were not affected. The flow now
removes each report before the global route that writes it (``fresh_report`` in
flow/open.tcl), and the layout built that way is the same DEF as the trial's.

What was not checked
--------------------

The timing-driven placement trials were judged at global route only; their timing was not
read. Whether the placement call with ``-skip_io`` should become timing-driven is left open,
since enabling it moved congestion and the layout meets timing without it.
