=========================
Sumbel-KOU Release Notes
=========================

1 Release 1.5
=============

1.1 Build of Record
-------------------

Release 1.5 closes release 1.4's three missed targets on the frozen RTL, makes the
flow read every port path as the sign-off does, and gives the timing models check
tables. Its build of record is run r24, ``make signoff`` of commit 37f6e31 on a clean
checkout with its own empty build folder, run in one go (run record r24 Build of
Record). The release run was made on the same build in r24's checkout, with the
runs/signoff.csv that the build had just written. The sign-off results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result of r24
   * - ``signoff run``
     - ``SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``
   * - ``signoff run --release``
     - ``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, the record check included

1.2 Flow Changes
----------------

The changes of release 1.5 are the following:

* The ungated tree's leaf buffer is ``BUFx8_ASAP7_75t_L`` in place of
  ``BUFx12f_ASAP7_75t_L`` (commit 73fd299, trial r22j).
* The ECO stage's data rounds repair setup to 20 ps in place of 10 (commit cc4376f,
  trial r23a).
* Every stage after the clock tree sources the SDC once its parasitics are in, and
  the stages on the routed layout time SS and FF each in an OpenSTA mode of its own,
  so each corner counts its port budgets from the register that the sign-off takes
  for it (commit 37f6e31). On trial r23b's database the flow had read the hold path
  from ``scan_in[10]`` 12.0 ps kinder than the sign-off; after the change every port
  path agrees to 0.00 ps (run record r24a Trial: Port Paths Timed Alike in Flow and
  Sign-off). ``make port-paths`` sets the two readings side by side.
* The timing models give each input's setup and hold as tables over the data pin's
  transition from 5 to 320 ps, and part 4 of the top-level read times the models
  and the block at three port conditions that no margin was measured at (commit
  c267ed1). The package's mode constraints are sourced on the views' extraction
  (commit 2e5f945).

1.3 Results
-----------

The targets of release 1.5 against r21 (release 1.3) and r23 (release 1.4) are
given in the following table. Every figure is the sign-off's unless a source is
named.

=========================================== ============ ============ ============ ======
Target                                      r21          r23          r24          State
=========================================== ============ ============ ============ ======
Setup at SS, at least +14.2 ps              +19.2 ps     +13.6 ps     +24.5 ps     met
Hold at FF, SS and TT, at least 0           +6.6 ps      +10.0 ps     +10.0 ps     met
Port skew within 62.5 ps                    35.9 ps      28.5 ps      22.7 ps      met
Power on the workload below 48.38 mW        48.38 mW     48.51 mW     47.07 mW     met
Gated against ungated within 10 ps at SS    -28.4 ps     +12.6 ps     +1.6 ps      met
Hold cells at most 1,000 (hold census)      1,877        813          932          met
Placed cells below r21's                    75,158       74,142       74,204       met
Cell area below r21's (um2)                 12,986.7     12,886.7     12,837.9     met
SRAM clocks 100 +/- 20 ps ahead at SS       76.6-103.2   85.8-105.4   92.7-107.3   met
Clock wire pieces below M6, at most 90      159          90           78           met
Scan shift, tests, static drop, deck        pass         pass         pass         met
=========================================== ============ ============ ============ ======

The clock network takes 6.20 mW against r23's 7.64 mW: the ``BUFx8`` leaves save
0.72 mW in the leaf buffers, and 38 fewer splits save 0.66 mW (``scripts/clock_power.tcl``
by role). The register paths take 148 hold cells more than in r23, which came with
the new tree in trial r23b already.

1.4 Open Items
--------------

The clock layer rule stays pending with 78 pieces on 40 of 313 nets, all left by
the clock route, so the block is not signed off as a whole and ``make handoff`` ends
with an error. The timing and power through the SRAMs rest on the macros'
typical-only views. In scan shift mode, the kit's Liberty gives the clock gates
conditional clock arcs that leave the gated registers without a clock in an OpenSTA
session, so the package's shift constraints count their port budgets from another
register than the sign-off's, and a top level that times shift mode with the kit's
Liberty sees no clock at the gated registers.

After ``presetn`` alone is held for about 1 us or more, the first counter and
``STATUS`` snapshot read can hold counts as old as the reset, because the ``clk``
side of the snapshot handshake loads a word during the reset and the capture side
copies it after the release. Revision 0x02 of the register map corrects this (the
Sumbel-KOU Specification, section 9.3). Release 1.5's RTL is frozen and keeps it.

1.5 Package and Durations
-------------------------

