// ============================================================================
// launch_gate.sv : memory test launch gate on the inverted clock
// ============================================================================

module launch_gate (
    input  wire       hclk,
    input  wire       hresetn,
    input  wire       test_start,
    input  wire       diagnostic_write,
    input  wire [7:0] address_write,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       sequencer_busy,
    input  wire       test_done,
    input  wire       scan_en,
    input  wire       global_clock
);

    // Diagnostic fields from the MBIST_CONTROL registers
    reg       diagnostic_fabric;
    reg [7:0] diagnostic_address_fabric;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            diagnostic_fabric         <= 1'b0;
            diagnostic_address_fabric <= 8'd0;
        end else begin
            diagnostic_fabric         <= diagnostic_write;
            diagnostic_address_fabric <= address_write;
        end
    end

    // Compute reset through the top's synchronizer, in mode func
    wire rst_sync_n;

    tmu_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_sync_n)
    );

    // The module as written and its copy with the launch gate on ~hclk, made
    // by scripts/launch_gate_proof.sh; every output must agree in every step.
    wire       busy_original, busy_inverted;
    wire       valid_original, valid_inverted;
    wire       capture_original, capture_inverted;
    wire       diagnostic_original, diagnostic_inverted;
    wire [7:0] address_original, address_inverted;

    tmu_cdc_mbist u_original (
        .hclk (hclk), .hresetn (hresetn), .test_start (test_start),
        .diagnostic_fabric (diagnostic_fabric), .diagnostic_address_fabric (diagnostic_address_fabric),
        .test_busy (busy_original), .result_valid (valid_original),
        .clk (clk), .rst_n (rst_sync_n), .sequencer_busy (sequencer_busy), .test_done (test_done),
        .test_capture (capture_original), .diagnostic (diagnostic_original),
        .diagnostic_address (address_original), .scan_en (scan_en)
    );

    tmu_cdc_mbist_inverted u_inverted (
        .hclk (hclk), .hresetn (hresetn), .test_start (test_start),
        .diagnostic_fabric (diagnostic_fabric), .diagnostic_address_fabric (diagnostic_address_fabric),
        .test_busy (busy_inverted), .result_valid (valid_inverted),
        .clk (clk), .rst_n (rst_sync_n), .sequencer_busy (sequencer_busy), .test_done (test_done),
        .test_capture (capture_inverted), .diagnostic (diagnostic_inverted),
        .diagnostic_address (address_inverted), .scan_en (scan_en)
    );

    // Edges and reset lengths, step by step
    wire       first_step, hclk_rise, clk_rise, hresetn_rise, rst_n_rise, hclk_seen;
    wire [2:0] clk_rises, hresetn_low_rises, rst_n_low_rises;

    launch_gate_steps u_steps (.*);

    always @(*) begin
        // Mode func, both resets at the start, unreset registers equal
        assume (!scan_en);
        if (first_step) begin
            assume (!hresetn && !rst_n);
            assume (u_original.transfer_data == u_inverted.transfer_data);
            assume (diagnostic_original == diagnostic_inverted && address_original == address_inverted);
        end

`ifdef CLOCK_RULES
        // 15.15 ns against 6.667 ns, so two or three clk edges in each hclk
        // period. The upper bound holds in every step, so that a trace cannot
        // end inside a period that has already seen too many.
        if (!first_step && hclk_seen)
            assume (clk_rises + {2'b00, clk_rise} <= 3'd3);
        if (!first_step && hclk_rise && hclk_seen)
            assume (clk_rises + {2'b00, clk_rise} >= 3'd2);

        // hresetn low for two hclk cycles and released while hclk is high
        if (!first_step && hresetn_rise)
            assume (hclk && !hclk_rise && hresetn_low_rises >= 3'd2);

        // rst_n low for four clk cycles
        if (!first_step && rst_n_rise)
            assume (rst_n_low_rises >= 3'd4);
`endif

        outputs_equal: assert (busy_original == busy_inverted && valid_original == valid_inverted
                            && capture_original == capture_inverted
                            && diagnostic_original == diagnostic_inverted && address_original == address_inverted);
    end

endmodule

// The proof script turns these registers into ones that load on every step
// of the solver (formalff -clk2ff), so global_clock only names a clock.
module launch_gate_steps (
    input  wire       global_clock,
    input  wire       hclk,
    input  wire       clk,
    input  wire       hresetn,
    input  wire       rst_n,
    output reg        first_step = 1'b1,
    output wire       hclk_rise,
    output wire       clk_rise,
    output wire       hresetn_rise,
    output wire       rst_n_rise,
    output reg        hclk_seen = 1'b0,
    output reg  [2:0] clk_rises = 3'd0,
    output reg  [2:0] hresetn_low_rises = 3'd0,
    output reg  [2:0] rst_n_low_rises = 3'd0
);

    reg hclk_last, clk_last, hresetn_last, rst_n_last;

    assign hclk_rise    = hclk && !hclk_last;
    assign clk_rise     = clk && !clk_last;
    assign hresetn_rise = hresetn && !hresetn_last;
    assign rst_n_rise   = rst_n && !rst_n_last;

    always @(posedge global_clock) begin
        first_step   <= 1'b0;
        hclk_last    <= hclk;
        clk_last     <= clk;
        hresetn_last <= hresetn;
        rst_n_last   <= rst_n;

        if (hclk_rise) begin
            hclk_seen <= 1'b1;
            clk_rises <= 3'd0;
        end else if (clk_rise && clk_rises != 3'd7) begin
            clk_rises <= clk_rises + 3'd1;
        end

        if (hresetn)
            hresetn_low_rises <= 3'd0;
        else if (hclk_rise && hresetn_low_rises != 3'd7)
            hresetn_low_rises <= hresetn_low_rises + 3'd1;

        if (rst_n)
            rst_n_low_rises <= 3'd0;
        else if (clk_rise && rst_n_low_rises != 3'd7)
            rst_n_low_rises <= rst_n_low_rises + 3'd1;
    end

endmodule
