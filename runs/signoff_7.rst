Sign-off 7: release 3.0 signed off at 180 MHz and under the 160 MHz limits
==========================================================================

Each release run below ran ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout made beside the locked files. The target rebuilds the flow from the RTL, runs the project's checks, and then signs off the one layout under signoff/assabet_ncc.toml (the specification's 160 MHz limits) and signoff/assabet_ncc_180.toml (5.555 ns), one after the other, with the power-grid checks on each run.

* A first release run, on commit 851af37, stopped at the metal-only ECO check: the check change of that commit (a FULL bit in the end-of-frame record) needed 19 A21OI near the peak store where the spare groups within 350 um hold 9, and the stage stopped, as it must, naming the type and the unit. The check change was replaced (commit 9ad0163).
* Release run I judged commit 9ad0163 in 62 minutes. Every project check passed, and every sign-off check of both configurations passed but the record, which compared the figures with release 2.0's row in runs/signoff.csv. The record runs of both configurations on the same layout (``signoff run ... --record``) wrote release 3.0's figures, committed as 1ce6970.
* Release run J judged commit 1ce6970 in 60 minutes. Its final DEF is the same file as release run I's and the working tree's (SHA-256 571697e0...), which the ECO check's base digest holds. Both configurations ended with SIGNOFF PASS, and the project's checks passed in the same run, each with its self-test: the column-alignment bench on the RTL and both netlists (3 and 3 cycles), the core reset in the middle of a merge, the metal-only ECO check, scan shift (16 chains, 1,180 to 1,195 flops), the memory fault run, the reset check, the equivalence proof, the hand-off views' checks and the power-grid checks of both runs.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS assabet_ncc_180: 31 passed; not applicable: frozen, levels, faults

Release 3.0 is signed off by release run J. The signoff/pending list is empty.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (release run G)
     - Release 3.0, 160 MHz limits
     - Release 3.0, 180 MHz grade
   * - setup at the slow corner (func and bist)
     - +0.146 ns
     - +0.808 ns
     - +0.113 ns
   * - hold at the fast corner
     - +0.108 ns
     - +0.108 ns
     - +0.108 ns
   * - clock insertion at the slow corner, skew, port skew
     - 2.086, 0.203, 0.077 ns
     - 2.249, 0.741, 0.361 ns
     - 2.249, 0.741, 0.361 ns
   * - cell area, placed cells
     - 1,958,157 um2
     - 1,996,646 um2, 104,036
     - 1,996,646 um2, 104,036
   * - die
     - 4,886,056 um2
     - 4,924,681 um2
     - 4,924,681 um2
   * - workload power, static drop
     - 443.5 mW, 0.63%
     - 445.8 mW, 0.65%
     - 500.2 mW, 0.73%
   * - worst current density at 1.25 times the power (share of the allowance)
     - Metal4 77.7%
     - Metal4 77.7%, TopMetal1 71.7%
     - Metal4 87.2%, TopMetal1 80.4%

The clock skew of 0.741 ns is sign-off's figure over all registers, and it includes the macros' leads of 0.73 to 1.61 ns, which are skew by design. The port skew, the spread of the port registers' clocks, is 0.361 ns against the limit of 3% of the period or 0.5 ns with macros.

Worst paths
-----------

Setup at 5.555 ns ends at +0.113 ns on the read data of the macros (capture flops at the macros' pins), which is the class that the lead sets. The class table of the final layout, with sign-off's slow parasitics of the same layout (``scripts/endpoint_slack.tcl`` and ``scripts/timing_classes.py``, func mode, endpoints under 0.30 ns):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Endpoints under 0.30 ns
     - Worst
   * - macro read data
     - 237
     - +0.113 ns
   * - row-start and valid controls
     - 30
     - +0.163 ns
   * - normalizer
     - 12
     - +0.182 ns
   * - chord tree
     - 8
     - +0.185 ns
   * - peak_tready into the peak store
     - 12
     - +0.203 ns
   * - row chords
     - 2
     - +0.204 ns
   * - column sums
     - 1
     - +0.236 ns
   * - peak decision
     - 1
     - +0.254 ns
   * - divider and subpixel fit
     - 3
     - +0.272 ns
   * - BIST bus into the macros, pixel port
     - 0
     - over +0.30 ns

Not run: the kit's extra DRC rules and the density check, which sign-off leaves out of a release of over 10,000 cells (its notes in both runs), as in release 2.0. The block is delivered without metal fill.
