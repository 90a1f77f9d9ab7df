=====================================================
r25a Trial: Release 1.5 Rebuilt and the rev2 ECO
=====================================================

Run r25a was meant as r25, the build of record of release 1.6: ``make signoff`` of
commit 5fdf815 on a clean checkout with its own empty build folder, started at
00:52 at the beginning of a session, at 8 threads a stage. It rebuilt release 1.5
and signed it off, but its rev2 stage stopped at the first new ``pclk`` register
(section 2), so it is a trial. The rev2 stage of the fixed commit e9aefd4 then ran
on a copy of r25a's release database in a second build folder (section 3). The
build of record r25 is still to be made (section 6).

The checkout of r25a lay in a folder without the project's lock beside it, so
``signoff run`` found no lock to compare and listed the lock check as not
applicable; r24's checkout had it (28 checks passed against r25a's 27).

1 Release 1.5 Rebuilt
=====================

The stage summaries of r25a equal r24's in every figure below: cells, slack and
buffers of each stage are the same numbers, as the flow is deterministic at a fixed
thread count and no script of the release's stages changed since 37f6e31.

.. code-block:: text

   stage      cells  ss_setup_wns_ps ss_setup_tns_ps ff_hold_wns_ps buffers time_s  r24 time_s
   3_place    71951  +0.6            0.0             -13.2 (ideal)  6071    84      85
   4_cts      73556  +0.5            0.0             +10.0          7666    879     863
   5_1_grt    74066  +23.7           0.0             +10.0          8158    1,169   1,074
   5_route    74066  -20.3           -308.6          +2.0           8158    701     523
   5_eco_1    74066  -20.3           -308.6          +2.0           8158    672     545
   5_eco_1b   74066  -20.3           -308.6          +2.0           8158    645     535
   5_eco_2    74201  -0.6            -0.9            +9.9           8293    1,907   1,500
   5_eco      74204  +7.8            0.0             +10.0          8296    1,033   837
   5_eco_vt   74204  +24.5           0.0             +10.0          8296    304     235
   6_final    74204  +24.5           0.0             +10.0          8296    340     262

The views were written at 04:02, 3 hours 10 minutes after the start (r24: 2 hours
38 minutes). The stages ran beside a local CI run of the same commit for the first
22 minutes and beside other work later, which is where the longer times come from.

The release's sign-off on the rebuilt database:

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are r24's: setup +24.5 ps, hold +10.0 ps, 74,204 cells, 12,838 um2,
71,114 synthesized cells, batch 1,678 cycles. The rule check failed on the clock
layers alone, with r24's 78 pieces on 40 of 313 nets, as in r24.

2 The rev2 Stage of 5fdf815
===========================

In r25a the rev2 chain started beside the release's sign-off once the views were
written. Synthesis of the patched RTL took 45 s and the patch script 25 s
(33 changed and 96 new registers, 514 gates and 96 registers added, 225 gates
removed). The ECO stage then stopped after 30 s:

.. code-block:: text

   Error: functional_eco.tcl, 732 rev2: no leaf net of clknet_leaf_*_pclk with room for u_apb.copy_max_batch_cycles\[24\]$_SDFFE_PN0P_

The new registers take the nearest leaf net of their neighbour's kind that stays
within the largest sink count of that kind in the release. Release 1.5's 14
``pclk`` leaf nets hold 9 to 21 sinks (271 in all), room for 23 of the 32 new
``pclk`` copies. The bound came with 5fdf815 and had not run before: the first
trial on r24's database had put each new register on its neighbour's own leaf
net, which grew to 40 sinks and 107.8 ps of clock slew at TT. Commit e9aefd4 raises a kind's bound by the fewest sinks that make room for
all of its new registers: 22 for ``pclk``, and 21, the release's own, for the
``clk`` register leaves (446 nets, 8,940 sinks, room for far more than 64).

3 The rev2 Stage of e9aefd4 on r25a's Database
==============================================

The release folder of r25a (its stage files and stamps) was copied into a second
build folder, and ``make build/sumbel_kou_rev2/6_final.odb`` of e9aefd4 ran the
patch, repair and finishing steps on it at 8 threads, beside r25a's own checks.
The patch placed 32 ``pclk`` copies on 8 of the 14 ``pclk`` leaf nets (up to 22
sinks; ``clknet_leaf_13_pclk`` went from 8 to 22) and each of the 64 ``clk``
registers on a leaf net of its own, 20 to 21 sinks. The stage figures are:

