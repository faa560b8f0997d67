Recovery 3: registers merged in synthesis, and the outline sized again
======================================================================

After run record "Recovery 2" release 2.0 still missed its goals of cell area (2,012,454 um2 against at most 1,960,000) and die (4,935,785 um2 against at most 4,900,000). The breakdown put 61.7% of the cell area in scan flip-flops (19,535 of them, 63.5 um2 each), so no layout step could reach the goals; only fewer registers could. This run finds registers that the RTL does not need as separate cells and lets synthesis merge them. The RTL is unchanged.

Cause
-----

Since the first synthesis, ``tools/synth.tcl`` kept every register of the RTL under its own name, because the register-level checks against the RTL were taken not to follow merged registers. That was never measured. Synthesis without that rule (polarity is still kept) built 18,911 registers instead of 19,553. By name, 646 registers of the kept netlist are gone and 4 are new:

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Registers
     - Bits gone
   * - line buffer slices: delayed read address, write address and their enables; every slice delays the same shared read address
     - 270
   * - line buffer slices: delayed row start and bank of the chord logic
     - 54
   * - BIST: drive register and expected data, issued and delayed; a pattern's 32 bits are copies or complements of a checkerboard's two values
     - 121
   * - the dividers' bank bits, the column sums' pair steps and deltas, the subpixel fit's quotients
     - 94
   * - the column sums' read and write addresses and square deltas, row 0's word, the front end's valid steps
     - 36
   * - 27 bits in each of the two lanes or axes of the normalizers, column-sum squares and subpixel fit
     - 54
   * - single flags and banks
     - 17

Synthesis reports 56 of these bits as constants from reset on; the others equal or complement a register that stays.

The merged register that stands for the line buffers' address now drives the 15 macros across all three columns. The layout buffers it like any other net with many loads, and timing closes (below).

Checks on the merged netlist
----------------------------

On a trial layout at the first outline of release 2.0, sign-off (``signoff run --only equiv,rtl,crossings,structure,gatesim``) passed all five checks. The rtl check leaves 147 of 64,765 compare points to 20,000 random cycles, the divider's partial products as before (146 of 64,896 in release run F with every register kept). The project's equivalence proof (``make equiv``, registers not paired one to one) passed, and its self-test still found the changed gate; the reset check (``make xcheck``) and the scan shift on the final netlist (``make scan-sim``, 16 chains of 1,178 to 1,181 flops) passed with their self-tests.

Outline
-------

The outline is sized as section "Floorplan" of the plan defines it. The trial's placement at the first outline of release 2.0 held 1,890,022 um2 of standard cells, spares included. At 66% of the core outside the macros they need 2,863,670 um2, and with the 20 macros (1,925,333 um2) the core asks 4,789,003 um2 at 4:3. The floorplan builds it on the site and row grid as 2,526.72 x 1,897.56 um, and the die adds the same pin margins as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow at 8 threads, final figures after the ECO)
     - Registers kept, first outline (run record "Recovery 2")
     - Registers merged, new outline
   * - synthesized cells, registers, area with the macros
     - 83,495, 19,553, 3,485,735 um2
     - 82,423, 18,911, 3,446,914 um2
   * - core, die
     - 2,542.56 x 1,905.12 um; 2,570.40 x 1,920.24 um, 4,935,785 um2
     - 2,526.72 x 1,897.56 um; 2,554.56 x 1,912.68 um, 4,886,056 um2
   * - placed cells, utilization as the plan defines it
     - 1,928,956 um2, 66.1%
     - 1,882,908 um2, 65.6%
   * - final cells, final utilization
     - 2,012,454 um2 (101,679), 69.0%
     - 1,958,157 um2 (99,702), 68.2%
   * - scan flops, logic
     - 1,241,271, 498,526 um2
     - 1,200,287, 489,957 um2
   * - clock tree, hold delay cells
     - 50,836 um2 (3,102), 17,344 um2 (1,922)
     - 54,390 um2 (3,401), 10,130 um2 (1,072)
   * - flow setup and hold after the ECO, global-route overflow
     - +0.054, +0.108 ns, 0
     - +0.114, +0.089 ns, 0

At the first outline the merged netlist alone ended at 1,963,638 um2. The new outline's placement came out 7,100 um2 smaller than the trial's at the first outline, so the placed cells fill 65.6% rather than 66%; the outline was not sized a second time. The floorplan check (utilization, spare groups, pin order) and the routing check pass. Sign-off's figures of this layout are those of release run G (run record "Sign-off 6").

What did not run
----------------

The merged registers were not traced one by one to the RTL; sign-off's and the project's proofs stand for them. The layout at the first outline with merged registers was not signed off as a whole.
