Recovery 1: area of release 1.1 taken back for release 2.0
==========================================================

The breakdown of release 1.1's final layout (``scripts/cell_breakdown.py`` on release run D) named the classes that hold area without need: 7,671 tie cells (55,673 um2), 2,913 hold delay cells (29,477 um2) and 9,871 repair buffers (74,459 um2), beside 13,071 buffers and inverters of synthesis (76,245 um2). Each recovery was tried on its own and judged at placement or on the flow's final timing, with the RTL of revision 1.2 folded in. The trial layouts used release 1.1's outline unless a row says otherwise. The flow's figures are from its own extraction, which reads setup 0.04 to 0.05 ns below sign-off.

.. code-block:: text

   tie cells: 2929 shared tie cells for 23432 loads
   [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 4596, moved 2, removed 0 buffers behind them.
   [INFO RSZ-0026] Removed 3863 buffers.
   [INFO RSZ-0038] Inserted 9652 buffers in 1737 nets.

Tie cells
---------

The layout gave every tied pin its own tie cell (``repair_tie_fanout``), and the repair merged only a few again. 5,080 of the ties served single macro pins, 254 of them at each macro. The placement stage now shares one tie cell among at most 8 loads that lie together. The first trial left the shared ties free, and the repair split them again at the macros (``RSZ-9912``, 4,596 ties added), so the shared ties and their nets are dont_touch. With them the ties fell from 7,671 to 2,929 and the placed area by 34,100 um2.

Buffers of synthesis
--------------------

Only 1,927 cells of the class are buffers. The other 11,144 are inverters, 6,812 of them in front of flip-flop data pins, which the rule that keeps every register's polarity requires. Removing the buffers before global placement (``remove_buffers``, ports kept) let the placement's repair insert 3,704 buffers more, on the select lines of the read multiplexers that the removed buffers had served.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trial, with shared ties
     - Placed area, um2
     - Final area, um2
     - Flow setup, ns
   * - buffers of synthesis kept
     - 1,905,203
     - 1,977,251
     - +0.069
   * - buffers of synthesis removed
     - 1,908,575
     - 1,982,738
     - +0.084

The removal costs area, so the buffers stay. Synthesis at high effort and with an area goal wrote the same netlist (3,485,735 um2 with the macros), and a late derate of 1.05 instead of 1.10 gave 1,906,474 um2 at placement, so synthesis stays as it was.

Repair margins and recovery after routing
-----------------------------------------

The ECO's hold margin fell from 0.1 to 0.05 ns. In the trial with shared ties the ECO then inserted 470 and 201 hold cells in function and shift mode, against 1,436 and 510 in release 1.1, and the final hold read +0.101 ns in the flow. At the new outline the ECO's setup margin of 0.15 ns made it insert 2,512 buffers on a layout whose worst path read -0.139 ns after routing (final area 2,028,610 um2). At 0.05 ns it inserted none of those. The flow reads setup 0.04 to 0.05 ns below sign-off (release runs B to D), so 0.05 ns leaves about 0.1 ns at sign-off.

``repair_timing -recover_power 50`` and ``100`` on the routed and extracted database, and a setup repair with ``set_opt_config -spend_slack 1``, changed no cell: every step was taken back (``x`` in the repair's table). Nothing is recovered after routing.

Hold cells in front of the macros
---------------------------------

Release 1.1's macros led their capture flops by 0.19 to 0.29 ns, and the macros hold write data up to 1.09 ns after their clock at the slow corner. Each macro's clock buffer now hangs on the tree net that gives 0.55 to 0.80 ns of lead. A first version placed the buffer beside the macro: four long stubs on one tree net slowed its subtree by about 0.12 ns and the flow's setup fell to +0.122 ns, so the buffer now stands at its tap and the long wire belongs to the macro's own net.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (trial on an earlier tie-sharing flow)
     - Lead 0.19 to 0.46 ns
     - Lead 0.55 to 0.85 ns
   * - hold delay cells
     - 3,396 (32,385 um2)
     - 2,818 (27,006 um2)
   * - of them in the line buffer slices
     - 1,689
     - 1,159
   * - flow setup, hold after the ECO
     - +0.162, +0.135 ns
     - +0.168, +0.123 ns
   * - worst path into a macro, slow corner
     - +0.51 ns
     - +0.38 ns
   * - clock slew at a macro pin, extracted
     - at most 0.06 ns
     - at most 0.24 ns (limit 0.38 ns)

Slew bound
----------

In release 1.1 an xor2_1 drove bit 14 of the normalizer's mean term across the band (94 fF, 1.22 ns of slew at the slow corner), because its register had been pulled toward its loads and nothing bounded the slew below the library's limits. On a trial's final layout 785 nets had more than 1.0 ns. The bound was tried at three stages:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Bound of 1.0 ns at
     - Cost
     - Global-route overflow of the ECO
   * - placement (estimated wires)
     - +20,700 um2 placed
     - not routed
   * - the ECO alone (extracted wires)
     - 306 buffers, 351 resized, about +4,000 um2
     - 5 tracks beside column B
   * - routing (global routes) and the ECO
     - 1,764 cells, +13,100 um2 after routing
     - 0

The bound stands at routing and at the ECO. A bound of 1.2 ns at the ECO alone left the same 5 tracks.

Clock tree buffers
------------------

A trial that let the tree builder use sg13g2_buf_2 as well ended at 2,001,056 um2 against 1,999,208 um2 without it, so the buffer list stays.

What did not run
----------------

The trials judged area and the flow's own timing. Sign-off, power and IR were measured on the chosen layout only (run record "Sign-off 5").
