===================================================================
r21 Trials: SRAM Clock Taps and Clock Gates Cloned Down to the Leaf
===================================================================

This record gives the trials run before and beside run r21, the build of record of
release 1.3 (r21 Build of Record). Trials r21a to r21c judge the SRAM clock taps
and the clock gates' own slew repair that went into r21's commit 9ad1f1a; trials
r21d to r21f judge a second way to build the gated clock subtrees, each clock gate
cloned down to the leaf, against r21, and trial r21g the close pins' access boxes
cut apart on r21's databases. Every trial starts from run r20's placement
database (``3_place.odb`` of commit fe201c4, whose placement stage is unchanged in
9ad1f1a) or from a trial's clock stage database, and runs the flow's own stage
scripts in a folder of its own. Trial stages ran at 6 or 8 threads, reports at 2.
The measuring scripts are ``scripts/clock_net_slew.tcl`` (every clock net's worst
sink slew, the register clock pins' arrivals by gated and ungated, and now each
SRAM's advance against the mean of all ``clk`` registers), ``scripts/clock_pin_census.tcl``
(close pin pairs of the upper clock nets by kind), ``scripts/clock_layer_report.tcl``
(clock wiring off M6 and M7), ``scripts/clock_gate_enables.tcl`` (setup slack at
the clock gates' enables) and ``scripts/gate_net_table.py`` (the gate nets of
several tables side by side).

1 SRAM Clock Taps Against All Registers
=======================================

The clock stage hangs each SRAM's clock buffer on the register tree net whose
arrival comes nearest to the target: the registers' mean arrival at SS less 100 ps
(specification, section 12). Up to r20 the mean was taken over the registers
outside the gated subtrees only, and in r20b the gated registers arrived 32.6 ps
earlier than the others, so the clock report, which takes the mean of all
registers, found two macros at 79.0 and 77.1 ps ahead.

Trial r21a is the clock stage and the global route stage of commit 9ad1f1a on
r20's placement: the mean over every register under ``clk``, gated and ungated
(19,233 registers, 274.7 ps on the clock stage's estimate against 288.1 ps for the
ungated ones alone), and the clock gates cloned by the slew repair once at the top
of their size list (section 2). Run r21's own clock and global route stages later
made the same SRAM choices and the same per-net table at SS on global-route
parasitics, byte for byte, so r21a's figures are r21's.

The advance of each macro at SS against the mean of all ``clk`` registers, on the
clock stage's estimate and on the global route's guides, is given in the following
table, with r20's and with the trials of this section.

======================= ========= ========= ========= ========= ========= =========
Macro, ps ahead at SS   r20       r20       r21a      r21a      r21b      r21b
                        global    sign-off  clock     global    clock     global
                        route     (r20b)    stage     route     stage     route
======================= ========= ========= ========= ========= ========= =========
``u_bank_a_ram0``       100.7     89.4      89.5      100.2     n/a       89.6
``u_bank_a_ram1``       98.4      93.7      90.4      100.0     n/a       110.8
``u_bank_b_ram0``       87.9      83.9      79.1      86.0      n/a       110.6
``u_bank_b_ram1``       86.0      82.1      78.0      84.1      n/a       110.4
``u_meta_ram0``         83.5      81.9      85.1      97.7      n/a       73.3
``u_meta_ram1``         83.0      79.0      85.0      97.3      n/a       73.2
``u_suffix_ram0``       97.5      97.5      89.0      89.6      n/a       106.2
``u_suffix_ram1``       87.0      77.1      91.7      100.1     n/a       116.5
======================= ========= ========= ========= ========= ========= =========

From r20's global route to r20b's sign-off the macros lost 0 to 11.3 ps of advance
against the mean of all registers. r21a leaves every macro within 84.1 to 100.2 ps
at global route, against 83.0 to 100.7 ps in r20; its sign-off figures are in the
r21 record.

- Trial r21b ran the clock stage's slew rounds before the SRAM taps were chosen,
  since those rounds upsize the clock gates and so move the gated registers' mean.
  Its mean after the rounds was 268.6 ps, and it chose taps within 80.1 to 113.8 ps
  on the clock stage's estimate, with two new branches, but at global route the
  macros were 73.2 to 116.5 ps ahead, two of them outside 100 +/- 20 ps. It stays
  out.
- Trial r21c aimed the taps again in the global route stage, on global-route
  parasitics, once the clock slew rounds were done (on r21a's ``5_1_grt.odb``, with
  a fresh global route). Its first form moved each feed more than 6 ps off its
  target to the tap that its measured delay said would meet it: it moved the buffers
  of ``u_bank_b_ram0`` and ``u_bank_b_ram1`` onto ``clknet_leaf_16_clk``, which
  already fed ``u_bank_a_ram1``; the two then arrived 78.0 and 76.5 ps ahead
  (estimate: 98.6 and 97.8) and the third fell from 99.6 to 86.2 ps. Its second
  form routed and timed each move and undid it unless it helped: the four taps tried
  for ``u_bank_b_ram0``, which was 14.4 ps off, left it 15.0 to 19.9 ps off, each
  try taking about 35 s. A leaf net with a long branch to a far macro loses the
  time that the tap was chosen for. It stays out; the code is not on main.

2 Clock Gates Upsized, Then Cloned
==================================

Up to r20 the slew repair upsized a clock gate up to ``ICGx5`` and then left its net
as it was, and two gate nets of r20b read 72.0 and 70.6 ps at SS on the finished
database, each gate driving two root buffers 30 to 44 um of M6 away. Commit 9ad1f1a
clones a clock gate at the top of its size list like a buffer: the clone has the
gate's clock, enable and scan enable on the same nets and takes the sinks on one
side of the median. In the ECO stage's clock rounds, which pass no size list, a
gate over the target is cloned at once.

In r21a (and r21) the global route stage cloned 7 gates; the gate nets over the
flow's 50 ps target at SS on global-route parasitics fell from four in r20 (75.3,
67.4, 55.2 and 50.5 ps) to three (56.2, 52.4 and 51.2 ps), all under the
constraints' 60 ps, and none is over 50 ps at TT. Setup at global route rose from
+7.9 ps (r20) to +20.9 ps at SS, with 75,009 cells against 75,003. The stage still
did not settle in its 16 rounds over three passes.

