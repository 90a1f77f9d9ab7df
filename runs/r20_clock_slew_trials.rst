=============================================================
r18 to r20 Clock Slew Before the Clock Route, and the Residue
=============================================================

The ECO stage's two clock rounds split every clock net whose routed wiring puts a
pin over the flow's clock target (50 ps at SS, setting ``clock_slew_limit``) and
route the split nets and their parents again inside the finished wiring, without
the clock session's obstruction. In run r17 they added 118 of the 311 clock wire
pieces below M6 (r17 Build of Record, section 2). This record measures why those
nets are found only after detailed routing, gives the method now in the flow,
which judges clock slew on global-route parasitics before any clock net is routed,
and the trials of it and of the residue that the clock session leaves. It covers
runs r18, r19 and r20 and the trials r18g, r20sa, r20sb and r20sc. The measuring scripts
are ``scripts/clock_net_slew.tcl`` (slew, sinks, span and wire by layer of every
clock net, on any parasitics, one corner a session) and
``scripts/clock_pin_census.tcl`` (close pin pairs of upper clock nets by kind, and
the clock layer report's pieces by the kind of the closest pair at their pin).
Reports ran at 2 threads, trial stages at 4, builds at 8.

1 Where the Clock Rounds' Nets Come From
========================================

On run r17's databases every clock net was timed at SS three times: on the clock
stage's placement estimate (``4_cts.odb``, clock wire RC from setup), on the global
route's guides (``5_1_grt.odb``) and on the extracted parasitics of the routed
database (``5_route.odb`` and ``5_route.spef``). The ratio of the routed worst sink
slew to each estimate, over the nets above 30 ps routed, is given in the following
table.

================ ===== ================================ ================================
Nets, r17, SS    Count Routed / global route            Routed / clock stage
================ ===== ================================ ================================
Upper nets       254   mean 0.98, from 0.86 to 1.16     mean 1.08, from 0.92 to 1.84
Leaf nets        36    mean 1.03, from 0.90 to 1.20     mean 1.09, from 0.64 to 1.49
================ ===== ================================ ================================

The clock stage estimates every clock net with the trunk wire RC (M6 and M7),
while a leaf net routes on M2 to M4 and an upper net's guides take detours on M6
and M7: its estimate of ``clknet_1_0__leaf_clk`` was 43.0 ps, and the routed net
read 79.3 ps (75.4 um on M6 and 80.9 um on M7). The global-route estimate follows
the routed slew within 16% on upper nets. 15 nets were over 50 ps routed, 3 on the
clock stage's estimate and 17 on the global route's. A limit of 47 ps on the
global-route estimate would have caught all 15; 45 ps leaves 2 ps more (setting
``clock_route_slew_limit``).

2 Run r18: the Head of Main, Stopped After Global Route
=======================================================

Run r18 is ``make signoff`` of commit 3273ecd, the head of main at the start of
the session, which builds the rebuilt gated subtrees of commit d9da861 (one
``BUFx24`` under each clock gate at its registers' centre, leaf buffers of up to 40
registers). It was stopped in the clock session, 22 minutes in, because its clock
stage and global route databases showed two faults that no later stage repairs.

- The clock gates (``ICGx1``) drive their root buffer 0.7 to 26 um away (median
  10 um). 45 gate nets read 50.5 to 82.9 ps at SS on the clock stage's estimate,
  over the constraints' 60 ps on the clock path, and the slew repair leaves a net
  driven by a clock gate as it is ("driven by ICGx1_ASAP7_75t_L, left as it is",
  repeated for each in ``4_cts.log``).
- On global-route parasitics the gated leaf nets of 32 registers read up to
  117.4 ps at SS and 116.2 ps at TT; 281 register clock pins were over 60 ps at SS
  and 208 at TT. The clock stage had read them under 61 ps, with the trunk RC.

============================================ ============= ============= =============
r18, SS                                      Clock stage   Global route  Global route
                                             (placement)   (guides)      at TT
============================================ ============= ============= =============
Worst register clock slew (ps)               60.8          117.4         116.2
Register clock pins over 60 ps               1             281           208
Clock nets over 50 ps                        45            119           69
Mean arrival, gated / ungated registers (ps) 264.0 / 290.3 279.7 / 305.6 207.8 / 228.8
============================================ ============= ============= =============

Setup at global route was +29.8 ps at SS, hold +9.4 ps at FF.

3 The Method: Clock Slew on Global-Route Parasitics
===================================================

Commit 13fdcca gives the slew repair (``flow/sumbel_kou/clock_repair.tcl``) a list
of clock gate sizes (``ICGx1`` to ``ICGx5``, setting ``clock_gate_upsize``): a gate
whose net is over steps up one size a round; it is never split. The clock stage
runs up to 6 rounds (``clock_slew_rounds``). The global route stage then repeats
the repair on global-route parasitics to 45 ps, upsizing buffers and gates and
splitting buffers at the largest size, in rounds on the router's incremental
routes until a round changes nothing, before its data repair. Commit fe201c4 adds
passes: after a pass the whole design is routed again and judged afresh, at most
3 passes and 16 rounds (``clock_route_passes``, ``clock_route_rounds``), because
the incremental routes lag behind the rounds' edits (section 3.2).

3.1 Trial r18g
--------------

Trial r18g runs the global route stage of 13fdcca's flow (6 rounds at the time)
on r18's clock stage database, then the clock session. Its first attempt stopped
in the data repair with ``[ERROR EST-0104] inconsistent parasitics state``: the
rounds' edits leave nets marked for a new estimate, which the global-route
estimate does not clear. A placement estimate before the data repair clears them
(in the flow since 13fdcca). The second attempt changed 312, 66, 7, 4, 3 and 1 nets
in six rounds and ended at +29.8 ps setup at SS and +10.0 ps hold at FF. Its saved
database, estimated again on its guides, still had 13 nets over 50 ps at SS: clock
gate nets at ``ICGx2`` and ``ICGx3`` with two loads (60.8 to 85.1 ps), whose root
buffer a round had split, ``clknet_4_15_0_clk_regs`` (``BUFx8``, 73.7 ps) and
``clknet_4_12_0_clk_regs`` (``BUFx12f``, 61.4 ps). No register clock pin was over
60 ps (worst 48.6 ps at SS, 46.1 ps at TT). The clock session left 86 pieces on 37
of 301 upper clock nets. Its signal route was stopped to give the cores to runs r19
and r20.

3.2 Run r19 and the Lagging Incremental Routes
----------------------------------------------

Run r19 is ``make signoff`` of 13fdcca from an empty build folder. The clock stage
changed 76 nets in its first round (42 gates to ``ICGx2``), 2 in the second and
none in the third. The global route stage changed 271, 55, 7, 4, 2 and 3 nets and
none in the seventh round, and ended at +11.6 ps setup at SS. Its saved database,
estimated again, had 14 nets over 50 ps at SS, the worst the gate net of
``u_merge.leaf[4].u_leaf.slot[1]`` at 85.7 ps, whose root buffer round 2 had split
and which no later round had flagged. The same database routed again from scratch
by the global router read 85.6 ps for that net. In a probe session on that database
one split was made as the rounds make it: the incremental route read the gate's
net at 57.2 ps and a new global route of the whole design 61.1 ps. The incremental
routes of the nets that a round touches thus read lower than a new route does,
which commit fe201c4 answers with the passes. r19 was stopped in its joining run
once r20's global route had fewer nets over (section 3.3). Its clock session left
72 pieces on 35 of 302 upper clock nets.

3.3 Run r20
-----------

Run r20 is ``make signoff`` of fe201c4 from an empty build folder, the build of
record of release 1.2 (r20 Build of Record). Its global route stage changed, by
pass:

======= =========================================== ==========================
Pass    Nets changed by round                       Outcome
======= =========================================== ==========================
1       271, 55, 7, 4, 2, 3, 0                      settled on incremental routes
2       51, 19, 10, 5, 3, 2, 0                      after a new global route
3       24, 2                                       round limit of 16 reached
======= =========================================== ==========================

A new global route found 51 and then 24 nets over the limit that the incremental
routes had read under it, so the stage ended "not settled after 3 passes", with the
changes of round 16 unjudged. Its saved database, estimated again, is compared with
r18's in the following table (global-route parasitics).

============================================ ============= ============= =============
Global route stage                           r18           r20, SS       r20, TT
============================================ ============= ============= =============
Worst register clock slew (ps)               117.4 (SS)    44.9          41.7
Register clock pins over 60 ps               281 (SS)      0             0
Clock nets over 50 ps (drivers other than    119 (SS)      5             1
the ports)
Worst gate net (ps)                          89.7 (SS)     75.3          53.1
Mean arrival, gated / ungated registers (ps) 279.7 / 305.6 264.9 / 306.7 198.5 / 230.1
Setup at SS, hold at FF (ps)                 +29.8, +9.4   +7.9, +10.0   n/a
============================================ ============= ============= =============

The 5 nets over 50 ps at SS are four gate nets with two loads (75.3, 67.4, 55.2 and
50.5 ps; ``ICGx2`` to ``ICGx5``) and one root buffer net (``clkbuf_gate_74``,
51.8 ps). Setup at global route lost 21.9 ps against r18: the gated registers now
arrive 41.8 ps before the others at SS (r18: 25.9), since the gates are stronger and
the leaf nets shorter, and the worst path ends on a gated register (in r19, launch
latency 315.3 ps against 222.3 ps at the capturing register).

The clock session left 74 pieces on 33 of 315 upper clock nets (r17: 193 on 104 of
751).

After the joining run, on the extracted parasitics of ``5_route`` (the parasitics
that the first ECO clock round reads), the nets over 50 ps at SS are given in the
following table with their global-route estimate and their routed wire (um). The
routed slew of the upper nets read 0.81 to 1.26 times their global-route estimate
(mean 0.97, 131 nets over 30 ps), the leaf nets 0.90 to 1.14 (mean 1.00, 26 nets).

=========================================== ========= ===== ======= ======= ===== =====
Net, r20 ``5_route``, SS                    Driver    Loads Global  Routed  M6    M7
                                                            route   (ps)    (um)  (um)
                                                            (ps)
=========================================== ========= ===== ======= ======= ===== =====
``u_merge.leaf[2].u_leaf.slot[2].slot_clk`` ICGx2     2     75.3    71.8    30.3  4.6
``u_merge.leaf[5].u_leaf.slot[7].slot_clk`` ICGx3     2     67.4    70.6    43.6  5.3
``u_merge.node[4].u_node.slot[1].slot_clk`` ICGx3     2     48.2    51.6    27.8  4.2
``u_merge.leaf[5].u_leaf.slot[2].slot_clk`` ICGx5     2     55.2    51.4    46.4  8.3
``u_merge.leaf[2].u_leaf.slot[3].slot_clk`` ICGx5     3     49.5    50.5    36.6  7.7
``u_merge.leaf[5].u_leaf.slot[3].slot_clk`` ICGx5     2     50.5    50.3    46.0  4.6
=========================================== ========= ===== ======= ======= ===== =====

No net driven by a buffer is over 50 ps on these parasitics (the worst,
``clknet_1_0__leaf_clk``, 48.5 ps against 79.3 ps in r17), and both clock rounds
split nothing and routed nothing again ("eco: 0 clock nets split or new"). These
parasitics leave 400 nets out, though: the clock stage named the output net of each
rebuilt gated subtree buffer after the buffer, and the parasitics reader found no
net of that name, so the 80 root and 320 leaf nets of the gated subtrees were timed
without wire here and in the ECO rounds (r20 Build of Record, sections 1 and 3). On
the finished database of run r20b, whose finishing stage renamed them, one of them
is over the target: ``clkbuf_gate_20_2_net``, a leaf net of 16 registers, at
52.0 ps at SS. A clock round reading correct parasitics would have split that net. The six
nets over the target are clock gate nets, which the rounds leave as they are, and
two of them are over the constraints' 60 ps on the clock path at SS (52.3 ps and
under at TT). Every register clock pin is under 50 ps (47.6 ps at SS, 44.5 ps at
TT).

