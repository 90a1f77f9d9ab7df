=========================
r23 Build of Record
=========================

Run r23 is ``make signoff`` on a clean checkout of commit 9c445af with its own empty
build folder, at 8 threads a stage, started at 11:39 at the beginning of a session
and finished in one go. It is the build of record of release 1.4, which recovers
area and power on the frozen RTL (7d5a084) by changing the flow's clock, scan and
repair scripts. Against r21's flow (release 1.3, commit 9ad1f1a) it has these
changes, each chosen by the trials of r22 Trials: Clock Gates Balanced, Scan Chains
by Clock Group, Saved Guides Checked:

- the clock gates are balanced with the ungated registers by tap chains on their
  own tree (commit 45ca80f, ``flow/sumbel_kou/clock_gates.tcl``);
- the scan chains are ordered by clock group after the tree (setting
  ``scan_order``);
- the global route stage checks clock slew on the guides that it saves, in a
  session of its own, before and after its data repair, with clock gates' nets held
  to 40 ps at SS (commits 45ca80f and d533337);
- the SRAM clocks are aimed again once the gates are settled, each move timed, and a
  macro that no tap brings within 8 ps of its aim gets a branch of its own (commits
  d0661a0 and c31a799);
- hold repair keeps each stage's setup margin (commit c31a799).

Trial r22h ran the same clock stage and global route stage on r21's placement
before the build, and r23 repeats its figures at global route, cell for cell. The
package and the top-level read ran on r23's build afterwards (section 5). The
reports below ran at 2 threads on r23's stage databases, in a folder of their own.
Two trials for clock power ran beside the build (r22i and r22j, r22 Trials, section
9), and one for the ECO stage's setup margin on r23's own routed database after it
(r23a, section 7).

1 Stages
========

The stage summaries give the following figures. Slack is the flow's own, on
global-route estimates for ``5_1_grt`` and after extraction from ``5_route`` on, at
SS for setup and FF for hold.

.. code-block:: text

   stage      cells  ss_setup_wns_ps ss_setup_tns_ps ff_hold_wns_ps buffers time_s  r21 wns
   3_place    71951  +0.6            0.0             -13.2 (ideal)  6071    95      +0.6
   4_cts      73486  +2.0            0.0             +10.0          7602    862     +0.4
   5_1_grt    73983  +29.7           0.0             +10.0          8079    1,100   +20.9
   5_route    73983  -12.6           -109.0          +4.4           8079    484     -6.7
   5_eco_1    73984  -12.9           -117.4          +4.2           8080    809     -6.7
   5_eco_1b   73984  -12.9           -117.4          +4.2           8080    552     -4.6
   5_eco_2    74141  +13.6           0.0             +10.0          8237    842     +19.2
   5_eco      74142  +13.6           0.0             +10.0          8238    828     +19.2
   5_eco_vt   74142  +13.6           0.0             +10.0          8238    182     +19.2
   6_final    74142  +13.6           0.0             +10.0          8238    182     +19.2

Setup fell by 42.3 ps from the global route stage's estimate to the extracted
route, against 27.6 ps in r21; the worst path at ``5_route`` ends on a gated
register of merge node 1 whose clock arrives 33 ps before its launch (256.2
against 289.3 ps). The ECO stage's data rounds repair setup to their margin of
10 ps, and ended at +13.6 ps. The threshold round swapped no cell.

The route took four sessions: ``5_1_grt`` 1,103 s (global route, the clock slew
rounds in three passes and the saved-guide checks, data repair; no overflow),
``5_2_clock`` 413 s (353 upper clock nets routed alone, 0 violations),
``5_3_signal`` 1,677 s (signals around the shadowed clock wiring, 31,435 to 0
violations) and ``5_route`` 489 s (joining run, 0 violations).

2 Clock Tree
============

2.1 Clock Stage, Global Route and the ECO Clock Rounds
------------------------------------------------------

