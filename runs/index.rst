=================
Sumbel-KOU Runs
=================

1 Run Table
===========

Every implementation run that decided something is listed below, newest last.
Slack is at the slow corner (SS, 0.63 V, 100 C) unless stated, with 35 ps setup
and 10 ps hold uncertainty and 5% derates; hold is the worst of both corners.
Area is standard-cell area without the macros.

===== ================= ====== ================ =========== ============ ============ ========== ====== ============
Run   RTL               Depth  Stage reached    WNS (ps)    TNS (ps)     Hold (ps)    Overflow   DRC    Area (um2)
===== ================= ====== ================ =========== ============ ============ ========== ====== ============
r01   da32c74 and tree  16     synthesis        n/a         n/a          n/a          n/a        n/a    12,419
r02   da32c74 and tree  16     placement        -1,072.3    -2,438,931   -16.1 (FF)   n/a        n/a    14,424
r03   da32c74 and tree  16     placement        +57.7       0            -13.1 (FF)   n/a        n/a    not kept
r04   375918d           8      placement        +38.3       0            -14.1 (FF)   n/a        n/a    12,782
r05   375918d           8      clock tree       +19.8       0            -20.0 (SS)   n/a        n/a    14,464
r06   375918d           8      detailed route   not done    not done     not done     0 (final)  n/a    n/a
r07   7d5a084           8      global route     -17.2       -747.4       -10.5 (FF)   583        n/a    14,421
r08   7d5a084           8      GDS, views       +0.5        0            +9.6 (FF)    0          0      14,544
r09   7d5a084           8      GDS              -2.5        -4.6         +9.8 (FF)    0          0      14,546
r10   7d5a084           8      GDS, views       +5.5        0            +10.0 (FF)   0          0      14,547
r11   7d5a084           8      sign-off         +7.3        0            +10.1 (FF)   0          0      13,639
r11b  7d5a084           8      detailed route   -31.9       -1,637.2     -14.3 (SS)   0          0      13,617
r11c  7d5a084           8      clock reroute    not timed   not timed    not timed    n/a        0      13,617
r12   7d5a084           8      sign-off         -5.7        -24.2        +5.8 (FF)    0          0      13,622
r12d  7d5a084           8      ECO round        +5.8        0            +10.0 (FF)   0          0      13,629
r13   7d5a084           8      sign-off         +3.5        0            +10.0 (FF)   0          0      13,608
r13b  7d5a084           8      sign-off         +8.5        0            +9.6 (FF)    0          0      13,619
r14   7d5a084           8      sign-off         +8.5        0            +9.6 (FF)    0          0      13,619
r15   7d5a084           8      detailed route   not timed   not timed    not timed    n/a        0      not kept
r15s  7d5a084           8      clock tree       -10.0       -59.3        +9.5 (FF)    n/a        n/a    13,551
r15a  7d5a084           8      clock route      n/a         n/a          n/a          0          0      not kept
r15b  7d5a084           8      clock route      n/a         n/a          n/a          0          2,315  not kept
r15c  7d5a084           8      clock route      n/a         n/a          n/a          0          10,919 not kept
r15d  7d5a084           8      detailed route   n/a         n/a          n/a          0          412091 not kept
r15e  7d5a084           8      clock route      n/a         n/a          n/a          0          0      not kept
r15f  7d5a084           8      clock route      n/a         n/a          n/a          0          2,124  not kept
r15g  7d5a084           8      detailed route   -49.2       -1,678.7     +3.2 (FF)    0          0      13,574
r15h  7d5a084           8      detailed route   -37.8       -1,857.6     +4.1 (FF)    0          0      13,574
r16   7d5a084           8      detailed route   -11.6       -188.7       +0.8 (FF)    0          0      13,570
r17   7d5a084           8      sign-off         -6.9        -11.0        +10.0 (FF)   0          0      13,598
r17p1 7d5a084           8      clock route      +20.9 (grt) 0            +7.5 (FF)    0          2      not kept
r17p2 7d5a084           8      clock route      +14.1 (grt) 0            +6.7 (FF)    0          0      not kept
r17fa 7d5a084           8      clock route      +29.8 (grt) 0            +9.4 (FF)    0          0      not kept
r17fb 7d5a084           8      clock route      +30.5 (grt) 0            +9.9 (FF)    0          0      not kept
r17e  7d5a084           8      ECO round        -15.1       -458.9       -6.1 (FF)    n/a        28     not kept
r18   7d5a084           8      clock route      +29.8 (grt) 0            +9.4 (FF)    0          n/a    not kept
r18g  7d5a084           8      clock route      +29.8 (grt) 0            +10.0 (FF)   0          0      not kept
r19   7d5a084           8      detailed route   +11.6 (grt) 0            +10.0 (FF)   0          0      not kept
r20   7d5a084           8      sign-off         +10.1       0            +10.0 (FF)   0          0      12,992
r20b  7d5a084           8      sign-off         +21.1       0            +6.4 (FF)    0          0      12,992
r20sa 7d5a084           8      clock route      +28.6 (grt) 0            +9.8 (FF)    0          0      not kept
r20sb 7d5a084           8      detailed route   -24.1       -321.9       -8.0 (FF)    0          0      not kept
r20sc 7d5a084           8      detailed route   -36.8       n/a          -4.6 (FF)    0          0      not kept
r21   7d5a084           8      sign-off         +19.2       0            +6.6 (FF)    0          0      12,987
r21a  7d5a084           8      global route     +20.9 (grt) 0            +10.0 (FF)   0          n/a    not kept
r21b  7d5a084           8      global route     +20.0 (grt) 0            +10.0 (FF)   0          n/a    not kept
r21c  7d5a084           8      global route     n/a         n/a          n/a          0          n/a    not kept
r21d  7d5a084           8      clock route      +30.2 (grt) 0            +9.5 (FF)    0          0      not kept
r21e  7d5a084           8      clock route      +27.0 (grt) 0            +2.0 (FF)    0          0      not kept
r21f  7d5a084           8      global route     +11.6 (grt) 0            -4.4 (FF)    0          n/a    not kept
r21g  7d5a084           8      clock route      +20.9 (grt) 0            +10.0 (FF)   0          0      not kept
r22a  7d5a084           8      clock route      +28.8 (grt) 0            +10.0 (FF)   0          0      12,836 (grt)
r22b  7d5a084           8      clock route      +30.6 (grt) 0            +10.0 (FF)   0          0      12,894 (grt)
r22c  7d5a084           8      clock route      +18.6 (grt) 0            -5.5 (FF)    0          0      12,847 (grt)
r22d  7d5a084           8      clock route      +24.3 (grt) 0            +10.0 (FF)   0          0      12,851 (grt)
r22e  7d5a084           8      sign-off         +12.4       0            +10.0 (FF)   0          0      12,860
r22f  7d5a084           8      global route     +30.2 (grt) 0            +9.7 (FF)    0          n/a    12,843 (grt)
r22g  7d5a084           8      clock route      +30.2 (grt) 0            +10.0 (FF)   0          0      12,861 (grt)
r22h  7d5a084           8      clock route      +29.7 (grt) 0            +10.0 (FF)   0          0      12,869 (grt)
r22i  7d5a084           8      global route     +26.1 (grt) 0            +10.0 (FF)   0          n/a    12,858 (grt)
r22j  7d5a084           8      clock route      +23.7 (grt) 0            +10.0 (FF)   0          0      12,821 (grt)
r23   7d5a084           8      sign-off         +13.6       0            +10.0 (FF)   0          0      12,887
r23a  7d5a084           8      ECO round        +20.8       0            +10.0 (FF)   0          n/a    not kept
r23b  7d5a084           8      sign-off, part   +22.4       0            -0.03 (SS)   0          0      12,838
r24a  7d5a084           8      sign-off, part   +20.2       0            +9.8 (FF)    0          0      12,839
r24   7d5a084           8      sign-off         +24.5       0            +10.0 (FF)   0          0      12,838
r25a  7d5a084           8      sign-off         +24.5       0            +10.0 (FF)   0          0      12,838
r25a  rev2 patch        8      sign-off (rev2)  +17.8       0            +8.7 (FF)    0          0      12,925
r25b  7d5a084           8      sign-off         +24.5       0            +10.0 (FF)   0          0      12,838
r25b  rev2 patch        8      sign-off (rev2)  +21.1       0            +10.1 (FF)   0          0      12,916
r26   7d5a084           8      sign-off         +28.3       0            +10.0 (FF)   0          0      12,838
r27   7d5a084           8      sign-off         +28.3       0            +10.0 (FF)   0          0      12,838
r27   rev2 patch        8      sign-off (rev2)  +24.1       0            +10.0 (FF)   0          0      12,916
===== ================= ====== ================ =========== ============ ============ ========== ====== ============

