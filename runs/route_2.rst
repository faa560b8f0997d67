Routing 2: timing at the corners' capacitance, and a synthesis margin
=====================================================================

The first layout at the RTL-freeze outline ("Floorplan 3") met 6.25 ns by the flow's own
timing after its ECO (+0.128 ns), but a sign-off timing run (``--only slack,electrical``)
read -0.178 ns, with eight endpoints failing in func and bist at the slow corner, and one
slew over the SRAM's limit::

    fail setup/func/slow_1p08V_125C: -0.17782 ns (at least 0), u_back.g_lane[0].u_divider.g_step[9].g_remainder.divisor[38]$_DFF_P_/Q to u_back.g_lane[0].u_divider.g_step[10].g_remainder.remainder[31]$_DFF_P_/D; 8 of 40073 endpoints miss, by 0.4695 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_back.u_score_rows.g_sr[1].u_sram.u_macro/A_DIN[26] 0.6405 ns (at most 0.5952)

Extraction corners
------------------

Sign-off extracts once with the kit's rules and times each corner on a copy whose
capacitance unit is scaled: 1.12 pF at the slow corner (maximum RC), 1 at typical and 0.88
at the fast corner (minimum RC); resistance stays nominal. The flow read its one nominal
extraction at both corners, so its slow corner saw 12% less capacitance than sign-off's.
The failing path showed it: three cells drove about 210 fF each (an sg13g2_inv_1 took
0.89 ns), on wires from the divider's registers just north of SR1 to its logic in the
channel south of it.

The flow now writes one copy of its extraction for each corner with the capacitance unit
scaled the same way (``corner_capacitance`` in flow/settings.tcl, ``extract_for_timing``
in flow/open.tcl). The ECO then saw -0.632 ns before its repair instead of -0.305 ns,
repaired to +0.021 ns, and sign-off read -0.058 ns on that layout: the gap between the two
timers fell from 0.31 to 0.08 ns. The slew miss was repaired by the same run.

ECO margin
----------

The ECO now repairs setup to a margin of 0.1 ns (``eco_setup_margin``), at a price of 10%
of area for 1% of the period (placement keeps the tool's default of 1.2%). On the same
routed design it reached +0.055 ns and then +0.072 ns before hold repair and +0.031 and
+0.008 ns after it: the repair ended on logic, not on wires. The remaining paths were
a 20-bit ripple adder of a21o cells in the chord tree's disk sum (4.4 ns of the path), and
the pixel input's valid through the frame number's carry chain into the beat tag.

Synthesis margin
----------------

Synthesis keeps no margin of its own for what layout loses. It now builds against a late
cell derate of 1.10, 5% above the constraints' 1.05 (tools/synth.tcl). The netlist has
83,614 cells against 83,586, and the carries of the adders and of the frame counter are
built wider.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow, after routing (ns)
     - Flow, after ECO (ns)
     - Sign-off setup / hold (ns)
     - Overflow (tracks)
   * - Nominal capacitance at both corners
     - -0.305
     - +0.128
     - -0.178 / +0.089
     - 33
   * - Corner capacitance
     - -0.632
     - +0.021
     - -0.058 / not read
     - 33
   * - Corner capacitance, ECO margin 0.1 ns and price 10
     - -0.632
     - +0.008
     - not run
     - 33
   * - Same, synthesis at a late derate of 1.10
     - -0.031
     - +0.111
     - +0.110 / +0.104
     - 6

The last row is the final layout (snapshot of commit 4c98886), on which the whole sign-off
of "Sign-off 2" ran. The flow takes 3 minutes from RTL to GDS on 8 threads; a sign-off
timing run of the slack, electrical, parasitics, corners and clocks groups takes 7.
