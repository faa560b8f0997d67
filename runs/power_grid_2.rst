Power grid 2: via stacks on the rails above the macros
======================================================

The first power run ("Power grid 1: tap currents, current density and IR drop", section
"Cause of the IR and Metal1 failures") found Metal1 rails above the macros that had no via
stack over the macro's width and were fed from one end. This run finds why, gives those
rails their stacks, and widens the tap landings. The checks were run as in the first run::

    make final
    make power-signoff
    make power-grid POWER_SIGNOFF_DIR=build/so-power

Cause
-----

Every macro stands on a row edge and is 136.97 um high, so its top lies 10.45 um below the
centre of the first rail above it. The macro grid had a halo of 10 um on every side. In the
floorplan database the first rail above each of 13 macros had no stack over the macro's
width, and the grid generator warned about these rails in the floorplan log. Over LB1, for
example, the VDD rail at y = 294.84 um had its first stack at x = 720.58 um, and the six VDD
straps west of it crossed the rail with no stack. The rails lie on eight rows:

.. list-table::
   :header-rows: 1

   * - Net
     - Rail (y in um)
     - Macros below
     - Stacks added
   * - VDD
     - 294.84
     - LB1, LB15, SR2
     - 19
   * - VDD
     - 612.36
     - SR1
     - 7
   * - VSS
     - 759.78
     - LB3
     - 7
   * - VDD
     - 824.04
     - LB14
     - 6
   * - VDD
     - 982.80
     - CS3
     - 7
   * - VSS
     - 1077.30
     - LB4
     - 7
   * - VSS
     - 1288.98
     - LB5, LB12
     - 14
   * - VDD
     - 1753.92
     - LB7, LB10, CS2
     - 19

To find the shape that decides, the floorplan was built again with north halos between
9.80 and 10 um. At 9.98 um or less every stack was there, and at 9.99 um or more the same 13
rails lost theirs. The generator therefore drops a rail's stacks once the halo's edge comes
within 0.46 um of the rail's centre. The TopVia1 pad of a stack reaches 0.63 um below the
centre, so halos of 9.85 to 9.98 um overlap it by up to 0.16 um, and the stacks stay. The
pad is therefore not what the generator tests, and which shape it does test was not traced
further.

Fix
---

The macro grid's north halo is now 9 um (``macro_grid_halo_north``), which leaves its edge
1.45 um below the centre of the first rail. The other three sides keep 10 um, and so do the
row cuts and the keep-out of the Metal5 straps, which take ``macro_halo``. The floorplan now
has 6,685 stacks from Metal1 to TopMetal1 against 6,599, and the generator warns about no
rail.

The north taps still carry about 49% of VDD and 52% of VSS, not the 3/5 that the bars were
sized for. The split follows from the load and not from the bars. The placed power has its
centre at y = 1,102 um, 2 um from the middle of the core. The TopMetal1 straps of VDD
carry 163 mA in all across y = 300 um, 8 mA across 1,100 um and 156 mA across 1,900 um, so
they are fed from both ends and meet near the middle. Moving the split north would take more
resistance on the south side and a larger drop, so the bars were left as they are. The tap
landings were widened instead, from 12 to 16 um (``tap_width``). A south tap carries up to
120.2 mA at 1.25 times the power, which was 95% of the allowed density on 12 um and needs
at least 11.5 um. The tap centres did not change, so the ``[power]`` sources of the
sign-off configuration stay as they are.

Results
-------

The power check gave the same 453.7 mW as the first run. From ``power-grid``::

    power_grid:   VDD drop 1.19% (14.2 mV), 1.48% at 1.25 times, ok, worst at u_front.u_row0.u_row_chord.prefix[11][7]$_DFFE_PP_ (924.052, 1073.03)
    power_grid:   VSS drop 1.14% (13.7 mV), 1.43% at 1.25 times, ok, worst at clkbuf_leaf_1283__001355_ (1677.96, 1054.24)
    power_grid:   Metal1       mA/um   worst   0.5375 of  0.700 allowed ( 76.8%) ok   at VDD 1671.4 317.5, 0.44 um wide
    power_grid:   tap landing  mA/um   worst   7.5148 of 10.500 allowed ( 71.6%) ok   at VDD 1942.1 95.0, 16.0 um wide

