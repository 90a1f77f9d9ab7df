=========================
r17 Build of Record
=========================

Run r17 is ``make signoff`` on a clean checkout of commit 896e75f with build/ empty,
at 8 threads a stage. It is the first build with the clock-first route stage, the M6
line-end keep-outs, the metadata SRAMs' clock branch and the ECO retry of commit
99a6dc3 that went through every stage. Its sign-off failed on setup by 6.9 ps at SS,
so its ECO stage was extended and continued in a clone of the fixing commit with a
copy of r17's build folder up to the ECO stage (run r17b). r17b is the build of
record of release 1.1.

1 Stages
========

The stage summaries of r17 give the following figures, with r16's and r14's for
comparison. Slack is the flow's own, on global-route estimates for ``5_1_grt`` and
after extraction from ``5_route`` on.

.. code-block:: text

   stage              cells   ss_setup_wns_ps  ss_setup_tns_ps  ff_hold_wns_ps   r16 wns  r14 wns
   3_place            71951   +0.6             0.0              -13.2 (ideal)
   4_cts              77927   -10.0            -59.3            +9.5             -10.0    -6.6
   5_1_grt            78075   +23.8            0.0              +10.0            +23.8
   5_route            78075   -10.5            -141.4           +0.9             -11.6    -37.8
   5_eco_1            78090   -17.0            -201.3           -4.9                      -28.9
   5_eco_1b           78096   -21.3            -1321.7          -17.3                     -60.8
   5_eco_2            78260   -4.8             -4.8             +9.8                      -6.9
   5_eco              78265   -6.9             -11.0            +10.0                     +8.5

Every stage up to ``5_1_grt`` repeats r16 exactly. The route took four sessions,
given in the following table.

=============== ========= ===============================================================
Session         Time      Result
=============== ========= ===============================================================
``5_1_grt``     418 s     global route and repair, no overflow
``5_2_clock``   482 s     751 upper clock nets routed alone, 628 to 0 violations in six
                          passes; 1,240 M6 line-end keep-outs on 40 tracks
``5_3_signal``  1,937 s   signals around the shadowed clock wiring, 33,608 to 0
                          violations in seven passes
``5_route``     566 s     joining run, 0 violations in its first pass; 0 of 751 upper
                          clock nets changed
=============== ========= ===============================================================

With the trunk spacing of commit 8913f82 in the shadow, the joining run now finds
nothing to repair, where r16's rerouted the nine trunk nets.

2 Clock Wiring by Stage
=======================

The clock layer report (``scripts/clock_layer_report.tcl``, 2 threads) was run on a
copy of each stage database as it was written. The pieces below M6 on the upper
clock nets are given in the following table.

============ ===== ===== ===== ===== ====== ==== ===========
Database     M2    M3    M4    M5    Pieces Nets Upper nets
============ ===== ===== ===== ===== ====== ==== ===========
5_2_clock    12    48    43    90    193    104  751
5_route      12    48    43    90    193    104  751
5_eco_1      14    55    67    140   276    113  764
5_eco_1b     12    56    81    162   311    117  769
5_eco_2      12    56    81    162   311    117  769
5_eco        12    56    81    162   311    117  769
============ ===== ===== ===== ===== ====== ==== ===========

The route stage keeps its 193 pieces up to the ECO stage. The two clock rounds add
118, all on the nets that they split or route again, because they route them inside
the finished wiring without the clock session's obstruction (runs/r17_ecoclk_trials.rst
measures them net by net). The data rounds change no clock wire.

3 ECO Rounds
============

The rounds are given in the following table.

=========== ========= =============== ==================================================
Round       Time      Nets rerouted   Router
=========== ========= =============== ==================================================
5_eco_1     1,597 s   42 and 1        DRT-1231 on the same D pin as in r16; the retry
                                      freed the net and routed again; 2 M2 shorts left
5_eco_1b    877 s     16              0 violations
5_eco_2     1,030 s   461             0 violations
5_eco       992 s     14              0 violations
=========== ========= =============== ==================================================

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.leaf\[6\].u_leaf.slot\[1\].entry\[126\]$_DFF_P_/D does not have access point
   eco: DRT-1231, wires of 1 more nets destroyed, routing again

