=================================================
Sumbel-KOU Register Map Revision 0x02 (ECO rev2)
=================================================

1 Change
========

Revision 0x02 adds one read-only register, ``MAX_BATCH_CYCLES``, which holds the
largest ``BATCH_CYCLES`` value since the last core reset. Firmware can then set its
flush deadline from the slowest batch without reading after every batch.

Revision 0x02 also changes the snapshot handshake after ``presetn`` alone. In
revision 0x01 the ``clk`` side, which that reset does not reach, loads a snapshot
while the reset holds acknowledge low and keeps it through the reset, and the first
copy after the release takes that word, so it can be as old as the reset. In
revision 0x02 the first copy after the release is loaded after it, and reads return
0 until then (the Sumbel-KOU Specification, section 9.3). Nothing else in the
block's function, ports or outline changes.

The register map differs from revision 0x01 in the following offsets.

======== ==================== ====== ============== ==========================================
Offset   Name                 Access Reset          Contents
======== ==================== ====== ============== ==========================================
0x000    ``ID``               RO     0x4B4F5502     identification, ``REVISION`` = 0x02
0x028    ``MAX_BATCH_CYCLES`` RO     0x00000000     largest ``BATCH_CYCLES`` since ``rst_n``
======== ==================== ====== ============== ==========================================

Offsets 0x02C to 0xFFC are unmapped. A write to 0x028 completes with ``pslverr`` = 1
and leaves the register unchanged, as for every other read-only register.

2 MAX_BATCH_CYCLES (0x028)
==========================

The register holds one 32-bit field, ``CYCLES`` in bits [31:0], reset to 0 by
``rst_n``. It lives in the ``clk`` domain beside ``BATCH_CYCLES``. At the handshake of
a batch's last output beat, where ``BATCH_CYCLES`` loads, ``MAX_BATCH_CYCLES`` loads
the same value if that value is greater than its own, and otherwise keeps its value.
An equal value leaves it unchanged. The comparison is unsigned over 32 bits, so a
``BATCH_CYCLES`` value that wrapped modulo 2^32 is compared as it reads. A batch
of 2^32 cycles (5.37 s at 800 MHz, which only an output stall can cause) or more
is therefore seen modulo 2^32 and can be missed.

``presetn`` does not clear it. It is read through the status and counter snapshot
with the same rules as the other counters (the Sumbel-KOU Interface, section 5).
Every snapshot holds ``BATCHES``, ``BATCH_CYCLES`` and ``MAX_BATCH_CYCLES`` from the
same ``clk`` edge, so a batch that ends in the cycle of a snapshot appears in all
three of them or in none. While ``rst_n`` is asserted the snapshot is frozen with
the value from before the reset, and after ``presetn`` is released a read returns 0
until the first snapshot arrives.

3 Implementation
================

The change is made in the status bridge and the APB register file. Its registers
are listed in the following table.

===================================================== ===== ======== ======================================
Register                                              Bits  Clock    Loaded
===================================================== ===== ======== ======================================
``u_apb.u_status_bridge.max_batch_cycles``            32    ``clk``  at the batch event if greater, 0 on
                                                                     the core reset
``u_apb.u_status_bridge.snapshot_max_batch_cycles``   32    ``clk``  with the other snapshot words
``u_apb.copy_max_batch_cycles``                       32    ``pclk`` with the other copies, 0 on the APB
                                                                     reset
===================================================== ===== ======== ======================================

The compared value is the registered ``batch_cycles_input``, the one that
``last_batch_cycles`` takes at the same edge. The read decode gains word 10, and the
identification constant's low byte becomes 0x02. The capture side's
``request_seen``, which drives acknowledge, resets to 1 on the APB reset in place of
0, so the ``clk`` side loads no snapshot while that reset is held. The response registers
(``read_register`` and ``error_register``) keep their timing, so an APB read of
0x028 completes as a read of any counter does.

