=======================================================
r24a Trial: Port Paths Timed Alike in Flow and Sign-off
=======================================================

Trial r23b of release 1.4 failed hold at SS by 0.03 ps on one path, from
``scan_in[10]`` to ``u_merge.leaf[6].u_leaf.slot[3].entry[120]$_DFF_P_/SI``. The
flow's ECO stage had read the same path on the same database at +11.9 ps and left
it alone, since its hold repair works to +10 ps. This record gives the cause, the
fix of commit 37f6e31 and trial r24a, which runs the fixed ECO and finishing stages
on the routed database of trial r22j, as r23b did.

1 Cause
=======

The SDC counts every port budget from the clock pin of one register, which the
sign-off helper's ``at_mean_arrival`` chooses as the register nearest the mean
clock arrival when the SDC is sourced. Three things differed between the sign-off's
sessions and the flow's.

* The sign-off sources the SDC on the extracted layout. Every flow stage after the
  tree sourced it right after opening its database, before any parasitics were
  read or estimated, so the choice was made on clock arrivals without wires.
* The sign-off times one corner a session and chooses a register for each corner.
  The flow loads SS and FF together under one SDC, and ``at_mean_arrival`` then
  chooses one register for both.
* The SDC's ``set_load`` is timed wrongly until the parasitics are read again after
  it (the sign-off's own note on the helper).

The hold repair itself reads both corners and every mode of scan control (the flow
leaves ``scan_en`` and ``scan_mode`` free), and the input drivers and loads were
the same in both. The reference registers read on r23b's finished database show
the first difference. The flow's choice arrives 12.0 ps later at SS (early arrival)
than the sign-off's, which is the gap on every hold path from an input:

=========== ======================================== ============ ============
Reading     Reference register of ``clk``            SS early ps  FF early ps
=========== ======================================== ============ ============
Sign-off    ``u_merge.leaf[1]...entry[74]`` at SS,    245.1        152.9
            ``m_sorted_tdata[15]`` at FF
Flow, 1.4   ``mrg_sfx_rsp_less``                     257.1        158.5
=========== ======================================== ============ ============

2 Fix
=====

Commit 37f6e31 changes the flow's sessions, not the margins.

* Every stage after the tree sources the SDC once its parasitics are in and reads
  them again after it (``stage::constrain_after``): the routed SPEF in the route,
  ECO and finishing stages and in the views, the placement estimate in the clock
  and global route stages.
* The stages on the routed layout (the joining route step, the five ECO rounds and
  the finishing stage) load SS and FF as two OpenSTA modes with one scene each, and
  source the SDC once for each mode, so each corner counts its port budgets from
  its own register, as the sign-off does. OpenSTA's repair reads every scene of
  every mode.
* Where the SDC asks for a reference register, the flow's library answers with
  ``stage::port_reference``. It finds each corner's own choice as the sign-off's
  session would and, in a mode of one corner, returns exactly that register. The
  stages before routing keep both corners in one mode, and there it returns the
  register nearest every corner's choice (1.55 ps from it on r23b's database).

3 Flow against Sign-off on r23b's Database
==========================================

``scripts/port_paths.tcl`` opens a routed database as the ECO stage does and writes
every endpoint's worst path at each corner, and ``scripts/port_paths.py`` sets the
port paths beside the slack records of a sign-off run on the same database (its
``timing/MODE/CORNER/sta.tsv``), the 20 worst of each check in a table and the
largest difference over all. Both ran on r23b's finished database and its sign-off
run. The three readings of the flow are release 1.4's session (SDC first), the SDC
after the parasitics with one register for both corners, and the fixed session.
The largest differences are given in the following table.

=================== ======= ================ ================ =============
Check               Port    Release 1.4      After parasitics Fixed session
                    paths   session (ps)     one register     (37f6e31)