The stage summaries of the route stage read setup at SS -47.0 ps (TNS -3,807.6 ps)
and hold at FF -4.7 ps, against +7.9 and +10.0 at global route (r17: +23.8 to
-10.5). The worst paths end on the gated registers of ``u_merge.node[2]``, clocked
at 203.4 ps against a launch at 279.6 ps. Both figures carry the 400 unannotated
gated nets, which make the gated registers arrive early (247.5 against 293.2 ps at
SS; 260.7 against 293.3 ps on r20b's finished database). The data rounds repaired
against that clock; r20b's finished database reads +21.1 ps setup at SS and +6.4 ps
hold at FF with every net annotated.

4 The Residue After the Clock Session
=====================================

The clock layer report and the census on r20's ``5_2_clock.odb`` give the pieces
below M6 by the kind of the closest pair of pins at the pin nearest each piece
(pins of two upper clock nets whose boxes lie less than 0.7 um apart on both axes).

====================================== ============= ===================== ==============
Kind of the closest pair at the piece  Pairs, r20    Pieces (nets), r20    Pieces, r19
====================================== ============= ===================== ==============
Inside one cell                        313           11 (4)                4
One gated subtree                      10            0                     0
Two gated subtrees side by side        1,492         55 (24)               60
Ungated tree                           467           4 (2)                 6
No close pair                          n/a           4 (4)                 2
All                                    2,282         74 (33)               72
====================================== ============= ===================== ==============

The pieces of the two-gated-subtrees kind lie on the root nets of the merge leaves'
gates (``clkbuf_gate_*``): the eight gates of one merge leaf clock interleaved
registers over the same box, so their leaf buffers are placed at nearly the same
centres, and a root net's leaf pins stand beside another gate's leaf pins, whose
access boxes the clock session cuts apart half-way (514 pairs of leaf buffer inputs
of two gates). The pieces of the inside-one-cell kind lie at clock gates, whose
``CLK`` and ``GCLK`` pins are 0.2 to 0.5 um apart inside the cell.

4.1 Trial r20sa: Buffers of Different Gates Nudged Apart
--------------------------------------------------------

Trial r20sa starts from r19's clock stage database (the same clock stage as r20's)
and moves, in up to 8 passes, one buffer of every close pair of buffers of two
different gates 0.8 um along the row, away from the other, and legalizes. The close
pairs between buffers of two gates fell from 1,113 to 177 (the legalizer moved cells
up to 2.8 um), and the census's two-gated-subtrees pairs from 1,231 to 276. Then it
runs the global route stage and the clock session.

