=====================
r14 Build of Record
=====================

Run r14 is ``make signoff`` on a clean checkout of commit c77ac85 with build/
empty, every stage rebuilt, the ECO stage included. Against r13 it adds the second
clock round of the ECO stage (commit 4dec9c1), and its pending list no longer
carries the clock slew rows. It took 3 hours 5 minutes on 15 cores with 8 threads a
stage, with other runs of 2 to 4 threads beside it for most of that time. The
stages took 2 hours 27 minutes, the sign-off command 21 minutes and the own checks
the rest.

1 Stages
========

The stage summaries give the following figures. Slack is the flow's own after
extraction.

.. code-block:: text

   stage                    4_cts     5_route   5_eco_1   5_eco_1b  5_eco_2   5_eco
   round                    -         -         clock     clock     data      data
   cells                    77984     78108     78121     78127     78446     78448
   ss_setup_wns_ps          -6.6      -37.8     -28.9     -60.8     -6.9      8.5
   ss_setup_tns_ps          -22.1     -2217.5   -1632.9   -6528.5   -39.4     0.0
   ff_hold_wns_ps           9.5       3.4       -12.2     -12.4     9.9       9.6
   nets routed again        -         -         37        16        902       26
   run time (s)             332       2607      1065      1071      1238      1034

Every stage up to the first clock round repeats r13 exactly, as runs at a fixed
thread count do. The second clock round split the 6 nets that the first round's
reroute had left over 50 ps at SS, ``clknet_leaf_379_clk_regs`` at 106.2 ps among
them, and the two data rounds then repaired setup and hold. The router ended every
round with 0 violations. These figures equal those of the continued run r13b
(runs/r13_build_of_record.rst, section 6), which took the same steps from r13's
routed database.

2 Sign-off
==========

The whole ``signoff run`` passed every check that applies:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 286 s
   PASS  slack        45 of 45 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 776 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 1263 s
   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table, from the run's report.json.

=================================== ==============================================
Figure                              r14
=================================== ==============================================
Setup, func, SS                     +8.5 ps
Setup, shift, SS                    +70.5 ps
Hold, FF                            +9.6 ps
Clock slew at TT                    42.1 ps, 0 of 19,501 register clock pins over 60 ps
Port skew, clk at SS                24.4 ps (limit 62.5 ps, 1,388 port registers)
Data slew, worst at SS              277.4 ps against 320 ps, 0 pins over
Static drop                         0.62% on VDD, 0.48% on VSS
Power on the workload               49.0 mW
DRC                                 0 judged markers, 38,925 in rules that stock blocks also break
Placed cells                        78,448
=================================== ==============================================

The sign-off command passes the block. The requirements' own rule check does not
(section 3), so the block as a whole is not signed off.

3 Own Checks
============

The own checks ran on the same database after the sign-off command.

=================================== ======================================================
Check                               Result
=================================== ======================================================
Rule check                          padding 0 of 27,500 cells, reserved tracks 0, abstract
                                    0 of 62,758 M6 and M7 shapes; clock layers 583 pieces
                                    on 228 of 763 nets (fail)
Scan shift, 16 chains               17 passed, 0 failed
Tests (model, four-state, depths)   39 passed
Clock report, TT                    clk mean 217.5 ps, spread 51.7 ps; worst register
                                    clock slew 42.1 ps, 0 of 19,501 pins over 60 ps
Hold census                         3,191 hold cells: 2,501 scan shift, 231 register to
                                    register, 404 port, 55 SRAM
=================================== ======================================================

The rule check's failing lines:

.. code-block:: text

   check_rules: clock layers      583 wires off M6/M7 on 228 nets, of 763 clock nets above the leaf level (763 routed)
     M5: 104.0 um
     M4: 187.5 um
     M3: 133.0 um
     M2: 39.6 um
   check_rules: FAIL clock layers: 583 wires

The second clock round adds 4 upper clock nets and 30 pieces against r13. The cause
is the one traced in runs/r11_clock_rework.rst: short steps on M5 beside the power
via stacks and pin access runs on M2 to M4 that leave a buffer pin for more than
1 um before climbing. It stays pending after the three recorded attempts, with the
trial r11c's 225 pieces as its best figure.

At SS the six bank and suffix macros' clocks arrive 88.6 to 116.7 ps ahead of the
registers' mean and the two metadata macros 21.0 and 17.7 ps ahead, against the
target of 100 ps (clock report, ss.log). Of the scan links with a hold cell, 2,250
still join flops under different clock gates.

4 Before and After
==================

The table compares the builds of record of the closure classes.

============================== ================== ================== ==================
Figure                         r10                r13                r14
============================== ================== ================== ==================
Setup, func, SS                +5.5 ps            +3.5 ps            +8.5 ps
Data pins over the slew limit  0                  0                  0
Clock slew at TT, worst        109.4 ps (15 pins) 102.7 ps (4 pins)  42.1 ps (0 pins)
Clock pieces off M6/M7         1,319              553                583
Hold cells                     12,522             3,119              3,191
Placed cells                   87,692             78,366             78,448
Sign-off verdict               FAIL (clocks)      FAIL (clocks)      PASS
============================== ================== ================== ==================

The picture below shows every wire of the 763 clock nets above the leaf level in
run r14 by layer, drawn by ``make clock-tree-picture``. The pieces on M2 to M5 are
drawn wide so that they show.

.. image:: r14_clock_tree_layers.png

The five worst setup paths of each mode at SS and the five worst hold paths at FF
are in runs/r14_worst_paths.txt. The worst setup class is still the leaf read-slot
select into the suffix request index, at +8.5 ps after 1,455 ps of data arrival.

5 Release Run
=============

``signoff run --release`` ran on r14's build from the checkout of c77ac85, with its
own output folder (build/signoff_release), and 6 checks at a time. It compares the
figures with runs/signoff.csv, which r14 itself wrote:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1513 s
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
