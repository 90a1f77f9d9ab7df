=====================
Sumbel-KOU Interface
=====================

1 Ports
=======

The block ``sumbel_kou`` has the ports listed in the following table. The put
format, the sort order and the beat packing that these ports carry are defined in
the Sumbel-KOU Specification, sections 2 to 5.

===================== ===== ======= ======= ==================================================
Name                  Dir   Width   Clock   Description
===================== ===== ======= ======= ==================================================
``clk``               in    1               core clock, 1.25 ns
``rst_n``             in    1               core reset, active low, asynchronous assertion
``pclk``              in    1               APB clock, 10 ns, asynchronous to ``clk``
``presetn``           in    1               APB reset, active low, asynchronous assertion
``s_ingest_tdata``    in    256     clk     put beats
``s_ingest_tvalid``   in    1       clk     beat valid
``s_ingest_tready``   out   1       clk     beat accepted when high with ``s_ingest_tvalid``
``s_ingest_tlast``    in    1       clk     last beat of a put
``s_ingest_tuser``    in    1       clk     ``[0]`` flush, read on the TLAST beat only
``m_sorted_tdata``    out   256     clk     two index entries, entry 2k in [127:0]
``m_sorted_tkeep``    out   32      clk     byte enables, all ones or ``32'h0000_FFFF``
``m_sorted_tuser``    out   2       clk     host-path flag of the low [0] and high [1] entry
``m_sorted_tvalid``   out   1       clk     beat valid
``m_sorted_tready``   in    1       clk     beat accepted when high with ``m_sorted_tvalid``
``m_sorted_tlast``    out   1       clk     last beat of a batch
``paddr``             in    12      pclk    byte address, ``[1:0]`` ignored
``psel``              in    1       pclk    select
``penable``           in    1       pclk    access phase
``pwrite``            in    1       pclk    1 write, 0 read
``pwdata``            in    32      pclk    write data
``prdata``            out   32      pclk    read data, valid in a read access phase
``pready``            out   1       pclk    access complete
``pslverr``           out   1       pclk    access error, valid in the access phase
``scan_en``           in    1               scan shift enable, 0 in func mode
``scan_mode``         in    1               scan mode, 0 in func mode
``scan_in``           in    16              chain inputs, bit i feeds chain i
``scan_out``          out   16              chain outputs, tied low before scan insertion
===================== ===== ======= ======= ==================================================

The output ports hold the values in the following table while their reset is
asserted.

===================== =========== ==========================================================
Port                  Reset       Value
===================== =========== ==========================================================
``s_ingest_tready``   ``rst_n``   0, falling with the pin
``m_sorted_tvalid``   ``rst_n``   0, falling with the pin
``pready``            ``presetn`` 0, falling with the pin
``pslverr``           ``presetn`` 0 from the first ``pclk`` rising edge after the assertion
other outputs         either      not defined, qualified by the signals above
===================== =========== ==========================================================

2 Streams
=========

Both streams follow the AXI4-Stream handshake. A beat transfers on a ``clk`` rising
edge at which valid and ready are both high.

On ``s_ingest`` the source must keep ``s_ingest_tvalid`` and the beat stable until it
is accepted. ``s_ingest_tready`` is a register output and never waits for
``s_ingest_tvalid``. It is low while ``rst_n`` is asserted and rises with the fourth
``clk`` rising edge after its release (the Sumbel-KOU Specification, section 9.2).
It is also low during the ingest hold between batches (the Sumbel-KOU
Specification, section 6), which ends no later than the ``clk`` edge at which the
batch's last output beat is first offered. It is low as well while ``CTRL.HOLD``
holds the port at a put boundary, and while the parser's buffers are full because
the window resolves a prefix tie or a suffix write waits behind suffix reads (the
Sumbel-KOU Specification, section 4.5).

On ``m_sorted`` the block keeps ``m_sorted_tvalid`` and the payload stable until the
beat is accepted. ``m_sorted_tvalid`` never waits for ``m_sorted_tready``. The flush
writer may hold ``m_sorted_tready`` low for any number of cycles. Only ``rst_n`` can
withdraw a beat that is being offered.