Run r04 is the netlist synthesized before the last change to ``kou_merge_leaf.v``
in f65b24a, one leaf control term. Runs r05 and r06 are a second build of the
depth-8 RTL in a folder of its own, with the same flow scripts. Hold figures before the clock tree are with ideal clocks and are repaired
after it. r06 reached detailed routing with no global-route overflow left; the
detailed route had not ended when the table was written, so it has no figures.
Run r07 gives the clock-tree figures, since its global route stopped with overflow.
From r08 on, the slack figures are the flow's own after extraction, and the DRC
column counts the router's markers after the last routing step. The sign-off
command's own figures and its deck results are in the records. The flow scripts
of r08, r09 and r10 are those of commits 1d8c326, e5a33c8 with 26fbf7f, and
5e63795. Run r11 is ``make signoff`` on a clean checkout of commit 9499c42 with
build/ empty. Run r11b is a trial: r11's placement with an earlier version of the
same clock stage, routed with the clock guide rewrite of commit e8ccf55, without
ECO rounds. Run r11c reroutes r11b's upper clock nets that still leave M6 and M7,
in two passes with wider guides. Run r12 is ``make signoff`` on a clean checkout
of commit 8a0033e with build/ empty. Run r12d is a trial: one data round of the
new ECO script on r12's finished ECO database. Run r13 is ``make signoff`` on a
clean checkout of commit 1f69d55 with build/ empty.
Run r13b continues r13's build folder from the routed database with the ECO stage
of commit 4dec9c1, so it is not a clean build. Run r14 is ``make signoff`` on a
clean checkout of commit c77ac85 with build/ empty, and is the build of record; its
sign-off ended SIGNOFF PASS. Its hand-off views were written again from its finished
database by commit 502b51c, and its package was built again by commit 780465b for the
second top-level read (runs/r14_card_route.rst). That record also gives a trial on
r14's finished ECO database with stand-in wires on every reserved track, which the
detailed router passed with no violation, and was not kept. Trial r14e reroutes
r14's upper clock nets that leave M6 and M7 with the detailed router held to M6 and
M7; the router stopped (runs/r14_clock_layer_trial.rst).
Trial r15 routes the global route of r14's placement from the new global route
stage with the M6 keep-outs beside the power stacks' landings, without ECO rounds
(runs/r15_line_end_trial.rst).
Trial r15s runs the clock
stage of commit ad13895, which gives the metadata SRAMs a clock branch of their own,
on r14's placed database, and gives its stage figures (runs/r15_sram_clock.rst).
Trials r15a to r15h route the upper clock nets of r14's placement alone and then the
signals around them, from the global route database of trial r15
(runs/r15_clock_first_trials.rst). Their DRC column is the router's count when the
trial ended or was stopped. Run r16 is ``make signoff`` on a clean checkout of
aa6780c. It stopped in the first ECO round with DRT-1231, so r14 stays the build of
record (runs/r16_build.rst).
Run r17 is ``make signoff`` on a clean checkout of commit 896e75f; its sign-off
failed on setup (runs/r17_build_of_record.rst). Run r17b continues a copy of r17's
build folder in a clean checkout of the ECO stage's fixing commit, where make found
every stage up to the ECO stage's data rounds unchanged and ran only what followed
them; it is the build of record of release 1.1. Trials r17p1 and r17p2 space the clock
cells after the tree (runs/r17_room_trials.rst), trials r17fa and r17fb rebuild the
gated subtrees with fewer buffers (runs/r17_fewer_trials.rst), each from r16's
placement through global route and the clock session, with the slack of global route.
Trial r17e splits the first ECO clock round of r16's routed database into a clock
session under the clock obstruction and a signal session
(runs/r17_ecoclk_trials.rst).
Run r18 is ``make signoff`` on a clean checkout of commit 3273ecd, stopped in its
clock session; run r19, of 13fdcca, was stopped in its joining run; trial r18g runs
the clock slew repair on global-route parasitics from r18's clock stage database
(runs/r20_clock_slew_trials.rst). Run r20 is ``make signoff`` on a clean checkout
of fe201c4; its sign-off stopped on net names, and its slack figures from the route
stage on are timed with 400 gated clock nets unannotated. Run r20b continues a copy
of r20's build folder in a clean checkout of c1eca70, where make reran the finishing
stage and what follows it; it is the build of record of release 1.2
(runs/r20_build_of_record.rst). Trials r20sa, r20sb and r20sc act on the residue of
the clock session, from r19's clock stage database, r20's placement and r20's global
route
(runs/r20_clock_slew_trials.rst); r20sb's route-stage figures carry the same 400
unannotated nets.
Run r21 is ``make signoff`` on a clean checkout of 9ad1f1a with its own empty build
folder, in one go; it is the build of record of release 1.3
(runs/r21_build_of_record.rst). Trials r21a to r21g start from r20's placement or a
trial's clock stage database: r21a is r21's own flow to global route, r21b and r21c
choose the SRAM clock taps otherwise, r21d to r21f clone the clock gates down to the
leaf, and r21g cuts close pins' access boxes apart in r21's clock session
(runs/r21_clock_trials.rst).

