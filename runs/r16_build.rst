=========================
r16 Build, Stopped in ECO
=========================

Run r16 is ``make signoff`` on a clean checkout of commit aa6780c with build/ empty,
at 8 threads a stage. It is the first build with the clock-first route stage
(runs/r15_clock_first_trials.rst), the M6 line-end keep-outs
(runs/r15_line_end_trial.rst), the metadata SRAMs' clock branch
(runs/r15_sram_clock.rst) and the preflight. It stopped in the first clock round of
the ECO stage, so it has no finished database, no sign-off and no own checks, and
run r14 stays the build of record.

1 Stages
========

The stage summaries give the following figures, with r14's for comparison. Slack is
the flow's own, on global-route estimates for ``5_1_grt`` and after extraction for
``5_route``.

.. code-block:: text

   stage                    4_cts     5_1_grt   5_route   r14 4_cts  r14 5_route
   cells                    77927     78075     78075     77984      78108
   ss_setup_wns_ps          -10.0     23.8      -11.6     -6.6       -37.8
   ss_setup_tns_ps          -59.3     0.0       -188.7    -22.1      -2217.5
   ff_hold_wns_ps           9.5       10.0      0.8       9.5        3.4

The preflight passed in seconds. The clock stage built the metadata macros' branch
(``branch of 3 buffers, 161 um, from clk_regs``) with both macros 85.5 ps ahead of
the registers' mean at SS in the stage, as in trial r15s.

The route took four sessions, given in the following table.

=============== ========= ===============================================================
Session         Time      Result
=============== ========= ===============================================================
``5_1_grt``     384 s     global route and repair, no overflow
``5_2_clock``   470 s     751 upper clock nets routed alone, 628 to 0 violations in six
                          passes; 1,240 M6 line-end keep-outs on 40 tracks
``5_3_signal``  1,939 s   signals around the shadowed clock wiring, 33,532 to 0
                          violations in seven passes
``5_route``     1,056 s   joining run, 50 violations to 0; 9 of 751 upper clock nets
                          changed
=============== ========= ===============================================================

The clock layer report gives 193 pieces below M6 on 104 nets after the clock session
and 256 on 108 after the joining run. The nine nets that the joining run changed are
the ``clock_trunk`` nets, whose 64 nm spacing on M6 and M7 the shadow's obstructions
did not stand for, so the signals came 32 nm from them and the joining run rerouted
them without the clock obstruction. Commit 8913f82 grows those obstructions by the
extra spacing. On r14's placement the joining run then finds no violation and changes
no clock net (trial r15h), so 193 is the figure that the route stage now gives.

.. code-block:: text

   clock_layer_report: 193 wires off M6/M7 on 104 nets, of 751 clock nets above the leaf level (751 routed)
     M2     12    17.2 um
     M3     48    67.3 um
     M4     43    31.7 um
     M5     90    21.3 um

2 Stop
======

The first clock round of the ECO stage split 30 clock nets, legalized 15 new cells
and destroyed the wires of 42 nets. The detailed router then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.leaf\[6\].u_leaf.slot\[1\].entry\[126\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 177 eco: DRT-1231 without a pin to free: DRT-1231

The round's retry frees a pin without an access point by destroying its net's wire,
and it read the pin's name from the session's log file. A repeat of the round from
r16's routed database stopped at the same pin in the router's third pass, and a
probe in a session of its own, from the database saved just before the router,
found the D net (``u_merge.leaf[6].u_leaf.fill_entry[126]``, not among the 42
touched nets) still routed after the router's error. The pin was therefore there to
free. The retry had found no pin name, because the log file did not yet hold the
router's last lines when the retry read it. Commit 99a6dc3 reads the router's
messages from a copy that the logger writes as it goes (``utl::teeStringBegin``).
With it, the repeat of the round freed the net and routed again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.leaf\[6\].u_leaf.slot\[1\].entry\[126\]$_DFF_P_/D does not have access point
   eco: DRT-1231, wires of 1 more nets destroyed, routing again

The router then ended the round with 2 shorts on M2 after its last pass, where every
round of r14 had ended with none. The second clock round, run from that database
with the same scripts, split 12 more clock nets, routed 16 nets again and ended with
0 violations. The two data rounds and the rest of the build were not run.

3 Not Run
=========

The ECO rounds, the finishing stage, the views, the sign-off command, the own checks
(the rule check, ``make reserved-drc``, the scan shift, the tests, the clock report
with its SRAM targets, the hold census), ``make handoff`` and ``make top-read`` did
not run on this build. None of its figures is a sign-off figure.
