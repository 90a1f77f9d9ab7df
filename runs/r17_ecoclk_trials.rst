=================================================
r17 ECO Clock Rounds Under the Clock Obstruction
=================================================

The route stage routes the upper clock nets alone, with M2 to M5 obstructed outside
a box around each of their pins. The clock rounds of the ECO stage then split clock
nets and route the nets they touch again inside the finished wiring, with no
obstruction, so a rerouted upper clock net can come back with pieces below M6. The
measurements below count what the clock rounds add, and a trial routes the touched
upper clock nets alone under the clock session's obstruction. Every figure comes
from the clock layer report (``scripts/clock_layer_report.tcl``) at 2 threads, and
the trial scripts were kept outside the repository.

1 What the Clock Rounds Add
===========================

The repeat of run r16's first clock round from its routed database, with commit
99a6dc3 (the r16 record, section 2), and the second clock round run from that
repeat's database were measured against r16's routed database. A net is counted as
rerouted when its wiring differs from the database before the round. The following
table gives the pieces below M6 by layer, with the nets that carry them.

=========================================== ===== ===== ===== ===== ====== ====
Database                                    M2    M3    M4    M5    Pieces Nets
=========================================== ===== ===== ===== ===== ====== ====
r16, route stage (751 upper nets)           16    55    62    123   256    108
repeat, first clock round (764 upper nets)  13    54    75    157   299    116
repeat, second clock round (768 upper nets) 16    61    93    195   365    122
=========================================== ===== ===== ===== ===== ====== ====

.. code-block:: text

   clock_layer_report: 256 wires off M6/M7 on 108 nets, of 751 clock nets above the leaf level (751 routed)
   clock_layer_report: 299 wires off M6/M7 on 116 nets, of 764 clock nets above the leaf level (764 routed)
   clock_layer_report: 365 wires off M6/M7 on 122 nets, of 768 clock nets above the leaf level (768 routed)

The first round split 15 nets into 30 (26 of them upper nets afterwards) and routed
42 nets again, 38 of them upper clock nets. Those 38 nets went from 27 pieces to 70,
and 12 of them carry pieces afterwards. The nets split by the round hold 35 of the
70. The second round split 6 more nets and routed 16 again, 12 of them upper clock
nets, which went from 40 pieces to 106 on 10 nets. On every net that neither round
routed again the pieces stayed exactly as they were (229 on 104 nets), so the 109
pieces added by the two rounds lie on the 44 nets that the rounds split or rerouted.
The nets that gained most are ``clknet_0_clk`` (+19), ``clkbuf_split_4_net`` (+19),
``clknet_1_1_0_clk_regs`` (+13), ``clknet_4_15_0_clk_regs`` (+12) and
``clknet_2_3_0_clk_regs`` (+11).

2 Split Round
=============

The trial divides a clock round into two sessions, since the detailed router keeps
its copy of the design between runs in one session.

1. The first session repairs as the clock round does (the same split, locked
   legalization, destroyed wires and incremental global route, with the guides of the
   upper clock nets moved to M6 and M7). It then routes the touched upper clock nets
   alone. M2 to M5 are obstructed outside the pin access boxes of these nets, cut
   apart against the pins of every upper clock net with the clock session's settings
   (1.0 um boxes, 0.1 um gap, 0.3 um kept). All other nets have their wires detached
   and their guides held. Their shapes stand as obstructions on M6 and above
   everywhere, and below M6 only within 0.2 um of an open box, because a detached
   signal wire under the clock obstruction would read as a short against it.
2. The second session routes the remaining nets around the clock wiring, which is
   shadowed as in the route stage's signal session (obstructions drawn from every
   upper clock net's shapes, trunk rule spacing included, wires detached). The
   router runs over the finished wiring as the clock round does, then the round
   saves, extracts and reports as before.

Both sessions ran at 4 threads from r16's routed database and parasitics, with
r16's rules. The first session found the same 30 split nets and 42 touched nets as
the repeat, 38 of them upper clock nets:

.. code-block:: text

   eco_split: 38 of 42 touched nets are upper clock nets
   clock_route: 659 obstructions on each of M2, 264 pin access boxes open
   eco_split: 78726 other nets detached, shapes upper 49231 near 235588 skipped 3585073
   eco_split: 5 of 38 touched upper clock nets leave their pin access boxes below M6

3 Results
=========

The trial left 236 pieces on 109 nets after its first session, and its second
session changed the wiring of none of the 764 upper clock nets. The 38 rerouted
upper clock nets went from 27 pieces to 7 on 5 nets, where the repeat left 70 on 12.
The trunk net ``clknet_1_0__leaf_clk``, which r16's joining run had rerouted without
the obstruction, dropped from 21 pieces to 1. The following table gives the pieces
after the first clock round.

