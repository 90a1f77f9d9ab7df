==================================================================================
r22 Trials: Clock Gates Balanced, Scan Chains by Clock Group, Saved Guides Checked
==================================================================================

This record gives the trials run for release 1.4, which recovers area and power on
the frozen RTL by changing the flow's clock, scan and repair scripts. Run r21, the
build of record of release 1.3 (commit 9ad1f1a), is the reference for every figure.
Each trial starts from r21's placement database (``3_place.odb``) or from a trial's
clock stage database, and runs the flow's own stage scripts in a folder of its own,
at 4 threads a trial, side by side (the clock stage of r22e's check at 6 or 8);
reports ran at 2 threads. The measuring scripts are ``scripts/hold_census.tcl``
(hold cells by path class and scan links by clock relation, here without timing),
``scripts/clock_net_slew.tcl`` (every clock net's worst sink slew, the registers'
arrivals and the SRAM advance, from the saved database's guides) and
``scripts/clock_layer_report.tcl`` (clock wiring off M6 and M7 after the clock
session).

1 Where r21's Hold Cells Go
===========================

The census of r21's databases by stage, without timing:

============================ ========== ============ ===============
Class                        Clock      Global       Finished
                             stage      route        (sign-off)
============================ ========== ============ ===============
Scan shift links             883        1,088        1,154
Register paths               107        248          266
Ports                        453        457          457
Total                        1,443      1,793        1,877
============================ ========== ============ ===============

After r21's clock stage, 745 of the scan links with hold cells joined flip-flops
under different clock gates, or a gated and an ungated one (768 cells), 120 joined
leaf nets under one gate or two ungated leaf nets, and none lay on one leaf net.
Two causes were known (release 1.4's issue): the gated registers arrived 36.7 ps
before the others at SS on the clock stage's estimate, and the chains, stitched in
stripes before the tree, crossed between gated subtrees 866 times.

The cause of the first, read on r21's clock stage: the tree builder hangs the 80
clock gates on a tree of their own ("Clock net clk for macros has 80 sinks") and
balances it against the subtrees that it builds under the gates, three levels
deep. The clock stage then rebuilds each subtree as one root buffer and leaf
buffers of up to 40 registers, which is faster: on r21's clock stage database the
gates' clock pins arrived at 137 to 185 ps at SS and their subtrees took 101 to
121 ps, so the gated registers' means lay at 241 to 288 ps against 291 ps for the
ungated ones.

2 Scan Chains by Clock Group (Trial r22b)
=========================================

Setting ``scan_order`` at ``subtree`` (commit 45ca80f): once the tree is built, the
chains of each clock take their flip-flops by clock group, the registers of one
gated subtree or of one ungated leaf net in one run. The groups go to the chains
from west to east by their centres, each chain keeping its length and its first
and last flip-flops; a group that would overfill a chain is cut there. Within a
chain the groups follow a serpentine over their centres, and within a gated group
its leaf nets follow each other. The specification's scan section states the order.

Trial r22b runs r21's clock stage, global route stage and clock session with this
order and nothing else changed. The chains change group 538 times in all; after the
clock stage, 105 shift links join flip-flops under different gates (r21: 866), and
the scan class falls from 883 to 144 cells there and from 1,088 to 288 at global
route. The clock structure is r21's, so the gated registers still arrive 38.2 ps
early, and the port and register classes stay as they were (455 and 274 cells at
global route).

3 Clock Gates Balanced
======================

3.1 Methods
-----------

- On the register tree. Each gate's clock taken from the register tree net whose
  arrival, plus the gate's subtree delay, comes nearest the ungated mean, as the
  SRAM taps are chosen. Tried in sessions on r21's placement: the gates need their
  clock at about 150 to 190 ps, which only the first two levels of the register
  tree give (four nets at the second level), and hung there the gates raised the
  ungated registers' mean from 272.0 to 358.3 ps; with a buffer for each group of
  gates, to 307.0 ps. Not taken further.
- Tap chains on the gates' own tree (setting ``clock_gate_balance`` at ``taps``,
  ``flow/sumbel_kou/clock_gates.tcl``). Gates whose clock pins lie within 5 um of
  one another form a group (80 gates, 14 groups). Each group gets a chain of one or
  two ``BUFx12f_ASAP7_75t_L`` at its centre, fed from the net of the gates' own tree
  whose arrival, with the chain (30 ps a stage at first) and the group's subtree
  delay, comes nearest the target; choices repeat on the delays just measured
  until none moves, and again after the clock slew rounds, which upsize gates and
  shorten their subtrees. What the gates' tree then no longer feeds is removed
  (13 to 17 cells). The register tree is not loaded, so the ungated mean stays.
- Insertion delay for the tree builder. The tree builder balances the gates against
  the subtrees that it builds itself, which the clock stage replaces; it has no
  way to take a delay given for a gate's pin (it ignores set_clock_latency on pins),
  so this would need the rebuilt subtrees before the tree is built. Not tried.
- Clock gates cloned to the leaf (setting ``clock_gate_method`` at ``clones``),
  re-judged on trial r21d's global route database: 2,077 hold cells (1,689 on scan
  links, 87 on register paths, 301 at ports) against r21's 1,793, 76,011 cells and
  13,156.6 um2 against 75,009 and 12,968.2, and four clock nets over 50 ps at SS
  (r21 Trials: SRAM Clock Taps and Clock Gates Cloned Down to the Leaf). It raises
  cells, area and hold cells, and stays out.

3.2 Trial r22a
--------------

Trial r22a is the tap chains with the scan order of section 2, through the clock
stage, the global route stage of r21 and the clock session. At the end of the
clock stage the gated mean was 290.8 ps against 289.2 ps for the ungated
registers (estimate); at global route 308.6 against 305.1 ps, +3.5 ps (r21:
-37.8 ps), and the spread of all ``clk`` registers fell from 88.7 to 60.1 ps. Hold
cells fell to 512 at the clock stage and 658 at global route, the port class from
457 to 306 and the register class from 248 to 88, since the registers now sit
closer to the mean that the port budgets count from. Two things missed: the SRAM
taps, chosen before the gates' last choice, left four macros 108.0 to 123.1 ps
ahead at global route; and 16 clock nets read over 50 ps at SS on the saved guides,
the worst a clock gate's net at 93.2 ps, two over 60 ps at TT. The global route
stage's own rounds had read every one under 45 ps in memory (section 4).

4 Clock Slew on the Saved Guides (Trials r22c and r22d)
=======================================================

4.1 Cause
---------

A database read back from its file estimates its wires from the guides saved with
it, which the detailed router follows, and that estimate differs from the one of
the router's routes in memory. On r21's global route database, three clock gate
nets read 51.2, 52.4 and 56.2 ps at SS from the saved guides; in the same session,
after the guides were written and read back (``write_guides``, ``read_guides``),
and after an incremental route that changed nothing, only one net in the design
read over 44 ps (44.5 ps). A new global route of the same database in memory put 20
nets over 44 ps, the worst at 61.9 ps, and written and read back those too fell to
the one at 44.5 ps. The rounds of the global route stage judge on the routes in
memory; in r21 the ECO stage's clock rounds then split or cloned the drivers of the
nets that the saved guides had put over the target, inside the finished wiring,
which added 61 of r21's 159 pieces.

4.2 Method
----------

The global route stage saves its database, and a session of its own
(``flow/sumbel_kou/clock_guide_check.tcl``) reads it back, estimates from the saved
guides at SS and writes each clock net driven by a cell over 45 ps. The stage
repairs those nets on these figures (one size step for each 10 ps over, or a split
or clone at the largest size), saves and checks again, up to four checks, before
the data repair and again after it; after each change following the data repair,
hold is repaired again.

- Trial r22c: r22a's clock stage, with the checks after the data repair only and no
  hold repair after them. Checks found 25, 15, 14 and 8 nets over 45 ps; at the end
  one net read over 50 ps at SS (57.4 ps), and none over 60 ps at TT, and the clock
  session left 92 pieces. Hold at FF fell to -5.5 ps, setup to +18.6 ps: the gates
  upsized by the checks moved the clocks after hold had been repaired.
- Trial r22d: the tap chains, the scan order and the SRAM clocks aimed again once
  after the gates' last choice, on the estimate alone and at the advance itself,
  then the checks before and after the data repair. Commit 45ca80f is this flow
  with the changes named at the end of section 6. Checks before the repair found 12, 7, 2 and 1 nets over 45 ps; after it,
  1 each time, ``clkbuf_gate_73_net`` at 53.1 ps, a ``BUFx24_ASAP7_75t_L`` to one
  sink, which the repair leaves as it is. The stage took 1,557 s at 4 threads
  (r22a: 847 s).

5 Hold Margin
=============

The flow repairs hold to a margin of 10 ps beyond the constraints' 10 ps of hold
uncertainty, at the clock stage (placement estimates), the global route stage
(global-route parasitics) and the ECO stage's data rounds (extracted parasitics).
Its reasons now stand in the specification's timing budget: r21 repaired to +10.0
ps at FF at every stage and read +6.6 ps at sign-off, and a block's hold read flat
inside a top came out 4 to 6 ps worse than alone on this kit. The trials keep it.

6 Against the Bar
=================

The bar for a change to the clock structure, against the reference at the same
stages: no more clock nets over 50 ps at SS on global-route parasitics than the
reference and none over 60 ps at TT, the worst no more than 5 ps above the
reference's, no more pieces after the clock session than the reference's, and
setup at global route no more than 5 ps below the reference's. r21's clock trials
record is amended to say so.

=========================================== ============ ============ ============ ============ =============
Figure                                      r21          r22a         r22b         r22c         r22d
=========================================== ============ ============ ============ ============ =============
Hold cells, clock stage                     1,443        512          703          512          483
  scan / register / port                    883/107/453  141/71/300   144/106/453  141/71/300   140/42/301
Hold cells, global route                    1,793        658          1,017        658 (1)      646
  scan / register / port                    1088/248/457 264/88/306   288/274/455  264/88/306   278/63/305
Cells, clock stage                          74,444       73,520       73,703       73,520       73,491
Cells, global route                         75,009       73,844       74,245       73,869       73,866
Cell area, global route (um2)               12,968.2     12,835.5     12,894.1     12,846.6     12,850.7
Gated mean at SS, global route (ps)         265.8        308.6        266.2        308.7        312.1
Ungated mean at SS, global route (ps)       303.6        305.1        304.4        305.1        306.1
Gated less ungated (ps)                     -37.8        +3.5         -38.2        +3.6         +6.0
Register arrival spread, clk, SS (ps)       88.7         60.1         88.2         56.9         55.7
SRAM advance at SS, global route (ps)       84.1 - 100.2 99.1 - 123.1 84.5 - 100.6 96.9 - 123.2 106.8 - 124.0
Setup at global route, SS (ps)              +20.9        +28.8        +30.6        +18.6        +24.3
Hold at global route, FF (ps)               +10.0        +10.0        +10.0        -5.5         +10.0
Clock nets over 50 ps at SS, global route   3            16           3            1            1
Worst clock net at SS, global route (ps)    56.2         93.2         63.0         57.4         53.1
Clock nets over 60 ps at TT, global route   0            2            0            0            0
Pieces below M6 after the clock session     98 on 42     94 on 39     99 on 42     92 on 42     84 on 40
Upper clock nets after the clock session    324          317          335          329          340
=========================================== ============ ============ ============ ============ =============

(1) r22c's census counts the cells of r22a's repair; its checks added no hold cells.

- r22d meets every part of the bar: one clock net over 50 ps at SS against three,
  none over 60 ps at TT, the worst at 53.1 ps against 56.2 + 5 ps, 84 pieces against
  98, and setup +24.3 ps against +20.9 - 5 ps. r22a misses it on clock slew (16 nets,
  93.2 ps), r22b on the worst net (63.0 ps, with r21's clock structure: the route
  alone moves it), and r22c on hold.
- Logic checks on a netlist of r22d: ``signoff run signoff/sumbel_kou.toml --only
  equiv,structure --out build/signoff_eq`` in a scratch checkout, with r22d's
  ``5_1_grt.odb`` as its ``6_final.odb`` and r21's synthesised netlist:

  .. code-block:: text

     PASS  structure    7 of 7 items passed, 26 s
     PASS  equiv        6 of 6 items passed, 39 s
     SIGNOFF PARTIAL sumbel_kou (not signed off): 2 passed; not run: ...

- Still open after r22d: the SRAM clocks gained 7.2 to 16.0 ps of advance from the
  clock stage to global route, one macro ending 124.0 ps ahead; and the gated
  registers fell 2.4 ps further behind from the clock stage to global route, where
  r21's fell 9.4 ps behind from global route to sign-off. Commit 45ca80f therefore
  aims the gated mean 8 ps before the ungated mean at the clock stage, and aims the
  SRAM clocks again after the gates' last choice at 93 ps (the advance less a drift
  of 7 ps) within 8 ps, each candidate tap timed before it stays. A first form of
  that aim, which moved taps on the estimate alone, left two macros 69.6 and 71.7
  ps ahead in a check of the clock stage alone on r21's placement.
  Timed with four candidates in one pass, a second check left seven macros within
  92.0 to 100.3 ps and one at 75.1 ps; the flow now times six candidates and makes a
  second pass when a tap moved.

