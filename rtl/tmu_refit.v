// ============================================================================
// tmu_refit.v : inverse-variance merge of curvature, slope and z0
// ============================================================================

module tmu_refit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // decision
    input  wire        f0_merge,
    input  wire        f0_looper,
    input  wire        f0_overflow,
    input  wire [1:0]  f0_way,
    input  wire [7:0]  f0_bucket,
    input  wire [15:0] f0_tag,
    input  wire [15:0] f0_new_k,
    input  wire [15:0] f0_new_s,
    input  wire [15:0] f0_new_z0,
    input  wire [9:0]  f0_new_vk,
    input  wire [9:0]  f0_new_vs,
    input  wire [10:0] f0_new_id,
    input  wire [15:0] f0_dk,
    input  wire [15:0] f0_ds,
    input  wire [15:0] f0_dz,
    input  wire [10:0] f0_stored_id,
    input  wire [10:0] f0_vsum_curv,
    input  wire [10:0] f0_vsum_slope,

    // record into the output register
    output reg         out_merge,
    output reg         out_looper,
    output reg         out_overflow,
    output reg  [1:0]  out_way,
    output reg  [7:0]  out_bucket,
    output reg  [15:0] out_tag,
    output reg  [15:0] out_k,
    output reg  [15:0] out_s,
    output reg  [15:0] out_z0,
    output reg  [9:0]  out_vk,
    output reg  [9:0]  out_vs,
    output reg  [15:0] out_stored_z0,
    output reg  [10:0] out_new_id,
    output reg  [10:0] out_stored_id,

    output wire        busy
);

    // ------------------------------------------------------------------------
    // Stage control
    // ------------------------------------------------------------------------

    // Looper links and overflow singles ride along as delay.
    reg [5:1] stage_merge;
    reg [5:1] stage_looper;
    reg [5:1] stage_overflow;

    wire [2:0] merge_valid  = {stage_merge[2:1], f0_merge};
    wire [5:0] record_valid = {stage_merge, f0_merge} | {stage_looper, f0_looper}
                            | {stage_overflow, f0_overflow};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_merge    <= 5'd0;
            stage_looper   <= 5'd0;
            stage_overflow <= 5'd0;
            out_merge      <= 1'b0;
            out_looper     <= 1'b0;
            out_overflow   <= 1'b0;
        end else begin
            stage_merge    <= {stage_merge[4:1], f0_merge};
            stage_looper   <= {stage_looper[4:1], f0_looper};
            stage_overflow <= {stage_overflow[4:1], f0_overflow};
            out_merge      <= stage_merge[5];
            out_looper     <= stage_looper[5];
            out_overflow   <= stage_overflow[5];
        end
    end

    // ------------------------------------------------------------------------
    // Record carrier, F0 to F4
    // ------------------------------------------------------------------------

    localparam RECORD_BITS = 184;

    // The stored fields come back exactly from the differences and sums of
    // the pair test, so the lanes and select carry no copy of them.
    wire [10:0] stored_vk_difference = f0_vsum_curv - {1'b0, f0_new_vk};
    wire [10:0] stored_vs_difference = f0_vsum_slope - {1'b0, f0_new_vs};

    wire [15:0] f0_stored_k  = f0_new_k - f0_dk;
    wire [15:0] f0_stored_s  = f0_new_s - f0_ds;
    wire [15:0] f0_stored_z0 = f0_new_z0 - f0_dz;
    wire [9:0]  f0_stored_vk = stored_vk_difference[9:0];
    wire [9:0]  f0_stored_vs = stored_vs_difference[9:0];

    wire [RECORD_BITS-1:0] f0_record = {
        f0_way, f0_bucket, f0_tag, f0_new_id, f0_stored_id,
        f0_new_k, f0_new_s, f0_new_z0, f0_new_vk, f0_new_vs,
        f0_stored_k, f0_stored_s, f0_stored_z0, f0_stored_vk, f0_stored_vs
    };

    reg [RECORD_BITS-1:0] f1_record;
    reg [RECORD_BITS-1:0] f2_record;
    reg [RECORD_BITS-1:0] f3_record;
    reg [RECORD_BITS-1:0] f4_record;

    wire f1_clk;
    wire f2_clk;
    wire f3_clk;
    wire f4_clk;
    wire f5_clk;
    wire out_clk;

    tmu_clock_gate u_f1_gate  (.clk(clk), .enable(record_valid[0]), .test_enable(scan_en), .gated_clk(f1_clk));
    tmu_clock_gate u_f2_gate  (.clk(clk), .enable(record_valid[1]), .test_enable(scan_en), .gated_clk(f2_clk));
    tmu_clock_gate u_f3_gate  (.clk(clk), .enable(record_valid[2]), .test_enable(scan_en), .gated_clk(f3_clk));
    tmu_clock_gate u_f4_gate  (.clk(clk), .enable(record_valid[3]), .test_enable(scan_en), .gated_clk(f4_clk));
    tmu_clock_gate u_f5_gate  (.clk(clk), .enable(record_valid[4]), .test_enable(scan_en), .gated_clk(f5_clk));
    tmu_clock_gate u_out_gate (.clk(clk), .enable(record_valid[5]), .test_enable(scan_en), .gated_clk(out_clk));

    always @(posedge f1_clk) f1_record <= f0_record;
    always @(posedge f2_clk) f2_record <= f1_record;
    always @(posedge f3_clk) f3_record <= f2_record;
    always @(posedge f4_clk) f4_record <= f3_record;

    // ------------------------------------------------------------------------
    // F0 to F2: reciprocals
    // ------------------------------------------------------------------------

    wire [15:0] f3_y1_curv;
    wire [3:0]  f3_lz_curv;
    wire        f3_zero_curv;
    wire [15:0] f3_y1_slope;
    wire [3:0]  f3_lz_slope;
    wire        f3_zero_slope;

    tmu_recip u_recip_curv (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_merge (merge_valid[2:0]),
        .f0_vsum     (f0_vsum_curv),
        .f3_y1       (f3_y1_curv),
        .f3_lz       (f3_lz_curv),
        .f3_zero     (f3_zero_curv)
    );

    tmu_recip u_recip_slope (
        .clk         (clk),
        .scan_en     (scan_en),
        .stage_merge (merge_valid[2:0]),
        .f0_vsum     (f0_vsum_slope),
        .f3_y1       (f3_y1_slope),
        .f3_lz       (f3_lz_slope),
        .f3_zero     (f3_zero_slope)
    );

    // ------------------------------------------------------------------------
    // F3: weights
    // ------------------------------------------------------------------------

    wire [9:0] f3_new_vk    = f3_record[87:78];
    wire [9:0] f3_new_vs    = f3_record[77:68];
    wire [9:0] f3_stored_vk = f3_record[19:10];
    wire [9:0] f3_stored_vs = f3_record[9:0];

    // The shifted variances stay below 2048 because their sum normalizes to
    // 11 bits. Only a zero sum overflows, and it takes the fixed weights.
    wire [10:0] shifted_va_curv  = {1'b0, f3_new_vk} << f3_lz_curv;
    wire [10:0] shifted_vb_curv  = {1'b0, f3_stored_vk} << f3_lz_curv;
    wire [10:0] shifted_va_slope = {1'b0, f3_new_vs} << f3_lz_slope;
    wire [10:0] shifted_vb_slope = {1'b0, f3_stored_vs} << f3_lz_slope;

    wire [26:0] wa_product_curv  = shifted_vb_curv * f3_y1_curv;
    wire [26:0] wb_product_curv  = shifted_va_curv * f3_y1_curv;
    wire [26:0] wa_product_slope = shifted_vb_slope * f3_y1_slope;
    wire [26:0] wb_product_slope = shifted_va_slope * f3_y1_slope;

    wire [26:0] wa_sum_curv  = wa_product_curv + 27'd512;
    wire [26:0] wb_sum_curv  = wb_product_curv + 27'd512;
    wire [26:0] wa_sum_slope = wa_product_slope + 27'd512;
    wire [26:0] wb_sum_slope = wb_product_slope + 27'd512;

    // Looper links and overflow singles take the weights 1 and 0, so that
    // F4 and F5 return the new segment's fields unchanged.
    wire f3_pass = !stage_merge[3];

    wire [15:0] wa_curv  = f3_pass ? 16'd32768 : f3_zero_curv  ? 16'd16384 : saturate_unsigned(wa_sum_curv[26:10]);
    wire [15:0] wb_curv  = f3_pass ? 16'd0     : f3_zero_curv  ? 16'd16384 : saturate_unsigned(wb_sum_curv[26:10]);
    wire [15:0] wa_slope = f3_pass ? 16'd32768 : f3_zero_slope ? 16'd16384 : saturate_unsigned(wa_sum_slope[26:10]);
    wire [15:0] wb_slope = f3_pass ? 16'd0     : f3_zero_slope ? 16'd16384 : saturate_unsigned(wb_sum_slope[26:10]);

    reg [15:0] f4_wa_curv;
    reg [15:0] f4_wb_curv;
    reg [15:0] f4_wa_slope;
    reg [15:0] f4_wb_slope;

    wire f4_weight_clk;

    tmu_clock_gate u_f4_weight_gate (.clk(clk), .enable(record_valid[3]), .test_enable(scan_en), .gated_clk(f4_weight_clk));

    always @(posedge f4_weight_clk) begin
        f4_wa_curv  <= wa_curv;
        f4_wb_curv  <= wb_curv;
        f4_wa_slope <= wa_slope;
        f4_wb_slope <= wb_slope;
    end

    // ------------------------------------------------------------------------
    // F4: weighted products
    // ------------------------------------------------------------------------

    wire [1:0]  f4_way       = f4_record[183:182];
    wire [7:0]  f4_bucket    = f4_record[181:174];
    wire [15:0] f4_tag       = f4_record[173:158];
    wire [10:0] f4_new_id    = f4_record[157:147];
    wire [10:0] f4_stored_id = f4_record[146:136];
    wire [15:0] f4_new_k     = f4_record[135:120];
    wire [15:0] f4_new_s     = f4_record[119:104];
    wire [15:0] f4_new_z0    = f4_record[103:88];
    wire [9:0]  f4_new_vk    = f4_record[87:78];
    wire [9:0]  f4_new_vs    = f4_record[77:68];
    wire [15:0] f4_stored_k  = f4_record[67:52];
    wire [15:0] f4_stored_s  = f4_record[51:36];
    wire [15:0] f4_stored_z0 = f4_record[35:20];

    wire signed [32:0] k_a_product  = $signed(f4_new_k) * $signed({1'b0, f4_wa_curv});
    wire signed [32:0] k_b_product  = $signed(f4_stored_k) * $signed({1'b0, f4_wb_curv});
    wire signed [32:0] s_a_product  = $signed(f4_new_s) * $signed({1'b0, f4_wa_slope});
    wire signed [32:0] s_b_product  = $signed(f4_stored_s) * $signed({1'b0, f4_wb_slope});
    wire signed [32:0] z0_a_product = $signed(f4_new_z0) * $signed({1'b0, f4_wa_slope});
    wire signed [32:0] z0_b_product = $signed(f4_stored_z0) * $signed({1'b0, f4_wb_slope});
    wire        [25:0] vk_product   = f4_new_vk * f4_wa_curv;
    wire        [25:0] vs_product   = f4_new_vs * f4_wa_slope;

    reg [15:0] f5_k_a;
    reg [15:0] f5_k_b;
    reg [15:0] f5_s_a;
    reg [15:0] f5_s_b;
    reg [15:0] f5_z0_a;
    reg [15:0] f5_z0_b;
    reg [9:0]  f5_merged_vk;
    reg [9:0]  f5_merged_vs;

    reg [1:0]  f5_way;
    reg [7:0]  f5_bucket;
    reg [15:0] f5_tag;
    reg [10:0] f5_new_id;
    reg [10:0] f5_stored_id;
    reg [15:0] f5_stored_z0;

    wire f5_product_clk;

    tmu_clock_gate u_f5_product_gate (.clk(clk), .enable(record_valid[4]), .test_enable(scan_en), .gated_clk(f5_product_clk));

    always @(posedge f5_product_clk) begin
        f5_k_a       <= round_product(k_a_product);
        f5_k_b       <= round_product(k_b_product);
        f5_s_a       <= round_product(s_a_product);
        f5_s_b       <= round_product(s_b_product);
        f5_z0_a      <= round_product(z0_a_product);
        f5_z0_b      <= round_product(z0_b_product);
        f5_merged_vk <= round_variance(vk_product);
        f5_merged_vs <= round_variance(vs_product);
    end

    always @(posedge f5_clk) begin
        f5_way       <= f4_way;
        f5_bucket    <= f4_bucket;
        f5_tag       <= f4_tag;
        f5_new_id    <= f4_new_id;
        f5_stored_id <= f4_stored_id;
        f5_stored_z0 <= f4_stored_z0;
    end

    // ------------------------------------------------------------------------
    // F5: sums and saturation
    // ------------------------------------------------------------------------

    wire [15:0] merged_k  = saturate_sum(f5_k_a, f5_k_b);
    wire [15:0] merged_s  = saturate_sum(f5_s_a, f5_s_b);
    wire [15:0] merged_z0 = saturate_sum(f5_z0_a, f5_z0_b);

    always @(posedge out_clk) begin
        out_way       <= f5_way;
        out_bucket    <= f5_bucket;
        out_tag       <= f5_tag;
        out_k         <= merged_k;
        out_s         <= merged_s;
        out_z0        <= merged_z0;
        out_vk        <= f5_merged_vk;
        out_vs        <= f5_merged_vs;
        out_stored_z0 <= f5_stored_z0;
        out_new_id    <= f5_new_id;
        out_stored_id <= f5_stored_id;
    end

    assign busy = (|record_valid) || out_merge || out_looper || out_overflow;

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    function [15:0] saturate_unsigned;
        input [16:0] value;
        begin
            saturate_unsigned = value[16] ? 16'hffff : value[15:0];
        end
    endfunction

    // Product rounded by 15 bits, then saturated to signed 16 bits.
    function [15:0] round_product;
        input [32:0] product;
        reg   [32:0] rounded;
        begin
            rounded = product + 33'd16384;
            if (rounded[32:30] != {3{rounded[32]}})
                round_product = rounded[32] ? 16'h8000 : 16'h7fff;
            else
                round_product = rounded[30:15];
        end
    endfunction

    function [9:0] round_variance;
        input [25:0] product;
        reg   [25:0] rounded;
        begin
            rounded = product + 26'd16384;
            round_variance = (rounded[25:15] > 11'd1023) ? 10'd1023 : rounded[24:15];
        end
    endfunction

    function [15:0] saturate_sum;
        input [15:0] first;
        input [15:0] second;
        reg   [16:0] sum;
        begin
            sum = {first[15], first} + {second[15], second};
            if (sum[16] != sum[15])
                saturate_sum = sum[16] ? 16'h8000 : 16'h7fff;
            else
                saturate_sum = sum[15:0];
        end
    endfunction

endmodule
