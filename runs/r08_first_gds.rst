=======================
r08 First Routed GDS
=======================

The depth-8 build of run r07 was continued from its placement with the clock tree
built without the non-default rule (commit 37997aa) and the ECO stage called by its
global name (commit 1d8c326). It is the first build of the design through detailed
routing, the ECO round, fill, GDS and the hand-off views, all made by ``make
views``. The stage summaries give the following figures at the slow corner (SS) and
the fast corner (FF).

.. code-block:: text

   stage                    4_cts    5_global_route  5_route   5_eco
   cells                    86516    87456           87456     87679
   buffers                  20292    21232           21232     21455
   fast_vt_percent          0.1      0.8             0.8       0.8
   cell_area_um2            14421.1  14521.6         14521.6   14544.4
   core_utilization_percent 64.6     64.8            64.8      64.9
   ss_setup_wns_ps          -17.2    21.2            -30.4     0.5
   ss_setup_tns_ps          -747.4   0.0             -959.0    0.0
   ss_hold_wns_ps           16.2     22.6            5.6       14.7
   ff_hold_wns_ps           -10.5    3.8             1.1       9.6

Global routing ended with no overflow on any layer (M6 12.2% and M7 2.1% used).
The repair on global-route parasitics closed setup with its 30 ps margin, mostly by
664 swaps to SLVT, and added 226 hold buffers. Detailed routing took 40 minutes and
19 GB on 8 threads and ended with no violation after four iterations (32,650,
3,951, 2,554, 36, 0). The antenna check found no violation.

With extracted parasitics the slow corner lost 52 ps against the global-route
estimate. The worst path runs from a merge node's ``read_slot`` through the
comparison of the next level to ``u_merge.node[4].u_node.slot[0].record[83]``, with
1.17 ns of logic and the capture clock 52 ps earlier than the launch clock.

.. code-block:: text

   293.7  clock network delay (propagated)
   ...
   1466.7 data arrival time
   241.6  clock network delay (propagated), capture
   -30.4  slack (VIOLATED)

The ECO round read the extracted parasitics, resized 7 cells and swapped 2 pins for
setup, added 223 hold buffers, and routed the 1,740 nets on changed or moved cells
again in 18 minutes with no violation left. Extracted again, setup met at +0.5 ps
and hold at +9.6 ps (FF).

The finished database still has about 60 pins over the 320 ps slew limit, for
example ``place8334/A`` at 353.6 ps, on long nets that met the limit with
global-route parasitics (none at global route, 57 after detailed routing, 70 after
the ECO). The ECO round now runs ``repair_design`` ahead of timing repair
(commit e5a33c8), and run r09 repeats the ECO stage with it.

Not yet judged on this database when the record was written: the whole sign-off
run, the rule check on the routed layout and the delivered abstract, and the scan
shift simulation.
