==================
r15 Line-End Trial
==================

With a chip wire on every reserved M6 and M7 track, the kit's KLayout deck finds 12
``M6.S.4`` markers in run r14's layout at four places (integration notes, section
7.4). Trial r15 routes r14's placement again with M6 keep-outs beside the power
stacks' landings, which the detailed router honours, and the same check then adds
no marker.

1 Cause
=======

Rules ``M6.S.3`` and ``M6.S.4`` of the deck grow every M6 shape by 48 nm across the
track and then require 40 nm between facing line ends. ``M6.S.3`` reports the pair
when the ends belong to two grown shapes, and ``M6.S.4`` when they belong to one.
Facing line ends on two rows therefore need 40 nm along the track whenever their
edges are less than 48 nm apart across it. The router's end-of-line rule from the
kit's LEF (``ENDOFLINE 0.0375 WITHIN 0.04 ENDTOEND 0.04``) covers rows less than
40 nm apart only. Wires on the M6 track grid are 32 or 96 nm apart, so the
difference matters only for shapes off the grid.

All 10,946 M6 shapes off the grid in r14 are the landings of the power stacks, which
the power grid places at rail height unless the rail lies within 72 nm of a reserved
track. The deck's 14 ``M6.S.3`` markers of the block alone lie at five such VDD
landings. Each has a signal wire on the third track from the reserved track whose
end lies less than 40 nm beyond the landing's end, with the edges 40 to 46 nm apart
across the track. A count over r14's layout finds no landing with such a line end
at a gap of less than 40 nm across, where the router's rule applies. The five places
are listed in the following table, the reserved track being the nearest one.

================= ============== ============ ========== ========== ========================================
Place (um)        Reserved track Landing from Gap across Gap along  Wire on the third track
                  (y, um)        it (nm)      (nm)       (nm)
================= ============== ============ ========== ========== ========================================
(117.96, 135.85)  135.696        +114         46         34         ``clknet_0_u_merge.leaf[1]...slot_clk``
(143.43, 141.17)  141.328        -118         42         38         ``clknet_2_1_0_u_merge.leaf[4]...slot_clk``
(156.30, 91.76)   91.920         -120         40         38, 34     ``net9255``, ``bank_b0_rdata[107]``
(181.88, 111.28)  111.120        +120         40         38, 18     ``bank_a1_rdata[101]``, clock net of
                                                                    ``u_merge.node[6]``
(130.77, 81.58)   81.424         +116         44         38         ``net6689``
================= ============== ============ ========== ========== ========================================

A chip wire grown by 48 nm reaches any M6 shape whose near edge lies within 112 nm
of its track centre, and every M6 shape of the block lies that close to some
reserved track. The chip wire thus merges the landing and, through the wires around
it, the signal wire into one shape, and the pair is reported under ``M6.S.4`` as
well. At the first four places that happens. At the fifth, over a macro, no M6 wire
joins the two, so it stays an ``M6.S.3`` marker only. Any pair of this kind can
therefore become an ``M6.S.4`` marker, and the fix has to remove the pairs rather
than the joins.

The deck's M6 and M7 sections were also run on small layouts, with and without a
chip wire on a reserved track R. Their results are given in the following table.

============================================================= =========== ===========
Case (line ends 34 nm apart along the track unless stated)    Block alone With wire
============================================================= =========== ===========
M6 ends on tracks R+1 and R+2                                 S.3         S.3, S.4
M6 ends on tracks R+2 and R+3, no other wire                  S.3         S.3
M6 ends on tracks R+2 and R+3, R+3 joined by a wire on R+1    S.3         S.3, S.4
M6 landing 114 to 128 nm from R, end on R+3, joined           S.3         S.3, S.4
M6 landing 131 nm from R, end on R+3, joined                  S.3         S.3
M6 landing 114 nm from R, end on R+3 40 nm along              none        none
M7 ends on adjacent tracks, and on one track 100 or 140 nm    none        none
============================================================= =========== ===========

M7 cannot be hit. The deck grows M7 along its length, as it does M6, so the grown
ends of a vertical wire lie outside the drawn wire and the rules' last step, which
keeps only the parts inside M7, drops them. A chip wire on a reserved M7 track
neither adds an end nor joins anything across the track.

2 Fix
=====

``line_ends::keep_out`` (flow/sumbel_kou/line_ends.tcl) takes every M6 shape of
the supply nets, vias included. Each M6 track whose wire would lie 40 to 48 nm
from the shape across the track gets an obstruction along the shape and 8 nm
beyond each end, and overlapping spans on a track are merged. With the router's
32 nm spacing to an obstruction, a line end on that track stays at least 40 nm
from the landing. Reserved tracks are left out, since their chip wire has no end
over the block. route.tcl calls it after the clock guide rewrite, just before
``detailed_route``. In the split route stage the call belongs in the detailed-route
session, after 5_1_grt.odb is read and the guides are rewritten and before
``detailed_route``. The obstructions are saved with the database, so the ECO
rounds' routing keeps to them. The global router does not see them, which is
negligible at their size. On r14's placement it reported:

