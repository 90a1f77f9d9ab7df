========================
r15 SRAM Clock Latency
========================

Each of the eight SRAM clock pins should arrive 100 ps ahead of the registers' mean
clock arrival at SS, within 20 ps (specification, section 12). In the build of
record r14 the six suffix and bank macros arrive 88.6 to 116.7 ps ahead, and the two
metadata macros only 21.0 and 17.7 ps. This record gives the macros' paths in r14,
the range of advance that the metadata macros need, and trial r15s, which runs the
clock stage with a branch built for them on r14's placement.

1 Macro Paths in r14
====================

``scripts/sram_slack.tcl`` opens r14's finished database with its extraction as the
clock report does, one corner a session, and takes the worst path into each
macro's inputs (address, data, write enable and chip select together) and out of
its read data. Its figures are given in the following table, setup at SS and hold
at FF, in ps.

=================== ======== ======== ========== ========== ========== ========== =======
Macro               Ahead SS Ahead FF Input      Input      Read       Read       Hold
                                      setup SS   hold FF    setup SS   hold FF    cells
=================== ======== ======== ========== ========== ========== ========== =======
``u_suffix_ram0``   116.7    70.1     +817.6     +54.5      +792.6     +147.4     0
``u_suffix_ram1``   95.1     54.1     +738.1     +21.2      +711.5     +135.4     0
``u_bank_a_ram0``   110.8    65.4     +495.9     +57.9      +766.2     +139.1     0
``u_bank_a_ram1``   95.4     55.9     +506.9     +52.4      +747.0     +155.9     0
``u_bank_b_ram0``   90.2     53.5     +809.9     +22.5      +728.0     +145.1     0
``u_bank_b_ram1``   88.6     51.8     +813.0     +17.7      +731.5     +145.1     0
``u_meta_ram0``     21.0     8.0      +650.7     +18.0      +824.3     +209.9     55
``u_meta_ram1``     17.7     4.2      +671.9     +15.6      +875.8     +188.3     55
=================== ======== ======== ========== ========== ========== ========== =======

The hold cells are those on each input's worst hold path. The metadata macros share
their write data, so the 55 cells serve both of them. The clock stage put them
there, and r14's clock-stage database already holds all 55. On the worst write hold
paths the launching leaf arrives at 153 ps at FF (early arrival) and the macro
clocks at 168 and 172 ps (late arrival), so a write has little more than its data
path to cover the macros' 50 ps of hold and the 10 ps of uncertainty. The report's
own lines for the metadata macros are as follows.

.. code-block:: text

   u_meta_ram1.u_macro input hold, lost if later:
        15.6  meta_wr_data[37]$_DFFE_PP_/QN -> u_meta_ram1.u_macro/wd_in[37]
   u_meta_ram0.u_macro input hold, lost if later:
        18.0  u_emitter.stage1_macro$_DFFE_PP_/QN -> u_meta_ram0.u_macro/ce_in
   u_meta_ram0.u_macro input setup, lost if earlier:
       650.7  count_put$_SDFF_PP0_/QN -> u_meta_ram0.u_macro/ce_in
   u_meta_ram0.u_macro read setup, lost if later:
       824.3  u_meta_ram0.u_macro/rd_out[32] -> u_emitter.entry[80]$_DFFE_PP_/D
   u_meta_ram1.u_macro read hold, lost if earlier:
       188.4  u_meta_ram1.u_macro/rd_out[8] -> u_emitter.entry[120]$_DFFE_PP_/D

The two input hold lines are from the FF session and the others from the SS
session. A later
clock costs write hold and read setup, and an earlier one costs write setup and
read hold.

2 Advance the Metadata Macros Need
==================================

Without the delay of the hold cells on their worst hold paths, write hold at FF
would be +8.2 ps at ``u_meta_ram0`` and -2.0 ps at ``u_meta_ram1``, short of the
flow's hold margin of 10 ps. The macros therefore need more advance than they
have, or the delay cells. The range in which every margin is kept is given in the
following table. A change of arrival at SS is taken to move the FF arrival by the
ratio of the macro's own FF and SS arrivals (0.625 and 0.631).

=================== ============ ============================== ============ =========================
Macro               Least (ps)   Set by                         Most (ps)    Set by
=================== ============ ============================== ============ =========================
``u_meta_ram0``     23.9         write hold at FF, +8.2 ps      233.7        read hold at SS, +222.7 ps
``u_meta_ram1``     36.7         write hold at FF, -2.0 ps      196.1        read hold at SS, +188.4 ps
=================== ============ ============================== ============ =========================

