===========================
r13 Package at a Top Level
===========================

``scripts/integration_check.py`` read run r13's hand-off package (runs/r13_handoff.rst)
as a chip top level reads it, with parts 1 to 4 selected, against r13's finished
database and extraction for the block's own timing. It took 149 s. Part 5, the route
over the blocks, was not run on r13. Parts 2 and 4 fail and part 5 has no result, so the
package's reading at a top level is open.

1 Summary
=========

.. code-block:: text

   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       FAIL
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       FAIL
   part 5 Card floorplan and route over the blocks      NOT RUN
   integration check FAILED in 149 s

2 Pins
======

.. code-block:: text

   2. Pins and directions against the netlist
     netlist 27 ports (672 bits), LEF 247.296 x 176.64 um with 674 pins
     LEF: 672 signal pins, power pins VDD VSS
     Liberty ss: 674 pins, 10 buses, pg_pins none
     Liberty ff: 674 pins, 10 buses, pg_pins none
     pins off the die edge 0, off the kit's track grid 0, on a reserved track 0
     670 pins are partly overlapped by obstructions on their own layer; the shortest free length from the die edge is 0.176 um
       clk on M7, obstruction 123.264 148.597 123.296 176.436
       pclk on M7, obstruction 124.288 176.245 124.32 176.436
       s_ingest_tdata[8] on M4, obstruction 0.204 90.96 0.281 90.984
       s_ingest_tdata[13] on M4, obstruction 0.204 92.64 0.281 92.664
     Power pins VDD VSS are stripes inside the block and are not edge pins
     Liberty ss: extra pin VDD (input, not a pg_pin)
     Liberty ss: extra pin VSS (input, not a pg_pin)
     Liberty ff: extra pin VDD (input, not a pg_pin)
     Liberty ff: extra pin VSS (input, not a pg_pin)
     run time 1 s
     FAIL: 4 pin mismatches

The timing models list the supply pins VDD and VSS as signal inputs instead of
supply pins. The LEF carries them as power pins. Both M7 clock pins are overlapped
on M7 by obstructions from the block's own clock route.

3 Model Accuracy
================

The tolerance is 10 ps on the difference of each port's slack between the model in a
one-instance wrapper and the routed block with its extraction, setup at SS and hold
at FF, one corner a session. A positive difference means the model is optimistic.
The worst difference of each group is given below.

