===========================
r14 Package at a Top Level
===========================

``make top-read`` read run r14's hand-off package (runs/r14_handoff.rst) as a chip
top level reads it, all five parts, against r14's finished database and extraction
for the block's own timing, with 4 threads. It took 2,042 s, 1,927 s of it in part 5.
Parts 1 to 4 pass and part 5 fails.

1 Summary
=========

.. code-block:: text

   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       PASS
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       PASS
   part 5 Card floorplan and route over the blocks      FAIL
   integration check FAILED in 2042 s

2 Pins
======

The models now carry VDD and VSS as supply pins, and no pin is overlapped by an
obstruction of the compact abstract.

.. code-block:: text

   netlist 27 ports (672 bits), LEF 247.296 x 176.64 um with 674 pins
   LEF: 672 signal pins, power pins VDD VSS
   Liberty ss: 672 pins, 10 buses, pg_pins VDD VSS
   Liberty ff: 672 pins, 10 buses, pg_pins VDD VSS
   pins off the die edge 0, off the kit's track grid 0, on a reserved track 0

3 Model Accuracy
================

The tolerance is 10 ps on the difference of each port's slack between the model in a
one-instance wrapper and the routed block with its extraction, setup at SS and hold
at FF, one corner a session. The worst difference of each group is given below.

.. code-block:: text

     check group            ports inf  out  worst diff  port
     setup m_sorted_tlast      1    0    0        0.28  m_sorted_tlast
     setup m_sorted_tready     1    0    0        0.00  m_sorted_tready
     setup m_sorted_tvalid     1    0    0        0.26  m_sorted_tvalid
     setup penable             1    0    0       -0.00  penable
     setup pready              1    0    0        0.32  pready
     setup presetn             1    0    0        0.00  presetn
     setup psel                1    0    0        0.00  psel
     setup pslverr             1    0    0        0.33  pslverr
     setup pwrite              1    0    0        0.00  pwrite
     setup rst_n               1    0    0        0.00  rst_n
     setup s_ingest_tlast      1    0    0       -0.00  s_ingest_tlast
     setup s_ingest_tready     1    0    0        0.32  s_ingest_tready
     setup s_ingest_tvalid     1    0    0       -0.00  s_ingest_tvalid
     setup m_sorted_tdata    256    0    0        0.30  m_sorted_tdata[156]
     setup m_sorted_tkeep     16    0    0        0.30  m_sorted_tkeep[16]
     setup m_sorted_tuser      2    0    0        0.29  m_sorted_tuser[1]
     setup paddr              10    0    0       -0.00  paddr[6]
     setup prdata             32    0    0        0.63  prdata[16]
     setup pwdata             32    0    0        0.00  pwdata[30]
     setup s_ingest_tdata    256    0    0       -0.00  s_ingest_tdata[242]
     setup s_ingest_tuser      1    0    0        0.00  s_ingest_tuser[0]
     setup scan_in            16    0    0       -0.00  scan_in[15]
     setup scan_out           16    0    0        0.75  scan_out[5]
     hold  m_sorted_tlast      1    0    0       -0.26  m_sorted_tlast
     hold  m_sorted_tready     1    0    0       -0.00  m_sorted_tready
     hold  m_sorted_tvalid     1    0    0       -0.24  m_sorted_tvalid
     hold  penable             1    0    0        0.00  penable
     hold  pready              1    0    0       -0.31  pready
     hold  presetn             1    1    0           -  
     hold  psel                1    0    0        0.00  psel
     hold  pslverr             1    0    0       -0.29  pslverr
     hold  pwrite              1    0    0       -0.00  pwrite
     hold  rst_n               1    1    0           -  
     hold  s_ingest_tlast      1    0    0       -0.00  s_ingest_tlast
     hold  s_ingest_tready     1    0    0       -0.30  s_ingest_tready
     hold  s_ingest_tvalid     1    0    0        0.00  s_ingest_tvalid
     hold  m_sorted_tdata    256    0    0       -0.27  m_sorted_tdata[156]
     hold  m_sorted_tkeep     16    0    0       -0.27  m_sorted_tkeep[16]
     hold  m_sorted_tuser      2    0    0       -0.26  m_sorted_tuser[1]
     hold  paddr              10    0    0       -0.00  paddr[4]
     hold  prdata             32    0    0       -0.57  prdata[16]
     hold  pwdata             32    0    0        0.00  pwdata[8]
     hold  s_ingest_tdata    256    0    0       -0.00  s_ingest_tdata[137]
     hold  s_ingest_tuser      1    0    0        0.00  s_ingest_tuser[0]
     hold  scan_in            16    0    0        0.00  scan_in[9]
     hold  scan_out           16    0    0       -0.64  scan_out[5]
     Not compared: clk pclk (clock pin); scan_en scan_mode (held by case analysis in the functional mode the models are written in); m_sorted_tkeep[0..15] (driven by a tie cell (constant 1)); paddr[0..1] (no load in the netlist)
     0 port checks outside the tolerance
     run time 113 s

On r13's models 618 port checks lay outside the tolerance, by up to 40.8 ps on a data
input and 279.5 ps on ``rst_n``. The causes were three. ``write_timing_model``
sets the constraints' derates aside, so its input checks missed the block's 5% (10% on
the macros). It gives every clocked output its longest path, which is optimistic for
hold. And its reset checks subtract the clock latency that the block's
``-ignore_clock_latency`` bound leaves out. The view sessions now measure each input's
margin with the derates in force, the way the model writer measures it, and the
shortest output paths at FF, and ``scripts/model_patch.py`` writes them into the
models.

