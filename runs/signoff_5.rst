Sign-off 5: release 2.0
=======================

Release run E ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 2445364, made beside the locked files, in 29 minutes. It rebuilt the flow from the RTL, whose final DEF was the same file as the one of the record run on the working tree (md5 178f9ca5...), ran the project's checks and then the whole sign-off.

.. code-block:: text

   FAIL  goals        3 of 6 items passed, 0 s
           fail cell_area_um2: 2.0221e+06 (at most 1.96e+06) [open: ...]
           fail die_area_um2: 4.9358e+06 (at most 4.9e+06) [open: ...]
           fail power_mw: 451.04 (at most 449.7) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL assabet_ncc (not signed off): 30 passed; failed: goals; not applicable: frozen, levels, faults

Every check of the specification's limits passed, the lock check among them. The three goals of release 2.0 failed; they stand in signoff/pending, which a release run does not accept, so the verdict is FAIL and release 2.0 is not signed off.

Worst paths
-----------

Setup ends at +0.036 ns, in function and BIST mode at the slow corner, on the BIST expected-data bus from u_mbist.bist[26] to LB14's compare register (u_front.g_lb[14].u_slice.u_sram.bist_fail). The next path ends at +0.100 ns. The ECO aimed at 0.05 ns in the flow's timing, which reads 0.04 to 0.05 ns below sign-off, but the flow read +0.024 ns after its repair, so the repair did not reach its target on this path. Release 1.1's worst path was +0.151 ns. Hold ends at +0.105 ns at the fast corner, into LB8's write data from LB7's read register.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (release run D)
     - Release 2.0 (release run E)
   * - setup, hold
     - +0.151, +0.135 ns
     - +0.036, +0.105 ns
   * - clock insertion at the slow corner, skew, port skew
     - 2.229, 0.350, 0.186 ns
     - 2.115, 0.311, 0.115 ns
   * - cell area, placed cells
     - 2,022,909 um2, 103,737
     - 2,022,091 um2, 102,266
   * - die
     - 4,964,471 um2
     - 4,935,785 um2
   * - power at the workload
     - 449.7 mW
     - 451.0 mW
   * - static IR drop (VDD, VSS)
     - 0.58%, 0.61%
     - 0.59%, 0.62%
   * - wire length, vias
     - 5,907,512 um, 797,387
     - 6,014,277 um, 818,736
   * - DRC markers, LVS, router violations, global-route overflow
     - 0, 10 of 10, 0, 0
     - 0, 10 of 10, 0, 0

Project checks
--------------

Scan shift through the 16 chains, the memory fault run on the final netlist, the reset check, the equivalence proof, the hand-off views' checks, the floorplan check with the spare groups and the pin order, and the routing check passed, each with its self-test. The power-grid checks ran after the sign-off on its output, because ``make signoff`` stops when the sign-off fails. Their first run stopped on a via of one cut, which the DEF writes without ROWCOL; the script now reads such a via as 1 x 1. Then the IR drop (0.59% and 0.62%, 0.74% and 0.77% at 1.25 times the power) and the current density (worst the tap landings at 72.3% and Metal1 at 52.5% of the allowed 70%) passed, and two checks failed:

* taps: the five VDD taps sum to 357.5 mA against the 375.9 mA that 451.0 mW draws at 1.2 V. The middle north tap reads 47.4 mA against 58 to 60 mA at its neighbours, so the script's guess of that landing's source nodes takes in too little. The VSS taps sum to the supply current. Sign-off's IR check, which holds each landing at the supply, passed.
* utilization: the final cells take 69.3% of the core outside the macros, against the check's 66% with 3 points of tolerance. The outline is sized at placement (66.1%), and the clock tree and the repairs add 3.2 points (release 1.1: 68.6%).

Both stand in signoff/pending.

What did not run
----------------

No stricter antenna deck, no GDS comparison with release 1.1 and no metal-only change on the spare cells were run.
