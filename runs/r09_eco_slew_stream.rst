==========================================
r09 Whole Sign-off Run and Its Fixes
==========================================

The first whole ``signoff run`` (``--record``, 8 threads) read the r08 database and
GDS. It ended ``SIGNOFF FAIL`` with 23 checks passed and routing, drc, lvs, clocks
and electrical failed. The following table gives each failing check and its cause.

=========== =================================================== ===============================================
Check       Sign-off's line (shortened)                         Cause and fix
=========== =================================================== ===============================================
electrical  ``slew/func/SS: 70 pins over; worst place8334/A``   long nets over the 320 ps slew limit after
            ``0.3536 ns (at most 0.32)``                        routing: the ECO round runs ``repair_design``
                                                                first (e5a33c8)
lvs         ``gds/wires: 26 wires, vias or pins of the          KLayout shortened wires that end in a 3 nm
            database are missing from the GDS``                 stub with no extension: the stubs are dropped
                                                                from a copy of the DEF (26fbf7f)
routing     ``rules/Corner_Spacing/M3: 9258``, M2 868, M4       ``no wire has a patch``: the ECO stage saved its
            2702, and 38,745 router markers in all               database after ``extract_parasitics``, which
                                                                drops the router's patches (5e63795)
drc         ``rule/V1.M2.EN.2: 24733``, ``M3.S.6: 3309``,       the same missing patches are the likely cause:
            ``M2.S.6: 354`` and three more rules                the markers sit at stacked VIA12 and VIA23
                                                                with a bare 28 by 18 nm M2 pad
clocks      ``slew/func/TT: 109.16 ps (at most 60),             open, see below
            merge_a0_ce$_SDFF_PP0_/CLK; 15 of 19501 pins over``
=========== =================================================== ===============================================

The run passed setup and hold in both modes at every corner (setup +0.5 ps, hold
+9.6 ps), the port skew (26 ps at most against 62.5 ps), the power grid and static
drop (0.64%, 4.5 mV), power (48.9 mW on the workload), equivalence, the RTL match,
gate simulation, crossings, coverage and mutants.

A second build (build C) repeated the ECO stage with ``repair_design`` and streamed
the GDS with the stub fix. Its whole run passed electrical (13 of 13 items) and lvs
(7 of 7 items), and missed setup by 2.5 ps at SS on 5 endpoints, the cost of the
slew buffers:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/SS: -0.002506 ns (at least 0), u_merge.node[2].u_node.read_slot$_SDFF_PP0_/QN
         to u_merge.node[5].u_node.slot[0].record[116]$_DFF_P_/D; 5 of 40304 endpoints miss

The ECO stage is therefore two rounds, one session each, and each round saves its
database before extraction (run r10).

The clock slew miss is at 15 register clock pins on leaf nets that also carry an
SRAM clock pin, since the clock script hangs each macro on the nearest leaf net
after the tree is built. The flow's clock repair holds the Liberty limit (320 ps)
and not the 60 ps at TT that sign-off applies to clock pins. The fix (a clock
transition limit in the constraints, or a buffer of its own for each macro) needs
a new clock tree and routing, and is left for the next build.
