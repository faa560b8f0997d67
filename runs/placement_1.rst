Placement 1: read capture flops at the macro pins
=================================================

The first placement of the full RTL (83,825 cells after synthesis) missed the core clock at
the slow corner by 0.436 ns, with ideal clocks, 5% derates and 0.19 ns of uncertainty. The
worst path ran from a line buffer's read port to its capture flop, which global placement
had pulled away from the macro towards its loads, so that the repair had to drive the wire
with a chain of inverters::

    0.00    0.00 ^ u_front.g_lb[15].u_slice.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
    5.58    5.58 ^ u_front.g_lb[15].u_slice.u_sram.u_macro/B_DOUT[11] (RM_IHPSG13_2P_256x32_c2_bm_bist)
    0.08    5.66 v rebuffer35314/Y (sg13g2_inv_8)
    ...
    0.08    6.10 ^ rebuffer35593/Y (sg13g2_inv_8)
    0.04    6.14 ^ u_front.g_lb[15].u_slice.u_sram.read_data[11]$_DFF_P_/D (sg13g2_sdfrbpq_2)
   -0.35    5.71   library setup time
           -0.44   slack (VIOLATED)

The macro's clock to output (5.58 ns with the late derate) and the scan flop's setup
(0.35 ns) leave 0.13 ns for the wire, as the plan's budget foresaw. The fix places each of
the 640 capture flops in the row next to its B_DOUT pin before global placement and holds
it there until the stitched netlist has been placed again (``flow/capture_flops.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS, slow corner (ns)
     - -0.436
     - +0.144
   * - TNS, slow corner (ns)
     - -18.426
     - 0.000
   * - Utilization outside the macros
     - 64.4%
     - 64.1%

The macro clock has no lead over the capture flops yet, because clocks are ideal at
placement. The plan's lead of about 0.2 ns is for the clock tree stage to build, and hold
into the macros is not repaired here.