.. code-block:: text

   step                 cells  buffers area_um2  ss_setup_ps ss_hold_ps ff_hold_ps time_s
   5_rev2_patch_start   74589  8281    12904.2   +24.5       -19.2      -20.7      191
   5_rev2_patch         74706  8398    12917.6   +17.8       +12.7      -9.8       1,419
   5_rev2 (repair)      74765  8457    12924.8   +17.8       +18.4      +8.7       1,276
   6_final              74765  8457    12924.8   +17.8       +14.5      +8.7       377

The patch step rerouted 1,214 nets and the repair step 265. The repair left one
release cell sized in place and gave nine that it had widened their masters back;
the second design repair then widened none. Of 124,668 fill cells taken out, all
but 69 went back under their own names. The chains' lengths before and after:
chains 4 to 8 from 1,282, 1,281, 1,282, 1,282 and 1,282 to 1,284, 1,319, 1,284,
1,294 and 1,292 flops, chain 15 (``pclk``) from 264 to 296, the others unchanged.

``signoff run signoff/sumbel_kou_rev2.toml -j 8`` on that database (without
``--record``, so the record check had no row to read):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 965 s
           fail slew/func/TT: 92.486 ps (at most 60), u_apb.u_status_bridge.max_batch_cycles[16]$_SDFFE_PP0P_/CLK; 22 of 19597 pins over
           fail slew/shift/TT: 92.486 ps (at most 60), u_apb.u_status_bridge.max_batch_cycles[16]$_SDFFE_PP0P_/CLK; 22 of 19597 pins over
   PASS  frozen       6 of 6 items passed, 345 s
           note: placement: frozen.except allows 225 changes
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sumbel_kou_rev2: run once with --record, and commit it
   SIGNOFF FAIL sumbel_kou_rev2 (not signed off): 28 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, equivalence (6 of 6), electrical, slack, power and the
lock check among them. The rev2 figures against the release's, both from r25a's
sign-off runs:

=============================== ================ ================ ===========================
Figure                          release 1.5      rev2 (e9aefd4)   target of release 1.6
=============================== ================ ================ ===========================
Setup, func, SS                 +24.5 ps         +17.8 ps         at least +14.2 ps: met
Hold, FF / SS / TT              +10.0 / +16.1 /  +8.7 / +14.5 /   at least 0: met
                                +15.4 ps         +14.5 ps
Port skew, clk                  22.7 ps          26.9 ps          within 62.5 ps: met
Clock slew at registers, TT     46.7 ps          92.5 ps          at most 60 ps: missed
Power on the workload           47.07 mW         47.26 mW         at most 47.32 mW: met
Clock network power (sign-off)  6.20 mW          6.31 mW          recorded
Synthesized cells               71,114           71,730           recorded
Placed cells                    74,204           74,765           recorded
Cell area                       12,837.9 um2     12,924.8 um2     recorded
Cells added / removed (frozen)  n/a              786 / 225        at most 1,220 added: met
Cells moved / resized (frozen)  n/a              0 / 1            0 moved: met
Nets rerouted (frozen)          n/a              1,821            at most 3,050: met
Sustained batch                 1,678 cycles     1,678 cycles     at most 1,850: met
Hold cells (hold census)        932              1,035            at most 1,000: missed
SRAM clocks ahead at SS         92.7 to 107.3 ps 93.2 to 107.8 ps 100 +/- 20 ps: met
Scan shift                      17 passed        17 passed        all 16 chains: met
=============================== ================ ================ ===========================

The clock slew miss: bounded by the release's largest sink count alone, the 64
``clk`` registers, which sit among their neighbours around the status bridge,
found one free place on each of 64 leaf nets, the nearest ones filling first, so
that later registers went to nets whose sinks lie up to 58 um away (the box of
``clknet_leaf_380_clk_regs`` grew to 58 um in y from its driver at y = 118.5 um).
The hold miss: the new registers were stitched behind their neighbours after they
had been given other leaf nets, and the census counts 421 hold cells on scan
links against the release's 327 (293 links between leaf nets under one clock gate
take one each, against 199), 310 on register paths (301) and 304 at ports (304).

4 Fixes After r25a
==================

Three commits answer the two misses at their causes:

- ca263f4 stitches each new register right ahead of the nearest scan flop on its
  own leaf net, which it then drives: that link shifts on one leaf net, and the
  link into the new register keeps the net and any hold cells that led into that
  flop.
- 5818af2 gives each new register the leaf net of its kind whose estimated load
  (clock pins at 0.477 fF and the half perimeter of driver and sinks at the kit's
  clock wire capacitance of 0.1445 fF/um) grows least, within the largest load and
  half perimeter of the release's leaf nets with the same driver (15.9 fF and
  43.8 um for ``BUFx8_ASAP7_75t_L``).
