// ============================================================================
// tmu_output.v : record packing and output register
// ============================================================================

module tmu_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // pipeline record
    input  wire         out_merge,
    input  wire         out_looper,
    input  wire         out_overflow,
    input  wire [1:0]   out_way,
    input  wire [7:0]   out_bucket,
    input  wire [15:0]  out_tag,
    input  wire [15:0]  out_k,
    input  wire [15:0]  out_s,
    input  wire [15:0]  out_z0,
    input  wire [9:0]   out_vk,
    input  wire [9:0]   out_vs,
    input  wire [15:0]  out_stored_z0,
    input  wire [10:0]  out_new_id,
    input  wire [10:0]  out_stored_id,

    // drained record
    input  wire         drain_emit,
    input  wire [1:0]   drain_way,
    input  wire [7:0]   drain_record_bucket,
    input  wire [63:0]  drain_word_64,
    input  wire [30:0]  drain_word_32,

    // end-of-event record
    input  wire         end_of_event,
    input  wire [15:0]  event_segments,
    input  wire [15:0]  event_merged,
    input  wire [15:0]  event_loopers,
    input  wire [15:0]  event_singles,
    input  wire         event_protocol,

    // record output stream
    output reg          m_axis_tvalid,
    output reg  [127:0] m_axis_tdata,
    output reg          m_axis_tlast,

    // counter strobes, at the edge that registers the record
    output wire         count_merged,
    output wire         count_looper,
    output wire         count_flushed,
    output wire         count_overflow,
    output wire         count_event
);

    // ------------------------------------------------------------------------
    // Overflow flag
    // ------------------------------------------------------------------------

    // set by an overflow record, cleared by the end-of-event record
    reg overflow_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overflow_seen <= 1'b0;
        else
            overflow_seen <= (out_overflow | overflow_seen) & ~end_of_event;
    end

    // ------------------------------------------------------------------------
    // Packing
    // ------------------------------------------------------------------------

    localparam [2:0] TYPE_MERGED = 3'd1;
    localparam [2:0] TYPE_LOOPER = 3'd2;
    localparam [2:0] TYPE_SINGLE = 3'd3;
    localparam [2:0] TYPE_EVENT  = 3'd4;

    wire pipeline_record = out_merge || out_looper || out_overflow;

    wire [2:0]  pipeline_type = out_merge ? TYPE_MERGED : (out_looper ? TYPE_LOOPER : TYPE_SINGLE);
    wire [19:0] pipeline_upper = out_looper ? {4'd0, out_stored_z0} : {out_vs, out_vk};
    wire [10:0] pipeline_stored_id = out_overflow ? 11'd0 : out_stored_id;
    wire [1:0]  pipeline_way = out_overflow ? 2'd0 : out_way;

    wire [127:0] pipeline_data = {
        pipeline_type, 8'd0, out_overflow, pipeline_way, out_bucket, out_tag,
        pipeline_stored_id, out_new_id, pipeline_upper, out_z0, out_s, out_k
    };

    // drained single, fields as stored
    wire [127:0] drain_data = {
        TYPE_SINGLE, 8'd0, 1'b0, drain_way, drain_record_bucket, drain_word_64[63:48],
        11'd0, drain_word_32[30:20], drain_word_32[19:0], drain_word_64[47:0]
    };

    wire [127:0] end_of_event_data = {
        TYPE_EVENT, 59'd0, overflow_seen, event_protocol,
        event_singles, event_loopers, event_merged, event_segments
    };

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // At most one source is active: the drain starts after the pipeline has
    // emptied, and the end-of-event record follows the last drained record.
    wire any_record = pipeline_record || drain_emit || end_of_event;
    wire data_clk;

    tmu_clock_gate u_data_gate (.clk(clk), .enable(any_record), .test_enable(scan_en), .gated_clk(data_clk));

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            m_axis_tdata <= 128'd0;
        else if (pipeline_record)
            m_axis_tdata <= pipeline_data;
        else if (drain_emit)
            m_axis_tdata <= drain_data;
        else
            m_axis_tdata <= end_of_event_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
        end else begin
            m_axis_tvalid <= any_record;
            m_axis_tlast  <= end_of_event;
        end
    end

    assign count_merged   = out_merge;
    assign count_looper   = out_looper;
    assign count_flushed  = drain_emit;
    assign count_overflow = out_overflow;
    assign count_event    = end_of_event;

endmodule
