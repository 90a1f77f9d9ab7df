=================================
r26 Trial: Clock Port Buffer
=================================

Run r26 rebuilds release 1.5 with the clock port round of the ECO stage (Sumbel-KOU
Specification, section 12), from an empty build folder at 8 threads a stage, with
the scripts of commit d6fcb1e. The stages up to the threshold swaps were started
before that commit with the same scripts and constraints in the working tree; the
constraints' change there only names the clock transition (60 ps, as before). It is
a trial: it reached the finished database and the GDS, and no views, sign-off run
or package were made from it.

1 The Miss
==========

The constraints set a clock transition of 60 ps on clock paths, and it applies at
every corner. The clock stage and the ECO clock rounds size and split clock nets
by their driver, and a clock port's own net has none in the block, only the
constraints' driving cell. ``clk``'s net runs from the pin on the north edge to the
root buffers of its tree near the middle of the logic, about 45 um down.

``scripts/clock_report.tcl`` of commit d6fcb1e checks every pin of both clock
networks against the constraints' limit at each corner. On this run's database
before the port round (``5_eco_vt``, whose stages gave r24's figures) it failed at
SS:

.. code-block:: text

   clock_report: corner ss
   register clock pins: worst slew 49.5 ps, 0 of 19501 over 60 ps
   clock network pins: 20823 on 1241 nets, worst slew 60.0 ps at clkbuf_0_clk/A, 1 over 60 ps
   clock_report: FAIL clkbuf_0_clk/A at 60.0 ps, over the constraints' 60 ps at ss
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead
   Error: clock_report.tcl, 204 clock_report: 1 clock pins over the constraints' clock transition at ss

At TT the same database passed, worst 46.7 ps. The report's figure is the flow's
extraction; the sign-off's extraction of the rev2 database of r25b read
60.43 ps at the same pin.

2 The Round
===========

Stage times in seconds at 8 threads: synthesis 45, floorplan 29, global placement
756, detailed placement 107, clock tree 1,150, global route 1,467, clock route 585,
signal route 2,270, joining route 792, ECO rounds 644, 826, 2,175, 1,018 and 246,
port round 881, finishing 317.

The port round's log:

.. code-block:: text

   eco_port: clk's net reaches clkbuf_0_clk/A at 60.0 ps, over 50 ps: clkbuf_port_clk takes its 2 sinks
   eco_port: pclk's net reaches clkbuf_0_pclk/A at 42.4 ps, within 50 ps, left as it is
   eco_port: clkbuf_port_clk at (123.174, 174.150) um, 2.5 um from the clk pin
   [INFO DRT-0199]   Number of violations = 0.
   eco_port: 1 clock port buffers added
   eco_port: clk reaches clkbuf_port_clk/A at 16.3 ps (flow limit 50, constraints 60)
   eco_port: clkbuf_port_clk_net reaches clkbuf_0_clk/A at 40.1 ps (flow limit 50, constraints 60)
   eco_port: pclk reaches clkbuf_0_pclk/A at 42.4 ps (flow limit 50, constraints 60)

The two sinks are ``clkbuf_0_clk`` and ``clkbuf_regs_0_clk``. The legalizer moved the
buffer 0.4 um and no other cell.

.. code-block:: text

   stage         cells    area_um2  ss_setup  ss_hold  ff_hold  buffers
   5_eco_vt      74204    12837.9   24.5      16.1     10.0     8296
   5_eco_port    74205    12838.1   28.3      15.6     10.0     8297
   6_final       74205    12838.1   28.3      15.9     10.0     8297

Figures are the flow's report on its own extraction, in ps.

3 Checks Run on the Finished Database
=====================================

The clock report of commit d6fcb1e, one session a corner (the script run directly,
as ``make clock-report`` does):

.. code-block:: text

   clock_report: corner tt
   clk       19233      223.1      201.4      248.8       47.4
   clock network pins: 20824 on 1242 nets, worst slew 46.7 ps at ..._DFF_P_/CLK, 0 over 60 ps
   clock_report: PASS 20824 clock network pins within the constraints' 60 ps at tt
   clock_report: corner ss
   clk       19233      292.2      265.2      325.4       60.2
   clock network pins: 20824 on 1242 nets, worst slew 49.5 ps at ..._DFF_P_/CLK, 0 over 60 ps
   clock_report: PASS 8 SRAM clocks within 100 +/- 20 ps ahead
   clock_report: PASS 20824 clock network pins within the constraints' 60 ps at ss
   clock_report: corner ff
   clk       19233      183.7      165.5      209.5       44.0
   clock network pins: 20824 on 1242 nets, worst slew 46.6 ps at ..._DFF_P_/CLK, 0 over 60 ps
   clock_report: PASS 20824 clock network pins within the constraints' 60 ps at ff

``clk``'s mean register arrival is 3.8 ps later than r24's at SS (288.4 ps), 6.2 ps
at TT and 7.4 ps at FF; the spread at SS is 60.2 ps (r24: 62.2). The SRAM clocks
are 91.8 to 106.4 ps ahead of the registers' mean at SS (r24: 92.7 to 107.3).
``pclk``'s figures are r24's.

The rule check of ``make final``:

.. code-block:: text

   check_rules: padding             0 violations among 27500 padded cells
   check_rules: reserved track      0 shapes on or within spacing of a reserved M6 or M7 track
   check_rules: clock layers       89 wires off M6/M7 on 41 nets, of 314 clock nets above the leaf level (314 routed)
   check_rules: FAIL clock layers: 89 wires

r24 had 78 pieces on 40 of 313 nets. A later count by net, with a copy of the
check's script that lists every piece in place of the first ten, on this database
and on its ``5_eco_vt`` (r24's routing), found the 11 added pieces all on the new net
``clkbuf_port_clk_net``: four M4 runs of 0.74 to 2.65 um and seven short M5 pieces,
at the root buffer's input (x 123 to 126 um), half-way between the sinks (x 135 to
139 um) and at the register root buffer's input (x 143 to 146 um). The global
router's new guides for that net ran along y 131 to 133 um, where signal wires
now take M6 tracks, not along the port net's old path at y 129.4 to 129.9 um.

The clock report's cases of ``make check-faults`` (``pytest -k clock_report`` with
the finished database of r26) passed, 3 of 3 in 291 s: the good database passes
both checks, an SRAM clock moved onto a register leaf net fails the SRAM target,
and ``clkbuf_0_clk`` swapped to a ``BUFx2`` fails the new check:

