// ============================================================================
// tmu_ingest.v : beat capture, slot gating and center products
// ============================================================================

module tmu_ingest (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         input_enable_next,

    // segment input stream
    input  wire         s_axis_tvalid,
    output reg          s_axis_tready,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tlast,

    // slot and beat events
    output reg          phase,
    output wire         first_accept,
    output wire         last_accept,
    output wire         protocol_error,
    output wire         segment_accept,

    // segment into I2
    output reg          i2_valid,
    output reg  [15:0]  i2_x,
    output reg  [15:0]  i2_y,
    output reg  [15:0]  i2_a,
    output reg  [15:0]  i2_b,
    output reg  [15:0]  i2_r,
    output reg  [15:0]  i2_k,
    output reg  [15:0]  i2_s,
    output reg  [15:0]  i2_z0,
    output reg  [9:0]   i2_vk,
    output reg  [9:0]   i2_vs,
    output reg  [10:0]  i2_id,

    output wire         busy
);

    // ------------------------------------------------------------------------
    // Slot phase and beat handshake
    // ------------------------------------------------------------------------

    // phase is 1 in the second cycle of a slot, the only cycle that can take
    // a second beat.
    // The input is ready when input_enable && (!held || phase). It is
    // registered from the next state of those terms, in two equal flops: one
    // drives s_axis_tready alone and is placed by its pin, the other takes
    // the beats.
    reg held;
    reg ready;

    wire beat_accept   = s_axis_tvalid && ready;
    wire second_accept = beat_accept && held;

    assign segment_accept = second_accept;

    assign first_accept   = beat_accept && !held;
    assign protocol_error = first_accept && s_axis_tlast;
    assign last_accept    = second_accept && s_axis_tlast;

    wire held_next  = !second_accept && (held || (first_accept && !s_axis_tlast));
    wire phase_next = !phase;
    wire ready_next = input_enable_next && (!held_next || phase_next);

    reg i1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= 1'b0;
            held          <= 1'b0;
            s_axis_tready <= 1'b0;
            ready         <= 1'b0;
            i1_valid      <= 1'b0;
            i2_valid      <= 1'b0;
        end else begin
            phase         <= phase_next;
            held          <= held_next;
            s_axis_tready <= ready_next;
            ready         <= ready_next;
            i1_valid      <= second_accept;
            i2_valid      <= i1_valid;
        end
    end

    // ------------------------------------------------------------------------
    // I0: beat registers
    // ------------------------------------------------------------------------

    reg [127:0] beat_first;
    reg [30:0]  beat_second;

    wire first_clk;
    wire second_clk;

    tmu_clock_gate u_first_gate  (.clk(clk), .enable(first_accept),  .test_enable(scan_en), .gated_clk(first_clk));
    tmu_clock_gate u_second_gate (.clk(clk), .enable(second_accept), .test_enable(scan_en), .gated_clk(second_clk));

    always @(posedge first_clk) begin
        beat_first <= s_axis_tdata;
    end

    always @(posedge second_clk) begin
        beat_second <= s_axis_tdata[30:0];
    end

    // ------------------------------------------------------------------------
    // I1: center products
    // ------------------------------------------------------------------------

    wire signed [15:0] x    = beat_first[15:0];
    wire signed [15:0] y    = beat_first[31:16];
    wire signed [15:0] sine = beat_first[47:32];
    wire signed [15:0] cosine = beat_first[63:48];
    wire signed [15:0] r    = beat_first[79:64];

    wire signed [31:0] r_sin_product = r * sine;
    wire signed [31:0] r_cos_product = r * cosine;
    wire signed [31:0] a_sum = r_sin_product + 32'sd8192;
    wire signed [31:0] b_sum = r_cos_product + 32'sd8192;
    wire signed [17:0] a_rounded = a_sum[31:14];
    wire signed [17:0] b_rounded = b_sum[31:14];

    wire [15:0] a_saturated = (a_rounded > 18'sd32767) ? 16'h7fff :
                              (a_rounded < -18'sd32768) ? 16'h8000 : a_rounded[15:0];
    wire [15:0] b_saturated = (b_rounded > 18'sd32767) ? 16'h7fff :
                              (b_rounded < -18'sd32768) ? 16'h8000 : b_rounded[15:0];

    wire i2_clk;

    tmu_clock_gate u_i2_gate (.clk(clk), .enable(i1_valid), .test_enable(scan_en), .gated_clk(i2_clk));

    always @(posedge i2_clk) begin
        i2_x  <= x;
        i2_y  <= y;
        i2_a  <= a_saturated;
        i2_b  <= b_saturated;
        i2_r  <= r;
        i2_k  <= beat_first[95:80];
        i2_s  <= beat_first[111:96];
        i2_z0 <= beat_first[127:112];
        i2_vk <= beat_second[9:0];
        i2_vs <= beat_second[19:10];
        i2_id <= beat_second[30:20];
    end

    assign busy = i1_valid || i2_valid;

endmodule