The global route stage did not settle (16 rounds) and ended at +28.6 ps setup. The
clock session left 126 pieces on 57 of 324 nets: 35 of the two-gated-subtrees kind
(against 55 to 60), but 43 inside one cell and 33 with no close pair. The nudged
buffers pulled the leaf nets off their centres, the rounds then upsized 19 gates to
``ICGx5`` and split more roots, and the larger gates and the moved buffers left
pieces of their own. The nudge stays out of the flow.

4.2 Trial r20sb: Root Buffer by Its Gate
----------------------------------------

Trial r20sb starts from r20's placed database and places each gated subtree's root
buffer at its clock gate instead of its registers' centre, and places the clone of
a split root buffer at the root buffer (other clones still go to their sinks'
centre). The gate's own net is then a few microns long. It runs the clock stage,
the global route stage and the clock session.

====================================== ============== ==============
Figure                                 r20            r20sb
====================================== ============== ==============
Clock stage: nets changed by round     76, 2, 0       34, 2, 0
Gates upsized, clock stage / global    42 / 70        0 / 35
route
Global route setup at SS (ps)          +7.9           +24.4
Nets over 50 ps at SS after the stage  5 (worst       3 (worst
                                       75.3)          53.1)
Clock session: pieces (nets)           74 (33)        77 (37)
Close pin pairs                        2,282          2,944
====================================== ============== ==============

