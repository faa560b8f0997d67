Routing 1: routed design, ECO and sign-off timing
=================================================

The flow now runs through the clock tree, global and detailed routing, an ECO and the GDS
merge (``make all``). From the RTL it takes about 1 minute 45 seconds to the end of detailed
routing, and 3 minutes for the whole of ``make all`` with the GDS, pictures and checks, on 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
   * - Synthesis
     - 9
   * - Floorplan
     - 1
   * - Placement
     - 27
   * - Clock tree and repair
     - 29
   * - Routing, with timing on extracted wires
     - 40
   * - ECO in function and shift mode, with timing
     - 35
   * - GDS merge
     - 21

Scan ports
----------

A four-state check of the stitched netlist had found scan_out unknown in function mode,
because the last flop of each chain drove its port directly. Each chain now starts with an
sg13g2_and2_1 of scan_in and test_mode and ends with one of the last flop and test_mode,
so that in function and BIST mode (test_mode = 0 by case analysis) the scan ports carry a
constant and have no timed path, and scan_out is 0 after reset. The multicycle paths of the
scan ports were removed from the constraints. The ports keep their 20 ns budgets, which bind
in shift mode.

The first timing sign-off run on the routed design then failed two electrical items, both in
shift mode, which the flow had not repaired because it repairs in function mode::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst scan_in_gate_15/X 333.3 fF (at most 300)
    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

The AND gate before each scan_out port is now followed by an sg13g2_buf_2, and each scan_in
gate is moved beside the first flop of its chain after placement, so that the long wire is
the one from the port, which is live in function mode and is repaired there. The same run
found one hold miss of 0.025 ns in shift mode, from u_cfg_cdc.u_ring.bist_start_toggle to
the first stage of its synchronizer, which is a crossing in function mode. The ECO now makes
a second pass in shift mode.

ECO
---

``flow/eco.tcl`` repairs slew, capacitance, fanout, setup and hold only where they fail, on
sign-off's parasitics if the last timing sign-off run read the current final database, else
on its own extraction. It removes the fill, repairs inside an incremental global route,
takes the wires off every net whose pins changed or moved, routes them again and fills
again. A pass in shift mode follows. In the first full run the pass in function mode added
1,438 hold buffers on its own extraction, where the routed design had 0.040 ns of hold at
the fast corner against the margin of 0.1 ns, and the shift pass added 325. A second round on
sign-off's parasitics found nothing to repair and changed no net::

    eco: func mode before repair, setup 0.181 ns, hold 0.119 ns, 0 slew, load or fanout violations
    eco: 0 nets to route again

The flow's own figures come from a session of its own on the saved database
(``flow/timing.tcl``), with the extraction written out as SPEF and read back at both
corners. Before that, the timer had not been given the extraction at all, and showed hold
misses of 0.53 ns at the SRAM write-data pins that a correct reading did not confirm.

Sign-off timing
---------------

Three layouts went through ``--only slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Electrical
   * - First routed design
     - -0.116 (func and bist, 1 endpoint)
     - -0.025 (shift)
     - 2 items failed
   * - Scan port buffers, shift pass, macro clock second pass
     - -0.311 (func and bist, 6 endpoints)
     - +0.118
     - passed
   * - CS3 a space above SR1, chains stitched lane by lane
     - +0.182
     - +0.119
     - passed

The misses of the second layout ran from u_mbist.bist[32] to the bist_fail flops of LB5's
wrapper. No change aimed at that path, and the third layout met it, so the cure cannot be
told apart from the effect of a new placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After routing
     - Final (after the ECO)
   * - WNS, slow corner (ns)
     - +0.210
     - +0.210 (sign-off +0.182)
   * - TNS (ns)
     - 0.000
     - 0.000
   * - Hold, fast corner (ns)
     - +0.040
     - +0.138 (sign-off +0.119, every mode and corner)
   * - Hold, slow corner (ns)
     - +0.072
     - +0.337
   * - Global route overflow (tracks)
     - 21, and 18 after hold repair
     - 18
   * - Router violations
     - 0
     - 0
   * - Antenna violations
     - 0
     - 0
   * - Cells and cell area (um2), without fill
     - 102,722 and 2,014,392
     - 104,485 and 2,027,452
   * - Utilization of the core outside the macros
     - 66.5%
     - 67.0%

The lead of the macro clocks over their capture flops is 0.21 to 0.32 ns at the slow corner,
with a slew of 0.047 to 0.052 ns at the macro clock pins (``build/cts/macro_clocks.rpt``).
The worst SRAM read path of the final layout, on the flow's extraction
(``build/eco/sram_read.rpt``), keeps 0.21 ns::

   0.16    1.74 ^ macro_clock_buffer_lb1/X (sg13g2_buf_8)
   0.00    1.74 ^ u_front.g_lb[1].u_slice.u_sram.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.56    7.29 ^ u_front.g_lb[1].u_slice.u_sram.u_macro/B_DOUT[13] (RM_IHPSG13_2P_256x32_c2_bm_bist)
  -0.32    7.50   library setup time
           0.21   slack (MET)

Sign-off's routing and antenna checks (``--only routing,antenna``) passed on the final
layout, with a wire length of 6.14 m.

Open and unchecked
------------------

* Global routing still leaves 18 tracks of overflow (see Floorplan 2), so the routing check
  fails on it. Detailed routing ends with no violation.
* DRC and LVS of the GDS, IR drop, power and the whole sign-off were not run here.
* The scan shift simulation and the four-state check have not been run on this netlist. The
  chain tracer that the scan simulation uses must pass the AND gates at the chain ends.
