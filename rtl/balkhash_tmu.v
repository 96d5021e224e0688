// ============================================================================
// balkhash_tmu.v : track-segment merger and looper finder, top level
// ============================================================================

module balkhash_tmu #(
    parameter WAYS = 3
) (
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

endmodule
