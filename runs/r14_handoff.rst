==========================
r14 Hand-off Package Build
==========================

``make handoff`` built the package from run r14's finished database with the code
of commit 502b51c. The view scripts had changed since r14's own checkout, so the
views were written again from the same database: the abstract is now reduced to
covers below M6, and the Liberty models carry the block's derates, the shortest
outputs at FF and supply pins. The whole target took about 9.5 minutes, of which the
three view sessions took 134, 190 and 181 seconds (4 threads). The package is not
committed; make rebuilds it into build/handoff.

1 Manifest
==========

The manifest lists each file with its size and SHA-256 (cut to 16 digits here).

.. code-block:: text

   Sumbel-KOU hand-off package

   commit  502b51cabd3b27b8d8c890c39052b7d80c38d861
   run     r14; views and package by commit 502b51c from r14's finished database

   note    one extraction rule set in the kit, so the SS and FF SPEF are one extraction
   note    SRAM macros have a typical view only, so every timing figure that rests on them is an estimate
   note    the SS model gives each clocked output its longest path and the FF model its shortest, for setup at SS and hold at FF

   sumbel_kou.gds          138313618  7797f52bef5ba59e  layout, standard cells merged, SRAM macros as abstracts
   sumbel_kou.lef            2838869  57e4a3581fd66578  abstract: outline, pins, supply pins, obstructions, reserved tracks open
   sumbel_kou.def          123408448  725f0ef09febbcf4  placed and routed layout, the rule check's input
   sumbel_kou.v             11310847  76f7692f945ba822  gate netlist after scan insertion
   sumbel_kou_ss.lib          546428  3c64f9e60400a3fa  timing model, func mode, SS corner
   sumbel_kou_ff.lib          545216  d9e10f7e59bf1132  timing model, func mode, FF corner
   sumbel_kou_ss.spef      163475475  6f6c84dca5c767e7  parasitics for the SS corner
   sumbel_kou_ff.spef      163475475  6f6c84dca5c767e7  parasitics for the FF corner
   sumbel_kou_func.sdc        307423  e64e2aa80de824e4  constraints, func mode
   sumbel_kou_shift.sdc       293426  6e2f1af83f3ba5f1  constraints, scan shift mode
   rules/mfg_rules.py          13523  57674086edb4446c  generator of the manufacturability rules
   rules/mfg_rules.tcl         13761  2355b077bf54bf04  manufacturability rules, written by mfg_rules.py
   rules/check_rules.tcl       23743  cf575dc8e713f7ef  rule check script
   rules/check_report.txt       1117  c21347aa53555aa0  rule check of this package's DEF and LEF

2 Views
=======

The abstract written by OpenROAD held 3,341,304 obstruction rectangles. The compaction keeps 64,072 and checks its own output:

.. code-block:: text

   abstract_compact: M1       2329108 rectangles in       1 out  cover
   abstract_compact: M4        107158 rectangles in     555 out  cover
   abstract_compact: M5         43655 rectangles in     119 out  cover
   abstract_compact: M6         34383 rectangles in   34383 out  merged
   abstract_compact: M7         28373 rectangles in   28373 out  merged
   abstract_compact: total    3341304 rectangles in   64072 out
   abstract_compact: PASSED

The model corrections of each corner:

.. code-block:: text

   model_patch: 644 setup and 642 hold values, 2 checks added, 0 output tables, 2 supply pins     (SS)
   model_patch: 644 setup and 642 hold values, 2 checks added, 654 output tables, 2 supply pins   (FF)

The two added checks are the falling edges of ``rst_n`` and ``presetn``, which
the tool wrote without a check although the block times them.

3 Rule Check of the Package
===========================

The check passes padding, reserved tracks and the abstract, and fails on the
clock layers, as the rule check of the finished database does.

.. code-block:: text

   check_rules: padding             0 violations among 27500 padded cells
   check_rules: reserved track      0 shapes on or within spacing of a reserved M6 or M7 track
   check_rules: clock layers      583 wires off M6/M7 on 228 nets, of 763 clock nets above the leaf level (763 routed)
   check_rules: FAIL clock layers: 583 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 62758 M6 and M7 shapes
   check_rules: FAILED (1)

The package's reading at a chip top level is recorded in runs/r14_top_read.rst.