The package was built from r24's finished database by ``make handoff HANDOFF_RUN=r24``
of commit 2e5f945 in a checkout whose build folder takes r24's stage files, so only
the views were written again, with the table models (about 14 minutes); the handoff
took 110 s after them and ended with its error on the clock layer rule. ``make
top-read`` passed all five parts in 2,050 s at 4 threads: 0 of 5,200 model checks
outside 10 ps at four port conditions (worst 4.03 ps), 32 of 32 feedthroughs
straight and 0 router violations. The read ran on the first package of commit
37988bc, whose mode SDC files named a reference register chosen without wires; the
read takes its constraints from the repository. ``make signoff`` took 3 hours 17
minutes from an empty build folder, 2 hours 38 minutes of it to the views, about
17 minutes in the sign-off command and 22 in the own checks. ``signoff run
--release`` took 1,305 s.

2 Release 1.4
=============

2.1 Build of Record
-------------------

Release 1.4 of Sumbel-KOU, the key ordering unit of one ingest queue, recovers area
and power on the frozen RTL by changing the flow's clock, scan and repair scripts.
Its build of record is run r23, ``make signoff`` of commit 9c445af on a clean
checkout with its own empty build folder, run in one go (run record r23 Build of
Record). The release run was made on the same build in r23's checkout, with the
runs/signoff.csv that the build had just written. The sign-off results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result of r23
   * - ``signoff run``
     - ``SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``
   * - ``signoff run --release``
     - ``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, the record check included

Everything that the sign-off command checks is signed off, including setup, hold,
clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants.

2.2 Flow Changes
----------------

Each flow change of release 1.4 was judged by trials from r21's placement against
r21 at the same stages (run record r22 Trials: Clock Gates Balanced, Scan Chains by
Clock Group, Saved Guides Checked). The changes and their trial results are the
following:

* The clock gates are balanced with the ungated registers by tap chains on their own
  tree. In trial r22h the gated registers arrived 4.9 ps after the others at global
  route, against 37.8 ps before them in r21.
* The scan chains are ordered by clock group. After the clock stage 105 shift links
  run between differently gated flip-flops, against 866.
* Clock slew is checked on the guides that the global route stage saves, in a
  separate OpenROAD run (commit 45ca80f), and the nets of the clock gates are held to
  40 ps at SS there (commit d533337). No clock net was over 50 ps at SS on the
  guides, against three.
* The SRAM clocks are aimed again once the gates are settled, and each move is
  timed.
* Hold repair is bounded by the setup margin of each stage. The hold repair margin
  and its reasons are stated in the Sumbel-KOU Specification, section 10, as 10 ps
  beyond the constraints' 10 ps uncertainty at every stage.

The netlist of these changes passes the sign-off's equiv and structure checks
(trial r22d). With them the ECO stage adds no clock wire piece. In r23 its clock
rounds split one gated leaf net and left as they were the 90 pieces of the clock
route, in which the upper clock nets are routed alone. In r21 they took the count
from 98 to 159. The gate cloning of release 1.3 holds as well, and no clock net
driven by a cell is over 50 ps at SS on r23's finished database.

Clock power is read by role on any stage's database at the workload's activity
(``scripts/clock_power.tcl``). On the finished databases of r21 and r23 it gives the
sign-off's clock network figure. The clock wiring above the leaf level of r23 is
drawn by layer in runs/r23_clock_tree_layers.png.

2.3 Results and Targets
-----------------------

The release's own targets are set against r21, the build of record of release 1.3.
The figures of r23 and r21 are given with those targets in the following table
(run record r23 Build of Record, section 6).

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 22 12

   * - Figure
     - r23
     - r21
     - Release 1.4 target
     - State
   * - Hold cells
     - 813
     - 1,877
     - at most 1,000
     - met
   * - Placed cells
     - 74,142
     - 75,158
     - below r21's
     - met
   * - Cell area
     - 12,886.7 um2
     - 12,986.7 um2
     - below r21's
     - met
   * - Power on the workload
     - 48.51 mW, of it 7.64 mW in the clock network
     - 48.38 mW, of it 7.50 mW in the clock network
     - below r21's
     - missed
   * - Gated against ungated registers, SS, finished database
     - 12.6 ps after them
     - 28.4 ps before them
     - within 10 ps
     - missed
   * - SRAM clocks ahead of the registers' mean at SS
     - 85.8 to 105.4 ps
     - two missed, at 78.3 and 76.6 ps
     - 100 +/- 20 ps, all eight
     - met
   * - Clock wire pieces below M6
     - 90 on 41 of 353 upper clock nets, all left by the clock route, none added by
       the ECO stage
     - 159 on 46 of 328, 61 of them added by the ECO stage (98 to 159)
     - no more than the clock route's, and no more than r21's 98
     - met
   * - Setup at SS
     - +13.6 ps
     - +19.2 ps
     - no more than 5 ps below r21's (+14.2 ps)
     - missed
   * - Hold at FF
     - +10.0 ps
     - +6.6 ps
     - at least 0
     - met
   * - Port skew
     - 28.5 ps
     - 35.9 ps
     - within 62.5 ps
     - met
   * - Register clock slew at TT
     - 43.0 ps
     - 46.9 ps
     - no release target
     - recorded

