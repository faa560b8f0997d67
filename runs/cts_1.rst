Clock tree 1: tree depth and the macro clock lead
=================================================

The clock tree stage builds one tree from core_clk, which also covers the gated back end
behind u_cg_back and the ring domain behind the test clock multiplexer, with leaf clusters of
8 sinks because of the library's fanout limit of 8. The SRAM clock pins are taken off the
clock nets before the tree is built and hung on it afterwards (``flow/macro_clocks.tcl``).
The constraints are then read again with the tree built, and setup and hold are repaired at
the slow and fast corners, with a hold margin of 0.1 ns.

Buffer distance
---------------

The first tree was built with a buffer distance of 160 um for the root. It came out 37 to 40
levels deep, with a latency of 5.35 to 5.43 ns at the slow corner, and setup failed by
0.216 ns after repair. The worst path was the recovery of the core reset, whose synchronizer
flop sat at the end of that latency::

   0.19    5.47 ^ clkbuf_36_286__f_core_clk/X (sg13g2_buf_4)
   0.17    5.64 ^ clkbuf_leaf_1568_core_clk/X (sg13g2_buf_4)
   0.00    5.64 ^ u_rst_sync_core.second_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

The tree builder spaces the buffers itself on this kit, and a fixed distance makes it chain
them. Without one, the tree is 9 to 12 levels deep.

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Levels
     - Latency, slow (ns)
     - Skew (ps)
     - WNS after repair (ns)
   * - 160 um
     - 37 to 40
     - 5.35 to 5.43
     - 88
     - -0.216
   * - 300 um
     - 21 to 23
     - 3.20 to 3.30
     - 93
     - not repaired
   * - none
     - 9 to 12
     - 1.88 to 2.18
     - 109 to 117
     - +0.065

Macro clock lead
----------------

Each SRAM's read data goes straight into a capture flop at its pins, and the slow corner's
clock to output leaves too little of the period for the flop's setup. The macro clock is
therefore made earlier than the clock of its capture flops. The script takes the capture
flop nearest the macro's clock pins, follows its clock two tree levels up, and drives both
clock pins of the macro from that net through an sg13g2_buf_8 of their own beside the pins.
It takes only nets with room under the fanout limit, and among the eight nearest flops the
branch that the clock reaches first. A macro with less than 0.15 ns of lead afterwards is
moved one more level up.

Before that last step CS2 had only 0.036 ns of lead, because its branch came late and its own
buffer drove a long wire (0.24 ns). The lead after the tree stage is written to
``build/cts/macro_clocks.rpt``, at the slow corner on placement wires.

Hold into the macros
--------------------

The early macro clock does not cost hold at the macro inputs, because their clock now comes
before the launching flops' clock. The macro's own hold times are long (0.90 to 1.00 ns for
write data at the slow corner), so the hold repair after the tree puts delay cells before
most write-data pins, for example::

   0.60    3.25 v hold37317/X (sg13g2_dlygate4sd3_1)
   0.13    3.38 v hold37318/X (sg13g2_buf_1)
   0.00    3.38 v u_front.u_col_sum.g_cs[2].u_sram.u_macro/A_DIN[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)

Results
-------

The figures of the last tree are in the routing run's table. The gated branch is balanced
with the rest of the tree: the capture flops of SR1 and SR2, behind u_cg_back, see their
clock at 2.04 ns, and those of the other macros at 2.02 to 2.07 ns.

Not checked here: clock slew at the typical corner and the skew at the port registers,
which sign-off judges.