7 The Whole Flow of Commit d0661a0 (Run r22e) and Two Fixes After It
====================================================================

Run r22e is ``make signoff`` on a clean checkout of commit d0661a0 with its own
empty build folder, started at 07:46 as a trial of the whole flow ahead of the
build of record; its placement database is r21's, byte for byte. It is no build of
record: it did not start at the beginning of a session, and two fixes came after
it (below).

At global route, against r21 and r22d:

=========================================== ============ ============= ============
Figure                                      r21          r22d          r22e
=========================================== ============ ============= ============
Hold cells, global route                    1,793        646           616
  scan / register / port                    1088/248/457 278/63/305    271/38/307
Cells, global route                         75,009       73,866        73,823
Cell area, global route (um2)               12,968.2     12,850.7      12,842.5
Gated less ungated at SS (ps)               -37.8        +6.0          -1.0
Register arrival spread, clk, SS (ps)       88.7         55.7          65.9
SRAM advance at SS, global route (ps)       84.1 - 100.2 106.8 - 124.0 89.3 - 120.7
Setup at global route, SS (ps)              +20.9        +24.3         +7.2
Hold at global route, FF (ps)               +10.0        +10.0         +9.7
Clock nets over 50 ps at SS, global route   3            1             1
Worst clock net at SS, global route (ps)    56.2         53.1          52.8
Clock nets over 60 ps at TT, global route   0            0             0
=========================================== ============ ============= ============

