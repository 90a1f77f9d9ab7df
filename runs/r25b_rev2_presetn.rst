=====================================================================
r25b Trial: Revision 0x02 with the Snapshot Acknowledge Set in Reset
=====================================================================

Run r25b lays out revision 0x02 of the register map once with the snapshot
handshake corrected for ``presetn`` alone (the Sumbel-KOU Specification, section
9.3), by the rev2 ECO on release 1.5's finished database, and signs off both
configurations. Release 1.5 was rebuilt to its views by ``make views`` of commit
5360348 in an empty build folder, started at 13:09 at the beginning of the session
at 8 threads a stage. ``make signoff`` of commit f2475c3 in the same
folder then found every stage of the release up to date by the content of its
inputs (no release script or RTL changed between the two commits) and ran the
release's sign-off and own checks, and beside them the rev2 stage, its views, its
sign-off and its own checks. It is a trial and not the build of record of release
1.6, which is one ``make signoff`` of one commit from an empty folder.

1 The Defect and the Mend
=========================

With ``presetn`` alone held for about 1 us or more, the first counter snapshot
read after the release could be as old as the reset. The ``clk`` side of the
snapshot handshake is not in that reset. It saw acknowledge low, loaded its
snapshot, raised request and held the word until acknowledge came, and after the
release the capture side copied it. In a case with a batch that ends 82 ns into a
2 us ``presetn``, ``BATCHES`` read 1 about 64 ns after the release, a value true
only before that batch ended, then 2.

The mend in the RTL patch resets the capture side's ``request_seen``, which drives
acknowledge, to 1 on the APB reset in place of 0. The ``clk`` side then drops
request within a few cycles of the assertion and loads no snapshot until
acknowledge falls after the release, so the first copied word is loaded after the
release. A first mend (commit 5fd5ec6) gated every copy with a new arming flag
instead. It changed the data inputs of the 196 copy registers, and the patch script
counted 229 changed registers and a synthesized difference of 1,009 cells against
608 for the acknowledge reset, so it was replaced before any layout (commit
74fdac4).

The testbench patch adds the case to the ``resets`` run. ``BATCHES`` and ``PUTS``
are read in turn from the release for 1 us, and each read must be 0 or the current
count. On the RTL patch of commit 5360348 the run failed on all 17 seeds tried:

.. code-block:: text

   [101002.953 ns] ERROR offset 00c read 1 64.2 ns after the presetn release, expected 0 or the count 2
   [101032.953 ns] ERROR offset 010 read 5 94.2 ns after the presetn release, expected 0 or the count 10

On the mended patch it passes. ``signoff run sumbel_kou_rev2 --only
lock,design,bench,coverage,mutants`` on commit 7c231b2's sources passed with bench
16 of 16, coverage 99.6% of lines and 99.0% of branches, and the known equivalent
survivor of ``kou_run_writer.v`` line 98.

2 Size Bar
==========

The limits now plan 50,000 cells, so the size check bounds the synthesized netlist
at 75,000. ``signoff run --only size`` on each configuration:

.. code-block:: text

   sumbel_kou       PASS  size  2 of 2 items passed   synth_cells=71114   (commit e362f97)
   sumbel_kou_rev2  PASS  size  2 of 2 items passed   synth_cells=71358   (commit 74fdac4)

3 Release 1.5 Rebuilt
=====================

``make views`` of 5360348 rebuilt release 1.5 with r24's figure at every stage, as
the flow is deterministic at a fixed thread count. The views were written at 16:41,
3 hours 32 minutes after the start, with a local CI run and the rev2 function
checks beside the stages for about 80 minutes.

.. code-block:: text

   stage       cells    setup        tns  ff_hold buffers  time_s
   3_place     71951      0.6        0.0    -13.2    6071     125
   4_cts       73556      0.5        0.0     10.0    7666    1311
   5_1_grt     74066     23.7        0.0     10.0    8158    1629
   5_route     74066    -20.3     -308.6      2.0    8158     653
   5_eco_2     74201     -0.6       -0.9      9.9    8293    1741
   5_eco       74204      7.8        0.0     10.0    8296     974
   5_eco_vt    74204     24.5        0.0     10.0    8296     289
   6_final     74204     24.5        0.0     10.0    8296     309

The release's sign-off in ``make signoff`` of f2475c3, now beside the lock:

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are r24's: setup +24.5 ps, hold +10.0 ps at FF, 47.07 mW, 74,204
cells, 12,837.9 um2, 71,114 synthesized cells, batch 1,678 cycles. The own checks
gave r24's results: the rule check failed on the clock layers alone (78 pieces on
40 of 313 nets), the reserved-track deck passed, scan shift 17 passed, the tests
39 passed, the clock report passed (SRAM clocks within 100 +/- 20 ps, worst clock
pin 46.7 ps at TT, 0 over 60 ps), and static drop passed with 3.87 mV on VDD and
2.98 mV on VSS.

4 Revision 0x02 Laid Out
========================

The rev2 chain of ``make signoff`` started at 16:41 beside the release's sign-off.
The patch script found 34 changed registers (the 32 read-data bits, the error
response and ``request_seen``) and 96 new ones, added 512 gates and 96 registers and
removed 224 gates. The ECO stage's three steps:

.. code-block:: text

   stage         cells    setup   tns  ff_hold buffers  time_s
   5_rev2_patch  74626     20.2   0.0      9.4    8319    1880
   5_rev2        74676     21.1   0.0     10.1    8369     939
   6_final       74676     21.1   0.0     10.1    8369     275

