// ============================================================================
// kou_pass_seq.v
// Merge pass sequencer and root output stage
// ============================================================================

module kou_pass_seq (
    input  wire         clk,
    input  wire         rst,

    input  wire         pass_start,
    input  wire         pass_number_in,
    input  wire [9:0]   entries_in,
    output wire         pass_done,

    output wire         pass_number,
    output wire [9:0]   entries,

    input  wire         root_valid,
    input  wire         root_mark,
    input  wire [127:0] root_record,
    output wire         root_pop,

    output wire         write_valid,
    output wire [8:0]   write_position,
    output wire [127:0] write_record,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_record,
    output wire         out_last
);

    // Pass settings
    reg       pass_number_q;
    reg [9:0] entries_q;

    always @(posedge clk) begin
        if (rst) begin
            pass_number_q <= 1'b0;
            entries_q <= 10'd0;
        end else if (pass_start) begin
            pass_number_q <= pass_number_in;
            entries_q <= entries_in;
        end
    end

    // Root take
    // Marks leave the root without a slot in the output, records need the
    // bank B write port (pass 1) or a free output register (pass 2).
    reg         out_valid_q;
    reg         out_last_q;
    reg [127:0] result;
    reg [9:0]   count;

    wire output_free = ~out_valid_q | out_ready;
    wire take = root_valid & ~root_mark & (~pass_number_q | output_free);
    wire final_record = (count == entries_q - 10'd1);

    assign root_pop = root_valid & (root_mark | take);

    always @(posedge clk) begin
        if (rst | pass_start) begin
            count <= 10'd0;
        end else if (take) begin
            count <= count + 10'd1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            result <= root_record;
        end
    end

    // Emitter handshake
    always @(posedge clk) begin
        if (rst) begin
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
        end else if (take & pass_number_q) begin
            out_valid_q <= 1'b1;
            out_last_q <= final_record;
        end else if (out_ready) begin
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
        end
    end

    // Pass done
    // Pass 1 reports in the cycle its last write is at the bank B port, pass 2
    // in the cycle the emitter takes the batch's last record.
    reg write_last;

    always @(posedge clk) begin
        if (rst) begin
            write_last <= 1'b0;
        end else begin
            write_last <= take & ~pass_number_q & final_record;
        end
    end

    assign pass_done = write_last | (out_valid_q & out_ready & out_last_q);
    assign pass_number = pass_number_q;
    assign entries = entries_q;

    assign write_valid = take & ~pass_number_q;
    assign write_position = count[8:0];
    assign write_record = result;

    assign out_valid = out_valid_q;
    assign out_record = result;
    assign out_last = out_last_q;

endmodule
