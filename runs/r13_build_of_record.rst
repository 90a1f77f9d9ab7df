=====================
r13 Build of Record
=====================

Run r13 is ``make signoff`` on a clean checkout of commit 1f69d55 with build/
empty, every stage rebuilt, the ECO stage included. Against r12 it changes only
the ECO stage. The rounds no longer mix clock and data repair: one clock round
splits the clock nets over 50 ps at SS and nothing else, and two data rounds
repair design rules, setup and hold with every unchanged cell locked during
legalization, with margins of 10 ps on setup and 15% on slew and capacitance.

1 Stages
========

The stage summaries give the following figures. Slack is the flow's own after
extraction.

.. code-block:: text

   stage                    4_cts     5_route   5_eco_1   5_eco_2   5_eco
   round                    -         -         clock     data      data
   cells                    77984     78108     78121     78365     78366
   ss_setup_wns_ps          -6.6      -37.8     -28.9     -8.4      3.5
   ss_setup_tns_ps          -22.1     -2217.5   -1632.9   -12.8     0.0
   ff_hold_wns_ps           9.5       3.4       -12.2     9.6       10.0
   nets routed again        -         -         37        555       11

The router ended every round with 0 violations. The first data round reported its
repair at the 10 ps margin in the session and read -8.4 ps after routing and
extraction, because the 49 buffers that it inserted had no parasitics until they
were routed. The second data round found 3 cells to resize and 1 hold buffer to
add, and ended at +3.5 ps. With the cells locked, a data round rerouted 555 and 11
nets, against 1,353 and 1,514 in r12's rounds.

The trial r12d ran one data round of the same script on r12's finished database,
with 4 threads. It took setup from -5.7 ps to +5.8 ps and the 18 data pins over the
slew limit to none, and rerouted 147 nets.

2 Sign-off
==========

