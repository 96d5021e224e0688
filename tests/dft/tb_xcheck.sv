// ============================================================================
// tb_xcheck.sv : control outputs known after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module tb_xcheck;

    localparam real CLK_PERIOD    = 6.667;
    localparam real HCLK_PERIOD   = 15.15;
    localparam int  RESET_CYCLES  = 4;
    localparam int  HRESET_CYCLES = 2;
    localparam int  SETTLE        = 3;
    localparam int  IDLE_CYCLES   = 600;
    localparam int  SEGMENTS      = 6;
    localparam int  WAIT_LIMIT    = 3000;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(HCLK_PERIOD * 0.37);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         rst_n         = 1'b0;
    logic         hresetn       = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic [127:0] s_axis_tdata  = '0;
    logic         s_axis_tlast  = 1'b0;
    logic         hsel          = 1'b0;
    logic [11:0]  haddr         = '0;
    logic [1:0]   htrans        = 2'b00;
    logic         hwrite        = 1'b0;
    logic [31:0]  hwdata        = '0;

    wire          s_axis_tready;
    wire          m_axis_tvalid;
    wire [127:0]  m_axis_tdata;
    wire          m_axis_tlast;
    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire [7:0]    scan_out;

`ifdef BALKHASH_TMU_4WAY
    balkhash_tmu_4way dut (
`else
    balkhash_tmu dut (
`endif
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tlast  (s_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (3'b010),
        .hwdata        (hwdata),
        .hready        (1'b1),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    bit clk_checked  = 1'b0;
    bit hclk_checked = 1'b0;
    int clk_cycles   = 0;
    int hclk_cycles  = 0;
    int records      = 0;
    int first_ready  = -1;

    // unknown samples by output bit, with the first and last cycle seen
    localparam int OUTPUT_BITS = 13;

    string bit_name      [OUTPUT_BITS];
    int    unknown_count [OUTPUT_BITS];
    int    unknown_first [OUTPUT_BITS];
    int    unknown_last  [OUTPUT_BITS];

    initial begin
        bit_name[0]  = "s_axis_tready";
        bit_name[1]  = "m_axis_tvalid";
        bit_name[2]  = "m_axis_tlast";
        for (int i = 0; i < 8; i++)
            bit_name[3 + i] = $sformatf("scan_out[%0d]", i);
        bit_name[11] = "hreadyout";
        bit_name[12] = "hresp";
        foreach (unknown_count[i])
            unknown_count[i] = 0;
    end

    function automatic void expect_known(input int first, input logic [7:0] value,
                                         input int width, input int cycle);
        for (int i = 0; i < width; i++) begin
            if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
                if (unknown_count[first + i] == 0)
                    unknown_first[first + i] = cycle;
                unknown_count[first + i]++;
                unknown_last[first + i] = cycle;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (clk_checked) begin
            clk_cycles++;
            expect_known(0,  s_axis_tready, 1, clk_cycles);
            expect_known(1,  m_axis_tvalid, 1, clk_cycles);
            expect_known(2,  m_axis_tlast,  1, clk_cycles);
            expect_known(3,  scan_out,      8, clk_cycles);
            if (s_axis_tready === 1'b1 && first_ready < 0)
                first_ready = clk_cycles;
            if (m_axis_tvalid === 1'b1)
                records++;
        end
    end

    always @(posedge hclk) begin
        if (hclk_checked) begin
            hclk_cycles++;
            expect_known(11, hreadyout, 1, hclk_cycles);
            expect_known(12, hresp,     1, hclk_cycles);
        end
    end

    // ------------------------------------------------------------------------
    // Resets, each for its minimum length with the clocks running
    // ------------------------------------------------------------------------

    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        repeat (SETTLE) @(posedge clk);
        @(negedge clk) clk_checked = 1'b1;
    end

    initial begin
        repeat (HRESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
        repeat (SETTLE) @(posedge hclk);
        @(negedge hclk) hclk_checked = 1'b1;
    end

    // ------------------------------------------------------------------------
    // AHB-Lite master, one transfer at a time
    // ------------------------------------------------------------------------

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        haddr  = address;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = data;
        @(negedge hclk);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge hclk);
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b0;
        haddr  = address;
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        data = hrdata;
    endtask

    // ------------------------------------------------------------------------
    // Segment beats, driven at the falling edge
    // ------------------------------------------------------------------------

    logic [31:0] random_state = 32'h2545_f491;

    function automatic logic [15:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state[15:0];
    endfunction

    task automatic send_beat(input logic [127:0] data, input logic last);
        int waited;
        @(negedge clk);
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = data;
        s_axis_tlast  = last;
        waited = 0;
        @(posedge clk);
        while (s_axis_tready !== 1'b1) begin
            if (++waited > WAIT_LIMIT) begin
                $error("beat not accepted in %0d cycles", WAIT_LIMIT);
                break;
            end
            @(posedge clk);
        end
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
    endtask

    // Two segments share a position and direction, so that one pair merges.
    task automatic send_segment(input int index, input logic last);
        logic [15:0] x, y, radius;
        x      = index == 1 ? 16'd1200 : next_random() & 16'h0fff;
        y      = index == 1 ? 16'd800  : next_random() & 16'h0fff;
        radius = index == 1 ? 16'd3000 : 16'd1000 + (next_random() & 16'h1fff);
        send_beat({next_random() & 16'h00ff, 16'h0100, 16'h0020, radius,
                   16'h2d41, 16'h2d41, y, x}, 1'b0);
        send_beat({97'd0, 11'(index), 10'd8, 10'd8}, last);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        int          waited;
        int          unknown_bits;

        wait (clk_checked && hclk_checked);

        // idle
        repeat (IDLE_CYCLES) @(posedge clk);

        // registers
        ahb_read(12'h000, data);
        if (data !== 32'h544D_0103)
            $display("IDENT reads %h", data);
        ahb_write(12'h01C, 32'h0000_0200);
        ahb_read(12'h01C, data);
        ahb_read(12'h004, data);
        waited = 0;
        while (data[0] !== 1'b0 && waited++ < 100)
            ahb_read(12'h004, data);

        // one event
        for (int index = 0; index < SEGMENTS; index++)
            send_segment(index % 3, index == SEGMENTS - 1);
        waited = 0;
        while (!(m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) && waited++ < WAIT_LIMIT)
            @(posedge clk);
        if (waited > WAIT_LIMIT)
            $error("no end-of-event record within %0d cycles", WAIT_LIMIT);

        // counters
        ahb_write(12'h020, 32'h0);
        repeat (20) @(posedge hclk);
        for (logic [11:0] address = 12'h040; address <= 12'h058; address += 12'h004)
            ahb_read(address, data);

        repeat (200) @(posedge clk);

        if (first_ready < 0)
            $error("s_axis_tready never rose");
        unknown_bits = 0;
        foreach (unknown_count[i]) begin
            if (unknown_count[i]) begin
                $display("%s unknown in %0d cycles, from %0d to %0d", bit_name[i],
                         unknown_count[i], unknown_first[i], unknown_last[i]);
                unknown_bits++;
            end
        end
        $display("checked %0d clk and %0d hclk cycles, %0d records, ready from cycle %0d",
                 clk_cycles, hclk_cycles, records, first_ready);
        if (unknown_bits)
            $error("XCHECK FAIL: %0d output bits unknown", unknown_bits);
        else
            $display("XCHECK PASS: %0d clk and %0d hclk cycles, %0d records",
                     clk_cycles, hclk_cycles, records);
        $finish;
    end

endmodule
