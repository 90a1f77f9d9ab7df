=========================
Sumbel-KOU Specification
=========================

1 Design
========

Sumbel-KOU is the key ordering unit of one ingest queue of the memtable ingest
offload card. Puts arrive from the ingest DMA on a 256-bit AXI4-Stream, each as a
16-byte header followed by its key. The unit collects them in batches of up to
512 puts, orders every batch by user key ascending and then by sequence
descending, and sends one 128-bit index entry per put to the flush writer on a
second 256-bit AXI4-Stream, two entries per beat. Keys of up to 40 bytes are
ordered in hardware. Longer keys, malformed frames and sequences outside the
batch window take the host path and are passed on after the ordered entries.

The block is the flat ASAP7 block ``sumbel_kou`` at 800 MHz with eight SRAM
macros and about 50,000 placed cells. An APB slave on its own 100 MHz clock holds
control, status and counters. The ports and registers are described in the
Sumbel-KOU Interface.

A batch passes through three phases, each of which moves one entry per cycle
between prefix ties:

1. Formation. The parser writes each put's suffix word and metadata word, and the
   run-former window inserts its sort record. Every ``WINDOW_DEPTH`` puts the
   window hands a sorted run to the run writer, which stores it in record bank A.
2. Merge pass 1. The 8-way merge tree merges groups of eight runs from bank A
   into bank B.
3. Merge pass 2. The tree merges the runs in bank B into the emitter, which reads
   the metadata, rebuilds each index entry and sends the beats.

The units and their modules are listed in the following table.

=================== ============================================= ==========================================================
Unit                Modules                                       Function
=================== ============================================= ==========================================================
ingest parser       ``kou_parser``                                input registers, header decode, host-path decision, batch
                                                                  base, suffix and metadata writes, framing errors, ingest
                                                                  hold
run-former window   ``kou_window``, ``kou_run_writer``,           rank and insert stages, tie search, drain buffer, bank A
                    ``kou_key_compare``                           writes, run and entry counts
merge tree          ``kou_merge_tree``, ``kou_merge_leaf``,       eight leaves, seven two-input nodes, refill, pass
                    ``kou_merge_node``, ``kou_merge_refill``,     sequencing
                    ``kou_pass_seq``
suffix comparator   ``kou_suffix_cmp``                            suffix memory arbitration, 256-bit compare
output emitter      ``kou_emitter``                               metadata read, sequence rebuild, beat packing, skid buffer
APB registers       ``kou_apb_regs``                              register file, counters, crossing handshakes
batch control       ``kou_batch_ctrl``                            batch phases, ingest reopening, pass starts
wrappers            ``kou_sram_suffix``, ``kou_sram_record``,     SRAM macros, clock gates, synchronizers
                    ``kou_sram_meta``, ``kou_clock_gate``,
                    ``kou_reset_sync``, ``kou_sync``
=================== ============================================= ==========================================================

The parameter ``WINDOW_DEPTH`` (D) sets the number of window slots and the run
length. It is valid from 8 to 24 and is set to 8. The first synthesis counted
77,223 cells at D = 8, 84,168 at 12, 89,250 at 16 and 103,718 at 24, so 8 comes
nearest the planned 50,000 cells. Every value in the range keeps two merge passes,
because a batch never has more than 64 runs, and meets the throughput of section 7.

The planned 50,000 cells were an estimate made before any synthesis. The cell
estimate is now the measured figure: the frozen RTL (section 11) synthesizes at
D = 8 to 71,114 standard cells, 19,501 of them flip-flops and 80 clock gates,
besides the eight macros. The flat netlist keeps no unit names, so the count by
unit comes from the same synthesis with the boundaries of the top-level units kept
(``make cell-units``). That run has 73,023 cells, 2.7% more than the flat one,
mostly port buffers on the kept boundaries and constants that no longer cross them.
Its breakdown is given in the following table.

=================== ============ ========= ====== ==========
Unit                Instances    Cells     Share  Flip-flops
=================== ============ ========= ====== ==========
merge tree          1            32,100    44.0%  11,206
window              1            17,904    24.5%  3,746
output emitter      1            7,485     10.3%  1,507
ingest parser       1            6,350     8.7%   1,512
suffix comparator   1            5,700     7.8%   812
APB registers       1            2,652     3.6%   702
top-level logic     1            683       0.9%   7
batch control       1            125       0.2%   28
wrappers            9            24        0.0%   2
total                            73,023    100%   19,522
=================== ============ ========= ====== ==========

The merge tree's leaves and nodes hold 78 slots of 129 bits (a 128-bit record and
its valid bit), each behind a clock gate of its own, which is 10,062 of the tree's
11,206 flip-flops.

2 Put Format
============

2.1 Beats and Header
--------------------

Byte lane b of a beat is ``tdata[8b+7:8b]``. Beat 0 of a put holds the 16-byte
header in lanes 0 to 15 and key bytes 0 to 15 in lanes 16 to 31, so the header is
``tdata[127:0]`` of beat 0. Its fields are little-endian and are laid out as
follows.

================= =============== ======= ======================================
Field             Bits of beat 0  Bytes   Meaning
================= =============== ======= ======================================
sequence          [55:0]          0 to 6  sequence number, unsigned
type              [63:56]         7       put type, carried through
value pointer     [103:64]        8 to 12 carried through
key length (L)    [111:104]       13      0 to 255 bytes
key offset        [127:112]       14, 15  offset of the key in the host buffer
================= =============== ======= ======================================

2.2 Key Bytes and Beat Count
----------------------------

Key byte k for k of 16 or more is carried in beat ``1 + (k-16)/32``, lane
``(k-16) % 32`` (integer division). A put with key length L has one beat when L is
16 or less and ``1 + ceil((L-16)/32)`` beats otherwise. Keys of 17 to 48 bytes
take two beats (40 and 41 bytes included), keys of 49 to 80 bytes take three, and
a 255-byte key takes nine. Lanes past the end of the key are ignored.

2.3 Framing and Flush
---------------------

``s_ingest_tlast`` is set on the last beat of every put and on no other beat.
``s_ingest_tuser[0]`` is the flush flag. It is read only on the beat that carries
TLAST and is ignored on every other beat. A put whose last beat carries the flag
ends its batch. A frame whose TLAST does not fall on the expected beat is
malformed (section 8.2).

3 Batches and Sort Order
========================

3.1 Batches
-----------

