===============================
r17 Clock Cell Spacing Trials
===============================

The clock session of run r16 left 193 wire pieces below M6 on 104 of the 751 upper
clock nets. They lie where pins of different upper clock nets are closer than the
1 um pin-access allowance. Trials r17p1 and r17p2 spread the clock cells in the
legalization of the clock stage, and each was taken through the global route and
the clock session of the route stage. Both start from run r16's placement database
(``3_place.odb`` of commit aa6780c's build) with r16's rules. The counting script,
the probes and the trial copies of the flow were kept outside the repository, and
no flow change was committed.

1 Close Pins
============

A close pair is two pins of different upper clock nets (the nets that
``clock_guides::upper_nets`` traces) whose bounding boxes lie less than a limit
apart, the gap being the larger of the x and y gaps between the boxes, as
``clock_route::separate_boxes`` measures it. Each pair is counted once. On r16's
``5_1_grt.odb`` the count gives 6,427 pairs under 0.7 um. The clock session's own
line reads 6,392, because ``separate_boxes`` tests a pin against the boxes of the
others after cutting its own, so 69 pairs are seen from one side only and the
count of sightings is halved. The same difference holds on the global route
database of trial r15e, where the count gives 6,416 against the session's 6,381.

.. code-block:: text

   clock_route: 3266 pin access boxes cut apart, 6392 pairs of close pins

The pairs on r16's global route database fall into three kinds, given in the
following table.

=========================== ============ ============
Kind                        Under 0.7 um Under 1.0 um
=========================== ============ ============
Input and output of a cell  749          750
Cells in one row            336          476
Cells one row apart         2,142        n/a
Cells two rows apart        1,775        n/a
Cells three rows apart      1,425        n/a
Cells in different rows     5,342        7,971
Total                       6,427        9,197
=========================== ============ ============

Rows are 0.27 um high and most clock buffer pins reach from 0.027 to 0.243 um
in the cell, so pins one, two and three rows apart lie 0.054, 0.324 and 0.594 um
apart in y. They form a close pair whenever they lie less than 0.7 um apart in x,
and placement padding, which acts only along a row, cannot part them. The input
and output of one cell lie 0.104 um (BUFx8), 0.232 um (BUFx24), 0.236 um (BUFx12f)
and 0.114 um (ICGx1) apart, so no placement parts those 749 pairs either.

The pieces of r16's clock session were set against these pairs. Of the 193
pieces, 189 lie within 1 um of a pin of another upper net. For 95 of them the
piece's own net has a pin closer than 0.7 um to one of those pins. The other 94
lie only in the boxes of pins 0.7 um or more from any of their own net's pins,
mostly short M4 and M5 steps of an M6 route taken inside another net's open box.
The split by layer is given in the following table.

====== =============== =========== ============ ======
Layer  Near close pins Other boxes No other box Pieces
====== =============== =========== ============ ======
M2     10              1           1            12
M3     41              4           3            48
M4     18              25          0            43
M5     26              64          0            90
====== =============== =========== ============ ======

2 Trials
========

Trial r17p0 ran the clock stage of commit aa6780c unchanged at 2 threads. Its
stage summary equals r16's (77,927 cells, -10.0 ps setup WNS at SS), so the
stage does not depend on the thread count and r16 serves as the reference.

Trial r17p1 padded every cell with a pin on an upper clock net by 9 sites on
each side, set before each legalization of the clock stage after the tree and
before the legalization of the global route session. A probe on r16's clock
database showed that padding adds up between two padded cells: after
legalization no two clock cells in a row stood less than 18 sites apart. The
18 sites are 0.972 um, and every clock cell's pins lie 0.018 um or more inside
its edges, so pins of neighbouring clock cells in a row lie at least 1.008 um
apart. The padding was set per instance through ``dpl::set_padding_inst``,
because ``set_placement_padding -instances`` looks names up as patterns and
missed every instance whose name holds escaped brackets (over 1,000 warnings
STA-0349 in the probe).

Trial r17p2 kept r17p1's padding and added a pass after the slew repair of the
clock stage for the pairs across rows. It takes the clock cells from the root
down and moves a cell whose pins lie closer than 0.7 um to a pin of another net
on a cell already taken to the nearest clear site within 3.0 um along a row and
4 rows, keeping the padding to other clock cells and to fixed cells. The clock
cells are then held (``FIRM``) while the legalizer moves the other cells off
them. The clock gates stay where they are, since the legalizer keeps a cell
with M2 shapes off the power grid's M2 and M3 shapes and the pass does not see
them. A first version that moved the gates failed ``check_placement`` on 3 of
them (DPL-0010, blocked layers).

.. code-block:: text

   clock_guides: 1155 of 2515 clock cells moved, 1184.5 um in all, 4.00 um at most, 74 left closer than 0.70 um

3 Results
=========

The close pairs on each trial's global route database are given in the
following table.

=========================== ====== ====== ======
Kind (under 0.7 um)         r16    r17p1  r17p2
=========================== ====== ====== ======
Input and output of a cell  749    749    749
Cells in one row            336    0      0
Cells in different rows     5,342  3,762  428
Total                       6,427  4,511  1,177
Total under 1.0 um          9,197  6,360  4,475
=========================== ====== ====== ======

Of r17p2's 428 remaining pairs across rows, 201 lie between two clock gates and
90 between a clock gate and a buffer, since the pass leaves the gates in place.

The clock stage summaries (``4_cts``) are given in the following table. Cell
area and utilization barely move, since padding is free row space. The padding
itself holds 2,515 clock cells times 18 sites, 660 um2 or 2.5% of the row area.

=========================== ========= ========= =========
Figure                      r16       r17p1     r17p2
=========================== ========= ========= =========
Cells                       77,927    77,904    77,817
Row utilization (%)         50.3      50.3      50.3
Legalized HPWL (um)         671,760   684,394   696,338
Setup WNS at SS (ps)        -10.0     -21.4     -7.8
Setup TNS at SS (ps)        -59.3     -848.4    -25.0
Hold WNS at SS (ps)         +28.0     +25.6     +14.3
Hold WNS at FF (ps)         +9.5      +10.0     +10.0
Run time, threads           283 s, 8  450 s, 2  481 s, 2
=========================== ========= ========= =========

The global route summaries (``5_1_grt``) are given in the following table. No
run had overflow.

=========================== ========= ========= =========
Figure                      r16       r17p1     r17p2
=========================== ========= ========= =========
Setup WNS at SS (ps)        +23.8     +20.9     +14.1
Setup TNS at SS (ps)        0.0       0.0       0.0
Hold WNS at SS (ps)         +12.7     +23.5     +27.8
Hold WNS at FF (ps)         +10.0     +7.5      +6.7
Wire length (um)            923,078   944,575   962,456
Run time, threads           384 s, 8  748 s, 2  811 s, 2
=========================== ========= ========= =========

Trial r17p1's clock session, at 4 threads, went from 631 violations to 2 in 11
passes and kept 2 shorts on M2 against the obstruction to the end of its 64
passes (1,778 s, 11.4 GB). The two shorts lie at (129.92, 135.04) and (129.92,
134.95) on the clock nets of two slots of merge leaf 1. The clock layer report
(96 s at 2 threads) gives more pieces than r16's clock session:

.. code-block:: text

   clock_route: 118 of 751 upper clock nets leave their pin access boxes below M6
   clock_layer_report: 258 wires off M6/M7 on 118 nets, of 751 clock nets above the leaf level (751 routed)
     M2                                   6       7.2 um
     M3                                  48      69.2 um
     M4                                  53      36.0 um
     M5                                 151      40.4 um

Spreading the cells lengthened the upper clock wiring from 16,648 um to
18,156 um and spread the open pin boxes over more of the block. The pieces near
close pins stayed at 91 (95 in r16), while the short M4 and M5 steps inside other
nets' boxes rose from 94 to 166, and the pieces more than 4 um from their own
pins from 27 to 76. The guide rewrite found 502 runs below M6 against r16's 400.

The pieces below M6 after each clock session are given in the following table
by layer, with the count of nets that carry them.

========================== ====== ====== ====== ====== ====== ======
Route                      M2     M3     M4     M5     Pieces Nets
========================== ====== ====== ====== ====== ====== ======
r16, clock session         12     48     43     90     193    104
r17p1, padding             6      48     53     151    258    118
r17p2, padding and spacing 5      11     51     163    230    98
========================== ====== ====== ====== ====== ====== ======

Trial r17p2's clock session, at 4 threads, went from 544 violations to 0 in six
passes (544, 22, 3, 1, 1, 0) in 813 s and 11.6 GB. The clock layer report took
68 s at 2 threads.

.. code-block:: text

   clock_route: 98 of 751 upper clock nets leave their pin access boxes below M6
   clock_layer_report: 230 wires off M6/M7 on 98 nets, of 751 clock nets above the leaf level (751 routed)
     M2                                   5       5.6 um
     M3                                  11      14.7 um
     M4                                  51      25.7 um
     M5                                 163      33.0 um

The pieces near close pins fell from 95 to 27, and those on M2 and M3 from 60 to
16, so the close pins were the cause of the runs on M2 and M3. The steps on M4 and
M5 inside other nets' boxes rose from 94 to 202, with the upper clock wiring at
18,822 um, and they outweigh that gain. Spacing the cells trades runs near the pins
for steps along longer M6 routes, because every clock cell moved apart opens its
pin boxes on M2 to M5 over a new patch of the block.

4 Failed or Not Run
===================

Both trials failed. Padding alone (r17p1) left the pairs across rows, and its
clock session gave 258 pieces on 118 nets and ended with 2 shorts on M2. Padding
with the spacing pass (r17p2) cleared most of the runs on M2 and M3 but gave 230
pieces on 98 nets, against r16's 193 on 104, and lost 9.7 ps of setup WNS and
3.3 ps of FF hold WNS at global route. Neither method went into the flow.

The trials ran the clock stage and the global route at 2 threads and the clock
session at 4, where r16 ran at 8. Trial r17p0 showed that the clock stage does not
depend on the thread count, and the other two stages were not checked for it.
Neither trial went through the signal session, the joining run or the ECO rounds,
and no rule check ran on them. The pairs between clock gates, which r17p2 leaves
in place, and the pairs inside a cell were not addressed.