The root buffer at the gate gives back the setup lost at global route and leaves
fewer and milder nets over the target. It does not cut the residue: the root
buffer now sits beside its gate and beside the other roots of the merge leaf (179
pairs inside one gated subtree against 10), and the pieces moved between kinds
(inside one cell 12, one gated subtree 8, two gated subtrees 40, ungated tree 11,
no close pair 6).

r20sb then ran the signal route and the joining run (1 of 327 upper clock nets
changed by it; 79 pieces on 37 nets after it). On the extracted parasitics of its
``5_route``, at SS, with the same 400 gated root and leaf nets unannotated as in r20
(the clones of split buffers and the gate nets are named apart and annotated):

====================================== ============== ==============
Routed, ``5_route``, SS                r20            r20sb
====================================== ============== ==============
Setup at SS (TNS), ps                  -47.0          -24.1
                                       (-3,807.6)     (-321.9)
Hold at FF, ps                         -4.7           -8.0
Worst register clock slew, SS / TT     47.6 / 44.5    42.8 / 38.5
Gated / ungated mean arrival, SS       247.5 / 293.2  242.5 / 291.8
Buffer nets over 50 ps (clock rounds   0              3 (50.9 to
would split)                                          55.5 ps)
Gate nets over 50 ps / over 60 ps      6 / 2          2 / 0
Worst gate net                         71.8 ps        52.6 ps
====================================== ============== ==============

