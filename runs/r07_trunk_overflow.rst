=====================================
r07 Global Route Overflow on Trunks
=====================================

The first full build of commit 7d5a084 (merge tree one cycle faster, ECO stage
added) ran from synthesis through the clock tree without trouble. Synthesis gave
71,114 cells, and the floorplan sized the die to 247.296 by 176.640 um at 55.3%
utilization. The stage summaries give the following figures.

.. code-block:: text

   stage                    3_place       4_cts
   cells                    71951         86516
   buffers                  6071          20292
   core_utilization_percent 59.6          64.6
   ss_setup_wns_ps          0.6           -17.2
   ss_setup_tns_ps          0.0           -747.4
   ff_hold_wns_ps           -13.2         -10.5

Hold repair after the tree found 11,913 endpoints and inserted 11,368 buffers,
most of them on the short scan paths between neighbouring flip-flops, which the
flow times with ``scan_en`` free.

Global routing then did not converge. After 100 extra iterations (about 50
minutes) the router disabled the non-default rule on 13 trunk nets and started
again. A second build from the same synthesis with the routability mode of global
placement turned on showed the same behaviour, so the placement mode was not the
cause.

A global route of the clock-tree database with five iterations gave the following
report. Overflow sits only on M6 and M7, which are 10% and 3% used.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              584909         58051            9.92%             5 /  1 / 381
   M7              584625         17783            3.04%             2 /  6 / 201
   Total          4806771       1393024           28.98%             8 /  7 / 583

   srcs: net:clknet_0_u_merge.leaf\[2\].u_leaf.slot\[7\].slot_clk ...
   comment: capacity:17 usage:203 overflow:186

About 20 global-route cells over the merge leaves held usage near 205 against a
capacity of 17 to 26. Their nets are the roots of the 80 gated subtrees of the leaf
and node slots, which carry the tree builder's double-spacing rule and are held to
M6 and M7 above the leaf level. With the rule removed from the 168 nets that had
it, the same database routed globally with no overflow on any layer (M6 12.2%, M7
2.1% used).

The tree is now built with ``-apply_ndr none``, and the build continues from the
clock tree in run r08. The placement of this run is kept.