The patch step's detailed route ended with 753 violations and the repair step's
route with 0 (784db44's patch step: 701 and 0). Why the patch step's route leaves
them is not known. The 32 ``pclk`` copies went onto the eight ``pclk`` leaf nets
of release 1.5, 23 of them up to 12% over the release's largest leaf load for their
driver, and chain 15 grew from 264 to 296 flops, chains 4 to 7 from 1,282 to
1,301, 1,316, 1,283 and 1,291.

The first sign-off of revision 0x02, in ``make signoff`` of f2475c3, failed on the
frozen check alone, whose exceptions still listed the 225 gates of the earlier
patch:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 225 s
           fail placement: 1 changes: _118265_ (removed)
           fail listed: 2 frozen.except names that match no change: _090364_, _090367_
   SIGNOFF FAIL sumbel_kou_rev2 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

``_118265_`` is the AND gate of ``request_seen``'s old data input. Commit 80986e3
sets the exceptions to the 224 gates that this patch removes, and ``signoff run
sumbel_kou_rev2 --record`` on the same database then gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 248 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sumbel_kou_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of the two configurations, from r25b's sign-off runs:

=============================== ================ ================ ===========================
Figure                          release 1.5      revision 0x02    target of release 1.6
=============================== ================ ================ ===========================
Setup, func, SS                 +24.5 ps         +21.1 ps         at least +14.2 ps: met
Hold, FF / SS / TT              +10.0 / +16.1 /  +10.1 / +16.8 /  at least 0: met
                                +15.4 ps         +16.8 ps
Port skew, clk                  22.7 ps          22.2 ps          within 62.5 ps: met
Clock slew at registers, TT     46.7 ps          47.8 ps          at most 60 ps: met
Power on the workload           47.07 mW         47.16 mW         at most 47.32 mW: met
Clock network power (sign-off)  6.20 mW          6.22 mW          recorded
Synthesized cells               71,114           71,358           at most 75,000: met
Placed cells                    74,204           74,676           recorded
Cell area                       12,837.9 um2     12,915.9 um2     recorded
Cells added / removed (frozen)  n/a              696 / 224        at most 1,216 added: met
Cells moved / resized (frozen)  n/a              0 / 0            0 moved: met
Nets rerouted (frozen)          n/a              1,691            at most 3,040: met
Sustained batch                 1,678 cycles     1,678 cycles     at most 1,850: met
Coverage, lines / branches      99.6% / 99.0%    99.6% / 99.0%    at least 90%: met
Mutants, all / control          100% / 95%       100% / 95%       85% / 70%: met
=============================== ================ ================ ===========================

5 Own Checks on the rev2 Database
=================================

The own checks of ``rev2-signoff`` ran in ``make signoff`` of f2475c3 on the rev2
database, reading the timing reports of its first sign-off run on that database.
Results:

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
rule check             fail    padding 0 of 27,687 cells, reserved tracks 0,
                               abstract 0 of 64,003 M6 and M7 shapes; clock layers
                               78 pieces on 40 of 313 nets, as in the release, so
                               the ECO added none
abstract difference    pass    outline and 674 pins the same as release 1.5's; the
                               obstructions differ on M6 (63 rectangles only in the
                               release's, 1,400 only in rev2's) and M7 (76 only in
                               rev2's), M1 to M5 and M8 the same
port paths             pass    every listed port path within 1 ps of the sign-off's
scan shift             pass    17 passed, 0 failed, on rev2's chain table
                               (19,587 scan flops)
four-state test        pass    1 passed, on the patched RTL
clock report           pass    8 SRAM clocks 92.9 to 107.6 ps ahead at SS; worst
                               register clock pin 47.8 ps at TT, 56.0 ps at SS,
                               46.6 ps at FF, 0 of 19,597 over 60 ps
hold census            ran     945 hold cells: 338 on scan links, 302 on register
                               paths, 305 at ports (release 1.5: 932)
static drop            pass    3.87 mV on VDD, 2.98 mV on VSS at 0.63 V
reserved-track deck    pass    the wires on the reserved tracks add no marker
mutant probe           pass    4 mutants in the patch's lines over six more draws,
                               4 caught (section 6 for the draws' bars)
====================== ======= =====================================================

The worst paths of the rev2 sign-off are in runs/r25b_rev2_worst_paths.txt, written
by ``scripts/worst_paths.py``. The worst setup path at SS runs from
``u_merge.leaf[6].u_leaf.read_slot[6]`` into
``u_merge.node[3].u_node.slot[1].record[73]`` at +21.1 ps, inside the merge tree,
which the patch did not touch.

The layout picture of the rev2 database is runs/r25b_rev2_layout.png, drawn by
``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.

6 Not Run or Open
=================

- ``signoff run --release`` on either configuration, the hand-off package from
  the rev2 database, its shift-mode models and the top-level read were not run.
- The clock layer rule stays pending with the release's 78 pieces, none added by
  the ECO.
- The mutant probe's six other draws over the whole RTL caught below 85% in four
  of them (80% to 83.3%), with 5 to 7 survivors each in release logic (the merge
  leaves, the key comparators, the SRAM enables in scan mode, resets held at 0).
  One of them, seed 5's ``request_synced`` inverted in ``snapshot_capture``, makes
  the capture side copy while request is low, which a zero-delay simulation cannot
  tell from a correct copy. The sign-off's own draw passes at 100% and 95%, and
  those survivors have no better test yet.