2.4 Targets Missed and Open Items
---------------------------------

The three missed targets (setup, power and the balance of the gated registers) stand
as pending rows of the sign-off. Most of the power rise is in the tap chains, which
switch at the full clock rate. The fixes made since r23 (commits 73fd299 and
cc4376f) have run only in trials.

The block is still **not signed off as a whole**. The rule check fails the clock
layers with the 90 pieces below M6 given above, so the package's rule report is not
clean and ``make handoff`` ends with its error. The other own checks pass: the clock
report (85.8 to 105.4 ps), ``make reserved-drc``, the scan shift of all 16 chains,
the 39 tests and the static drop at the specification's load.

2.5 Package and Durations
-------------------------

``make handoff HANDOFF_RUN=r23`` in r23's checkout took 130 s with the views up to
date, and its manifest names run r23 and commit 9c445af. ``make top-read`` of that
package passed all five parts in 3,881 s at 2 threads, beside the own checks and
the release run. It found 0 of 650 port checks outside 10 ps at setup and at hold,
32 of 32 feedthroughs straight and 0 router violations.

The durations were measured on a machine with 15 cores and 47 GB of memory, at
8 threads a stage and with trials beside the build. ``make signoff`` took 3 hours
17 minutes from an empty build folder, 2 hours 35 minutes of it to the views, about
19 minutes in the sign-off command and 23 in the own checks. ``signoff run
--release`` took 25 minutes (1,516 s) at 6 checks at a time, beside the top-level
read.

3 Release 1.3
=============

3.1 Build of Record
-------------------

Release 1.3 is run r21, ``make signoff`` of commit 9ad1f1a from an empty build
folder (run record r21 Build of Record). It is one ``make signoff`` of one commit,
with SIGNOFF PASS, the release run, the package and the top-level read on it. The
release run was made on the same build in r21's checkout, with its
runs/signoff.csv. The sign-off results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result of r21
   * - ``signoff run``
     - ``SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``
   * - ``signoff run --release``
     - ``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, the record check included
   * - Setup at SS
     - +19.2 ps
   * - Hold at FF
     - +6.6 ps
   * - Clock wiring below M6
     - 159 pieces on 46 of 328 upper clock nets

Everything that the sign-off command checks is signed off, including setup, hold,
clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants.

3.2 Flow Changes and Closed Items
---------------------------------

The flow of release 1.3 was chosen by trials (run record r21 Trials: SRAM Clock Taps
and Clock Gates Cloned Down to the Leaf). It changes the following:

* The clock stage names the nets of the gated subtrees apart (commit bd8708e). The
  finishing stage therefore renamed no net in r21 (0 renamed).
* The SRAM clock taps are chosen against the mean of all registers under ``clk``,
  gated and ungated, as the clocking section of the Sumbel-KOU Specification states.
* The slew repair clones a clock gate that it cannot upsize further. No clock net
  driven by a cell is over 50 ps at SS on r21's finished database, against two gate
  nets at 72.0 and 70.6 ps in r20b.
* The OpenROAD scripts of the top-level read take their kit and package reading from
  one file (``scripts/integration_views.tcl``), and the picture scripts share one
  view set-up (``scripts/picture_view.py``). Their outputs are unchanged, line for
  line and byte for byte, on r20b's package and pictures.

The clock wiring above the leaf level of r21 is drawn by layer in
runs/r21_clock_tree_layers.png.

3.3 Open Items
--------------

The block is still **not signed off as a whole**. Two items are open. The clock
layers of the rule check fail with 159 pieces below M6 on 46 of 328 upper clock
nets, so the package's rule report is not clean and ``make handoff`` ends with its
error. In the clock report ``u_bank_b_ram0`` and ``u_bank_b_ram1`` arrive 78.3 and
76.6 ps ahead of the registers' mean at SS, against 100 +/- 20 ps. The other own
checks pass. ``make reserved-drc`` adds no marker, the scan shift passes all 16
chains, the 39 tests pass, and the static drop at the specification's load stays
under 2% on both rails.

