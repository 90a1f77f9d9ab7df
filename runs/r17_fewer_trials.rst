=============================================
r17 Fewer Clock Buffers Under the Clock Gates
=============================================

The clock residue below M6 after the clock session sits where pins of different
upper clock nets lie closer than the 1 um pin-access allowance, in the gated
subtrees of the merge leaves (r15 Clock-First Route Trials, section 2). Trials r17fa
and r17fb rebuild those subtrees with fewer and stronger buffers, so that fewer
upper clock nets meet there. Both start from run r16's placed database
(``3_place.odb`` of commit aa6780c, whose flow up to the clock session is that of
the head of main) with r16's rules, and run the clock stage, global route and the
clock session with the scripts of this branch. CTS, global route and the reports ran
at 2 threads and the clock session at 4.

1 Cause
=======

The 80 clock gates (``ICGx1``) each clock 129 registers. The tree builder clusters
the sinks of a net only when it has more than 200 of them, so the settings
``clock_cluster`` and ``clock_diameter`` never reach these nets, and the H-tree
halves each one until a leaf holds fewer than 15 sinks. Every gate thus drives one
``BUFx24``, which drives 7 or 8 ``BUFx8``, which drive 16 leaf ``BUFx24`` of about
8 registers each, with 9 dummy loads on average. The eight gates of one merge leaf
clock interleaved registers over the same box, so their trees are built at the same
branch points and legalized side by side. A larger cluster size or diameter cannot
change this, and a stronger buffer list changes the sizes but not the number of
nets, which the H-tree's depth sets.

The census of r16's tree, counted as in section 3, is given in the following table.

==================================== ===========
Gated subtrees, r16                  Count
==================================== ===========
Upper clock nets, all                751
Upper clock nets under the gates     652
Buffers under the gates              1,852
Dummy loads under the gates          726
Leaf nets under the gates            1,280 (8.6 registers each)
Close pin pairs, all                 6,427
Close pin pairs touching a gated net 6,213
==================================== ===========

2 Method
========

After ``clock_tree_synthesis`` the clock stage removes every buffer and dummy load
below each gate and builds the subtree again: one root buffer on the gate's output
and leaf buffers of up to 40 registers each, found by halving the registers' box
along its longer side (settings ``clock_gate_buffer`` ``BUFx24`` and
``clock_gate_leaf_size`` 40). A leaf of 40 is twice the tree's cluster size of 20,
for a leaf buffer of twice the drive of the tree's sink buffer (``BUFx12f``). Each
gate's 129 registers then hang from 4 leaf buffers, and the gate has two upper
clock nets where it had about ten. The slew repair, the timing repair and the rest
of the stage follow unchanged.

The gate cannot drive the leaf buffers itself. With the root buffer taken out of
r17fa's database and the leaf buffers hung on the gate's output, the leaf inputs
saw a median slew at SS of 229 ps with ``ICGx1``, 117 ps with ``ICGx2`` and 63 ps
with ``ICGx4``, against the 50 ps that the stage repairs to.

Trial r17fb adds a spacing of 1 um between the cells of the rebuilt subtrees and
every other clock cell (setting ``clock_gate_spacing``). Each root and leaf buffer
goes to the register of its group nearest the group's centre where its box lies at
least that far from the boxes of the clock gates, the clock buffers and the buffers
already placed. It targets the close pairs that r17fa left between the buffers of
the eight gates of one merge leaf, which still sat side by side (section 4).

3 Counting
==========

A close pin pair is two pins of different upper clock nets (those of
``clock_guides::upper_nets``) whose boxes lie less than 0.7 um apart on both axes,
counted once for each unordered pair. This is the test of
``clock_route::separate_boxes``, which counts each pair from both of its pins and
skips a pin whose box an earlier cut has already moved clear of the other. The
census script (kept outside the repository) gives both counts. On r16's
``5_1_grt.odb`` it gives 6,427 pairs by the plain count and 6,392 by the flow's
own, the figure of r16's clock session log:

.. code-block:: text

   clock_route: 3266 pin access boxes cut apart, 6392 pairs of close pins

The figure of 6,381 in the r15 Clock-First Route Trials, section 2, was counted on
run r14's database.

4 Results
=========

