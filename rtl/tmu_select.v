// ============================================================================
// tmu_select.v : pass tests, best pair and decision
// ============================================================================

module tmu_select #(
    parameter WAYS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire [15:0]          z0_window,

    // new segment in C2
    input  wire                 c2_valid,
    input  wire [7:0]           c2_bucket,
    input  wire [15:0]          c2_tag,
    input  wire [15:0]          c2_k,
    input  wire [15:0]          c2_s,
    input  wire [15:0]          c2_z0,
    input  wire [9:0]           c2_vk,
    input  wire [9:0]           c2_vs,
    input  wire [10:0]          c2_id,

    // lanes
    input  wire [WAYS*15-1:0]   c2_dk2,
    input  wire [WAYS*15-1:0]   c2_ds2,
    input  wire [WAYS*15-1:0]   c2_limit_k,
    input  wire [WAYS*15-1:0]   c2_limit_s,
    input  wire [WAYS*17-1:0]   c2_dz,
    input  wire [WAYS-1:0]      c2_tag_equal,
    input  wire [WAYS*11-1:0]   c2_vk_sum,
    input  wire [WAYS*11-1:0]   c2_vs_sum,
    input  wire [WAYS*16-1:0]   c2_dk,
    input  wire [WAYS*16-1:0]   c2_ds,
    input  wire [WAYS-1:0]      c2_stored_valid,
    input  wire [WAYS*11-1:0]   c2_stored_id,

    // decision of the segment one slot ahead
    input  wire                 log8_valid,
    input  wire                 log8_insert,
    input  wire [1:0]           log8_way,
    input  wire [7:0]           log8_bucket,

    // decision
    output reg                  f0_merge,
    output reg                  f0_looper,
    output reg                  f0_insert,
    output reg                  f0_overflow,
    output wire                 f0_write,
    output reg  [1:0]           f0_way,
    output reg  [7:0]           f0_bucket,
    output reg  [15:0]          f0_tag,
    output reg  [15:0]          f0_new_k,
    output reg  [15:0]          f0_new_s,
    output reg  [15:0]          f0_new_z0,
    output reg  [9:0]           f0_new_vk,
    output reg  [9:0]           f0_new_vs,
    output reg  [10:0]          f0_new_id,
    output reg  [15:0]          f0_dk,
    output reg  [15:0]          f0_ds,
    output reg  [15:0]          f0_dz,
    output reg  [10:0]          f0_stored_id,
    output reg  [10:0]          f0_vsum_curv,
    output reg  [10:0]          f0_vsum_slope
);

    // ------------------------------------------------------------------------
    // Valid update and pass tests
    // ------------------------------------------------------------------------

    wire ahead_hit = log8_valid && (log8_bucket == c2_bucket);

    reg [WAYS-1:0] valid_updated;
    reg [WAYS-1:0] pass;
    reg [15:0]     score [0:WAYS-1];
    integer w;
    integer b;
    integer f;

    always @(*) begin
        for (w = 0; w < WAYS; w = w + 1) begin
            if (ahead_hit && log8_way == w[1:0])
                valid_updated[w] = log8_insert;
            else
                valid_updated[w] = c2_stored_valid[w];
            pass[w] = valid_updated[w] && c2_tag_equal[w]
                   && (c2_dk2[w*15 +: 15] <= c2_limit_k[w*15 +: 15])
                   && (c2_ds2[w*15 +: 15] <= c2_limit_s[w*15 +: 15]);
            score[w] = {1'b0, c2_dk2[w*15 +: 15]} + {1'b0, c2_ds2[w*15 +: 15]};
        end
    end

    // ------------------------------------------------------------------------
    // Best pair and free way
    // ------------------------------------------------------------------------

    reg        found;
    reg [1:0]  best_way;
    reg [15:0] best_score;
    reg        full;
    reg [1:0]  free_way;
    reg [WAYS-1:0] winner;
    reg [WAYS-1:0] lane_agree;
    reg [1:0]  winner_way;
    reg [16:0] lane_dz;
    integer i;
    integer j;

    always @(*) begin
        found      = 1'b0;
        best_way   = 2'd0;
        best_score = 16'd0;
        if (WAYS <= 3) begin
            for (b = 0; b < WAYS; b = b + 1) begin
                if (pass[b] && (!found || score[b] < best_score)) begin
                    found      = 1'b1;
                    best_way   = b[1:0];
                    best_score = score[b];
                end
            end
        end else begin
            found    = |winner;
            best_way = winner_way;
        end
    end

    always @(*) begin
        full     = 1'b1;
        free_way = 2'd0;
        for (f = WAYS - 1; f >= 0; f = f - 1) begin
            if (!valid_updated[f]) begin
                full     = 1'b0;
                free_way = f[1:0];
            end
        end
    end

    wire [16:0] best_dz = c2_dz[best_way*17 +: 17];
    wire [16:0] best_dz_magnitude = best_dz[16] ? (17'd0 - best_dz) : best_dz;
    wire        agree = (WAYS <= 3) ? (best_dz_magnitude <= {1'b0, z0_window}) : |(winner & lane_agree);

    // ------------------------------------------------------------------------
    // Best pair at four ways
    // ------------------------------------------------------------------------

    // The serial choice misses the period at four ways. There every pair of
    // lanes is compared at once, a lane wins when no earlier passing lane
    // scores lower or equal and no later one scores lower, and each lane's z0
    // test is made ahead of the choice.
    always @(*) begin
        winner     = {WAYS{1'b0}};
        lane_agree = {WAYS{1'b0}};
        winner_way = 2'd0;
        if (WAYS > 3) begin
            for (i = 0; i < WAYS; i = i + 1) begin
                winner[i] = pass[i];
                for (j = 0; j < WAYS; j = j + 1) begin
                    if (j < i && pass[j] && score[j] <= score[i])
                        winner[i] = 1'b0;
                    if (j > i && pass[j] && score[j] < score[i])
                        winner[i] = 1'b0;
                end
                lane_dz       = c2_dz[i*17 +: 17];
                lane_agree[i] = (lane_dz[16] ? (17'd0 - lane_dz) : lane_dz) <= {1'b0, z0_window};
                if (winner[i])
                    winner_way = i[1:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f0_merge    <= 1'b0;
            f0_looper   <= 1'b0;
            f0_insert   <= 1'b0;
            f0_overflow <= 1'b0;
        end else begin
            f0_merge    <= c2_valid && found && agree;
            f0_looper   <= c2_valid && found && !agree;
            f0_insert   <= c2_valid && !found && !full;
            f0_overflow <= c2_valid && !found && full;
        end
    end

    assign f0_write  = f0_merge || f0_looper || f0_insert;

    wire f0_clk;

    tmu_clock_gate u_f0_gate (.clk(clk), .enable(c2_valid), .test_enable(scan_en), .gated_clk(f0_clk));

    always @(posedge f0_clk) begin
        f0_way        <= found ? best_way : (full ? 2'd0 : free_way);
        f0_bucket     <= c2_bucket;
        f0_tag        <= c2_tag;
        f0_new_k      <= c2_k;
        f0_new_s      <= c2_s;
        f0_new_z0     <= c2_z0;
        f0_new_vk     <= c2_vk;
        f0_new_vs     <= c2_vs;
        f0_new_id     <= c2_id;
        f0_dk         <= c2_dk[best_way*16 +: 16];
        f0_ds         <= c2_ds[best_way*16 +: 16];
        f0_dz         <= best_dz[15:0];
        f0_stored_id  <= c2_stored_id[best_way*11 +: 11];
        f0_vsum_curv  <= c2_vk_sum[best_way*11 +: 11];
        f0_vsum_slope <= c2_vs_sum[best_way*11 +: 11];
    end

endmodule
