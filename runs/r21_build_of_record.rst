=========================
r21 Build of Record
=========================

Run r21 is ``make signoff`` on a clean checkout of commit 9ad1f1a with its own empty
build folder, at 8 threads a stage, started at 01:04 and finished in one go. It is
the build of record of release 1.3, and the first since r14 that is one ``make
signoff`` of one commit. Against r20b's flow it has three changes:

- the clock stage names the gated subtrees' nets apart from their buffers (commit
  bd8708e), so every net is annotated from the route stage on;
- the clock stage chooses the SRAM clock taps against the mean arrival of all
  registers under ``clk``, gated and ungated, at SS (specification, section 12);
- the slew repair clones a clock gate that is at the top of its size list, in the
  clock and global route stages, and at once in the ECO stage's clock rounds.

The trials that chose these, and the trials of clock gates cloned down to the leaf
that ran beside the build, are recorded in r21 Trials: SRAM Clock Taps and Clock
Gates Cloned Down to the Leaf. Trial r21a ran r21's own clock and global route
stages on r20's placement before the build, with the same results. The package
and the top-level read ran on r21's build afterwards (section 6). The reports below
ran at 2 threads on r21's stage databases, in a folder of their own.

1 Stages
========

The stage summaries give the following figures. Slack is the flow's own, on
global-route estimates for ``5_1_grt`` and after extraction from ``5_route`` on, at
SS for setup and FF for hold.

.. code-block:: text

   stage      cells  ss_setup_wns_ps ss_setup_tns_ps ff_hold_wns_ps buffers time_s  r20 wns
   3_place    71951  +0.6            0.0             -13.2 (ideal)  6071    93      +0.6
   4_cts      74444  +0.4            0.0             +9.3           8560    279     +0.8
   5_1_grt    75009  +20.9           0.0             +10.0          9118    920     +7.9
   5_route    75009  -6.7            -29.5           -0.1           9118    443     -47.0
   5_eco_1    75012  -6.7            -29.5           -0.8           9119    1,411   -47.0
   5_eco_1b   75013  -4.6            -14.5           +3.7           9120    799     -47.0
   5_eco_2    75156  +19.2           0.0             +10.0          9263    883     -13.7
   5_eco      75158  +19.2           0.0             +10.0          9265    825     +10.1
   5_eco_vt   75158  +19.2           0.0             +10.0          9265    193     +10.1
   6_final    75158  +19.2           0.0             +10.0          9265    185     +21.1 (r20b)

r20's figures from ``5_route`` to ``5_eco_vt`` timed 400 gated clock nets without
parasitics (r20 Build of Record, section 1); r21's time every net. The threshold
round swapped no cell ("eco_vt: 0 cells swapped"). ``5_eco_1`` took 1,411 s because
its detailed route stopped once on a pin without access (DRT-1231) and was run
again with one more net's wires destroyed.

The route took four sessions, given in the following table.

=============== ========= ===============================================================
Session         Time      Result
=============== ========= ===============================================================
``5_1_grt``     920 s     global route, the clock slew rounds in three passes (261, 54,
                          5, 4, 5, 1, 0; 62, 27, 13, 7, 2, 2, 0; 27, 6 nets changed; not
                          settled at its limit of 16 rounds), data repair; no overflow
``5_2_clock``   446 s     324 upper clock nets routed alone, 469 to 0 violations in six
                          passes; 1,240 M6 line-end keep-outs on 40 tracks
``5_3_signal``  1,524 s   signals around the shadowed clock wiring, 31,257 to 0
                          violations in seven passes
``5_route``     443 s     joining run, 0 violations; 0 of 324 upper clock nets changed
=============== ========= ===============================================================

2 Clock Tree
============

2.1 Clock Stage, Global Route and the ECO Clock Rounds
------------------------------------------------------

The clock stage rebuilt the 80 gated subtrees (2,578 tree cells removed, 320 leaf
buffers under 80 root buffers); its slew repair changed 76, 3 and 0 nets. It took
the SRAM taps against the mean of 19,233 registers under ``clk``, 274.7 ps on its
estimate (the ungated ones alone: 288.1 ps), and built one branch, of two buffers
over 134 um, for the metadata macros. The global route stage's rounds made 73
clock gate upsizes and 189 buffer splits, and cloned 7 clock gates that were at
``ICGx5``; 87 gates stood after it.