The clock stage rebuilt the 80 gated subtrees and hung the clock gates in 14 groups
on 22 tap chain buffers; after its last slew rounds the gated registers' mean was
284.9 ps against 289.2 ps for the ungated ones on its estimate at SS, against a
target of 281.2 ps (the ungated mean less 8 ps), the worst group 15.6 ps after the
target. It aimed the SRAM clocks again at 93 ps ahead of the mean of all 19,233
``clk`` registers and moved four taps or branch sources; the metadata pair stands on
a branch of two buffers over 134 um, ``u_suffix_ram0`` on one of its own. The global
route stage's rounds upsized 89 clock gates and 14 buffers, split 199 nets and
cloned 20 gates; 100 clock gates stand in the finished block. Its slew rounds did not
settle within their three passes, and its checks of the saved guides found 28, 5, 2
and 2 clock nets over their limits (45 ps, 40 ps on a clock gate's net) before the
data repair, and one after it: ``clknet_leaf_13_clk`` at 49.2 ps at SS, driven by a
``BUFx24`` already, which the repair leaves as it is. No clock net was over 50 ps at
SS on the saved guides.

The ECO stage's first clock round read ``5_route``'s parasitics and split one
gated leaf net, routing 3 nets again; the second changed nothing:

.. code-block:: text

   clock_repair: clkbuf_gate_74_1_net at 52.9 ps, split to clkbuf_split_196_net
   eco: 2 clock nets split or new
   eco: 5_eco_1 reroutes 3 nets

2.2 Clock Slew and Arrival
--------------------------

``scripts/clock_net_slew.tcl`` timed every register clock pin on the global route
stage's saved guides and on the finished database (``6_final.spef``):

=================================== ============ ============ ============
Clock, ps                           ``5_1_grt``  ``6_final``  r21 finished
=================================== ============ ============ ============
Worst register clock slew, TT       n/a          43.0         46.9
Worst register clock slew, SS       n/a          46.2         49.5
Register arrival spread, clk, TT    n/a          62.5         55.6
Register arrival spread, clk, SS    59.2         68.5         72.4
Mean arrival, gated registers, TT   n/a          223.7        197.0
Mean arrival, other registers, TT   n/a          211.4        217.9
Mean arrival, gated registers, SS   302.3        295.1        261.7
Mean arrival, other registers, SS   297.4        282.5        290.1
Gated less ungated, SS              +4.9         +12.6        -28.4
Clock nets over 50 ps at SS         0            0            0
Clock nets over 60 ps at TT         0            0            0
=================================== ============ ============ ============

The gated registers, 4.3 ps before the others on the clock stage's estimate, fell
behind by 9.2 ps to global route and by 7.7 ps more to the finished database, where
they arrive 12.6 ps after the ungated ones at SS: release 1.4's target of 10 ps is
missed (r22e, the same tap chains with the SRAM aim of d0661a0: -1.0 ps at global
route, +3.8 ps finished). The ungated mean moved most, by -14.9 ps from global
route. On the finished database no clock net driven by a cell is over 50 ps at SS
(worst 48.0 ps) or 60 ps at TT (worst 46.1 ps). The sign-off gives a port skew of
28.5 ps at SS (r21: 35.9 ps, limit 62.5 ps) and a register clock slew of 43.0 ps at
TT (r21: 46.9 ps, limit 60 ps).

2.3 Clock Wiring by Stage
-------------------------

The clock layer report (``scripts/clock_layer_report.tcl``) on the stage databases
reads 90 pieces off M6 and M7 on 41 of 353 upper clock nets after the clock session,
and the same 90 on every later database to ``6_final``: the ECO stage's clock round
split a leaf net and added no piece (r21: 98 after the clock session, 159
finished). By layer on ``6_final``: 3 on M2, 6 on M3, 21 on M4 and 60 on M5. The
rule check still fails the clock layers, since the requirement is zero.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, in r23's checkout with the
runs/signoff.csv that the sign-off had just written, passed with the record check
as well (1,516 s at 6 checks at a time, beside the top-level read):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are given in the following table, with r21's.

=============================== ================ ================
Figure                          r23              r21
=============================== ================ ================
Setup, func, SS                 +13.6 ps         +19.2 ps
Setup, shift, SS                +60.5 ps         +85.0 ps
Hold, FF                        +10.0 ps         +6.6 ps
Hold, SS / TT                   +14.1 / +16.9 ps +7.8 / +15.8 ps
Port skew, clk, SS              28.5 ps          35.9 ps
Clock slew, TT                  43.0 ps          46.9 ps
Placed cells                    74,142           75,158
Cell area                       12,886.7 um2     12,986.7 um2
Static drop, VDD (sign-off)     0.61%            0.505%
Power on the workload           48.51 mW         48.38 mW
  clock network                 7.64 mW          7.50 mW
  registers                     10.90 mW         10.90 mW
  combinational                 2.85 mW          2.87 mW
  macros                        27.11 mW         27.11 mW
DRC markers judged              0                0
=============================== ================ ================

The worst setup path runs from ``u_merge.node[0].u_node.read_slot`` into
``u_merge.node[4].u_node.slot[0].record[83]``, a gated register, as in r21 (node 1
to node 4 there). The worst hold paths at FF end on register paths at +10.0 ps.
The five worst paths of each sign-off timing report are in runs/r23_worst_paths.txt.

Power: ``scripts/clock_power.tcl`` reads the clock network by role on the finished
databases, each with its own extraction and workload activity, at 7.64 mW for r23
and 7.50 mW for r21, the sign-off's figures. By role, r23's clock cells cost
0.18 mW more: 0.21 mW in the 22 tap chain buffers, which switch at the full clock
rate, 0.11 mW in 11 more splits and 11 more clock gates, and 0.03 mW in two SRAM
branch buffers, less 0.15 mW in 14 fewer leaf buffers. The sign-off's instance
table puts the 1,064 fewer hold cells at 0.02 mW less, since the functional
workload does not toggle the scan links that hold most of them.

4 Own Checks
============

The own checks of ``make signoff`` on r23 gave the results of the following table.
Every check ran, and the rule check failed, so ``make signoff`` ended with its
error after the command's SIGNOFF PASS.

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
``rules-check``        fail    padding 0 of 27,500 cells, reserved tracks 0, abstract
                               0 of 62,786 shapes; clock layers 90 pieces on 41 of
                               353 nets
``reserved-drc``       pass    0 markers added by 690 wires on M6 and 966 on M7
``scan-shift``         pass    17 passed, 0 failed
``test``               pass    39 passed
``clock-report``       pass    8 SRAM clocks 85.8 to 105.4 ps ahead at SS
``hold-census``        ran     813 hold cells, 347 on scan links
``worst-paths``        ran     runs/r23_worst_paths.txt
``static-drop``        pass    3.87 mV on VDD, 3.70 mV on VSS at 0.63 V
====================== ======= =====================================================

.. code-block:: text

   check_rules: FAIL clock layers: 90 wires
   reserved_track_drc: PASS the wires on the reserved tracks add no marker
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead
   static_drop: PASS

The SRAM clocks at SS, from the clock report, against the mean of all 19,233
``clk`` registers:

.. code-block:: text

   macro                    arrival_ps   ahead_ps    slew_ps buffer_net
   u_bank_a_ram0.u_macro         195.3       94.0       26.3 clkbuf_sram_u_bank_a_ram0_u_macro_net
   u_bank_a_ram1.u_macro         195.5       93.8       27.3 clkbuf_sram_u_bank_a_ram1_u_macro_net
   u_bank_b_ram0.u_macro         186.3      102.9       26.0 clkbuf_sram_u_bank_b_ram0_u_macro_net
   u_bank_b_ram1.u_macro         186.3      102.9       27.0 clkbuf_sram_u_bank_b_ram1_u_macro_net
   u_meta_ram0.u_macro           183.8      105.4       34.1 clkbuf_sram_u_meta_ram0_u_macro_net
   u_meta_ram1.u_macro           187.2      102.1       42.2 clkbuf_sram_u_meta_ram1_u_macro_net
   u_suffix_ram0.u_macro         193.7       95.5       25.8 clkbuf_sram_u_suffix_ram0_u_macro_net
   u_suffix_ram1.u_macro         203.4       85.8       27.1 clkbuf_sram_u_suffix_ram1_u_macro_net

The hold census counts 813 hold cells (r21: 1,877): 347 on scan shift links, 153
on register paths, 304 at ports and 9 on SRAM paths. Of the scan links, 90 between
differently gated flip-flops take 90 cells, 230 within one gate's subtree take 230
and 28 on one leaf net take 28 (r21: 815 links between gated subtrees with 852
cells).

The static drop at the specification's load gives 3.87 mV (0.61%) on VDD and
3.70 mV (0.59%) on VSS, with the cells from OpenSTA at SS and 8.20 mW in the macros.
The layout picture (runs/layout_6_final.png) and the clock tree picture by layer
(runs/r23_clock_tree_layers.png) are drawn from r23's finished database.

5 Package and Top-Level Read
============================

``make handoff HANDOFF_RUN=r23`` ran in r23's checkout of 9c445af once the views
were written, while the sign-off ran, and took 130 s. It wrote the package with its
manifest (commit 9c445af, run r23) and ended with its error, because the package's
own rule check fails the clock layers:

.. code-block:: text

   check_rules: FAIL clock layers: 90 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 62786 M6 and M7 shapes
   check_rules: FAILED (1)

``make top-read`` then read that package as a chip top level of four blocks, in
r23's checkout at 2 threads, beside the own checks and the release run. It passed
all five parts in 3,881 s (r21: 3,779 s):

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
   integration check PASSED in 3881 s

6 Against Release 1.4's Targets
===============================

=========================================== ================== ================== =========================
Figure (sign-off unless named)              r21                r23                Release 1.4 target
=========================================== ================== ================== =========================
Hold cells (hold census)                    1,877              813                at most 1,000: met
  scan / register / port / SRAM             1154/266/457/0     347/153/304/9
Placed cells                                75,158             74,142             below r21's: met
Cell area (um2)                             12,986.7           12,886.7           below r21's: met
Power on the workload (mW)                  48.38              48.51              below r21's: missed
  clock network / registers                 7.50 / 10.90       7.64 / 10.90
  combinational / macros                    2.87 / 27.11       2.85 / 27.11
Gated less ungated, SS, finished (ps)       -28.4              +12.6              within 10: missed
SRAM clocks ahead at SS (ps)                76.6 - 103.2       85.8 - 105.4       100 +/- 20: met
Clock wire pieces below M6, finished        159 on 46          90 on 41           see below
  left by the clock session                 98 on 42           90 on 41           at most 98: met
  added by the ECO stage                    61                 0                  none: met
Sign-off verdict                            PASS (28)          PASS (28)          PASS: met
Setup at SS (ps)                            +19.2              +13.6              at least +14.2: missed
Hold at FF / SS / TT (ps)                   +6.6/+7.8/+15.8    +10.0/+14.1/+16.9  at least 0: met
Port skew (ps)                              35.9               28.5               within 62.5: met
Scan shift, tests, static drop              pass               pass               pass: met
Reserved-track deck                         pass               pass               pass: met
=========================================== ================== ================== =========================

Three targets are missed and stand in signoff/pending:

- Setup, by 0.6 ps. The ECO stage's data rounds repair to a margin of 10 ps, and
  stop about there; the paths that bind end on gated registers of merge node 4 whose
  groups arrive early once routed. In trial r23a (section 7), the same rounds with a
  margin of 20 ps on r23's own routed database ended at +20.8 ps for 3 cells and
  0.5 um2 more. Commit cc4376f takes that margin into the flow; no build has run it
  from an empty folder.
- Power, by 0.12 mW, all in the clock network (section 3). The tap chains cost
  0.21 mW at the full clock rate. Trial r22j gave the tree builder ``BUFx8`` as its
  leaf buffer in place of ``BUFx12f``, and read 0.97 mW less clock network power at
  global route on the workload's activity with the clock trials' bar met, and
  0.82 mW less than r23 on their routed and extracted databases; commit 73fd299
  takes it into the flow, after r23 had started; no build has run it to the
  finished block.
- Gated against ungated, by 2.6 ps: the gated registers arrive 12.6 ps after the
  others on the finished database. The tap chains aim the gates' groups at the
  ungated mean less 8 ps on the clock stage's estimate, and the two means move
  apart by 16.9 ps from there to the finished database (r22e: 8.1 ps). In trial
  r22j the slower ``BUFx8`` leaves put the gated registers 2.0 ps after the others
  on its routed and extracted database, against 12.8 ps for r23 at the same stage;
  its finished figure is not known.

7 Trial r23a: the ECO Stage's Setup Margin
==========================================

Trial r23a runs the ECO stage's two data rounds and its threshold round on r23's
``5_eco_1b`` database and extraction, with the flow of 9c445af and
``eco_setup_margin`` 20 in place of 10, at 4 threads in a folder of its own:

=============== ============ ============ ============ ============
Stage           r23 setup    r23a setup   r23 cells    r23a cells
=============== ============ ============ ============ ============
``5_eco_2``     +13.6 ps     +21.4 ps     74,141       74,141
``5_eco``       +13.6 ps     +20.8 ps     74,142       74,145
``5_eco_vt``    +13.6 ps     +20.8 ps     74,142       74,145
=============== ============ ============ ============ ============

Hold stays at +10.0 ps at FF in both, and the cell area grows from 12,886.7 to
12,887.2 um2. The figures are the flow's own, after the extraction of each round;
in r22e and r23 the flow's last figure equalled the sign-off's (+12.4 and +13.6 ps).
r23a's database went through no sign-off.

7.1 Trial r23b: Both Fixes on r22j's Routed Database
----------------------------------------------------

Trial r23b runs the ECO stage and the finishing stage of commit 3f01186 (ECO setup
margin 20 ps) at 8 threads on trial r22j's routed database (``BUFx8`` leaf buffers,
r22 Trials, section 9), and then ``signoff run --only slack,power,clocks`` on the
result. It is no build: its stages before the ECO stage ran in trial folders, from
r21's placement.

