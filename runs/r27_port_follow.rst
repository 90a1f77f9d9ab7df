=====================================================
r27 Trial: Clock Port Buffer on the Port Net's Path
=====================================================

Run r27 lays release 1.5 out with the clock port round of commit 610e1c6, in which
the buffer's net follows the port net's old path, and signs off both
configurations. It is ``make signoff`` of commit 610e1c6 in r26's build folder, at 8
threads a stage. make found every stage up to the threshold swaps (``5_eco_vt``)
up to date by the content of its inputs, built by r26 from d6fcb1e, and ran the
port round, the finishing stage, the views, the release's sign-off and own checks,
and beside them the rev2 chain on the new database. It is a trial and not a build
of record, which is one ``make signoff`` of one commit from an empty folder.

1 The Change
============

In r26 the port round left the new net ``clkbuf_port_clk_net`` with 11 clock wire
pieces below M6 (run record r26 Trial: Clock Port Buffer, section 3). The global
router gave the net new guides along y 131 to 133 um, where signal wires now take
M6 tracks, and the detailed router stepped down to M4 and M5 there. The port net's
own guides from the route stage ran along y 129.4 to 129.9 um, and its wire, which
the round removes, held M6 and M7 tracks there.

In commit 610e1c6 the round keeps the port net's guides before it changes the net,
and after global routing gives them to the buffer's net, with the global router's
guides only on the gcell of the buffer's output and a bridge on M6 and M7 from that
gcell to the nearest old guide (0.117 um here). The round then prints the nets it
routed that have wiring below M6 outside their pin access boxes.

Before the commit, two variants were routed from r26's ``5_eco_vt`` at 8 threads
with the port round's script:

- the port net's guides as above, by make in this folder (the first own check of
  r26's sign-off run, section 4 of its record, rebuilt the round when the script
  changed): 3 pieces below M6 left on the net, an M4 run
  of 0.31 um as drawn and two M5 pieces at x 128.0 to 128.3 um, y 129.4 um;
- the same guides grown by one gcell on each side, by OpenROAD outside make: 3
  pieces too, with a 3.9 um M4 run (centre line) at y 130.6 um, counted from the
  net's wire against its pin access boxes (the rule check was not run on it).