The ECO stage's first clock round read ``5_route``'s parasitics and changed three
nets, routing 12 nets again:

.. code-block:: text

   clock_repair: clknet_leaf_12_clk at 50.2 ps, split to clkbuf_split_196_net
   clock_repair: u_merge.leaf\[5\].u_leaf.slot\[0\].slot_clk at 53.7 ps, clock gate u_merge.leaf\[5\].u_leaf.slot\[0\].u_gate.u_icg cloned to clkgate_split_197_net
   clock_repair: u_merge.leaf\[5\].u_leaf.slot\[2\].slot_clk at 57.9 ps, clock gate u_merge.leaf\[5\].u_leaf.slot\[2\].u_gate.u_icg cloned to clkgate_split_201_net
   eco: 6 clock nets split or new
   eco: 5_eco_1 reroutes 12 nets

The second split ``clknet_1_1__leaf_clk`` (63.2 ps once the first round's nets were
routed) and routed 3 nets again. So 89 clock gates stand in the finished block.

2.2 Clock Slew and Arrival
--------------------------

``scripts/clock_net_slew.tcl`` timed every register clock pin after the clock stage
(placement estimate), after global route (guides), after the route stage
(``5_route.spef``) and on the finished database (``6_final.spef``).

=================================== ============ ============ ============ ============
Clock, ps                           ``4_cts``    ``5_1_grt``  ``5_route``  ``6_final``
=================================== ============ ============ ============ ============
Worst register clock slew, TT       58.1         42.8         46.9         46.9
Worst register clock slew, SS       60.8         45.5         49.5         49.5
Register arrival spread, clk, TT    57.0         67.4         57.7         55.6
Register arrival spread, clk, SS    71.2         88.7         74.8         72.4
Mean arrival, gated registers, TT   187.9        199.2        195.5        197.0
Mean arrival, other registers, TT   215.7        227.3        217.7        217.9
Mean arrival, gated registers, SS   254.6        265.8        260.2        261.7
Mean arrival, other registers, SS   291.3        303.6        289.7        290.1
Clock nets over 50 ps at SS         3            3            3            0
Clock nets over 50 ps at TT         3            0            0            0
=================================== ============ ============ ============ ============

The nets over 50 ps after the clock stage are the two metadata macros' buffer nets
and one leaf net of 10 registers (61.2, 61.0 and 60.8 ps at SS); after global route
three gate nets (56.2, 52.4 and 51.2 ps at SS); after the route stage two gate nets
and one upper net of the ungated tree (57.9, 53.7 and 50.2 ps at SS), which the ECO
clock rounds then cloned and split. On the finished database no clock net driven
by a cell is over 50 ps at SS or TT. The worst is the leaf net
``clkbuf_gate_20_2_net`` at 49.5 ps at SS (16 registers), and the worst gate net
``u_merge.leaf[2].u_leaf.slot[2].slot_clk`` at 48.5 ps (``ICGx5``, 3 sinks),
against 72.0 ps in r20b. The ``clk`` port's
own net reads 60.7 ps at SS with the constraints' input driver. Every gate net's
slew at SS and TT after the clock stage, after global route and on the finished
database is in runs/r21_gate_nets.txt (``scripts/gate_net_table.py``).

The sign-off gives a port skew of 35.9 ps at SS (r20b: 31.7 ps, limit 62.5 ps) and
a register clock slew of 46.9 ps at TT (r20b: 49.6 ps, limit 60 ps).

2.3 Clock Wiring by Stage
-------------------------

The clock layer report (``scripts/clock_layer_report.tcl``) on the stage databases:

============ ===== ===== ===== ===== ====== ==== ===========
Database     M2    M3    M4    M5    Pieces Nets Upper nets
============ ===== ===== ===== ===== ====== ==== ===========
5_2_clock    2     8     26    62    98     42   324
5_route      2     8     26    62    98     42   324
5_eco_1      2     10    43    96    151    45   327
5_eco_1b     2     11    47    99    159    46   328
5_eco_2      2     11    47    99    159    46   328
5_eco        2     11    47    99    159    46   328
6_final      2     11    47    99    159    46   328
============ ===== ===== ===== ===== ====== ==== ===========