3.4 Package and Durations
-------------------------

``make handoff HANDOFF_RUN=r21`` in r21's checkout took 123 s with the views up to
date, and its manifest names run r21 and commit 9ad1f1a. ``make top-read`` of that
package was run with the top-level read scripts of commit c07f404, which read the
kit in one shared file and leave the read's logic unchanged. It passed all five
parts in 3,779 s at 2 threads, beside the own checks and the release run, with
0 of 650 port checks outside 10 ps, 32 of 32 feedthroughs straight and 0 router
violations.

The durations were measured on a machine with 15 cores and 47 GB of memory, at
8 threads a stage and with trials beside the build. ``make signoff`` took 3 hours
11 minutes from an empty build folder, 2 hours 31 minutes of it to the views, about
18 minutes in the sign-off command and 22 in the own checks. ``signoff run
--release`` took 23 minutes (1,408 s) at 6 checks at a time.

4 Release 1.2
=============

4.1 Build of Record
-------------------

Release 1.2 is run r20b, built from commit fe201c4 up to the ECO stage and from
commit c1eca70 from the finishing stage on (run records r20 Build of Record and r18
to r20 Clock Slew Before the Clock Route, and the Residue). The release run was made
on r20b's build in a clean checkout of c1eca70, with a copy of its build folder and
r20b's runs/signoff.csv. The sign-off results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result of r20b
   * - ``signoff run --release``
     - ``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - Setup at SS
     - +21.1 ps
   * - Hold at FF
     - +6.4 ps
   * - Clock wiring below M6
     - 74 pieces on 33 of 315 upper clock nets

Everything that the sign-off command checks is signed off, including setup, hold,
clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants.

Run r20b is not one ``make signoff`` from an empty build folder. Its stages up to
the threshold round of the ECO stage were built by r20 from commit fe201c4 and
copied, and make found their inputs unchanged in c1eca70 by content. The stamps are
in the build folder, and the record names both commits. The head of main then had
one more flow commit, bd8708e, which names the nets of the gated subtrees apart in
the clock stage. Run r21 of release 1.3 is the first build with it.

4.2 Flow Changes and Closed Items
---------------------------------

The flow of release 1.2 changes the following:

* Clock slew is judged on global-route parasitics before any clock net is routed,
  and the slew repair upsizes clock gates. The clock rounds of the ECO stage split
  no net in r20, and the clock wiring below M6 fell from 311 pieces (r17b) to the
  clock route's 74.
* The gated clock subtrees are rebuilt as one root buffer under each gate and leaf
  buffers of up to 40 registers. This gives 315 upper clock nets in r20b against
  769 in r17b, and 1,994 hold cells against 3,011.
* The finishing stage renames every net that bears a cell's name before the layout
  is written, and stops if one is left (r20b: 400 renamed).

Six more methods against the clock residue were tried from r17 to r20 (run records
r17 Clock Cell Spacing Trials, r17 Fewer Clock Buffers Under the Clock Gates, r17
ECO Clock Rounds Under the Clock Obstruction, and r18 to r20 Clock Slew Before the
Clock Route, and the Residue). The clock wiring above the leaf level of r20b is
drawn by layer in runs/r20b_clock_tree_layers.png.

4.3 Open Items
--------------

The block is still **not signed off as a whole**. Two items are open. The clock
layers of the rule check fail with 74 pieces below M6 on 33 of 315 upper clock
nets, so the package's rule report is not clean and ``make handoff`` ends with its
error. In the clock report two SRAM clocks arrive 79.0 and 77.1 ps ahead of the
registers' mean at SS, against 100 +/- 20 ps. The other own checks pass. ``make
reserved-drc`` adds no marker, the scan shift passes all 16 chains, the tests pass,
and the static drop at the specification's load stays under 2% on both rails.

4.4 Package and Durations
-------------------------

The package read at a top level of four blocks passes all five parts (``make
top-read``, 3,413 s beside the other runs). Its manifest names the run as r20b and
the commit as c1eca70.