A batch ends after its 512th put or after a put with flush, whichever comes first.
A flush on the 512th put ends that one batch, and the next put opens a new batch.
Batches are never empty. The entry index of a put is its arrival number in the
batch, 0 to 511.

3.2 Batch Base and Sequence Window
----------------------------------

The batch base is the sequence of the batch's first well-formed put with a key of
40 bytes or less. The sequence offset of a put is ``seq - base + 2^47``, computed
on the full 56-bit values as a signed difference without wrap. A put is inside the
batch window when ``0 <= seq - base + 2^47 < 2^48``, that is when
``base - 2^47 <= seq <= base + 2^47 - 1``. Puts outside the window take the host
path. The base put itself has offset 2^47. Every put ahead of the base put is
malformed or has a long key and is on the host path already.

3.3 Ordering Rules
------------------

Puts are ordered by the first of these rules that separates them. Keys are compared
as unsigned bytes, byte 0 most significant.

1. Host-path entries follow all hardware-path entries. Two host-path entries are
   equal under rules 2 to 5.
2. The 8-byte prefix (key bytes 0 to 7, zero padded) ascending.
3. If either key is 8 bytes or shorter, the shorter key first.
4. If both keys are longer than 8 bytes (a prefix tie), key bytes 8 to 39 zero
   padded ascending, then the shorter key first.
5. Higher sequence first.
6. Arrival order, lower entry index first.

For hardware-path keys, rules 2 to 4 together give the plain byte-wise order of
the keys, in which a key that is a prefix of another comes first. A batch is
therefore sorted by host flag, then key, then sequence descending, then arrival.
Host-path entries keep their arrival order.

The hardware realizes rule 6 without comparing indices. In the window a held entry
precedes an equal new put, and in the merge an entry from a lower run precedes an
equal entry from a higher run. Runs are formed from consecutive arrivals, so both
give arrival order.

4 Records and Memories
======================

4.1 Sort Record
---------------

Each put is represented in the window, the banks and the tree by a 128-bit sort
record with the following fields.

================ ========= ======================================================
Field            Bits      Contents
================ ========= ======================================================
prefix           [127:64]  key bytes 0 to 7, byte 0 in [127:120], zero padded,
                           or {key length[7:0], sequence[55:0]} on the host path
sequence offset  [63:16]   48 bits (section 3.2), zero on the host path
entry index      [15:7]    arrival number in the batch
key length       [6:1]     0 to 40, zero on the host path
host flag        [0]       1 for a host-path entry
================ ========= ======================================================

4.2 Suffix and Metadata Words
-----------------------------

The suffix word is 256 bits and holds key bytes 8 to 39, zero padded past the end
of the key, with byte 8 in bits [255:248]. An unsigned compare of two words is
therefore the byte-wise order of rule 4. A word is written for every put, all
zeros for host-path entries and keys of 8 bytes or less.

The metadata word is 64 bits: type in [63:56], value pointer in [55:16] and key
offset in [15:0].

4.3 Memories
------------

The eight macros are ASAP7 fakeram views behind wrappers. A wrapper holds the
macro's chip enable low while ``scan_mode`` is 1. Read data is valid in the cycle
after a read and is registered only when a read was issued. The kit's behavioural
model merges a write into the old word, so the project's simulations use corrected
models in which a write replaces the word. The memories and their entry mapping are
listed in the following table.

============== ================== ===== ======================================= ====================================
Memory         Macro              Count Entry mapping                           Instances
============== ================== ===== ======================================= ====================================
suffix         fakeram7_256x256   2     entry e: macro e[0], address e[8:1]     ``u_suffix_ram0``, ``u_suffix_ram1``
metadata       fakeram_256x64     2     entry e: macro e[0], address e[8:1]     ``u_meta_ram0``, ``u_meta_ram1``
record bank A  fakeram_256x128    2     position p: macro p[0], address p[8:1]  ``u_bank_a_ram0``, ``u_bank_a_ram1``
record bank B  fakeram_256x128    2     position p: macro p[0], address p[8:1]  ``u_bank_b_ram0``, ``u_bank_b_ram1``
============== ================== ===== ======================================= ====================================

Within each wrapper the macro instance is ``u_macro``. The suffix and metadata
memories hold exactly one batch, addressed by entry index. The banks hold records
by position.

4.4 Runs and Merge Passes
-------------------------

Run r occupies bank A positions ``r*D`` to ``r*D + len(r) - 1``. Every run is D
records long except the batch's last. Pass 1 merges runs 8g to 8g+7 into bank B at
the same positions, so output run g starts at position ``8*g*D``. Pass 2 merges
the pass-1 runs from bank B into the emitter. Both passes run for every batch,
including a batch of one put.

The window ranks a new record against every slot in one stage and inserts it in
the next. The incoming key register is replicated so that no copy drives more than
four slots. A full window is copied in one cycle to the drain buffer, which writes
one record per cycle to bank A while the window refills.

The merge tree has eight leaves and seven two-input nodes in three registered
levels, each node with a two-entry output buffer. The refill loop takes five cycles
from a winner leaving the root to the next record of its run competing at its leaf
(request, address register beside the macro, macro read, data register at the
tree, leaf write). A leaf slot is therefore busy for eight cycles, and each leaf
buffer holds eight records so that one run can win on every cycle. In pass 1 the
heads of the next group load while the current group drains, with an end-of-run
marker in each leaf, so the tree fills once per pass.

4.5 Prefix Ties
---------------

A prefix tie is resolved by the suffix comparator, which reads suffix words and
compares them. The unit that found the tie stalls until the result returns. The new
put's suffix word travels with it into the rank stage and is held there while the
window stalls. A new put that ties with n held entries (adjacent and already in
order) finds its place by a binary search over them, ``ceil(log2(n+1))`` suffix
reads, at most 3, 4 and 5 at D of 8, 16 and 24. A tie at a merge node needs the
words of both records, read in parallel when their entry indices differ in bit 0.
Suffix reads have priority over parser writes.

5 Output
========

5.1 Index Entry
---------------

Each index entry is 128 bits with the header layout of section 2.1:
``{key offset[15:0], key length[7:0], value pointer[39:0], type[7:0],
sequence[55:0]}``. Type, value pointer and key offset come from the metadata word.
A hardware-path entry takes its sequence as ``base + offset - 2^47`` and its key
length from the record. A host-path entry takes both from the record's prefix
field.

Every index entry therefore equals the 16-byte header of its put as received, and
the entries of a batch are a permutation of its headers in the order of section 3.3.

