ECO 1: revision 1.2 on the layout of release 1.1
================================================

Revision 1.2 makes the peak threshold inclusive and gives ID the value 0x4E43_0101 ("Assabet-NCC interface", sections "Peaks" and "Registers"). It was made by ``make revision-final`` at commit 5c295f9 as a functional ECO on release 1.1's routed database, by the method of "Assabet-NCC plan", section "Revision 1.2 ECO". The comparison of the two elaborated RTL versions finds three changed register inputs: u_back.u_nms.s1_peak[0], s1_peak[1] and u_ring_node.read_value[0].

.. code-block:: text

   eco_patch: 1642 of 1642 pins of the patch agree with the new netlist in 4096 random vectors
   eco_patch: 320 cells to add, 320 new nets, 954 connections to nets of the layout
   eco: 300 cells swept
   eco: 198 new cells take the places of swept cells
   eco: extracted round 2, setup 0.098 ns, hold 0.134 ns
   eco: 518 cells added, 300 removed, 0 resized, 0 moved, 1016 nets routed again

Trials
------

The first patch reused nets of the layout by the instance names of the release's synthesis. Six of the reused cells had been taken into inverter pairs by the release's repairs and drove the complement, so sign-off's equiv check found both peak decisions different from the new synthesis, and the gate-level runs sent records with random frame numbers. The patch now keys the layout's own netlist, and it is simulated against the new synthesis pin by pin before it is used. A patch with one input moved to another net fails that check.

Timing of the two peak decisions took most of the trials. The first five rows below used the first patch, whose cones hold the same cells. Each decision ends a chain of about 13 a221oi cells that compares the window's score with the selected THRESHOLD; in release 1.1 the same chain had 0.28 and 0.32 ns of setup slack at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Placement and repair of the new cells
     - Setup of the peak decisions (flow, extracted)
     - Overflow
     - Cells added
   * - centre of the connected cells, buffering only
     - -5.28 ns
     - 2
     - 461
   * - the same, with the release's cells merely placed: 17 of them shifted by a site
     - not timed
     - 2
     - 459
   * - incremental global placement of the new cells (left them where they stood)
     - -5.28 ns
     - 2
     - 601
   * - weighted averaging over neighbours, setup repair aimed at 0.15 ns
     - -0.38 ns
     - 2
     - 618
   * - averaging, with new cells taking the places of swept cells
     - -0.04 ns
     - 0
     - 522
   * - the same, repairs free on the nets ahead of the new logic, aimed at 0.3 ns
     - -0.03 ns
     - 1
     - 498
   * - the same, aimed at 0.5 ns (kept)
     - +0.10 and +0.16 ns
     - 0
     - 518

A site of padding beside each new cell, tried against the overflow, cost 0.3 to 1 ns of setup and was dropped. A release cell upsized or moved would break the frozen placement, so every release cell stays dont_touch and FIRM throughout.

Result
------

Release run D (``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 5c295f9 beside the locked limits) rebuilt release 1.1, whose final DEF was the same file as in release run C, and the revision from it, and signed off both:

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS assabet_ncc_r12: 32 passed; not applicable: levels, faults
   EXIT 0 3848s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, release run D)
     - Release 1.1
     - Revision 1.2
   * - Setup slack, worst of all modes and corners
     - +0.151 ns
     - +0.150 ns
   * - Hold slack
     - +0.135 ns
     - +0.134 ns
   * - Placed cells without fill
     - 103,737
     - 103,955 (518 added, 300 removed, 0 moved, 0 resized)
   * - Nets routed again (sign-off's count)
     -
     - 1,514
   * - Global-route overflow (flow), router violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - Static IR drop at the workload
     - 0.61%
     - 0.61%
   * - Power at the workload
     - 449.7 mW
     - 449.9 mW

Changed paths. The peak decisions, whose logic is new, end at +0.159 and +0.196 ns of setup at the slow corner, against +0.280 and +0.320 ns in release 1.1. The worst setup and hold endpoints are release 1.1's own and lie far from the new logic: u_front.g_lb[10].u_slice.g_chord.u_row_chord.prefix[16][15] moved from +0.1509 to +0.1505 ns, and the scan input of u_cfg_cdc.u_core.cfg[223] at the fast corner from +0.1349 to +0.1337 ns. Neither path passes through a new cell. Along the hold path the clock arrives 2.5 ps later at the launching flop and 4.0 ps later at the capturing one, the difference growing from the fourth level of the tree downwards. A comparison of the two final DEFs shows that the trunk nets of that path kept their wires; the router redrew 13 leaf nets of the clock trees elsewhere, with the same pins. The later arrival therefore comes from new and rerouted signal wires beside the clock wires, whose capacitance sign-off's extraction counts. The same comparison finds 716 nets of the release with new wires, 518 new nets and 300 nets gone, close to sign-off's 1,514. The mean clock arrival in the integration constraints moved the same way (core_clk 2.2492 to 2.2520 ns in function mode at the slow corner). No repair was made for these sub-picosecond to 1.3 ps shifts, because it would touch the clock tree, which the revision keeps frozen.

Not run or not checked
----------------------

* No XOR of the revision's GDS against release 1.1's was made. The frozen checks compare cells, places, pins, outline and the clock tree, not the drawn layers.
* The patch's simulation check uses random vectors, which cannot show a difference that only a rare value exposes, such as a score equal to THRESHOLD. Sign-off's equiv and rtl proofs are the test of record.
* Sign-off counts 1,514 rerouted nets against the ECO's 1,016, because the detailed router also redrew wires of neighbouring nets, 13 clock leaf nets among them. The goal bounds sign-off's figure.
