==========================
r13 Hand-off Package Build
==========================

``make handoff`` built the package from run r13's finished database and views with
the code of commit 4dec9c1, in 3 minutes 7 seconds. The rule check of the package
reads the package's own DEF over the kit's LEF and the package's abstract LEF.
The package is not committed; make rebuilds it into build/handoff.

1 Manifest
==========

The manifest lists each file with its size and SHA-256 (cut to 16 digits here).

.. code-block:: text

   Sumbel-KOU hand-off package
  
   commit  4dec9c11c050413dfb81eee934481e4fa34c7b1a
   run     r13, clean build of 1f69d55
  
   note    one extraction rule set in the kit, so the SS and FF SPEF are one extraction
   note    SRAM macros have a typical view only, so every timing figure that rests on them is an estimate
  
   sumbel_kou.gds             138191612  6c2dc21bea17f4a1  layout, standard cells merged, SRAM macros as abstracts
   sumbel_kou.lef             144809525  f7a52b980bfbbfa9  abstract: outline, pins, supply pins, obstructions, reserved tracks open
   sumbel_kou.def             123336048  42dbb91d3a0f4bb9  placed and routed layout, the rule check's input
   sumbel_kou.v                11303946  65a5e94407bfd221  gate netlist after scan insertion
   sumbel_kou_ss.lib             546282  b5db3f1a3f29b5ca  timing model, func mode, SS corner
   sumbel_kou_ff.lib             544712  b4973ae2a84f4950  timing model, func mode, FF corner
   sumbel_kou_ss.spef         163337173  3006406be75f728d  parasitics for the SS corner
   sumbel_kou_ff.spef         163337173  3006406be75f728d  parasitics for the FF corner
   sumbel_kou_func.sdc           287550  6b548f1a637eb5c7  constraints, func mode
   sumbel_kou_shift.sdc          293426  6e2f1af83f3ba5f1  constraints, scan shift mode
   rules/mfg_rules.py             13523  57674086edb4446c  generator of the manufacturability rules
   rules/mfg_rules.tcl            13761  2355b077bf54bf04  manufacturability rules, written by mfg_rules.py
   rules/check_rules.tcl          23722  117cb7789b208446  rule check script
   rules/check_report.txt          1116  b5a98ae9ec9d09ec  rule check of this package's DEF and LEF

2 Rule Check of the Package
===========================

The check passes padding, reserved tracks and the abstract, and fails on the
clock layers, as the rule check of the finished database does.

.. code-block:: text

   check_rules: padding             0 violations among 27500 padded cells
   check_rules: reserved track      0 shapes on or within spacing of a reserved M6 or M7 track
   check_rules: clock layers      553 wires off M6/M7 on 224 nets, of 759 clock nets above the leaf level (759 routed)
   check_rules: FAIL clock layers: 553 wires
   check_rules: abstract LEF       0 reserved tracks blocked, in 62649 M6 and M7 shapes
   check_rules: FAILED (1)

3 Not Done
==========

The reading of the package at a chip top level is recorded in runs/r13_top_read.rst:
the four blocks link and every port has its arcs, but the models carry VDD and VSS as
signal pins, the models are optimistic on the inputs, and the route over the blocks
has no result. The SS and FF SPEF are one extraction, since the kit has one rule set.
