// ============================================================================
// tmu_counters.v : seven wrapping event counters
// ============================================================================

module tmu_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         count_segment,
    input  wire         count_merged,
    input  wire         count_looper,
    input  wire         count_flushed,
    input  wire         count_overflow,
    input  wire         count_event,
    input  wire         count_protocol,
    output wire [223:0] counters
);

    wire [6:0] strobes = {count_protocol, count_event, count_overflow, count_flushed,
                          count_looper, count_merged, count_segment};

    genvar index;

    generate
        for (index = 0; index < 7; index = index + 1) begin : gen_counter
            reg [31:0] count;
            wire       count_clk;

            // Each counter is clocked only in the cycles that it counts.
            tmu_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (strobes[index]),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 32'd0;
                else
                    count <= count + 32'd1;
            end

            assign counters[32*index +: 32] = count;
        end
    endgenerate

endmodule