The ECO stage's clock rounds split nothing. The first data round read +20.5 ps in
its session and -2.9 ps once its 70 slew buffers, 66 hold cells and resized cells
were routed and extracted; the second ended at +9.2 ps, and the threshold round
swapped 39 cells and ended at +22.4 ps. Against r23 and r21:

=========================================== ================== ================== ==================
Figure (sign-off unless named)              r21                r23                r23b
=========================================== ================== ================== ==================
Setup at SS (ps)                            +19.2              +13.6              +22.4
Hold at FF / SS / TT (ps)                   +6.6/+7.8/+15.8    +10.0/+14.1/+16.9  +7.9/-0.03/+6.9
Port skew (ps)                              35.9               28.5               22.8
Register clock slew at TT (ps)              46.9               43.0               44.7
Power on the workload (mW)                  48.38              48.51              47.07
  clock network / registers                 7.50 / 10.90       7.64 / 10.90       6.20 / 10.91
  combinational / macros                    2.87 / 27.11       2.85 / 27.11       2.86 / 27.11
Placed cells (flow)                         75,158             74,142             74,202
Cell area (flow, um2)                       12,986.7           12,886.7           12,838.4
Hold cells (census)                         1,877              813                923
Gated less ungated, SS (ps)                 -28.4              +12.6              +1.8
SRAM clocks ahead at SS (ps)                76.6 - 103.2       85.8 - 105.4       92.4 - 107.1
Pieces below M6, finished                   159                90                 78
=========================================== ================== ================== ==================

Setup, power and the gated balance meet release 1.4's targets in r23b, but its
sign-off fails hold at SS by 0.03 ps on one path, from the input ``scan_in[10]`` to
``u_merge.leaf[6].u_leaf.slot[3].entry[120]``, a gated register whose clock arrives
53 ps after the register that the sign-off's port budget counts from. The flow read
+11.9 ps of hold at SS on the same database, since its constraints count the port
budgets from the registers' mean arrival. That difference is not yet resolved, and
the next build of record has to close it as well.

8 Durations
===========

On the machine of 15 cores and 47 GB, at 8 threads a stage and with trials beside
it, run r23 took 3 hours 17 minutes from its start at 11:39 to the end of ``make
signoff`` at 14:56: 2 hours 35 minutes to the views (18 minutes in the global route
stage, 28 in the signal route and 54 in the ECO stage's five rounds), about 19
minutes in the sign-off command and 23 in the own checks. The package took 130 s,
the release run 1,516 s at 6 checks at a time, and the top-level read 3,881 s at 2
threads, beside the own checks and the release run.