The three buffer nets over the target are clones of root buffers placed at their
root (``clkbuf_split_154_net``, ``_204_net`` and ``_147_net``), whose nets now run
35 to 50 um from the gate to their leaf buffers, 45 to 55 um on M6 and 19 to 34 um
on M7, and read 42.2 to 47.9 ps on global-route parasitics, under the 45 ps limit
but for one. The root at its gate keeps every gate net under the constraints'
60 ps and gives back half the setup lost at the route stage, but leaves the clock
rounds three nets to split.

4.3 Trial r20sc: Close Pins Cut Apart to 0.1 um
-----------------------------------------------

The clock session cuts the 1 um access boxes of two close pins of different nets
apart half-way, but keeps at least 0.3 um around each pin (setting
``clock_access_keep``). Pins closer than that, such as a clock gate's ``CLK`` and
``GCLK`` 0.2 to 0.5 um apart, keep their whole boxes, each inside the other's, and
the net routed second then finds the shared vias taken and leaves its box. Trial
r20sc runs r20's clock session from its global route database with the keep at
0.1 um, so that those pairs are cut as well. The session logged 931 pairs of close
pins left sharing boxes, against 2,274 in r20, and ended with 0 violations in
417 s (r20: 375 s).

====================================== ============== ==============
Clock session, by kind                 r20            r20sc
====================================== ============== ==============
Inside one cell                        11 (4 nets)    7 (3 nets)
Two gated subtrees side by side        55 (24)        52 (22)
Ungated tree                           4 (2)          5 (2)
No close pair                          4 (4)          4 (4)
All                                    74 (33)        68 (29)
====================================== ============== ==============

The keep of 0.1 um cuts the residue by 6 pieces, 4 of them inside one cell. Setup
at global route is not affected, since the change acts in the clock session only.

The trial then ran the signal route (30,712 to 0 violations in 1,441 s) and the
joining run, which changed none of the 315 upper clock nets. On the extracted
parasitics of its ``5_route``, with the same 400 unannotated gated nets as r20's,
the worst register clock slew is 45.0 ps at TT and 48.1 ps at SS, against 44.5 and
47.6 ps in r20, and the route stage reads -36.8 ps setup at SS against -47.0 ps.

5 What Is in the Flow and What Is Open
======================================

In the flow since commits 13fdcca and fe201c4, and in the build of record r20b:

- the slew repair upsizes clock gates (``ICGx1`` to ``ICGx5``), in the clock stage
  and on global-route parasitics;
- the global route stage repeats the clock slew repair to 45 ps in passes, each
  after a new global route, before its data repair.

In r20 the clock rounds split nothing and routed nothing again, and the clock
layers stayed at the clock session's 74 pieces on 33 of 315 nets to the finished
database (r17b: 311 on 117 of 769). What the method leaves open:

- Setup at global route fell from r18's +29.8 ps to +7.9 ps: the gated registers
  arrive earlier with stronger gates and shorter leaf nets, and the flow does not
  balance gated against ungated registers. The finished build still passed setup
  at +21.1 ps.
- The stage did not settle in three passes: each new global route found nets over
  the limit (51, then 24) that the incremental routes had read under it.
- The clock rounds read 400 gated nets without parasitics (a naming fault, fixed
  in the finishing stage by c1eca70 and in the clock stage by bd8708e). On correct
  parasitics one leaf net is over the target (52.0 ps), which they would have
  split.
- The rounds never split a clock gate: two gate nets read 72.0 and 70.6 ps at SS,
  over the constraints' 60 ps clock-path transition.

Trial r20sb (root buffer by its gate) removes the last two faults and gives back
setup at global route (+24.4 ps) and at the route stage, but leaves three clones of
root buffers over the target once routed and does not cut the residue (77 pieces).
By the bar of this work (no net left to the clock rounds, no setup lost at global
route, fewer pieces) it stays out of the flow; it is the next candidate, with the
root's clones held to a lower limit. Trial r20sa (nudged buffers) added pieces and
stays out.

Trial r20sc, the access boxes of close pins cut apart down to 0.1 um, took the
residue after the clock session from 74 to 68 pieces, inside one cell from 11 to 7.
The register clock slew at TT came out 0.5 ps worse than r20's, so by the bar of
this work (fewer pieces without losing setup at global route or clock slew at TT) it
stays out of the flow; it is the nearest to that bar of the trials.

Not tried: a fix for the pieces in the ungated tree (4 on 2 nets). The cores of this
work went to the builds r18 to r20 and the trials r18g and r20sa to r20sc, so that
kind has its count and cause here and no trial.