Trials r22a to r22d start from r21's placement or r22a's clock stage database and
run to the clock session: r22a balances the clock gates by tap chains on their own
tree and orders the scan chains by clock group, r22b orders the chains only, r22c
checks clock slew on the saved global-route guides after the data repair, and r22d
checks before and after it, as commit 45ca80f does; that commit adds the gated
mean's offset and a timed aim of the SRAM clocks, which r22d had not. Run r22e is
``make signoff`` of commit d0661a0 from an empty build folder, a trial of the whole
flow and no build of record; r22f runs r22e's clock stage database through the
global route stage of commit c31a799, whose hold repair keeps the setup margin;
r22g and r22h run c31a799's clock stage with the global route stages of c31a799
and d533337 to the clock session; r22i and r22j, from r21's placement to global
route and the clock session, try smaller tap chain buffers and smaller leaf
buffers for clock power (runs/r22_clock_trials.rst).
Run r23 is ``make signoff`` on a clean checkout of 9c445af with its own empty build
folder, started at the beginning of a session and run in one go; it is the build
of record of release 1.4 (runs/r23_build_of_record.rst). Trial r23a runs the ECO
stage's data rounds and threshold round on r23's ``5_eco_1b`` database with a
setup margin of 20 ps in place of 10, and trial r23b the ECO and finishing stages of
3f01186 on trial r22j's routed database with ``signoff run --only
slack,power,clocks`` after them (runs/r23_build_of_record.rst, section 7).
Trial r24a runs the ECO and finishing stages of 37f6e31, whose repair stages read
the port paths as the sign-off does, on trial r22j's routed database, with the
same three sign-off groups after them (run record r24a Trial: Port Paths Timed
Alike in Flow and Sign-off).
Run r24 is ``make signoff`` on a clean checkout of 37f6e31 with its own empty build
folder, run in one go; it is the build of record of release 1.5, and its package
was built by ``make handoff`` of 37988bc on its finished database (run record r24
Build of Record).
Run r25a is ``make signoff`` of 5fdf815 on a clean checkout with its own empty
build folder: it rebuilt release 1.5 with r24's figures and signed it off, and its
rev2 stage stopped; the rev2 stage of e9aefd4 then ran on a copy of its database
and its sign-off failed on clock slew (run record r25a Trial: Release 1.5 Rebuilt
and the rev2 ECO).
Run r25b is ``make views`` of 5360348 in an empty build folder, rebuilding release
1.5 with r24's figures, then ``make signoff`` of f2475c3 in that folder: the release
signed off, and revision 0x02 with the snapshot acknowledge set in reset was laid
out by the rev2 stage and signed off after its frozen exceptions were corrected
(run record r25b Trial: Revision 0x02 with the Snapshot Acknowledge Set in Reset).
Run r26 is ``make`` of d6fcb1e's clock port round in an empty build folder to the
finished database; ``make signoff`` of d6ef6c8 later signed its release off, and
was stopped before its own checks and rev2 chain ended (run record r26 Trial: Clock
Port Buffer). Run r27 is ``make signoff`` of 610e1c6 in r26's folder, from the port
round on, with the buffer's net on the port net's old guides: both configurations
signed off (run record r27 Trial: Clock Port Buffer on the Port Net's Path).
runs/signoff.csv holds the main figures of the last whole run, written
by ``signoff run --record``.

2 Records
=========

Each record below gives the tool's own lines, the diagnosis and what followed.

.. toctree::

   r01_trial_synthesis
   r02_scan_enable
   r04_depth8_placement
   r07_trunk_overflow
   r08_first_gds
   r09_eco_slew_stream
   r10_signoff_run
   r11_clock_rework
   r12_build_of_record
   r13_build_of_record
   r13_handoff
   r13_top_read
   r14_build_of_record
   r14_handoff
   r14_top_read
   r14_card_route
   r14_clock_layer_trial
   r15_line_end_trial
   r15_sram_clock
   r15_clock_first_trials
   r16_build
   r17_build_of_record
   r17_room_trials
   r17_fewer_trials
   r17_ecoclk_trials
   r20_clock_slew_trials
   r20_build_of_record
   r21_clock_trials
   r21_build_of_record
   r22_clock_trials
   r23_build_of_record
   r24a_port_paths
   r24_build_of_record
   r25a_rev2_trial
   r25b_rev2_presetn
   r26_clock_port
   r27_port_follow
   throughput
   own_check_faults
