Floorplan 4: supply bars over the macro rows, and the die fitted to the core
===========================================================================

Cause
-----

The layout of commit 4c98886 passed sign-off on a die of 2,567.52 x 2,143.26 um. That is
6:5, and 630,578 um2 of it lay outside the core only to carry the north and south supply
bars. The die-area goal of the limits is now at most 5,000,000 um2, the frozen core of
4,872,285 um2 with a pin margin.

Every macro column ends in a macro at each end of the core, and the macros block only
Metal1 to Metal4. The bars now lie over those two macro rows and over the ends of the spine
and the band, as the plan's section "Power grid" describes, and the die is the core with a
pin margin:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 4c98886
     - This layout
   * - Core
     - 2,547.36 x 1,912.68 um
     - 2,547.36 x 1,912.68 um
   * - Die
     - 2,567.52 x 2,143.26 um
     - 2,575.20 x 1,927.80 um
   * - Die area
     - 5,502,863 um2
     - 4,964,471 um2
   * - Aspect ratio
     - 1.198
     - 1.336
   * - Pin margin, east and west / north and south
     - 10.08 / 139.86 and 90.72 um
     - 13.92 / 7.56 um

Runs
----

Each run below went from the synthesized netlist to the routed and repaired layout at
THREADS = 6 (about 3.5 minutes). The figures are the flow's own, after the ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Overflow (tracks)
     - Router violations
   * - a
     - bars over the macro rows, side margin 10.08 um
     - 0.018
     - 1
     - 5,052
   * - b
     - vias on the grid, no new TopVia1 arrays over the stacks' own
     - 0.021
     - 2
     - 0
   * - c
     - macro clock taken from a branch with room
     - 0.091
     - 2
     - 0
   * - d
     - technology LEF cut resistance in the flow's extraction, ECO margin 0.15 ns
     - 0.161
     - 2
     - 0
   * - e
     - side margin 13.92 um
     - 0.151
     - 1
     - 0
   * - f
     - every strap of a bar's net bridges the bar's slit
     - 0.104
     - 1
     - 0
   * - g
     - VDD band on the north row, odd slot count (the layout of commit 97e19c2)
     - 0.152
     - 0
     - 0
   * - h
     - constraints read after the extraction in the ECO and the routed timing, THREADS = 8
     - 0.151
     - 0
     - 0
   * - i
     - TopMetal1 straps at 53 um with stacks of 4 cuts, Metal5 straps 2 um clear of the halos (commit c095646, run record "Sign-off 3")
     - 0.152
     - 2
     - 0

Run a's router violations were the new grid's own: 4,760 off-grid Via4 and TopVia1 cuts
whose arrays were centred on half the manufacturing grid, 96 cut shorts and 180 cut-spacing
markers where the underpass arrays and the Metal5 pieces' arrays met the stacks' own
TopVia1 cuts over the cell rows, and 16 spacing and width markers where a VSS stack's
TopVia1 landing stood alone in the south outer bar's slit. The arrays are now centred on
twice the manufacturing grid, the stacks' TopVia1 cuts are taken out wherever an underpass
array replaces them, and a Metal5 piece reaches its bar through the stacks that already
land there.

Run b's worst paths were LB4's 32 read paths, at 0.02 ns. LB4's clock buffer hung only one
level above a leaf, on another branch of the tree than its capture flops, because every
branch above the nearest flops was at the fanout limit of 8, and it arrived 0.19 ns after
them. The macro clock script now climbs further, to the first branch with room above its
own, when a macro has less lead than 0.15 ns.

The flow's extraction took Via1 to Via4 at 2 ohm a cut, the platform's wire setting that
the database keeps, against 20 ohm in the technology LEF that sign-off reads. Its clock
latency read 0.12 ns short of sign-off's. The flow now sets the LEF's figures before every
extraction, and the ECO repairs to 0.15 ns.

A quick sign-off run on run e's layout failed the grid check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 133 s
           fail connected/VSS: 695 pins and shapes are cut off: FILLER_5_1507/VSS, ...

