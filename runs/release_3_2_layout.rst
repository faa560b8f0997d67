Release 3.2 layout
==================

Release 3.2 rebuilds both parts of release 3.1 after two mends in the RTL, and lays each part out once more with the flow of release 3.1 and one placement step added for the two-lane block.

Peak port
---------

"Assabet-NCC interface", section "Records", states that a record can be taken in every cycle while peak_tready stays high. Release 3.1 took three records in four cycles. The store sent records to the port queue against three credits, and a credit came back through the registered take: a record popped at edge t was in the hop register at t+1 and in the port register at t+2, was taken there, set the registered take at t+3, and its credit popped the next record at t+4. After a stall with all 16 entries in use, the 16 records left in 21 cycles, and a 512 x 40 frame with one peak a cycle lost 600 of its 2,976 peaks at two lanes with peak_tready always high.

The queue now has four credits, one for each cycle of the round trip, and the slice behind the port register three skid entries. The store keeps the other 12 entries. The entry count still takes the returned credits, so entries are counted and freed as the interface states, and peak_tready still reaches only the port register and the slice's control (73 endpoints, 71 before). No other unit of the block has a credit or skid loop.

One-lane pairing assertion
--------------------------

At one lane the back end checks that lane A and lane B of each pair arrive in adjacent cycles. The check compared with $past values on the back end's gated clock, which stops through a core reset, so after a reset that came when the last edge had seen a lane A, the first edge of the next frame fired "lane A of pair N came without its lane B". The lane A of the last edge is now kept in a register that the reset clears. The register has no load outside the assertions, so no netlist changes.

Tests
-----

The testbench's overflow run now fills the FIFO with a frame of its own under a low peak_tready and checks that the 16 records are taken in 16 consecutive cycles, and plays a 512 x 40 frame of one peak a cycle with peak_tready high and checks that none is dropped. Its resets run resets the core at 14 consecutive cycles in the middle of a 64 x 24 frame, each followed by a frame that must match the testbench's scoring. Both were run on the RTL before and after the mends, in Verilator and in the simulator, at both lane counts.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - RTL of release 3.1
     - RTL of release 3.2
   * - take cycles after the stall, both lane counts
     - +0 +1 +2 +4 +5 +6 +8 ... +20, 16 records in 21 cycles
     - +0 to +15
   * - 512 x 40 frame, two lanes
     - 2,376 peaks entered, 600 dropped
     - 2,976 entered, 0 dropped
   * - core resets at 14 consecutive cycles, one lane
     - assertion error after each odd offset, exit code 1
     - no assertion, every frame as scored

.. code-block:: text

   BENCH FAIL [  583156.2 ns, cycle 93305] spot row: 16 records took 21 cycles after the stall, expected 16 in 16
   BENCH FAIL ... grid frame: 600 peaks dropped with peak_tready high
   %Error: back_end.sv:188: Assertion failed in assabet_ncc_tb.dut.u_back: back_end: lane A of pair 18 came without its lane B

At one lane the grid frame passes on both RTL versions, because one lane gives at most one peak every second cycle. Verilator stops at the first assertion error, after the reset one cycle after beat 390. The simulator runs on and reports it again after the resets at 3, 5, 7, 9, 11 and 13 cycles. Sign-off's bench build runs the RTL's assertions, so the error fails its bench check.

Layout trials
-------------

The flow's reports at the ECO stage, at 5.555 ns for two lanes and 6.25 ns for one, slow corner setup and fast corner hold:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 12 18

   * - Run
     - Part
     - Overflow, first route and after repair
     - Setup
     - Hold
     - Cell area
   * - four-entry slice
     - two lanes
     - 3, 3 tracks
     - +0.113 ns
     - +0.109 ns
     - 1,993,646 um2
   * - four-entry slice
     - one lane
     - 0, 0
     - +0.298 ns
     - +0.107 ns
     - 1,566,567 um2
   * - pixel port registers at their pins
     - two lanes
     - 0, 0
     - +0.064 ns
     - +0.054 ns
     - 1,994,597 um2
   * - pixel port registers at their pins
     - one lane
     - 0, 1 track
     - +0.171 ns
     - +0.107 ns
     - 1,565,825 um2

