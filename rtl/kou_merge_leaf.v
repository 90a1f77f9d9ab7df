// ============================================================================
// kou_merge_leaf.v
// Merge leaf with run pointer and prefetch buffer
// ============================================================================

module kou_merge_leaf #(
    parameter WINDOW_DEPTH = 16,
    parameter LEAF = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         pass_start,
    input  wire         start_pass_number,
    input  wire [9:0]   start_entries,
    input  wire         pass_number,
    input  wire [9:0]   entries,

    output wire         read_want,
    output wire [1:0]   read_level,
    output wire         read_macro,
    output wire [7:0]   read_address,
    input  wire         read_grant,

    input  wire         fill_lane0,
    input  wire         fill_lane1,
    input  wire [127:0] lane0_record,
    input  wire [127:0] lane1_record,

    output wire         head_valid,
    output wire         head_mark,
    output wire [127:0] head_record,
    input  wire         head_pop
);

    localparam CAPACITY = 8;
    localparam WIDTH = 129;

    // Run geometry
    // Pass 1 reads run 8g+LEAF of every group g, pass 2 reads run LEAF of
    // the pass-1 output, so only the strides differ between the passes.
    localparam [11:0] GROUP_STRIDE_1 = 8 * WINDOW_DEPTH;
    localparam [11:0] GROUP_STRIDE_2 = 64 * WINDOW_DEPTH;
    localparam [11:0] OFFSET_1 = LEAF * WINDOW_DEPTH;
    localparam [11:0] OFFSET_2 = LEAF * 8 * WINDOW_DEPTH;
    localparam [11:0] TOP_1 = (LEAF + 1) * WINDOW_DEPTH;
    localparam [11:0] TOP_2 = (LEAF + 1) * 8 * WINDOW_DEPTH;

    // Fetch state
    reg         active;
    reg         reload;
    reg [11:0]  group_base;
    reg [11:0]  position;
    reg [11:0]  limit;
    reg [3:0]   credit;

    // Run setup
    // The first run is set up in the pass start cycle from the batch control
    // inputs, later runs in a reload cycle after each mark.
    wire        setup = pass_start | reload;
    wire        setup_pass = pass_start ? start_pass_number : pass_number;
    wire [11:0] setup_entries = {2'b00, (pass_start ? start_entries : entries)};
    wire [11:0] setup_group = pass_start ? 12'd0 : group_base;

    wire [11:0] run_offset = setup_pass ? OFFSET_2 : OFFSET_1;
    wire [11:0] run_top_offset = setup_pass ? TOP_2 : TOP_1;
    wire [11:0] group_stride = pass_number ? GROUP_STRIDE_2 : GROUP_STRIDE_1;

    wire [11:0] run_base = setup_group + run_offset;
    wire [11:0] run_top = setup_group + run_top_offset;
    wire        run_empty = (run_base >= setup_entries);
    wire        run_short = (run_top > setup_entries);

    wire has_credit = (credit != 4'd0);
    wire has_more = (position != limit);
    wire fetching = active & ~setup & has_credit;
    wire mark_issue = fetching & ~has_more;

    assign read_want = fetching & has_more;
    assign read_macro = position[0];
    assign read_address = position[8:1];

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            reload <= 1'b0;
        end else if (setup) begin
            active <= (setup_group < setup_entries);
            reload <= 1'b0;
        end else if (mark_issue) begin
            reload <= 1'b1;
        end
    end

    // Run pointers
    // An empty run gets limit = position, so it yields just its mark.
    always @(posedge clk) begin
        if (setup) begin
            group_base <= setup_group;
            position <= run_base;
            if (run_empty) begin
                limit <= run_base;
            end else if (run_short) begin
                limit <= setup_entries;
            end else begin
                limit <= run_top;
            end
        end else if (mark_issue) begin
            group_base <= group_base + group_stride;
        end else if (read_grant) begin
            position <= position + 12'd1;
        end
    end

    // Credits
    // Credits count free buffer places less the reads and marks in flight,
    // so a granted read always finds a place when it lands.
    wire issue = read_grant | mark_issue;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            credit <= CAPACITY;
        end else begin
            credit <= credit - {3'd0, issue} + {3'd0, head_pop};
        end
    end

    // Refill priority
    // Level 3 is a leaf with nothing stored or in flight, so the tree starts
    // early. Level 2 is a leaf drained in one of the last two cycles: it can
    // gain ground only on the cycles it is read, so it must not lose them to
    // leaves that are only topping up. Among the rest the emptier goes first.
    reg [1:0] drained;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            drained <= 2'b00;
        end else begin
            drained <= {drained[0], head_pop};
        end
    end

    wire starved = (credit == CAPACITY);
    wire draining = (drained != 2'b00);
    wire low = (credit >= 4'd4);

    assign read_level[1] = starved | draining;
    assign read_level[0] = starved | (~draining & low);

    // Mark pipeline
    // Marks take no bank read but travel as long as a read does, to stay
    // in order with the records in flight.
    reg mark_stage1;
    reg mark_stage2;
    reg mark_stage3;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            mark_stage1 <= 1'b0;
            mark_stage2 <= 1'b0;
            mark_stage3 <= 1'b0;
        end else begin
            mark_stage1 <= mark_issue;
            mark_stage2 <= mark_stage1;
            mark_stage3 <= mark_stage2;
        end
    end

    // Buffer write
    wire             fill_valid = fill_lane0 | fill_lane1 | mark_stage3;
    wire [127:0]     fill_record = fill_lane1 ? lane1_record : lane0_record;
    wire [WIDTH-1:0] fill_entry = {mark_stage3, fill_record};

    reg [CAPACITY-1:0] write_slot;
    reg [CAPACITY-1:0] read_slot;
    reg [3:0]          stored;
    reg                head_valid_q;

    wire [CAPACITY*WIDTH-1:0] slot_bus;

    // Buffer slots
    // The slot under the read pointer is the head, so an entry written at
    // the end of one cycle competes in the next.
    genvar k;
    generate
        for (k = 0; k < CAPACITY; k = k + 1) begin : slot
            wire             slot_clk;
            reg [WIDTH-1:0]  entry;

            kou_clock_gate u_gate (
                .clk         (clk),
                .enable      (fill_valid & write_slot[k]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= fill_entry;
            end

            assign slot_bus[k*WIDTH +: WIDTH] = entry;
        end
    endgenerate

    // Pointers
    wire [3:0] stored_next = stored + {3'd0, fill_valid} - {3'd0, head_pop};

    always @(posedge clk) begin
        if (rst | pass_start) begin
            write_slot <= {{(CAPACITY-1){1'b0}}, 1'b1};
            read_slot <= {{(CAPACITY-1){1'b0}}, 1'b1};
            stored <= 4'd0;
            head_valid_q <= 1'b0;
        end else begin
            if (fill_valid) begin
                write_slot <= {write_slot[CAPACITY-2:0], write_slot[CAPACITY-1]};
            end
            if (head_pop) begin
                read_slot <= {read_slot[CAPACITY-2:0], read_slot[CAPACITY-1]};
            end
            stored <= stored_next;
            head_valid_q <= (stored_next != 4'd0);
        end
    end

    // Head select
    reg [WIDTH-1:0] head_entry;
    integer j;

    always @(*) begin
        head_entry = {WIDTH{1'b0}};
        for (j = 0; j < CAPACITY; j = j + 1) begin
            head_entry = head_entry | ({WIDTH{read_slot[j]}} & slot_bus[j*WIDTH +: WIDTH]);
        end
    end

    assign head_valid = head_valid_q;
    assign head_mark = head_entry[WIDTH-1];
    assign head_record = head_entry[127:0];

endmodule