3 Clock Gates Cloned Down to the Leaf
=====================================

3.1 Method
----------

Each gated subtree of r21 is a clock gate, a root buffer and leaf buffers of up to
40 registers. The eight gates of a merge leaf clock interleaved registers, so their
leaf buffers stand at nearly the same centres, and the tree builder hangs the 80
gates on a tree of their own ("Clock net clk for macros has 80 sinks"), so the
gated registers arrive 36.7 ps before the others at SS in r21 (254.6 against
291.3 ps on the clock stage's estimate).

With the setting ``clock_gate_method`` at ``clones`` (9ad1f1a; the flow's default
stays ``buffers``), the clock stage splits each gate's registers into clusters of
up to 40 (``clock_gate_leaf_size``), keeps the gate for the first cluster and
clones it for each other one. Each gate or clone stands at its cluster's centre
and drives the cluster directly. Its clock pin goes on the input net of the
nearest leaf buffer of the ungated tree, so that it stands where a leaf buffer
stands. The gates' own tree is then left without loads and is removed (27 cells).
The enables and scan enables of the clones are data nets, repaired as such.

3.2 Trials
----------

- Trial r21d: the clone method in the clock stage on r20's placement, then the
  global route stage of 9ad1f1a, the clock session of the route stage, and the
  reports. The clock stage gave 320 gates at the leaf (240 clones), and its slew
  rounds upsized them and cloned 451 more (351, 332, 322, 322, 640 and 258 nets
  changed in its six rounds, so it stopped at its limit); the global route stage
  cloned more and settled in its third pass after 7 rounds, leaving 1,116 gates, all
  ``ICGx5``, of 9.2 registers on average.
- Trial r21e: r21d's clock stage database, and a global route stage that runs the
  clock slew rounds once more on incremental routes after the data repair, since
  the repair's buffers and legalization move clock loads (21, 6 and 0 nets changed
  there). 1,122 gates.