3 APB Access
============

The APB slave has no wait states. ``pready`` is high in every access phase once
``presetn`` has been released and its synchronizer has followed (at most 3 ``pclk``
cycles), so every access completes in its first access-phase cycle. ``paddr[1:0]``
is ignored, so every byte address within a word selects that word. A write takes
effect at the ``pclk`` edge that ends its access phase, and a following read returns
the new value. The outcome of each kind of access is given in the following table.

==================================== ============= ============= ===========================
Access                               ``prdata``    ``pslverr``   Effect
==================================== ============= ============= ===========================
read of a mapped register            its value     0             none
write to ``CTRL`` or ``SCRATCH``     not defined   0             register written
write to a read-only register        not defined   1             none
read of an unmapped offset           0             1             none
write to an unmapped offset          not defined   1             none
==================================== ============= ============= ===========================

4 Registers
===========

4.1 Register Map
----------------

Every register is 32 bits wide. The register map has two revisions, which
``ID.REVISION`` tells apart. Revision 0x01 is that of releases 1.0 to 1.5.
Revision 0x02, from release 1.6, adds ``MAX_BATCH_CYCLES`` and otherwise differs
only in the first snapshot after ``presetn`` (section 5). The registers are mapped
as follows. Offsets 0x028 to 0xFFC are unmapped in revision 0x01, and offsets 0x02C
to 0xFFC in revision 0x02.

======== ==================== ====== ============== ======== ==========================================
Offset   Name                 Access Reset          Revision Contents
======== ==================== ====== ============== ======== ==========================================
0x000    ``ID``               RO     0x4B4F5501     0x01     identification
                                     0x4B4F5502     0x02
0x004    ``CTRL``             RW     0x00000000     both     ingest hold control
0x008    ``STATUS``           RO     0x00000000     both     batch state
0x00C    ``BATCHES``          RO     0x00000000     both     batches completed
0x010    ``PUTS``             RO     0x00000000     both     puts accepted
0x014    ``HOST_PUTS``        RO     0x00000000     both     host-path puts
0x018    ``MALFORMED``        RO     0x00000000     both     malformed frames
0x01C    ``TIES``             RO     0x00000000     both     suffix comparisons
0x020    ``BATCH_CYCLES``     RO     0x00000000     both     cycles of the last completed batch
0x024    ``SCRATCH``          RW     0x00000000     both     no function
0x028    ``MAX_BATCH_CYCLES`` RO     0x00000000     0x02     largest ``BATCH_CYCLES`` since ``rst_n``
======== ==================== ====== ============== ======== ==========================================

``ID``, ``CTRL`` and ``SCRATCH`` live in the ``pclk`` domain and are reset by
``presetn``, except ``ID``, which is a constant. ``STATUS`` and the counters live in the ``clk``
domain, are reset by ``rst_n``, and are read through snapshots (section 5).

4.2 ID (0x000)
--------------

The identification register has the following fields.

======= ============ ====== ========= ==========================================
Bits    Field        Access Reset     Description
======= ============ ====== ========= ==========================================
[31:8]  ``NAME``     RO     0x4B4F55  ASCII "KOU"
[7:0]   ``REVISION`` RO     0x01/0x02 revision of the register map (section 4.1)
======= ============ ====== ========= ==========================================

4.3 CTRL (0x004)
----------------

The control register has the following fields.

======= ============ ====== ========= ===================================================
Bits    Field        Access Reset     Description
======= ============ ====== ========= ===================================================
[31:1]  reserved     RO     0         reads 0, writes ignored without error
[0]     ``HOLD``     RW     0         1 holds ``s_ingest_tready`` low at the next put
                                      boundary
======= ============ ====== ========= ===================================================

``HOLD`` never cuts a put. A put whose first beat has been accepted completes, and
the port then stays low until ``HOLD`` is written 0. ``HOLD`` does not end a batch and
does not stop the passes or the output. It takes effect no later than the fifth
``clk`` rising edge after the ``pclk`` edge that completes the write, so no put starts
at or after that edge. A put boundary that falls earlier may still let the next put
start. After a write of 0, ``s_ingest_tready`` is high again by that edge unless
another cause of section 2 keeps it low.

