// ============================================================================
// kou_merge_tree.v
// Eight-way merge tree for both merge passes
// ============================================================================

module kou_merge_tree #(
    parameter WINDOW_DEPTH = 16
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         pass_start,
    input  wire         pass_number,
    input  wire [9:0]   entries,
    output wire         pass_done,

    output wire         mrg_sfx_req_valid,
    input  wire         mrg_sfx_req_ready,
    output wire [8:0]   mrg_sfx_req_index_a,
    output wire [8:0]   mrg_sfx_req_index_b,
    input  wire         mrg_sfx_rsp_valid,
    input  wire         mrg_sfx_rsp_less,
    input  wire         mrg_sfx_rsp_equal,

    output wire         bank_a0_ce,
    output wire         bank_a0_we,
    output wire [7:0]   bank_a0_addr,
    output wire [127:0] bank_a0_wdata,
    input  wire [127:0] bank_a0_rdata,
    output wire         bank_a1_ce,
    output wire         bank_a1_we,
    output wire [7:0]   bank_a1_addr,
    output wire [127:0] bank_a1_wdata,
    input  wire [127:0] bank_a1_rdata,

    output wire         bank_b0_ce,
    output wire         bank_b0_we,
    output wire [7:0]   bank_b0_addr,
    output wire [127:0] bank_b0_wdata,
    input  wire [127:0] bank_b0_rdata,
    output wire         bank_b1_ce,
    output wire         bank_b1_we,
    output wire [7:0]   bank_b1_addr,
    output wire [127:0] bank_b1_wdata,
    input  wire [127:0] bank_b1_rdata,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_record,
    output wire         out_last
);

    // Pass sequencer
    wire         current_pass;
    wire [9:0]   current_entries;
    wire         root_valid;
    wire         root_mark;
    wire [127:0] root_record;
    wire         root_pop;
    wire         write_valid;
    wire [8:0]   write_position;
    wire [127:0] write_record;

    kou_pass_seq u_pass_seq (
        .clk            (clk),
        .rst            (rst),
        .pass_start     (pass_start),
        .pass_number_in (pass_number),
        .entries_in     (entries),
        .pass_done      (pass_done),
        .pass_number    (current_pass),
        .entries        (current_entries),
        .root_valid     (root_valid),
        .root_mark      (root_mark),
        .root_record    (root_record),
        .root_pop       (root_pop),
        .write_valid    (write_valid),
        .write_position (write_position),
        .write_record   (write_record),
        .out_valid      (out_valid),
        .out_ready      (out_ready),
        .out_record     (out_record),
        .out_last       (out_last)
    );

    // Refill reads
    wire [7:0]   read_want;
    wire [15:0]  read_level;
    wire [7:0]   read_macro;
    wire [63:0]  read_address;
    wire [7:0]   read_grant;
    wire [7:0]   fill_lane0;
    wire [7:0]   fill_lane1;
    wire [127:0] lane0_record;
    wire [127:0] lane1_record;

    kou_merge_refill u_refill (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .pass_start     (pass_start),
        .pass_number    (current_pass),
        .read_want      (read_want),
        .read_level     (read_level),
        .read_macro     (read_macro),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .fill_lane0     (fill_lane0),
        .fill_lane1     (fill_lane1),
        .lane0_record   (lane0_record),
        .lane1_record   (lane1_record),
        .write_valid    (write_valid),
        .write_position (write_position),
        .write_record   (write_record),
        .bank_a0_ce     (bank_a0_ce),
        .bank_a0_we     (bank_a0_we),
        .bank_a0_addr   (bank_a0_addr),
        .bank_a0_wdata  (bank_a0_wdata),
        .bank_a0_rdata  (bank_a0_rdata),
        .bank_a1_ce     (bank_a1_ce),
        .bank_a1_we     (bank_a1_we),
        .bank_a1_addr   (bank_a1_addr),
        .bank_a1_wdata  (bank_a1_wdata),
        .bank_a1_rdata  (bank_a1_rdata),
        .bank_b0_ce     (bank_b0_ce),
        .bank_b0_we     (bank_b0_we),
        .bank_b0_addr   (bank_b0_addr),
        .bank_b0_wdata  (bank_b0_wdata),
        .bank_b0_rdata  (bank_b0_rdata),
        .bank_b1_ce     (bank_b1_ce),
        .bank_b1_we     (bank_b1_we),
        .bank_b1_addr   (bank_b1_addr),
        .bank_b1_wdata  (bank_b1_wdata),
        .bank_b1_rdata  (bank_b1_rdata)
    );

    // Tree heads
    // Heads 0 to 7 are the leaves, 8 to 14 the nodes, 14 the root. Node n
    // merges heads 2n (lower runs, left) and 2n+1 into head 8+n.
    wire [14:0]  head_valid;
    wire [14:0]  head_mark;
    wire [14:0]  head_pop;
    wire [1919:0] head_record;

    assign root_valid = head_valid[14];
    assign root_mark = head_mark[14];
    assign root_record = head_record[14*128 +: 128];
    assign head_pop[14] = root_pop;

    // Leaves
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : leaf
            kou_merge_leaf #(
                .WINDOW_DEPTH (WINDOW_DEPTH),
                .LEAF         (g)
            ) u_leaf (
                .clk          (clk),
                .rst          (rst),
                .scan_en      (scan_en),
                .pass_start   (pass_start),
                .start_pass_number (pass_number),
                .start_entries     (entries),
                .pass_number  (current_pass),
                .entries      (current_entries),
                .read_want    (read_want[g]),
                .read_level   (read_level[g*2 +: 2]),
                .read_macro   (read_macro[g]),
                .read_address (read_address[g*8 +: 8]),
                .read_grant   (read_grant[g]),
                .fill_lane0   (fill_lane0[g]),
                .fill_lane1   (fill_lane1[g]),
                .lane0_record (lane0_record),
                .lane1_record (lane1_record),
                .head_valid   (head_valid[g]),
                .head_mark    (head_mark[g]),
                .head_record  (head_record[g*128 +: 128]),
                .head_pop     (head_pop[g])
            );
        end
    endgenerate

    // Nodes
    wire        clear = rst | pass_start;
    wire [6:0]  tie_want;
    wire [62:0] tie_index_a;
    wire [62:0] tie_index_b;
    wire [6:0]  tie_grant;
    wire [6:0]  tie_response;
    wire        tie_less;
    wire        tie_equal;

    generate
        for (g = 0; g < 7; g = g + 1) begin : node
            kou_merge_node u_node (
                .clk          (clk),
                .clear        (clear),
                .scan_en      (scan_en),
                .left_valid   (head_valid[2*g]),
                .left_mark    (head_mark[2*g]),
                .left_record  (head_record[2*g*128 +: 128]),
                .left_pop     (head_pop[2*g]),
                .right_valid  (head_valid[2*g+1]),
                .right_mark   (head_mark[2*g+1]),
                .right_record (head_record[(2*g+1)*128 +: 128]),
                .right_pop    (head_pop[2*g+1]),
                .head_valid   (head_valid[8+g]),
                .head_mark    (head_mark[8+g]),
                .head_record  (head_record[(8+g)*128 +: 128]),
                .head_pop     (head_pop[8+g]),
                .tie_want     (tie_want[g]),
                .tie_index_a  (tie_index_a[g*9 +: 9]),
                .tie_index_b  (tie_index_b[g*9 +: 9]),
                .tie_grant    (tie_grant[g]),
                .tie_response (tie_response[g]),
                .tie_less     (tie_less),
                .tie_equal    (tie_equal)
            );
        end
    endgenerate

    // Suffix requests
    kou_merge_tie u_tie (
        .clk                 (clk),
        .rst                 (rst),
        .pass_start          (pass_start),
        .tie_want            (tie_want),
        .tie_index_a         (tie_index_a),
        .tie_index_b         (tie_index_b),
        .tie_grant           (tie_grant),
        .tie_response        (tie_response),
        .tie_less            (tie_less),
        .tie_equal           (tie_equal),
        .mrg_sfx_req_valid   (mrg_sfx_req_valid),
        .mrg_sfx_req_ready   (mrg_sfx_req_ready),
        .mrg_sfx_req_index_a (mrg_sfx_req_index_a),
        .mrg_sfx_req_index_b (mrg_sfx_req_index_b),
        .mrg_sfx_rsp_valid   (mrg_sfx_rsp_valid),
        .mrg_sfx_rsp_less    (mrg_sfx_rsp_less),
        .mrg_sfx_rsp_equal   (mrg_sfx_rsp_equal)
    );

endmodule