For ``u_meta_ram1`` the least advance is 17.7 + (10 - (-2.0)) / 0.631 = 36.7 ps, and
the most is 17.7 + 188.4 - 10 = 196.1 ps. Read hold at FF would allow 300.4 ps, write
setup 689.6 ps, and read setup sets no limit. With the hold cells counted, as the
database stands, the least advance would fall to 8.2 and 8.8 ps. Such a target
would rest on delay cells that exist only because the clock is late, so it is not
taken.

A target derived from these paths alone would have to lie between 57 and 176 ps, so
that its tolerance of 20 ps stays inside both ranges. The specification's 100 ps
lies there, so the paths give no reason for a target of their own. They show that
the macros miss because of their clock tap, and the nearest tree nets cannot give
them even 37 ps. In r14's finished database the earliest tree net within the reach
of 100 um, ``clknet_4_9_0_clk_regs``, arrives at 206.0 ps at SS, and the next
earlier one toward the macros, ``clknet_2_2_0_clk_regs`` (170.1 ps), lies 123 um
away.

3 Branch for the Metadata Macros
================================

The cause is therefore closed in the clock stage. Where a macro still misses its
target after the two choices of tap, it gets a branch of its own, a chain of
``BUFx12f_ASAP7_75t_L`` with one buffer every 80 um of wire, on the trunk rule.
The source is the tree net whose arrival with the branch comes closest to the
target, counting 30 ps a stage, and one second choice is made on the measured
delays. Macros whose clock buffers lie within 40 um share a branch.

The cost is three buffers and about 161 um of M6 and M7 wire for the two metadata
macros, and one more load on ``clk_regs`` near the root. That load makes the
ungated register tree about 1.2 ps later at SS (0.7 ps at ``clkbuf_regs_0_clk``
and 0.4 ps at ``clkbuf_0_clk_regs`` on the worst setup path). The macros' clock
paths now leave the registers' tree after ``clkbuf_regs_0_clk``, so less of them is
shared with the write registers, and less pessimism is removed from the writes
than the 11.7 ps of r14's worst write hold paths at FF. An early net near the east
edge could otherwise only come from the tree builder, which places its trunk for
the registers alone.

Trial r15s ran the clock stage of this change on r14's placed database with r14's
rules, at 4 threads, and took 433 s at 1.9 GB. Its lines are as follows.

.. code-block:: text

   clock: branch of 3 buffers, 161 um, from clk_regs (67.0 ps) to u_meta_ram0.u_macro, u_meta_ram1.u_macro
   clock: u_meta_ram0.u_macro on clkbuf_sram_branch_3_net, arrives at 202.4 ps, 85.5 ps ahead of the register mean (target 100.0)
   clock: u_meta_ram1.u_macro on clkbuf_sram_branch_3_net, arrives at 202.5 ps, 85.5 ps ahead of the register mean (target 100.0)

The other six macros take the same taps as in r14. Their arrivals are the same,
except ``u_suffix_ram0`` on ``clknet_1_0_0_clk_regs`` below ``clk_regs``, 1.1 ps
later. The stage was run again at 2 threads from the final script and gave the same lines.
A third run at 2 threads, with the stage estimate set to 8 ps so that the first
choice missed, built its branch again from ``clknet_0_clk`` (2 buffers, 134 um) and
reached 101.4 and 101.3 ps ahead. Its stage ended at -2.5 ps of setup at SS, against
-10.0 ps for trial r15s and -6.6 ps for r14, which shows how far the stage's setup
figure moves with small changes of the tree.

The clock stage times on placement estimates. The same databases were also timed
after a global route with the route stage's settings (a session of their own,
before any repair of the route stage). The results are given in the following
table, with r14's clock-stage database before and trial r15s after. Where two
figures are given, they are those of ``u_meta_ram0`` and ``u_meta_ram1``.

======================================== ====================== ======================
Figure                                   r14, clock stage       r15s, clock stage
======================================== ====================== ======================
ahead, stage log, SS                     0.5 / 0.5 ps           85.5 / 85.5 ps
ahead after global route, SS             15.2 / 14.7 ps         97.9 / 97.4 ps
ahead after global route, FF             3.5 / 2.9 ps           56.1 / 55.6 ps
hold cells behind their inputs           55                     0
input hold after global route, FF        +27.1 / +22.7 ps       +53.3 / +45.6 ps
input setup after global route, SS       +636.6 / +661.4 ps     +580.9 / +589.8 ps
read setup after global route, SS        +828.3 / +872.5 ps     +896.0 / +940.3 ps
read hold after global route, SS         +225.0 / +192.6 ps     +141.5 / +111.0 ps
hold cells in the block                  2,819                  2,759
setup WNS / TNS, stage log, SS           -6.6 / -22.1 ps        -10.0 / -59.3 ps
hold WNS, stage log, FF                  +9.5 ps                +9.5 ps
======================================== ====================== ======================