=========================================== ===== ===== ===== ===== ====== ====
Database                                    M2    M3    M4    M5    Pieces Nets
=========================================== ===== ===== ===== ===== ====== ====
r16, route stage                            16    55    62    123   256    108
repeat, first clock round                   13    54    75    157   299    116
trial, first clock round                    13    53    56    114   236    109
=========================================== ===== ===== ===== ===== ====== ====

.. code-block:: text

   clock_layer_report: 236 wires off M6/M7 on 109 nets, of 764 clock nets above the leaf level (764 routed)

The router's violations after each pass are given in the following table. The
repeat's router stopped once on DRT-1231 at the flop pin named in the r16 record and
routed again after freeing its net, and so did the second session of the trial.

=============================== ================================================ =====
Route                           Violations by pass                               Final
=============================== ================================================ =====
repeat, one session             197, 6, stop; 199, 8, 4, then 2 to the end       2
trial, clock session            247, 38, 22, 20, 11, 10, then 3 to the end       3
trial, signal session           99, 28, stop; 126, 56, 56, 29, 29, then 28       28
=============================== ================================================ =====

The repeat ended with 2 shorts on M2, between the split nets ``clkbuf_split_13_net``
and ``clkbuf_split_23_net`` and the signal nets ``_021587_`` and ``net628`` at the
new buffers. The trial's clock session ended with shorts of the same two clock nets
at the same places, against obstructions, and one M4 spacing of
``clknet_1_0__leaf_clk``. The signal session ended with 28 violations, each between a
signal net and the shadow of the clock wiring:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28.
   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      0      0      0     11
   Short                6      0      0      0      0
   eolKeepOut           2      7      1      1      0

The 11 M6 spacing markers have a bounding box of zero height. The clock session
routed against obstructions, to which the router keeps only the default spacing, and
the second session's shadow then holds the clock wires to the rules between two nets
(the trunk rule's 64 nm spacing on M6 among them). The signal router did not move
the untouched signal nets clear of the shadow in its remaining passes. Which rule
each marker stands for was not traced net by net.

Slack after the round is taken from the stage summary after extraction, as given in
the following table.

========================== ============ ============ ============ ============
Round                      SS setup WNS SS setup TNS FF hold WNS  FF hold TNS
========================== ============ ============ ============ ============
before (``5_eco_1_start``) -11.6        -188.7       +0.8         0.0
repeat                     -14.2        -383.8       -4.9         -37.6
trial                      -15.1        -458.9       -6.1         -54.3
========================== ============ ============ ============ ============

The repeat took 1,559 s at 8 threads in one session. The trial's clock session took
1,554 s and 14.3 GB (the router held on 3 violations until its last pass), and its
signal session 2,575 s and 18.7 GB, both at 4 threads.

The trial adds violations (28 against 2) and loses slack (0.9 ps of setup WNS, 75 ps
of TNS, 1.2 ps of hold), so it does not go into the flow.

4 Build r17
===========

Run r17 (commit 896e75f) built the route stage with the shadow's trunk spacing of
commit 8913f82, and its joining run changed none of the 751 upper clock nets. Its
first clock round split 15 nets into 30, routed 42 again and ended with the same 2
M2 shorts (``clkbuf_split_13_net``, ``clkbuf_split_23_net``) in 1,597 s. Its second
round split 6 nets, routed 16 again and ended with 0 violations in 877 s. The
following table gives the build's own databases.

=========================================== ===== ===== ===== ===== ====== ====
Database                                    M2    M3    M4    M5    Pieces Nets
=========================================== ===== ===== ===== ===== ====== ====
r17, route stage (751 upper nets)           12    48    43    90    193    104
r17, first clock round (764 upper nets)     14    55    67    140   276    113
r17, second clock round (769 upper nets)    12    56    81    162   311    117
=========================================== ===== ===== ===== ===== ====== ====

.. code-block:: text

   clock_layer_report: 193 wires off M6/M7 on 104 nets, of 751 clock nets above the leaf level (751 routed)
   clock_layer_report: 276 wires off M6/M7 on 113 nets, of 764 clock nets above the leaf level (764 routed)
   clock_layer_report: 311 wires off M6/M7 on 117 nets, of 769 clock nets above the leaf level (769 routed)

Here too every added piece lies on a net that the round rerouted. The first round's
38 upper nets went from 7 pieces to 90 on 12 nets, the trunk nets
``clknet_1_0__leaf_clk`` (+19) and ``clknet_0_clk`` (+17) among them, and the
second round's 14 from 66 to 101. The 186 pieces on the 724 nets that neither round
rerouted stayed as they were, so the clock rounds take r17 from 193 pieces to 311.

5 Not Run
=========

The trial's clock rounds were not run from r17's routed database. It was copied,
but no slot for an ECO session came free in time. The trial's second clock round was
not run from r16 either. No joining run over both sessions' wiring was run, so it is
not known whether the 28 violations clear, nor how many clock nets such a run would
move. The data rounds, the rule check and the sign-off did not run on any database
of this record.
