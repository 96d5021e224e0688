// ============================================================================
// tmu_hash.v : center sums, quantization, bucket and tag
// ============================================================================

module tmu_hash (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // active shifts
    input  wire [3:0]  shift_center,
    input  wire [3:0]  shift_radius,

    // segment in I2
    input  wire        i2_valid,
    input  wire [15:0] i2_x,
    input  wire [15:0] i2_y,
    input  wire [15:0] i2_a,
    input  wire [15:0] i2_b,
    input  wire [15:0] i2_r,
    input  wire [15:0] i2_k,
    input  wire [15:0] i2_s,
    input  wire [15:0] i2_z0,
    input  wire [9:0]  i2_vk,
    input  wire [9:0]  i2_vs,
    input  wire [10:0] i2_id,

    // read address into the way channels
    output wire [7:0]  read_bucket,

    // segment into RD
    output reg         rd_valid,
    output reg  [7:0]  rd_bucket,
    output reg  [15:0] rd_tag,
    output reg  [15:0] rd_k,
    output reg  [15:0] rd_s,
    output reg  [15:0] rd_z0,
    output reg  [9:0]  rd_vk,
    output reg  [9:0]  rd_vs,
    output reg  [10:0] rd_id
);

    // ------------------------------------------------------------------------
    // Center sums
    // ------------------------------------------------------------------------

    // A negative k flips both signs. The sums take 18 bits because a and b
    // may be -32768.
    wire negative = i2_k[15];

    wire signed [17:0] x_wide = {{2{i2_x[15]}}, i2_x};
    wire signed [17:0] y_wide = {{2{i2_y[15]}}, i2_y};
    wire signed [17:0] a_wide = {{2{i2_a[15]}}, i2_a};
    wire signed [17:0] b_wide = {{2{i2_b[15]}}, i2_b};

    wire signed [17:0] xc_sum = negative ? (x_wide + a_wide) : (x_wide - a_wide);
    wire signed [17:0] yc_sum = negative ? (y_wide - b_wide) : (y_wide + b_wide);

    wire signed [15:0] xc = (xc_sum > 18'sd32767) ? 16'sh7fff :
                            (xc_sum < -18'sd32768) ? 16'sh8000 : xc_sum[15:0];
    wire signed [15:0] yc = (yc_sum > 18'sd32767) ? 16'sh7fff :
                            (yc_sum < -18'sd32768) ? 16'sh8000 : yc_sum[15:0];

    // ------------------------------------------------------------------------
    // Quantization and fold
    // ------------------------------------------------------------------------

    wire signed [15:0] qx = xc >>> shift_center;
    wire signed [15:0] qy = yc >>> shift_center;
    wire signed [15:0] qr = $signed(i2_r) >>> shift_radius;

    wire [15:0] tag = {qx[7:0], qy[7:0]};

    assign read_bucket = qx[7:0] ^ {qy[3:0], qy[7:4]} ^ qr[7:0];

    // ------------------------------------------------------------------------
    // RD register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_valid <= 1'b0;
        else
            rd_valid <= i2_valid;
    end

    wire rd_clk;

    tmu_clock_gate u_rd_gate (.clk(clk), .enable(i2_valid), .test_enable(scan_en), .gated_clk(rd_clk));

    always @(posedge rd_clk) begin
        rd_bucket <= read_bucket;
        rd_tag    <= tag;
        rd_k      <= i2_k;
        rd_s      <= i2_s;
        rd_z0     <= i2_z0;
        rd_vk     <= i2_vk;
        rd_vs     <= i2_vs;
        rd_id     <= i2_id;
    end

endmodule
