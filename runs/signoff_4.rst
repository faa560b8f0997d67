Sign-off 4: release 1.1 without global-route overflow
====================================================

Release run C was made with ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean
checkout of commit 5378235, which holds the corner blockages of the run record "Routing 3",
the hand-off views rebuilt from that layout and runs/signoff.csv renewed from a record run of
it. The run rebuilt the layout from the RTL, the hand-off views and the project's own checks
before sign-off ran; its final DEF is the same file as the one of the working tree's build.
It took 30.1 minutes and ended:

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 30 passed; not applicable: lock, frozen, levels, faults
   EXIT 0 1806s

The project's own checks passed in the same run: scan shift and its self-test, the memory
fault run on the final netlist and its self-test, the reset check and its self-test, the
equivalence proof and its self-test, the hand-off views' checks and their self-tests, and the
power-grid checks (taps, current density, IR drop, utilization) and their self-test. The
flow's global route ended with 0 tracks of overflow at the routing stage, after hold repair and
in the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run B (release 1.0, commit 63dd483)
     - Run C (release 1.1, commit 5378235)
   * - Setup slack, worst of all modes and corners
     - +0.195 ns
     - +0.151 ns
   * - Hold slack
     - +0.133 ns
     - +0.135 ns
   * - Clock insertion at the slow corner (mean arrival), skew
     - 2.077 ns, 0.286 ns
     - 2.229 ns, 0.350 ns
   * - Port skew
     - 0.143 ns
     - 0.186 ns
   * - Cells placed without fill, cell area
     - 104,569, 2,022,054 um2
     - 103,737, 2,022,909 um2
   * - Power
     - 449.1 mW
     - 449.7 mW
   * - IR drop, VDD and VSS
     - 0.61%, 0.61%
     - 0.58%, 0.61%
   * - Metal1, share of the allowed current
     - 59.9%
     - 49.2%
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10
   * - Global-route overflow
     - 2
     - 0

Setup lost 0.044 ns against run B and stays 0.041 ns above the +0.110 ns that the closure
work keeps; hold gained 0.002 ns. The clock tree of the new placement is 0.15 ns longer.

Worst paths of run C
--------------------

Sign-off's per-endpoint slacks (``sta.tsv`` of each mode and corner) give the ten worst setup
endpoints. They are the same in func and bist, all at the slow corner:

.. code-block:: text

   Slack (ns)  Endpoint  <-  startpoint
   0.1509  LB10 row_chord.prefix[16][15]/D  <-  LB10 read_data[16]/Q
   0.1571  u_front.g_lb[7].u_slice.u_sram.bist_fail/D  <-  u_mbist.bist[26]/Q
   0.1601  u_front.g_lb[5].u_slice.u_sram.bist_fail/D  <-  u_mbist.bist[13]/Q
   0.1863  u_back.g_lane[0].u_normalizer.s3_mean_term[14]/D  <-  ...s2_area_high_product[1]/Q
   0.1871  u_front.u_chord_tree.level1[181]/D  <-  u_front.tag_step[5][20]/Q
   0.2022  u_front.g_lb[8].u_slice.u_sram.bist_fail/D  <-  u_mbist.bist[20]/Q
   0.2029  u_front.u_col_sum.g_cs[1].u_sram.bist_fail/D  <-  u_mbist.bist[7]/Q
   0.2334  LB15 read_data[29]/D  <-  LB15 B_DOUT[29]
   0.2348  LB15 read_data[30]/D  <-  LB15 B_DOUT[30]
   0.2350  LB15 read_data[31]/D  <-  LB15 B_DOUT[31]

What limits them, from the full reports of the first five and the slack list of the rest:

* LB10's prefix: the read register drives 203 fF (0.84 ns) and an inverter 55 fF (0.60 ns)
  on the wires from the capture flops under the macro's pins to the row prefix adder, then
  the adder's carry chain of a21o and a22oi cells takes about 4 ns.
* The BIST fail bits of LB7, LB5, LB8 and CS1: the expected-data bits leave mbist at the
  south end of the spine and reach macros at the north-west and north-east corners through
  repair inverters and buffers that drive 60 to 235 fF each; the wires set the path.
* The normalizer's mean term: its last gate, an xor2_1, drives 94 fF to the capture flop
  (1.0 ns, slew 1.22 ns), a wire across the band.
* The chord tree's level1[181]: a logic path from the frame tag, not read in detail.
* LB15's read data: the macro's clock-to-output into a capture flop, as in earlier runs.

The five worst hold endpoints are at the fast corner, the same in func, bist and shift:

.. code-block:: text

   Slack (ns)  Endpoint  <-  startpoint
   0.1349  u_cfg_cdc.u_core.cfg[223]/SCD  <-  u_cfg_cdc.u_core.cfg[58]/Q
   0.1362  u_back.beat_row[0][10]/SCD  <-  u_back.beat_row[3][10]/Q
   0.1368  u_back.beat_pair[11][0]/D  <-  u_back.beat_pair[10][0]/Q
   0.1370  u_back.beat_row[4][10]/D  <-  u_back.beat_row[3][10]/Q
   0.1391  u_back.beat_row[18][10]/SCD  <-  u_back.beat_tag[4][6]/Q

They are short hops between neighbouring flops, three into a scan data input, which the
hold repair's margin of 0.1 ns holds.

Timing models against sign-off's parasitics
-------------------------------------------

The models are checked against flat timing on the flow's own extraction (``make
handoff-timing-check``, within 2 ps or 0.5%). To see what the extraction itself changes, the
same flat timing was run on sign-off's three SPEF files of run C
(``flow/timing_model_check.tcl`` with its parasitics folder pointing at them) and compared
with the models by ``scripts/check_liberty.py``. The models differ from that timing by at
most (model minus flat):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Latest output
     - Earliest output
   * - slow
     - -67 ps (ring_in_data[1])
     - +24 ps
     - +40 ps (pix_tready)
     - +39 ps (pix_tready)
   * - typ
     - -40 ps
     - +18 ps
     - +26 ps
     - +25 ps
   * - fast
     - -25 ps
     - +16 ps
     - +17 ps
     - +17 ps

So against sign-off's extraction the models ask up to 67 ps less setup of an input and give
clock-to-output delays up to 40 ps late; "Assabet-NCC integration notes" asks for that margin.

Antenna probe
-------------

The kit's antenna deck counts a driver that only a higher metal joins as a diode. A copy of it
in a scratch folder that counts no diode (not committed, since the kit's files are not copied
into the project) ran on the GDS of run C for 24 minutes and reported no marker. The same copy
on release 1.0's GDS reported none either.

What was not checked
--------------------

The lock check was not applicable because a clean checkout has no locked copy of the limits
beside it; it passes in the working tree. Extra benches are not counted at a release, so the
coverage and mutant figures of the release are those of the design's eleven runs.