- Trial r21f: r21d's clock stage database, and a global route stage that runs the
  passes of rounds again after the data repair, each after a route from scratch,
  with a repeater halfway for a net of one sink at the top size (none was placed).
  It settled after the repair in its second pass, yet on the saved guides one
  upper net read 66.5 ps at SS, setup fell to +11.6 ps and hold at FF to -4.4 ps.
  Its clock session was stopped, since it had missed the bar at global route. The
  code is not on main.

3.3 Against the Bar
-------------------

The bar: fewer wire pieces below M6 after the clock session than the reference,
every clock net within 50 ps at SS and TT on global-route parasitics, the gated and
ungated registers' means within 15 ps of each other at SS, and setup at global
route no more than 5 ps below the reference. The reference is r21 (identical to
r21a up to global route).

Amendment (release 1.4): this bar's clock slew part could not judge anything, since
the reference itself has three clock nets over 50 ps at SS on global-route
parasitics (worst 56.2 ps). From release 1.4 on, a change to the clock structure
must leave no more clock nets over 50 ps at SS on global-route parasitics than the
reference and none over 60 ps at TT, its worst net no more than 5 ps above the
reference's, no more pieces after the clock session than the reference's, and
setup at global route no more than 5 ps below the reference's (r22 Trials: Clock
Gates Balanced, Scan Chains by Clock Group, Saved Guides Checked, section 6).

=========================================== ============ ============ ============ ============
Figure                                      r21          r21d         r21e         r21f
=========================================== ============ ============ ============ ============
Pieces below M6 after the clock session     98 on 42     66 on 47     67 on 49     not run
Upper clock nets after the clock session    324          236          243          not run
Clock nets over 50 ps at SS, global route   3            4            2            2
Worst clock net at SS, global route (ps)    56.2         65.7         57.0         66.5
Clock nets over 50 ps at TT, global route   0            2            1            1
Gated mean at SS, global route (ps)         265.8        301.5        301.4        303.8
Ungated mean at SS, global route (ps)       303.6        291.8        294.4        295.7
Gated less ungated at SS (ps)               -37.8        +9.7         +7.0         +8.1
Register arrival spread, clk, SS (ps)       88.7         42.1         51.0         52.3
Worst register clock slew, SS / TT (ps)     45.5 / 42.8  48.4 / 40.3  45.0 / 40.3  50.4 / 39.4
Setup at global route, SS (ps)              +20.9        +30.2        +27.0        +11.6
Hold at global route, FF (ps)               +10.0        +9.5         +2.0         -4.4
Cells at global route                       75,009       76,011       76,024       76,026
Clock gates                                 87           1,116        1,122        not counted
SRAM advance at SS, global route (ps)       84.1 - 100.2 75.4 - 113.3 62.6 - 114.5 68.0 - 116.5
=========================================== ============ ============ ============ ============

- Pieces: r21d and r21e leave 66 and 67 pieces against r21's 98. By the kind of the
  closest pin pair at each piece, r21 has 73 on 29 nets where buffers of two gated
  subtrees stand side by side, 12 inside one cell, 10 in the ungated tree and 3 with
  no close pair; r21d has 0 beside two gated subtrees, 3 inside one cell, 23 in the
  ungated tree and 40 with no close pair (short M2 and M3 runs at the clones'
  ``CLK`` pins), and r21e 0, 5, 24 and 38. The close pin pairs (under 0.7 um) after
  the clock stage fell from 1,998 on 258 upper nets in r21 (1,231 between two gated
  subtrees, 256 inside one cell, 503 in the ungated tree, 8 within one gated
  subtree) to 409 on 133 in r21d (131 inside one cell, 278 in the ungated tree).
