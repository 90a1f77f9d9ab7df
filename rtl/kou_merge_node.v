// ============================================================================
// kou_merge_node.v
// Two-input merge node with two-entry output buffer
// ============================================================================

module kou_merge_node (
    input  wire         clk,
    input  wire         clear,
    input  wire         scan_en,

    input  wire         left_valid,
    input  wire         left_mark,
    input  wire [127:0] left_record,
    output wire         left_pop,

    input  wire         right_valid,
    input  wire         right_mark,
    input  wire [127:0] right_record,
    output wire         right_pop,

    output wire         head_valid,
    output wire         head_mark,
    output wire [127:0] head_record,
    input  wire         head_pop,

    output wire         tie_want,
    output wire [8:0]   tie_index_a,
    output wire [8:0]   tie_index_b,
    input  wire         tie_grant,
    input  wire         tie_response,
    input  wire         tie_less,
    input  wire         tie_equal
);

    // Suffix tie state
    reg         tie_requested;
    reg         tie_resolved;
    reg         resolved_less;
    reg         resolved_equal;

    // Record order
    // The comparator is fed right before left, so right_strict is set only
    // when the right record must go strictly first. Full equality keeps the
    // left (lower) run first.
    wire right_strict;
    wire prefix_tie;

    kou_key_compare u_compare (
        .record_a (right_record),
        .record_b (left_record),
        .a_first  (right_strict),
        .tie      (prefix_tie)
    );

    wire both_valid = left_valid & right_valid;
    wire both_marks = left_mark & right_mark;
    wire suffix_needed = prefix_tie & ~left_mark & ~right_mark;
    wire suffix_left_first = resolved_less | (resolved_equal & ~right_strict);
    wire record_left_first = suffix_needed ? suffix_left_first : ~right_strict;

    // End-of-run marks sort after every record
    wire left_first = right_mark | (~left_mark & record_left_first);

    // Output buffer state
    reg [1:0] count;
    reg       write_slot;
    reg       read_slot;
    reg       head_valid_q;

    // Decision
    wire room = ~count[1];
    wire push = both_valid & room & (~suffix_needed | tie_resolved);

    assign left_pop = push & left_first;
    assign right_pop = push & (~left_first | both_marks);

    wire         winner_mark = left_first ? left_mark : right_mark;
    wire [127:0] winner_record = left_first ? left_record : right_record;

    // Output buffer
    // A free slot under the write pointer loads the winner on every cycle,
    // used or not, so its gate enable depends on registers only.
    wire [257:0] slot_bus;

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : slot
            wire        slot_clk;
            reg         mark;
            reg [127:0] record;

            kou_clock_gate u_gate (
                .clk         (clk),
                .enable      (room & (write_slot == k)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                mark <= winner_mark;
                record <= winner_record;
            end

            assign slot_bus[k*129 +: 129] = {mark, record};
        end
    endgenerate

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, head_pop};

    always @(posedge clk) begin
        if (clear) begin
            count <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            head_valid_q <= 1'b0;
        end else begin
            count <= count_next;
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ head_pop;
            head_valid_q <= (count_next != 2'd0);
        end
    end

    wire [128:0] head_entry = read_slot ? slot_bus[257:129] : slot_bus[128:0];

    // Suffix request
    always @(posedge clk) begin
        if (clear | push) begin
            tie_requested <= 1'b0;
            tie_resolved <= 1'b0;
        end else begin
            if (tie_grant) begin
                tie_requested <= 1'b1;
            end
            if (tie_response) begin
                tie_resolved <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (tie_response) begin
            resolved_less <= tie_less;
            resolved_equal <= tie_equal;
        end
    end

    assign tie_want = both_valid & suffix_needed & ~tie_requested & ~tie_resolved;
    assign tie_index_a = left_record[15:7];
    assign tie_index_b = right_record[15:7];

    assign head_valid = head_valid_q;
    assign head_mark = head_entry[128];
    assign head_record = head_entry[127:0];

endmodule