With the slice alone the two-lane block's first global route overflowed three gcells by one track each, in the strip between the west core edge and LB4 (x 7 to 22 um, y 914 to 929 um). Eight of the 24 pixel input registers had gone to the far side of LB4, where in release 3.1 all 24 sat in the LB4/LB5 channel beside the pins. Their nets, with those of row0 and of LB4's slice, turned round the macro through the strip. The flow now places each flop that a pix_ pin drives or is driven by in the row beside its pin and holds it there through both global placements (flow/port_flops.tcl), which removed the overflow.

In the derivative the same step left one track of overflow after the repairs, in the halo strip west of LB14, on the ring's committed bits, and cost 0.13 ns of setup. A second whole global route after the repairs did not clear it. The derivative's routes had no overflow at the west edge, so its registers stay with the placer (flow/settings_1l.tcl), and its layout is the one of the slice alone.

Equivalence
-----------

The single search from the RTL to the two-lane final netlist ended twice with no answer, after 807 s and 802 s of its 900 s (exit code 2), with the normalizer's product registers, the dividers' remainders and the peak port register undecided. The synthesized netlist passed against the RTL in 12 s, so the layout's remapped cones were what the search could not follow. The check now runs in two steps, the synthesized netlist against the RTL (12 s) and the final netlist against the synthesized one (4 s), each in mode replace with free registers, and its self-test finds a changed gate in each step and the wrong merge in the second (tools/equiv.rst).

Metal-only ECO check
--------------------

The check change of the metal-only ECO stage (eco/check/rtl.patch) does not fit the new two-lane layout's spares: ``metal_patch: FAIL, _042_ reads u_back.u_peak_out.p0_flags[1] 295 um from its driver, and no free buffer or inverter pair lies within 100 um of that driver``. The check belongs to release 3.0's layout, which release 3.1 kept, and it runs at commit f22c08e. It is no longer part of the part checks or of CI.

Figures
-------

Sign-off's figures of the kept layouts, from its record runs (``--only bench,size,placement,routing,power,slack,exceptions,constrained --record``), against release run M's of release 3.1:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Two lanes, 180 MHz, release 3.1
     - Two lanes, 180 MHz, release 3.2
     - One lane, release 3.1
     - One lane, release 3.2
   * - setup slack, slow corner
     - +0.113 ns
     - +0.080 ns
     - +0.209 ns
     - +0.409 ns
   * - peak_tready into the port register, slow corner
     - (plan: 0.00 ns with the flow's parasitics)
     - +0.260 ns
     - (plan: 0.66 ns with the flow's parasitics)
     - +0.744 ns
   * - hold slack, fast corner
     - +0.108 ns
     - +0.058 ns
     - +0.094 ns
     - +0.105 ns
   * - cells after synthesis
     - 84,280
     - 84,183
     - 63,645
     - 63,568
   * - cell area
     - 1,996,646 um2
     - 1,994,597 um2
     - 1,571,120 um2
     - 1,566,567 um2
   * - workload power
     - 500.2 mW
     - 499.7 mW
     - 240.3 mW
     - 240.0 mW

The two-lane block's latest path is now the read of SR1 into its capture flop (+0.080 ns), and its closest hold the pixel input registers beside their pins (+0.058 ns at the fast corner, against the port's minimum input delay of 0). At 6.25 ns the two-lane block keeps +0.775 ns of setup and draws 445.4 mW.

BIST power of the derivative
----------------------------

As for release 3.1, sign-off's power and drop checks were run on a copy of the derivative's configuration whose [power] section names the bench's bist run as the workload, from 11,500 to 29,500 ns, the first BIST (``--only power,ir``, build/1l/so-bistpower)::

   power_mw=302.11  macro_power_mw=141.58  clock_power_mw=38.84  ir_drop_pct=0.49

``make power-grid PART=1l POWER_SIGNOFF_DIR=build/1l/so-bistpower`` then judged the grid at 1.25 times the BIST power: static drop 0.61% on VDD and 0.56% on VSS, and the worst layer Metal4 at 55.7% of its allowance, so the derivative's grid holds at both powers. The copy of the configuration is not kept in the repository.