The whole ``signoff run`` passed 25 checks. Setup and the data slew now pass. The
clock slew at TT fails at 4 pins, and slack and electrical fail only because their
pending rows from r12 had nothing left to fail under.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 213 s
         fail pending/slew/*: nothing fails under the pending row sumbel_kou:electrical:slew/*: remove the row
   FAIL  slack        45 of 46 items passed, 219 s
         fail pending/setup/func/SS: nothing fails under the pending row sumbel_kou:slack:setup/func/SS: remove the row
   FAIL  clocks       14 of 16 items passed, 819 s
         fail slew/func/TT: 102.71 ps (at most 60), u_merge.u_tie.request_node[1]$_DFFE_PP_/CLK; 4 of 19501 pins over
         fail slew/shift/TT: 102.71 ps (at most 60), u_merge.u_tie.request_node[1]$_DFFE_PP_/CLK; 4 of 19501 pins over
   SIGNOFF FAIL sumbel_kou (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack items read +3.5 ps for setup in func mode at SS, +563.4 ps in shift mode,
and +10.0 ps for hold at FF. The slew of data pins is at most 276.9 ps at SS
against 320 ps.

The 4 clock pins lie on ``clknet_leaf_379_clk_regs``. The clock round split that
net at 55.6 ps (SS) and moved the sinks with the larger x to a new buffer. Of the
8 sinks left on the original buffer at (156.5, 109.6) um, four lie together at
(132 to 135, 121 to 124) um, about 37 um away, and the rerouted wire to them gives
2.5 times the slew of the others. No round after the clock round checked the clock
nets, so the miss went through. The flow from commit 4dec9c1 runs a second clock
round before the data rounds. In it, the same split rule cuts this net along y and
gives the far group a buffer of its own.

3 Own Checks
============

The own checks ran on the same database after the sign-off command.

=================================== ======================================================
Check                               Result
=================================== ======================================================
Rule check                          padding 0 of 27,500 cells, reserved tracks 0, abstract
                                    0 of 62,649 M6 and M7 shapes; clock layers 553 pieces
                                    on 224 of 759 nets (fail)
Scan shift, 16 chains               17 passed, 0 failed
Tests (model, four-state, depths)   39 passed
Clock report, TT                    clk mean 216.9 ps, spread 60.2 ps; worst register
                                    clock slew 102.7 ps at 4 pins
Hold census                         3,119 hold cells: 2,485 scan shift, 179 register to
                                    register, 394 port, 61 SRAM
=================================== ======================================================

The SRAM clocks arrive ahead of the registers' mean at TT by 66 to 86 ps for the
bank and suffix macros (54 ps for ``u_suffix_ram1``) and by 12 and 8 ps for the two
metadata macros, against the target of 100 ps at SS.

4 Before and After
==================

The table compares the builds of record r10, r12 and r13.

============================== ================== ================== ==================
Figure                         r10                r12                r13
============================== ================== ================== ==================
Setup, func, SS                +5.5 ps            -5.7 ps            +3.5 ps
Data pins over the slew limit  0                  18                 0
Clock slew at TT, worst        109.4 ps (15 pins) 45.4 ps            102.7 ps (4 pins)
Clock pieces off M6/M7         1,319              577                553
Hold cells                     12,522             3,290              3,119
Placed cells                   87,692             78,504             78,366
============================== ================== ================== ==================

The picture below shows every wire of the 759 clock nets above the leaf level in
run r13 by layer, drawn by ``make clock-tree-picture``. M6 and M7 carry the trunk
and branches. The pieces on M2 to M5 are drawn wide so that they show; most sit at
buffer pins, where the rule allows a short pin access, and the 553 pieces that break
the rule lie among them.

.. image:: r13_clock_tree_layers.png

The five worst setup paths of each mode at SS and the five worst hold paths at FF
are in runs/r13_worst_paths.txt. The worst setup class is still the leaf read-slot
select into the suffix request index and the merge node records.

5 Release Run
=============

``signoff run --release`` ran on r13's build from the checkout of 1f69d55, with its
own output folder. Its failures are those of the whole run, with the record check
now passing on the figures that r13 wrote:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 784 s
           fail pending/slew/*: nothing fails under the pending row sumbel_kou:electrical:slew/*: remove the row
   FAIL  slack        45 of 46 items passed, 787 s
           fail pending/setup/func/SS: nothing fails under the pending row sumbel_kou:slack:setup/func/SS: remove the row
   FAIL  clocks       14 of 16 items passed, 1684 s
           fail slew/func/TT: 102.71 ps (at most 60), u_merge.u_tie.request_node[1]$_DFFE_PP_/CLK; 4 of 19501 pins over
           fail slew/shift/TT: 102.71 ps (at most 60), u_merge.u_tie.request_node[1]$_DFFE_PP_/CLK; 4 of 19501 pins over
   SIGNOFF FAIL sumbel_kou (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

6 Continued Run r13b
====================

Run r13b copies r13's build folder and runs ``make signoff`` from a checkout of
commit 4dec9c1, so every stage from the ECO stage on is redone, with the second
clock round. It is not a clean build and is not a build of record. The second clock
round split 6 nets that the first round's reroute had left over 50 ps at SS, among
them ``clknet_leaf_379_clk_regs`` at 106.2 ps. The data rounds ended at -6.9 ps and
then +8.5 ps. The sign-off run gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 297 s
           fail pending/slew/*: nothing fails under the pending row sumbel_kou:electrical:slew/*: remove the row
   FAIL  slack        45 of 46 items passed, 306 s
           fail pending/setup/func/SS: nothing fails under the pending row sumbel_kou:slack:setup/func/SS: remove the row
   PASS  clocks       16 of 16 items passed, 914 s
   SIGNOFF FAIL sumbel_kou (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock slew at TT is 42.1 ps at worst, with 0 of 19,501 pins over. The two
failures are the pending rows for setup and data slew that the checkout of 4dec9c1
still carried, with nothing left to fail under them.
