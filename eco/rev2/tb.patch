--- a/tb/sumbel_kou_tb.sv
+++ b/tb/sumbel_kou_tb.sv
@@ -48,17 +48,18 @@
     localparam int EMITTER_BOUND = 32;
 
     // Register offsets
-    localparam logic [11:0] ADDRESS_ID           = 12'h000;
-    localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
-    localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
-    localparam logic [11:0] ADDRESS_BATCHES      = 12'h00C;
-    localparam logic [11:0] ADDRESS_PUTS         = 12'h010;
-    localparam logic [11:0] ADDRESS_HOST_PUTS    = 12'h014;
-    localparam logic [11:0] ADDRESS_MALFORMED    = 12'h018;
-    localparam logic [11:0] ADDRESS_TIES         = 12'h01C;
-    localparam logic [11:0] ADDRESS_BATCH_CYCLES = 12'h020;
-    localparam logic [11:0] ADDRESS_SCRATCH      = 12'h024;
-    localparam logic [31:0] ID_VALUE             = 32'h4B4F5501;
+    localparam logic [11:0] ADDRESS_ID               = 12'h000;
+    localparam logic [11:0] ADDRESS_CTRL             = 12'h004;
+    localparam logic [11:0] ADDRESS_STATUS           = 12'h008;
+    localparam logic [11:0] ADDRESS_BATCHES          = 12'h00C;
+    localparam logic [11:0] ADDRESS_PUTS             = 12'h010;
+    localparam logic [11:0] ADDRESS_HOST_PUTS        = 12'h014;
+    localparam logic [11:0] ADDRESS_MALFORMED        = 12'h018;
+    localparam logic [11:0] ADDRESS_TIES             = 12'h01C;
+    localparam logic [11:0] ADDRESS_BATCH_CYCLES     = 12'h020;
+    localparam logic [11:0] ADDRESS_SCRATCH          = 12'h024;
+    localparam logic [11:0] ADDRESS_MAX_BATCH_CYCLES = 12'h028;
+    localparam logic [31:0] ID_VALUE                 = 32'h4B4F5502;
 
     // Tracked registers
     localparam int TRACK_PUTS         = 0;
@@ -66,9 +67,10 @@
     localparam int TRACK_MALFORMED    = 2;
     localparam int TRACK_BATCHES      = 3;
     localparam int TRACK_BATCH_CYCLES = 4;
-    localparam int TRACK_BUSY         = 5;
-    localparam int TRACK_HOLD         = 6;
-    localparam int TRACKS             = 7;
+    localparam int TRACK_MAX_CYCLES   = 5;
+    localparam int TRACK_BUSY         = 6;
+    localparam int TRACK_HOLD         = 7;
+    localparam int TRACKS             = 8;
 
     // Frame kinds
     localparam int FRAME_NORMAL = 0;
@@ -426,6 +428,7 @@
     int unsigned  count_malformed    = 0;
     int unsigned  count_batches      = 0;
     int unsigned  count_batch_cycles = 0;
+    int unsigned  count_max_cycles   = 0;
     int unsigned  ties_lower_bound   = 0;
     bit           ties_possible      = 1'b0;
     int unsigned  batches_closed     = 0;
@@ -435,6 +438,9 @@
     bit           tie_pair_log [$];
     int           sizes_log  [$];
 