5.2 Beat Packing
----------------

Entry 2k of the sorted batch is carried in ``m_sorted_tdata[127:0]`` of beat k and
entry 2k+1 in ``m_sorted_tdata[255:128]``. A batch of n entries takes
``ceil(n/2)`` beats. The sideband signals are set as follows.

===================== ===============================================================
Signal                Value
===================== ===============================================================
``m_sorted_tkeep``    ``32'hFFFF_FFFF``, or ``32'h0000_FFFF`` on a last beat that holds one entry
``m_sorted_tuser[0]`` host flag of the entry in [127:0]
``m_sorted_tuser[1]`` host flag of the entry in [255:128], 0 when that half is empty
``m_sorted_tlast``    1 on the last beat of the batch only
===================== ===============================================================

The upper half of a one-entry beat is null (its TKEEP bits are 0) and carries no
information, so a checker must ignore it. Beats of two batches are never mixed. The output follows the
AXI4-Stream rules, so ``m_sorted_tvalid`` and the payload stay stable until
``m_sorted_tready`` is high.

6 Batch Phases and Ingest Hold
==============================

Batch control steps each batch through its phases, which ``STATUS.PHASE`` reports as
shown in the following table.

========== ============================================================== =======
Phase      Interval                                                       PHASE
========== ============================================================== =======
formation  first put of the batch, to the last record written to bank A   0
pass 1     pass start, to the last record written to bank B               1
pass 2     pass start, to the last record handed to the emitter           2
idle       no batch in formation or in a pass                             0
========== ============================================================== =======

The suffix and metadata memories hold one batch only, so the next batch may not
write them until the current one no longer reads them. ``s_ingest_tready`` stays low
from the handshake of the last beat of a batch's last put until the emitter has
issued the metadata read of the batch's last entry and no suffix read of the batch
is pending. The emitter keeps its own copy of the batch base, loaded when pass 2
starts, so the parser can take the next batch's base while the previous entries
are still being rebuilt.

Pass 2 of a batch starts, and the emitter loads the new base, only after the
previous batch's last entry has passed the sequence rebuild. Without this rule a
short batch (one put with flush) behind a long ``m_sorted_tready`` stall would reach
pass 2 while the previous batch's last entries still wait for the rebuild, and
would change their sequences. Pass 1 of the new batch may run during the stall,
because the previous batch no longer reads bank B.

7 Throughput
============

Between prefix ties one put per cycle enters the window and one entry per cycle
leaves each merge pass. The throughput figure is measured on a 512-put batch of
single-beat puts with one prefix tie in 32 puts, with ``m_sorted_tready`` always
high. The batch must clear within 1,850 clk cycles, counted from the handshake of
its first beat to the handshake of its last output beat (the ``BATCH_CYCLES``
register counts the same interval). The limit holds for keys that arrive in
ascending, descending or random order and at every D from 8 to 24.

The budget at D of 8, 16 and 24 is given in the following table. The batch has
64, 32 and 22 runs, and pass 1 has 8, 4 and 3 groups (G).

====================================================== ====== ====== ======
Step                                                   D = 8  D = 16 D = 24
====================================================== ====== ====== ======
formation, 512 puts at one per cycle                   512    512    512
parser latency 4, drain of the last run (8, 16, 8)     12     20     12
pass 1: 512 records, fill 21, 3 per group              557    545    542
pass 2: 512 records, fill 14, 1 per pass-1 run         534    530    529
emitter latency                                        5      5      5
16 prefix ties at 8 cycles                             128    128    128
total                                                  1,748  1,740  1,728
margin to 1,850                                        102    110    122
====================================================== ====== ====== ======

The pass-1 fill is eight head reads, which all fall in one macro because every run
starts at an even position, followed by the five-cycle refill loop and the three
node levels (16 cycles), plus 5 cycles to write the last record into bank B. Each
group end costs 3 cycles while its end-of-run markers pass the node levels. The
pass-2 fill is one head read per pass-1 run, the refill loop and the node levels,
plus 6 cycles for the pass start and the hand-over of the last record. Without the
overlapped head loading each group would cost about 16 cycles, and the batch would
need about 1,850 cycles at D = 8. A tie costs about 8 cycles whether it is found in the window (one binary-search step in
this workload) or at a merge node (two reads). The throughput with keys in order
rests on the eight-record leaf buffers of section 4.4.

8 Special Cases
===============

8.1 Host Path
-------------

A put takes the host path in any of these cases:

* its key is longer than 40 bytes,
* its frame is malformed,
* its sequence is outside the batch window of section 3.2.

A host-path entry has a record with the host flag set, its key length and full
sequence in the prefix field, and an all-zero suffix word. It sorts after every
hardware-path entry of its batch, in arrival order, and leaves with its
``m_sorted_tuser`` bit set. A batch with no well-formed put of 40 bytes or less has
no base, and all its entries are host-path entries.

8.2 Malformed Frames
--------------------

The expected beat count of a frame follows from the key length in its beat 0
(section 2.2). A frame is malformed in two cases:

* TLAST arrives before the expected last beat. The frame ends at that TLAST.
* TLAST is not set on the expected last beat. The parser drops the following beats
  up to and including the next beat with TLAST, and the frame ends there.

A malformed frame is still one put of its batch. It is a host-path entry whose
index entry carries the header fields of beat 0 as received. Its flush flag is read
on the beat that ends it.

8.3 Frame Cut by a Core Reset
-----------------------------

When ``rst_n`` asserts, the batch in flight is dropped together with the part of any
frame received so far. After the release the parser takes the first accepted beat
as the header beat of the first put of a new batch. The ingest DMA must abandon
its open frame when ``rst_n`` asserts and restart with a header beat, and the flush
writer must discard its open batch (the entries received since the last
``m_sorted_tlast`` beat). If the tail of a cut frame is sent anyway, it is parsed
from its first beat as a new put. Such a put is usually malformed and becomes a
host-path entry, and it cannot become the batch base. A tail that happens to look
like a well-formed put enters the batch as one, which is why the DMA obligation
stands.

9 Clocks, Modes and Resets
==========================

9.1 Clocks and Modes
--------------------

The block has two clocks and two modes, set as shown in the following table.

======= ============ ============ ============= ============= ==========================
Mode    ``clk``      ``pclk``     ``scan_en``   ``scan_mode`` Use
======= ============ ============ ============= ============= ==========================
func    1.25 ns      10 ns        0             0             normal operation
shift   10 ns        10 ns        1             1             scan shift, 16 chains
======= ============ ============ ============= ============= ==========================

