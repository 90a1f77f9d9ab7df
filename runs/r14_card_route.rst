======================================
r14 Route over the Blocks, Second Read
======================================

The first top-level read of run r14's package (runs/r14_top_read.rst) failed part 5:
12 of the 32 feedthroughs over the card left their reserved track for short
stretches. This record gives the diagnosis, the change to the card route and the
second read of the same package, which passes all five parts. It also gives the
result of a new check with the kit's DRC deck on the block's real layout, which
finds four places where a chip wire on the reserved track beside them breaks a kit
rule.

1 Diagnosis
===========

Three trials were run on r14's data, with scripts kept outside the repository.

**Stand-in wires in the block.** A special net with a wire of the layer's width on
every reserved M6 and M7 track (690 and 966 wires) was added to r14's finished ECO
database, and the detailed router was run over it with the rest of the routing in
place (4 threads). It ended its first pass with no violation:

.. code-block:: text

   reserved_wires: 1656 stand-in wires on the reserved tracks
   [INFO DRT-0199]   Number of violations = 0.

So the block's own wiring breaks no router rule against a chip wire on any reserved
track, and keeping stand-in wires during the block's routing would not change it.
That change was dropped before any build used it.

**Straight feedthroughs over the abstract.** The card of part 5 was built as the
top-level read builds it, with the 32 feedthroughs drawn straight from port to port
on their reserved tracks and nothing routed, and the detailed router's checker
(``drt::check_drc``) was run over the whole card. It found 0 violations. With one
feedthrough (``feed_m6_r0_4``) moved two tracks off, it found 108 shorts on M6. The
steps of the first read were therefore the router's own choice, not a rule of the
kit's LEF.

**The kit's deck on the real layout.** The block's GDS was read once as it is and
once with a wire on every reserved M6 and M7 track across the die, and the M6, M7, V6
and V7 sections of the kit's KLayout deck ran on both. The wires add 12 markers of
``M6.S.4`` (tip-to-tip spacing between M6 on adjacent tracks, 40 nm), at four places
where the block alone already has ``M6.S.3`` markers. Section 4 gives the check that
now does this.

2 Change
========

Commit 780465b changed the card route of part 5 and commit aa7be86 its check:

* The feedthroughs are the chip's planned routes on the reserved tracks, so each is
  drawn straight from port to port as a routed wire before detailed routing. The
  router checks it with the rest of the card and would rip it up on a violation, and
  part 5 still checks that every feedthrough ends straight on its track.
* The routed card is written to a database, and the router's checker runs over it in
  a session of its own. Part 5 fails on any violation it reports, or if it does not
  run. A first version ran the checker in the route session, where it judged the
  router's copy of the card and missed a feedthrough moved after routing.
* ``scripts/integration_fault.py --fault shift`` routes the card, then moves one
  feedthrough two tracks off its reserved track, and expects part 5 to fail on both
  the checker and the feedthrough's track.

3 Second Read
=============

``make top-read`` with 4 threads read the package that commit 780465b built from
r14's finished database (the views written by commit 502b51c, as in
runs/r14_handoff.rst), with the top-level read scripts of commit aa7be86. The
package differs from the first one only in its rule check, which now sources
``rules/def_routing.tcl``, and in the order of the lines of its two SDC files, which
``write_sdc`` writes in no fixed order. Its rule report is the same, failing only on
the clock layers (583 pieces).

.. code-block:: text

   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       PASS
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       PASS
   part 5 Card floorplan and route over the blocks      PASS
   integration check PASSED in 2289 s

Parts 1 to 4 give the same figures as the first read: 4 of 4 instances linked, 672
pins on the LEF and both models, 652 ports with arcs, and 0 of 650 port checks
outside 10 ps (worst 0.75 ps, ``scan_out[5]``). Part 5 now gives:

.. code-block:: text

   Block pin shapes on the card's tracks: 2688 of 2688
   Detailed router violations: 0 (report: 0 entries)
   Router's checker over the routed card read back: 0 violations
   Feedthroughs drawn straight before detailed routing: 32
   Nets routed 60, unrouted 0
   M6 and M7 shapes over the blocks off the reserved tracks: 0
   Feedthroughs straight on their reserved track: 32 of 32 (straight guides: 32)
   run time 2163 s

