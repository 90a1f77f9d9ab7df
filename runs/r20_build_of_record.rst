=========================
r20 Build of Record
=========================

Run r20 is ``make signoff`` on a clean checkout of commit fe201c4 with build/ empty,
at 8 threads a stage, started at 19:45. It is the first finished build with the
rebuilt gated subtrees (commit d9da861), the clock gates upsized by the slew
repair, and the clock slew repair on global-route parasitics before the clock route
(commits 13fdcca and fe201c4; r18 to r20 Clock Slew Before the Clock Route). Its
sign-off stopped in three checks on net names, so its finishing stage was changed
and continued in a clone of the fixing commit with a copy of r20's build folder
(run r20b). r20b is the build of record of release 1.2.

Two earlier attempts of this session did not finish. Run r18, ``make signoff`` of
3273ecd (the head of main at the start), was stopped in its clock session because
its clock gate nets and gated leaf nets were far over the clock target (that
record, section 2). Run r19, ``make signoff`` of 13fdcca, was stopped in its joining
run once r20's global route left fewer nets over the target (section 3.2 there).

1 Stages
========

The stage summaries of r20 and r20b give the following figures. Slack is the
flow's own, on global-route estimates for ``5_1_grt`` and after extraction from
``5_route`` on, at SS for setup and FF for hold.

.. code-block:: text

   stage      cells  ss_setup_wns_ps ss_setup_tns_ps ff_hold_wns_ps buffers runtime_s  r17 wns
   3_place    71951  +0.6            0.0             -13.2 (ideal)  6071    91         +0.6
   4_cts      74421  +0.8            0.0             +9.3           8537    251        -10.0
   5_1_grt    75003  +7.9            0.0             +10.0          9119    845        +23.8
   5_route    75003  -47.0           -3807.6         -4.7           9119    431        -10.5
   5_eco_1    75003  -47.0           -3807.6         -4.7           9119    487        -17.0
   5_eco_1b   75003  -47.0           -3807.6         -4.7           9119    503        -21.3
   5_eco_2    75239  -13.7           -39.0           +9.8           9355    1398       -4.8
   5_eco      75245  +10.1           0.0             +10.0          9361    739        -6.9
   5_eco_vt   75245  +10.1           0.0             +10.0          9361    165        +10.0 (r17b)
   6_final    75245  +21.1           0.0             +6.4           9361    172        (r20b)

The figures from ``5_route`` to ``5_eco_vt`` are timed with 400 clock nets
unannotated: the clock stage had named the output net of each rebuilt gated
subtree buffer after the buffer (``clkbuf_gate_N``), the parasitics reader then
found no net of that name, and those 80 root and 320 leaf nets were timed without
wire. The sign-off found the same (section 4). r20b's finishing stage renames them
(``clkbuf_gate_N_net``), and its ``6_final`` figures, +21.1 ps setup at SS and
+6.4 ps hold at FF, are the first with every net annotated. The ECO stage's data
rounds repaired setup and hold against the unannotated clock, so the gated
registers, which arrive later once their wire counts, gained setup and lost hold.

The route took four sessions, given in the following table.

=============== ========= ===============================================================
Session         Time      Result
=============== ========= ===============================================================
``5_1_grt``     845 s     global route, the clock slew rounds in three passes (not
                          settled, section 2), data repair; no overflow
``5_2_clock``   375 s     315 upper clock nets routed alone, 425 to 0 violations in six
                          passes; 1,240 M6 line-end keep-outs on 40 tracks
``5_3_signal``  1,430 s   signals around the shadowed clock wiring, 30,677 to 0
                          violations in seven passes
``5_route``     435 s     joining run, 0 violations in its first pass; 0 of 315 upper
                          clock nets changed
=============== ========= ===============================================================

2 Clock Tree
============

2.1 Clock Stage and Global Route
--------------------------------

The clock stage rebuilt the 80 gated subtrees (2,578 tree cells removed, 320 leaf
buffers under 80 root buffers) and its slew repair changed 76 nets in the first
round, 42 of them clock gates to ``ICGx2``, 2 in the second and none in the third.
The global route stage's rounds changed 271, 55, 7, 4, 2, 3 and 0 nets, then 51, 19,
10, 5, 3, 2 and 0 after a new global route, then 24 and 2 after a third, and stopped
at its limit of 16 rounds: 188 buffers split and 70 gates upsized in all.