.. code-block:: text

   clock network pins: 20824 on 1242 nets, worst slew 75.0 ps at clkbuf_1_1__f_clk/A, 3 over 60 ps
   clock_report: FAIL clkbuf_sram_branch_1/A at 74.92 ps, over the constraints' 60 ps at ss
   clock_report: FAIL clkbuf_1_1__f_clk/A at 75.03 ps, over the constraints' 60 ps at ss
   clock_report: FAIL clkbuf_1_0__f_clk/A at 75.03 ps, over the constraints' 60 ps at ss

The other cases of ``make check-faults`` were not run.

The layout picture is runs/r26_layout.png.

4 Not Run
=========

The views, the other own checks (scan shift, hold census, static drop,
reserved-track deck, port paths, worst paths), the rev2 chain on this database and
the package were not run to an end. At the start of the next session ``make
signoff`` of commit d6ef6c8 in the same folder found every stage up to date, wrote
the views and ran ``signoff run`` on this database:

.. code-block:: text

   SIGNOFF PASS sumbel_kou: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +28.3 ps, hold +10.0 ps at FF, 47.08 mW, 74,205 cells and
12,838.1 um2. The sign-off's electrical slew items of this version name no clock
path figure (worst at SS ``_091264_/A`` 0.2767 ns against 0.32 ns). The clock
port round's script then changed in the checkout (r27), and the first own check's
make began to rebuild the round. The sign-off target, its loop of own checks and
the rev2 chain (in its ECO step) were stopped; that make was left to run, and
rebuilt the round, the finishing stage and the views with the changed script (the
first variant of r27's record). No own check ran on this database, and the run's
record of runs/signoff.csv was not kept. Of the databases signed off up to r26, those of r24 and r25b carry the miss
of section 1.