In func mode ``clk`` and ``pclk`` are asynchronous to each other. Counters and status
cross from ``clk`` to ``pclk`` through a held-data four-phase handshake, and
``CTRL.HOLD`` crosses to ``clk`` through a two-flop synchronizer (``kou_sync``). In
shift mode chains 0 to 14 hold the ``clk`` registers and chain 15 the ``pclk``
registers.

9.2 Resets
----------

Each reset asserts asynchronously at its synchronizer, whose output falls with the
pin. It is released through that synchronizer in its own domain and then through
registered per-unit synchronous resets, so no reset net has to cross the die in one
cycle. Only control state is reset. ``s_ingest_tready``, ``m_sorted_tvalid`` and
``pready`` are each the AND of their register and their domain's synchronizer
output, so no port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone has these effects:

* ``s_ingest_tready`` and ``m_sorted_tvalid`` fall with the pin.
* Every batch in flight is dropped (section 8.3), with its records, pending suffix
  reads and output beats. This includes a batch in formation and the tail of the
  previous batch in the emitter. No ``m_sorted_tlast`` beat follows for either.
* The counters and ``STATUS`` clear, and their reads follow the Sumbel-KOU
  Interface, section 5. ``CTRL`` and ``SCRATCH`` keep their values.
* After the release ``s_ingest_tready`` rises with the fourth ``clk`` rising edge,
  unless ``CTRL.HOLD`` is 1, in which case it stays low.

The edges are counted from the first ``clk`` rising edge at which ``rst_n`` is high.
The first two edges carry the release through the two synchronizer stages, the
third clears the per-unit reset registers, and the fourth loads the parser's ready
register, which its reset holds low. ``s_ingest_tready`` is therefore low up to the
third edge and high from the fourth. A release that falls within the recovery time
of an edge may be taken one edge later.

``presetn`` alone has these effects:

* ``CTRL`` and ``SCRATCH`` return to their reset values. A port held by
  ``CTRL.HOLD`` reopens.
* The snapshot copies of the counters and ``STATUS`` clear, and their reads follow
  the Sumbel-KOU Interface, section 5.
* ``pready`` is low while the pin is low and rises within 3 ``pclk`` cycles of the
  release.
* The batch in flight, the ingest port and the output continue undisturbed, and the
  counters keep counting.

Both resets together put the whole block into its power-up state. Their releases
may come in either order.

9.3 Minimum Reset Length
------------------------

Each reset must be held low for at least 80 ns (8 ``pclk`` periods) with both clocks
running. The length covers the items in the following table.

=========================================================== =========== ===========
Item                                                        ``rst_n``   ``presetn``
=========================================================== =========== ===========
alignment of the assertion to the slower clock              10 ns       10 ns
two distribution stages and the reset edge, own clock       3.75 ns     30 ns
request seen low in ``pclk`` (3 cycles)                     30 ns       30 ns
acknowledge seen low in ``clk`` (3 cycles)                  3.75 ns     3.75 ns
total                                                       47.5 ns     73.75 ns
=========================================================== =========== ===========

The last two rows are one handshake round trip. For ``rst_n`` it lets the ``pclk``
side finish any capture and return to idle before the ``clk`` side leaves reset, so
that no snapshot is transferred half-way. ``presetn`` does not reach the ``clk``
side. In revision 0x02 the APB reset sets acknowledge (``request_seen``) to 1, so
within the first three rows the ``clk`` side drops request and then loads no
snapshot until acknowledge falls after the release. The first word copied after an
APB reset is therefore loaded after its release. Revision 0x01 (release 1.5) clears
acknowledge on the APB reset, so the ``clk`` side loads a snapshot during that reset
and holds it, and the first copy after a ``presetn`` of about 1 us or more can be as
old as the reset. Release 1.5's RTL is frozen and keeps this defect. Both resets use
the longer total, rounded up to whole ``pclk`` periods.

9.4 Scan
--------

The core uses ASAP7 scan flip-flops, which have no reset, so every core register
uses a synchronous reset. Scan flip-flops are swapped in and stitched into 16 chains
after synthesis. Until then ``scan_out`` is tied low. While ``scan_mode`` is 1 the
reset synchronizer outputs follow the reset pins directly, every SRAM chip enable
is held low, and the clock gates (ICG cells in ``kou_clock_gate``) are enabled by
``scan_en`` on their test enable. Synchronizer flip-flops stay out of the chains.

Chains 0 to 14 take the ``clk`` flip-flops and chain 15 the ``pclk`` flip-flops.
Stitching after global placement gives each chain a stripe of the core, west to
east, in a serpentine that starts and ends near the scan ports on the north edge.
Once the clock tree is built, the chains of each clock take their flip-flops by
clock group: the registers of one gated subtree, or of one ungated leaf net, follow
each other in one run. The groups go to the chains from west to east by their
centres, each chain keeping its length and its first and last flip-flops; a group
that would overfill a chain is cut there and its rest opens the next chain. Within a
chain the groups follow a serpentine over their centres, and within a gated group
its leaf nets follow each other. A shift from one group to the next sees the skew
between them, so the chains change group about as often as there are groups and
chains. After the clock stage of trial r22b, 105 shift links joined flip-flops
under different clock gates, or a gated and an ungated one, against 866 in run
r21, which ordered each stripe by leaf net only.

10 Timing Budget
================

Setup is signed off at SS, 0.63 V, 100 C with a 5% on-chip-variation derate. Hold
is signed off at SS and at FF. The clock constraints are listed in the following
table.

=========== ======= =========== ================== =================
Clock       Mode    Period      Setup uncertainty  Hold uncertainty
=========== ======= =========== ================== =================
``clk``     func    1.25 ns     35 ps              10 ps
``pclk``    func    10 ns       35 ps              10 ps
both        shift   10 ns       35 ps              10 ps
=========== ======= =========== ================== =================

At 1,250 ps the setup uncertainty takes 35 ps and the derate about 60 ps on a
full-length path (5% of the data path and of the clock path that is not shared).
A further 5% of the period is kept in reserve, because any path that placed timing
shows within 5% of the period is cut in the RTL before layout. That leaves about
1,100 ps for clock-to-output, logic, wire and setup. The known long paths are the
window broadcast, compare and insert, the merge node compare and select, and the
macro read paths.

The port budgets are given in the following table as input and output delays in
func mode. The internal share is the period less the external delay and the setup
uncertainty. The minimum delay is 0 at every port.

