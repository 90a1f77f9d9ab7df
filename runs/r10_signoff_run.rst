==============================
r10 Routed Design and Sign-off
==============================

Run r10 is the build of record. It continues the r08 database from detailed
routing (5_route.odb) with the ECO stage of commit 5e63795 (two rounds, one
session each, each saved before extraction) and the GDS stream of commit 46bede9.
The stage summaries give the following figures.

.. code-block:: text

   stage                    5_route   5_eco_1   5_eco
   cells                    87456     87686     87692
   buffers                  21232     21462     21468
   ss_setup_wns_ps          -30.4     -2.5      5.5
   ss_setup_tns_ps          -959.0    -4.6      0.0
   ff_hold_wns_ps           1.1       9.8       10.0

The first round repaired 5 slew misses, the setup paths and the hold paths, and
routed 1,906 nets again. The second repaired the 2.5 ps left and routed 36 nets.
Both detailed routes ended with no violation.

The whole ``signoff run`` (``--record``, 8 threads) on the database with its
patches kept passed routing (0 router markers) and every judged rule of the kit's
DRC deck, on 90 of the die's 450 windows. The layout comparison found 2 M2 pieces
missing from the GDS, at two wires that were a 3 nm stub alone, which the stream
then wrote as a single point. With those stubs written as boxes, the layout
comparison passed (7 of 7 items), and the final stage was run again to stream the
GDS so.

The whole run on the restreamed GDS ended as follows. Every check but clocks
passed, drc and lvs included. The pending list was written during this run, so
the verdict line reads FAIL and not OPEN.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 109.36 ps (at most 60), merge_a0_ce$_SDFF_PP0_/CLK; 15 of 19501 pins over
         fail slew/shift/TT: 109.36 ps (at most 60), merge_a0_ce$_SDFF_PP0_/CLK; 15 of 19501 pins over
   SIGNOFF FAIL sumbel_kou (not signed off): 27 passed; failed: clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

A run of the clocks check alone, with the pending list in place, reads the two
misses as open:

.. code-block:: text

   OPEN  clocks       14 of 16 items passed
   SIGNOFF PARTIAL sumbel_kou (not signed off): 0 passed; open: clocks

The deck ran on 90 of the die's 450 windows and found no marker in a judged rule
(40,981 markers in 13 rules that stock blocks also break are not judged). The run
wrote its main figures to runs/signoff.csv (``--record``).

Sign-off's main figures are given in the following table.

=================================== ==================================
Figure                              Value
=================================== ==================================
setup slack, func, SS               +5.5 ps
setup slack, shift, SS              +61.1 ps
hold slack, worst corner (FF)       +10.0 ps
port skew, clk at SS                26.0 ps (limit 62.5 ps)
clk insertion delay, mean at SS     269.8 ps
clk skew                            80.6 ps
clock slew at TT                    109.4 ps at 15 of 19,501 pins
static IR drop                      0.64% (4.5 mV)
power on the workload               48.9 mW, 27.1 mW of it in the macros
die                                 247.296 x 176.640 um
utilization (cells, taps, macros)   65.2% of the core
placed cells                        87,692
signal wire                         786 mm, 1,033,870 vias
=================================== ==================================

The project's own checks on the same layout gave these results:

* Rule check: 0 padding violations among 27,500 padded cells, 0 shapes on or
  within spacing of a reserved M6 or M7 track, power included, and 1,319 clock
  wire pieces off M6/M7 on 371 of the 739 clock nets above the leaf level. The
  abstract LEF blocks none of the reserved tracks (60,489 M6 and M7 shapes).
* Scan shift through all 16 chains on the final netlist: 17 passed, 0 failed,
  19,491 scan flip-flops, chains of 1,281 to 1,282 flip-flops and one of 264 on
  ``pclk``.
* SLVT share 0.8% of cells.

The clock slew and the clock layers stay open (signoff/pending and the README).
