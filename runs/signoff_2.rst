Sign-off 2: whole runs on the RTL-freeze layout
===============================================

Layout
------

The layout is the one that ``make final`` builds from commit 4c98886 (and, unchanged, from
the later commits, whose flow edits are comments only; the synthesized and placed
netlists were seen to be identical). It has the RTL-freeze outline, the slit edge bars and
the 8-cut via stacks of "Floorplan 3", and the corner capacitance, ECO margin and synthesis
derate of "Routing 2". Both runs read a copy of it (``-D layout=... -D synthesis=...``),
in func, shift and bist at the slow, typical and fast corners.

Run A: with --record
--------------------

::

    signoff run signoff/assabet_ncc.toml -j 8 --record --out build/so-full2

It took 60 minutes on 8 cores, of which DRC (862 KLayout rules, the kit's extra rules
among them) took 60 in parallel with the rest. 28 checks passed, 5 were not applicable
(frozen, rebuilt, levels, faults, and record, which this run wrote), and DRC failed on one
item only::

    FAIL  drc          3 of 4 items passed, 3613 s
            fail pending/rule/Slt.c.TM1: nothing fails under the pending row assabet_ncc:drc:rule/Slt.c.TM1: remove the row
    SIGNOFF FAIL assabet_ncc (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

The deck found no marker (``drc_violations = 0``): the slit bars removed the four
Slt.c.TM1 markers of "Sign-off 1". The run read signoff/pending as it was at its start,
when the row for those markers was still listed; the row was removed during the run.
An earlier ``--only drc`` run on a layout with the same floorplan (before the synthesis
derate) had found the same: 3 of 4 items passed and only the stale row failed.

Figures of run A:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.110 ns (func and bist, slow: CS2's B_DOUT[21] into its read register)
   * - Hold slack, worst mode and corner
     - +0.104 ns (fast corner)
   * - Setup slack at typical and fast
     - +1.360 ns and +1.887 ns (func)
   * - Clock latency and skew (slow)
     - 2.28 ns and 0.28 ns; clock slew 57 ps at typical
   * - Power, workload at the typical corner
     - 450.0 mW (macros 186.2, sequential 179.5, clock 49.4, combinational 34.8)
   * - Static IR drop
     - VDD 1.30% (15.6 mV), VSS 1.14% (13.6 mV); limit 1.6%
   * - Cells
     - 83,594 in the synthesized netlist (79,810 logic cells without buffers and ties),
       103,960 placed without fill, 19,553 registers
   * - Areas
     - die 5,502,863 um2, core 4,872,285 um2, cells 2,021,757 um2, macros 1,925,333 um2
   * - Utilization of the core outside the macros
     - 68.6% (66% at placement); sign-off's own figure counts the macros and reads 81.0%
   * - Wire length
     - 5.88 m, 801,598 vias
   * - Routing, antennas, LVS
     - 0 violations, 0 opens, 0 shorts; 0 antenna nets; LVS 10 of 10
   * - Coverage
     - 99.37% of lines, 98.05% of branches
   * - Mutants
     - 29 of 30, and 19 of 20 in control logic
   * - DRC
     - 0 markers

The project's own checks on run A (``make power-grid power-pictures power-grid-selftest
POWER_SIGNOFF_DIR=build/so-full2``) pass: the taps of each net carry 375.0 mA in all, the
supply current at 450.0 mW; the worst current densities at 1.25 times the workload power
are Metal1 63.4%, Via1 to Via3 11.0% per cut, Metal4 53.0%, Via4 24.9%, Metal5 48.8%,
TopVia1 9.0%, TopMetal1 38.0% and the tap landings 70.2% of the allowed 70% of the LEF
limits. Read as a density over the cut area, the via limits would be exceeded: Via1 to
Via3 at 305% and Via4 at 688% (against 113% and 731% with the full-width stacks of
"Power grid 2"); this stays listed in the README.

.. list-table::
   :header-rows: 1

   * - Net
     - Tap (x, y in um)
     - Workload (mA)
     - Share
   * - VDD
     - 428.16, 2124.26
     - 61.9
     - 16.5%
   * - VDD
     - 1284.00, 2124.26
     - 63.5
     - 16.9%
   * - VDD
     - 2139.36, 2124.26
     - 61.6
     - 16.4%
   * - VDD
     - 641.76, 95.00
     - 94.4
     - 25.2%
   * - VDD
     - 1925.76, 95.00
     - 93.5
     - 24.9%
   * - VSS
     - 428.16, 2084.26
     - 66.6
     - 17.8%
   * - VSS
     - 1284.00, 2084.26
     - 66.2
     - 17.7%
   * - VSS
     - 2139.36, 2084.26
     - 64.9
     - 17.3%
   * - VSS
     - 641.76, 31.00
     - 89.4
     - 23.8%
   * - VSS
     - 1925.76, 31.00
     - 87.9
     - 23.5%

The tap check first failed on this run: taken as a square of the bar's height around each
tap, the VDD taps summed to 385.9 mA against 375.0 mA, because the square took in nodes of
the slit bar's fingers through which strap current passes. The check now takes the
solver's held nodes (commit 029dd47).

Run B: without --record, with the pending list as it now stands
---------------------------------------------------------------

::

    signoff run signoff/assabet_ncc.toml -j 6 --out build/so-full3

It took 66 minutes on 6 cores, DRC again the longest check (3,953 s). Every check passed
and the figures equal those of run A, which the record check compared with
runs/signoff.csv (19 of 19 within their bounds)::

    PASS  slack        60 of 60 items passed, 654 s
    PASS  lvs          10 of 10 items passed, 947 s
    PASS  routing      6 of 6 items passed, 1422 s
    PASS  power        4 of 4 items passed, 1734 s
    PASS  ir           2 of 2 items passed, 2223 s
    PASS  gatesim      22 of 22 items passed, 2303 s
    PASS  mutants      2 of 2 items passed, 2581 s
    PASS  drc          3 of 3 items passed, 3953 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_pixels_per_kcycle=2000 bench_cycles=49152 bench_stream_start_ns=4700 bench_stream_end_ns=3.1189e+05 synth_cells=83594 die_area_um2=5.5029e+06 core_area_um2=4.8723e+06 cell_area_um2=2.0218e+06 wire_length_um=5.877e+06 power_mw=449.96 period_ns=6.25 setup_slack_ns=0.10955 hold_slack_ns=0.1037 timed_endpoints=1.242e+05 exceptions=9 excepted_endpoints=4976 max_delays_ns=6.25
    SIGNOFF PASS assabet_ncc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 30 checks that passed are lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
goals and record. Not applicable: frozen (nothing is frozen), rebuilt (no committed view
is rebuilt), levels (no hardened partition) and faults (no project fault is listed).

A clean clone of commit 1961e91 ran .ci/run with an empty environment in 10.5 minutes and
passed; its flow built a final DEF identical to the layout of these runs.

Outside sign-off, the global route of this layout keeps 6 tracks of overflow ("Floorplan
3"), listed in signoff/pending under a key of the project's own.