================ ============================ ============= ==============
Interface        Ports                        Delay         Internal share
================ ============================ ============= ==============
ingest           ``s_ingest_*``               560 ps        655 ps
sorted output    ``m_sorted_*``               500 ps        715 ps
APB              ``p*`` (APB ports)           4.0 ns        5.965 ns
================ ============================ ============= ==============

The delays count from the clock pin of the register whose clock arrives nearest
the registers' mean arrival, found at each corner on the extracted layout, so that a
port's budget follows the block's own insertion delay. The sign-off finds that
register in its own session for each corner. The flow's stages on the routed layout
time SS and FF each in a mode of its own and take the same register for each, so
their repair reads every port path as the sign-off does. The stages before routing
take one register for both corners, the one nearest each corner's own (run record
r24a Trial: Port Paths Timed Alike in Flow and Sign-off).

Every output port that switches comes from a register at the edge, behind at most
the reset AND of section 9.2. Every input is driven by ``BUFx2_ASAP7_75t_L`` and
every output sees 5 fF. ``clk`` and ``pclk`` are driven by ``BUFx4_ASAP7_75t_L``.

Paths between ``clk`` and ``pclk``, and from the asynchronous reset pins to their
synchronizers, have a maximum delay of 1.25 ns. The held data of a crossing must
settle before the receiving domain samples it, which happens at least two receiving
clock periods after the synchronized request, and one core period keeps that true
in both directions. No crossing is a false path.

SLVT cells are limited to 32% of the cells. LVT is the base flavour.

Hold repair works to a margin of 10 ps beyond the constraints' 10 ps of hold
uncertainty, at every stage that repairs hold: the clock stage on placement
estimates, the global route stage on global-route parasitics, and the ECO stage's
data rounds on extracted parasitics. The margin covers two known losses. Routing
and extraction move the slack that a stage repaired to: in run r21 every stage
repaired to +10.0 ps at FF and sign-off read +6.6 ps. And the block's hold, read
flat inside a top with the block's own parasitics, came out 4 to 6 ps worse than
the block alone on this kit. The margin adds no uncertainty to the sign-off, which
keeps the constraints' 10 ps. A delay cell may not take a path's setup slack below
the stage's setup margin (0 in the clock stage, 30 ps at global route, 20 ps in the
ECO stage, which repairs setup to the same margin; runs up to r23 used 10 ps there,
and ended at +12.4 and +13.6 ps at SS in runs r22e and r23, where 20 ps ended at
+20.8 ps on r23's own routed database in trial r23a and at +24.5 ps in run r24): without that bound, global route in run r22e put a 61.8 ps cell on an
input port's net ahead of its port buffer, and setup fell to +7.2 ps there, where
the same stage with the bound read +30.2 ps (trial r22f).

11 Floorplan
============

The outline is a rectangle 1.4 wide to 1 tall, sized for 56% starting utilization
of the core by macros and standard cells together. The macro area at the real macro
sizes is given in the following table.

================== ================== ======= ============
Macro              Size (um)          Count   Area (um2)
================== ================== ======= ============
fakeram7_256x256   33.25 x 84.00      2       5,586.0
fakeram_256x128    16.72 x 84.00      4       5,617.9
fakeram_256x64     16.72 x 42.00      2       1,404.5
total                                 8       12,608.4
================== ================== ======= ============

With the first estimate of about 11,300 um2 of standard cells (53,000 cells), the
core needs (12,608 + 11,300) / 0.56 = 42,700 um2. At 1.4:1 that is about 245 um
wide and 175 um tall (648 rows of 0.270 um).

The RTL is frozen at commit 7d5a084 with ``WINDOW_DEPTH`` = 8. Its synthesis has
71,114 cells and 10,537 um2 of standard cells, and the floorplan script sizes the
outline from that netlist as given in the following table. From the freeze on, a
change to the RTL needs a reason from a report, a review or a failing test, stated
in its commit.

========================= ================
Outline at RTL freeze     Value
========================= ================
die width                 247.296 um
die height                176.640 um
die area                  43,682.4 um2
aspect ratio              1.4000
core                      2.160 to 245.052 um by 2.160 to 174.420 um
starting utilization      55.3% of the core
========================= ================

The macros stand in one row along the south edge, 84 um tall, in data-flow order
from west to east: the suffix pair below the window, bank A and bank B below the
merge tree, and the metadata pair, stacked, below the emitter. Their widths add up
to 150.1 um, which leaves about 95 um of the core width for pin channels and halos.
Macro pins are on one vertical edge, so the two macros of a pair face a shared pin
channel, one of them mirrored. The suffix comparator sits at the mouth of the suffix
channel, and the bank address and data registers sit at the mouths of their
channels. Channel widths are sized from the pin counts and checked at global route.

The logic band north of the row runs west to east as parser, window, merge tree and
emitter, so each interface lies beside its unit. The APB registers and crossings sit
at the middle of the north edge. The pins are placed by edge as shown in the
following table.

======== ================================================ ======
Edge     Ports                                            Pins
======== ================================================ ======
west     ingest                                           260
east     sorted output                                    293
north    APB (81), clocks and resets (4), scan (34)       119
======== ================================================ ======

12 Clocking and Power
=====================

``clk`` enters at the middle of the north edge. Its trunks above the leaf level
route on M6 and M7 only, on tracks that are not reserved, and the leaf level uses
the lower layers. ``pclk`` serves the APB registers and crossings at the middle of
the north edge. Clock gates are ICG cells behind ``kou_clock_gate``.

The global router takes M6 and M7 as the layer range of these nets, but it still
plans some of their runs on M4 and M5, and the detailed router changes M6 tracks on
M5 beside the power via stacks. Before each detailed route the flow therefore
rewrites their route guides: a run below M6 moves to M6 and M7, every guide on one
clock layer gets its twin on the other, and each pin keeps a stack of single-gcell
guides up to M7. Wiring below M6 within 1 um of the net's own pins is the access to
those pins.