The first clock round thus ran through with the fix of commit 99a6dc3, and the second
cleared its two shorts, as in the repeat on r16's database.

4 Setup Miss and the Threshold Round
====================================

r17's finished database reached the sign-off command, which failed on setup alone:

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 358 s
           fail setup/func/SS: -0.006898 ns (at least 0), u_merge.node[1].u_node.read_slot$_SDFF_PP0_/QN to u_merge.node[4].u_node.slot[0].record[83]$_DFF_P_/D; 4 of 40304 endpoints miss, by 0.01104 ns in all
   SIGNOFF FAIL sumbel_kou (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The last data round had read +11.1 ps in its session, against the 10 ps margin, and
-6.9 ps after its 14 touched nets were routed and extracted, the flow's figure
equalling the sign-off's. A data round times each change against the parasitics
extracted after the round before. A new cell has none, and after a pin swap the
extracted network of each net still ends on the pin that it no longer reaches, so
the session sees such a change as free of wire. The worst path of r17 runs through a
gate on a 64-load buffer net with 122.6 ps of wire and cell delay where the round
had counted none.

A third data round (commit ce9cf14) was tried first. The stamps of every stage up to
``5_eco`` matched, so make ran the new round alone. It repaired by pin swaps only,
read +10.9 ps in its session and -5.4 ps after routing, and was set aside:

.. code-block:: text

   [INFO RSZ-0043] Swapped pins on 5 instances.
   eco: 5_eco_3 reroutes 0 nets
   ss_setup_wns_ps          -5.4

Commit 64106df replaced it by a round of threshold swaps (``eco_vt.tcl``,
``5_eco_vt``). A faster flavour of a cell keeps its footprint, pins and wires, so the
extracted parasitics stay exact. Its first version stopped on its own check, since a
master swap drops the wires of the cell's nets:

.. code-block:: text

   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
   Error: eco_vt.tcl, 80 eco_vt: 19 nets lost their wires

Commit b7f3f25 holds every wire aside during the repair and attaches it again. The
round took r17's ``5_eco`` from -6.9 ps to +10.0 ps at SS in its session and after
extraction alike, with hold at FF unchanged at +10.0 ps.

5 Run r17b
==========

Run r17b is ``make signoff`` in a clean checkout of commit b7f3f25, started at
16:22 with a copy of r17's build folder up to ``5_eco`` (databases, extractions,
stamps, logs and reports, without the finished database, the views and their
stamps). Make compares each stage's stamp, a hash of its inputs' content, with the
inputs it finds, and found every stage up to ``5_eco`` unchanged:

.. code-block:: text

   python3 scripts/preflight.py
   preflight: PASSED (12 tools, 15 python3 modules, 4 KLayout Python modules, 11 kit paths)
   stage_stamp: eco_vt inputs changed

It ran the threshold round, the finishing stage, the views, the sign-off command and
the own checks. Two earlier continuations ran in the same checkout. The first, of
commit ce9cf14, ran the third data round, the finishing stage and the views, and was
stopped early in its sign-off run once the round's slack was known. The second, of
64106df, stopped on the threshold round's own check (section 4). Each time make
reran only the changed round and what followed it. Before the first of them, a dry
run of the signoff target (``make -n signoff``) executed the target's recipe line,
which calls make itself, and so started the sign-off command on the incomplete
folder. That run failed at once, and the figures file that it had rewritten was
restored before the continuation started. The threshold round and the finished database give the following summary.

.. code-block:: text

   stage              cells   ss_setup_wns_ps  ss_setup_tns_ps  ss_hold_wns_ps  ff_hold_wns_ps
   5_eco_vt_start     78265   -6.9             -11.0            +26.6           +10.0
   5_eco_vt           78265   +10.0            0.0              +26.6           +10.0
   6_final            78265   +10.0            0.0              +26.6           +10.0

   eco_vt: 5 cells swapped to a faster flavour, 78943 nets keep their wires

The clock layer report on ``5_eco_vt`` and ``6_final`` gives the same 311 pieces on
117 of 769 nets as ``5_eco``.

The sign-off command passed the build, and ``signoff run --release`` on the same
build, from a clean checkout of b7f3f25 with a copy of the finished build folder,
passed with the record check as well:

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are given in the following table, with r17's and r14's.