.. code-block:: text

   line_ends: 74595 M6 shapes of the supply nets, 1240 keep-outs on 40 tracks

The keep-outs cover 121.4 um of M6 track in all, on 40 of the block's 2,070 M6
tracks that are not reserved, and no whole track. M7 needs none. Obstructions on
both neighbours of every reserved M6 track would also remove the cause, since the
third track from one reserved track is the neighbour of the next, but they would
take 1,380 whole tracks (two per reserved track, 690 reserved), two thirds of the
M6 tracks left to the block.

3 Trial
=======

The trial read 5_1_grt.odb, the global route and repair round of r14's placement
written by the new global route stage, in an OpenROAD session with 4 threads and a
script kept outside the repository. It ran the lines of route.tcl's detailed
routing section (guide rewrite, ``line_ends::keep_out``, ``detailed_route`` with
the same options), saved the database, wrote its DEF and streamed it out with
scripts/def_to_gds.py as final.tcl does. There were no ECO rounds and no fill. The
check then ran on the trial's layout as ``make reserved-drc`` runs it:

.. code-block:: sh

   python3 scripts/reserved_track_drc.py --gds build/sumbel_kou/5_route.gds \
       --lef <r14 build>/views/sumbel_kou.lef --rules build/rules/mfg_rules.tcl \
       --out build/reserved_drc_trial --threads 4

The router's passes and the check printed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31121.
   [INFO DRT-0199]   Number of violations = 3873.
   [INFO DRT-0199]   Number of violations = 2331.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

   reserved_track_drc: die 247.296 x 176.640 um, wires added: 690 on M6, 966 on M7
   reserved_track_drc: 30 rules of the sections M6 M7 V6 V7
   rule                block    wired    added
   V7.M8.AUX.2             1        1        0
   reserved_track_drc: PASS the wires on the reserved tracks add no marker

The same check on r14's finished layout, run again for this record, gave the 12
added markers of the integration notes. The two compare as follows.

=================================================== ================ ================
Figure                                              r14 (6_final)    Trial r15
=================================================== ================ ================
``M6.S.3`` markers, block alone                     14               0
``M6.S.4`` markers added by the chip wires          12               0
Other markers added by the chip wires               0                0
``V7.M8.AUX.2`` markers, block alone                1                1
Landings with a line end under 40 nm, 40-48 nm away 5                0
Router violations after the last pass               0                0
Router passes (violations after the first)          5 (30,990)       5 (31,121)
Wire length (um), M6 of it                          766,001, 35,700  766,089, 35,661
Vias                                                968,305          969,643
Detailed route run time, peak memory                2,607 s at 8     3,361 s at 4
                                                    threads, 18.7 GB threads, 16.4 GB
=================================================== ================ ================

The r14 column gives the layout after its ECO rounds and fill for the markers and
its route stage for the router's figures. The ``V7.M8.AUX.2`` marker is the block's
own and is not changed by the chip wires.

4 Check on the Build
====================

``make reserved-drc`` now reads the build's own 6_final.gds, the abstract for the die
size and the build's rules, and ``RESERVED_FROM=handoff`` reads the package as
before. It is one of the own checks of ``make signoff``. A missing or empty input, or
another value of ``RESERVED_FROM``, stops it with an error. On r14's package it
failed as it should, with the 12 added markers (``make: *** [Makefile:369: reserved-drc] Error 1``). The
check had also given its report path to KLayout as given, and KLayout read a
relative path from the layout's folder, so a run with a relative output folder
stopped without a report. The paths now go in full, with a unit test that failed on
the old script.

5 Not Checked
=============

* No build ran with the keep-out, so the trial has no ECO rounds, fill, extraction,
  sign-off or hand-off views, and its timing was not compared with r14's.
* r14's layout and the trial's are different routes. No route of 5_1_grt.odb
  without the keep-out was run, so the trial shows zero markers with the keep-out,
  not which of r14's pairs the new global route would have repeated.
* The keep-outs are written into the abstract as M6 obstructions. The rule check of
  the abstract and the route over the blocks (``make top-read``, part 5) were not run
  with them.
* ``make reserved-drc`` on the build's own layout and ``make signoff`` with it were not
  run end to end. The target was run only on r14's package and on missing inputs.
* The keep-out relies on the router's end-of-line rule for rows less than 40 nm
  apart, which held at every landing of r14 and of the trial, and on the deck as the
  kit installs it. A deck that checked M7 tip to tip across its tracks would need the
  same study for M7.
