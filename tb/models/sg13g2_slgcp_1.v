// ============================================================================
// sg13g2_slgcp_1.v : behavioural clock gate for local simulation
// ============================================================================

// The kit's own model uses primitives that Verilator rejects. Sign-off brings
// its own model of kit cells, so this file serves make sim alone.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // transparent while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