The tree and the close pairs after the clock stage are given in the following
table. Pairs are plain counts, and the flow's own count is given in parentheses.

========================================= ============ ============ ============
Figure                                    r16          r17fa        r17fb
========================================= ============ ============ ============
Upper clock nets                          751          259          259
Upper clock nets under the gates          652          160          160
Leaf buffers under the gates              1,280        327          343
Close pin pairs                           6,427        2,010        762
                                          (6,392)      (2,005)      (762)
Pairs of leaf buffer inputs of two gates  n/a          518          0
========================================= ============ ============ ============

The pairs that r17fa leaves are mostly leaf and root buffers of different gates
placed side by side (518 pairs of leaf inputs, 281 of one root's input beside
another root's output), and a gate's own clock input beside its output (210). In
r17fb the pins within one cell (257) and the pairs around the gate cells and the
ungated tree remain. The slew repair split 7 leaf nets in r17fa and 23 in r17fb,
whose leaf buffers no longer sit at their registers' centre.

The clock at TT, on placement parasitics of the clock stage's database, is given in
the following table, from a report session that times every register clock pin as
``scripts/clock_report.tcl`` does.

========================================= ============ ============ ============
Clock at TT, ``4_cts``                    r16          r17fa        r17fb
========================================= ============ ============ ============
Worst register clock slew (ps)            57.7         58.1         61.8
Register clock pins over 50 ps / 60 ps    8 / 0        8 / 0        50 / 21
Register arrival spread, ``clk`` (ps)     49.7         58.8         58.7
Mean arrival, gated registers (ps)        203.0        193.6        196.6
Mean arrival, other registers (ps)        214.7        214.7        214.7
========================================= ============ ============ ============

At SS the spread is 59.5 ps for r16, 73.5 for r17fa and 75.5 for r17fb. The gated
registers arrive about 10 ps earlier than in r16, since the middle level of
buffers is gone, and their own spread grows from 37.4 to 51.3 ps at TT, since a leaf
net now spans a quarter of the gate's box. The tool's skew report, whose worst
pair ends at a clock gate's clock pin, hardly moves:

.. code-block:: text

   r16     175.51 setup skew   (to u_merge.node[5].u_node.slot[0].u_gate.u_icg/CLK)
   r17fa   175.77 setup skew
   r17fb   176.10 setup skew

The stage summaries give the following timing, slack in ps.

=================== ======== ======== ======== ======== ======== ========
Figure              r16      r17fa    r17fb    r16      r17fa    r17fb
                    4_cts    4_cts    4_cts    5_1_grt  5_1_grt  5_1_grt
=================== ======== ======== ======== ======== ======== ========
Cells               77,927   74,379   74,381   78,075   74,528   74,536
SS setup WNS        -10.0    +0.1     -0.1     +23.8    +29.8    +30.5
SS setup TNS        -59.3    0.0      -0.1     0.0      0.0      0.0
SS hold WNS         +28.0    +20.2    +25.1    +12.7    +28.8    +25.0
FF hold WNS         +9.5     +9.4     +9.3     +10.0    +9.4     +9.9
=================== ======== ======== ======== ======== ======== ========

Global route had no overflow in either trial:

.. code-block:: text

   r17fa   Total          4806746       1279043           26.61%             0 /  0 /  0
   r17fa   [INFO GRT-0018] Total wirelength: 898912 um
   r16     Total          4806767       1310350           27.26%             0 /  0 /  0
   r16     [INFO GRT-0018] Total wirelength: 923078 um

The clock session of r17fa routed the 259 upper clock nets from 400 to 0 violations
in four passes (r16: 628 to 0 in six):

.. code-block:: text

   clock_guides: 259 upper clock nets rewritten, 192 runs below M6 moved up
   clock_route: 1329 pin access boxes cut apart, 2005 pairs of close pins
   [INFO DRT-0199]   Number of violations = 0.
   clock_route: 24 of 259 upper clock nets leave their pin access boxes below M6

The clock layer report on r17fa's clock database gives 48 pieces below M6 on 24
nets, against r16's 193 on 104:

.. code-block:: text

   clock_layer_report: 48 wires off M6/M7 on 24 nets, of 259 clock nets above the leaf level (259 routed)
     M2                                   2       3.7 um
     M3                                   6       8.9 um
     M4                                  11       7.3 um
     M5                                  29       7.6 um

The pieces below M6 after the clock session are given in the following table by
layer, with the count of nets that carry them. The r16 row is that run's own
clock session (r16 Build, section 1).

========================= ====== ====== ====== ====== ====== ====== ===========
Clock session             M2     M3     M4     M5     Pieces Nets   Upper nets
========================= ====== ====== ====== ====== ====== ====== ===========
r16                       12     48     43     90     193    104    751
r17fa                     2      6      11     29     48     24     259
r17fb                     1      4      6      22     33     18     259
========================= ====== ====== ====== ====== ====== ====== ===========

Of r17fa's 48 pieces, 28 lie nearest a pin of a rebuilt subtree (18 at leaf
buffer inputs, 10 at root buffers) on 14 of their 160 nets, 16 at buffers of the
ungated tree and 4 at clock gates. The report puts 31 of them within 0.3 um of a
power stack and 40 off their guide or on a lower-layer guide run, the classes
that r15's trials left as well.

