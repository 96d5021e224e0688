// ============================================================================
// clock_gate_model.v : behaviour of the kit's clock gate for the proofs
// ============================================================================
// A latch, open while the clock is low, holds GATE or SCE; the gated clock is
// the clock while the latch holds 1. Written from the cell's function, for
// formal runs only; synthesis and layout use the kit's cell.

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK)
            enable_latched = GATE || SCE;
    end

    assign GCLK = CLK && enable_latched;

endmodule