The two reads compare as follows.

=============================================== ================ =================
Figure                                          First read       Second read
=============================================== ================ =================
Feedthroughs straight on their reserved track   20 of 32         32 of 32
Detailed router violations                      0                0
Router's checker on the card read back          not run          0
Unrouted nets                                   0                0
Part 5 run time                                 1,927 s          2,163 s
Whole read                                      FAILED, 2,042 s  PASSED, 2,289 s
=============================================== ================ =================

4 Fault Case
============

``scripts/integration_fault.py --fault shift`` ran part 5 on the same package with 4
threads and moved ``feed_m6_r0_0`` two tracks (0.128 um) off its reserved track after
routing. The checker's 72 violations are all shorts on M6. Part 5 failed as it should:

.. code-block:: text

   Detailed router violations: 0 (report: 0 entries)
   Router's checker over the routed card read back: 72 violations
   M6 and M7 shapes over the blocks off the reserved tracks: 2
     feed_m6_r0_0 wire on M6 at 35.984 over u_block0
     feed_m6_r0_0 wire on M6 at 35.984 over u_block1
   Feedthroughs straight on their reserved track: 31 of 32 (straight guides: 32)
     off track: feed_m6_r0_0
   FAIL: the router's checker over the routed card: 72 violations
   FAIL: 2 shapes over the blocks off the reserved tracks
   FAIL: 1 of 32 feedthroughs leave their reserved track
   fault shift of feed_m6_r0_0: check exit status 1, checker violations named: yes, feedthrough named off track: yes
   fault case PASSED: the check failed on the seeded fault

5 Kit Deck with Chip Wires on the Reserved Tracks
=================================================

``make reserved-drc`` (scripts/reserved_track_drc.py) reads the kit's deck where the
kit installs it, keeps its set-up and its M6, M7, V6 and V7 sections, and runs them
on the package's GDS, once as it is and once with a wire of the layer's width on every
reserved track across the die. A marker that the wires add fails the check. On the
package above, with 4 threads, it took about 8 minutes:

.. code-block:: text

   reserved_track_drc: die 247.296 x 176.640 um, wires added: 690 on M6, 966 on M7
   reserved_track_drc: 30 rules of the sections M6 M7 V6 V7
   rule                block    wired    added
   M6.S.3                 14       14        0
   M6.S.4                  0       12       12
   V7.M8.AUX.2             1        1        0
     added M6.S.4 edge: (117.939,135.826;117.939,135.824)
     added M6.S.4 edge: (117.973,135.872;117.973,135.874)
     added M6.S.4 edge: (143.411,141.152;143.411,141.146)
     added M6.S.4 edge: (143.449,141.194;143.449,141.2)
     added M6.S.4 edge: (156.227,91.744;156.227,91.736)
     ...
   reserved_track_drc: FAIL the wires on the reserved tracks add 12 markers

The block alone has 14 ``M6.S.3`` markers at five places, the same as in the
sign-off's deck run on r14, which counts that rule among those that stock blocks also
break and does not judge it. At four of those places, once the rule sizes M6 by 48 nm,
the chip wire merges with the block's staggered line ends on the tracks next to it,
and the deck reports ``M6.S.4`` as well. A run with wires on four reserved M6 tracks alone
(y = 91.920, 111.120, 135.696 and 141.328 um) gave all 12 markers, and one with wires
on the reserved tracks on the other side of each place gave none. At each place, two
M6 wire ends face each other on one track about 0.146 um apart, at the M6 landings of
V6 vias, and three of the four places involve clock nets
(``clknet_0_u_merge.leaf[1].u_leaf.slot[0].slot_clk`` among them). Those four reserved
tracks are therefore usable by the chip only with a waiver of ``M6.S.4`` or after the
block's line ends there are moved. The block's detailed router does not
know this rule. The four places are listed in the integration notes (section 7.4)
and the item is open.

6 Not Checked
=============

* The deck check covers the M6, M7, V6 and V7 sections only, since a chip wire on a
  reserved track touches no other layer. It judges the block's real shapes with
  straight chip wires and no chip vias.
* Part 5 judges the route over the abstract by the router's rules of the kit's LEF,
  not by the kit's deck.
