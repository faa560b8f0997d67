Sign-off 8: release 3.1, the two-lane block and the one-lane derivative
=======================================================================

Each release run below ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout made beside the locked files. The target now builds both layouts, the two-lane block under build/ and the one-lane derivative under build/1l/, runs the project's checks on each, and then signs off under signoff/assabet_ncc.toml, signoff/assabet_ncc_180.toml and signoff/assabet_ncc_1l.toml, one run at a time, with the power-grid checks on each run.

* Release run K, on commit d15fb08, stopped at the metal-only ECO check of the two-lane layout: its check change still patched the ID line of release 3.0, which the lane-aware ID had replaced, and the patch did not apply. The hunk was rewritten against the new line, with the same check change (commit 1255376).
* Release run L, on commit 1255376, passed every project check of both parts, but both two-lane configurations failed the rebuilt check. The one-lane sub-make had taken the hand-off folders that the top make exports, so it wrote the derivative's views over the two-lane block's. Each part now sets its own folders (commit 3885095). The run was stopped before the derivative's sign-off.
* Release run M judged commit 3885095 in 78 minutes. The two-lane final DEF is release 3.0's file (SHA-256 571697e0...), which the ECO check's base digest holds, and the derivative's final DEF is the working tree's (SHA-256 ee988a94...). All three configurations ended with SIGNOFF PASS, every goal was met, and the project's checks of both parts passed in the same run, each with its self-test: the column-alignment bench for the left and the right pixel on the RTL and both netlists (3 and 3 cycles at both lane counts), the core reset in the middle of a merge, the metal-only ECO check of the two-lane layout, scan shift, the memory fault run, the reset check, the equivalence proof of each final netlist, the hand-off views' checks and the power-grid checks of each run.

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS assabet_ncc_180: 31 passed; not applicable: frozen, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS assabet_ncc_1l: 31 passed; not applicable: frozen, levels, faults

Release 3.1 is signed off by release run M. The signoff/pending list is empty.

Figures
-------

The two-lane figures equal release run J's (run record "Sign-off 7").

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Two lanes, 180 MHz
     - Two lanes, 160 MHz
     - One lane, 160 MHz
   * - setup at the slow corner (func and bist)
     - +0.113 ns
     - +0.808 ns
     - +0.209 ns
   * - hold at the slow and fast corners
     - +0.327, +0.108 ns
     - +0.327, +0.108 ns
     - +0.285, +0.094 ns
   * - clock insertion at the slow corner, skew, port skew
     - 2.249, 0.741, 0.361 ns
     - 2.249, 0.741, 0.361 ns
     - 2.494, 0.686, 0.363 ns
   * - synthesized cells, registers
     - 84,280, 19,123
     - 84,280, 19,123
     - 63,645, 15,624
   * - cell area, die
     - 1,996,646 um2, 4,924,681 um2
     - the same
     - 1,571,120 um2, 4,294,968 um2
   * - workload power, static drop at the workload
     - 500.2 mW, 0.73%
     - 445.8 mW, 0.65%
     - 240.3 mW, 0.47%
   * - worst current density at 1.25 times the power
     - Metal4 87.2% of the allowance
     - Metal4 77.7%
     - Metal1 70.6%
   * - mutants caught, line and branch coverage
     - 96.7%; 99.4%, 98.2%
     - the same
     - 93.3%; 99.4%, 97.9%

The derivative's taps carry 28.6 to 56.1 mA on VDD at the workload, and their sum equals the 200.2 mA that 240.3 mW draws at 1.20 V, so every landing is where sign-off fed the grid.

The derivative's mutant run left four survivors. Two are the two-lane block's (rtl/assabet_ncc.sv:124 and rtl/mbist.sv:158). The other two are its own: the one-lane box register without its reset (rtl/front_end.sv:196), which its valid pipeline clears one edge into any reset of the specified length, and an inverted load of a slice's width select (rtl/row_chord.sv:49), which the idle cycle between two beats hides unless the bank changes between frames. No better test was written for them in this release.

CI: a clean clone of commit 1255376 passed ``.ci/run`` in 27 minutes beside release run L, and one of commit d8800d0, whose sources are release run M's, in 28 minutes alone on the machine.
