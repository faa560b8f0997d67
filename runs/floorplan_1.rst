Floorplan 1: outline, macros and power grid
===========================================

The first floorplan of the full RTL has a core of 2,568.96 x 1,927.80 um (4.95 mm2, 4:3)
and a die of 2,589.12 x 2,158.38 um. The die is taller than the core by the two bands that
hold the supply bars, 139.86 um at the south edge and 90.72 um at the north edge. The
twenty macros stand in three columns as planned, with the channels between paired macros
180 um high.

Metal5 straps
-------------

The first grid asked the grid generator for Metal1 rails, Metal5 straps and TopMetal1 straps
in one grid. It stopped, because the Metal5 straps run parallel to the rails and the rails in
the narrow corridors between macro stacks met no strap above them::

    [WARNING PDN-0178] Remaining channel (773.7600, 1723.4600) - (953.2800, 1739.0200) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

The generator now builds only the rails, the TopMetal1 straps and the via stacks between
them at every crossing. The Metal5 straps (2 um wide, one of each net every 75.6 um) are
drawn by the flow over rails of their own net, so they join the rail and the TopMetal1
strap in every stack that they cross, and they stop 10 um short of every macro. The
generator's own Metal5 straps failed with and without a Metal1 to Metal5 connection, while
the rails and TopMetal1 straps alone were built cleanly.

Macro supply
------------

Each macro gets two VDD bands and one VSS band on Metal5 from a macro grid, placed where
both orientations have a VDD! or VDDARRAY! pin under the VDD band. The flow then cuts each
band back to stubs, each spanning one TopMetal1 via and the nearest Via4 onto a supply pin
of its net, and removes the other Via4. This leaves 401 stubs over the 20 macros, and the
rest of Metal5 over them free for the signals that cross the macro columns.

Edge bars and taps
------------------

VDD is the outer net at the north edge and VSS at the south edge. The outer bars are 36 um
(north) and 60 um (south) wide. Each outer-net strap stops 4 um short of the inner bar,
widens into a landing pad and reaches the outer bar under the inner one on six slotted
Metal5 strips of 8 um. That gives 1,152 um of underpass at each edge, against the planned
1,000 um::

    power grid: 81 Metal5 straps over the cells
    power grid: 401 Metal5 stubs over the macros
    power grid: 48 TopMetal1 straps, underpasses 1152 um south and 1152 um north

The taps are 12 um wide TopMetal1 pins on the bars of their own net. Their centres, for the
``[power]`` sources of the sign-off configuration, are also written to
``build/floorplan/taps.txt``:

.. list-table::
   :header-rows: 1

   * - Net
     - Edge
     - x (um)
     - y (um)
   * - VDD
     - north
     - 431.52, 1,294.56, 2,157.60
     - 2,139.38
   * - VDD
     - south
     - 647.52, 1,942.08
     - 95.00
   * - VSS
     - north
     - 431.52, 1,294.56, 2,157.60
     - 2,099.38
   * - VSS
     - south
     - 647.52, 1,942.08
     - 31.00

Views for sign-off
------------------

The first early sign-off run could not read the floorplan, because the DEF named the kit's
TopVia1 generate rule, which the flow platform's technology LEF that sign-off reads calls by
another name::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow and synthesis now read the platform's technology LEF, cell LEF and cell Liberty,
as sign-off does, and the SRAM views from the kit. The TopVia1 arrays of the bars take their
cut size, pitch and enclosures from the generate rule of whichever LEF is read.

Checked and not checked
-----------------------

``check_power_grid`` reports every shape of VDD and VSS connected on the placed design.
Static IR drop, current density on the straps, underpasses and taps, and DRC of the grid
(the TopMetal1 density in the south band above all) have not been run yet.
