=========================
r24 Build of Record
=========================

Run r24 is ``make signoff`` on a clean checkout of commit 37f6e31 with its own empty
build folder, at 8 threads a stage, started at 17:36 at the beginning of a session
and finished in one go. It is the build of record of release 1.5, which closes
release 1.4's three missed targets on the frozen RTL (7d5a084). Against r23's flow
(release 1.4, commit 9c445af) it has these changes:

- the ungated tree's leaf buffer is ``BUFx8_ASAP7_75t_L`` (commit 73fd299, trial
  r22j);
- the ECO stage's data rounds repair setup to 20 ps in place of 10 (commit
  cc4376f, trial r23a);
- the flow's sessions source the SDC after their parasitics, and the stages on the
  routed layout time SS and FF each in a mode of its own, so that their repair
  reads every port path as the sign-off does (commit 37f6e31, run record r24a
  Trial: Port Paths Timed Alike in Flow and Sign-off).

The timing models of the package come from a later commit: their input checks are
tables of the data pin's transition (commit c267ed1). The package was therefore
built by ``make handoff`` in a checkout of its own, whose build folder takes r24's
stage files by links and whose stage stamps are r24's, so make found every stage up
to the finished database current and wrote only the views again; the package of
record is that of commit 2e5f945 (section 5). The reports below ran at 2 threads
on r24's databases.

1 Stages
========

The stage summaries give the following figures. Slack is the flow's own, on
global-route estimates for ``5_1_grt`` and after extraction from ``5_route`` on, at
SS for setup and FF for hold.

.. code-block:: text

   stage      cells  ss_setup_wns_ps ss_setup_tns_ps ff_hold_wns_ps buffers time_s  r23 wns
   3_place    71951  +0.6            0.0             -13.2 (ideal)  6071    85      +0.6
   4_cts      73556  +0.5            0.0             +10.0          7666    863     +2.0
   5_1_grt    74066  +23.7           0.0             +10.0          8158    1,074   +29.7
   5_route    74066  -20.3           -308.6          +2.0           8158    523     -12.6
   5_eco_1    74066  -20.3           -308.6          +2.0           8158    545     -12.9
   5_eco_1b   74066  -20.3           -308.6          +2.0           8158    535     -12.9
   5_eco_2    74201  -0.6            -0.9            +9.9           8293    1,500   +13.6
   5_eco      74204  +7.8            0.0             +10.0          8296    837     +13.6
   5_eco_vt   74204  +24.5           0.0             +10.0          8296    235     +13.6
   6_final    74204  +24.5           0.0             +10.0          8296    262     +13.6

Setup fell by 44.0 ps from the global route stage's estimate to the extracted
route (r23: 42.3 ps). The ECO stage's clock rounds split no net. Its two data rounds
repair setup to a margin of 20 ps and ended at +7.8 ps, and the threshold round then
took the block to +24.5 ps by swapping cells to the faster flavour; the SLVT share
ended at 0.9%. The data rounds took 2,337 s against 1,670 s in r23, because each
reads the SDC once for each corner's mode.

2 Clock Tree
============

``scripts/clock_net_slew.tcl`` on the finished database and its extraction gives
the register arrivals at SS:

.. code-block:: text

   registers         pins   mean_ps    min_ps    max_ps spread_ps
   clk gated        10318     289.1     260.5     313.8      53.3
   clk ungated       8915     287.5     273.2     322.7      49.5
   pclk ungated       268     133.7     126.4     139.5      13.1

The gated registers arrive 1.6 ps after the others (r23: 12.6 ps, r22j at the route
stage: 2.0 ps). ``scripts/clock_layer_report.tcl`` finds 78 clock wire pieces below
M6 on 40 of 313 nets above the leaf level, the same after the clock route and on the
finished database (r23: 90 on 41 of 353 and 90), so the ECO stage added none. By
layer there are 3 on M2, 7 on M3, 19 on M4 and 49 on M5. The clock tree picture by
layer (runs/r24_clock_tree_layers.png) is drawn from the finished database.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, in r24's checkout with the
runs/signoff.csv that the sign-off had just written, passed with the record check
as well (1,305 s at 6 checks at a time, beside the own checks and the top-level
read):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sumbel_kou: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The main sign-off figures are given in the following table, with r23's and r21's.

