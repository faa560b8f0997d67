Sign-off 3: release 1.0 at the fitted die
=========================================

Two whole sign-off runs were made with ``make signoff SIGNOFF_FLAGS=--release``, each on a
clean checkout of the commit named, at THREADS = 8. Both rebuilt the layout from the RTL, the
hand-off views and the project's own checks before sign-off ran.

Release run A: straps at 106 um
-------------------------------

Run A, on commit 6ec1bae (the layout of run h of the run record "Floorplan 4"), took 22.5
minutes and ended:

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 30 passed; not applicable: lock, frozen, levels, faults
   make[1]: *** [power.mk:28: power-grid] Error 1

Sign-off read setup +0.165 ns, hold +0.132 ns, IR drop 1.22% on VDD and 1.00% on VSS at
448.9 mW, 0 DRC markers, LVS 10 of 10, rebuilt 7 of 7 and record 19 of 19. The project's own
current-density check then failed on Metal1:

.. code-block:: text

   power_grid:   Metal1  mA/um  worst  1.0949 of  0.700 allowed (156.4%, 109.5% of the limit) over
                 at VDD 1894.3 177.7, 0.44 um wide

The rail at y = 177.66 um runs through the band and the channel above SR2, among the second
lane's divider stages. At the workload it carried up to 0.385 mA between the VDD stacks at
x = 1,789.4 and 1,895.4 um, which are 106 um apart, and 63 Metal1 segments were over the
allowance. The stacks themselves carried 0.044 mA a cut, 16% of theirs. The rail's own
current is set by the load between two stacks of its net, so the straps were brought twice
as close: 53 um for each net, with stacks of 4 cuts so that the doubled stacks take no more
Metal2 and Metal4 tracks than before.

.. list-table::
   :header-rows: 1

   * - Trial (flow at THREADS = 7, then sign-off power and ir)
     - Metal1, share of the allowed current
     - Overflow (tracks)
     - Router violations
   * - 106 um, 8 cuts (release run A)
     - 156.4%
     - 0
     - 0
   * - 53 um, 6 cuts
     - 64.9%
     - 2
     - 1
   * - 60.48 um, 8 cuts
     - not run
     - 2
     - 0
   * - 53 um, 4 cuts
     - not run
     - 0
     - 1 (Metal5 VDD-VSS spacing where a macro stub met a Metal5 strap beside LB12's halo)
   * - 53 um, 4 cuts, Metal5 straps 2 um clear of the halos (commit c095646, release run B)
     - 59.9%
     - 2
     - 0

The last layout keeps 2 tracks of global-route overflow on one gcell edge below the
south-east corner of LB14 (x = 1,634.4 to 1,641.6 um, y = 518.4 to 525.6 um, capacity 6,
usage 8), the same gcell that kept one track in run e of the run record "Floorplan 4".
Detailed routing is clean. It stays in the pending list: the wider pin margin, a lower
Metal2 adjustment and narrower stacks each moved or kept the overflow (run record
"Floorplan 4"), and no change to the grid removed it at 53 um.

Release run B: straps at 53 um
------------------------------

Run B, on commit 63dd483, took 30.1 minutes and ended:

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 30 passed; not applicable: lock, frozen, levels, faults
   EXIT 0 1808s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (106 um)
     - Run B (53 um)
   * - Setup slack, worst of all modes and corners
     - +0.165 ns
     - +0.195 ns
   * - Hold slack
     - +0.132 ns
     - +0.133 ns
   * - Clock insertion at the slow corner (mean arrival), skew
     - 2.051 ns, 0.351 ns
     - 2.077 ns, 0.286 ns
   * - Port skew
     - 0.189 ns
     - 0.143 ns
   * - Power
     - 448.9 mW
     - 449.1 mW
   * - IR drop, VDD and VSS
     - 1.22%, 1.00%
     - 0.61%, 0.61%
   * - Metal1, share of the allowed current
     - 156.4%
     - 59.9%
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10
   * - Global-route overflow
     - 0
     - 2

Worst paths of run B
--------------------

The ten worst setup endpoints are the same in func and bist, and all are at the slow
corner. Eight are read paths of LB11 and LB13: the macro's clock-to-output of about 5.6 ns
with its derate into a scan flop's setup of about 0.34 ns, so the macro's read time and the
lead of its clock over the capture flops limit them. The other two are logic paths, whose cells were not read in detail: the
normalizer's first stage from the box sums, and the BIST expected data into
CS1's fail bit, which runs from mbist at the south end of the spine to CS1 at the north-east
corner.

.. code-block:: text

   Slack (ns)  Mode       Endpoint  <-  startpoint
   0.1946  func, bist  u_front.g_lb[11].u_slice.u_sram.read_data[17]/D  <-  LB11 B_DOUT[17]
   0.1949  func, bist  u_back.g_lane[0].u_normalizer.s1_box_low_middle[15]/D  <-  u_back.input_box_sum[2]/Q
   0.2006  func, bist  u_front.u_col_sum.g_cs[1].u_sram.bist_fail/D  <-  u_mbist.bist[15]/Q
   0.2024  func, bist  LB11 read_data[20]/D  <-  LB11 B_DOUT[20]
   0.2025  func, bist  LB11 read_data[18]/D  <-  LB11 B_DOUT[18]
   0.2045  func, bist  LB11 read_data[19]/D  <-  LB11 B_DOUT[19]
   0.2074  func, bist  LB11 read_data[21]/D  <-  LB11 B_DOUT[21]
   0.2102  func, bist  LB11 read_data[16]/D  <-  LB11 B_DOUT[16]
   0.2107  func, bist  LB11 read_data[22]/D  <-  LB11 B_DOUT[22]
   0.2121  func, bist  LB13 read_data[26]/D  <-  LB13 B_DOUT[26]

The five worst hold endpoints are at the fast corner:

.. code-block:: text

   Slack (ns)  Endpoint  <-  startpoint (func, fast corner; the first also in bist and shift)
   0.1332  u_front.g_lb[10].u_slice.g_chord.u_row_chord.chord[7]/SCD  <-  ...chord[23]/Q
   0.1369  u_back.beat_tag[13][4]/D  <-  u_back.beat_tag[12][4]/Q
   0.1387  u_back.g_lane[1].u_normalizer.s2_area_low_product[14]/SCD  <-  u_back.beat_pair[26][2]/Q
   0.1401  u_front.g_lb[12].u_slice.g_chord.u_row_chord.lower[17]/SCD  <-  ...lower[24]/Q
   0.1404  u_back.beat_row[2][3]/SCD  <-  u_back.input_row[9]/Q

They are short hops between neighbouring flops, three of them into a scan data input (SCD),
and the hold repair's margin of 0.1 ns holds them.

What was not checked
--------------------

The lock check was not applicable in these runs because a clean checkout has no locked copy
of the limits beside it; it passes in the working tree. Extra benches are not counted at a
release, so the coverage and mutant figures of the release are those of the design's
eleven runs.
