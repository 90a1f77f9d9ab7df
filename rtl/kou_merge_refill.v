// ============================================================================
// kou_merge_refill.v
// Leaf refill reads and bank port registers
// ============================================================================

module kou_merge_refill (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         pass_start,
    input  wire         pass_number,

    input  wire [7:0]   read_want,
    input  wire [15:0]  read_level,
    input  wire [7:0]   read_macro,
    input  wire [63:0]  read_address,
    output wire [7:0]   read_grant,

    output wire [7:0]   fill_lane0,
    output wire [7:0]   fill_lane1,
    output wire [127:0] lane0_record,
    output wire [127:0] lane1_record,

    input  wire         write_valid,
    input  wire [8:0]   write_position,
    input  wire [127:0] write_record,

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
    input  wire [127:0] bank_b1_rdata
);

    // Requests per macro
    // A leaf's next position selects the macro, so each leaf asks one
    // arbiter at a time and both macros can be read in one cycle.
    wire [7:0] request0 = read_want & ~read_macro;
    wire [7:0] request1 = read_want & read_macro;

    // Priority classes
    reg [7:0] level3;
    reg [7:0] level2;
    reg [7:0] level1;
    integer l;

    always @(*) begin
        for (l = 0; l < 8; l = l + 1) begin
            level3[l] = (read_level[l*2 +: 2] == 2'd3);
            level2[l] = (read_level[l*2 +: 2] >= 2'd2);
            level1[l] = (read_level[l*2 +: 2] >= 2'd1);
        end
    end

    wire [7:0] top0 = request0 & level3;
    wire [7:0] top1 = request1 & level3;
    wire [7:0] high0 = request0 & level2;
    wire [7:0] high1 = request1 & level2;
    wire [7:0] middle0 = request0 & level1;
    wire [7:0] middle1 = request1 & level1;

    wire [7:0] class0 = (top0 != 8'd0) ? top0 : (high0 != 8'd0) ? high0 : (middle0 != 8'd0) ? middle0 : request0;
    wire [7:0] class1 = (top1 != 8'd0) ? top1 : (high1 != 8'd0) ? high1 : (middle1 != 8'd0) ? middle1 : request1;

    // Round-robin arbiters
    reg [7:0] priority0;
    reg [7:0] priority1;

    wire [7:0] masked0 = class0 & priority0;
    wire [7:0] masked1 = class1 & priority1;
    wire [7:0] choice0 = (masked0 != 8'd0) ? masked0 : class0;
    wire [7:0] choice1 = (masked1 != 8'd0) ? masked1 : class1;
    wire [7:0] grant0 = choice0 & (~choice0 + 8'd1);
    wire [7:0] grant1 = choice1 & (~choice1 + 8'd1);
    wire       granted0 = (request0 != 8'd0);
    wire       granted1 = (request1 != 8'd0);

    always @(posedge clk) begin
        if (rst) begin
            priority0 <= 8'hff;
            priority1 <= 8'hff;
        end else begin
            if (granted0) begin
                priority0 <= ~((grant0 << 1) - 8'd1);
            end
            if (granted1) begin
                priority1 <= ~((grant1 << 1) - 8'd1);
            end
        end
    end

    assign read_grant = grant0 | grant1;

    // Address select
    reg [7:0] address0;
    reg [7:0] address1;
    integer i;

    always @(*) begin
        address0 = 8'd0;
        address1 = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            address0 = address0 | ({8{grant0[i]}} & read_address[i*8 +: 8]);
            address1 = address1 | ({8{grant1[i]}} & read_address[i*8 +: 8]);
        end
    end

    // Bank A port registers
    reg       a0_ce;
    reg       a1_ce;
    reg [7:0] a0_addr;
    reg [7:0] a1_addr;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            a0_ce <= 1'b0;
            a1_ce <= 1'b0;
        end else begin
            a0_ce <= granted0 & ~pass_number;
            a1_ce <= granted1 & ~pass_number;
        end
    end

    always @(posedge clk) begin
        a0_addr <= address0;
        a1_addr <= address1;
    end

    // Bank B port registers
    // Bank B takes the pass-1 output writes and the pass-2 reads.
    wire write0 = write_valid & ~write_position[0];
    wire write1 = write_valid & write_position[0];

    reg       b0_ce;
    reg       b1_ce;
    reg       b0_we;
    reg       b1_we;
    reg [7:0] b0_addr;
    reg [7:0] b1_addr;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            b0_ce <= 1'b0;
            b1_ce <= 1'b0;
            b0_we <= 1'b0;
            b1_we <= 1'b0;
        end else begin
            b0_ce <= (granted0 & pass_number) | write0;
            b1_ce <= (granted1 & pass_number) | write1;
            b0_we <= write0;
            b1_we <= write1;
        end
    end

    always @(posedge clk) begin
        b0_addr <= pass_number ? address0 : write_position[8:1];
        b1_addr <= pass_number ? address1 : write_position[8:1];
    end

    // Read tags
    reg [7:0] tag0_address;
    reg [7:0] tag1_address;
    reg [7:0] tag0_read;
    reg [7:0] tag1_read;
    reg [7:0] tag0_data;
    reg [7:0] tag1_data;

    always @(posedge clk) begin
        if (rst | pass_start) begin
            tag0_address <= 8'd0;
            tag1_address <= 8'd0;
            tag0_read <= 8'd0;
            tag1_read <= 8'd0;
            tag0_data <= 8'd0;
            tag1_data <= 8'd0;
        end else begin
            tag0_address <= grant0;
            tag1_address <= grant1;
            tag0_read <= tag0_address;
            tag1_read <= tag1_address;
            tag0_data <= tag0_read;
            tag1_data <= tag1_read;
        end
    end

    // Read data registers
    // Macro outputs are unknown without a read, so load only behind a read.
    wire data0_clk;
    wire data1_clk;

    kou_clock_gate u_data0_gate (
        .clk         (clk),
        .enable      (tag0_read != 8'd0),
        .test_enable (scan_en),
        .gated_clk   (data0_clk)
    );

    kou_clock_gate u_data1_gate (
        .clk         (clk),
        .enable      (tag1_read != 8'd0),
        .test_enable (scan_en),
        .gated_clk   (data1_clk)
    );

    reg [127:0] data0;
    reg [127:0] data1;

    always @(posedge data0_clk) begin
        data0 <= pass_number ? bank_b0_rdata : bank_a0_rdata;
    end

    always @(posedge data1_clk) begin
        data1 <= pass_number ? bank_b1_rdata : bank_a1_rdata;
    end

    assign fill_lane0 = tag0_data;
    assign fill_lane1 = tag1_data;
    assign lane0_record = data0;
    assign lane1_record = data1;

    // Macro ports
    assign bank_a0_ce = a0_ce;
    assign bank_a0_we = 1'b0;
    assign bank_a0_addr = a0_addr;
    assign bank_a0_wdata = 128'd0;
    assign bank_a1_ce = a1_ce;
    assign bank_a1_we = 1'b0;
    assign bank_a1_addr = a1_addr;
    assign bank_a1_wdata = 128'd0;

    assign bank_b0_ce = b0_ce;
    assign bank_b0_we = b0_we;
    assign bank_b0_addr = b0_addr;
    assign bank_b0_wdata = write_record;
    assign bank_b1_ce = b1_ce;
    assign bank_b1_we = b1_we;
    assign bank_b1_addr = b1_addr;
    assign bank_b1_wdata = write_record;

endmodule
