Synthesis 1: first synthesis of the full RTL
============================================

The first synthesis of the complete RTL (two pixel lanes) was run at the slow corner
against the function-mode constraints, with every register kept under its RTL name. The
flat netlist, which the layout takes, holds 83,574 cells including the 20 macros, with
19,552 registers and 1,560,955 um2 of standard cells. Synthesis reported the core clock met
with 0.18 ns to spare by its own layout estimate::

    [FLOW-040] 83574 cells, 19552 of them registers, area 3486288.3; the clock of 6.25 ns
    is met with 0.18 ns to spare, by an estimate of the layout

Cells by module
---------------

The count by module comes from a second run that keeps every module
(``SYNTH_KEEP_MODULES=1``), because the flat netlist does not name the module of a gate.
Buffers, tie cells and the macros are left out. That run has 79,991 logic cells in all,
slightly more than the flat one because no logic is merged across module borders.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Logic cells
     - Registers
   * - row_chord
     - 15
     - 23,054
     - 5,565
   * - divider
     - 2
     - 16,829
     - 3,080
   * - normalizer
     - 2
     - 11,066
     - 1,732
   * - col_sum
     - 1
     - 5,557
     - 1,424
   * - peak_out
     - 1
     - 4,961
     - 1,273
   * - sram_2p_256x32
     - 20
     - 3,608
     - 660
   * - chord_tree
     - 1
     - 3,224
     - 532
   * - subpixel_fit
     - 1
     - 2,873
     - 1,196
   * - pixel_square
     - 4
     - 1,462
     - 240
   * - nms
     - 1
     - 1,330
     - 405
   * - back_end
     - 1
     - 1,272
     - 1,267
   * - cfg_core
     - 1
     - 1,094
     - 343
   * - ring_node
     - 1
     - 993
     - 243
   * - cfg_ring
     - 1
     - 571
     - 188
   * - front_end
     - 1
     - 497
     - 442
   * - line_slice
     - 15
     - 438
     - 326
   * - pix_in
     - 1
     - 429
     - 127
   * - mbist
     - 1
     - 396
     - 191
   * - score_rows
     - 1
     - 216
     - 216
   * - row0_prefix
     - 1
     - 69
     - 62
   * - wrappers and top level
     -
     - 52
     - 40
   * - total
     -
     - 79,991
     - 19,552

Each module's figures cover all its instances. The fifteen row chords hold the prefix
histories and are the largest share, followed by the two dividers and the two normalizers.

Decision
--------

At about 80,000 logic cells the two-lane design is nearer the planned 100,000 than a single
lane (about 40% fewer) would be, and well below the 150,000 at which the design would be
restructured, so LANES stays at 2. The core outline in ``flow/settings.tcl``
(``core_area_um2``) was sized from this area and is provisional until RTL freeze.
