// ============================================================================
// balkhash_tmu.v : track-segment merger and looper finder, top level of
// balkhash_tmu and balkhash_tmu_4way
// ============================================================================

// The four-way derivative, balkhash_tmu_4way, is this module built with the
// define BALKHASH_TMU_4WAY: its own name and four ways, nothing else apart.
`ifdef BALKHASH_TMU_4WAY
module balkhash_tmu_4way #(
    parameter WAYS = 4
) (
`else
module balkhash_tmu #(
    parameter WAYS = 3
) (
`endif
    // compute clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // segment input stream
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tlast,

    // record output stream
    output wire         m_axis_tvalid,
    output wire [127:0] m_axis_tdata,
    output wire         m_axis_tlast,

    // fabric bus
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Reset and test
    // ------------------------------------------------------------------------

    wire rst_sync_n;

    tmu_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Ingest and hash
    // ------------------------------------------------------------------------

    wire        input_enable_next;
    wire        phase;
    wire        first_accept;
    wire        last_accept;
    wire        protocol_error;
    wire        segment_accept;
    wire        ingest_busy;

    wire        i2_valid;
    wire [15:0] i2_x;
    wire [15:0] i2_y;
    wire [15:0] i2_a;
    wire [15:0] i2_b;
    wire [15:0] i2_r;
    wire [15:0] i2_k;
    wire [15:0] i2_s;
    wire [15:0] i2_z0;
    wire [9:0]  i2_vk;
    wire [9:0]  i2_vs;
    wire [10:0] i2_id;

    tmu_ingest u_ingest (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .input_enable_next (input_enable_next),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tlast   (s_axis_tlast),
        .phase          (phase),
        .first_accept   (first_accept),
        .last_accept    (last_accept),
        .protocol_error (protocol_error),
        .segment_accept (segment_accept),
        .i2_valid       (i2_valid),
        .i2_x           (i2_x),
        .i2_y           (i2_y),
        .i2_a           (i2_a),
        .i2_b           (i2_b),
        .i2_r           (i2_r),
        .i2_k           (i2_k),
        .i2_s           (i2_s),
        .i2_z0          (i2_z0),
        .i2_vk          (i2_vk),
        .i2_vs          (i2_vs),
        .i2_id          (i2_id),
        .busy           (ingest_busy)
    );

    wire [3:0]  shift_center;
    wire [3:0]  shift_radius;
    wire [7:0]  hash_bucket;
    wire        rd_valid;
    wire [7:0]  rd_bucket;
    wire [15:0] rd_tag;
    wire [15:0] rd_k;
    wire [15:0] rd_s;
    wire [15:0] rd_z0;
    wire [9:0]  rd_vk;
    wire [9:0]  rd_vs;
    wire [10:0] rd_id;

    tmu_hash u_hash (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .shift_center (shift_center),
        .shift_radius (shift_radius),
        .i2_valid     (i2_valid),
        .i2_x         (i2_x),
        .i2_y         (i2_y),
        .i2_a         (i2_a),
        .i2_b         (i2_b),
        .i2_r         (i2_r),
        .i2_k         (i2_k),
        .i2_s         (i2_s),
        .i2_z0        (i2_z0),
        .i2_vk        (i2_vk),
        .i2_vs        (i2_vs),
        .i2_id        (i2_id),
        .read_bucket  (hash_bucket),
        .rd_valid     (rd_valid),
        .rd_bucket    (rd_bucket),
        .rd_tag       (rd_tag),
        .rd_k         (rd_k),
        .rd_s         (rd_s),
        .rd_z0        (rd_z0),
        .rd_vk        (rd_vk),
        .rd_vs        (rd_vs),
        .rd_id        (rd_id)
    );

    // ------------------------------------------------------------------------
    // Decision, shared by the ways, the log and the refit
    // ------------------------------------------------------------------------

    wire        f0_merge;
    wire        f0_looper;
    wire        f0_insert;
    wire        f0_overflow;
    wire        f0_write;
    wire [1:0]  f0_way;
    wire [7:0]  f0_bucket;
    wire [15:0] f0_tag;
    wire [15:0] f0_new_k;
    wire [15:0] f0_new_s;
    wire [15:0] f0_new_z0;
    wire [9:0]  f0_new_vk;
    wire [9:0]  f0_new_vs;
    wire [10:0] f0_new_id;
    wire [15:0] f0_dk;
    wire [15:0] f0_ds;
    wire [15:0] f0_dz;
    wire [10:0] f0_stored_id;
    wire [10:0] f0_vsum_curv;
    wire [10:0] f0_vsum_slope;

    // ------------------------------------------------------------------------
    // Table ways
    // ------------------------------------------------------------------------

    wire                clear_active;
    wire [7:0]          clear_bucket;
    wire                drain_active;
    wire                drain_read;
    wire [7:0]          drain_bucket;
    wire                cap_hold;
    wire [WAYS*26-1:0]  mbist_results;
    wire [WAYS*64-1:0]  read_data_64;
    wire [WAYS*32-1:0]  read_data_32;
    wire [WAYS-1:0]     way_busy;

    // memory test engine outputs
    wire        bist_enable;
    wire        bist_memory_enable;
    wire        bist_write;
    wire        bist_read;
    wire [7:0]  bist_address;
    wire        bist_data_even;
    wire        bist_data_odd;
    wire        bist_mask_even;
    wire        bist_mask_odd;
    wire        bist_capture;
    wire        bist_check;
    wire        expect_even;
    wire        expect_odd;
    wire [7:0]  check_address;
    wire [3:0]  check_element;
    wire        test_start;
    wire        test_done;

    wire        read_enable = i2_valid || drain_read;
    wire [7:0]  read_bucket = drain_active ? drain_bucket : hash_bucket;

    genvar w;
    generate
        for (w = 0; w < WAYS; w = w + 1) begin : way
            tmu_way #(
                .WAY_INDEX (w)
            ) u_way (
                .clk              (clk),
                .rst_n            (rst_sync_n),
                .scan_en          (scan_en),
                .phase            (phase),
                .clear_active     (clear_active),
                .clear_bucket     (clear_bucket),
                .read_enable      (read_enable),
                .read_bucket      (read_bucket),
                .decision_write   (f0_write),
                .decision_insert  (f0_insert),
                .decision_way     (f0_way),
                .decision_bucket  (f0_bucket),
                .decision_data_64 ({f0_tag, f0_new_z0, f0_new_s, f0_new_k}),
                .decision_data_32 ({f0_insert, f0_new_id, f0_new_vs, f0_new_vk}),
                .drain_write      (drain_read),
                .drain_active     (drain_active),
                .cap_hold         (cap_hold),
                .read_data_64     (read_data_64[w*64 +: 64]),
                .read_data_32     (read_data_32[w*32 +: 32]),
                .busy             (way_busy[w]),
                .bist_enable        (bist_enable),
                .bist_memory_enable (bist_memory_enable),
                .bist_write         (bist_write),
                .bist_read          (bist_read),
                .bist_address       (bist_address),
                .bist_data_even     (bist_data_even),
                .bist_data_odd      (bist_data_odd),
                .bist_mask_even     (bist_mask_even),
                .bist_mask_odd      (bist_mask_odd),
                .bist_capture       (bist_capture),
                .bist_clear         (test_start),
                .bist_check         (bist_check),
                .expect_even        (expect_even),
                .expect_odd         (expect_odd),
                .check_address      (check_address),
                .check_element      (check_element),
                .fail_64            (mbist_results[w*26 + 12]),
                .fail_element_64    (mbist_results[w*26 + 8 +: 4]),
                .fail_address_64    (mbist_results[w*26 +: 8]),
                .fail_32            (mbist_results[w*26 + 25]),
                .fail_element_32    (mbist_results[w*26 + 21 +: 4]),
                .fail_address_32    (mbist_results[w*26 + 13 +: 8])
            );
        end
    endgenerate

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
    wire                log8_valid;
    wire                log8_insert;
    wire [1:0]          log8_way;
    wire [7:0]          log8_bucket;
    wire                inflight_busy;

    tmu_inflight #(
        .WAYS (WAYS)
    ) u_inflight (
        .clk          (clk),
        .rst_n        (rst_sync_n),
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

    wire        config_load;
    wire [15:0] cut_curv;
    wire [15:0] cut_slope;
    wire [15:0] z0_window;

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
                .rst_n           (rst_sync_n),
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
        .rst_n           (rst_sync_n),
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

    wire        out_merge;
    wire        out_looper;
    wire        out_overflow;
    wire [1:0]  out_way;
    wire [7:0]  out_bucket;
    wire [15:0] out_tag;
    wire [15:0] out_k;
    wire [15:0] out_s;
    wire [15:0] out_z0;
    wire [9:0]  out_vk;
    wire [9:0]  out_vs;
    wire [15:0] out_stored_z0;
    wire [10:0] out_new_id;
    wire [10:0] out_stored_id;
    wire        refit_busy;

    tmu_refit u_refit (
        .clk           (clk),
        .rst_n         (rst_sync_n),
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

    // ------------------------------------------------------------------------
    // Flush and configuration
    // ------------------------------------------------------------------------

    wire        config_strobe;
    wire [55:0] config_compute;
    wire        config_refresh;
    wire        test_capture;
    wire        sequencer_test_busy;

    wire        drain_emit;
    wire [1:0]  drain_way;
    wire [7:0]  drain_record_bucket;
    wire [63:0] drain_word_64;
    wire [30:0] drain_word_32;
    wire        end_of_event;
    wire [15:0] event_segments;
    wire [15:0] event_merged;
    wire [15:0] event_loopers;
    wire [15:0] event_singles;
    wire        event_protocol;

    // Empty means no segment from I0 to OUT and no write still to land.
    wire pipeline_busy = ingest_busy || rd_valid || inflight_busy || f0_merge || f0_looper
                      || f0_insert || f0_overflow || refit_busy || m_axis_tvalid || (|way_busy);

    tmu_flush #(
        .WAYS (WAYS)
    ) u_flush (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .phase               (phase),
        .first_accept        (first_accept),
        .segment_accept      (segment_accept),
        .last_accept         (last_accept),
        .protocol_error      (protocol_error),
        .pipeline_busy       (pipeline_busy),
        .input_enable_next   (input_enable_next),
        .record_merge        (out_merge),
        .record_looper       (out_looper),
        .record_overflow     (out_overflow),
        .config_strobe       (config_strobe),
        .config_compute      (config_compute),
        .config_refresh      (config_refresh),
        .config_load         (config_load),
        .cut_curv            (cut_curv),
        .cut_slope           (cut_slope),
        .shift_center        (shift_center),
        .shift_radius        (shift_radius),
        .z0_window           (z0_window),
        .test_capture        (test_capture),
        .test_done           (test_done),
        .test_start          (test_start),
        .test_busy           (sequencer_test_busy),
        .clear_active        (clear_active),
        .clear_bucket        (clear_bucket),
        .drain_active        (drain_active),
        .drain_read          (drain_read),
        .drain_bucket        (drain_bucket),
        .cap_hold            (cap_hold),
        .read_data_64        (read_data_64),
        .read_data_32        (read_data_32),
        .drain_emit          (drain_emit),
        .drain_way           (drain_way),
        .drain_record_bucket (drain_record_bucket),
        .drain_word_64       (drain_word_64),
        .drain_word_32       (drain_word_32),
        .end_of_event        (end_of_event),
        .event_segments      (event_segments),
        .event_merged        (event_merged),
        .event_loopers       (event_loopers),
        .event_singles       (event_singles),
        .event_protocol      (event_protocol)
    );

    // ------------------------------------------------------------------------
    // Memory test
    // ------------------------------------------------------------------------

    wire       diagnostic;
    wire [7:0] diagnostic_address;

    tmu_mbist u_mbist (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .start              (test_start),
        .done               (test_done),
        .diagnostic         (diagnostic),
        .diagnostic_address (diagnostic_address),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data_even     (bist_data_even),
        .bist_data_odd      (bist_data_odd),
        .bist_mask_even     (bist_mask_even),
        .bist_mask_odd      (bist_mask_odd),
        .capture            (bist_capture),
        .check              (bist_check),
        .expect_even        (expect_even),
        .expect_odd         (expect_odd),
        .check_address      (check_address),
        .check_element      (check_element)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    wire count_merged;
    wire count_looper;
    wire count_flushed;
    wire count_overflow;
    wire count_event;

    tmu_output u_output (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .out_merge           (out_merge),
        .out_looper          (out_looper),
        .out_overflow        (out_overflow),
        .out_way             (out_way),
        .out_bucket          (out_bucket),
        .out_tag             (out_tag),
        .out_k               (out_k),
        .out_s               (out_s),
        .out_z0              (out_z0),
        .out_vk              (out_vk),
        .out_vs              (out_vs),
        .out_stored_z0       (out_stored_z0),
        .out_new_id          (out_new_id),
        .out_stored_id       (out_stored_id),
        .drain_emit          (drain_emit),
        .drain_way           (drain_way),
        .drain_record_bucket (drain_record_bucket),
        .drain_word_64       (drain_word_64),
        .drain_word_32       (drain_word_32),
        .end_of_event        (end_of_event),
        .event_segments      (event_segments),
        .event_merged        (event_merged),
        .event_loopers       (event_loopers),
        .event_singles       (event_singles),
        .event_protocol      (event_protocol),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tlast        (m_axis_tlast),
        .count_merged        (count_merged),
        .count_looper        (count_looper),
        .count_flushed       (count_flushed),
        .count_overflow      (count_overflow),
        .count_event         (count_event)
    );

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    wire [223:0] counters;

    tmu_counters u_counters (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .scan_en        (scan_en),
        .count_segment  (segment_accept),
        .count_merged   (count_merged),
        .count_looper   (count_looper),
        .count_flushed  (count_flushed),
        .count_overflow (count_overflow),
        .count_event    (count_event),
        .count_protocol (protocol_error),
        .counters       (counters)
    );

    // ------------------------------------------------------------------------
    // Fabric side and crossings
    // ------------------------------------------------------------------------

    wire [55:0]  config_fabric;
    wire         config_send;
    wire         config_busy;
    wire         snapshot_start;
    wire         snapshot_busy;
    wire [223:0] snapshot_fabric;
    wire         mbist_start;
    wire         mbist_diagnostic;
    wire [7:0]   mbist_address;
    wire         mbist_busy;
    wire         mbist_result_valid;

    tmu_ahb_regs #(
        .WAYS (WAYS)
    ) u_ahb_regs (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .hsel            (hsel),
        .haddr           (haddr),
        .htrans          (htrans),
        .hwrite          (hwrite),
        .hsize           (hsize),
        .hwdata          (hwdata),
        .hready          (hready),
        .hreadyout       (hreadyout),
        .hresp           (hresp),
        .hrdata          (hrdata),
        .config_fabric   (config_fabric),
        .config_send     (config_send),
        .config_busy     (config_busy),
        .snapshot_start  (snapshot_start),
        .snapshot_busy   (snapshot_busy),
        .snapshot_fabric (snapshot_fabric),
        .mbist_start        (mbist_start),
        .mbist_diagnostic   (mbist_diagnostic),
        .mbist_address      (mbist_address),
        .mbist_busy         (mbist_busy),
        .mbist_result_valid (mbist_result_valid),
        .mbist_results      (mbist_results)
    );

    tmu_cdc_config u_cdc_config (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .config_fabric  (config_fabric),
        .config_send    (config_send),
        .config_busy    (config_busy),
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .config_refresh (config_refresh),
        .config_compute (config_compute),
        .config_strobe  (config_strobe),
        .scan_en        (scan_en)
    );

    tmu_cdc_snapshot u_cdc_snapshot (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .snapshot_start   (snapshot_start),
        .snapshot_busy    (snapshot_busy),
        .snapshot_fabric  (snapshot_fabric),
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .counters_compute (counters),
        .scan_en          (scan_en)
    );

    tmu_cdc_mbist u_cdc_mbist (
        .hclk                      (hclk),
        .hresetn                   (hresetn),
        .test_start                (mbist_start),
        .diagnostic_fabric         (mbist_diagnostic),
        .diagnostic_address_fabric (mbist_address),
        .test_busy                 (mbist_busy),
        .result_valid              (mbist_result_valid),
        .clk                       (clk),
        .rst_n                     (rst_sync_n),
        .sequencer_busy            (sequencer_test_busy),
        .test_done                 (test_done),
        .test_capture              (test_capture),
        .diagnostic                (diagnostic),
        .diagnostic_address        (diagnostic_address),
        .scan_en                   (scan_en)
    );

endmodule