The 96 new flip-flops are scan flip-flops like their neighbours, the registers
of the same role for ``BATCH_CYCLES``. Like them they are not clock gated: each
takes an ungated clock leaf net and loads through its data input, and the
high-water register's data input keeps its own value when the new value is not
greater. Each new flip-flop is clocked by a leaf net of its neighbour's kind (the
same clock and the same ungated tree), the one whose estimated load grows least
within the release's largest leaf load for the same driver (the Sumbel-KOU
Specification, section 15). No clock gate, no clock buffer and no clock net above
the leaf level is added. The 64 new ``clk`` flip-flops join the ``clk`` chains 0 to 14 and the 32
``pclk`` copies join chain 15, each right ahead of the nearest scan flop on its
own leaf net, so that no chain mixes the two clocks and each new flip-flop's
outgoing link shifts on one leaf net. The chain table
(order, length and inversion of every flip-flop) is written again by the ECO
stage.

4 ECO Build
===========

Release 1.5's design is frozen: its RTL, testbench and flow scripts are unchanged,
and make still builds its finished database. Revision 0x02 is built from that
database as a functional ECO. The RTL and testbench changes are patches in the ECO's
folder, which make applies to copies in the build folder, and the patched RTL is
synthesized by the release's synthesis script. The ECO stage compares the patched
netlist with the release's, takes the fan-in cones of the registers that are new or
changed, and builds into the finished database only the gates that it does not
already hold, with every cell of the release locked in place. Padding and reserved
tracks stay as they are, only the nets that changed are routed again, and the
finishing stage then fills the layout and writes the GDS and views as for the
release.

The ECO has its own sign-off configuration, ``sumbel_kou_rev2``, with the release's
limits, its frozen check against release 1.5's finished database, and goals on the
frozen check's figures. Its targets are those of release 1.6 in the Sumbel-KOU
Specification, section 15.

5 Verification
==============

The testbench of revision 0x02 is the release's testbench with a patch, written
from this document and the Sumbel-KOU Interface. It keeps the twelve runs and adds
the checks listed in the following table.

============ ===========================================================================
Run          Added checks
============ ===========================================================================
every run    ``ID`` reads 0x4B4F5502. The bench models ``MAX_BATCH_CYCLES`` beside
             ``BATCH_CYCLES`` and checks it at the end of the run and in every
             background read against the snapshot values that the rules allow.
             ``BATCHES``, ``BATCH_CYCLES`` and ``MAX_BATCH_CYCLES`` read back to back,
             in both orders, must come from batch counts that agree with the read order.
``apb``      Batches of rising, equal and falling lengths, each read exactly once
             settled. Eighteen batches end 1 to 128 cycles either side of the held
             maximum, their last beat held to set the length, so that each comparator
             bit turns a load decision. One batch of 0xFE4D cycles sets bits 0 to 15,
             and the registers keep their values until its last handshake. The reset
             value of 0x028, a write to 0x028 (``pslverr`` = 1, value kept), and
             unmapped offsets from 0x02C, among them the one-bit aliases of word 10.
``resets``   ``rst_n`` alone, 30 beats into a batch's output and held over two snapshot
             ages: frozen values while held, then the frozen or the cleared values,
             cleared within 1 us, and a smaller batch afterwards becomes the new
             maximum. ``presetn`` alone: 0 until the first snapshot, then the held
             maximum within 1 us. The freeze sweep over 16 phases of a snapshot
             transfer also reads ``MAX_BATCH_CYCLES``. ``presetn`` alone held 2 us
             while a batch ends: ``BATCHES`` and ``PUTS``, read in turn from the
             release, each return 0 or the current count, never 0 after a count,
             and the count within 1 us.
============ ===========================================================================

The ``presetn`` case reads a register every 30 ns, and the word that revision 0x01
copies after that reset reads for about 60 ns, so each register gets about one read
of it. ``BATCH_CYCLES``, ``MAX_BATCH_CYCLES``, ``STATUS``, ``HOST_PUTS`` and
``MALFORMED`` are not read in that case. Two behaviours are not tested. A stuck bit among bits 16 to 31 of the new registers
or of the comparator needs a batch of 2^16 cycles or more, longer than a run. A
batch of 2^32 cycles or more, whose length wraps, cannot be simulated at all.