The durations were measured on a machine with 15 cores and 47 GB of memory, at
8 threads a stage and with other runs beside them. Run r20's ``make signoff`` from a
clean checkout took 2 hours 11 minutes to the views, and its sign-off was stopped
after 7 minutes. Run r20b's continuation from the finishing stage took 44 minutes,
8 of them to the views, 17 in the sign-off command and 19 in the own checks.
``signoff run --release`` took 20.5 minutes at 6 checks at a time, ``make handoff``
132 s with the views up to date, and ``make top-read`` 57 minutes (r17b: 65).

5 Release 1.1
=============

5.1 Build of Record
-------------------

Release 1.1 is commit b7f3f25 with run r17b as its build of record (run record r17
Build of Record). The release run was made on r17b's build from a clean checkout of
b7f3f25 with a copy of its build folder. The sign-off results are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result of r17b
   * - ``signoff run --release``
     - ``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - Setup at SS
     - +10.0 ps
   * - Hold at FF
     - +8.1 ps
   * - Clock wiring below M6
     - 311 pieces on 117 of 769 upper clock nets (r14: 583)

Everything that the sign-off command checks is signed off, including setup, hold,
clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants.

Run r17b is not one ``make signoff`` from an empty build folder. Its stages up to
the last data round of the ECO stage were built by r17 from commit 896e75f and
copied, and make found their inputs unchanged in b7f3f25 by content. The stamps are
in the build folder, and the record names both commits.

5.2 Flow Changes and Closed Items
---------------------------------

The flow of release 1.1 changes the following:

* The upper clock nets are routed alone before the signals.
* The route stage blocks the M6 tracks beside the off-grid M6 landings of the power
  stacks (``line_ends::keep_out``, run record r15 Line-End Trial). The 12
  ``M6.S.4`` markers of r14 came from signal line ends beside those landings.
* The metadata SRAMs have a clock branch of their own.
* ``make preflight``, the first step of ``make signoff``, stops it within seconds
  when a tool, a Python module, the kit or the sign-off configuration is missing.
* The ECO stage ends with a round of threshold swaps, whose parasitics stay exact
  (r17b: -6.9 ps to +10.0 ps at SS, 5 cells).

The own checks and tests changed as follows:

* ``make reserved-drc`` runs on the build's own layout and is one of the own checks
  of ``make signoff``. Judged by the kit's deck, chip wires on the reserved tracks
  add no marker on r17's, r17b's, r20b's, r21's or r23's layout.
* CI no longer runs unit tests of build scripts. The fault cases of the own checks
  and the deck test of the reserved-track check stay.
* The clock tree paths of the Liberty models are the clock arrivals without derates
  and without a driving cell on the clock pins (Sumbel-KOU Integration Notes,
  section 6).

The clock wiring above the leaf level of r17b is drawn by layer in
runs/r17b_clock_tree_layers.png.

5.3 Open Items
--------------

The block is still **not signed off as a whole**. The clock layers of the rule check
fail with 311 pieces below M6 on 117 of 769 upper clock nets (r14: 583), so the
package's rule report is not clean and ``make handoff`` ends with its error. The
other own checks pass. ``make reserved-drc`` adds no marker, every SRAM clock
arrives within 100 +/- 20 ps ahead of the registers' mean at SS, the scan shift
passes all 16 chains, the tests pass, and the static drop at the specification's
load stays under 2% on both rails.

5.4 Package and Durations
-------------------------

The hand-off views and the package are built from r17b's finished database in a
clean checkout of b7f3f25 with a copy of its build folder, where make found the
views up to date. The package read at a top level of four blocks passes all five
parts (``make top-read``). Its manifest names the run as r17, the label given to
the hand-off target, and its files are r17b's views.

The durations were measured on a machine with 15 cores and 47 GB of memory, at
8 threads a stage and with other runs beside them. Run r17's ``make signoff`` from a
clean checkout took 3 hours 28 minutes, 2 hours 41 minutes of it to the views. Run
r17b's continuation from the threshold round of the ECO stage took 59 minutes, 15 of
them to the views, 25 in the sign-off command and 19 in the own checks. ``signoff
run --release`` took 28 minutes at 6 checks at a time, and ``make handoff`` 172 s
with the views up to date. ``make top-read`` took 65 minutes beside the other runs
(r14: 38).

6 Release 1.0
=============

6.1 Build of Record
-------------------

Release 1.0 is commit c77ac85 with run r14 as its build of record. Its hand-off
views are written from r14's finished database by commit 502b51c, whose view
scripts write the compact abstract and the corrected timing models (run record r14
Hand-off Package Build). The package that the top-level read passes is built from
them by commit 780465b, whose rule check shares its routing reader with the clock
layer report (run record r14 Route over the Blocks, Second Read).

