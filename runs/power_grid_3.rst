Power grid 3: the sources of the tap currents
=============================================

In release run E the project's tap check (``make power-grid``) failed: the five VDD taps carried 357.5 mA in all against the 375.9 mA that 451.0 mW draws at 1.20 V, 4.9% short, while the VSS taps carried the whole supply current. The middle north VDD tap read 47.4 mA against 58 to 60 mA at its neighbours. This run finds why and changes the check, not the grid.

Cause
-----

Sign-off's IR solver holds every node of a source area at the supply and reports the magnitude of the current on each segment, without its direction. The check took the node of the tap's layer nearest the landing's centre as the source, grew it over segments carrying no current, and summed the currents that leave that set. At the middle north VDD landing (x = 1285.44 um) the TopMetal1 bar is slit, and the solver held two groups of nodes on two fingers:

* eight nodes between x = 1272.67 and 1292.67 um, joined by segments of 1e-11 A or less; they sent 47.4 mA out;
* the node at 1292.32, 1900.78 um on the next finger, which no zero-current segment joins to the others, and which sent 18.0 mA up the finger and 0.3 mA into the Metal5 stack below.

The nearest node to the centre was the second group's, and the check counted the first group alone. At the other nine landings every held node lies in one group.

Change
------

A node that the solver does not hold obeys Kirchhoff's current law; the tap layer carries no cell pins, so its currents balance for some choice of directions. The check now takes as the source every node of the tap's layer inside the landing whose currents cannot balance, grows that set over zero-current segments as before, and sums what leaves it. The report gives four digits, so a node's currents are called unbalanced only above 0.2% of their sum. On release run E's grid the free TopMetal1 nodes kept at most 0.04% unbalanced, and the held nodes of the landings at least 1% (1285.20, 1885.49 um, one of the first group), so the bound lies a factor of five from each.

A larger landing alone does not serve: taking every node inside the 16 x 44 um landings as the source counted current that passes through the south bars' fingers twice, and the taps then summed to 477.8 mA.

Result on release run E
-----------------------

``python3 scripts/power_grid.py taps --signoff build/signoff-full --def build/final/assabet_ncc.def`` on release run E's folder, before and after the change:

.. list-table::
   :header-rows: 1
   :widths: 16 26 29 29

   * - Net
     - Tap (x, y in um)
     - Current before, mA
     - Current after, mA
   * - VDD
     - 428.64, 1897.24
     - 60.3
     - 60.3
   * - VDD
     - 1285.44, 1897.24
     - 47.4
     - 65.7
   * - VDD
     - 2141.76, 1897.24
     - 58.4
     - 58.4
   * - VDD
     - 642.72, 95.00
     - 97.2
     - 97.2
   * - VDD
     - 1927.68, 95.00
     - 94.2
     - 94.2
   * - VDD
     - sum (supply 375.9)
     - 357.5, FAIL
     - 375.9, PASS
   * - VSS
     - sum (supply 375.9)
     - 375.9, PASS
     - 375.9, PASS

The VSS taps are unchanged. The sum is still compared with the supply current, and now shows a landing of the DEF that lies where sign-off did not feed the grid: ``make power-grid-selftest`` moves the first VDD landing 12 um east in a copy of the DEF, and the tap check then fails with "no TopMetal1 node at the VDD tap at 440.6 1897.2 is held by the solver". The self-test's two density cases pass as before.

What did not run
----------------

No other layout was judged with the changed check in this run. The check still trusts the solver's rounding to four digits; a held node that sends out less than 0.2% more than it takes in would be missed, and the sum would then show it.
