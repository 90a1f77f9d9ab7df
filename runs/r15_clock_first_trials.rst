============================
r15 Clock-First Route Trials
============================

The route stage now gives the upper clock nets their detailed route before the
signals. Trials r15a to r15g judged the method on one database: the global route of
run r14's clock tree database (``5_1_grt.odb`` of the new global route session,
written by commit 162b94b's ``global_route.tcl``), with r14's rules. Each trial ran
the clock layer report (``scripts/clock_layer_report.tcl``) on its result where it
got that far. Thread counts are given with each trial, and the scripts of the trials
were kept outside the repository except where a commit is named.

1 Cause
=======

All four earlier attempts routed the upper clock nets in the same detailed route as
the signals, or inside finished signal wiring. The pieces they left below M6 are runs
that leave a clock cell's pin for more than 1 um on M2 to M5, and short M5 steps
where an M6 route changes track beside a power stack. Both are what the router does
when the columns above a pin and the M7 detours are taken. Run r14's own route,
before its ECO rounds, gives the following breakdown.

.. code-block:: text

   clock_layer_report: 521 wires off M6/M7 on 219 nets, of 748 clock nets above the leaf level (748 routed)
     M2     27    39.0 um
     M3     82   130.1 um
     M4    137   163.0 um
     M5    275    87.8 um

2 Trials
========

Trial r15a routed the upper clock nets alone, with the guides of all other nets held
back (the router leaves a net without guides unrouted) and M2 to M5 obstructed
everywhere but in the rule check's box of 1 um around each upper clock pin. The
clock route ended with 0 violations after four passes (527, 19, 2, 0) in 6 min 26 s
at 8 threads, and left 383 pieces on 186 nets. The boxes of many nets overlap in the
dense gated subtrees of the merge leaves, up to about 30 at one spot, so a net could
still run on M2 to M5 inside another net's box. The signal route that followed in
the same session reached 10% of its first pass after 31 minutes (r14: 51 s) and was
stopped. Trial r15d later showed why: the router keeps its own copy of the design
between runs in one session, obstructions included.

Trial r15b cut the boxes of different nets apart half-way between their pins, 0.1 um
apart, clamped at the pin's edge where two pins lie closer (1,798 pin pairs). The
clock route went from 3,444 to 2,315 violations in four passes at 4 threads and was
stopped.

Trial r15c took r15a's clock database and routed its 186 failing nets again in
groups whose boxes lie at least 1 um apart (16 groups), each group alone with only
its own boxes open and the router in its incremental passes. The first group of 29
nets took 1,031 s at 4 threads, counted 10,993 violations against the obstruction
over the other clock nets' stacks, and left 18 of the 29 failing. It was stopped.

Trial r15d took r15a's clock database and routed the signals around the clock wiring,
with that wiring shadowed as obstructions drawn from its shapes and the wires
detached. The signal route ended with 0 violations. A second run in the same session,
over both after the wires were attached again and the obstructions removed, counted
412,091 violations in its first pass, shorts and ``eolKeepOut`` on every layer:

.. code-block:: text

   Short             1615   3182   9805   3389  10001   2885  10815   3072  11434   3313  16279   7091  10886
   eolKeepOut           0      0  27955      0  29846      0  72595      0  69471      0  78652      0  39659

The database saved between the two runs gave 0 violations in a 10 um window checked
by the router's checker in a new session, and its clock wiring was identical line for
line to that of the clock database. The second run still saw the removed
obstructions. It was stopped, and the route stage was split into one session per
detailed route.

Trial r15e kept at least 0.3 um around each pin when cutting boxes apart and, for
pins closer than 0.7 um (6,381 pairs, mostly a buffer's input and output), held each
box inside the other's instead of cutting. The clock route ended with 0 violations
after six passes (627, 31, 6, 2, 2, 0) in 8 min 40 s at 4 threads.

.. code-block:: text

   clock_layer_report: 206 wires off M6/M7 on 110 nets, of 748 clock nets above the leaf level (748 routed)
     M2     12    16.8 um
     M3     48    68.1 um
     M4     44    38.9 um
     M5    102    24.2 um

Trial r15f used boxes of 0.5 um on M4 and 0.3 um on M5, to leave less room for the M5
steps, with 0.15 um kept around each pin. The clock route went from 4,021 to 2,124
violations in four passes at 4 threads and was stopped.

Trial r15g took r15e's clock database through the signal session and the joining
session of commit 162b94b at 8 threads. The signal route ended with 0 violations in
24 min 57 s. The joining run found 35 metal spacing violations on M6 in its first
pass and none after its fourth, in 11 min 9 s, and it changed 2 of the 748 upper
clock nets, the trunk nets ``clknet_0_clk_regs`` and ``clknet_1_0__leaf_clk``. They
carry the non-default rule ``clock_trunk`` with 64 nm spacing on M6 and M7, which
the obstructions of the shadow did not stand for, since the router keeps only the
default 32 nm to an obstruction. Rerouted without the clock obstruction, the two nets
added 40 pieces below M6 (206 to 246, still on 110 nets).

Trial r15h repeated r15g with the shadow's obstructions grown by the difference
between a net's non-default spacing and the layer's default, 32 nm on M6 and M7 for
the nine ``clock_trunk`` nets. The joining run found 0 violations in its first pass
and changed none of the 748 upper clock nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   clock_route: 0 of 748 upper clock nets changed by the joining run

3 Results
=========

The pieces below M6 on the upper clock nets are given in the following table by
layer, with the count of nets that carry them.

======================== ====== ====== ====== ====== ====== ======
Route                    M2     M3     M4     M5     Pieces Nets
======================== ====== ====== ====== ====== ====== ======
r14, route stage         27     82     137    275    521    219
r15a, clock route alone  31     79     89     184    383    186
r15e, clock route alone  12     48     44     102    206    110
======================== ====== ====== ====== ====== ====== ======

What r15e leaves is short M5 steps and M3 and M4 runs near buffer pins inside the
held-in boxes of close pins, where a chain of such boxes still lets a net reach
beyond its own box. The route stage of commit 162b94b uses r15e's settings
(``clock_access`` in the block settings).

4 Not Run
=========

No trial went through the ECO rounds, which route the nets they touch, clock nets
among them, in finished wiring without the obstruction. The build of record gives
the figure after them.
