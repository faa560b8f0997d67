Power grid 1: tap currents, current density and IR drop
========================================================

The power and static IR checks of sign-off were run on the final layout in a folder of their
own (the command of ``power-signoff``), and the project's power grid checks were then run on
that folder::

    signoff run signoff/assabet_ncc.toml -j 4 --only power,ir --out build/so-power
    make -f power.mk power-grid power-pictures power-grid-selftest POWER_SIGNOFF_DIR=build/so-power

The workload takes 453.7 mW at the typical corner (1.20 V, 25 C), against the 440 mW that
"Assabet-NCC plan", section "Power grid", estimates. Of this, 186.2 mW is in the macros. The
sign-off power check passed. The IR check failed on both nets::

    fail drop/VDD: 1.8665 % (at most 1.6), 22.4 mV at u_front.u_col_sum.g_cs[3].u_sram.read_data[31]$_DFF_P_ (2566.61, 983.291)
    fail drop/VSS: 2.5995 % (at most 1.6), 31.2 mV at u_front.g_lb[4].u_slice.g_chord.u_row_chord.prefix[0][3]$_DFFE_PP_ (36.423, 1077.6)

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``power-signoff``
     - runs sign-off's power and IR checks alone, into ``build/so-power``
   * - ``power-grid``
     - tap currents, current density, IR drop and utilization, from ``POWER_SIGNOFF_DIR``
       (default ``build/signoff``), written to ``build/power_grid``
   * - ``power-pictures``
     - IR drop and current density maps of each net, ``build/power_grid/*.png``
   * - ``power-grid-selftest``
     - the density check on a copy of the segment currents, which must fail

You can include ``power.mk`` from the Makefile or call it with ``make -f power.mk``. Each check
prints its figures and ends with PASS or FAIL, and a missing file or a line that cannot be
read fails it too.

Tap currents
------------

The current of each tap is what leaves the nodes that the IR solver holds at the supply around
that tap. The five taps of each net add up to 378.1 mA, which is the workload power divided
by 1.20 V, so no source area was missed.

.. list-table::
   :header-rows: 1

   * - Net
     - Tap (x, y in um)
     - Workload (mA)
     - 1.25 times (mA)
     - Share
   * - VDD
     - 431.52, 2139.38
     - 59.9
     - 74.9
     - 15.8%
   * - VDD
     - 1294.56, 2139.38
     - 63.5
     - 79.4
     - 16.8%
   * - VDD
     - 2157.60, 2139.38
     - 63.0
     - 78.7
     - 16.6%
   * - VDD
     - 647.52, 95.00
     - 95.6
     - 119.5
     - 25.3%
   * - VDD
     - 1942.08, 95.00
     - 96.1
     - 120.2
     - 25.4%
   * - VSS
     - 431.52, 2099.38
     - 65.2
     - 81.5
     - 17.2%
   * - VSS
     - 1294.56, 2099.38
     - 67.8
     - 84.7
     - 17.9%
   * - VSS
     - 2157.60, 2099.38
     - 64.6
     - 80.8
     - 17.1%
   * - VSS
     - 647.52, 31.00
     - 89.3
     - 111.6
     - 23.6%
   * - VSS
     - 1942.08, 31.00
     - 91.2
     - 114.0
     - 24.1%

The north edge supplies about half of each net, not the 3/5 that the bars were sized for, so
each south tap carries about 93 mA where 73 mA was planned. The same figures are in
``build/power_grid/taps.csv`` for the chip team. At 1.25 times the power a south tap needs
16 to 18 TopVia2 cuts of the chip at 70% of their limit, and a north tap 11 to 13.

Current density
---------------

Each segment current of the IR solution is scaled by 1.25, and its density is taken over the
width of the wire that carries it, from the final DEF and the macro LEF. A via's current is
the sum over the solver's connections that belong to it, divided by its cuts. The tap landing
row divides each tap's current by the 12 um width of its landing.

.. list-table::
   :header-rows: 1

   * - Layer
     - Allowed (70%)
     - Worst at 1.25 times
     - Use
     - Where
   * - Metal1
     - 0.70 mA/um
     - 0.849 mA/um
     - 121%
     - VSS rail at 766.1, 1077.3
   * - Via1 to Via3
     - 0.28 mA a cut
     - 0.014 mA a cut
     - 5%
     - VSS stack at 778.6, 1077.3
   * - Metal2, Metal3
     - 1.40 mA/um
     - 0.195 mA/um
     - 14%
     - stack pads
   * - Metal4
     - 1.40 mA/um
     - 0.701 mA/um
     - 50%
     - VSS stub at 1306.5, 1990.2
   * - Via4
     - 0.28 mA a cut
     - 0.074 mA a cut
     - 26%
     - VSS stub, 60 cuts
   * - Metal5
     - 1.40 mA/um
     - 0.918 mA/um
     - 66%
     - VSS stub at 1938.5, 213.5
   * - TopVia1
     - 0.98 mA a cut
     - 0.085 mA a cut
     - 9%
     - VSS stub, 55 cuts
   * - TopMetal1
     - 10.5 mA/um
     - 1.73 mA/um
     - 16%
     - VDD strap end at 619.6, 132.5
   * - tap landing
     - 10.5 mA/um
     - 10.01 mA/um
     - 95%
     - VDD tap at 1942.08, 95.00

The limits of the cut layers are read as a current for each cut. The technology LEF gives
them as a bare value, and read per cut, the 0.4 mA of a Via1 cut is what a Metal2 wire of
the minimum 0.20 um width may carry at 2 mA/um, so a cut and the narrowest wire it joins are
matched. Read as a density over the 0.19 um square cut, the same cut would carry 0.014 mA,
about 1/28 of what its wire may carry. The check prints the area reading too. Under it Via1 to
Via3 would reach 138% and the Via4 stubs 732% of the allowed, while TopVia1 stays at 49%.

Cause of the IR and Metal1 failures
-----------------------------------

The worst IR points and the worst Metal1 segment lie on rails that have no via stack over the
width of the macro below them. Seven rails are affected, and each is the first rail above the
top edge of a macro's 10 um halo:

.. list-table::
   :header-rows: 1

   * - Net
     - Rail (y in um)
     - Length without a stack (um)
   * - VDD
     - 294.84
     - 793
   * - VDD
     - 612.36
     - 793
   * - VDD
     - 982.80
     - 793
   * - VDD
     - 1753.92
     - 793
   * - VSS
     - 759.78
     - 768
   * - VSS
     - 1077.30
     - 768
   * - VSS
     - 1288.98
     - 768

Such a rail is fed from one end only. The VSS rail at 1077.3 um carries 0.29 mA at the
workload into its first stack at x = 778.6 um, and its far end at x = 36 um is the worst VSS
point. The worst VDD point lies at the east end of the VDD rail at 982.8 um, above CS3. The
TopMetal1 pad of a stack's TopVia1 array reaches 0.63 um from the rail centre, which puts it
inside the halo for these rails. That is probably why the grid generator left them out, but
it was not confirmed. To fix it, you must get stacks onto these rails, for example by
shrinking the macro grid's halo by 1 um on the north side of each macro, and then run the IR
check again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - This run
   * - Workload power
     - 440 mW
     - 453.7 mW
   * - IR drop, VDD
     - 12.8 mV
     - 22.4 mV (1.87%, 2.33% at 1.25 times)
   * - IR drop, VSS
     - 12.8 mV
     - 31.2 mV (2.60%, 3.25% at 1.25 times)
   * - Current of a south tap
     - 73 mA
     - 89 to 96 mA
   * - Worst Metal1 use at 1.25 times
     - 0.04 mA/um
     - 0.85 mA/um
   * - Utilization outside the macros
     - 66%
     - 67.0%

Utilization
-----------

The placed standard cells without fill and decap cover 2,027,452 um2. The core, taken as the
box around the rows, is 2569.0 x 1927.8 um (4,952,441 um2), and the 20 macros cover 1,925,333
um2. The utilization outside the macros is 67.0%, within 3 points of the 66% target.

Pictures
--------

``power-pictures`` writes ``ir_VDD.png``, ``ir_VSS.png``, ``density_VDD.png`` and
``density_VSS.png`` to ``build/power_grid``. North is at the top and the macros are grey. The
bar along the bottom runs from blue at zero to red at full scale, which is the 19.2 mV limit
for the IR maps and 100% of the allowed density for the density maps. A pixel is 2.5 um and
shows the largest value in it. The affected rails show as red lines in ``ir_VSS.png`` and as
yellow lines above the macros in both density maps.

Self-test
---------

``power-grid-selftest`` raises the largest TopMetal1 current of VDD twentyfold in a copy of
the segment file, at 1896 to 1906 um on the south bar. The density check then failed with
TopMetal1 at 21.7 mA/um (207% of the allowed), and the self-test passed.

Failed and unchecked
--------------------

* The IR check fails on both nets, and current density fails on Metal1, both from the rails
  above. The tap landings are at 95% of the allowed.
* About 67,000 VDD and 76,000 VSS Metal1 segments lie inside the cells' own pins, off the
  rails. They are counted and left out, and carry up to 0.29 mA.
* The solver joins each via array over a few connections. Their sum is divided evenly among
  the cuts, and each connection is given to the nearest via of its two layers.
* Only the static drop at the typical corner was checked. The fast-corner macro energy is 27%
  higher and was not run, and no dynamic drop was checked.
* The default sign-off folder ``build/signoff`` holds no IR results yet, because a whole
  sign-off was not run. ``power-grid`` then stops at the missing ``report.json``.