=================== ======= ================ ================ =============
SS setup, func      1,592   5.28             0.14             0.00
SS hold, func       869     11.98            0.19             0.00
SS hold, shift      869     11.98            0.19             0.00
FF setup, func      1,773   6.60             1.99             0.00
FF hold, func       785     5.56             1.93             0.00
FF hold, shift      785     5.56             1.93             0.00
=================== ======= ================ ================ =============

The lines of ``scripts/port_paths.py`` for the path that failed:

.. code-block:: text

   release 1.4 session, SS func hold
        -0.03     11.94  +11.97  scan_in[10] -> u_merge.leaf[6].u_leaf.slot[3].entry[120]$_DFF_P_/SI  MISS
   fixed session, SS func hold
        -0.03     -0.03   +0.00  scan_in[10] -> u_merge.leaf[6].u_leaf.slot[3].entry[120]$_DFF_P_/SI
   fixed session, FF func hold
         7.91      7.91   +0.00  scan_in[10] -> u_merge.leaf[6].u_leaf.slot[3].entry[120]$_DFF_P_/SI

The script fails when a listed path differs by more than 1 ps or starts elsewhere.
It failed on both older readings (120 and 60 of the 120 listed paths) and passed
on the fixed one.

Not compared: the sign-off's scan shift setup paths, because the flow's repair
stages time the functional period only and the shift period is 10 ns; hold does not
depend on the period, so the functional reading stands beside the shift hold paths.
TT is timed by the sign-off only.

4 Trial r24a
============

Trial r24a runs the five ECO rounds and the finishing stage of commit 37f6e31 on
trial r22j's routed database (r22j is commit 73fd299's flow through routing, with
``BUFx8`` leaf buffers), as trial r23b ran those of 3f01186, at 6 threads. Then
``signoff run --only slack,power,clocks`` ran with its own output folder, and
``scripts/port_paths.tcl`` read the finished database as the ECO stage does.

* The sign-off ended ``SIGNOFF PARTIAL`` with all three groups passing: slack 45
  of 45 items, power 4 of 4, clocks 16 of 16.
* Hold is met at every corner and mode: +12.4 ps at SS, +13.4 ps at TT and +9.8 ps
  at FF. The path from ``scan_in[10]`` that failed in r23b reads +72.2 ps at SS,
  after the first data round's hold repair read it below its 10 ps margin.
* ``scripts/port_paths.py`` on the finished database and the trial's sign-off run
  passed: every port path of every check (859 and 796 hold, 1,597 and 1,773 setup
  at SS and FF) differs by 0.00 ps, and each corner's reference register is the
  sign-off's own (``u_merge.leaf[0].u_leaf.slot[4].entry[49]`` at SS,
  ``u_merge.node[5].u_node.slot[0].record[20]`` at FF for ``clk``).

The trial against r23b is given in the following table.

=================================== ============ ============
Figure (sign-off unless named)      r23b         r24a
=================================== ============ ============
Setup at SS, func                   +22.4 ps     +20.2 ps
Hold at SS                          -0.03 ps     +12.4 ps
Hold at TT                          +6.9 ps      +13.4 ps
Hold at FF                          +7.9 ps      +9.8 ps
Power on the workload               47.07 mW     47.07 mW
Clock network power                 6.20 mW      6.20 mW
Cells after finishing (flow)        74,202       74,204
Hold cells of the data rounds (log) 66 and 1     68 and 1
Gated against ungated, SS (own)     +1.8 ps      +1.8 ps
ECO rounds' run time (flow logs)    2,865 s      3,933 s
=================================== ============ ============

The two SDC readings a round and the two modes make the ECO rounds 37% longer.
``scripts/clock_net_slew.tcl`` gave the gated registers' mean at SS on the
finished database (289.2 against 287.4 ps).
Trial r24a was not taken beyond the finishing stage: the equiv, structure, layout
and rule checks were not run on it, and the build of record r24 judges the change
from an empty build folder.
