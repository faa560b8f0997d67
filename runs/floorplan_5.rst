Floorplan 5: release 2.0's outline, spare groups and routing reserves
=====================================================================

The outline of release 2.0 was sized from the placement of the frozen RTL with its 80 spare groups at release 1.1's outline ("Assabet-NCC plan", section "Release 2.0"). That placement held 1,928,954 um2 of standard cells, so the core needs 1,928,954 / 0.66 + 1,925,333 = 4,847,991 um2.

.. code-block:: text

   floorplan: die 2570.40 x 1920.24 um, core 2542.56 x 1905.12 um
   tie cells: 2929 shared tie cells for 23432 loads
   spare cells: 80 groups in 80 tiles
   ok    utilization 66.1% of the core outside the macros, target 66%
   ok    80 spare groups, numbered 0 to 79 (settings: 80)
   ok    spare groups hold their cells and ties, 3280 inputs tied, 1600 outputs open

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Release 1.1
     - Release 2.0
   * - core
     - 2,547.36 x 1,912.68 um, 4,872,285 um2
     - 2,542.56 x 1,905.12 um, 4,843,882 um2
   * - die
     - 2,575.20 x 1,927.80 um, 4,964,471 um2
     - 2,570.40 x 1,920.24 um, 4,935,785 um2
   * - placed cells, utilization
     - 1,939,323 um2, 65.8%
     - 1,929,007 um2, 66.1%

Spare groups
------------

The first share of the groups followed the logic cells alone. It left the register ring without a group within 300 um and one capture flop of CS1 492 um from the nearest group, so every 300 um tile with at least 100 cells of any kind now gets a group, and the share counts every cell. With four XNOR2 a group, only five groups with 20 XNOR2 lay within 300 um of nms, fewer than the 32 that revision 1.2's change needs, so a group holds six. On the final layout seven groups lie within 350 um of nms (42 XNOR2), one within 350 um of the ring node, and every register within 305 um of a group.

The first trial with the spares tied every input low, 39 inputs counted with five XNOR2 a group. With six XNOR2 a group holds 41 inputs, and the flip-flop's reset is now tied high from a tie-high cell of its own group, so the spare flip-flop is out of reset and a later change finds a tie-high cell in every group.

Routing reserves
----------------

At the new outline the flow's global routes kept a few gcell edges over the layers' reserves, in a different place in each trial, and the routing check fails on any. Every report said that the edges still had free tracks (``GRT-9010``), so the overflow was against the reserve for cell pins, at pin margins and macro edges where no pins stand.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Reserves of Metal2, Metal3, Metal4, Metal5 (and other changes)
     - Overflow after routing
     - Overflow after the ECO
     - Flow setup after the ECO
   * - 25, 15, 10, 10% (ECO setup margin 0.15 ns)
     - 10
     - 10
     - +0.183 ns (2,512 buffers bought)
   * - 25, 15, 10, 10%
     - 5, east pin margin beside SR1
     - not run
     - not run
   * - 0% over the pin margins by region adjustment
     - 5,992
     - 304
     - not used
   * - 20, 15, 10, 10%, slew bound at the ECO alone
     - 0
     - 5, column B's west edge
     - +0.048 ns
   * - 20, 15, 10, 10%, slew bound at routing and the ECO
     - 0
     - 0
     - +0.065 ns
   * - the same, spare reset tied high
     - 1, column A's gap
     - 2
     - +0.051 ns
   * - 15, 15, 10, 10%
     - 0
     - 3
     - +0.014 ns
   * - 20, 10, 5, 5%
     - 0
     - 0
     - +0.051 ns

The upper layers carry no cell pins, so their reserves fell to 10, 5 and 5%, and Metal2 keeps 20%. Detailed routing ended with 0 violations in every trial. Region adjustments raised the overflow instead of freeing the margins, so none is used.

What did not run
----------------

The overflow of each setting was read on one placement only; the trials did not repeat a setting on another seed.