The nets of the first three levels below each clock port that drive only buffers
(the trunk) carry a non-default rule of double spacing on M6 and M7. The roots of
the 80 gated subtrees keep the default rule, because with it they overflowed
global routing. Each gated subtree is one root buffer under its gate and leaf
buffers of up to 40 registers, built by the clock stage in place of the tree
builder's subtree. The ungated registers hang in leaves of up to 20 behind
``BUFx8_ASAP7_75t_L``, which the tree builder is given as its leaf buffer: its own
choice, ``BUFx12f_ASAP7_75t_L``, made the leaf buffers 4.8 of the clock network's
8.0 mW at global route on the workload's activity, and ``BUFx8`` saved 0.97 mW of
it (trial r22j; builds up to run r23 used ``BUFx12f``). The tree builder hangs the 80 gates on a tree of their own and
balances it against the deeper subtrees that it built, so with the rebuilt ones
the gated registers arrived 36.7 ps before the others at SS in run r21 (28.4 ps at
sign-off). The clock stage therefore gives each group of gates that stand within
5 um of one another a tap chain of one or two ``BUFx12f_ASAP7_75t_L``, fed from the
net of the gates' own tree whose arrival, with the chain and the gates' subtree
delay, comes nearest the target: the ungated registers' mean less 8 ps at SS on its
estimate, since the gated registers fall behind once routed. It chooses again on
measured delays until no group moves, at most four times, and as often again
after the slew repair below, and removes what the gates' tree no longer feeds. On
the finished database of run r24 the gated registers arrive 1.6 ps after the
others at SS (run r23, with ``BUFx12f`` leaves: 12.6 ps). Every clock pin must
switch within 60 ps at TT. The constraints set 60 ps as the clock transition, and
it holds at every corner that is timed and at every pin of the clock networks, the
input of the tree's root buffer on the port's own net included. The clock stage
holds every clock net that a cell drives to 50 ps at SS on placement estimates, by a larger driver or, at the
largest, by a second driver that takes half the sinks. A clock gate steps up from
``ICGx1`` to ``ICGx5`` and, at the largest, is cloned: the clone has the gate's
clock, enable and scan enable on the same nets and takes half the sinks, so every
register keeps its gating. The clock stage times every clock net
with the trunk's wire resistance and capacitance, while a leaf net routes on M2 to
M4, so the global route stage repeats the repair on global-route parasitics to
45 ps before any clock net is routed, in passes that each start from a new global
route. The router's routes in memory read lower than the guides that it saves,
which the detailed router follows: in run r21 three gate nets read under 45 ps in
memory and 51.2 to 56.2 ps from the saved guides. So the stage saves its database,
a session of its own reads it back and lists the clock nets over 45 ps at SS on the
saved guides, or over 40 ps on a clock gate's net (in run r22e two gate nets read
42.4 and 43.8 ps there and 50.6 and 50.0 ps routed), and the stage repairs those
on its figures and checks again, up to
four times before the data repair and four times after it, with hold repaired
again after each change. The ECO stage repeats the repair on the extracted wires, and clones a clock gate
over the target at once. In run r20 its clock rounds found no net to split, where
in run r17 they split 21 nets and added 118 wire pieces below M6; in run r21 they
split two buffer nets and cloned two clock gates, and added 61; in run r23, with the
saved guides checked, they split one gated leaf net and added none, and in run r24
they split no net. Its clock rounds change only clock nets, and its data rounds
never touch them. A data repair timed against a split clock net before that net is
routed and extracted sees no wire on it, and reads tens of picoseconds too
optimistic. The flow runs two clock rounds ahead of the data rounds. The second
checks the nets that the first split, once they are routed and extracted. Its own
splits are checked by sign-off only. The last round swaps cells to a faster
threshold flavour and nothing else. Such a swap keeps footprint, pins and wires, so
the extracted parasitics stay exact, whereas a data round times a new cell or a pin
swap against parasitics that no longer match its pins (run r17: +11.1 ps in the
round, -6.9 ps once routed and extracted).

A clock port's own net runs from the pin on the north edge to the root buffer of
its tree at the middle of the tree's sinks, and has no driver in the block, only the
constraints' driving cell, so none of the repairs above sizes or splits it. The
ECO stage's round after the threshold swaps therefore reads each port's net, and
where its sinks switch slower than 50 ps at a loaded corner it puts a
``BUFx12f_ASAP7_75t_L`` beside the port's pin, which takes the net's sinks and
drives the long net on the port's trunk rule. Every other cell stays locked, and
only those two nets are routed again. The buffer's net gets the guides that the
route stage gave the port net, whose tracks on M6 and M7 the removed wire leaves
free, and the global router's guides only at the buffer's output. On a routed
database nothing bars M4 and M5, so where the old path stepped round a power via
stack on M6 the router may cross under it on M4: in run r27 that left 3 clock wire
pieces below M6 on the buffer's net, and the round prints the nets it left so. The buffer adds the same delay ahead of every
sink of its clock, so skew and the port budgets, which count from the registers'
mean arrival, are not moved by it; the clock insertion delay grows by its delay.
``make clock-report`` checks every pin of both clock networks against the
constraints' clock transition at TT, SS and FF.

The SRAM clock pins are sinks of the register tree, each behind a buffer of its
own at the macro's clock pin. The flow connects the buffer to the tree net whose
arrival comes closest to the target, so the long part of the path is a branch of
that net on M6 and M7. The target is 100 ps ahead of the registers' mean arrival
at SS with a tolerance of 20 ps, and the clock report judges every macro against
it. The 100 ps are about 60 ps at FF. The macros need 50 ps of hold on every input
and the constraints add 10 ps of uncertainty, so with the advance a write from a
register near the mean meets hold without delay cells. In run r10 the macros were
clocked up to 85 ps after the mean at FF, and hold repair put 909 delay cells on
their inputs. The advance costs the write setup paths, which had 496 ps or more of
slack at SS in that run, and the read paths gain the same amount. The read hold
paths start with the macros' 218 ps clock-to-output and keep ample slack.

The clock gates' last choice of tap chains moves the registers' mean, so the clock
stage aims the SRAM clocks again after it, within 8 ps of 93 ps ahead of the
mean: the macros gain advance against the mean once the clock nets are routed,
7.2 to 16.0 ps from the clock stage to global route in trial r22d, where they were
aimed at 100 ps and one ended 124.0 ps ahead. Each macro tries the six taps of
lowest cost on the estimate, timing each, and keeps the best, its present tap
included; a branch is built anew only if the new one times closer, and a macro
that no tap brings within 8 ps gets a branch of its own, kept only if it times
closer. Since a move loads the tap's net, a second pass follows when a tap moved.

