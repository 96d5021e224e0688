// ============================================================================
// datapath_recovery.v : recovered carrier, lanes, select and refit
// ============================================================================

module datapath_recovery #(
    parameter WAYS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 phase,

    input  wire                 rd_valid,
    input  wire [7:0]           rd_bucket,
    input  wire [15:0]          rd_tag,
    input  wire [15:0]          rd_k,
    input  wire [15:0]          rd_s,
    input  wire [15:0]          rd_z0,
    input  wire [9:0]           rd_vk,
    input  wire [9:0]           rd_vs,
    input  wire [10:0]          rd_id,
    input  wire [WAYS*64-1:0]   read_data_64,
    input  wire [WAYS*32-1:0]   read_data_32,

    input  wire                 config_load,
    input  wire [15:0]          cut_curv,
    input  wire [15:0]          cut_slope,
    input  wire [15:0]          z0_window,

    output wire                 f0_merge,
    output wire                 f0_looper,
    output wire                 f0_insert,
    output wire                 f0_overflow,
    output wire                 f0_write,
    output wire [1:0]           f0_way,
    output wire [7:0]           f0_bucket,
    output wire [15:0]          f0_tag,
    output wire [15:0]          f0_new_k,
    output wire [15:0]          f0_new_s,
    output wire [15:0]          f0_new_z0,
    output wire [9:0]           f0_new_vk,
    output wire [9:0]           f0_new_vs,
    output wire [10:0]          f0_new_id,
    output wire [10:0]          f0_stored_id,
    output wire [10:0]          f0_vsum_curv,
    output wire [10:0]          f0_vsum_slope,

    output wire                 log8_valid,
    output wire                 log8_insert,
    output wire [1:0]           log8_way,
    output wire [7:0]           log8_bucket,
    output wire                 inflight_busy,

    output wire                 out_merge,
    output wire                 out_looper,
    output wire                 out_overflow,
    output wire [1:0]           out_way,
    output wire [7:0]           out_bucket,
    output wire [15:0]          out_tag,
    output wire [15:0]          out_k,
    output wire [15:0]          out_s,
    output wire [15:0]          out_z0,
    output wire [9:0]           out_vk,
    output wire [9:0]           out_vs,
    output wire [15:0]          out_stored_z0,
    output wire [10:0]          out_new_id,
    output wire [10:0]          out_stored_id,
    output wire                 refit_busy
);

    genvar w;

    wire [15:0] f0_dk;
    wire [15:0] f0_ds;
    wire [15:0] f0_dz;

    // ------------------------------------------------------------------------
    // In-flight patch
    // ------------------------------------------------------------------------

    wire                c0_valid;
    wire [15:0]         c0_tag;
    wire [15:0]         c0_k;
    wire [15:0]         c0_s;
    wire [15:0]         c0_z0;
    wire [9:0]          c0_vk;
    wire [9:0]          c0_vs;
    wire [WAYS*64-1:0]  patched_64;
    wire [WAYS*32-1:0]  patched_32;
    wire                c1_valid;
    wire                c2_valid;
    wire [7:0]          c2_bucket;
    wire [15:0]         c2_tag;
    wire [15:0]         c2_k;
    wire [15:0]         c2_s;
    wire [15:0]         c2_z0;
    wire [9:0]          c2_vk;
    wire [9:0]          c2_vs;
    wire [10:0]         c2_id;

    tmu_inflight #(
        .WAYS (WAYS)
    ) u_inflight (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .phase        (phase),
        .rd_valid     (rd_valid),
        .rd_bucket    (rd_bucket),
        .rd_tag       (rd_tag),
        .rd_k         (rd_k),
        .rd_s         (rd_s),
        .rd_z0        (rd_z0),
        .rd_vk        (rd_vk),
        .rd_vs        (rd_vs),
        .rd_id        (rd_id),
        .read_data_64 (read_data_64),
        .read_data_32 (read_data_32),
        .f0_write     (f0_write),
        .f0_insert    (f0_insert),
        .f0_way       (f0_way),
        .f0_bucket    (f0_bucket),
        .f0_tag       (f0_tag),
        .f0_new_k     (f0_new_k),
        .f0_new_s     (f0_new_s),
        .f0_new_z0    (f0_new_z0),
        .f0_new_vk    (f0_new_vk),
        .f0_new_vs    (f0_new_vs),
        .f0_new_id    (f0_new_id),
        .c0_valid     (c0_valid),
        .c0_tag       (c0_tag),
        .c0_k         (c0_k),
        .c0_s         (c0_s),
        .c0_z0        (c0_z0),
        .c0_vk        (c0_vk),
        .c0_vs        (c0_vs),
        .patched_64   (patched_64),
        .patched_32   (patched_32),
        .c1_valid     (c1_valid),
        .c2_valid     (c2_valid),
        .c2_bucket    (c2_bucket),
        .c2_tag       (c2_tag),
        .c2_k         (c2_k),
        .c2_s         (c2_s),
        .c2_z0        (c2_z0),
        .c2_vk        (c2_vk),
        .c2_vs        (c2_vs),
        .c2_id        (c2_id),
        .log8_valid   (log8_valid),
        .log8_insert  (log8_insert),
        .log8_way     (log8_way),
        .log8_bucket  (log8_bucket),
        .busy         (inflight_busy)
    );

    // ------------------------------------------------------------------------
    // Comparator lanes
    // ------------------------------------------------------------------------

    wire [WAYS*15-1:0] c2_dk2;
    wire [WAYS*15-1:0] c2_ds2;
    wire [WAYS*15-1:0] c2_limit_k;
    wire [WAYS*15-1:0] c2_limit_s;
    wire [WAYS*17-1:0] c2_dz;
    wire [WAYS-1:0]    c2_tag_equal;
    wire [WAYS*11-1:0] c2_vk_sum;
    wire [WAYS*11-1:0] c2_vs_sum;
    wire [WAYS*16-1:0] c2_dk;
    wire [WAYS*16-1:0] c2_ds;
    wire [WAYS-1:0]    c2_stored_valid;
    wire [WAYS*11-1:0] c2_stored_id;

    generate
        for (w = 0; w < WAYS; w = w + 1) begin : lane
            tmu_lane u_lane (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .config_load     (config_load),
                .cut_curv        (cut_curv),
                .cut_slope       (cut_slope),
                .c0_valid        (c0_valid),
                .c0_tag          (c0_tag),
                .c0_k            (c0_k),
                .c0_s            (c0_s),
                .c0_z0           (c0_z0),
                .c0_vk           (c0_vk),
                .c0_vs           (c0_vs),
                .patched_64      (patched_64[w*64 +: 64]),
                .patched_32      (patched_32[w*32 +: 32]),
                .c1_valid        (c1_valid),
                .c2_dk2          (c2_dk2[w*15 +: 15]),
                .c2_ds2          (c2_ds2[w*15 +: 15]),
                .c2_limit_k      (c2_limit_k[w*15 +: 15]),
                .c2_limit_s      (c2_limit_s[w*15 +: 15]),
                .c2_dk           (c2_dk[w*16 +: 16]),
                .c2_ds           (c2_ds[w*16 +: 16]),
                .c2_dz           (c2_dz[w*17 +: 17]),
                .c2_tag_equal    (c2_tag_equal[w]),
                .c2_vk_sum       (c2_vk_sum[w*11 +: 11]),
                .c2_vs_sum       (c2_vs_sum[w*11 +: 11]),
                .c2_stored_valid (c2_stored_valid[w]),
                .c2_stored_id    (c2_stored_id[w*11 +: 11])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Select
    // ------------------------------------------------------------------------

    tmu_select #(
        .WAYS (WAYS)
    ) u_select (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .z0_window       (z0_window),
        .c2_valid        (c2_valid),
        .c2_bucket       (c2_bucket),
        .c2_tag          (c2_tag),
        .c2_k            (c2_k),
        .c2_s            (c2_s),
        .c2_z0           (c2_z0),
        .c2_vk           (c2_vk),
        .c2_vs           (c2_vs),
        .c2_id           (c2_id),
        .c2_dk2          (c2_dk2),
        .c2_ds2          (c2_ds2),
        .c2_limit_k      (c2_limit_k),
        .c2_limit_s      (c2_limit_s),
        .c2_dz           (c2_dz),
        .c2_tag_equal    (c2_tag_equal),
        .c2_vk_sum       (c2_vk_sum),
        .c2_vs_sum       (c2_vs_sum),
        .c2_dk           (c2_dk),
        .c2_ds           (c2_ds),
        .c2_stored_valid (c2_stored_valid),
        .c2_stored_id    (c2_stored_id),
        .log8_valid      (log8_valid),
        .log8_insert     (log8_insert),
        .log8_way        (log8_way),
        .log8_bucket     (log8_bucket),
        .f0_merge        (f0_merge),
        .f0_looper       (f0_looper),
        .f0_insert       (f0_insert),
        .f0_overflow     (f0_overflow),
        .f0_write        (f0_write),
        .f0_way          (f0_way),
        .f0_bucket       (f0_bucket),
        .f0_tag          (f0_tag),
        .f0_new_k        (f0_new_k),
        .f0_new_s        (f0_new_s),
        .f0_new_z0       (f0_new_z0),
        .f0_new_vk       (f0_new_vk),
        .f0_new_vs       (f0_new_vs),
        .f0_new_id       (f0_new_id),
        .f0_dk           (f0_dk),
        .f0_ds           (f0_ds),
        .f0_dz           (f0_dz),
        .f0_stored_id    (f0_stored_id),
        .f0_vsum_curv    (f0_vsum_curv),
        .f0_vsum_slope   (f0_vsum_slope)
    );

    // ------------------------------------------------------------------------
    // Refit
    // ------------------------------------------------------------------------

    tmu_refit u_refit (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .f0_merge      (f0_merge),
        .f0_looper     (f0_looper),
        .f0_overflow   (f0_overflow),
        .f0_way        (f0_way),
        .f0_bucket     (f0_bucket),
        .f0_tag        (f0_tag),
        .f0_new_k      (f0_new_k),
        .f0_new_s      (f0_new_s),
        .f0_new_z0     (f0_new_z0),
        .f0_new_vk     (f0_new_vk),
        .f0_new_vs     (f0_new_vs),
        .f0_new_id     (f0_new_id),
        .f0_dk         (f0_dk),
        .f0_ds         (f0_ds),
        .f0_dz         (f0_dz),
        .f0_stored_id  (f0_stored_id),
        .f0_vsum_curv  (f0_vsum_curv),
        .f0_vsum_slope (f0_vsum_slope),
        .out_merge     (out_merge),
        .out_looper    (out_looper),
        .out_overflow  (out_overflow),
        .out_way       (out_way),
        .out_bucket    (out_bucket),
        .out_tag       (out_tag),
        .out_k         (out_k),
        .out_s         (out_s),
        .out_z0        (out_z0),
        .out_vk        (out_vk),
        .out_vs        (out_vs),
        .out_stored_z0 (out_stored_z0),
        .out_new_id    (out_new_id),
        .out_stored_id (out_stored_id),
        .busy          (refit_busy)
    );

endmodule