.. list-table::
   :header-rows: 1

   * - Figure
     - Power grid 1
     - This run
   * - IR drop, VDD
     - 22.4 mV (1.87%)
     - 14.2 mV (1.19%)
   * - IR drop, VSS
     - 31.2 mV (2.60%)
     - 13.7 mV (1.14%)
   * - Worst Metal1 use at 1.25 times
     - 121%
     - 77%
   * - Tap landing use at 1.25 times
     - 95% (12 um)
     - 72% (16 um)
   * - Stacks from Metal1 to TopMetal1
     - 6,599
     - 6,685
   * - Router violations
     - 0
     - 0
   * - Global route overflow (tracks)
     - 18
     - 17
   * - Setup, sign-off (ns)
     - +0.182
     - +0.055
   * - Hold, sign-off (ns)
     - +0.119
     - +0.124
   * - Wire length (m)
     - 6.14
     - 6.12

The worst drop is now in the middle of the core, where the straps' own drop is largest,
and no longer at the end of a rail. The worst Metal1 segment lies just west of the VDD
stack at x = 1,674.6 um on the rail at 317.52 um, east of LB15.

Current density at 1.25 times the workload power, against 70% of the technology LEF's
limits (the cut layers read per cut, as in the first run):

.. list-table::
   :header-rows: 1

   * - Layer
     - Allowed (70%)
     - Worst at 1.25 times
     - Use
     - Where
   * - Metal1
     - 0.70 mA/um
     - 0.538 mA/um
     - 77%
     - VDD rail at 1671.4, 317.5
   * - Via1 to Via3
     - 0.28 mA a cut
     - 0.011 mA a cut
     - 4%
     - VDD stack at 831.6, 1564.9
   * - Metal2, Metal3
     - 1.40 mA/um
     - 0.195 mA/um
     - 14%
     - stack pads
   * - Metal4
     - 1.40 mA/um
     - 0.700 mA/um
     - 50%
     - VSS stub at 1306.5, 1990.2
   * - Via4
     - 0.28 mA a cut
     - 0.074 mA a cut
     - 26%
     - VSS stub, 60 cuts
   * - Metal5
     - 1.40 mA/um
     - 0.919 mA/um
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
     - 7.51 mA/um
     - 72%
     - VDD tap at 1942.08, 95.00

Tap currents
------------

The tap currents are those of the first run to within 0.1 mA, and the centres are
unchanged.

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
     - 74.8
     - 15.8%
   * - VDD
     - 1294.56, 2139.38
     - 63.5
     - 79.4
     - 16.8%
   * - VDD
     - 2157.60, 2139.38
     - 63.0
     - 78.8
     - 16.7%
   * - VDD
     - 647.52, 95.00
     - 95.6
     - 119.4
     - 25.3%
   * - VDD
     - 1942.08, 95.00
     - 96.2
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
     - 111.7
     - 23.6%
   * - VSS
     - 1942.08, 31.00
     - 91.2
     - 114.0
     - 24.1%

Timing
------

The timing and routing checks of sign-off were run on the final layout::

    signoff run signoff/assabet_ncc.toml -j 4 --only routing,slack --out build/so-pgtime

The first such run missed setup at the slow corner, in function and BIST mode, on two
endpoints of the BIST broadcast, where the flow's own extraction had shown +0.205 ns::

    fail setup/func/slow_1p08V_125C: -0.18835 ns (at least 0), u_mbist.bist[15]$_DFF_PP0_/Q to u_front.g_lb[7].u_slice.u_sram.bist_fail$_DFFE_PP0P_/D; 2 of 40072 endpoints miss, by 0.1895 ns in all

A second ECO round on that run's parasitics repaired the path and routed 10 nets again::

    make final SIGNOFF_TIMING_DIR=build/so-pgtime

The next run passed with +0.055 ns of setup and +0.124 ns of hold, and routing passed with
no violation. The worst setup path now runs from u_back.u_score_rows.s2_tag[20] to
u_back.u_nms.s1_peak[0], 0.127 ns short of the +0.182 ns of the layout before. No change
aimed at either path. The new stacks alter the routing next to every rail that gained them,
three of them over SR1, SR2 and CS3 beside the back end, so this loss cannot be told apart
from the change from one routed layout to the next that the earlier runs have shown.
The power figures above are those of this final layout.

Failed and unchecked
--------------------

* Read over the cut area, Via1 to Via3 reach 113% and the Via4 stubs 731% of the allowed,
  as in the first run. "Assabet-NCC plan", section "Power grid", reads the cut limits per
  cut.
* A south tap still needs 16 to 18 TopVia2 cuts of the chip, and a north tap 11 to 13.
* Only the static drop at the typical corner was checked. The fast-corner macro energy and
  the dynamic drop were not.
* Setup at sign-off fell from +0.182 to +0.055 ns (see Timing).
* DRC and LVS of the GDS with the new stacks were not run, and neither was a whole
  sign-off.