+    // BATCH_CYCLES of each batch since the last core reset
+    int unsigned  cycles_since_reset [$];
+
     typedef struct {
         logic [127:0] low;
         logic [127:0] high;
@@ -781,8 +787,13 @@
             sizes_log.push_back(size);
             count_batches++;
             count_batch_cycles = cycles;
+            if (count_batch_cycles > count_max_cycles) begin
+                count_max_cycles = count_batch_cycles;
+            end
+            cycles_since_reset.push_back(count_batch_cycles);
             track(TRACK_BATCHES, count_batches);
             track(TRACK_BATCH_CYCLES, count_batch_cycles);
+            track(TRACK_MAX_CYCLES, count_max_cycles);
         end
         track(TRACK_BUSY, model_busy());
     endfunction
@@ -948,6 +959,8 @@
         count_malformed = 0;
         count_batches = 0;
         count_batch_cycles = 0;
+        count_max_cycles = 0;
+        cycles_since_reset.delete();
         ties_lower_bound = 0;
         ties_possible = 1'b0;
         stall_when_remaining = -1;
@@ -1160,7 +1173,7 @@
 
     // Register map
     function automatic bit mapped(logic [11:0] address);
-        return address[11:2] <= 10'd9;
+        return address[11:2] <= 10'd10;
     endfunction
 
     function automatic bit writable(logic [11:0] address);
@@ -1295,12 +1308,13 @@
 
     function automatic int track_of(logic [11:0] address);
         case (address[11:2])
-            ADDRESS_PUTS[11:2]:         return TRACK_PUTS;
-            ADDRESS_HOST_PUTS[11:2]:    return TRACK_HOST_PUTS;
-            ADDRESS_MALFORMED[11:2]:    return TRACK_MALFORMED;
-            ADDRESS_BATCHES[11:2]:      return TRACK_BATCHES;
-            ADDRESS_BATCH_CYCLES[11:2]: return TRACK_BATCH_CYCLES;
-            default:                    return -1;
+            ADDRESS_PUTS[11:2]:             return TRACK_PUTS;
+            ADDRESS_HOST_PUTS[11:2]:        return TRACK_HOST_PUTS;
+            ADDRESS_MALFORMED[11:2]:        return TRACK_MALFORMED;
+            ADDRESS_BATCHES[11:2]:          return TRACK_BATCHES;
+            ADDRESS_BATCH_CYCLES[11:2]:     return TRACK_BATCH_CYCLES;
+            ADDRESS_MAX_BATCH_CYCLES[11:2]: return TRACK_MAX_CYCLES;
+            default:                        return -1;
         endcase
     endfunction
 
@@ -1319,6 +1333,71 @@
         end
     endfunction
 
+    // No reset during the reads or in the snapshot age before them
+    function automatic bit resets_quiet(realtime start_time);
+        return rst_n && presetn && core_assert_time < start_time
+            && core_release_time + SNAPSHOT_NS < start_time
+            && apb_release_time + SNAPSHOT_NS < start_time;
+    endfunction
+
+    // Each read's snapshot is at least as new as the one before it. Read in
+    // the order BATCHES, BATCH_CYCLES, MAX_BATCH_CYCLES, the three values come
+    // from batch counts that never fall; read in reverse, from counts that
+    // never rise.
+    function automatic bit batch_reads_consistent(bit maximum_first, int unsigned batches,
+                                                  int unsigned cycles, int unsigned maximum);
+        int unsigned cycles_after;
+        int unsigned maximum_after;
+        bit          found;
+
+        cycles_after = 0;
+        maximum_after = 0;
+        found = 1'b0;
+        for (int k = 0; k <= cycles_since_reset.size(); k++) begin
+            if (k > 0) begin
+                cycles_after = cycles_since_reset[k - 1];
+                if (cycles_after > maximum_after) begin
+                    maximum_after = cycles_after;
+                end
+            end
+            if (maximum_first) begin
+                found |= (maximum_after == maximum);
+                if (found && cycles_after == cycles && k <= int'(batches)) begin
+                    return 1'b1;
+                end
+            end else begin
+                found |= (k >= int'(batches) && cycles_after == cycles);
+                if (found && maximum_after == maximum) begin
+                    return 1'b1;
+                end
+            end
+        end
+        return 1'b0;
+    endfunction
+
+    // BATCHES, BATCH_CYCLES and MAX_BATCH_CYCLES read back to back
+    task automatic check_batch_snapshot(bit maximum_first);
+        logic [31:0] batches;
+        logic [31:0] cycles;
+        logic [31:0] maximum;
+        realtime     start_time;
+
+        start_time = $realtime;
+        if (maximum_first) begin
+            apb_check_snapshot(ADDRESS_MAX_BATCH_CYCLES, maximum);
+            apb_check_snapshot(ADDRESS_BATCH_CYCLES, cycles);
+            apb_check_snapshot(ADDRESS_BATCHES, batches);
+        end else begin
+            apb_check_snapshot(ADDRESS_BATCHES, batches);
+            apb_check_snapshot(ADDRESS_BATCH_CYCLES, cycles);
+            apb_check_snapshot(ADDRESS_MAX_BATCH_CYCLES, maximum);
+        end
+        if (resets_quiet(start_time) && !batch_reads_consistent(maximum_first, batches, cycles, maximum)) begin
+            report_error($sformatf("BATCHES %0d, BATCH_CYCLES %0d and MAX_BATCH_CYCLES %0d fit no batch count since the core reset",
+                                   batches, cycles, maximum));
+        end
+    endtask
+
     // ========================================================================
     // Background register polling
     // ========================================================================
@@ -1329,21 +1408,22 @@
 
     initial begin : poller
         logic [31:0] read_data;
-        logic [11:0] address;
 
         wait (clocks_running);
         forever begin
             wait (poll_enable);
             poll_active = 1'b1;
-            case (random_range(0, 5))
-                0:       address = ADDRESS_PUTS;
-                1:       address = ADDRESS_HOST_PUTS;
-                2:       address = ADDRESS_MALFORMED;
-                3:       address = ADDRESS_BATCHES;
-                4:       address = ADDRESS_BATCH_CYCLES;
-                default: address = ADDRESS_STATUS;
+            case (random_range(0, 8))
+                0:       apb_check_snapshot(ADDRESS_PUTS, read_data);
+                1:       apb_check_snapshot(ADDRESS_HOST_PUTS, read_data);
+                2:       apb_check_snapshot(ADDRESS_MALFORMED, read_data);
+                3:       apb_check_snapshot(ADDRESS_BATCHES, read_data);
+                4:       apb_check_snapshot(ADDRESS_BATCH_CYCLES, read_data);
+                5:       apb_check_snapshot(ADDRESS_MAX_BATCH_CYCLES, read_data);
+                6:       check_batch_snapshot(1'b0);
+                7:       check_batch_snapshot(1'b1);
+                default: apb_check_snapshot(ADDRESS_STATUS, read_data);
             endcase
-            apb_check_snapshot(address, read_data);
             poll_reads++;
             poll_active = 1'b0;
             repeat (random_range(0, 3)) @(negedge pclk);
@@ -1441,6 +1521,7 @@
         apb_expect(ADDRESS_MALFORMED, count_malformed);
         apb_expect(ADDRESS_BATCHES, count_batches);
         apb_expect(ADDRESS_BATCH_CYCLES, count_batch_cycles);
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
         apb_read(ADDRESS_TIES, read_data, done_time);
         if (!ties_possible && read_data != 0) begin
             report_error($sformatf("TIES %0d with no prefix tie since the core reset", read_data));
@@ -1587,6 +1668,24 @@
         end
     endtask
 
+    // Flushed batch of count single-beat puts, its last beat held for
+    // stall cycles; a stall needs two beats or more
+    task automatic send_even_batch(int count, int stall);
+        logic [55:0] base;
+        put_t        p;
+
+        base = middle_sequence();
+        for (int i = 0; i < count; i++) begin
+            p = keyed_put(base + 56'(i), 12, random64());
+            p.flush = (i == count - 1);
+            send_put(p);
+        end
+        if (stall > 0) begin
+            stall_when_remaining = 1;
+            stall_trigger_length = stall;
+        end
+    endtask
+
     // ========================================================================
     // Test: order runs and workload
     // ========================================================================
@@ -2161,10 +2260,171 @@
         repeat (4) @(negedge pclk);
     endtask
 
+    // rst_n alone in the output of a batch clears MAX_BATCH_CYCLES. While
+    // the pin is held the batch registers read the frozen snapshot; after the
+    // release, the frozen or the cleared values for up to a snapshot age, and
+    // never the frozen ones again once a cleared one was read.
+    task automatic high_water_core_reset();
+        logic [11:0] addresses [3] = '{ADDRESS_MAX_BATCH_CYCLES, ADDRESS_BATCHES, ADDRESS_BATCH_CYCLES};
+        logic [31:0] frozen [3];
+        logic [31:0] read_data;
+        realtime     done_time;
+        bit          held;
+        bit          cleared;
+        int          turn;
+        int          index;
+
+        ready_low_percent  = 0;
+        ingest_gap_percent = 0;
+
+        // Maximum above the batches after the reset
+        send_even_batch(24, 1500);
+        wait_drained(20000);
+        send_even_batch(8, 0);
+        wait_drained(20000);
+        wait_time(SNAPSHOT_NS + 100.0);
+        frozen = '{count_max_cycles, count_batches, count_batch_cycles};
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
+
+        // Reset held over two snapshot ages, 30 beats into the output
+        send_even_batch(300, 0);
+        wait (expected_beats.size() != 0);
+        wait_output_beats(output_accepted + 30);
+        core_reset_request = cycles_for(2.0 * SNAPSHOT_NS);
+        @(negedge clk);
+        cleared = 1'b0;
+        turn = 0;
+        forever begin
+            index = turn % 3;
+            turn++;
+            apb_read(addresses[index], read_data, done_time);
+            held = rst_n === 1'b0 || core_release_time > done_time;
+            if (held && read_data !== frozen[index]) begin
+                report_error($sformatf("offset %03h read %0d with rst_n asserted, frozen value %0d",
+                                       addresses[index], read_data, frozen[index]));
+            end else if (!held && read_data === 32'h0) begin
+                cleared = 1'b1;
+            end else if (!held && (cleared || read_data !== frozen[index])) begin
+                report_error($sformatf("offset %03h read %0d after the rst_n release, frozen value %0d, cleared value seen %0b",
+                                       addresses[index], read_data, frozen[index], cleared));
+            end
+            if (!held && done_time > core_release_time + SNAPSHOT_NS && index == 2) begin
+                break;
+            end
+        end
+        foreach (addresses[i]) begin
+            apb_expect(addresses[i], 32'h0);
+        end
+
+        // New maximum below the frozen one
+        send_even_batch(8, 0);
+        wait_drained(20000);
+        wait_time(SNAPSHOT_NS + 100.0);
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
+        if (count_max_cycles >= frozen[0]) begin
+            report_error($sformatf("batch after the rst_n release took %0d cycles, not below %0d", count_max_cycles, frozen[0]));
+        end
+    endtask
+
+    // Reads of MAX_BATCH_CYCLES after a presetn release: 0, then the held
+    // maximum from the first snapshot on
+    task automatic wait_high_water_return(int unsigned maximum);
+        logic [31:0] read_data;
+        realtime     done_time;
+
+        do begin
+            apb_read(ADDRESS_MAX_BATCH_CYCLES, read_data, done_time);
+            if (read_data !== 32'h0 && read_data !== maximum) begin
+                report_error($sformatf("MAX_BATCH_CYCLES read %0d after the presetn release, expected 0 or %0d", read_data, maximum));
+            end
+        end while (read_data !== maximum && done_time < apb_release_time + SNAPSHOT_NS);
+        if (read_data !== maximum) begin
+            report_error($sformatf("MAX_BATCH_CYCLES %0d 1 us after the presetn release, held maximum %0d", read_data, maximum));
+        end
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, maximum);
+    endtask
+
+    // presetn alone leaves MAX_BATCH_CYCLES. No process here waits on the
+    // pin itself: with one waiting as it falls, Verilator 5.046 can miss the
+    // DUT's asynchronous reset edge until the next pclk edge.
+    task automatic high_water_apb_reset();
+        int unsigned maximum;
+
+        maximum = count_max_cycles;
+        fork
+            apb_reset_pulse(RESET_NS);
+            apb_access_through_reset(ADDRESS_MAX_BATCH_CYCLES, 32'h0);
+        join
+        wait_high_water_return(maximum);
+        apb_reset_pulse(RESET_NS);
+        wait_high_water_return(maximum);
+    endtask
+
+    // presetn alone held over the end of a batch. After the release BATCHES
+    // and PUTS read 0 until the first snapshot, then the counts, and never a
+    // word loaded before the release.
+    task automatic snapshot_after_apb_reset();
+        logic [11:0] addresses [2] = '{ADDRESS_BATCHES, ADDRESS_PUTS};
+        int unsigned counts [2];
+        logic [31:0] read_data;
+        realtime     done_time;
+        bit          fresh;
+        int          turn;
+        int          index;
+
+        ready_low_percent  = 0;
+        ingest_gap_percent = 0;
+
+        // One batch, then idle over a snapshot age
+        anchor_reset();
+        send_even_batch(5, 0);
+        wait_drained(2000);
+        wait_time(SNAPSHOT_NS + 100.0);
+        apb_expect(ADDRESS_BATCHES, count_batches);
+
+        // Second batch inside a 2 us presetn pulse. Its puts start two pclk
+        // periods in, so that a word loaded as the reset starts predates it.
+        apb_reset_request = cycles_for(2000.0);
+        @(negedge clk);
+        wait_time(2.0 * pclk_period);
+        send_even_batch(5, 0);
+        wait_drained(2000);
+        if (apb_reset_left == 0) begin
+            report_error("batch ended after the presetn release, the case did not happen");
+        end
+        counts = '{count_batches, count_puts};
+
+        // Reads from the first pclk cycle after the release
+        apb_access_through_reset(ADDRESS_BATCHES, 32'h0);
+        fresh = 1'b0;
+        turn = 0;
+        do begin
+            index = turn % 2;
+            turn++;
+            apb_read(addresses[index], read_data, done_time);
+            if (read_data === counts[index]) begin
+                fresh = 1'b1;
+            end else if (read_data !== 32'h0) begin
+                report_error($sformatf("offset %03h read %0d %0.1f ns after the presetn release, expected 0 or the count %0d",
+                                       addresses[index], read_data, done_time - apb_release_time, counts[index]));
+            end else if (fresh) begin
+                report_error($sformatf("offset %03h read 0 %0.1f ns after the presetn release, after a snapshot of the counts",
+                                       addresses[index], done_time - apb_release_time));
+            end
+        end while (done_time < apb_release_time + SNAPSHOT_NS);
+        if (!fresh) begin
+            report_error("BATCHES and PUTS still 0 1 us after the presetn release");
+        end
+        foreach (addresses[i]) begin
+            apb_expect(addresses[i], counts[i]);
+        end
+    endtask
+
     task automatic test_resets();
         int          target;
         int          start_edge;
         int          settle_edge;
+        int unsigned frozen_maximum;
         logic [31:0] read_data;
         realtime     done_time;
         put_t        p;
@@ -2287,11 +2547,15 @@
                 report_error($sformatf("freeze sweep: counts settle %0d clk edges after the anchor", settle_edge - start_edge));
             end
             wait_cycles(start_edge + FREEZE_START + FREEZE_STEP * offset - clk_edges);
+            frozen_maximum = count_max_cycles;
             core_reset_request = cycles_for(3.0 * RESET_NS);
             @(negedge clk);
             while (core_reset_left > cycles_for(4.0 * pclk_period)) begin
                 apb_expect(ADDRESS_PUTS, 32'd1);
                 apb_expect(ADDRESS_BATCHES, 32'd1);
+                if (core_reset_left > cycles_for(4.0 * pclk_period)) begin
+                    apb_expect(ADDRESS_MAX_BATCH_CYCLES, frozen_maximum);
+                end
             end
             wait (core_reset_left == 0);
         end
@@ -2307,6 +2571,8 @@
             wait (apb_reset_left == 0);
             repeat (4) @(negedge pclk);
             poll_counter(ADDRESS_PUTS, 1, 1500.0);
+            wait_drained(2000);
+            poll_counter(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles, 1500.0);
             apb_read(ADDRESS_SCRATCH, read_data, done_time);
             if (read_data !== 32'h0) begin
                 report_error("SCRATCH not cleared by presetn");
@@ -2314,6 +2580,10 @@
         end
         wait_drained(2000);
 
+        high_water_core_reset();
+        high_water_apb_reset();
+        snapshot_after_apb_reset();
+
         // Traffic after the sweeps
         ready_low_percent = 20;
         send_mixed_batch(100, middle_sequence(), 10, 5, 5, 1'b1);
@@ -2325,11 +2595,75 @@
     // Test: apb
     // ========================================================================
 
+    // One flushed batch, polled while it runs, then its registers settled
+    task automatic high_water_step(int count, int stall);
+        send_even_batch(count, stall);
+        poll_enable = 1'b1;
+        wait_drained(20000);
+        wait_time(SNAPSHOT_NS + 100.0);
+        poll_stop();
+        apb_expect(ADDRESS_BATCHES, count_batches);
+        apb_expect(ADDRESS_BATCH_CYCLES, count_batch_cycles);
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
+    endtask
+
+    task automatic high_water_batches();
+        int rising  [5]  = '{1, 4, 24, 96, 320};
+        int falling [4]  = '{200, 40, 8, 3};
+        int offsets [18] = '{1, -1, 2, -2, 3, -3, 5, -4, 8, -7, 12, -16, 31, -33, 64, -65, 100, -128};
+        int overhead;
+        int target;
+
+        ready_low_percent  = 0;
+        ingest_gap_percent = 0;
+
+        // Rising lengths
+        foreach (rising[i]) begin
+            high_water_step(rising[i], 0);
+        end
+
+        // Equal, then falling lengths
+        high_water_step(320, 0);
+        high_water_step(320, 0);
+        foreach (falling[i]) begin
+            high_water_step(falling[i], 0);
+        end
+
+        // Lengths a few cycles either side of the maximum. The last beat is
+        // held to set the length, so that a comparator bit in error turns
+        // the load decision.
+        high_water_step(16, 200);
+        overhead = int'(count_batch_cycles) - 200;
+        foreach (offsets[i]) begin
+            high_water_step(16, int'(count_max_cycles) + offsets[i] - overhead);
+        end
+        note($sformatf("MAX_BATCH_CYCLES %0d after %0d batches", count_max_cycles, count_batches));
+
+        // Far above the rest, bits 9 to 15 set: the port held low from the
+        // start, then again before the last beat. The registers are read all
+        // through and keep their values until the last handshake.
+        target = output_accepted + 7;
+        stall_left = 32'hFE40 - 2400;
+        send_even_batch(16, 2400);
+        while (stall_left > 200 || output_accepted < target) begin
+            check_batch_snapshot(random_percent(50));
+        end
+        wait_drained(1000);
+        wait_time(SNAPSHOT_NS + 100.0);
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
+        high_water_step(16, 0);
+        if (count_max_cycles < 32'hFE00) begin
+            report_error($sformatf("long batch took %0d cycles, expected %0d or more", count_max_cycles, 32'hFE00));
+        end
+    endtask
+
     task automatic test_apb();
-        logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080,
-                                       12'h100, 12'h200, 12'h404, 12'h424, 12'h800, 12'hFFC};
-        logic [11:0] read_only [8] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BATCHES, ADDRESS_PUTS,
-                                       ADDRESS_HOST_PUTS, ADDRESS_MALFORMED, ADDRESS_TIES, ADDRESS_BATCH_CYCLES};
+        logic [11:0] unmapped [18] = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h040, 12'h068,
+                                       12'h080, 12'h0A8, 12'h100, 12'h128, 12'h200, 12'h228,
+                                       12'h404, 12'h424, 12'h42B, 12'h800, 12'h829, 12'hFFC};
+        logic [11:0] read_only [9] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_BATCHES, ADDRESS_PUTS,
+                                       ADDRESS_HOST_PUTS, ADDRESS_MALFORMED, ADDRESS_TIES, ADDRESS_BATCH_CYCLES,
+                                       ADDRESS_MAX_BATCH_CYCLES};
         logic [31:0] read_data;
         logic [31:0] ties_before;
         realtime     done_time;
@@ -2344,7 +2678,7 @@
         apb_expect(ADDRESS_ID, ID_VALUE);
         apb_expect(ADDRESS_CTRL, 32'h0);
         apb_expect(ADDRESS_STATUS, 32'h0);
-        for (logic [11:0] address = ADDRESS_BATCHES; address <= ADDRESS_SCRATCH; address += 4) begin
+        for (logic [11:0] address = ADDRESS_BATCHES; address <= ADDRESS_MAX_BATCH_CYCLES; address += 4) begin
             apb_expect(address, 32'h0);
         end
 
@@ -2370,6 +2704,8 @@
         apb_write(ADDRESS_CTRL, 32'h0);
         apb_expect(ADDRESS_CTRL, 32'h0);
 
+        high_water_batches();
+
         // Traffic for the counters, polled throughout
         ready_low_percent  = 20;
         ingest_gap_percent = 10;
@@ -2387,12 +2723,15 @@
         foreach (read_only[i]) begin
             apb_write(read_only[i], 32'h0);
         end
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
+        apb_write(ADDRESS_MAX_BATCH_CYCLES + 2, ~count_max_cycles);
+        apb_expect(ADDRESS_MAX_BATCH_CYCLES, count_max_cycles);
         foreach (unmapped[i]) begin
             apb_write(unmapped[i], 32'hFFFF_FFFF);
             apb_read(unmapped[i], read_data, done_time);
         end
         for (int i = 0; i < 8; i++) begin
-            apb_read(12'h028 + 12'(4 * random_range(0, 1013)), read_data, done_time);
+            apb_read(12'h02C + 12'(4 * random_range(0, 1012)), read_data, done_time);
         end
         check_registers_settled();
 
