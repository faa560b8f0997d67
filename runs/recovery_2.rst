Recovery 2: the clock tree's cells
==================================

Release run E missed release 2.0's power goal by 1.3 mW (451.0 mW against 449.7 mW) and left the final utilization at 69.3%, 0.3 points over the project's power-grid check's bound of 66% +/- 3. The breakdown of that layout (``scripts/cell_breakdown.py`` with sign-off's instance power) put 49.5 mW and 54,006 um2 in the clock tree, the largest share of power after the flip-flops' own clock pins. This run changes the cells that the tree is built from, on release 2.0's flow and outline, with nothing else changed.

Cause
-----

The tree builder sizes each tree cell by its load, but the flow gave it sg13g2_buf_4, buf_8 and buf_16 only. Release run E's tree held 2,671 buf_4, 463 buf_8 and 94 buf_16 for 19,633 sinks; 399 of its nets drove fewer than 8 loads, and for those the smallest cell on the list was larger than the load needs. sg13g2_buf_2 is now on the list as well.

Result
------

The flow at 8 threads, from the same sources but for ``cts_buffers`` in ``flow/settings.tcl``; sign-off's power check (``signoff run --only power``) on each final layout. The left column is release run E.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - buf_4, buf_8, buf_16
     - buf_2 added
   * - tree cells (buf_2, buf_4, buf_8, buf_16)
     - 3,228 (0, 2,671, 463, 94)
     - 3,100 (81, 2,594, 316, 109)
   * - clock tree class: cells, area, power
     - 3,230, 54,006 um2, 49.5 mW
     - 3,102, 50,836 um2, 48.1 mW
   * - hold delay cells: count, area (CTS, route, ECO)
     - 2,221, 23,164 um2 (625, 1,011, 567)
     - 1,922, 17,344 um2 (515, 638, 751)
   * - repair buffers, area
     - 83,081 um2
     - 80,485 um2
   * - all standard cells
     - 102,266, 2,022,091 um2
     - 101,679, 2,012,454 um2
   * - final utilization (project's power-grid check)
     - 69.3%
     - 69.0% (68.95%)
   * - flow setup and hold after the ECO
     - +0.024, +0.107 ns
     - +0.054, +0.108 ns
   * - sign-off power at the workload
     - 451.04 mW
     - 449.04 mW

The tree itself gave 3,170 um2 and 1.4 mW. The hold cells fell by 299 cells and 5,820 um2, because the tree's arrivals changed; that part is not a property of the buffer list. A trial of the same list in run record "Recovery 1", on an earlier flow without the ECO margins of release 2.0, ended 1,848 um2 larger than its control, so layouts of this flow differ by several thousand um2 in their hold and repair cells from the tree alone. The figures of release 2.0 are those of release run F, which judged this layout (run record "Sign-off 6").

What did not run
----------------

Smaller cells at the sink clusters alone (the tree builder's sink-cluster buffer) were not tried: the flip-flops' internal power grows with the clock slew at their pins, and that trade was not measured.
