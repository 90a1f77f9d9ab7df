// ============================================================================
// kou_mutant_equiv.sv
// Equivalence check around the original and mutant miter
// ============================================================================

// kou_miter is built in the SymbiYosys script: the original and the mutated
// sumbel_kou, each with its registers and cut unit ports exposed, under
// miter -equiv. Unconnected miter inputs are free and shared by both copies.
// ZERO_DATA ties the ingest data to zero, which only narrows the inputs, for
// a counterexample search that is quicker.
module kou_mutant_equiv #(
    parameter ASSUME_CASE = 1,
    parameter ZERO_DATA   = 0
) (
    input  wire clk
);

    wire       trigger;
    wire       parser_rst;
    wire       window_rst;
    wire       control_rst;
    wire       insert_valid;
    wire [7:0] slot_valid;
    wire       last_held;
    wire [7:0] drain_valid;

    // Free
    wire [255:0] ingest_data;

    kou_miter miter (
        .in_clk                                  (clk),
        .in_s_ingest_tdata                       (ZERO_DATA ? 256'd0 : ingest_data),
        .trigger                                 (trigger),
        .gold_parser_rst                         (parser_rst),
        .gold_window_rst                         (window_rst),
        .gold_control_rst                        (control_rst),
        .\gold_u_window.insert_valid             (insert_valid),
        .\gold_u_window.slot_valid               (slot_valid),
        .\gold_u_window.last_held                (last_held),
        .\gold_u_window.u_run_writer.drain_valid (drain_valid)
    );

    // ========================================================================
    // Start from a core reset, both copies in the same state
    // ========================================================================

    reg checking = 1'b0;

    always @(posedge clk) begin
        checking <= 1'b1;
    end

    always @(*) begin
        if (!checking) begin
            assume (!trigger & parser_rst & window_rst & control_rst);
        end
    end

    // ========================================================================
    // Flush case, proved unreachable on the original RTL
    // ========================================================================

    wire flush_case = insert_valid & (slot_valid[7] | last_held) & drain_valid[1];

    generate
        if (ASSUME_CASE) begin : flush_case_assumed
            always @(*) begin
                if (checking) begin
                    assume (!flush_case);
                end
            end
        end
    endgenerate

    // ========================================================================
    // Outputs, registers and cut unit inputs agree
    // ========================================================================

    always @(*) begin
        if (checking) begin
            copies_agree: assert (!trigger);
        end
    end

endmodule