- The first run of that rule stopped at the 12th ``pclk`` copy: no ``pclk`` leaf
  net has room within those bounds. The following commit lets such a register take
  the net that goes least over the bounds and prints it; 21 of the 32 copies went
  over, by up to 12%, and ``pclk`` leaf nets grew to 34 to 45 um.

5 Own Checks on the rev2 Database
=================================

The own checks of ``rev2-signoff`` ran on the rev2 database of section 3, each by
its script with the same inputs as its make target (the make targets would have
redone the rev2 stage, whose script had changed by then). Results:

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
rule check             fail    padding 0 of 27,681 cells, reserved tracks 0,
                               abstract 0 of 64,483 M6 and M7 shapes; clock layers
                               78 pieces on 40 of 313 nets, as in the release, so
                               the ECO added none
abstract difference    pass    outline and 674 pins the same as release 1.5's; the
                               obstructions differ on M6 (68 rectangles only in the
                               release's, 1,821 only in rev2's) and M7 (140 only in
                               rev2's), M1 to M5 and M8 the same
port paths             pass    every port path within 1 ps of the sign-off's
                               (largest difference 0.00 ps), 1,599 setup and 859
                               hold paths at SS in func
scan shift             pass    17 passed, 0 failed, on rev2's chain table
four-state test        pass    1 passed, on the patched RTL
clock report           pass    8 SRAM clocks 93.2 to 107.8 ps ahead at SS; at TT
                               the worst register clock pin reads 92.5 ps, 22 of
                               19,597 over 60 ps, as the sign-off reads it
hold census            ran     1,035 hold cells: 421 on scan links, 310 on
                               register paths, 304 at ports
static drop            pass    3.87 mV on VDD, 2.98 mV on VSS at 0.63 V, as the
                               release
reserved-track deck    pass    0 markers added by 690 wires on M6 and 966 on M7
mutant probe           not run the draws of six more seeds were not run on this
                               database; the probe of the patched copies gave 4
                               mutants in the new logic, all caught
====================== ======= =====================================================

The worst paths of the rev2 sign-off are in runs/r25a_rev2_worst_paths.txt, written
by ``scripts/worst_paths.py`` from that run's timing reports; the worst setup path
at SS runs from ``u_merge.leaf[6].u_leaf.read_slot[6]`` into
``u_merge.node[3].u_node.slot[1].record[73]`` at +17.8 ps (release 1.5: +24.5 ps
into ``u_merge.node[2]``), inside the merge tree, which the patch did not touch.
The layout picture of the rev2 database is runs/r25a_rev2_layout.png, drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.

Not run on r25a's rev2 database: the hand-off package, its shift-mode models and
the top-level read.

6 What r25 Needs
================

r25 is to be ``make signoff`` of one commit from an empty build folder at the
start of a session, in a checkout that lies beside the project's lock so that the
lock check runs, then ``signoff run --release`` on both configurations with the
record rows written by that build, ``make handoff`` and ``make top-read``. The
leaf-net and stitch rules of section 4 are in that commit and had not been through
a sign-off when this record was written (section 7 gives what had run of them).

7 The Patch Step of 784db44
===========================

The patch step of commit 784db44 (the rules of section 4) ran in a third build
folder on a copy of r25a's release database, at 8 threads beside the checks above
and a local CI run, in 2,614 s. Its finishing step did not run within the session, so
no sign-off ran on it. Read on the patch step's database
and extraction:

.. code-block:: text

   clock_report: corner tt
   register clock pins: worst slew 52.1 ps, 0 of 19597 over 60 ps

   hold census   scan_shift 338, reg_to_reg 301, port 305, total 944
   scan links    same_leaf 51 with hold cells, same_gating 200, other_gating 89

   stage summary cells 74636, ss_setup_wns_ps +17.3, ff_hold_wns_ps +9.9

On e9aefd4's patch step the same database read 92.5 ps on 22 pins at TT and
-9.8 ps of hold at FF, and its repair step took the hold cells to 1,035. The
``clk`` leaf nets grew to at most 29 sinks within 38.6 um, and 21 of the 32 ``pclk``
copies went up to 12% over the release's bounds on 8 ``pclk`` leaf nets of 34 to
45 um. The patch step's detailed route ended with 701 violations in its
report (EOL and cut spacing on M2 to V5 among them), where e9aefd4's patch and
repair steps ended with none. The repair step then finished within the session:
its detailed route went from 31 violations to 0 (empty report), and its summary
reads 74,671 cells, setup +18.5 ps at SS, hold +13.3 ps at SS and +10.0 ps at FF.
The finishing step, the hold census after the repair step and the sign-off of this
rule did not run and are open, as is why the patch step's own route left 701
violations.