A macro that still misses the target by more than its tolerance after the choice
of tap, because no tree net within 100 um arrives early enough, gets a branch of
its own. The branch is a chain of ``BUFx12f_ASAP7_75t_L``, one every 80 um of wire,
from the tree net whose arrival with the branch comes closest to the target, and it
carries the trunk rule. Macros whose clock buffers lie within 40 um of
each other share a branch. The metadata macros on the east edge take one, because
the tree nets near them arrive only about 20 ps ahead of the mean (run
r14). The clock stage takes the mean over every register under ``clk``, gated and
ungated, as the clock report does. Up to run r20b it took the registers outside the
gated subtrees only, which arrived 32.6 ps after the gated ones there, so two macros
ended at 79.0 and 77.1 ps ahead. In run r21, with one choice on the clock stage's
estimate, two macros ended at 78.3 and 76.6 ps. In run r24, with the second aim,
the clock report gives the eight macros 92.7 to 107.3 ps ahead at SS, all within
the tolerance (run r23: 85.8 to 105.4 ps); the metadata pair, on its branch, is at
107.3 and 104.0 ps.

The metadata macros' own paths allow the advance at SS given in the following
table, with the flow's margins of 10 ps on hold and 0 on setup. The least advance
keeps write hold at FF without delay cells, and the most keeps read hold at SS.
Write setup and read setup keep more than 600 ps of slack at SS and limit neither
end. Both ranges hold the target with its tolerance, so one target serves all eight
macros.

=============== ============ ===================================== =========== ============================
Macro           Least (ps)   Set by                                Most (ps)   Set by
=============== ============ ===================================== =========== ============================
``u_meta_ram0`` 24           write hold at FF, +8.2 ps at 21.0 ps  234         read hold at SS, +222.7 ps
``u_meta_ram1`` 37           write hold at FF, -2.0 ps at 17.7 ps  196         read hold at SS, +188.4 ps
=============== ============ ===================================== =========== ============================

The slacks are from run r14, where the two macros arrived 21.0 and 17.7 ps ahead at
SS. Write hold is taken without the delay of the 55 hold cells that the clock stage
put on these writes. An advance at SS moves the FF arrival by the ratio of the
macro's FF and SS arrivals, 0.62 and 0.63. Each limit is the arrival at which the
slack that sets it meets its margin.

The scan chains are stitched by location after global placement and ordered again
after the tree by clock group (section 9.4), so that successive flops of a chain
share a gated subtree or a leaf net where they can. A shift between leaf nets, and
above all between gated subtrees, sees their skew and needs hold delay; in run r10,
11,015 of 12,522 hold cells sat on such shifts, and in run r21 852 of 1,877 sat on
815 links between gated subtrees. With the chains ordered by clock group, run r24
has 932 hold cells, 327 of them on scan links and 89 on 89 links between
differently gated flip-flops (run r23: 813, 347 and 90).

Signals route on M1 to M7. The power grid has its straps on M8 and M9, with via
stacks down to the cell rails and to the macro power pins. The block's supply pins
are its M9 straps. Static IR drop must stay within 2% of the supply on each rail,
12.6 mV on VDD and 12.6 mV on VSS at 0.63 V. This limit is the block's share of the
chip's drop. The drop analysis assumes each macro at full load, as follows.

================== ============= ======= ==========
Macro              Power (mW)    Count   Total (mW)
================== ============= ======= ==========
fakeram7_256x256   1.5           2       3.0
fakeram_256x128    1.0           4       4.0
fakeram_256x64     0.6           2       1.2
total                                    8.2
================== ============= ======= ==========

The macros have a typical timing and power view only. Timing and power figures that
rest on them are estimates.

13 Manufacturability Rules
==========================

The rules come from the fab's yield guidance and the chip floorplan, and only
tighten the kit. A script writes them at build time from the kit's technology and
cell LEF and its track definitions:

* A cell with five or more signal pins, scan flip-flops included, carries one site
  (0.054 um) of padding on each side. Padding sites hold only filler cells.
* Every fourth M6 track and every fourth M7 track across the whole block is
  reserved for the chip's top-level routing and stays empty of signal, clock and
  power shapes. These are the tracks at 0.016 + 0.256n um from the block origin (M6
  in y, M7 in x), that is track 0 of every group of four of the kit's 0.064 um
  pitch. During implementation they are covered by routing obstructions.
* Clock nets above the leaf level route on M6 and M7 only.

The power via stacks must also clear the reserved tracks. The M7 landings are cleared
by the choice of strap positions. The M6 landing of a straight stack sits at the
height of its rail, and the rails (0.270 um pitch) drift against the reserved M6
tracks (0.256 um pitch). About half the rails would put a landing within spacing of a
reserved track. Those rails get a second stack type, whose V5 and V6 cuts move to the
nearest clear M6 position with the offset taken up by short vertical landings on M5
and M7. The pattern repeats every 128 rows (34.56 um, 135 reserved tracks), and the
grid script chooses each rail's stack type from it.

The rule check reads the routed database and reports padding, reserved-track (power
included) and clock-layer violations. The requirement is zero of each.

The hand-off abstract LEF shows the reserved M6 and M7 tracks open. The reserved-track
obstructions are removed from the database before the abstract is written, so its M6
and M7 blockages come from the real shapes. The rule check also reads the delivered
LEF and reports any M6 or M7 obstruction that overlaps a reserved track.

14 Verification
===============

The block is verified by the self-checking testbench ``sumbel_kou_tb`` in twelve
runs. Each run compares every output beat with a reference model of the sort order
and every register read with the bench's own record of the counts. The sign-off
mutation check inverts or sticks single bits of the RTL and counts a mutant as
caught when a run fails. A mutant that survives is answered by a test that catches
it or by a proof that no output of ``sumbel_kou`` can change.

The block is implemented flat, with no hardened partition inside it, so there is no
hierarchy across which flat timing could differ from the timing of its parts. The
project's flat-timing check across a hierarchy therefore does not apply to this block
and is not run. The macros are the kit's SRAMs and are timed by their Liberty views.

The mutation check left three survivors, which are resolved as shown in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Mutant
     - Effect at the ports
     - Resolution
   * - ``kou_status_bridge``: ``!rst`` stuck at 1 in the snapshot load
     - The snapshot reloads while the core reset is held, so a transfer in progress returns the cleared counts.
     - Test in the ``resets`` run. ``rst_n`` is asserted at 16 phases, 4 ``clk`` cycles apart, of a snapshot transfer, and ``PUTS`` and ``BATCHES`` are read while it is held (section 9.2). Caught in that run.
   * - ``u_core_reset_sync``: first stage stuck at 1
     - ``s_ingest_tready`` rises with the third ``clk`` edge after the ``rst_n`` release instead of the fourth.
     - Test in every run. The edge on which ``s_ingest_tready`` rises after each ``rst_n`` release is checked (section 9.2). Caught in all twelve runs.
   * - ``kou_run_writer``: ``copy_ready_next`` stuck at 1
     - None.
     - Proved equivalent with SymbiYosys, as described below.

