// ============================================================================
// tmu_recip.v : variance-sum reciprocal, seed table and Newton step
// ============================================================================

module tmu_recip (
    input  wire        clk,
    input  wire        scan_en,

    // merge valid of F0, F1 and F2
    input  wire [2:0]  stage_merge,

    input  wire [10:0] f0_vsum,

    output reg  [15:0] f3_y1,
    output reg  [3:0]  f3_lz,
    output reg         f3_zero
);

    // ------------------------------------------------------------------------
    // Seed table
    // ------------------------------------------------------------------------

    // The table is built at elaboration, so the division never reaches the
    // netlist.
    function [7:0] seed_entry;
        input integer i;
        integer divisor;
        integer quotient;
        begin
            divisor    = 2 * (513 + 2 * i);
            quotient   = (524288 + 513 + 2 * i) / divisor;
            seed_entry = quotient[7:0];
        end
    endfunction

    wire [7:0] seed_table [0:255];

    genvar g;
    generate
        for (g = 0; g < 256; g = g + 1) begin : seed
            assign seed_table[g] = seed_entry(g);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // F0: leading zeros, normalization, seed
    // ------------------------------------------------------------------------

    reg [3:0] leading_zeros;
    integer b;

    always @(*) begin
        leading_zeros = 4'd0;
        for (b = 0; b < 11; b = b + 1) begin
            if (f0_vsum[b])
                leading_zeros = 4'd10 - b[3:0];
        end
    end

    wire [10:0] normalized = f0_vsum << leading_zeros;
    wire [7:0]  seed_index = normalized[9:2];
    wire [15:0] y0 = 16'd16384 + {2'b00, seed_table[seed_index], 6'd0};

    reg [10:0] f1_m;
    reg [15:0] f1_y0;
    reg [3:0]  f1_lz;
    reg        f1_zero;

    wire f1_clk;
    wire f2_clk;
    wire f3_clk;

    tmu_clock_gate u_f1_gate (.clk(clk), .enable(stage_merge[0]), .test_enable(scan_en), .gated_clk(f1_clk));
    tmu_clock_gate u_f2_gate (.clk(clk), .enable(stage_merge[1]), .test_enable(scan_en), .gated_clk(f2_clk));
    tmu_clock_gate u_f3_gate (.clk(clk), .enable(stage_merge[2]), .test_enable(scan_en), .gated_clk(f3_clk));

    always @(posedge f1_clk) begin
        f1_m    <= normalized;
        f1_y0   <= y0;
        f1_lz   <= leading_zeros;
        f1_zero <= (f0_vsum == 11'd0);
    end

    // ------------------------------------------------------------------------
    // F1: t = m * y0
    // ------------------------------------------------------------------------

    wire [26:0] t_product = f1_m * f1_y0;
    wire [26:0] t_sum = t_product + 27'd512;
    wire [16:0] t_rounded = t_sum[26:10];

    // With m below 2048 and y0 below 32768, t stays under 65536 (and y1 under
    // 49152 below). Both saturations are written as an OR to add no branch
    // that no input can reach.
    wire [15:0] t = t_rounded[15:0] | {16{t_rounded[16]}};

    reg [15:0] f2_t;
    reg [15:0] f2_y0;
    reg [3:0]  f2_lz;
    reg        f2_zero;

    always @(posedge f2_clk) begin
        f2_t    <= t;
        f2_y0   <= f1_y0;
        f2_lz   <= f1_lz;
        f2_zero <= f1_zero;
    end

    // ------------------------------------------------------------------------
    // F2: y1 = y0 * (2 - t)
    // ------------------------------------------------------------------------

    wire [16:0] e = 17'd65536 - {1'b0, f2_t};
    wire [32:0] y1_product = f2_y0 * e;
    wire [32:0] y1_sum = y1_product + 33'd16384;
    wire [17:0] y1_rounded = y1_sum[32:15];
    wire [15:0] y1 = y1_rounded[15:0] | {16{|y1_rounded[17:16]}};

    always @(posedge f3_clk) begin
        f3_y1   <= y1;
        f3_lz   <= f2_lz;
        f3_zero <= f2_zero;
    end

endmodule