Both metadata macros fall inside the range of section 2 and within the target's
tolerance, and their writes need no delay cells. In a session of its own at
placement estimates, the worst setup path is the same as r14's
(``u_merge.node[2].u_node.slot[1].record[53]``), 3.3 ps worse, 1.2 ps of it in the
launch clock from the new load on ``clk_regs``. The route and
ECO stages repair setup again on their own parasitics.

4 Clock Report
==============

``make clock-report`` now judges each SRAM clock at SS against the target and
tolerance of flow/sumbel_kou/setup.tcl, the values that the clock stage builds to,
and fails when one is outside. The other corners only report, and all corners are
run before the target fails. On r14's finished database it fails as follows.

.. code-block:: text

   clock_report: FAIL u_meta_ram0.u_macro 21.0 ps ahead, target 100 +/- 20 ps
   clock_report: FAIL u_meta_ram1.u_macro 17.7 ps ahead, target 100 +/- 20 ps
   Error: clock_report.tcl, 114 clock_report: 2 of 8 SRAM clocks off their target

The fault case (tests/check_faults.py) feeds the buffer of ``u_bank_a_ram0`` from a
register leaf net in a copy of the finished database, and the report then fails
with ``FAIL u_bank_a_ram0.u_macro -28.2 ps ahead, target 100 +/- 20 ps`` beside the
two metadata macros. The cases are listed in runs/own_check_faults.rst. The TT and
FF reports on r14 are the same as the build's own, line for line.

5 Runs
======

The sessions behind the figures are given in the following table. R14 stands for
r14's build folder, and each OpenROAD session ran at 4 threads or fewer.

======================================== ==============================================================
Figures                                  Session
======================================== ==============================================================
section 1 and 2                          ``scripts/sram_slack.tcl`` with ``SRAM_DB=R14/6_final.odb``,
                                         ``SRAM_SPEF=R14/6_final.spef``, ``SRAM_CORNER`` ss and ff
trial r15s                               ``flow/sumbel_kou/clock.tcl`` with ``BUILD_DIR`` holding a copy of
                                         R14's ``3_place.odb``, ``scan_chains.txt`` and
                                         ``synchronizers.txt``, ``RULES_TCL=R14/../rules/mfg_rules.tcl``
global route, hold cells behind inputs   scripts kept outside the repository: the route stage's global
                                         route and ``estimate_parasitics -global_routing`` on each
                                         clock-stage database, one corner a session, and a walk back
                                         from the macro inputs through buffers and inverters
section 4                                ``scripts/clock_report.tcl`` on R14's finished database at TT,
                                         SS and FF; ``pytest tests/check_faults.py -k clock_report``
                                         with ``FAULT_FINAL_DB=R14/6_final.odb``
======================================== ==============================================================

6 Not Run or Not Checked
========================

* No build was routed with the branch. The route stage needs about 18 GB (r14), over
  the 8 GB allowed here, so the arrivals after detailed routing and the ECO stage,
  and the sign-off figures, are open. r14's arrivals moved by up to 20.5 ps between
  the clock stage and the finished database.
* The clock report's good case has not passed yet, since no finished database with
  the branch exists.
* In a session of its own after a global route, the worst hold at FF of trial r15s
  is -5.4 ps, on scan shift links into ``u_merge.leaf[2]`` and ``leaf[3]``, and the
  worst setup at SS -73.9 ps. For r14's clock-stage database they are +1.9 ps, on
  input ports into ``u_parser.skid_data``, and -83.5 ps. Both are before the route
  stage's repair, and the cause of the difference in hold was not traced. At
  placement estimates the r15s database has +2.5 ps of hold on the same input
  ports, whose input delay counts from a reference register that the constraints
  choose near the mean (r14 +9.8 ps).
* The hold cells without their delay are an estimate that keeps their load on the
  path.
* The metadata macros' buffers sit 30 um west of their clock pins, at x = 197.6 um,
  where the legalizer put them in r14 and in trial r15s, so about 30 um of wire
  across ``u_bank_b_ram1`` lies between each buffer and its pin.
