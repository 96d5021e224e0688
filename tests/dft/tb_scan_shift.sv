// ============================================================================
// tb_scan_shift.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module tb_scan_shift;

    localparam int    CHAINS    = 8;
    localparam int    TAIL      = 64;
    localparam real   PERIOD    = 40.0;
    localparam string CLOCKS[8] = '{"clk", "clk", "clk", "clk", "clk", "clk", "clk", "hclk"};

    // ------------------------------------------------------------------------
    // Clocks, gated per pass
    // ------------------------------------------------------------------------

    logic clock_free = 1'b0;
    logic clk_on     = 1'b0;
    logic hclk_on    = 1'b0;

    always #(PERIOD / 2.0) clock_free = ~clock_free;

    wire clk  = clock_free & clk_on;
    wire hclk = clock_free & hclk_on;

    // ------------------------------------------------------------------------
    // Design under test, in shift mode
    // ------------------------------------------------------------------------

    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

`ifdef BALKHASH_TMU_4WAY
    balkhash_tmu_4way dut (
`else
    balkhash_tmu dut (
`endif
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  (128'd0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (),
        .m_axis_tdata  (),
        .m_axis_tlast  (),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (12'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'b010),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hreadyout     (),
        .hresp         (),
        .hrdata        (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain table from the netlist trace
    // ------------------------------------------------------------------------

    int length [CHAINS];
    bit invert [CHAINS];
    int errors = 0;

    initial begin
        int chains;
        int value;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $error("no chain table: +chains=%0d expected", CHAINS);
            errors++;
        end
        for (int i = 0; i < CHAINS; i++) begin
            length[i] = 0;
            invert[i] = 1'b0;
            if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
                $error("no length for chain %0d", i);
                errors++;
            end
            if ($value$plusargs($sformatf("invert%0d=%%d", i), value))
                invert[i] = value != 0;
        end
    end

    // ------------------------------------------------------------------------
    // Shift pattern
    // ------------------------------------------------------------------------

    // A flush of zeros as long as the chain, a walking one, seven zeros, then
    // 0011 repeated

    function automatic bit pattern(input int chain, input int position);
        int after_one;
        if (position < length[chain])
            return 1'b0;
        after_one = position - length[chain];
        if (after_one == 0)
            return 1'b1;
        if (after_one < 8)
            return 1'b0;
        return ((after_one - 8) % 4) >= 2;
    endfunction

    // ------------------------------------------------------------------------
    // Shift pass
    // ------------------------------------------------------------------------

    // The walking one enters at edge L + 1 and leaves a chain of length N
    // after edge L + N, so its edge less L is the measured length. A chain
    // of a stopped clock must hold its output.

    task automatic shift_pass(input bit run_clk, input bit run_hclk);
        bit         active  [CHAINS];
        int         measured[CHAINS];
        int         misses  [CHAINS];
        int         cycles;
        logic [7:0] still;
        string      name;

        cycles = 0;
        for (int i = 0; i < CHAINS; i++) begin
            active[i]   = CLOCKS[i] == "clk" ? run_clk : run_hclk;
            measured[i] = -1;
            misses[i]   = 0;
            if (active[i] && 2 * length[i] + TAIL > cycles)
                cycles = 2 * length[i] + TAIL;
        end
        name = run_clk && run_hclk ? "both" : run_clk ? "clk " : "hclk";

        @(negedge clock_free);
        for (int i = 0; i < CHAINS; i++)
            scan_in[i] = active[i] ? pattern(i, 0) : 1'b0;
        still = scan_out;
        clk_on  = run_clk;
        hclk_on = run_hclk;

        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            @(negedge clock_free);
            for (int i = 0; i < CHAINS; i++) begin
                if (!active[i]) begin
                    if (scan_out[i] !== still[i] && misses[i]++ == 0)
                        $display("chain %0d: scan_out moved with %s stopped", i, CLOCKS[i]);
                end else if (edge_count >= length[i]) begin
                    logic expected;
                    expected = pattern(i, edge_count - length[i]) ^ invert[i];
                    if (scan_out[i] === (1'b1 ^ invert[i]) && measured[i] < 0)
                        measured[i] = edge_count - length[i];
                    if (scan_out[i] !== expected && misses[i]++ < 3)
                        $display("chain %0d: edge %0d scan_out %b, expected %b", i, edge_count,
                                 scan_out[i], expected);
                end
                scan_in[i] = active[i] ? pattern(i, edge_count) : 1'b0;
            end
        end
        clk_on  = 1'b0;
        hclk_on = 1'b0;

        for (int i = 0; i < CHAINS; i++) begin
            if (!active[i]) begin
                $display("pass %s  chain %0d  %s  stopped  %s", name, i, CLOCKS[i],
                         misses[i] ? "MOVED" : "ok");
            end else begin
                $display("pass %s  chain %0d  %s  length %4d  measured %4d  %s",
                         name, i, CLOCKS[i], length[i], measured[i], misses[i] ? "FAIL" : "ok");
            end
            if (misses[i])
                errors++;
        end
    endtask

    initial begin
        string lengths;
        #1;
        if (errors == 0) begin
            shift_pass(1'b1, 1'b1);
            shift_pass(1'b1, 1'b0);
            shift_pass(1'b0, 1'b1);
        end
        if (errors) begin
            $error("SCAN FAIL: %0d chain errors", errors);
        end else begin
            lengths = "";
            foreach (length[i])
                lengths = {lengths, $sformatf(" %0d", length[i])};
            $display("SCAN PASS: %0d chains, lengths%s", CHAINS, lengths);
        end
        $finish;
    end

endmodule