4.4 STATUS (0x008)
------------------

The status register has the following fields.

======= ============ ====== ========= ===================================================
Bits    Field        Access Reset     Description
======= ============ ====== ========= ===================================================
[31:4]  reserved     RO     0         reads 0
[3:2]   ``PHASE``    RO     0         0 formation or idle, 1 pass 1, 2 pass 2 (3 unused)
[1]     ``HELD``     RO     0         1 while the synchronized ``CTRL.HOLD`` is 1 and
                                      the parser waits at a put boundary
[0]     ``BUSY``     RO     0         1 from the handshake of a batch's first beat to
                                      the handshake of its last output beat, for any
                                      batch
======= ============ ====== ========= ===================================================

4.5 Counters (0x00C to 0x020, 0x028)
------------------------------------

Each counter register holds one 32-bit field, ``COUNT`` in bits [31:0], reset to 0
by ``rst_n`` and counting modulo 2^32. The counting events are listed in the
following table.

================== ====================================================================
Register           ``COUNT`` increments
================== ====================================================================
``BATCHES``        on the handshake of each ``m_sorted`` beat with ``m_sorted_tlast``
``PUTS``           when the parser offers a put to the window, within 128 ``clk``
                   cycles of the handshake of the beat that ends its frame, malformed
                   frames included
``HOST_PUTS``      at the same time for every host-path put (long key, malformed
                   frame or sequence outside the batch window)
``MALFORMED``      at the same time for every malformed frame
``TIES``           once for each comparison completed by the suffix comparator, for
                   the window and the merge tree alike
================== ====================================================================

This delay grows while the window resolves prefix ties, so a snapshot can hold a
batch end in ``BATCHES`` while ``PUTS`` still lacks puts accepted before that end.

The count of ``TIES`` depends on the order in which the merge tree meets tied
records and on the window's search steps. It does not change over a batch without a
prefix tie (two hardware-path keys longer than 8 bytes with equal prefixes), and over
a batch it increases by at least the number of puts that tie with an entry held in
the window, which holds the earlier puts of the same run.

``BATCH_CYCLES`` holds one 32-bit field, ``CYCLES`` in bits [31:0]. At the handshake
of a batch's last output beat it is loaded with the number of ``clk`` cycles from the
handshake of the batch's first beat to that handshake (the difference of the two
edge numbers), modulo 2^32.

``MAX_BATCH_CYCLES`` (revision 0x02) holds one 32-bit field, ``CYCLES`` in bits
[31:0], reset to 0 by ``rst_n`` and not by ``presetn``. At the handshake of a
batch's last output beat, where ``BATCH_CYCLES`` loads, it loads the same value if
that value is greater than its own, and otherwise keeps its value. The comparison
is unsigned, so a batch of 2^32 cycles (5.37 s, which only an output stall can
cause) or more is compared modulo 2^32 and can be missed. Every snapshot holds
``BATCHES``, ``BATCH_CYCLES`` and ``MAX_BATCH_CYCLES`` from the same ``clk`` edge.

4.6 SCRATCH (0x024)
-------------------

The scratch register has one field, ``DATA`` in bits [31:0], RW, reset 0. It has no
effect on the block.

5 Status and Counter Snapshots
==============================

``STATUS`` and the counters are copied from ``clk`` to ``pclk`` through a held-data
four-phase handshake that repeats continuously. Every read returns values that were
held at one instant in the ``clk`` domain, never a mix of two updates. A snapshot is
at most 1 us older than the read. The exceptions are the resets.

While ``rst_n`` is asserted the copies hold counts from before the reset, never the
cleared values. They can still change once within 3 ``pclk`` cycles of the
assertion, to a snapshot of the counts from before it, and are then frozen. The
cleared values arrive with the first snapshot after the release, within 1 us, and
until then a read may still return the frozen values. After ``presetn`` is released
a read returns 0 until the first snapshot arrives (within 1 us). In revision 0x02
that snapshot is loaded after the release, which revision 0x01 does not ensure (the
Sumbel-KOU Specification, section 9.3).