The clock session left 98 pieces on 42 of 324 upper nets (r20: 74 on 33 of 315).
The first ECO clock round added 53 and the second 8, all on the nets that they
routed again and their neighbours: ``clkbuf_split_196_net`` (18),
``clknet_1_1__leaf_clk`` (3 to 17, then split), ``clknet_0_clk`` (19, the trunk net
that drives the second round's split), ``clknet_leaf_11_clk`` (3 to 10), the clone
gate's net ``clkgate_split_201_net`` (6), the gate net of ``slot[0]`` (8) and
``clkbuf_split_198_net`` (6). The data rounds changed no upper clock wire. By the
kind of the closest pin pair at each piece (``scripts/clock_pin_census.tcl``):

==================================== ================== ==================
Kind of the closest pin pair         After the clock    Finished
                                     session            (``6_final``)
==================================== ================== ==================
Two gated subtrees side by side      73 on 29 nets      84 on 31 nets
Inside one cell                      12 on 6 nets       54 on 11 nets
Ungated tree                         10 on 6 nets       18 on 6 nets
No close pair                        3 on 3 nets        3 on 3 nets
All                                  98 on 42 nets      159 on 46 nets
==================================== ================== ==================

After the clock stage the upper clock nets had 1,998 close pin pairs (under
0.7 um) on 258 nets, 1,231 of them between two gated subtrees (r20: 2,001 and
1,231).

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, in r21's checkout with the
runs/signoff.csv that the sign-off had just written, passed with the record check
as well (1,408 s at 6 checks at a time):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are given in the following table, with r20b's.

=============================== ================ ================
Figure                          r21              r20b
=============================== ================ ================
Setup, func, SS                 +19.2 ps         +21.1 ps
Setup, shift, SS                +85.0 ps         +93.4 ps
Hold, FF                        +6.6 ps          +6.4 ps
Hold, SS / TT                   +7.8 / +15.8 ps  +26.0 / +16.4 ps
Port skew, clk, SS              35.9 ps          31.7 ps
Clock slew, TT                  46.9 ps          49.6 ps
Worst data slew, SS             270.6 ps         270.9 ps
Placed cells                    75,158           75,245
Static drop, VDD (sign-off)     0.505%           0.50%
Power on the workload           48.4 mW          48.3 mW
DRC markers judged              0                0
=============================== ================ ================

The worst setup path runs from a merge node's read-slot select
(``u_merge.node[1].u_node.read_slot``) into a record register of merge node 4; the
worst hold path at FF runs from the input ``s_ingest_tdata[120]`` into the parser's
skid register (+6.6 ps). The worst paths of the sign-off's timing reports are in
runs/r21_worst_paths.txt.

4 Own Checks
============

The own checks of ``make signoff`` on r21 gave the results of the following table.
Every check ran, and the rule check and the clock report failed, so ``make signoff``
ended with its error after the command's SIGNOFF PASS.

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
``rules-check``        fail    padding 0 of 27,500 cells, reserved tracks 0, abstract
                               0 of 61,566 shapes; clock layers 159 pieces on 46 of
                               328 nets
``reserved-drc``       pass    0 markers added by 690 wires on M6 and 966 on M7
``scan-shift``         pass    17 passed, 0 failed
``test``               pass    39 passed
``clock-report``       fail    8 SRAM clocks 76.6 to 103.2 ps ahead at SS, two under
                               80 ps
``hold-census``        ran     1,877 hold cells, 1,154 on scan links
``worst-paths``        ran     runs/r21_worst_paths.txt
``static-drop``        pass    3.11 mV on VDD, 3.00 mV on VSS at 0.63 V
====================== ======= =====================================================

.. code-block:: text

   check_rules: FAIL clock layers: 159 wires
   reserved_track_drc: PASS the wires on the reserved tracks add no marker
   clock_report: FAIL u_bank_b_ram0.u_macro 78.3 ps ahead, target 100 +/- 20 ps
   clock_report: FAIL u_bank_b_ram1.u_macro 76.6 ps ahead, target 100 +/- 20 ps
   static_drop: PASS

The SRAM clocks at SS, from the clock report, against the mean of all 19,233
``clk`` registers (274.9 ps), are given below. The clock stage chose the taps
against the same mean, 274.7 ps on its estimate, where the two bank B macros were
79.1 and 78.0 ps ahead, inside the tolerance that the choice accepts. At global
route they were 86.0 and 84.1 ps ahead. From global route to sign-off the eight
macros moved by -11.2 to +6.4 ps against the mean.

.. code-block:: text

   macro                    arrival_ps   ahead_ps    slew_ps buffer_net
   u_bank_a_ram0.u_macro         185.9       89.0       25.9 clkbuf_sram_u_bank_a_ram0_u_macro_net
   u_bank_a_ram1.u_macro         180.1       94.7       26.8 clkbuf_sram_u_bank_a_ram1_u_macro_net
   u_bank_b_ram0.u_macro         196.6       78.3       26.4 clkbuf_sram_u_bank_b_ram0_u_macro_net
   u_bank_b_ram1.u_macro         198.2       76.6       27.3 clkbuf_sram_u_bank_b_ram1_u_macro_net
   u_meta_ram0.u_macro           179.7       95.2       39.1 clkbuf_sram_u_meta_ram0_u_macro_net
   u_meta_ram1.u_macro           182.6       92.2       46.9 clkbuf_sram_u_meta_ram1_u_macro_net
   u_suffix_ram0.u_macro         178.8       96.0       26.0 clkbuf_sram_u_suffix_ram0_u_macro_net
   u_suffix_ram1.u_macro         171.7      103.2       26.8 clkbuf_sram_u_suffix_ram1_u_macro_net

The hold census counts 1,877 hold cells (r20b: 1,994): 1,154 on scan shift links,
266 on register paths and 457 at ports. Of the scan links, 815 between gated
subtrees of two gates take 852 cells (r20b: 828 on 785 links), 278 within one
gate's subtree take 278 and 30 on one leaf net take 30. The gated registers arrive
28.4 ps before the others at SS on the finished database (261.7 against 290.1 ps).

The static drop at the specification's load gives 3.11 mV (0.494%) on VDD and
3.00 mV (0.477%) on VSS, with 18.40 mW in the cells from OpenSTA at SS and 8.20 mW
in the macros. The layout picture (runs/layout_6_final.png) and the clock tree
picture by layer (runs/r21_clock_tree_layers.png) are drawn from r21's finished
database with the scripts of commit c07f404, whose picture scripts share one view
set-up and draw r20b's pictures byte for byte as before.

5 Package and Top-Level Read
============================

``make handoff HANDOFF_RUN=r21`` ran in r21's checkout of 9ad1f1a once the views
were written, while the sign-off ran, and took 123 s. It wrote the package with its
manifest (commit 9ad1f1a, run r21) and ended with its error, because the package's
own rule check fails the clock layers:

.. code-block:: text

   check_rules: FAIL clock layers: 159 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 61566 M6 and M7 shapes
   check_rules: FAILED (1)

``make top-read`` then read that package as a chip top level of four blocks, from a
checkout of commit c07f404 pointed at r21's build folder, so that the read's Tcl
scripts take their kit reading from the one shared file; the read's logic is that
of 9ad1f1a. It passed all five parts in 3,779 s at 2 threads (r20b: 3,413 s),
beside the own checks and the release run:

.. code-block:: text

   0 port checks outside the tolerance
   Detailed router violations: 0 (report: 0 entries)
   Router's checker over the routed card read back: 0 violations
   Feedthroughs straight on their reserved track: 32 of 32 (straight guides: 32)
   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       PASS
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       PASS
   part 5 Card floorplan and route over the blocks      PASS
   integration check PASSED in 3779 s

6 Durations
===========

On the machine of 15 cores and 47 GB, at 8 threads a stage and with trials beside
it, run r21 took 3 hours 11 minutes from its start at 01:04 to the end of ``make
signoff``: 2 hours 31 minutes to the views (15 minutes in the global route stage,
25 in the signal route and 69 in the ECO stage's five rounds), about 18 minutes in
the sign-off command and 22 in the own checks. The package took 123 s, the release
run 1,408 s at 6 checks at a time, and the top-level read 3,779 s at 2
threads, beside the own checks and the release run.
