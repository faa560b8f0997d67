Release 3.0 layout: the probe at 5.555 ns, the fixes and the trials
===================================================================

Release 3.0 signs off one layout at 5.555 ns. This record gives the probe of release 2.0's layout at the new period, the trials that decided the RTL fixes, and the layout trials that ended in the flow of commit 9031e52. Every trial ran the flow from the RTL to the GDS at 5.555 ns in a folder of its own; unless a row says otherwise the figures are the flow's own (``build/*/summary.txt``), which read a few tens of ps apart from sign-off's.

Probe
-----

Release 2.0's final DEF (release run H) was timed unchanged with ``signoff run signoff/assabet_ncc_180.toml --only slack`` and with ``scripts/endpoint_slack.tcl`` on sign-off's slow parasitics, and ``scripts/timing_classes.py`` sorted the endpoints. Sign-off read -0.549 ns of setup slack and +0.108 ns of hold. The class table is in the plan's section "Release 3.0". The worst paths were::

   -0.549  u_cfg_cdc.u_core.cfg[235] -> u_back.g_lane[0].u_normalizer.s1_area_high_box_middle[12]
   -0.500  u_front.tag_step[5][20] -> u_front.u_chord_tree.level1[66]
   -0.491  u_back.beat_tag[22][20] -> u_back.g_lane[1].u_divider.m1_high_high[15]

The same layout timed at 6.25 ns has 543 setup endpoints in func and 529 in bist under 0.70 ns of slack.

RTL trials
----------

Each trial placed the RTL at 5.555 ns with ideal clocks and the macro lead modelled; the placed cell area is at release 2.0's outline unless noted.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Trial
     - Registers
     - Placed cells (um2)
     - Result
   * - release 2.0's RTL, flow at 5.555 ns, macro leads 0.9 to 1.6 ns
     - 18,911
     - 1,886,838
     - routed and signed off at +0.105 ns setup, +0.106 ns hold (sign-off slack only); placed worst -0.32 ns on the pixel port
   * - the first front-end fixes (one-hot selects for each lane and end), two more normalizer stages and one more divider stage
     - 20,488
     - 2,021,409
     - placed worst +0.34 ns; the area needs a die of about 5,080,000 um2 at 66%
   * - a register stage of the BIST bus in each SRAM wrapper (trial on its own)
     - +500
     - +30,543 at synthesis
     - the BIST bus class placed clean; not built (plan, section "Release 3.0")
   * - the frozen RTL (commit 923ccd1): no added stage, banked settings selected a cycle early
     - 19,123
     - 1,916,899
     - placed worst +0.35 ns at the final outline; routed below

Layout trials
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Trial
     - Overflow (tracks)
     - Result
   * - macro leads 0.95 to 1.2 ns, buffer at the tap only
     - not routed
     - macros' clock slews 0.5 to 0.7 ns; two macros stayed under the floor
   * - the same with a repeater beside each far macro
     - 0
     - clock slews 0.05 to 0.09 ns; flow setup +0.042 ns
   * - outline at 4:3 (core 2,535.36 x 1,905.12 um)
     - 9
     - six TopVia1 minimum-cut markers under the north bar at x = 1,824.8 um; outline kept at release 2.0's width
   * - release 2.0's width, repairs aimed at 0 ns
     - 2
     - flow setup -0.074 ns: the hold delay cell on peak_tready (0.70 ns) left the port register short
   * - repairs aimed at 0.05 ns, setup repaired after the route stage's hold repair
     - 1
     - flow setup +0.076 ns; one gcell beside CS3 (x = 1,800 um, y = 828 um) over by one track
   * - tie cells above their loads instead of at the end of each spare group
     - 2
     - the same gcell, without the spare ties among its nets
   * - placement density 0.68
     - 1
     - the same gcell
   * - routability-driven incremental placement
     - 2
     - no change to the placement
   * - corner blockages of 25 um
     - 1
     - moved to another gcell beside a strap
   * - Metal2 reserve 15%
     - 1
     - moved by one gcell
   * - three cuts a via stack
     - 1
     - moved by one gcell
   * - rails' via stacks taken out of the blocked corners
     - 1
     - moved to the gcell at the halo's edge (capacity 27, no stack)
   * - rows stopped 14 um short of the macros' west and east edges (kept)
     - 0
     - ECO 0, detailed routing 0 violations

The gcell beside CS3 carried 35 vertical Metal2 and 33 Metal4 wires at y = 831 um between x = 1,807 and 1,829 um, most of them the s1 sums of lane 0's normalizer and clock nets, on their way past the macro between the bands above and below it. Release 2.0 had the same geometry with fewer wires. Four more microns of halo on the macros' vertical sides gave those wires room without moving any macro.

Final flow
----------

On commit 9031e52 (make final, THREADS = 8):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - Cell area (um2)
     - Setup (ns)
     - Hold (ns)
     - Overflow
   * - placement
     - 1,914,050
     - +0.351
     - -
     - -
   * - clock tree
     - 1,980,951
     - +0.077
     - +0.100
     - -
   * - routing
     - 1,995,405
     - -0.021
     - -0.014
     - 0
   * - ECO
     - 1,996,646
     - +0.092
     - +0.112
     - 0

The macros lead their capture flops by 0.73 to 1.61 ns after the tree, with clock slews of 0.047 to 0.085 ns. 365 via stacks left the blocked corners. Not run in these trials: sign-off's DRC and LVS, which only the release run judges.