The close pin pairs of the upper clock nets after the clock stage
(``scripts/clock_pin_census.tcl`` on ``4_cts.odb``), by kind:

==================================== ===========
Close pin pairs, ``4_cts``, r20      Pairs
==================================== ===========
Inside one cell                      257 (205 a gate's ``CLK`` beside its ``GCLK``)
One gated subtree                    8
Two gated subtrees side by side      1,231 (518 leaf buffer inputs of two gates)
Ungated tree                         505
All, on 259 upper clock nets         2,001
==================================== ===========

2.2 Clock Slew and Arrival
--------------------------

``scripts/clock_net_slew.tcl`` timed every register clock pin after the clock stage
(placement estimate), after global route (guides), after the route stage
(``5_route.spef``, with the 400 unannotated nets of section 1) and on the finished
database (``6_final.spef``, every net annotated).

=================================== ============ ============ ============ ============
Clock, ps                           ``4_cts``    ``5_1_grt``  ``5_route``  ``6_final``
=================================== ============ ============ ============ ============
Worst register clock slew, TT       58.1         41.7         44.5         49.6
Worst register clock slew, SS       60.8         44.9         47.6         52.0
Register arrival spread, clk, TT    58.8         62.2         62.4         54.2
Register arrival spread, clk, SS    73.5         82.2         81.9         71.5
Mean arrival, gated registers, TT   187.2        198.5        184.6        195.8
Mean arrival, other registers, TT   214.7        230.1        220.4        220.5
Mean arrival, gated registers, SS   253.9        264.9        247.5        260.7
Mean arrival, other registers, SS   290.3        306.7        293.2        293.3
=================================== ============ ============ ============ ============

The sign-off gives a port skew of 31.7 ps at SS (r17b: 15.2 ps) and a register clock
slew of 49.6 ps at TT (r17b: 41.3 ps), both within their limits.

2.3 ECO Clock Rounds
--------------------

Both clock rounds read ``5_route``'s parasitics, split no net and routed nothing
again:

.. code-block:: text

   clock_repair: u_merge.leaf\[2\].u_leaf.slot\[2\].slot_clk at 71.8 ps, driven by ICGx2_ASAP7_75t_L, left as it is
   clock_repair: u_merge.leaf\[5\].u_leaf.slot\[7\].slot_clk at 70.6 ps, driven by ICGx3_ASAP7_75t_L, left as it is
   (four more gate nets at 50.3 to 51.6 ps)
   eco: 0 clock nets split or new
   eco: 5_eco_1b reroutes 0 nets

No net was upsized or split by them. They read the 400 gated nets without wire,
though: on ``6_final``'s parasitics one leaf net of them is over the target,
``clkbuf_gate_20_2_net`` at 52.0 ps at SS (16 registers), which a round reading
correct parasitics would have split. The six gate nets over the target are left by
the rounds, which never split a clock gate. Two of them,
``u_merge.leaf[2].u_leaf.slot[2].slot_clk`` (72.0 ps) and
``u_merge.leaf[5].u_leaf.slot[7].slot_clk`` (70.6 ps), are over the constraints'
60 ps clock-path transition at SS, and 52.3 ps and under at TT; each gate drives two
root buffers 30 to 44 um of M6 away. The sign-off's electrical check reports 0 pins
over at SS; the project's own figure is listed as open.

2.4 Clock Wiring by Stage
-------------------------

The clock layer report (``scripts/clock_layer_report.tcl``) on the stage databases:

============ ===== ===== ===== ===== ====== ==== ===========
Database     M2    M3    M4    M5    Pieces Nets Upper nets
============ ===== ===== ===== ===== ====== ==== ===========
5_2_clock    1     6     19    48    74     33   315
5_route      1     6     19    48    74     33   315
5_eco_1b     1     6     19    48    74     33   315
5_eco        1     6     19    48    74     33   315
6_final      1     6     19    48    74     33   315
============ ===== ===== ===== ===== ====== ==== ===========

The clock session's 74 pieces stay to the finished database, since the clock rounds
changed nothing and the data rounds no upper clock wire (r17: 193 after the route
stage, 311 finished). By the kind of the closest pin pair at each piece: 55 on 24
nets beside buffers of two gated subtrees, 11 on 4 nets inside one cell, 4 on 2
nets in the ungated tree and 4 on 4 nets with no close pair (r18 to r20 Clock Slew
Before the Clock Route, section 4).

3 Run r20b
==========

r20's sign-off run reported the following lines and was stopped before its end,
since the names had to change in the finished database:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 28 s
           error run: yosys exited with 1: .../layout/final.v:250471: ERROR: Cannot add cell `\clkbuf_gate_1' because a signal with the same name was already created at ...
   ERROR power        0 of 1 items passed, 165 s
   ERROR ir           0 of 1 items passed, 165 s
   FAIL  parasitics   0 of 3 items passed, 171 s
           fail SS: 400 of 76649 loaded nets have no or partial parasitics (unrouted or open?): clkbuf_gate_65, clkbuf_gate_67_4, clkbuf_gate_67_3, clkbuf_gate_67_2, clkbuf_gate_66_4 and 395 more

Commit c1eca70 makes the finishing stage rename every net that bears a cell's name
with the suffix ``_net`` before anything is written, and stop if one is left. Run
r20b is ``make signoff`` in a clean checkout of c1eca70, started at 22:04 with a
copy of r20's build folder without its sign-off folder. Make found every stage up
to ``5_eco_vt`` unchanged by the content of its inputs and reran the finishing
stage, the views, the sign-off and the own checks:

.. code-block:: text

   stage_stamp: final inputs changed
   final: 400 nets named like a cell renamed with the suffix _net

Commit bd8708e, after c1eca70, names those nets so in the clock stage itself; no
build has it yet.

4 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, in a clean checkout of c1eca70 with a
copy of the finished build folder and r20b's ``runs/signoff.csv``, passed with the
record check as well (1,227 s at 6 checks at a time):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are given in the following table, with r17b's.

=============================== ================ ================
Figure                          r20b             r17b
=============================== ================ ================
Setup, func, SS                 +21.1 ps         +10.0 ps
Setup, shift, SS                +93.4 ps         +73.9 ps
Hold, FF                        +6.4 ps          +8.1 ps
Hold, SS / TT                   +26.0 / +16.4 ps +8.7 / +10.3 ps
Port skew, clk, SS              31.7 ps          15.2 ps
Clock slew, TT                  49.6 ps          41.3 ps
Worst data slew, SS             270.9 ps         271.6 ps
Placed cells                    75,245           78,265
Static drop, VDD (sign-off)     0.50%            0.50%
Power on the workload           48.3 mW          49.0 mW
DRC markers judged              0                0
=============================== ================ ================

The worst setup path runs from a merge leaf's read-slot select
(``u_merge.leaf[7].u_leaf.read_slot[2]``) into a merge node's record register; the
worst hold path at FF is a scan shift link from the emitter's queue into a merge
leaf's entry register (+6.4 ps).

5 Own Checks
============

The own checks of ``make signoff`` on r20b gave the results of the following table.
Every check ran, and the rule check and the clock report failed.

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
``rules-check``        fail    padding 0 of 27,500 cells, reserved tracks 0, abstract
                               0 of 61,500 shapes; clock layers 74 pieces on 33 of
                               315 nets
``reserved-drc``       pass    0 markers added by 690 wires on M6 and 966 on M7
``scan-shift``         pass    17 passed, 0 failed
``test``               pass    39 passed
``clock-report``       fail    8 SRAM clocks 77.1 to 97.5 ps ahead at SS, two under
                               80 ps
``hold-census``        ran     1,994 hold cells, 1,192 on scan links
``worst-paths``        ran     runs/r20b_worst_paths.txt
``static-drop``        pass    3.11 mV on VDD, 2.99 mV on VSS at 0.63 V
====================== ======= =====================================================

.. code-block:: text

   check_rules: clock layers       74 wires off M6/M7 on 33 nets, of 315 clock nets above the leaf level (315 routed)
   check_rules: FAIL clock layers: 74 wires
   reserved_track_drc: PASS the wires on the reserved tracks add no marker
   clock_report: FAIL u_meta_ram1.u_macro 79.0 ps ahead, target 100 +/- 20 ps
   clock_report: FAIL u_suffix_ram1.u_macro 77.1 ps ahead, target 100 +/- 20 ps
   static_drop: PASS

The SRAM clocks at SS, from the clock report, are given in the following table,
against the mean of all 19,233 ``clk`` registers (275.8 ps). The clock stage chose
the taps against the mean of the registers outside the gated subtrees, 293.3 ps
here, against which the eight macros are 94.6 to 114.9 ps ahead. The gated
registers arrive 32.6 ps before the others (260.7 against 293.3 ps; 36.4 ps on the
clock stage's estimate), so the report's mean lies 17.5 ps before the one that the
taps were set against (specification, section 12).

.. code-block:: text

   macro                    arrival_ps   ahead_ps    slew_ps buffer_net
   u_bank_a_ram0.u_macro         186.4       89.4       26.2 clkbuf_sram_u_bank_a_ram0_u_macro_net
   u_bank_a_ram1.u_macro         182.2       93.7       27.0 clkbuf_sram_u_bank_a_ram1_u_macro_net
   u_bank_b_ram0.u_macro         191.9       83.9       26.3 clkbuf_sram_u_bank_b_ram0_u_macro_net
   u_bank_b_ram1.u_macro         193.8       82.1       27.4 clkbuf_sram_u_bank_b_ram1_u_macro_net
   u_meta_ram0.u_macro           194.0       81.9       39.0 clkbuf_sram_u_meta_ram0_u_macro_net
   u_meta_ram1.u_macro           196.9       79.0       46.7 clkbuf_sram_u_meta_ram1_u_macro_net
   u_suffix_ram0.u_macro         178.4       97.5       26.0 clkbuf_sram_u_suffix_ram0_u_macro_net
   u_suffix_ram1.u_macro         198.7       77.1       27.4 clkbuf_sram_u_suffix_ram1_u_macro_net

The hold census counts 1,994 hold cells (r17b: 3,011): 1,192 on scan shift links,
251 on register paths and 551 at ports. Of the scan links, 785 between gated
subtrees of two gates take 828 cells (r17b: 2,303 on 2,274 links), and 362 within
one gate's subtree take 362. The rebuilt subtrees put a gate's registers on four or
five leaf nets instead of sixteen, so fewer shifts cross between leaf nets.

The static drop at the specification's load gives 3.11 mV (0.493%) on VDD and
2.99 mV (0.474%) on VSS, with 18.36 mW in the cells from OpenSTA at SS and 8.20 mW
in the macros. The worst paths of the sign-off's timing reports are in
runs/r20b_worst_paths.txt. The layout picture (runs/layout_6_final.png) and the
clock tree picture by layer (runs/r20b_clock_tree_layers.png) are drawn from r20b's
finished database.

6 Package and Top-Level Read
============================

``make handoff HANDOFF_RUN=r20b`` ran in a clean checkout of c1eca70 with a copy of
r20b's finished build folder, where make found the views up to date, and took
132 s. It wrote the package with its manifest (commit c1eca70, run r20b) and ended
with its error, because the package's own rule check fails the clock layers:

.. code-block:: text

   check_rules: FAIL clock layers: 74 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 61500 M6 and M7 shapes
   check_rules: FAILED (1)

``make top-read`` then read that package as a chip top level of four blocks, and
passed all five parts in 3,413 s (r17b: 3,910 s), beside the release run and the
own checks:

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
   integration check PASSED in 3413 s

7 Durations
===========

On the machine of 15 cores and 47 GB, at 8 threads a stage and with trials beside
it, run r20 took 2 hours 11 minutes from its start to the views, 14 minutes of it in
the global route stage with its three passes of clock rounds. Run r20b took 44
minutes: 8 to the views, 17 in the sign-off command and 19 in the own checks. The
release run took 1,227 s at 6 checks at a time and the package 132 s.