=============================== ================ ================ ================
Figure                          r24              r23              r21
=============================== ================ ================ ================
Setup, func, SS                 +24.5 ps         +13.6 ps         +19.2 ps
Setup, shift, SS                +69.0 ps         +60.5 ps         +85.0 ps
Hold, FF                        +10.0 ps         +10.0 ps         +6.6 ps
Hold, SS / TT                   +16.1 / +15.4 ps +14.1 / +16.9 ps +7.8 / +15.8 ps
Port skew, clk, SS              22.7 ps          28.5 ps          35.9 ps
Clock slew, TT                  46.7 ps          43.0 ps          46.9 ps
Placed cells                    74,204           74,142           75,158
Cell area                       12,837.9 um2     12,886.7 um2     12,986.7 um2
Static drop, VDD (sign-off)     0.61%            0.61%            0.505%
Power on the workload           47.07 mW         48.51 mW         48.38 mW
  clock network                 6.20 mW          7.64 mW          7.50 mW
  registers                     10.91 mW         10.90 mW         10.90 mW
  combinational                 2.86 mW          2.85 mW          2.87 mW
  macros                        27.11 mW         27.11 mW         27.11 mW
DRC markers judged              0                0                0
=============================== ================ ================ ================

The worst setup path at SS runs from ``u_merge.node[2].u_node.read_slot`` into
``u_merge.node[5].u_node.slot[0].record[116]``, and the worst hold paths at FF are
scan shift links at +10.0 ps. The five worst paths of each sign-off timing report
are in runs/r24_worst_paths.txt.

Power: ``scripts/clock_power.tcl`` reads the clock network at 6.20 mW on r24's
finished database with its own extraction and workload activity, the sign-off's
figure, and 7.64 mW on r23's. The clock cells by role are given in the following
table (uW).

========================== ========= ========= ========= =========
Role                       r24 cells r24       r23 cells r23
========================== ========= ========= ========= =========
Tap chain buffers          20        206.5     22        206.2
Splits                     181       394.3     219       1,050.1
SRAM buffers               13        174.5     12        166.3
Gated subtree buffers      400       543.5     400       547.3
Ungated leaf buffers       465       3,861.9   466       4,579.3
Other tree buffers         62        836.0     62        897.7
Clock gates                98        57.2      100       56.3
Total                      1,239     6,073.9   1,281     7,503.2
========================== ========= ========= ========= =========

The ``BUFx8`` leaves save 0.72 mW in the leaf buffers themselves, and with their
lighter input load the clock slew repair made 38 fewer splits, which save 0.66 mW
more.

4 Own Checks
============

The own checks of ``make signoff`` on r24 gave the results of the following table.
Every check ran, and the rule check failed, so ``make signoff`` ended with its
error after the command's SIGNOFF PASS.

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
``rules-check``        fail    padding 0 of 27,500 cells, reserved tracks 0, abstract
                               0 of 62,590 shapes; clock layers 78 pieces on 40 of
                               313 nets
``reserved-drc``       pass    0 markers added by 690 wires on M6 and 966 on M7
``scan-shift``         pass    17 passed, 0 failed
``test``               pass    39 passed
``clock-report``       pass    8 SRAM clocks 92.7 to 107.3 ps ahead at SS
``hold-census``        ran     932 hold cells, 327 on scan links
``worst-paths``        ran     runs/r24_worst_paths.txt
``static-drop``        pass    3.87 mV on VDD, 2.98 mV on VSS at 0.63 V
====================== ======= =====================================================

.. code-block:: text

   check_rules: FAIL clock layers: 78 wires
   reserved_track_drc: PASS the wires on the reserved tracks add no marker
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead
   static_drop: PASS

The SRAM clocks at SS, from the clock report, against the mean of all ``clk``
registers:

.. code-block:: text

   macro                    arrival_ps   ahead_ps    slew_ps buffer_net
   u_bank_a_ram0.u_macro         193.7       94.7       26.1 clkbuf_sram_u_bank_a_ram0_u_macro_net
   u_bank_a_ram1.u_macro         195.7       92.7       27.6 clkbuf_sram_u_bank_a_ram1_u_macro_net
   u_bank_b_ram0.u_macro         187.0      101.4       26.8 clkbuf_sram_u_bank_b_ram0_u_macro_net
   u_bank_b_ram1.u_macro         188.5       99.9       27.2 clkbuf_sram_u_bank_b_ram1_u_macro_net
   u_meta_ram0.u_macro           181.0      107.3       34.1 clkbuf_sram_u_meta_ram0_u_macro_net
   u_meta_ram1.u_macro           184.4      104.0       42.2 clkbuf_sram_u_meta_ram1_u_macro_net
   u_suffix_ram0.u_macro         193.5       94.9       25.9 clkbuf_sram_u_suffix_ram0_u_macro_net
   u_suffix_ram1.u_macro         183.5      104.9       26.7 clkbuf_sram_u_suffix_ram1_u_macro_net

