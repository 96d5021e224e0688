// ============================================================================
// tmu_lane.v : comparator lane for one way
// ============================================================================

module tmu_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // active cuts
    input  wire        config_load,
    input  wire [15:0] cut_curv,
    input  wire [15:0] cut_slope,

    // new segment in C0, from the in-flight carrier
    input  wire        c0_valid,
    input  wire [15:0] c0_tag,
    input  wire [15:0] c0_k,
    input  wire [15:0] c0_s,
    input  wire [15:0] c0_z0,
    input  wire [9:0]  c0_vk,
    input  wire [9:0]  c0_vs,

    // patched way in C0
    input  wire [63:0] patched_64,
    input  wire [31:0] patched_32,

    // results into C2
    input  wire        c1_valid,
    output reg  [14:0] c2_dk2,
    output reg  [14:0] c2_ds2,
    output reg  [14:0] c2_limit_k,
    output reg  [14:0] c2_limit_s,
    output reg  [15:0] c2_dk,
    output reg  [15:0] c2_ds,
    output reg  [16:0] c2_dz,
    output reg         c2_tag_equal,
    output reg  [10:0] c2_vk_sum,
    output reg  [10:0] c2_vs_sum,
    output reg         c2_stored_valid,
    output reg  [10:0] c2_stored_id
);

    // ------------------------------------------------------------------------
    // Cut clones
    // ------------------------------------------------------------------------

    reg [15:0] cut_curv_lane;
    reg [15:0] cut_slope_lane;

    // Clocked only in the cycle that activates a configuration.
    wire cut_clk;

    tmu_clock_gate u_cut_gate (.clk(clk), .enable(config_load), .test_enable(scan_en), .gated_clk(cut_clk));

    always @(posedge cut_clk or negedge rst_n) begin
        if (!rst_n) begin
            cut_curv_lane  <= 16'd0;
            cut_slope_lane <= 16'd0;
        end else begin
            cut_curv_lane  <= cut_curv;
            cut_slope_lane <= cut_slope;
        end
    end

    // ------------------------------------------------------------------------
    // C0: differences, variance sums, tag compare
    // ------------------------------------------------------------------------

    wire [15:0] stored_k     = patched_64[15:0];
    wire [15:0] stored_s     = patched_64[31:16];
    wire [15:0] stored_z0    = patched_64[47:32];
    wire [15:0] stored_tag   = patched_64[63:48];
    wire [9:0]  stored_vk    = patched_32[9:0];
    wire [9:0]  stored_vs    = patched_32[19:10];
    wire [10:0] stored_id    = patched_32[30:20];
    wire        stored_valid = patched_32[31];

    reg signed [16:0] c1_dk;
    reg signed [16:0] c1_ds;
    reg        [16:0] c1_dz;
    reg        [10:0] c1_vk_sum;
    reg        [10:0] c1_vs_sum;
    reg               c1_tag_equal;
    reg               c1_stored_valid;
    reg        [10:0] c1_stored_id;

    wire c1_clk;
    wire c2_clk;

    tmu_clock_gate u_c1_gate (.clk(clk), .enable(c0_valid), .test_enable(scan_en), .gated_clk(c1_clk));
    tmu_clock_gate u_c2_gate (.clk(clk), .enable(c1_valid), .test_enable(scan_en), .gated_clk(c2_clk));

    always @(posedge c1_clk) begin
        c1_dk           <= $signed({c0_k[15], c0_k}) - $signed({stored_k[15], stored_k});
        c1_ds           <= $signed({c0_s[15], c0_s}) - $signed({stored_s[15], stored_s});
        c1_dz           <= {c0_z0[15], c0_z0} - {stored_z0[15], stored_z0};
        c1_vk_sum       <= {1'b0, c0_vk} + {1'b0, stored_vk};
        c1_vs_sum       <= {1'b0, c0_vs} + {1'b0, stored_vs};
        c1_tag_equal    <= (c0_tag == stored_tag);
        c1_stored_valid <= stored_valid;
        c1_stored_id    <= stored_id;
    end

    // ------------------------------------------------------------------------
    // C1: squares, limits
    // ------------------------------------------------------------------------

    wire signed [33:0] dk_square = c1_dk * c1_dk;
    wire signed [33:0] ds_square = c1_ds * c1_ds;
    wire        [26:0] limit_k_product = cut_curv_lane * c1_vk_sum;
    wire        [26:0] limit_s_product = cut_slope_lane * c1_vs_sum;

    // Squares are never negative, so the rounding works on the unsigned bits.
    wire [32:0] dk2_sum = dk_square[32:0] + 33'd128;
    wire [32:0] ds2_sum = ds_square[32:0] + 33'd128;
    wire [26:0] limit_k_sum = limit_k_product + 27'd8;
    wire [26:0] limit_s_sum = limit_s_product + 27'd8;

    wire [14:0] dk2 = (|dk2_sum[32:23]) ? 15'd32767 : dk2_sum[22:8];
    wire [14:0] ds2 = (|ds2_sum[32:23]) ? 15'd32767 : ds2_sum[22:8];
    wire [14:0] limit_k = (|limit_k_sum[26:19]) ? 15'd32767 : limit_k_sum[18:4];
    wire [14:0] limit_s = (|limit_s_sum[26:19]) ? 15'd32767 : limit_s_sum[18:4];

    always @(posedge c2_clk) begin
        c2_dk2          <= dk2;
        c2_ds2          <= ds2;
        c2_limit_k      <= limit_k;
        c2_limit_s      <= limit_s;
        c2_dk           <= c1_dk[15:0];
        c2_ds           <= c1_ds[15:0];
        c2_dz           <= c1_dz;
        c2_tag_equal    <= c1_tag_equal;
        c2_vk_sum       <= c1_vk_sum;
        c2_vs_sum       <= c1_vs_sum;
        c2_stored_valid <= c1_stored_valid;
        c2_stored_id    <= c1_stored_id;
    end

endmodule