6 Concurrent Requests
=====================

Wherever requests can meet on one address or resource, the outcome is given in the
following table. Where the order is free, either outcome is correct and a checker
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB read of a counter or ``STATUS`` while it updates
     - A snapshot value, old or new, never a torn word. The order is free within the 1 us snapshot age.
   * - Write to ``CTRL.HOLD`` in the middle of a put
     - The put completes. The port is held at the next put boundary that falls after the delay of section 4.3. An earlier boundary may let one more put start (order free).
   * - ``CTRL.HOLD`` set while the ingest hold already holds the port
     - The port stays low after the ingest hold ends, until ``HOLD`` is cleared.
   * - Read of a read-only register
     - Normal read, no error.
   * - Write to a read-only register
     - ``pslverr`` = 1, and the register is unchanged (a counter is not cleared).
   * - Access to an unmapped offset
     - ``pslverr`` = 1, read data 0, write ignored.
   * - ``paddr[1:0]`` not zero
     - Ignored. The access goes to the word.
   * - APB access while ``presetn`` is asserted
     - ``pready`` stays low and the access does not complete.
   * - APB access in the first ``pclk`` cycle after ``presetn`` is released
     - ``pready`` is still low and the access waits. It completes by the fourth ``pclk`` rising edge after the release, with the reset values in ``CTRL`` and ``SCRATCH`` and 0 from the counters and ``STATUS``.
   * - APB access while ``rst_n`` alone is asserted, or in the first ``pclk`` cycle after its release
     - Completes normally. ``CTRL`` and ``SCRATCH`` read and write. The counters and ``STATUS`` return a snapshot as in section 5.
   * - ``presetn`` alone during traffic
     - The batch continues. ``CTRL.HOLD`` returns to 0, so a port held by it reopens.
   * - Ingest beat while ``rst_n`` is asserted or in the first ``clk`` cycle after its release
     - Not accepted (``s_ingest_tready`` is low). The port opens with the fourth ``clk`` rising edge after the release, and the first beat accepted is taken as a header beat.
   * - ``rst_n`` in the middle of a frame or of an output batch
     - The batch in flight and the open frame are dropped. The DMA must restart with a header beat and the flush writer must discard its open batch (the Sumbel-KOU Specification, section 8.3).
   * - Output beat offered while ``rst_n`` asserts
     - ``m_sorted_tvalid`` falls with the pin and the beat is withdrawn without a handshake.
   * - ``m_sorted_tready`` low
     - ``m_sorted_tvalid`` and the payload stay stable. Pass 2 stops behind the skid buffer, the ingest hold before the next batch lasts longer, and no entry is lost or reordered.
   * - ``s_ingest_tvalid`` high while ``s_ingest_tready`` is low
     - No transfer. The source holds the beat. ``s_ingest_tready`` does not depend on ``s_ingest_tvalid``.
   * - Flush on a put that is also the 512th
     - One batch end. The next put opens a new batch.
   * - ``s_ingest_tuser[0]`` on a beat without TLAST
     - Ignored.
   * - Suffix read (window or merge tree) and parser write in the same cycle
     - The read goes first. The parser write waits, and ``s_ingest_tready`` is low meanwhile. A read always returns the word written for that entry in the current batch.
   * - Window and merge tree suffix reads
     - Never at once. The window reads during formation, the tree during the passes.
   * - Metadata memory: parser writes and emitter reads
     - Never at once. The ingest hold keeps the next batch's writes behind the emitter's last metadata read of the previous batch.
   * - Record bank A: run writer and pass 1
     - Never at once. Pass 1 starts after the last record of formation is written, and the next formation starts after pass 2 ends.
   * - Record bank B: pass 1 and pass 2
     - Never at once. Pass 2 starts after pass 1 ends, and the next batch's pass 1 starts after the previous pass 2 has ended.
   * - Emitter base: a new batch's base and the previous batch's entries still in the emitter
     - The new base is loaded when the new batch's pass 2 starts, which waits until the previous batch's last entry has passed the sequence rebuild.
