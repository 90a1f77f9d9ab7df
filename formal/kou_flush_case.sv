// ============================================================================
// kou_flush_case.sv
// Flush case and formation invariants of sumbel_kou
// ============================================================================

module kou_flush_case #(
    parameter INVARIANTS = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [255:0] s_ingest_tdata,
    input  wire         s_ingest_tvalid,
    input  wire         s_ingest_tlast,
    input  wire [0:0]   s_ingest_tuser,
    input  wire         m_sorted_tready,
    input  wire [11:0]  paddr,
    input  wire         psel,
    input  wire         penable,
    input  wire         pwrite,
    input  wire [31:0]  pwdata,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in
);

    sumbel_kou dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .s_ingest_tdata  (s_ingest_tdata),
        .s_ingest_tvalid (s_ingest_tvalid),
        .s_ingest_tready (),
        .s_ingest_tlast  (s_ingest_tlast),
        .s_ingest_tuser  (s_ingest_tuser),
        .m_sorted_tdata  (),
        .m_sorted_tkeep  (),
        .m_sorted_tuser  (),
        .m_sorted_tvalid (),
        .m_sorted_tready (m_sorted_tready),
        .m_sorted_tlast  (),
        .paddr           (paddr),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .pwdata          (pwdata),
        .prdata          (),
        .pready          (),
        .pslverr         (),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        ()
    );

    // The invariants below are written for the delivered window depth
    if (dut.WINDOW_DEPTH != 8) begin : depth_check
        $error("kou_flush_case is written for WINDOW_DEPTH 8, not %0d", dut.WINDOW_DEPTH);
    end

    // ========================================================================
    // Start from a core reset
    // ========================================================================

    // The unit reset registers have no reset of their own. The first state
    // is taken with all of them set, and the checks start one cycle later,
    // when every unit has seen the reset.
    reg checking = 1'b0;

    always @(posedge clk) begin
        checking <= 1'b1;
    end

    wire unit_resets = dut.parser_rst & dut.window_rst & dut.control_rst;

    always @(*) begin
        if (!checking) begin
            assume (unit_resets);
        end
    end

    // ========================================================================
    // Signals
    // ========================================================================

    // Parser port and frame stage
    wire       port_closed     = dut.u_parser.port_closed;
    wire [8:0] port_frames     = dut.u_parser.port_frames;
    wire       main_valid      = dut.u_parser.main_valid;
    wire       main_last       = dut.u_parser.main_last;
    wire       main_flush      = dut.u_parser.main_flush;
    wire       skid_beat       = dut.u_parser.skid_valid;
    wire       skid_beat_last  = dut.u_parser.skid_last;
    wire       skid_beat_flush = dut.u_parser.skid_flush;
    wire       frame_open      = dut.u_parser.frame_open;
    wire       frame_valid     = dut.u_parser.frame_valid;
    wire       frame_flush     = dut.u_parser.frame_flush;
    wire [8:0] entry_index     = dut.u_parser.entry_index;
    wire       put_pending     = dut.u_parser.put_pending;
    wire       stage_last      = dut.u_parser.stage_last;

    // Window stages
    wire       put_skid        = dut.u_window.skid_valid;
    wire       put_skid_last   = dut.u_window.skid_last;
    wire       rank_valid      = dut.u_window.rank_valid;
    wire       rank_last       = dut.u_window.rank_last;
    wire       insert_valid    = dut.u_window.insert_valid;
    wire       insert_last     = dut.u_window.insert_last;
    wire [7:0] slot_valid      = dut.u_window.slot_valid;
    wire [4:0] slot_count      = dut.u_window.slot_count;
    wire       last_held       = dut.u_window.last_held;

    // Run writer
    wire [7:0] drain_valid     = dut.u_window.u_run_writer.drain_valid;
    wire       drain_last      = dut.u_window.u_run_writer.drain_last;
    wire       form_done       = dut.u_window.u_run_writer.form_done;

    // Batch control
    wire       formation       = (dut.u_batch_ctrl.state == 3'd0);
    wire       release_pulse   = dut.u_batch_ctrl.release_q;

    // ========================================================================
    // Flush case
    // ========================================================================

    // A flush due while the drain buffer holds two or more records and a
    // put waits in the insert stage
    wire flush_case = insert_valid & (slot_valid[7] | last_held) & drain_valid[1];

    always @(*) begin
        if (checking) begin
            flush_case_unreachable: assert (!flush_case);
        end
    end

    // ========================================================================
    // Supporting invariants
    // ========================================================================

    // Frame ends between the port and the put stage, youngest first
    wire       skid_end  = skid_beat & skid_beat_last;
    wire       main_end  = main_valid & main_last;
    wire [9:0] ends      = {9'd0, skid_end} + {9'd0, main_end} + {9'd0, frame_valid};
    wire       end_flush = skid_end ? skid_beat_flush : (main_end ? main_flush : frame_flush);
    wire [9:0] end_index = {1'b0, entry_index} + ends - 10'd1;

    // Batch's last put, from the parser's put stage to batch control
    wire stage_token  = put_pending & stage_last;
    wire skid_token   = put_skid & put_skid_last;
    wire rank_token   = rank_valid & rank_last;
    wire insert_token = insert_valid & insert_last;
    wire drain_token  = drain_valid[0] & drain_last;

    // Parser holds no beat or frame of the batch, nor a put
    wire port_empty = port_closed & ~main_valid & ~skid_beat & ~frame_open &
                      ~frame_valid & (port_frames == 9'd0) & (entry_index == 9'd0);
    wire parser_empty = port_empty & ~put_pending;

    // Window holds no put
    wire window_empty = ~put_skid & ~rank_valid & ~insert_valid & ~last_held &
                        (slot_valid == 8'd0);

    // Last put still in formation, batch control waits for it
    wire forming = formation & ~release_pulse & ~form_done;

    wire [4:0] drain_count = $countones(drain_valid);

    generate
        if (INVARIANTS) begin : invariants
            always @(*) begin
                if (checking) begin
                    // Window and drain buffer occupancy
                    assert (slot_count <= 5'd8);
                    assert (slot_valid == 8'((9'd1 << slot_count) - 9'd1));
                    assert ((drain_valid & (drain_valid + 8'd1)) == 8'd0);
                    assert ((drain_count == 5'd0) || (drain_count + slot_count <= 5'd9));

                    // Frame stage
                    assert (!(frame_open & frame_valid));

                    // Port open: no batch end in flight, frame counts agree
                    if (!port_closed) begin
                        assert (!(skid_end & skid_beat_flush));
                        assert (!(main_end & main_flush));
                        assert (!(frame_valid & frame_flush));
                        assert ({1'b0, port_frames} == {1'b0, entry_index} + ends);
                    end

                    // Port closed, batch end still in the parser: it is the
                    // youngest beat, and only it ends the batch
                    if (port_closed & (ends != 10'd0)) begin
                        assert (port_frames == 9'd0);
                        assert (!skid_beat | skid_beat_last);
                        assert (skid_beat | !main_valid | main_last);
                        assert (!(skid_end & main_end & main_flush));
                        assert (!((skid_end | main_end) & frame_valid & frame_flush));
                        assert (end_index <= 10'd511);
                        assert (end_flush | (end_index == 10'd511));
                    end

                    // Nothing of the batch behind its last put
                    if (stage_token) begin
                        assert (forming & port_empty);
                    end
                    if (skid_token) begin
                        assert (forming & parser_empty);
                    end
                    if (rank_token) begin
                        assert (forming & parser_empty & ~put_skid);
                    end
                    if (insert_token) begin
                        assert (forming & parser_empty & ~put_skid & ~rank_valid);
                    end
                    if (last_held) begin
                        assert (forming & parser_empty & ~put_skid & ~rank_valid & ~insert_valid);
                    end
                    if (drain_token) begin
                        assert (forming & parser_empty & window_empty);
                    end

                    // Batch past formation
                    if (form_done | !formation | release_pulse) begin
                        assert (parser_empty & window_empty & (drain_valid == 8'd0));
                    end
                end
            end
        end
    endgenerate

endmodule