- Balance: the gated registers arrive 9.7 ps (r21d) and 7.0 ps (r21e) after the
  others, against 37.8 ps before them in r21, within the bar's 15 ps, and the
  arrival spread of ``clk`` halves.
- Setup: +30.2 and +27.0 ps at global route against r21's +20.9 ps. The clock gate
  enables are far from binding: on r21d's global route the worst of the 1,116
  enables has +438.6 ps at SS (``clkgate_split_767/ENA`` from
  ``u_merge.leaf[2].u_leaf.fill_lane1``), the median +618.0 ps; on r21's the worst
  of its 87 enables has +407.0 ps (``u_merge.leaf[2].u_leaf.slot[6].u_gate.u_icg``),
  the median +545.1 ps.
- Clock slew: r21d leaves four clock nets over 50 ps at SS on its saved guides
  (``clknet_1_1_0_clk_regs``, a ``BUFx12f`` to 7 sinks, at 65.7 ps, and three split
  nets at 50.8 to 54.7 ps) and two at TT; r21e leaves two at SS (57.0 and 52.0 ps,
  the second a ``BUFx24`` to one sink) and one at TT; r21f two at SS and one at TT.
  In r21e and r21f the last round after the repair changed nothing, so each of
  these nets read under the stage's 45 ps limit on the router's routes in memory,
  and over 50 ps once the saved guides were estimated afresh. A global route from
  scratch on r21e's saved database put ``clkbuf_split_888_net`` at 66.5 ps
  (57.0 ps on the saved guides) and the one-sink net at 40.9 ps (52.0 ps): the
  router's clock routes, and with them these nets' slew, change from one route of
  the same design to the next. r21, the reference, has three at SS.
- Logic checks on a netlist of the trial: ``signoff run signoff/sumbel_kou.toml
  --only equiv,structure --out build/signoff_t3`` on r21d's ``5_1_grt.odb`` (in a
  scratch checkout, as its ``6_final.odb``, with r20's synthesised netlist):

  .. code-block:: text

     PASS  structure    7 of 7 items passed, 23 s
     PASS  equiv        6 of 6 items passed, 34 s
     SIGNOFF PARTIAL sumbel_kou (not signed off): 2 passed; not run: ...

- Cost: 1,002 cells more than r21 at global route (76,011 against 75,009), most of
  them clock gates, and the clock stage's six slew rounds did not settle.
- SRAM taps: the advance chosen in the clock stage falls by up to 15 ps by global
  route (``u_bank_a_ram0`` from 90.2 to 75.4 ps in r21d), and four or five macros
  are outside 100 +/- 20 ps at global route in each trial.

The method misses the bar on clock slew at global route, like the reference, and
stays out of the flow: the setting's default stays ``buffers``, and r21 remains the
build of record. The next attempts named by these figures: a repair of the nets
that read over the limit only on the saved guides (their estimate differs from the
one that the rounds read in memory), the SRAM taps chosen after the slew rounds of
the global route stage, and the pin access of the clones' ``CLK`` pins, where 38 to
40 of the remaining pieces start.

4 Close Pins' Access Boxes Cut Apart Down to 0.1 um
===================================================

Trial r20sc (r18 to r20 Clock Slew Before the Clock Route, section 4) changes only
the clock session: the access boxes of close upper clock pins are cut apart down
to 0.1 um (setting ``clock_access_keep``). The bar above holds for it as well.
Trial r21g ran r21's clock session on r21's global route database with the setting
at 0.1 um: it left 97 pieces on 40 nets against r21's 98 on 42. It leaves the
global route as it is, where three clock nets are over 50 ps at SS, so it cannot
meet the bar on r21's databases, nor on r21d's, which has four; it stays out.
