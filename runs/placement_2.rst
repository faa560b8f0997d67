Placement 2: scan chain ends in the core domain
===============================================

After an RTL update (83,574 cells) and the change to the platform's cell views, placement
failed by 14.3 ns on a single endpoint::

    u_ring_node.ring_out_valid$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    5.90   20.17  -14.27 (VIOLATED)

The stitch by location had put a ring-domain flop at the head of chain 0. Its scan input
then comes from scan_in[0], whose 20 ns input delay counts from core_clk, and the path is a
crossing from core_clk to ring_clk under the 6.25 ns bound, which wins over the scan ports'
multicycle in function mode. The same holds for a ring flop at the end of a chain, before
scan_out.

The stitch now traces each flop's clock pin back through buffers and clock gates, takes the
flops behind the test clock multiplexer as the ring domain, and swaps a ring flop at either
end of a chain with the nearest core flop of that chain. Ring flops inside a chain remain,
and their scan paths are crossings under the 6.25 ns bound in function mode, which they
meet by far.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS, slow corner (ns)
     - -14.275
     - +0.183
   * - TNS, slow corner (ns)
     - -14.275
     - 0.000
   * - Chains and longest chain
     - 16, 1,221
     - 16, 1,221
