// ============================================================================
// tmu_inflight.v : in-flight write log and read data patch
// ============================================================================

module tmu_inflight #(
    parameter WAYS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 phase,

    // new segment after the hash
    input  wire                 rd_valid,
    input  wire [7:0]           rd_bucket,
    input  wire [15:0]          rd_tag,
    input  wire [15:0]          rd_k,
    input  wire [15:0]          rd_s,
    input  wire [15:0]          rd_z0,
    input  wire [9:0]           rd_vk,
    input  wire [9:0]           rd_vs,
    input  wire [10:0]          rd_id,

    // captured ways
    input  wire [WAYS*64-1:0]   read_data_64,
    input  wire [WAYS*32-1:0]   read_data_32,

    // registered decision
    input  wire                 f0_write,
    input  wire                 f0_insert,
    input  wire [1:0]           f0_way,
    input  wire [7:0]           f0_bucket,
    input  wire [15:0]          f0_tag,
    input  wire [15:0]          f0_new_k,
    input  wire [15:0]          f0_new_s,
    input  wire [15:0]          f0_new_z0,
    input  wire [9:0]           f0_new_vk,
    input  wire [9:0]           f0_new_vs,
    input  wire [10:0]          f0_new_id,

    // new segment into the lane clones
    output reg                  cap_valid,
    output reg  [15:0]          cap_tag,
    output reg  [15:0]          cap_k,
    output reg  [15:0]          cap_s,
    output reg  [15:0]          cap_z0,
    output reg  [9:0]           cap_vk,
    output reg  [9:0]           cap_vs,

    // patched ways in C0
    output reg                  c0_valid,
    output reg  [WAYS*64-1:0]   patched_64,
    output reg  [WAYS*32-1:0]   patched_32,

    // new segment into select
    output reg                  c1_valid,
    output reg                  c2_valid,
    output reg  [7:0]           c2_bucket,
    output reg  [15:0]          c2_tag,
    output reg  [15:0]          c2_k,
    output reg  [15:0]          c2_s,
    output reg  [15:0]          c2_z0,
    output reg  [9:0]           c2_vk,
    output reg  [9:0]           c2_vs,
    output reg  [10:0]          c2_id,

    // decision of the segment one slot ahead, for the C2 valid update
    output reg                  log8_valid,
    output reg                  log8_insert,
    output reg  [1:0]           log8_way,
    output reg  [7:0]           log8_bucket,

    output wire                 busy
);

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid <= 1'b0;
            c0_valid  <= 1'b0;
            c1_valid  <= 1'b0;
            c2_valid  <= 1'b0;
        end else begin
            cap_valid <= rd_valid;
            c0_valid  <= cap_valid;
            c1_valid  <= c0_valid;
            c2_valid  <= c1_valid;
        end
    end

    // ------------------------------------------------------------------------
    // New segment carrier, RD to C2
    // ------------------------------------------------------------------------

    reg  [7:0]  cap_bucket;
    reg  [10:0] cap_id;
    reg  [7:0]  c0_bucket;
    reg  [15:0] c0_tag;
    reg  [15:0] c0_k;
    reg  [15:0] c0_s;
    reg  [15:0] c0_z0;
    reg  [9:0]  c0_vk;
    reg  [9:0]  c0_vs;
    reg  [10:0] c0_id;
    reg  [7:0]  c1_bucket;
    reg  [15:0] c1_tag;
    reg  [15:0] c1_k;
    reg  [15:0] c1_s;
    reg  [15:0] c1_z0;
    reg  [9:0]  c1_vk;
    reg  [9:0]  c1_vs;
    reg  [10:0] c1_id;

    wire cap_clk;
    wire c0_clk;
    wire c1_clk;
    wire c2_clk;

    tmu_clock_gate u_cap_gate (.clk(clk), .enable(rd_valid),  .test_enable(scan_en), .gated_clk(cap_clk));
    tmu_clock_gate u_c0_gate  (.clk(clk), .enable(cap_valid), .test_enable(scan_en), .gated_clk(c0_clk));
    tmu_clock_gate u_c1_gate  (.clk(clk), .enable(c0_valid),  .test_enable(scan_en), .gated_clk(c1_clk));
    tmu_clock_gate u_c2_gate  (.clk(clk), .enable(c1_valid),  .test_enable(scan_en), .gated_clk(c2_clk));

    always @(posedge cap_clk) begin
        cap_bucket <= rd_bucket;
        cap_tag    <= rd_tag;
        cap_k      <= rd_k;
        cap_s      <= rd_s;
        cap_z0     <= rd_z0;
        cap_vk     <= rd_vk;
        cap_vs     <= rd_vs;
        cap_id     <= rd_id;
    end

    always @(posedge c0_clk) begin
        c0_bucket <= cap_bucket;
        c0_tag    <= cap_tag;
        c0_k      <= cap_k;
        c0_s      <= cap_s;
        c0_z0     <= cap_z0;
        c0_vk     <= cap_vk;
        c0_vs     <= cap_vs;
        c0_id     <= cap_id;
    end

    always @(posedge c1_clk) begin
        c1_bucket <= c0_bucket;
        c1_tag    <= c0_tag;
        c1_k      <= c0_k;
        c1_s      <= c0_s;
        c1_z0     <= c0_z0;
        c1_vk     <= c0_vk;
        c1_vs     <= c0_vs;
        c1_id     <= c0_id;
    end

    always @(posedge c2_clk) begin
        c2_bucket <= c1_bucket;
        c2_tag    <= c1_tag;
        c2_k      <= c1_k;
        c2_s      <= c1_s;
        c2_z0     <= c1_z0;
        c2_vk     <= c1_vk;
        c2_vs     <= c1_vs;
        c2_id     <= c1_id;
    end

    // ------------------------------------------------------------------------
    // Write log
    // ------------------------------------------------------------------------

    // Both entries load on even edges and hold for a slot. log8 holds the
    // write that lands at the next even edge, log10 the one landing now.
    reg         log10_valid;
    reg         log10_insert;
    reg  [1:0]  log10_way;
    reg  [7:0]  log10_bucket;
    reg  [63:0] log10_word_64;
    reg  [31:0] log10_word_32;
    reg  [63:0] log8_word_64;
    reg  [31:0] log8_word_32;

    wire log8_clk;
    wire log10_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log8_valid   <= 1'b0;
            log8_insert  <= 1'b0;
            log10_valid  <= 1'b0;
            log10_insert <= 1'b0;
        end else if (phase) begin
            log8_valid   <= f0_write;
            log8_insert  <= f0_insert;
            log10_valid  <= log8_valid;
            log10_insert <= log8_insert;
        end
    end

    tmu_clock_gate u_log8_gate  (.clk(clk), .enable(phase && f0_write),   .test_enable(scan_en), .gated_clk(log8_clk));
    tmu_clock_gate u_log10_gate (.clk(clk), .enable(phase && log8_valid), .test_enable(scan_en), .gated_clk(log10_clk));

    always @(posedge log8_clk) begin
        log8_way     <= f0_way;
        log8_bucket  <= f0_bucket;
        log8_word_64 <= {f0_tag, f0_new_z0, f0_new_s, f0_new_k};
        log8_word_32 <= {1'b1, f0_new_id, f0_new_vs, f0_new_vk};
    end

    always @(posedge log10_clk) begin
        log10_way     <= log8_way;
        log10_bucket  <= log8_bucket;
        log10_word_64 <= log8_word_64;
        log10_word_32 <= log8_word_32;
    end

    // ------------------------------------------------------------------------
    // C0 patch
    // ------------------------------------------------------------------------

    // Older write first, then the newer one, then the fields of the segment
    // one slot ahead into every way still invalid.
    wire log10_hit = log10_valid && (log10_bucket == c0_bucket);
    wire log8_hit  = log8_valid && (log8_bucket == c0_bucket);
    wire ahead_hit = c2_valid && (c2_bucket == c0_bucket);

    reg [63:0] word_64;
    reg [31:0] word_32;
    integer w;

    always @(*) begin
        for (w = 0; w < WAYS; w = w + 1) begin
            word_64 = read_data_64[w*64 +: 64];
            word_32 = read_data_32[w*32 +: 32];

            if (log10_hit && log10_way == w[1:0]) begin
                if (log10_insert) begin
                    word_64 = log10_word_64;
                    word_32 = log10_word_32;
                end else begin
                    word_32[31] = 1'b0;
                end
            end

            if (log8_hit && log8_way == w[1:0]) begin
                if (log8_insert) begin
                    word_64 = log8_word_64;
                    word_32 = log8_word_32;
                end else begin
                    word_32[31] = 1'b0;
                end
            end

            if (ahead_hit && !word_32[31]) begin
                word_64 = {c2_tag, c2_z0, c2_s, c2_k};
                word_32 = {1'b0, c2_id, c2_vs, c2_vk};
            end

            patched_64[w*64 +: 64] = word_64;
            patched_32[w*32 +: 32] = word_32;
        end
    end

    assign busy = cap_valid || c0_valid || c1_valid || c2_valid || log8_valid || log10_valid;

endmodule
