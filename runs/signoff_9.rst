Sign-off 9: release 3.2, both parts laid out again
===================================================

Release run N ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 99a265a, made beside the locked files, in 75 minutes. The target built both layouts, ran the project's checks on each, and then signed off under signoff/assabet_ncc.toml, signoff/assabet_ncc_180.toml and signoff/assabet_ncc_1l.toml, one run at a time, with the power-grid checks on each run. Its final DEFs equal the working tree's (two lanes SHA-256 226fa209..., one lane dcc7f63a...), from which the record runs of run record "Release 3.2 layout" were made.

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS assabet_ncc_180: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS assabet_ncc_1l: 31 passed; not applicable: frozen, levels, faults

Every goal was met, and the project's checks of both parts passed in the same run, each with its self-test: scan shift, the memory fault run, the reset check, the equivalence proof in two steps (synthesized netlist against the RTL, final against synthesized), the hand-off views' checks, the column-alignment bench, the core reset in the middle of a merge, the merge map and the power-grid checks of each run. The metal-only ECO check is no longer among them (run record "Release 3.2 layout"). Release 3.2 is signed off by release run N. The signoff/pending list is empty.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Two lanes, 180 MHz
     - Two lanes, 160 MHz
     - One lane, 160 MHz
   * - setup at the slow and fast corners (func and bist)
     - +0.080, +1.395 ns
     - +0.775, +2.090 ns
     - +0.409, +2.099 ns
   * - hold at the slow and fast corners
     - +0.127, +0.058 ns
     - +0.127, +0.058 ns
     - +0.334, +0.105 ns
   * - clock insertion at the slow corner, skew, port skew
     - 2.624, 0.575, 0.276 ns
     - 2.624, 0.575, 0.276 ns
     - 2.396, 0.468, 0.177 ns
   * - synthesized cells, registers
     - 84,183, 19,126
     - 84,183, 19,126
     - 63,568, 15,627
   * - cell area, die
     - 1,994,597 um2, 4,924,681 um2
     - the same
     - 1,566,567 um2, 4,294,968 um2
   * - workload power, static drop at the workload
     - 499.7 mW, 0.74%
     - 445.4 mW, 0.66%
     - 240.0 mW, 0.45%
   * - static drop at 1.25 times the power, worst net
     - 0.93% (VSS)
     - 0.83% (VSS)
     - 0.56% (VDD)
   * - worst current density at 1.25 times the power
     - Metal4 87.5% of the allowance
     - Metal4 77.9%
     - Metal1 53.2%
   * - mutants caught, line and branch coverage
     - 96.7%; 99.2%, 97.9%
     - the same
     - 93.3%; 99.2%, 98.0%

The taps carry 416.4 mA a net at 499.7 mW in the two-lane block and 200.0 mA at 240.0 mW in the derivative, each equal to the run's power at 1.20 V, so every landing is where sign-off fed the grid. The mutant runs drew release 3.1's survivors: rtl/assabet_ncc.sv:124 and rtl/mbist.sv:158 in both parts, and rtl/front_end.sv:196 and rtl/row_chord.sv:49 in the derivative.

The two-lane block's latest path is the read of SR1 into its capture flop, and peak_tready into the peak port register keeps +0.260 ns at 5.555 ns. The closest hold is the pixel input registers beside their pins. The port skew fell from 0.361 to 0.276 ns in the two-lane block and from 0.363 to 0.177 ns in the derivative.

CI: a clean clone of commit 99a265a, release run N's sources, passed ``.ci/run`` with an empty environment in 18 minutes, beside a run of sign-off's power check. It now runs the equivalence proof in two steps and no longer the metal-only ECO check.