The hold census counts 932 hold cells (r23: 813, r21: 1,877): 327 on scan shift
links, 301 on register paths, 304 at ports and none on SRAM paths. Of the scan
links, 89 between differently gated flip-flops take 89 cells, 199 within one
gate's subtree take 199 and 41 on one leaf net take 41. The register paths take
148 cells more than in r23. Trial r23b, r22j's ``BUFx8`` tree through the ECO stage
of 3f01186 without the port path change, had 923 in all, so the rise comes with the
new tree rather than with the port path change. The port class keeps r23's 304.

The static drop at the specification's load gives 3.87 mV (0.61%) on VDD and
2.98 mV (0.47%) on VSS, with the cells from OpenSTA at SS and 8.20 mW in the macros.
The layout picture (runs/layout_6_final.png) is drawn from r24's finished database.
The signal route step of the route stage left a congestion report of OpenROAD's
global router in the checkout's root under an unreadable file name; it holds one
gcell of horizontal overflow and is not part of the build.


5 Port Paths and Package
========================

``make port-paths`` of commit 37988bc read r24's finished database as the ECO stage
does and set it beside r24's sign-off records. Every port path of every check
agrees to 0.00 ps, and each corner's reference register is the sign-off's own
(``u_suffix_cmp.win_sfx_req_word[77]`` at SS and
``u_merge.leaf[0].u_leaf.slot[1].entry[57]`` at FF for ``clk``):

.. code-block:: text

   == SS func hold
     837 port paths; 0 apart by more than 1 ps or starting elsewhere; largest difference 0.00 ps
   == FF func hold
     803 port paths; 0 apart by more than 1 ps or starting elsewhere; largest difference 0.00 ps
   == SS func setup
     1596 port paths; 0 apart by more than 1 ps or starting elsewhere; largest difference 0.00 ps
   == FF func setup
     1773 port paths; 0 apart by more than 1 ps or starting elsewhere; largest difference 0.00 ps
   port_paths: PASS every listed path within 1 ps

``make handoff HANDOFF_RUN=r24`` of commit 37988bc ran in a checkout of its own,
whose build folder takes r24's stage files by links and r24's stage stamps. Make
printed ``stage_stamp: views inputs changed`` and no other stage, wrote the views
again with the table models of commit c267ed1 (views step 135 s, the SS and FF
model sessions 652 and 681 s side by side) and built the package in 110 s. It ended
with its error on the clock layer rule (78 wires). That package's func and shift
SDC named ``u_emitter.base_copy[2]`` as the reference register of ``clk``: the
handoff script sourced the SDC without parasitics, as the flow's stages did up to
37f6e31. Commit 2e5f945 reads the views' extraction first, and ``make handoff``
of 2e5f945 in the same checkout, with the views current, built the package again.
The two manifests differ in the two SDC files only, which now name
``u_suffix_cmp.win_sfx_req_word[77]`` for ``clk`` in func mode, the sign-off's
register at SS. In shift mode they name ``u_window.skid_suffix[7]``: with the kit's
Liberty, the clock gates' conditional clock arcs leave the gated registers without
a clock in an OpenSTA session in shift mode, so the mean is taken over the ungated
ones, where the sign-off takes the same register as in func mode. The manifest
gives commit 2e5f945 and run r24.

``make top-read`` of 37988bc read the first package at 4 threads beside the own
checks and the release run, and passed all five parts in 2,050 s. The read takes
the block's constraints from the repository, so it holds for the second package.