The VSS rail at y = 30.24 um lies under the slit of the south VSS bar, and its stacks'
TopVia1 cuts had been taken out there. Every strap of a bar's own net now crosses the bar's
slit as a bridge (283 bridges in all), so the stacks land on solid metal. The review of the
revised plan (findings PG-1 to PG-13 in the design review) found the same fault as PG-3,
and found that the VDD! stripes of the north row's macros, which cover only their lower
47 um, lay below the bar zone (PG-2). Run g adds one VDD band on each of those macros,
below the zone, and gives each underpass an odd number of slots so that the middle one
lies over the strap's stacks (PG-5).

Global-route overflow
---------------------

The six tracks of the layout of 4c98886 stood in the strip west of column A beside LB5,
where the north-to-south wires of LB5's slice pass the macro in the die's pin margin, and
at a corner of CS2. With the bars over the core that strip is the pin margin alone. At
10.08 um it kept one overfull edge (run b, x = 0 to 7.2 um, y = 1,123 to 1,130 um,
capacity 22, usage 23), and at 13.92 um it kept none. The other overfull edges of runs b to
f were single tracks at a macro's corner or under a strap's stacks, each in another place
from run to run:

.. list-table::
   :header-rows: 1

   * - Run
     - Overfull gcell
     - Capacity, usage
     - Where
   * - b
     - 727.2 to 734.4, 986.4 to 993.6
     - 24, 25
     - spine's west edge at LB5's lower corner
   * - d
     - 720.0 to 727.2, 986.4 to 993.6
     - 11, 12
     - the same corner
   * - e
     - 1,634.4 to 1,641.6, 518.4 to 525.6
     - 6, 7
     - column B's east edge below LB14
   * - f
     - 1,677.6 to 1,684.8, 496.8 to 504.0
     - 2, 3
     - under a strap's stacks in the band

Two changes that widened every gcell were tried and dropped: a Metal2 adjustment of 0.2
instead of 0.25 left one track and cost 0.06 ns, and stacks of 6 cuts instead of 8 left one
track. Runs g and h have no overfull edge in either global route (before and after hold
repair), and detailed routing is clean. Run i, which halves the strap pitch for the Metal1
rails' current (run record "Sign-off 3"), keeps 2 tracks at the gcell of run e,
1,634.4 to 1,641.6 um by 518.4 to 525.6 um (capacity 6, usage 8), and detailed routing is
clean. That edge stayed in the pending list until the corner blockages of the run record
"Routing 3" removed it.

Port budgets and the ECO
------------------------

A quick sign-off run of slack on run g's layout read +0.043 ns, where the flow had read
+0.152 ns. The three worst paths ran from peak_tready, through a hold delay cell and a
buffer tree of its fanout, into the peak FIFO's first entry:

.. code-block:: text

   Startpoint: peak_tready (input port clocked by core_clk)
   Endpoint: u_back.u_peak_out.queue_data[0][62]$_DFFE_PP_
        2.1539 ^ u_front.g_lb[9].u_slice.g_chord.u_row_chord.prefix[16][8]$_DFFE_PP_/CLK
        5.2539 v input external delay
        7.5768   data arrival time
        7.6194   data required time
        0.0425   slack (MET)

Each port budget counts from the register whose clock arrives nearest the mean, which
the sign-off procedures choose when the constraints are read. The flow read them before
its extraction, on clock arrivals without wires, and the register that it chose had its
clock 0.19 ns earlier than the mean on the extracted wires: the flow timed these paths
at +0.24 ns. Raising the ECO's margin to 0.25 ns changed nothing (+0.044 ns in sign-off).
The ECO and the routed timing now read the constraints after the extraction. The ECO then
saw -0.017 ns before repair, and run h reads +0.165 ns setup and +0.132 ns hold in a quick
sign-off run of slack.

What was not checked here
-------------------------

The figures above are the flow's, except where a sign-off run is named. Sign-off's
figures of runs h and i are in the run record "Sign-off 3" (release runs A and B); run i is
release 1.0.
