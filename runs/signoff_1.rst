Sign-off 1: the first whole run on a routed layout
==================================================

The first whole sign-off ran on the routed layout of commit 8d05855 (``make final``, 104,485
cells without fill), in func, shift and bist at the slow, typical and fast corners. It took
70 minutes on 8 cores, 53 of them in DRC with the kit's extra rules::

    signoff run signoff/assabet_ncc.toml -j 8 --out build/so-full

Of 30 checks, 27 passed and three failed::

    FAIL  ir           0 of 2 items passed, 1426 s
            fail drop/VDD: 1.8665 % (at most 1.6), 22.4 mV at u_front.u_col_sum.g_cs[3].u_sram.read_data[31]$_DFF_P_ (2566.61, 983.291)
            fail drop/VSS: 2.5995 % (at most 1.6), 31.2 mV at u_front.g_lb[4].u_slice.g_chord.u_row_chord.prefix[0][3]$_DFFE_PP_ (36.423, 1077.6)
    FAIL  drc          3 of 4 items passed, 4213 s
            fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (1294.56, 31.00) in assabet_ncc, (1294.56, 95.00) in assabet_ncc, (1294.56, 2099.38) in assabet_ncc and 1 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for assabet_ncc: run once with --record, and commit it

Every function, logic and timing check passed: the eleven testbench runs on the RTL and on
the synthesized and final netlists from random starts, coverage, mutants, equivalence and
the RTL match, crossings, setup and hold in every mode and corner (+0.182 ns and +0.119 ns),
clocks, slew and capacitance, placement, routing, antennas, the grid, power (453.7 mW at the
typical corner) and LVS.

Causes and fixes
----------------

The IR drop came from Metal1 rails just above the macro halos that the grid generator had
left without via stacks. "Power grid 2: via stacks on the rails above the macros" gives the
cause and the fix, a north halo of 9 um on the macro grid. On that layout (commit 2e87744)
a run of the layout and timing groups reads 1.19% on VDD and 1.14% on VSS, with routing,
LVS, slack and every other layout check passing::

    PASS  ir           2 of 2 items passed, 1220 s
    PASS  lvs          10 of 10 items passed, 1076 s

The DRC markers lie where the TopMetal1 edge bars and the straps at the middle tap column
(x = 1,294.56 um) merge into a plate wider than 30 um, which the kit allows only with slits.
The bars need slots there. That fix is not made yet and stands in signoff/pending.

The record check needs runs/signoff.csv, which is written with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 8d05855
     - Layout of 2e87744
   * - IR drop VDD / VSS (limit 1.6%)
     - 1.87% / 2.60%
     - 1.19% / 1.14%
   * - Setup / hold slack, worst mode and corner (ns)
     - +0.182 / +0.119
     - +0.055 / +0.124
   * - DRC markers
     - 4 (Slt.c.TM1)
     - not read when this record was written
   * - Power, typical corner (mW)
     - 453.7
     - 453.7