The clock session of r17fb went from 270 to 0 violations in four passes and left 33
pieces on 18 nets, 12 of them nearest a pin of a rebuilt subtree, 17 at the ungated
tree and 4 at clock gates:

.. code-block:: text

   clock_route: 1345 pin access boxes cut apart, 762 pairs of close pins
   clock_route: 18 of 259 upper clock nets leave their pin access boxes below M6
   clock_layer_report: 33 wires off M6/M7 on 18 nets, of 259 clock nets above the leaf level (259 routed)
     M2                                   1       1.6 um
     M3                                   4       5.6 um
     M4                                   6       3.0 um
     M5                                  22       7.6 um

The run times and peak memory are given in the following table, with the thread
counts of r16, r17fa and r17fb in turn.

=================== =========== ================= ================= =================
Session             Threads     r16               r17fa             r17fb
=================== =========== ================= ================= =================
``4_cts``           8 / 2 / 2   283 s, 1.9 GB     399 s, 1.9 GB     371 s, 1.9 GB
``5_1_grt``         8 / 2 / 2   384 s, 2.8 GB     552 s, 2.7 GB     714 s, 2.8 GB
``5_2_clock``       8 / 4 / 4   470 s, 12.0 GB    858 s, 11.2 GB    744 s, 11.2 GB
=================== =========== ================= ================= =================

5 Conclusion
============

Trial r17fa cuts the clock residue from 193 pieces on 104 nets to 48 on 24, with a
third of the upper clock nets, and global route ends 6.0 ps better in setup with no
overflow. Hold at FF stays at the repair's margin (+9.4 ps against +10.0). The cost
is skew. The tree builder balanced the gates for the old subtrees, which had one
buffer stage more, so the gated registers now arrive about 10 ps early, and the
register arrival spread of ``clk`` at SS grows from 59.5 to 73.5 ps on placement
parasitics. The worst register clock slew stays as it was. Its method is on this
branch (commit 57fd4bc, settings ``clock_gate_buffer`` and ``clock_gate_leaf_size``
in the block settings) and will be built by a later clean build.

Trial r17fb cuts the close pairs to 762 but pulls leaf buffers away from their
registers, so that 21 register clock pins exceed the constraints' 60 ps at TT on
placement parasitics. Its clock session leaves 33 pieces on 18 nets, 15 pieces
fewer than r17fa, but the slew loss outweighs that, so the spacing is not in the
flow. A spacing that also bounds each buffer's distance from its registers' centre
was not tried.

6 Not Run
=========

Neither trial went through the signal session, the joining run, the ECO rounds or
sign-off, so there are no routed or extracted figures, and the clock slew, skew and
hold after routing are unchecked. The clock figures at TT and SS are on placement
parasitics, since ``scripts/clock_report.tcl`` needs a routed database with its
SPEF. The SRAM clock arrivals were checked only through the clock stage's own
lines, which are within 1 ps of r16's. No control run of r16's scripts at 2
threads was made, so the trials are compared with r16's own figures at 8 threads.
The committed clock stage differs from the one that ran only by a comment. Trial
r17fb's script was kept outside the repository.
