=========================
Sumbel-KOU Design Review
=========================

The following table lists each fault found in the plan with the case that fails, its
severity, the fix taken into the Sumbel-KOU Specification or the reason for none, and
the testbench run or project test that covers it. Testbench runs are named by their
``+test`` plusarg. Rows R12 to R18 come from the review of the revision 0x02 change,
worked through the Sumbel-KOU Specification and the Sumbel-KOU Register Map
Revision 0x02 before its RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two batches back to back with descending keys, so entry 0 leaves last. With the
       ingest port reopened after the last bank read of pass 2, the next batch
       overwrote metadata, suffix words and the base before the old entries left. An
       output stall at that moment makes it worse.
     - serious
     - Ingest held until the emitter has issued the metadata read of the last entry
       and no suffix read is pending. The emitter keeps its own base copy, loaded at
       the start of pass 2.
     - ``back_to_back``: descending keys, output stalled over the last beats and the
       first puts of the next batch, every field checked
   * - R2
     - Keys in ascending order, so one run wins every cycle. A leaf slot is busy for
       eight cycles, and five-record leaves gave five records in eight cycles, about
       2,300 cycles a batch.
     - serious
     - Eight-record leaf buffers, covering three node levels and the five-cycle refill
       loop.
     - ``order_ascending``, ``order_descending``, ``order_random``, ``workload``, each
       within 1,850 cycles
   * - R3
     - Held entries A and B with one 8-byte prefix and ninth bytes 0x62 and 0x64, new
       put C with 0x63. One suffix read cannot place C between them. Identical keys
       tie with every held entry.
     - serious
     - Binary search over the adjacent tied slots, one suffix read a step.
     - ``ties``: the A, B, C case, all keys equal and longer than 8 bytes, equal keys
       with different sequences in one window
   * - R4
     - Pass 1 restarted the tree for every group, about 16 cycles each. At
       ``WINDOW_DEPTH`` 8 (eight groups) the batch reached about 1,830 cycles.
     - serious
     - Heads of the next group load while the current group drains, with an
       end-of-run marker per leaf. Budget derived at depths 8, 16 and 24.
     - Depth test: the throughput run at ``WINDOW_DEPTH`` 8, 16 and 24
   * - R5
     - About half the cell rails lie within M6 spacing of a reserved M6 track (0.270 um
       rows against 0.256 um reserved pitch), so straight power stacks break the
       reservation or leave rails unfed.
     - serious
     - Second stack type with the V5 and V6 cuts moved to the nearest clear M6
       position and short M5 and M7 landings, chosen per rail from the 128-row
       pattern.
     - Rule check on the routed database (power included), sign-off grid and IR
       checks
   * - R6
     - A tie found on put P while Q and R were already accepted. The comparator used
       the parser's current word, which was R's.
     - minor
     - The suffix word travels with the put into the rank stage and is held while the
       window stalls.
     - ``ties``: back-to-back puts with other suffixes after a tie
   * - R7
     - Host-path puts with 60-byte and 45-byte keys were reordered by their prefix
       fields, which hold length and sequence.
     - minor
     - Two host-path entries are equal down to rule 6, so they keep arrival order.
     - ``host_path``: prefix fields and sequences in reverse arrival order
   * - R8
     - A batch opening with a malformed put, such as the tail of a frame cut by a core
       reset, took key bytes as the base. Every later put fell outside the window.
     - minor
     - Base taken from the first well-formed put of 40 bytes or less. Earlier puts are
       host-path entries.
     - ``malformed``: a batch opening with a malformed frame, order and sequences
       checked
   * - R9
     - A one-put flush batch behind a long output stall reached pass 2 and loaded its
       base while the previous batch's last entries still waited for the sequence
       rebuild, changing their sequences.
     - serious
     - Pass 2 starts, and the emitter loads the new base, only after the previous
       batch's last entry has passed the sequence rebuild.
     - ``stall_flush``
   * - R10
     - A core reset in the middle of a frame. The DMA's tail beats were parsed as a new
       put, which can look well-formed and enter the next batch with invented fields.
     - serious
     - The DMA abandons its open frame and restarts with a header beat, and the flush
       writer discards its open batch, whenever ``rst_n`` asserts. The block drops
       the batch in flight.
     - ``resets``: core reset in mid-frame and mid-batch, then normal traffic
   * - R11
     - The abstract LEF written with the reserved-track obstructions showed the
       reserved M6 and M7 tracks blocked, so the top level could not route over the
       block.
     - serious
     - The obstructions are removed before the abstract is written, its M6 and M7
       blockages come from the real shapes, and the rule script also checks the
       delivered LEF.
     - Rule check on the routed database and the delivered abstract LEF
   * - R12
     - Revision 0x02 is built on release 1.5's finished database, where fill covers
       every free site. With every release cell locked, the ECO placement finds no
       site for the new cells, and a new cell of five or more signal pins placed
       against a locked cell has no padding.
     - serious
     - The ECO stage takes the fill out, places the new cells with every release
       cell locked and the padding rule in force, and puts the fill back under its
       own names wherever the new cells left it free. The reserved-track
       obstructions stay in the finished database (only the abstract's own session
       removes them), so the changed nets are routed around the reserved tracks.
     - Frozen check of ``sumbel_kou_rev2`` (no release cell moved), rule check on
       the ECO's finished database and abstract, and the reserved-track DRC on the
       ECO's layout
   * - R13
     - The first draft of the change hung the new registers on the clock gates of
       their neighbours, but those registers are not clock gated. Only the merge
       tree has gates. Hung on the neighbours' ungated leaf nets, the new registers
       load the leaf buffers of those nets with up to 20 more sinks each.
     - serious
     - The change gives the new registers the neighbours' own leaf nets, ungated
       like them, with no new clock buffer or net above the leaf level. The ECO
       stage lists each leaf net's sinks before and after (at most 40, from 20).
       Clock slew at the registers and skew are judged on the ECO's finished
       database.
     - Clock report (slew at registers, TT) and the sign-off's clock and slack
       checks of ``sumbel_kou_rev2``
   * - R14
     - Stitching each new flip-flop into the nearest chain mixes ``clk`` and
       ``pclk`` flip-flops in one chain at the middle of the north edge, with no
       lockup latch, so shift hold fails across the two trees.
     - serious
     - Each new flip-flop goes into its neighbour's chain right behind the
       neighbour, so the 64 ``clk`` flip-flops join chains 0 to 14, the 32 copies
       join chain 15, and each new link shifts on one leaf net.
     - Scan shift of all 16 chains on the ECO's finished database, and shift-mode
       hold in the sign-off of ``sumbel_kou_rev2``
   * - R15
     - Scan flip-flops have only ``QN``, so each insertion moves every later
       flip-flop in its chain by one place and flips its parity. The release's chain
       table no longer describes the chains.
     - minor
     - The ECO stage writes the chain table again from its own insertions and lists
       each chain's length before and after.
     - Scan shift of all 16 chains against the new table
   * - R16
     - A batch held by an output stall of about 5.4 s ends after 2^32 + 500 cycles.
       ``BATCH_CYCLES`` reads 500 and ``MAX_BATCH_CYCLES`` misses it.
     - minor
     - None in the logic, which would need a wrap flag from the emitter's cycle
       count. The limit is stated in the Sumbel-KOU Interface, section 4.5.
     - Not tested, since a batch of 2^32 cycles cannot be simulated in the bench's
       time and the bench does not reach inside the design
   * - R17
     - No run reads 0x028. A mutant with the comparison stuck at 1, or the core
       reset's clear of the new register lost, passes every run whose batch lengths
       only grow.
     - minor
     - The patched testbench checks the register against its own model over
       batches of rising, falling and equal lengths, across ``rst_n`` and
       ``presetn`` alone, and checks the write error, the unmapped 0x02C and the new
       ``ID``.
     - ``apb`` and ``resets`` of the patched testbench (Sumbel-KOU Register Map
       Revision 0x02, section 5), and the mutants drawn in the new logic over six
       more seeds
   * - R18
     - The first draft of the change cited targets in a section of the Sumbel-KOU
       Specification that did not exist, and the Sumbel-KOU Interface still gave
       0x028 as unmapped and ``REVISION`` as 0x01.
     - minor
     - The Interface gives the register map by revision (sections 4.1, 4.2 and
       4.5), and the Specification, section 15, gives the ECO's build and targets.
     - Documents of release 1.6