``signoff run --release`` on r14's build, from the checkout of c77ac85, ended
``SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``.

Everything that the sign-off command checks is signed off, including setup, hold,
clock and data slew, port skew, drc, lvs, IR drop, function, coverage and mutants.

6.2 Flow and Closed Items
-------------------------

The flow and checks of release 1.0 close the following items:

* The SRAM clock pins are sinks of the tree, each with its own buffer and a latency
  target of 100 ps ahead of the registers' mean at SS (Sumbel-KOU Specification,
  section 12).
* The scan chains are ordered by clock leaf after the tree. Hold cells fell from
  12,522 (r10) to 3,191 (r14), of them 2,501 on scan shift links (11,015 in r10).
* The first three trunk levels of each clock have double spacing on M6 and M7. They
  route without overflow or router violations (r11 to r14).
* The ECO rounds keep clock and data repair apart with unchanged cells locked, and a
  second clock round checks the first one's splits. Clock slew at TT went from
  102.7 ps (r13) to 42.1 ps, and setup from +3.5 ps to +8.5 ps.
* The SLVT share check stops the flow above 32%, and its fault case shows it.
* The cell estimate is the measured figure by unit (Sumbel-KOU Specification,
  section 1, ``make cell-units``).
* ``make handoff`` builds the hand-off package with a manifest and the rule check of
  the package itself (run record r14 Hand-off Package Build). Its abstract has the
  covers below M6 open at the pins (64,072 obstructions instead of 3.3 million), and
  its timing models carry the block's derates, the shortest outputs at FF and the
  supply pins.
* ``make top-read`` reads the package at a top level of four blocks. All five parts
  pass on r14's package (run record r14 Route over the Blocks, Second Read), and on
  the packages of every later release (r17b, r20b, r21 and r23). Model accuracy has
  0 of 650 port checks outside 10 ps, against 618 with r13's models. Over the card
  the 32 feedthroughs are drawn straight on their reserved tracks and routed with
  0 router violations, and the router's checker finds 0 on the card read back. A
  feedthrough moved two tracks off makes part 5 fail (``scripts/integration_fault.py
  --fault shift``).
* ``make clock-tree-picture`` draws the clock wiring above the leaf level by layer,
  for r14 in runs/r14_clock_tree_layers.png.

6.3 Open Items
--------------

The block is still **not signed off as a whole**. The following items are open:

* The clock layers of the rule check fail with 583 pieces below M6, the best being
  225 in trial r11c, so the package's rule report is not clean.
* The kit's deck finds ``M6.S.4`` at four places once a chip wire runs on the
  reserved M6 track beside them (run record r14 Route over the Blocks, Second Read).
* The metadata macros' clock latency is 21.0 and 17.7 ps ahead at SS, against
  100 ps.

6.4 Package and Durations
-------------------------

The package read at a top level passes all five parts on the package that commit
780465b built from r14's database, with the feedthroughs drawn on their reserved
tracks (run record r14 Route over the Blocks, Second Read).

``make signoff`` took 3 hours 5 minutes from a clean checkout (r14), with 8 threads
a stage and other runs beside it, and its stages took 2 hours 27 minutes. ``make
handoff`` took about 9.5 minutes on r14's database, the views included. Both were
measured on a machine with 15 cores and 47 GB of memory. On another 15-core machine
a ``make signoff`` from a clean checkout took 5 hours 37 minutes, so these durations
vary from machine to machine.

7 Items Common to All Releases
==============================

Every release builds the same RTL, frozen at commit 7d5a084 with one module per file
(rtl/). The following items hold for every release and are not tied to one of
them:

* The Sumbel-KOU Specification, the Sumbel-KOU Interface, the Sumbel-KOU Integration
  Notes and the Sumbel-KOU Design Review.
* The reference model and the directed cases (model/, tests/cases/).
* The self-checking bench with twelve runs (tb/), the depth test, the four-state
  check, the scan shift simulation and the fault runs of every own check (tests/).
* The proof that the one surviving mutant changes no output (formal/, ``make
  prove``).
* The flow from synthesis to GDS and the hand-off views, with the floorplan, grid,
  scan, clock, routing, ECO and rule scripts, driven by make.
* The static drop at the specification's load (0.63 V, SS, each macro at its full
  load of the specification's table), computed by OpenROAD's own grid analysis in
  ``make static-drop``, which is one of the own checks of ``make signoff``. It is
  3.87 mV (0.61%) on VDD and 3.70 mV (0.59%) on VSS in r23.