=============================== ============ ============ ============
Figure                          r17b         r17          r14
=============================== ============ ============ ============
Setup, func, SS                 +10.0 ps     -6.9 ps      +8.5 ps
Setup, shift, SS                +73.9 ps     +73.9 ps     +70.5 ps
Hold, FF                        +8.1 ps      +8.1 ps      +9.6 ps
Port skew, clk, SS              15.2 ps      15.2 ps      24.4 ps
Clock slew, TT                  41.3 ps      41.3 ps      42.1 ps
Worst data slew, SS             271.6 ps     271.6 ps     277.4 ps
Placed cells                    78,265       78,265       78,448
Static drop, VDD (sign-off)     0.50%        0.50%        0.62%
Power on the workload           49.0 mW      49.0 mW      49.0 mW
DRC markers judged              0            0            0
=============================== ============ ============ ============

Only setup at SS moved between r17 and r17b, since the threshold round changed five
masters and no wire.

6 Own Checks
============

The own checks of ``make signoff`` on r17b gave the results of the following table.
Every check ran, and only the rule check failed.

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
``rules-check``        fail    padding 0 of 27,500 cells, reserved tracks 0, abstract
                               0 of 65,677 M6 and M7 shapes; clock layers 311 pieces
                               on 117 of 769 nets
``reserved-drc``       pass    0 markers added by 690 wires on M6 and 966 on M7
``scan-shift``         pass    17 passed, 0 failed
``test``               pass    39 passed
``clock-report``       pass    8 SRAM clocks 82.7 to 116.6 ps ahead at SS
``hold-census``        ran     3,011 hold cells, 2,507 on scan links
``worst-paths``        ran     runs/r17b_worst_paths.txt
``static-drop``        pass    3.11 mV on VDD, 2.99 mV on VSS at 0.63 V
====================== ======= =====================================================

.. code-block:: text

   reserved_track_drc: die 247.296 x 176.640 um, wires added: 690 on M6, 966 on M7
   rule                block    wired    added
   V7.M8.AUX.2             1        1        0
   reserved_track_drc: PASS the wires on the reserved tracks add no marker

The four places where r14's layout gained 12 ``M6.S.4`` markers are gone, with the
1,240 line-end keep-outs of the route stage in place. The static drop at the
specification's load is the first run of ``make static-drop`` on a build of record:

.. code-block:: text

   power            mW  source
   cells         19.09  OpenSTA at ss, workload activity
   macros         8.20  full load x 1, in place of 18.29 mW from Liberty

   rail   pins terminals  drop_mV  drop_%  worst_instance                           terminal      x_um      y_um  result
   VDD      12    205662     3.11   0.493  FILLER_156_3620                          VDD        198.018    44.550  PASS
   VSS      12    205662     2.99   0.475  FILLER_309_3339                          VSS        182.520    85.860  PASS

The SRAM clocks at SS, from the clock report, are given in the following table. The
metadata macros arrive through their own branch, 95.7 and 92.8 ps ahead, where r14's
arrived 21.0 and 17.7 ps ahead.

.. code-block:: text

   clock      pins    mean_ps     min_ps     max_ps  spread_ps
   clk       19233      291.7      265.9      331.4       65.6
   macro                    arrival_ps   ahead_ps    slew_ps buffer_net
   u_bank_a_ram0.u_macro         191.1      100.7       26.3 clkbuf_sram_u_bank_a_ram0_u_macro_net
   u_bank_a_ram1.u_macro         193.8       97.9       27.5 clkbuf_sram_u_bank_a_ram1_u_macro_net
   u_bank_b_ram0.u_macro         198.2       93.5       26.2 clkbuf_sram_u_bank_b_ram0_u_macro_net
   u_bank_b_ram1.u_macro         200.1       91.6       27.3 clkbuf_sram_u_bank_b_ram1_u_macro_net
   u_meta_ram0.u_macro           196.0       95.7       39.0 clkbuf_sram_u_meta_ram0_u_macro_net
   u_meta_ram1.u_macro           199.0       92.8       46.8 clkbuf_sram_u_meta_ram1_u_macro_net
   u_suffix_ram0.u_macro         175.1      116.6       26.5 clkbuf_sram_u_suffix_ram0_u_macro_net
   u_suffix_ram1.u_macro         209.0       82.7       27.6 clkbuf_sram_u_suffix_ram1_u_macro_net
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead

The hold census counts 3,011 hold cells (r14: 3,191). 2,303 of them sit on 2,274
scan links between gated subtrees (r14: 2,298 on 2,250), and 178 on register paths.
The worst paths of the sign-off's timing reports are in runs/r17b_worst_paths.txt.
The worst setup path runs from a merge node's read-slot select into the node
records, and the worst hold paths start at a scan input or a data port and end
8.1 to 9.3 ps above zero at FF. The layout picture (runs/layout_6_final.png) and the clock tree picture
by layer (runs/r17b_clock_tree_layers.png) are drawn from r17b's finished database.

7 Package and Top-Level Read
============================

``make handoff`` ran in a clean checkout of b7f3f25 with a copy of r17b's finished
build folder, where make found the views up to date, and took 172 s. It wrote the
package with its manifest and ended with its error, because the package's own rule
check fails the clock layers, as on r14:

.. code-block:: text

   check_rules: FAIL clock layers: 311 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 65677 M6 and M7 shapes
   check_rules: FAILED (1)
   ERROR: the package's rule check failed

``make top-read`` then read that package as a chip top level of four blocks, and
passed all five parts in 3,910 s beside the other runs:

.. code-block:: text

   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       PASS
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       PASS
   part 5 Card floorplan and route over the blocks      PASS
   integration check PASSED in 3910 s

Model accuracy left 0 of 650 port checks outside 10 ps. The 32 feedthroughs were
drawn straight on their reserved tracks, and the card routed with 0 router
violations and 0 in the checker's read-back. The manifest names the run as r17,
the label that the hand-off target was given when the package was built; its files
are r17b's views.

The package of r17, built the same way from r17's finished database, was read
first and passed all five parts in 4,089 s:

.. code-block:: text

   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       PASS
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       PASS
   part 5 Card floorplan and route over the blocks      PASS
   integration check PASSED in 4089 s

8 Clock Residue
===============

Three methods against the 193 pieces that the route stage leaves were tried beside
the build, each on a route-only trial from r16's placement (r16 and r17 share every
stage up to the clock session). Their records are runs/r17_room_trials.rst,
runs/r17_fewer_trials.rst and runs/r17_ecoclk_trials.rst, and their figures after
the clock session are given in the following table.

============================== ===== ===== ===== ===== ====== ==== ===============
Trial                          M2    M3    M4    M5    Pieces Nets Setup, grt (ps)
============================== ===== ===== ===== ===== ====== ==== ===============
r16, r17 clock session         12    48    43    90    193    104  +23.8
r17p1, clock cells padded      6     48    53    151   258    118  +20.9
r17p2, padded and spread       5     11    51    163   230    98   +14.1
r17fa, gated subtrees rebuilt  2     6     11    29    48     24   +29.8
r17fb, r17fa with spacing      1     4     6     22    33     18   +30.5
============================== ===== ===== ===== ===== ====== ==== ===============

r17fa goes into the flow (commit d9da861): each gated subtree becomes one buffer under
the gate and leaf buffers of up to 40 registers, which cuts the upper clock nets from
751 to 259 with global route 6.0 ps better. r17fb put 21 register clock pins over
60 ps at TT and stays out. Both spacing trials lost setup at global route and raised
the count. The split ECO clock round of trial r17e, on r16's routed database, left
236 pieces after one round against 299 for the round as built, but ended with 28
router violations against the clock shadow, and stays out. r17b was built before
commit d9da861, so no finished build has the rebuilt subtrees yet.

9 Not Run and Open
==================

r17b is not one ``make signoff`` from an empty build folder: its stages up to
``5_eco`` come from r17 of commit 896e75f, whose inputs make found unchanged in
b7f3f25 by their content. The clock layer rule fails on r17b (311 pieces), and the
package's rule check with it, so ``make handoff`` ends with an error. The ECO stage's
clock rounds still route the nets they touch inside the finished wiring. The head of
main, with the rebuilt gated subtrees, has not been built past the clock session.