The first was kept. At x 128.1 um a VDD via stack runs from M1 to the M8 straps,
with landing pads on M6 at y 128.9, 129.4 and 129.9 um. The route stage's path
stepped round it on M6 at y 129.168 um, with M2 to M5 barred there (the clock
route's obstructions); on the routed database nothing bars M4 and M5, and the
router crosses under the stack on M4.

2 The Round
===========

Stage times in seconds at 8 threads: port round 1,036, finishing 365, views 196
and the two timing models 784 side by side. The port round's log:

.. code-block:: text

   eco_port: clk's net reaches clkbuf_0_clk/A at 60.0 ps, over 50 ps: clkbuf_port_clk takes its 2 sinks
   eco_port: pclk's net reaches clkbuf_0_pclk/A at 42.4 ps, within 50 ps, left as it is
   eco_port: clkbuf_port_clk at (123.174, 174.150) um, 2.5 um from the clk pin
   eco_port: clkbuf_port_clk_net follows the port net's 38 old guides, 6 at its driver, bridge 0.117 um
   [INFO DRT-0199]   Number of violations = 0.
   eco_port: 1 of the 2 routed nets have wiring below M6 outside their pin access boxes: clkbuf_port_clk_net
   eco_port: 1 clock port buffers added
   eco_port: clk reaches clkbuf_port_clk/A at 16.3 ps (flow limit 50, constraints 60)
   eco_port: clkbuf_port_clk_net reaches clkbuf_0_clk/A at 35.4 ps (flow limit 50, constraints 60)
   eco_port: pclk reaches clkbuf_0_pclk/A at 42.4 ps (flow limit 50, constraints 60)

The first variant's run before the commit, with the same script and input, gave the
same log lines and the same rule check count (81).

.. code-block:: text

   stage         cells    area_um2  ss_setup  ss_hold  ff_hold  buffers
   5_eco_vt      74204    12837.9   24.5      16.1     10.0     8296
   5_eco_port    74205    12838.1   28.3      15.8     10.0     8297
   6_final       74205    12838.1   28.3      16.6     10.0     8297

Figures are the flow's report on its own extraction, in ps.

3 Release Sign-off
==================

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its figures to runs/signoff.csv. Against r24: setup +28.3 ps
(+24.5), hold +10.0, +16.6 and +15.6 ps at FF, SS and TT (+10.0, +16.1, +15.4),
port skew of ``clk`` at SS 22.5 ps (22.7), register clock slew at TT 46.7 ps (46.7),
power on the workload 47.08 mW (47.07), clock network power 6.21 mW (6.20), 74,205
cells (74,204) and 12,838.1 um2 (12,837.9), static drop 0.61%, DRC 0 judged
markers, LVS passed. The worst setup path at SS runs from
``u_merge.leaf[5].u_leaf.read_slot[3]`` into ``u_merge.leaf[4].u_leaf.credit[2]``;
the worst paths of each report are in runs/r27_worst_paths.txt, written by
``scripts/worst_paths.py``. The sign-off's electrical slew items of this version
give no clock path figure: the clock report below stands for the constraints'
clock transition on clock pins.

4 Own Checks on the Release Database
====================================

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
rule check             fail    padding 0 of 27,500 cells, reserved tracks 0,
                               abstract 0 of 62,608 M6 and M7 shapes; clock layers
                               81 pieces on 41 of 314 nets (section 5)
reserved-track deck    pass    the wires on the reserved tracks add no marker
scan shift             pass    17 passed, 0 failed
tests                  pass    39 passed
clock report           pass    every clock network pin within 60 ps at TT, SS and
                               FF (20,824 pins on 1,242 nets; worst 46.7, 49.5 and
                               46.6 ps, all at register clock pins); 8 SRAM clocks
                               92.5 to 107.1 ps ahead at SS
hold census            ran     932 hold cells, as r24
static drop            pass    3.87 mV on VDD, 2.98 mV on VSS at 0.63 V
====================== ======= =====================================================

The clock report at SS:

.. code-block:: text

   clock_report: corner ss
   clock      pins    mean_ps     min_ps     max_ps  spread_ps
   clk       19233      289.6      261.9      323.6       61.7
   pclk        268      133.7      126.4      139.5       13.1
   register clock pins: worst slew 49.5 ps, 0 of 19501 over 60 ps
   clock network pins: 20824 on 1242 nets, worst slew 49.5 ps at u_merge.node\[2\].u_node.slot\[0\].record\[11\]$_DFF_P_/CLK, 0 over 60 ps
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead
   clock_report: PASS 20824 clock network pins within the constraints' 60 ps at ss

``clk``'s mean register arrival is 289.6 ps at SS, 220.8 at TT and 181.7 at FF, 1.2,
3.9 and 5.4 ps later than r24's (288.4, 216.9, 176.3), and 2.6, 2.3 and 2.0 ps
earlier than r26's.

5 Clock Wiring below M6
=======================

The rule check finds 81 pieces on 41 of 314 nets against r24's 78 on 40 of 313,
which the clock route leaves. The same copy of the check's script that lists every
piece, run on this database and on ``5_eco_vt``, finds r24's 78 pieces on both and
three more on ``clkbuf_port_clk_net``, under the VDD via stack of section 1:

.. code-block:: text

   clkbuf_port_clk_net on M4 at 127.968 129.408 128.280 129.432
   clkbuf_port_clk_net on M5 at 127.968 129.408 127.992 129.436
   clkbuf_port_clk_net on M5 at 128.256 129.408 128.280 129.436

The port net ``clk`` now runs 2.2 um on M7 from the pin to the buffer and has none.

6 Revision 0x02 on This Database
================================

The rev2 chain of ``make signoff`` ran beside the release's sign-off. The patch
script added 512 gates and 96 registers and removed 224 gates, as in r25b, and the
ECO stage's steps gave:

.. code-block:: text

   stage         cells    buffers  time_s
   5_rev2_patch  74627    8320     2633
   5_rev2        74676    8369     1512
   6_final       74676    8369      504

The repair step reroutes 193 nets, and its detailed route ended with 0
violations. The sign-off of revision 0x02:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 409 s
   SIGNOFF PASS sumbel_kou_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +24.1 ps (r25b: +21.1), hold +10.0, +12.5 and +14.1 ps at FF, SS and TT,
port skew 22.3 ps, register clock slew at TT 49.1 ps, power 47.17 mW (clock
network 6.23 mW), 71,358 synthesized and 74,676 placed cells and 12,916.1 um2.
The frozen check's exceptions of commit 80986e3 hold on this database unchanged.

Own checks on the rev2 database:

====================== ======= =====================================================
Check                  Result  Figures
====================== ======= =====================================================
rule check             fail    clock layers 81 pieces on 41 of 314 nets, as in the
                               release, so the ECO added none
reserved-track deck    pass    the wires on the reserved tracks add no marker
scan shift             pass    17 passed, 0 failed (19,587 scan flops)
four-state test        pass    1 passed, on the patched RTL
clock report           pass    every clock network pin within 60 ps at TT, SS and
                               FF (20,920 pins; worst 49.1, 57.5 and 46.6 ps, the
                               first two at ``u_apb.copy_malformed[18]``'s clock
                               pin on a ``pclk`` leaf net); 8 SRAM clocks 92.7 to
                               107.3 ps ahead at SS
hold census            ran     945 hold cells (release: 932)
static drop            pass    3.87 mV on VDD, 2.98 mV on VSS at 0.63 V
port paths             pass    every listed port path within 1 ps of the sign-off's
abstract difference    pass    outline and 674 pins the same as the release's; the
                               obstructions differ on M6 (65 rectangles only in the
                               release's, 1,409 only in rev2's) and M7 (87 only in
                               rev2's)
====================== ======= =====================================================

The worst paths of the rev2 sign-off are in runs/r27_rev2_worst_paths.txt.

The mutant probe of ``make signoff`` (sources only, the same as r25b's) caught the
4 mutants drawn in the patch's lines; over the whole RTL four of its six draws fell
below 85% (80% to 83.3%), as in r25b; the README lists it.

7 Not Run or Open
=================

- The clock layer rule stays pending, now with 81 pieces, and the target of no
  more clock wire pieces below M6 than the clock route leaves (78) is missed by 3.
- ``signoff run --release``, the package, the shift-mode models and the
  top-level read were not run on this database.
- The fault cases of ``make check-faults`` were not run on this database.