The margins are measured under the same constraints that part 4 reads, so part 4
shows that the corrected arcs are read at the top as they were measured. It is not
an independent test of the models under other conditions. The check values are
scalars and ignore the transition of the top's driver.

4 Route over the Blocks
=======================

The card of four blocks routes with no router violation and no unrouted net, and no
M6 or M7 shape over a block lies off a reserved track. But 12 of the 32 feedthroughs
leave their own reserved track for short stretches and step to the next one, so part
5 fails:

.. code-block:: text

   5. Card floorplan and route over the blocks
     Card 563.712 x 422.400 um, blocks at (origin, R0):
       u_block0  R0 23.040 23.040
       u_block1  R0 293.376 23.040
       u_block2  R0 23.040 222.720
       u_block3  R0 293.376 222.720
     Block pin shapes on the card's tracks: 2688 of 2688
     Detailed router violations: 0 (report: 0 entries)
     Nets routed 60, unrouted 0 
     Wires over each block (nets, um, nets crossing the whole block):
       block      layer  nets  length_um  crossing  crossing_feedthroughs
       u_block0   M4        4        0.1         0  0
       u_block0   M5        3        0.1         0  0
       u_block0   M6       11     1980.7         4  4
       u_block0   M7       15     1418.6         6  6
       u_block1   M4        4        0.1         0  0
       u_block1   M5        4        0.2         0  0
       u_block1   M6       12     1980.1         4  4
       u_block1   M7       16     1763.0         6  6
       u_block2   M4        4        0.1         0  0
       u_block2   M5        2        0.1         0  0
       u_block2   M6       13     2228.7         4  4
       u_block2   M7       15     1418.8         6  6
       u_block3   M4        4        0.1         0  0
       u_block3   M5        2        0.1         0  0
       u_block3   M6       14     2229.7         4  4
       u_block3   M7       16     1417.6         6  6
     M6 and M7 shapes over the blocks off the reserved tracks: 0
     Feedthroughs straight on their reserved track: 20 of 32 (straight guides: 32)
       off track: feed_m6_r0_4
       off track: feed_m6_r0_5
       off track: feed_m6_r0_6
       off track: feed_m6_r0_7
       off track: feed_m6_r1_4
       off track: feed_m6_r1_5
       off track: feed_m6_r1_6
       off track: feed_m6_r1_7
       off track: feed_m7_c0_5
       off track: feed_m7_c0_6
     Block pins routed to card ports: clk pclk rst_n presetn and s_ingest_tlast, s_ingest_tready, m_sorted_tlast, m_sorted_tready, penable, pready on each block
     run time 1927 s
     FAIL: u_block0 is crossed by 4 feedthroughs on M6, 8 planned
     FAIL: u_block0 is crossed by 6 feedthroughs on M7, 8 planned
     FAIL: u_block1 is crossed by 4 feedthroughs on M6, 8 planned
     FAIL: u_block1 is crossed by 6 feedthroughs on M7, 8 planned
     FAIL: u_block2 is crossed by 4 feedthroughs on M6, 8 planned
     FAIL: u_block2 is crossed by 6 feedthroughs on M7, 8 planned
     FAIL: u_block3 is crossed by 4 feedthroughs on M6, 8 planned
     FAIL: u_block3 is crossed by 6 feedthroughs on M7, 8 planned
     FAIL: 12 of 32 feedthroughs leave their reserved track

On every track where a feedthrough steps aside, the block's track next to it, 0.064 um
away, holds wire ends facing each other across less than 0.1 um. All 8 stepping M6
feedthroughs have such ends, 2 to 8 each, and the 8 straight ones have none. The steps
sit at the same block-local positions in both blocks of a row or column. The likely
rule is the end-of-line keep-out of M6 and M7, whose side extension (0.03225 um)
reaches past the 0.032 um gap onto a wire on the reserved track. This has not been
confirmed. The block keeps its reserved tracks empty, as the rule check shows, but
not the end-of-line surroundings of its own wires next to them. Keeping line ends off
the tracks beside each reserved track is a routing change inside the block and needs
a new build, so it is open.

Two faults of the card script were found and fixed on the way. The card's blockages
between the reserved tracks were kept only at minimum spacing from the reserved wire,
although they are wide metal (0.072 um spacing on M6 and M7), so a straight crossing
broke spacing along its whole length. And the global router closed the reserved M7
tracks in its capacity model, because it adds the macro's M6 obstructions to M7 when
M7 is the top routing layer, so it guided every feedthrough off its track. The
blockages now keep the wide-metal spacing, and each feedthrough gets a straight guide
on its own track. The 12 steps remain under those guides.

With r13's tool-written abstract, detailed routing had stopped on the M7 clock pins,
which the block's own clock wire covered as an obstruction, and each attempt took
1,422 s on r12's views, with 3.3 million obstructions a block. The compact abstract loads
in seconds and every pin has access points.

5 Fault Case
============

A copy of the package's LEF with ``m_sorted_tready`` flipped to an output made the
check fail and name the pin (``scripts/integration_fault.py --fault flip``, 2 s):

.. code-block:: text

   fault flip of m_sorted_tready: check exit status 1, fault named in the report: yes
   fault case PASSED: the check failed on the seeded fault

The straightness check of part 5 fails on the real card above.