- Setup: r22e's worst path at global route runs from input ``m_sorted_tready``
  through a 61.8 ps delay cell (``HB4xp67_ASAP7_75t_L``) that hold repair had put on
  the port's net, ahead of its port buffer and so ahead of every path from the port;
  in r22d the same path had +64.6 ps. Hold repair worked to a setup margin of 0.
  Commit c31a799 gives it each stage's setup margin (30 ps at global route). Trial
  r22f, r22e's clock stage database through the global route stage of c31a799,
  reads +30.2 ps of setup with hold at FF +9.7 ps and the same 73,823 cells and
  12,842.5 um2.
- SRAM clocks: ``u_suffix_ram0`` ended 120.7 ps ahead at global route. The taps near
  it gave 75.1 and 111.6 ps on the clock stage's estimate against an aim of 93 ps,
  and the second pass took the later one. Commit c31a799 gives a macro that no tap
  brings within 8 ps of its aim a branch of its own, kept only if it times closer;
  its clock stage alone on r21's placement put all eight macros within 89.2 to
  98.3 ps (``u_suffix_ram0`` at 90.0 ps on its branch).

7.1 r22e to the End
-------------------

``make signoff`` of r22e ended ``SIGNOFF PASS sumbel_kou: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` (``make signoff``
started at 07:46; the sign-off command ended at 10:41). Against r21 and release
1.4's targets:

=========================================== ================== ================== =========================
Figure (sign-off unless named)              r21                r22e               Release 1.4 target
=========================================== ================== ================== =========================
Placed cells                                75,158             73,970             below r21's: met
Cell area (um2)                             12,986.7           12,859.8           below r21's: met
Power on the workload (mW)                  48.38              48.47              below r21's: missed
  clock network / registers                 7.50               /                  10.90 7.60 / 10.90
  combinational / macros                    2.87               /                  27.11 2.85 / 27.11
Setup at SS (ps)                            +19.2              +12.4              at least +14.2: missed
Hold at FF / SS / TT (ps)                   +6.6/+7.8/+15.8    +10.0/+15.9/+15.5  at least 0: met
Port skew (ps)                              35.9               24.0               within 62.5: met
Register clock slew at TT (ps)              46.9               46.5
Clock wire pieces below M6, finished        159 on 46          123 on 43          see below
  left by the clock session                 98                 84                 at most 98: met
=========================================== ================== ================== =========================

``make signoff`` ended at 11:03, 3 hours 17 minutes after it started, at 8 threads a
stage with trials beside it. The own checks on r22e's finished database:

- Hold cells (``make hold-census``): 691, 334 on scan shift links, 49 on register
  paths and 308 at ports (r21: 1,877, of them 1,154, 266 and 457); release 1.4's
  target of at most 1,000 is met.
- Clock report: all eight SRAM clocks within 100 +/- 20 ps at SS, 93.8 to 117.3 ps
  ahead (``u_suffix_ram0`` at 117.3 ps; r21: two macros at 78.3 and 76.6 ps, a
  fail). Register arrival spread of ``clk`` 64.0 ps at SS (r21: 72.4 ps).
- Gated and ungated means on the finished database (``scripts/clock_net_slew.tcl``
  with the extracted parasitics, SS): 297.9 against 294.1 ps, the gated registers
  3.8 ps after the others (r21: 28.4 ps before them); the target of 10 ps is met.
  No clock net driven by a cell over 50 ps at SS (worst 50.0 ps, a gate net that
  the repair left at ``ICGx2``), none over 60 ps at TT (worst 46.5 ps).
- Rule check: fails on the clock layers alone, 123 pieces on 43 of 339 upper nets.
- Scan shift 17 passed, tests 39 passed, ``make reserved-drc`` passed, static drop
  3.87 mV (0.61%) on VDD and 2.97 mV (0.47%) on VSS, under 2%.

- Setup: the five worst paths of each sign-off timing report are in
  runs/r22e_worst_paths.txt (written by ``scripts/worst_paths.py`` from the
  sign-off's timing folder, as ``make worst-paths`` does). The worst path runs from
  ``u_merge.node[1].u_node.read_slot`` (clock at
  290.3 ps at SS) to ``u_merge.node[4].u_node.slot[1].record[94]``, a gated register
  whose clock arrives at 265.0 ps. The tap chains balance the gates' groups to
  within about 15 ps of their aim on the clock stage's estimate, and some groups end
  25 ps early once routed; the ECO stage's data rounds repair setup only below
  +10 ps. r21's worst path joined the same two units (to
  ``u_merge.node[4].u_node.slot[0].record[44]``, +19.2 ps).
- Power: the sign-off's groups show the clock network 0.10 mW above r21's (the tap
  chains' buffers and larger gates), and combinational power 0.02 mW below; the
  hold cells saved sit mostly on scan links, which the functional workload does
  not toggle.
- Clock layers: the ECO stage's first clock round cloned
  ``u_merge.leaf[5].u_leaf.slot[3].u_gate.u_icg``, whose net read 42.4 ps on the
  saved guides and 50.6 ps routed, and the round's routing took the pieces from 84
  to 123. Commit d533337 holds clock gates' nets to 40 ps on the saved guides.

8 The Flow of Commits c31a799 and d533337 to the Clock Session (Trials r22g, r22h)
==================================================================================

Both start from the clock stage of commit c31a799 on r21's placement (the SRAM aim
with its branch fallback; 73,486 cells and 12,740.2 um2 there, the eight macros
85.3 to 98.3 ps ahead on the estimate against an aim of 93 ps). Trial r22g runs
c31a799's global route stage and the clock session; trial r22h runs d533337's,
whose saved-guide check holds a clock gate's net to 40 ps, since r22e's ECO stage
cloned a gate whose net had read 42.4 ps on the saved guides and 50.6 ps routed.

=========================================== ============ ============ ============
Figure                                      r21          r22g         r22h
=========================================== ============ ============ ============
Hold cells, global route                    1,793        681          739
  scan / register / port                    1088/248/457 284/93/304   290/145/304
Cells, global route                         75,009       73,921       73,983
Cell area, global route (um2)               12,968.2     12,860.9     12,868.5
Gated mean at SS, global route (ps)         265.8        304.0        302.3
Ungated mean at SS, global route (ps)       303.6        297.4        297.4
Gated less ungated (ps)                     -37.8        +6.6         +4.9
Register arrival spread, clk, SS (ps)       88.7         60.3         59.2
SRAM advance at SS, global route (ps)       84.1 - 100.2 93.7 - 107.0 92.8 - 106.1
Setup at global route, SS (ps)              +20.9        +30.2        +29.7
Hold at global route, FF (ps)               +10.0        +10.0        +10.0
Clock nets over 50 ps at SS, global route   3            0            0
Worst clock net at SS, global route (ps)    56.2         49.2         49.2
Clock nets over 60 ps at TT, global route   0            0            0
Pieces below M6 after the clock session     98 on 42     79 on 37     90 on 41
Upper clock nets after the clock session    324          349          353
=========================================== ============ ============ ============

Both meet the bar of section 6; r22h's gate nets cost 62 cells more and 9 pieces
more after the clock session than r22g's, to spare the ECO stage's clock rounds the
nets that r22e's cloned. The ungated mean at global route moves between
routes of the same clock stage database by up to 12 ps (r22e: 309.2 ps, r22g:
297.4 ps), so the gated mean's offset of 8 ps at the clock stage is an estimate,
and the finished database decides the release's target.

9 Clock Network Power (Trials r22i and r22j)
============================================

Run r22e missed release 1.4's power target by 0.08 mW, its clock network 0.10 mW
above r21's (section 7.1). ``scripts/clock_power.tcl`` reads the clock network's
power by role on any stage's database: an OpenSTA session at TT with the pin
activity of a sign-off's workload run, matched by name. On r21's and r22e's
finished databases, each with its own extraction and activity, it gives the clock
network at 7.50 and 7.60 mW, the sign-off's ``clock_power_mw`` of each; it stops on
missing activity (``clock_power: FAIL workload activity missing``). Below, every
database is read with r22e's activity on its global-route guides.

By role, r22h's flow (the flow of the build of record, run r23, which repeats
r22h's global route figure for figure) against r21 at global route: the 22 tap
chain buffers, which switch at the full clock rate, take 0.21 mW; two SRAM branch
buffers 0.03 mW; 14 fewer ungated leaf buffers save 0.16 mW. The ungated leaf
buffers are most of the clock network: 466 ``BUFx12f`` at 4.77 of 7.88 mW for all
clock cells, 2.15 mW of it their own internal power. A ``BUFx12f`` takes an
internal energy of about 1.05 per transition against 0.76 for ``BUFx8`` and 0.53
for ``BUFx6f`` (the kit's Liberty at TT, same slew and load), and loads the level
above with 2.44 fF against 0.88 and 1.25. Two trials, each from r21's placement
through the clock stage and the global route stage of the flow of d533337:

- r22i: tap chain buffers ``BUFx6f`` in place of ``BUFx12f`` (setting
  ``clock_gate_tap_buffer``).
- r22j: the tree builder's leaf buffer ``BUFx8`` in place of its own choice,
  ``BUFx12f`` (``-sink_clustering_buffer``; the leaf size stays 20 registers).

=========================================== ============ ============ ============ ============
Figure (global route unless named)          r21          r22h         r22i         r22j
=========================================== ============ ============ ============ ============
Clock network, workload activity (mW)       7.95         8.02         7.83         7.05
  tap chains / ungated leaves (mW)          0 / 4.92     0.21 / 4.77  0.11 / 4.76  0.21 / 4.04
  all clock cells (mW)                      7.78         7.88         7.69         6.93
All cells and macros, same session (mW)     40.1         40.1         39.9         39.1
Hold cells                                  1,793        739          739          856
  scan / register / port                    1088/248/457 290/145/304  293/145/301  271/285/300
Cells                                       75,009       73,983       73,970       74,065
Cell area (um2)                             12,968.2     12,868.5     12,858.0     12,820.9
Gated less ungated at SS (ps)               -37.8        +4.9         -2.9         -6.1
Register arrival spread, clk, SS (ps)       88.7         59.2         80.6         64.3
SRAM advance at SS (ps)                     84.1 - 100.2 92.8 - 106.1 89.6 - 102.3 90.6 - 108.8
Setup, SS (ps)                              +20.9        +29.7        +26.1        +23.7
Hold, FF (ps)                               +10.0        +10.0        +10.0        +10.0
Clock nets over 50 ps at SS                 3            0            0            1
Worst clock net at SS (ps)                  56.2         49.2         44.8         58.7
Clock nets over 60 ps at TT                 0            0            0            0
Pieces below M6 after the clock session     98 on 42     90 on 41     not run      78 on 40
Upper clock nets after the clock session    324          353          not run      313
=========================================== ============ ============ ============ ============

- r22i saves 0.19 mW, but the smaller chain buffers left the gates' groups further
  from their aim on the clock stage's estimate (worst group 26.7 ps before it,
  against 15.6 ps after it in r23's clock stage), and the register spread rose from 59.2 to 80.6 ps.
  It stays out of the flow.
- r22j saves 0.97 mW of the clock network, 0.72 mW of it in the leaf buffers' own
  internal power, and 0.17 mW in the level above, which now drives the smaller
  inputs with fewer splits (181 against 218). Its leaf nets stay within 44.3 ps at
  SS. Its one clock net over 50 ps is ``clkbuf_gate_75_net`` (58.7 ps at SS,
  57.0 ps at TT), a gated subtree's root buffer with one load beside it, whose slew
  is the gate's own net's passed on; the bar allows it (no more nets over 50 ps than
  r21's three, worst within 5 ps of r21's 56.2 ps, none over 60 ps at TT). The hold
  cells on register paths rose from 145 to 285 with the slower leaves, 856 in all,
  under release 1.4's 1,000. Setup at global route is +23.7 ps against r21's
  +20.9 ps and r22h's +29.7 ps. The clock session left 78 pieces below M6 on 40 of
  313 upper nets. The sign-off's ``equiv`` and ``structure`` pass on r22j's clock
  session database (``signoff run --only equiv,structure``, 6 of 6 and 7 of 7
  items).
- r22j's leaf buffer goes into the flow after release 1.4's build of record (setting
  ``clock_sink_buffer``); r23 was started before these trials, with the tree
  builder's own leaf buffer.

r22j then ran the signal route and the joining run (4 threads, 0 violations). Its
routed and extracted database against r23's at the same stage (``5_route``), both
read with r23's workload activity:

=========================================== ============ ============
Figure (``5_route``, extracted)             r23          r22j
=========================================== ============ ============
Clock network, workload activity (mW)       7.63         6.81
All cells and macros, same session (mW)     39.6         38.8
Setup, SS (ps)                              -12.6        -9.8
Hold, FF (ps)                               +4.4         +2.3
Gated mean at SS (ps)                       295.6        289.3
Ungated mean at SS (ps)                     282.8        287.3
Gated less ungated (ps)                     +12.8        +2.0
Register arrival spread, clk, SS (ps)       69.2         61.7
Pieces below M6 on upper clock nets         90 on 41     78 on 40
Cells                                       73,983       74,065
=========================================== ============ ============

r23's own ECO stage took its setup from -12.6 ps there to +13.6 ps. r22j has not run
the ECO stage, the finishing stage or the sign-off, so its finished figures are not
known.
