Sign-off 6: release 2.0 signed off
==================================

Two release runs followed release run E. Each ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout made beside the locked files, rebuilt the flow from the RTL, ran the project's checks and then the whole sign-off.

* Release run F judged commit 3c3083b, with sg13g2_buf_2 in the clock tree (run record "Recovery 2"), in 27 minutes. Every check of the specification's limits passed, the lock check among them, and the power goal passed at 449.04 mW. The goals of cell area (2,012,454 um2) and die (4,935,785 um2) failed, so the verdict was FAIL. The project's power-grid checks, run after it by hand, passed with the changed tap rule (run record "Power grid 3"): each net's taps carried 374.2 of 374.2 mA, and the final utilization was 69.0%.
* Release run G judged commit 3b7e103, with the registers merged in synthesis and the outline sized again (run record "Recovery 3"), in 33 minutes. Its final DEF was the same file as the one of the record run on the working tree (md5 40ddd22b...).

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults

Release 2.0 is signed off by release run G. The signoff/pending list is empty.

Worst paths
-----------

Setup ends at +0.146 ns, in function and BIST mode at the slow corner, from the configuration register cfg[235] to the normalizer's s1_area_high_box_middle[12] in lane 0. The BIST expected-data bus, which ended release run E at +0.036 ns, is no longer among the worst paths. Hold ends at +0.108 ns at the fast corner in function and shift mode, into LB2's write data from LB1's read register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (release run D)
     - Release run E
     - Release 2.0 (release run G)
   * - setup, hold
     - +0.151, +0.135 ns
     - +0.036, +0.105 ns
     - +0.146, +0.108 ns
   * - clock insertion at the slow corner, skew, port skew
     - 2.229, 0.350, 0.186 ns
     - 2.115, 0.311, 0.115 ns
     - 2.086, 0.203, 0.077 ns
   * - cell area, placed cells
     - 2,022,909 um2, 103,737
     - 2,022,091 um2, 102,266
     - 1,958,157 um2, 99,702
   * - die
     - 4,964,471 um2
     - 4,935,785 um2
     - 4,886,056 um2
   * - power at the workload
     - 449.7 mW
     - 451.0 mW
     - 443.5 mW
   * - static IR drop (VDD, VSS)
     - 0.58%, 0.61%
     - 0.59%, 0.62%
     - 0.63%, 0.63%
   * - wire length, vias
     - 5,907,512 um, 797,387
     - 6,014,277 um, 818,736
     - 5,259,479 um, 773,161
   * - DRC markers, LVS, router violations, global-route overflow
     - 0, 10 of 10, 0, 0
     - 0, 10 of 10, 0, 0
     - 0, 10 of 10, 0, 0

The die is 2,554.56 x 1,912.68 um.

Project checks
--------------

In release run G, scan shift through the 16 chains (1,178 to 1,181 flops), the memory fault run on the final netlist, the reset check, the equivalence proof, the hand-off views' checks and the power-grid checks passed, each with its self-test. The floorplan and routing checks, which ``make signoff`` does not run, passed on the same layout in the working tree.

.. code-block:: text

   power_grid:   VDD taps carry 369.6 mA in all, against 369.6 mA from 443.5 mW at 1.20 V
   power_grid:   VSS taps carry 369.6 mA in all, against 369.6 mA from 443.5 mW at 1.20 V
   power_grid:   Metal4       mA/um   worst   1.0881 of  1.400 allowed ( 77.7%,  54.4% of the limit) ok
   power_grid:   TopMetal1    mA/um   worst   7.4817 of 10.500 allowed ( 71.3%,  49.9% of the limit) ok
   power_grid:   VDD drop 0.63% (7.6 mV), 0.79% at 1.25 times, ok
   power_grid:   utilization 68.2% against the target of 66%
   power-grid-selftest: PASS

The functional ECO stage ran its demonstration patch (the exclusive threshold of release 1.1) on this layout in the working tree: the patch's 1,630 pins agreed with the patched synthesis in 4,096 random vectors, the ECO added 441 cells, removed 330, moved none and routed 946 nets again, and it ended at +0.071 ns of setup and +0.089 ns of hold in the flow's timing. The patch check's self-test refused the spoiled patch.

What did not run
----------------

No stricter antenna deck, no GDS comparison with release 1.1, no metal-only change on the spare cells and no ECO that splits a merged register were run. Sign-off notes that the kit's extra DRC rules and the density rules were not run for a release of this size.