.. code-block:: text

   condition and check                                        ports inf  out  worst diff  port
   constraints (no input driver, the constraints' load), setup   650   0    0        0.53  prdata[21]
   constraints (no input driver, the constraints' load), hold   650   2    0       -0.48  prdata[21]
   fast (input transition 12 ps, output load 2 fF), setup       650   0    0        0.25  prdata[21]
   fast (input transition 12 ps, output load 2 fF), hold        650   2    0       -0.23  prdata[21]
   middle (input transition 70 ps, output load 12 fF), setup    650   0    0        1.10  prdata[21]
   middle (input transition 70 ps, output load 12 fF), hold     650   2    0       -0.90  prdata[21]
   slow (input transition 250 ps, output load 40 fF), setup     650   0    0        4.03  scan_out[14]
   slow (input transition 250 ps, output load 40 fF), hold      650   2    0       -3.59  scan_out[14]
   0 port checks outside the tolerance
   Detailed router violations: 0 (report: 0 entries)
   Router's checker over the routed card read back: 0 violations
   Feedthroughs straight on their reserved track: 32 of 32 (straight guides: 32)
   integration check PASSED in 2050 s

Release 1.4's scalar models, read against r23's block with the same part 4 on a
package of r23's views, miss 10 ps on 1,274 port checks at the 70 and 250 ps
conditions, by up to 65.0 ps. ``scripts/integration_fault.py --fault table`` on
r24's package moved the SS model's setup tables of ``m_sorted_tready`` by 25 ps,
and part 4 failed and named the port:

.. code-block:: text

   fault table of m_sorted_tready: 2 setup tables moved by +25 ps, check exit status 1, port named in the report: yes
   fault case PASSED: the check failed on the seeded fault

6 Against Release 1.5's Targets
===============================

=========================================== ================== ================== ================== =========================
Figure (sign-off unless named)              r21                r23                r24                Release 1.5 target
=========================================== ================== ================== ================== =========================
Sign-off verdict                            PASS (28)          PASS (28)          PASS (28)          PASS: met
Setup at SS (ps)                            +19.2              +13.6              +24.5              at least +14.2: met
Hold at FF / SS / TT (ps)                   +6.6/+7.8/+15.8    +10.0/+14.1/+16.9  +10.0/+16.1/+15.4  at least 0: met
Port skew (ps)                              35.9               28.5               22.7               within 62.5: met
Power on the workload (mW)                  48.38              48.51              47.07              below r21's: met
  clock network / registers                 7.50 / 10.90       7.64 / 10.90       6.20 / 10.91
  combinational / macros                    2.87 / 27.11       2.85 / 27.11       2.86 / 27.11
Gated less ungated, SS, finished (ps)       -28.4              +12.6              +1.6               within 10: met
Hold cells (hold census)                    1,877              813                932                at most 1,000: met
  scan / register / port / SRAM             1154/266/457/0     347/153/304/9      327/301/304/0
Placed cells                                75,158             74,142             74,204             below r21's: met
Cell area (um2)                             12,986.7           12,886.7           12,837.9           below r21's: met
SRAM clocks ahead at SS (ps)                76.6 - 103.2       85.8 - 105.4       92.7 - 107.3       100 +/- 20: met
Clock wire pieces below M6, finished        159 on 46          90 on 41           78 on 40           see below
  left by the clock route                   98 on 42           90 on 41           78 on 40           at most 90: met
  added by the ECO stage                    61                 0                  0                  none: met
Scan shift, tests, static drop              pass               pass               pass               pass: met
Reserved-track deck                         pass               pass               pass               pass: met
Port paths, flow against sign-off (ps)      n/a                11.98 (r23b)       0.00               within 1: met
=========================================== ================== ================== ================== =========================

Every target of release 1.5 is met, and release 1.4's three pending rows
(``release_setup``, ``release_power`` and ``gated_balance``) are closed. The clock
layer rule of the requirements stays pending with r24's 78 pieces
(``clock_layers``).

7 Durations
===========

On the machine of 15 cores and 47 GB, at 8 threads a stage and with trials and
reports beside it, run r24 took 3 hours 17 minutes from its start at 17:36 to the
end of ``make signoff`` at 20:53: 2 hours 38 minutes to the views (18 minutes in the
global route stage, 23 in the signal route and 61 in the ECO stage's five rounds),
about 17 minutes in the sign-off command and 22 in the own checks. The views with
the table models took 14 minutes in the package's checkout, the package 110 s
after them, the release run 1,305 s at 6 checks at a time, and the top-level read
2,050 s at 4 threads, beside the own checks and the release run.