The run writer's ``copy_ready_next`` is read only by the window's registered
copies of its stage enables, and it matters only when a flush is due while the
drain buffer holds two or more records and a put waits in the insert stage. A full
window never finds the buffer that busy. A copy of D records leaves one record in
the buffer after D - 1 cycles, and the window needs at least D - 1 cycles to fill
again. A flush for a batch's last put has no put behind it, because the ingest hold
of section 6 keeps the port closed until the batch has left formation. No test can
catch the mutant, so it is answered by a proof in two steps, both from a core reset
with every other input free.

1. On the original RTL, k-induction of depth 2 proves that a put in the insert
   stage, a flush due and two or more records in the drain buffer never occur
   together, with 23 supporting invariants over the parser, the window, the run
   writer and batch control. This is slightly stronger than the mutant's own
   condition, which also needs no tie search pending. The merge tree, emitter,
   suffix comparator, APB registers, memories and key comparators are cut out, so
   their outputs are free inputs.
2. A miter of the original and the mutated ``sumbel_kou`` compares every top-level
   output, every register (138 in each copy) and every input of those units, whose
   outputs it shares between the two copies. With the result of step 1 as an
   assumption, k-induction of depth 2 proves the two copies equivalent.

Both proofs pass (``make prove``, about 2.5 minutes). Three set-up checks fail as
they must: without the assumption the induction fails, the same bit stuck at 0
gives a counterexample at step 15, and step 1 fails at step 10 on a copy whose
parser never closes the port at a batch end. The stuck-at-0 search is narrowed to
keep it short (ingest data tied to zero, one constant start state, the abc bmc3
engine), and a counterexample found there is still a real trace. The proof is
written for ``WINDOW_DEPTH`` = 8 and models one clock, with the reset
synchronizer's reset sampled at the clock edge and all ``pclk`` logic inside the cut
APB block.

15 Revision 0x02 ECO
====================

15.1 Build
----------

Revision 0x02 of the register map (the Sumbel-KOU Interface, section 4) adds the
read-only register ``MAX_BATCH_CYCLES`` and sets the snapshot acknowledge on the
APB reset (section 9.3). It is made as a functional ECO on the finished database of
release 1.5, whose RTL, testbench and flow scripts stay as they are, so that make
still builds that database. The RTL and testbench changes are patches in the ECO's
folder, applied by make to copies in the build folder, and a patch that no longer
applies stops the build. The change itself is given in the Sumbel-KOU Register Map
Revision 0x02 document.

The ECO stage works as follows:

1. The patched RTL is synthesized by the release's synthesis script, and both
   revisions are also synthesized to generic gates, stopped ahead of technology
   mapping. A register whose data input differs between the two generic netlists
   has changed, and a register that the release lacks is new. The generic
   netlists are compared because the mapper's choices move across the whole
   block: the two mapped netlists differed in the data inputs of 4,806 registers
   in trial r25a, and the generic ones differ in those of 34.
2. The fan-in cones of the changed and new registers are taken from the patched
   mapped netlist. Every node of a cone is keyed by its cell's function and its
   inputs' keys, down to registers, macros, ports and constants, with buffers
   passed through and commutative inputs sorted. A node that the release's
   finished layout already holds is taken from the layout, and the others become
   new cells. Where several nets of the layout carry the same key, the one nearest
   its source through buffers is taken, and never an input port whose value has a
   buffered copy, so that new loads stay behind the port buffers. Gates that only
   the old data inputs of the changed registers used are removed.
3. The new cells are placed with every cell of the release locked, and the fill is
   put back under its own names wherever the new cells left it free. Each new
   register is clocked by its neighbour's kind of leaf net (the same clock and
   tree), taking the net of that kind whose estimated load (clock pins, and the
   half perimeter of driver and sinks at the kit's clock wire capacitance) grows
   least within the largest load and half perimeter of the release's leaf nets
   with the same driver, or, where no net of the kind has room, the net that goes
   least over them; so no clock net above the leaf level is added or rerouted.
   Each new scan flip-flop is stitched into the chain right ahead of the nearest
   scan flop on its own leaf net. Design rules and hold are repaired on the
   changed nets only, with every other net held; a release cell that the repair
   widens gets its master back and its net is buffered instead. Only the nets that
   changed are routed again.
4. A second round repairs on the extracted parasitics of the first. The release's
   finishing stage then fills the layout and writes the GDS, the parasitics and the
   views.

15.2 Sign-off and Targets
-------------------------

Revision 0x02 has its own sign-off configuration, ``sumbel_kou_rev2``, with the
release's limits, the patched design and testbench, and a frozen check against
release 1.5's finished database that keeps its ports, pin shapes, pin order,
outline and placement. ``make signoff`` builds release 1.5 to its views, then
signs it off and runs its own checks, and beside them runs the ECO stage, the
ECO's views, its sign-off and its own checks; any failure of either fails the
target. The
targets of release 1.6 on the ECO's finished database are listed in the following
table.

=========================================== =============================================
Target                                      Limit
=========================================== =============================================
Setup at SS, func                           at least +14.2 ps
Hold at FF, SS and TT                       at least 0
Port skew at port registers                 within 62.5 ps
Port paths, flow against sign-off           within 1 ps
Power on the workload                       at most 47.32 mW (release 1.5's 47.07 + 0.25)
Hold cells                                  at most 1,000
Clock wire pieces below M6                  no more than release 1.5's 78, none added
Padding and reserved tracks                 0, and no marker added by chip wires
SRAM clocks ahead of the registers, SS      100 +/- 20 ps, all eight
Scan shift                                  all 16 chains
Sustained batch                             at most 1,850 cycles
Coverage                                    90% of lines and of branches
Start cells moved (frozen check)            0
Cells added (frozen check)                  at most twice the patch's synthesized difference
Nets rerouted (frozen check)                at most five for each cell of that difference
=========================================== =============================================

The patch's synthesized difference is the number of cells in the changed and new
registers' cones of the patched mapped netlist that the release's mapped netlist
does not hold, registers included, as the ECO stage counts it.