.. code-block:: text

     check group            ports inf  out  worst diff  port
     setup m_sorted_tlast      1    0    0        0.28  m_sorted_tlast
     setup m_sorted_tready     1    0    1       40.81  m_sorted_tready
     setup m_sorted_tvalid     1    0    0        0.26  m_sorted_tvalid
     setup penable             1    0    1       23.80  penable
     setup pready              1    0    0        0.32  pready
     setup presetn             1    0    1      124.25  presetn
     setup psel                1    0    1       23.55  psel
     setup pslverr             1    0    0        0.33  pslverr
     setup pwrite              1    0    1       22.03  pwrite
     setup rst_n               1    0    1      279.52  rst_n
     setup s_ingest_tlast      1    0    1       28.28  s_ingest_tlast
     setup s_ingest_tready     1    0    0        0.32  s_ingest_tready
     setup s_ingest_tvalid     1    0    1       25.67  s_ingest_tvalid
     setup m_sorted_tdata    256    0    0        0.30  m_sorted_tdata[156]
     setup m_sorted_tkeep     16    0    0        0.30  m_sorted_tkeep[16]
     setup m_sorted_tuser      2    0    0        0.29  m_sorted_tuser[1]
     setup paddr              10    0   10       33.66  paddr[5]
     setup prdata             32    0    0        0.63  prdata[16]
     setup pwdata             32    0   32       12.12  pwdata[30]
     setup s_ingest_tdata    256    0  256       23.99  s_ingest_tdata[51]
     setup s_ingest_tuser      1    0    1       26.06  s_ingest_tuser[0]
     setup scan_in            16    0   16       21.70  scan_in[2]
     setup scan_out           16    0    0        0.75  scan_out[5]
     hold  m_sorted_tlast      1    0    0        8.96  m_sorted_tlast
     hold  m_sorted_tready     1    0    1       12.94  m_sorted_tready
     hold  m_sorted_tvalid     1    0    1       62.72  m_sorted_tvalid
     hold  penable             1    0    0        6.90  penable
     hold  pready              1    0    1       32.37  pready
     hold  presetn             1    1    0           -  
     hold  psel                1    0    0        6.49  psel
     hold  pslverr             1    0    0        5.74  pslverr
     hold  pwrite              1    0    0        6.52  pwrite
     hold  rst_n               1    1    0           -  
     hold  s_ingest_tlast      1    0    1       12.05  s_ingest_tlast
     hold  s_ingest_tready     1    0    1      117.29  s_ingest_tready
     hold  s_ingest_tvalid     1    0    1       10.69  s_ingest_tvalid
     hold  m_sorted_tdata    256    0    0        9.44  m_sorted_tdata[191]
     hold  m_sorted_tkeep     16    0   16       11.48  m_sorted_tkeep[24]
     hold  m_sorted_tuser      2    0    0        9.32  m_sorted_tuser[1]
     hold  paddr              10    0    0        7.85  paddr[2]
     hold  prdata             32    0    0        5.93  prdata[27]
     hold  pwdata             32    0    0        7.11  pwdata[31]
     hold  s_ingest_tdata    256    0  256       12.67  s_ingest_tdata[51]
     hold  s_ingest_tuser      1    0    1       11.93  s_ingest_tuser[0]
     hold  scan_in            16    0   14       12.60  scan_in[14]
     hold  scan_out           16    0    2       10.69  scan_out[1]
     Not compared: clk pclk (clock pin); scan_en scan_mode (held by case analysis in the functional mode the models are written in); m_sorted_tkeep[0..15] (driven by a tie cell (constant 1)); paddr[0..1] (no load in the netlist)
     618 port checks outside the tolerance
       ... 558 more in accuracy.csv
     run time 134 s
     FAIL: 618 port checks differ by more than 10 ps
   
   5. Card floorplan and route over the blocks
     not selected (--parts 1,2,3,4)
   
   part 1 Card of four blocks links on LEF and Liberty  PASS
   part 2 Pins and directions against the netlist       FAIL
   part 3 Timing arcs of every port                     PASS
   part 4 Model accuracy against the routed block       FAIL

The outputs agree at setup within 0.8 ps. The model is optimistic on every input
group, by up to 40.8 ps at setup on ``m_sorted_tready`` and 279.5 ps on ``rst_n``,
and on some outputs at hold. The cause has not been traced. Candidates are the
derates, which the model writer may set aside, the clock-to-output arcs, which may
hold the late delay only, and the reset paths, which the constraints bound with
``-ignore_clock_latency``.

4 Route over the Blocks
=======================

Part 5 was run on run r12's views only, and did not finish. The card of four blocks
is 563.712 x 422.400 um. 16 M6 and 16 M7 feedthroughs were placed on reserved tracks
and global routing had no overflow. Detailed routing stopped twice with
``[ERROR DRT-0073] No access point for u_block0/clk``, because the block's own M7
clock route covers its clock pins in the abstract's obstructions. A third attempt
without the clock pins was stopped after 20 minutes, at 20% with 3 violations. The
abstract holds about 3.3 million obstruction rectangles a block. No violation count
and no count of wires over each block exist.

5 Fault Case
============

A copy of the package's LEF with ``m_sorted_tready`` flipped to an output made the
check fail and name the pin (``scripts/integration_fault.py --fault flip``, 18 s):

.. code-block:: text

   fault flip of m_sorted_tready: check exit status 1, fault named in the report: yes
   fault case PASSED: the check failed on the seeded fault
