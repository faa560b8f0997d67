ECO 2: revision 2.1 in the spare cells of release 2.0
=====================================================

Revision 2.1 adds the LOSS bit to the end-of-frame record and gives ID the value 0x4E43_0102 ("Assabet-NCC interface", sections "Records" and "Registers"). It is made by ``make revision`` as a metal-only ECO on release 2.0's routed database, by the method of "Assabet-NCC plan", section "Revision 2.1 ECO". The comparison of the two elaborated RTL versions finds 15 changed register inputs: bit 2 of the 13 store entries of peak_out and bits 0 and 1 of the ring node's read register. The functional ECO of the same patch would copy 176 cells.

.. code-block:: text

   metal_patch: rectify _004109_ as new net _045729_ (10 gates of the new netlist), cost 23, for 12 inputs
   metal_patch: rectify _003699_ as its old value AND new net _034645_ (2 gates of the new netlist), cost 6, for 1 inputs
   metal_patch: rectify _019382_ as its old value AND new net _034645_ (2 gates of the new netlist), cost 6, for 1 inputs
   metal_patch: rectify _049857_ as the complement of new net _058966_ (5 gates of the new netlist), cost 9, for 1 inputs
   metal_patch: 80 of 80 inputs behind the rectified nets agree with the new netlist in 16384 fresh random vectors
   metal_patch: 60 spares bound, 60 new nets, 4 rectified nets
   metal eco: 0 cells added, 0 removed, 0 resized, 0 moved, 122 nets routed again

Trials
------

The first search took a net as rectified when no more than a few of its random states were left unserved, on the view that the two syntheses may differ in states the registers cannot reach. That let _004109_ serve all 13 entries. The check on fresh states then found 21 differing states in entry 1, which were real: release 2.0's synthesis had left the merge write out of entry 1's bit 2, because a merged record wrote 0 there. The search now leaves no state unserved, works step by step on the patched netlist, and lets a net put right only some of the inputs ahead of it, so entry 1 takes a second net (_049857_).

With uniform random states a count being 0 is never seen, so a 16-bit OR looked constant and the first fits were wrong. A third of the states are now mostly 0 in every register and a third mostly 1. A net that its inputs see in fewer than 64 of the 8,192 states is not used, because almost any net fits it there; a rewire of ring_in_data[4] in place of a buffered address bit had fitted the ID bits that way, and the fresh states refuted it.

The ID's bit 0 first took a 36-gate copy of the new synthesis's read mux. With the new function allowed to be the old value ANDed or ORed with a net, both ID bits take the old value AND NOT (ring_in_data = 0x00), sharing the decode.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 28

   * - Binding
     - Spares
     - Nets routed again
     - Worst slew of those nets (stage, slow)
   * - nearest spare of each type, no buffers
     - 36
     - 85
     - 2.23 ns (a NOR2 driving 470 um)
   * - buffers on new nets over 200 um
     - 42
     - 96
     - 1.10 ns (_003642_, a read 135 um away)
   * - also reads over 100 um through buffers, nearest copies of nets
     - 46
     - 106
     - 1.10 ns; sign-off electrical failed on dropped[6] and dropped[8], loaded to 9
   * - also inverter pairs where no BUF2 is free, fanout buffers (kept)
     - 60
     - 122
     - 0.95 ns (_003642_)

One trial bound a gate to a buffered copy of a rectified net that lies ahead of the net itself, which closed a loop; the stage now refuses copies ahead of a rectified net and checks every bound gate for a loop before its simulation.

Result
------

Release run H (``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a clean checkout of commit 951f61d beside the locked limits, 80 minutes) rebuilt release 2.0, whose final DEF was the same file as in release run G, and the revision from it, and signed off both:

.. code-block:: text

   SIGNOFF PASS assabet_ncc: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS assabet_ncc_r21: 32 passed; not applicable: levels, faults
   compare_masks: PASS, 34 layers compared, 8 metal or via layers differ, no base layer
   functional-eco-exhausted-selftest: PASS, the stage stopped and named the type and the unit
   merge-map-selftest: PASS, the split register was refused and the change of its whole class passed
   equiv: PASS, build/r21/final/assabet_ncc.v is equivalent to the RTL

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (release run H)
     - Release 2.0
     - Revision 2.1
   * - Setup, hold (worst of func, shift and bist at every corner)
     - +0.146, +0.108 ns
     - +0.146, +0.108 ns
   * - Changed paths, slow corner setup and hold (stage)
     - 
     - +1.32, +1.36 ns (fast: +4.27, +0.48 ns)
   * - Cells added, removed, moved, resized (sign-off frozen)
     - 
     - 0, 0, 0, 0
   * - Nets routed again (stage; sign-off)
     - 
     - 122; 138
   * - Worst slew of the nets routed again (stage, slow)
     - 0.75 ns on _003642_ (a timing probe of the base)
     - 0.95 ns on _003642_
   * - Power, static drop at the workload
     - 443.5 mW, 0.631%
     - 443.6 mW, 0.631%
   * - Wire length, vias
     - 5,259,479 um, 773,161
     - 5,266,820 um, 773,506
   * - Spares used, free, released (floorplan check)
     - 0, 1,600, 0
     - 60, 1,540, 2
   * - DRC markers, LVS, antenna
     - 0, 10 of 10, 0
     - 0, 10 of 10, 0

Sign-off counts 16 more nets routed again than the stage, because the router redrew wires of neighbouring nets around the new routes. The masks that differ are Metal2 to Metal5 and Via1 to Via4; Metal1 and TopMetal1 are unchanged.

Not run: test patterns for the revision, and a reset in the middle of a merge of end-of-frame records.
