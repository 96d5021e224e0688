// ============================================================================
// recip_product.sv : low bits of the reciprocal's Newton product
// ============================================================================

module recip_product (
    input  wire        clk,
    input  wire        scan_en,
    input  wire [2:0]  stage_merge,
    input  wire [10:0] f0_vsum
);

    wire [15:0] f3_y1;
    wire [3:0]  f3_lz;
    wire        f3_zero;

    tmu_recip u_recip (.*);

    // Loads seen since the start
    // The registers have no reset and start anywhere. f1_y0 is clean after
    // its first load, and f2_y0 after the first F2 load that follows it.
    reg f1_loaded = 1'b0;
    reg f2_loaded = 1'b0;

    always @(posedge u_recip.f1_clk)
        f1_loaded <= 1'b1;

    always @(posedge u_recip.f2_clk)
        f2_loaded <= f1_loaded;

    // Start of zeros, as the mutant analysis takes
    reg first_cycle = 1'b1;
    always @(posedge clk)
        first_cycle <= 1'b0;

    always @(*) begin
`ifdef ZERO_START
        if (first_cycle)
            assume (u_recip.f1_y0 == 16'd0 && u_recip.f2_y0 == 16'd0);
        low_bits_zero: assert (u_recip.y1_product[5:0] == 6'd0);
`else
        if (f2_loaded)
            low_bits_loaded: assert (u_recip.y1_product[5:0] == 6'd0);
`endif
    end

endmodule
