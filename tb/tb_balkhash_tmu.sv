// ============================================================================
// tb_balkhash_tmu.sv : self-checking testbench of balkhash_tmu
// ============================================================================

`timescale 1ns/1ps

// Design, cases and drain bounds of the three-way block unless defined
`ifndef TB_DUT
`define TB_DUT balkhash_tmu
`endif
`ifndef TB_CASES
`define TB_CASES "tests/cases/"
`endif
`ifndef TB_DRAIN_LIMIT
`define TB_DRAIN_LIMIT 560
`endif
`ifndef TB_DRAIN_LIMIT_FULL
`define TB_DRAIN_LIMIT_FULL 832
`endif

module tb_balkhash_tmu;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int STIMULUS_DEPTH = 16384;
    localparam int EXPECTED_DEPTH = 8192;
    localparam int BEAT_DEPTH     = 65536;

    localparam int LATENCY          = 14;
    localparam int DRAIN_LIMIT      = `TB_DRAIN_LIMIT;
    localparam int DRAIN_LIMIT_FULL = `TB_DRAIN_LIMIT_FULL;
    localparam int CLEAR_CYCLES     = 256;
    localparam int WAIT_LIMIT       = 20000;

    localparam logic [7:0] OP_BEAT         = 8'h01;
    localparam logic [7:0] OP_AHB          = 8'h02;
    localparam logic [7:0] OP_WAIT_STATUS  = 8'h03;
    localparam logic [7:0] OP_IDLE         = 8'h04;
    localparam logic [7:0] OP_RESET        = 8'h05;
    localparam logic [7:0] OP_WAIT_RECORDS = 8'h06;
    localparam logic [7:0] OP_END          = 8'hFF;

    localparam logic [7:0] EXPECT_IMMEDIATE   = 8'h01;
    localparam logic [7:0] EXPECT_END         = 8'h02;
    localparam logic [7:0] EXPECT_FULL_BUCKET = 8'h04;
    localparam logic [7:0] EXPECT_LOST        = 8'h08;

    localparam logic [11:0] STATUS_ADDRESS = 12'h004;

    // Transfer bounds in hclk cycles, from the block specification
    localparam int CONFIG_WRITE_LIMIT   = 7;
    localparam int CONFIG_QUEUED_LIMIT  = 17;
    localparam int CONFIG_FABRIC_LIMIT  = 13;
    localparam int CONFIG_COMPUTE_LIMIT = 11;
    localparam int SNAPSHOT_LIMIT       = 13;
    localparam int RETURN_CYCLES        = 5;
    localparam int FABRIC_GUARD_CYCLES  = 7;
    localparam int COMPUTE_SETTLE       = 6;
    localparam int UNKNOWN              = 1 << 30;

    localparam int START_WRITE   = 0;
    localparam int START_FABRIC  = 1;
    localparam int START_COMPUTE = 2;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real clk_period  = 7.142;
    real hclk_period = 15.15;

    logic clk  = 1'b0;
    logic hclk = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_period)) begin
        end
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // The seed also moves the phase of hclk against clk.
    initial begin
        int phase_seed;
        phase_seed = 1;
        if ($value$plusargs("seed=%d", phase_seed)) begin
        end
        #(hclk_period * (0.05 + 0.9 * real'((phase_seed * 37) % 100) / 100.0));
        forever #(hclk_period / 2.0) hclk = ~hclk;
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic         rst_n   = 1'b1;
    logic         hresetn = 1'b1;

    logic         s_axis_tvalid = 1'b0;
    wire          s_axis_tready;
    logic [127:0] s_axis_tdata  = '0;
    logic         s_axis_tlast  = 1'b0;

    wire          m_axis_tvalid;
    wire  [127:0] m_axis_tdata;
    wire          m_axis_tlast;

    logic         hsel   = 1'b0;
    logic [11:0]  haddr  = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize  = 3'b010;
    logic [31:0]  hwdata = '0;
    logic         hready = 1'b1;
    wire          hreadyout;
    wire          hresp;
    wire  [31:0]  hrdata;

    wire  [7:0]   scan_out;

    `TB_DUT dut (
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
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Test data
    // ------------------------------------------------------------------------

    logic [159:0] stimulus [0:STIMULUS_DEPTH-1];
    logic [159:0] expected [0:EXPECTED_DEPTH-1];
    int           accept_cycle [0:BEAT_DEPTH-1];

    string test_name = "workload";
    int    seed      = 1;
    int    expected_count = 0;

    // ------------------------------------------------------------------------
    // Error reporting
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR %0.1f ns: %s", $realtime, message);
    endtask

    task automatic abort(input string message);
        $display("ERROR %0.1f ns: %s", $realtime, message);
        $display("BENCH FAIL");
        $finish;
    endtask

    // Own generator, so that runs repeat under any simulator seed
    logic [31:0] random_state = 32'h1;

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // ------------------------------------------------------------------------
    // Shared state between the driver and the monitors
    // ------------------------------------------------------------------------

    bit  started       = 1'b0;
    bit  lost_pending  = 1'b0;
    bit  quiet_check   = 1'b0;
    logic offer_second = 1'b0;
    bit  ahb_busy      = 1'b0;
    bit  fabric_busy   = 1'b0;
    bit  fabric_ready  = 1'b0;
    bit  fabric_started = 1'b0;
    real fabric_release_time = -1.0;
    bit  accepted_now  = 1'b0;

    int  cycle          = 0;
    int  expected_index = 1;
    int  beat_index     = 0;

    int  latency_min    = 1 << 30;
    int  latency_max    = -1;
    int  latency_count  = 0;

    int  drain_start    = 0;
    bit  drain_active   = 1'b0;
    int  drain_max      = -1;

    bit  slot_known     = 1'b0;
    int  slot_parity    = 0;
    int  release_cycle  = 0;

    bit  event_open     = 1'b0;
    bit  event_steady   = 1'b0;
    int  event_first    = 0;
    int  event_last     = 0;
    int  event_segments = 0;
    longint steady_cycles   = 0;
    longint steady_segments = 0;

    // ------------------------------------------------------------------------
    // Compute-side monitor
    // ------------------------------------------------------------------------

    function automatic string hex128(input logic [127:0] value);
        return $sformatf("%032h", value);
    endfunction

    task automatic check_record();
        logic [159:0] entry;
        logic [7:0]   flags;
        logic [127:0] record;
        int           latency;
        int           drain;
        int           limit;

        if (expected_index > expected_count) begin
            report($sformatf("record with none expected: %s", hex128(m_axis_tdata)));
            return;
        end
        entry  = expected[expected_index];
        flags  = entry[159:152];
        record = entry[127:0];
        if ((flags & EXPECT_LOST) != 0) begin
            report($sformatf("record %0d after the last record of a lost event: %s",
                             expected_index, hex128(m_axis_tdata)));
            return;
        end
        expected_index++;

        if (m_axis_tdata !== record)
            report($sformatf("record %0d: got %s, expected %s", expected_index - 1,
                             hex128(m_axis_tdata), hex128(record)));
        if (m_axis_tlast !== (record[127:125] == 3'd4))
            report($sformatf("record %0d: m_axis_tlast %b on type %0d", expected_index - 1,
                             m_axis_tlast, record[127:125]));

        if ((flags & EXPECT_IMMEDIATE) != 0) begin
            latency = cycle - 1 - accept_cycle[int'(entry[151:128])];
            latency_count++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY)
                report($sformatf("record %0d: latency %0d cycles", expected_index - 1, latency));
        end

        if ((flags & EXPECT_END) != 0) begin
            if (!drain_active) begin
                report("end-of-event record with no TLAST beat before it");
            end else begin
                drain = cycle - 1 - drain_start;
                limit = (flags & EXPECT_FULL_BUCKET) != 0 ? DRAIN_LIMIT_FULL : DRAIN_LIMIT;
                if (drain > drain_max) drain_max = drain;
                if (drain > limit)
                    report($sformatf("drain of %0d cycles, bound %0d", drain, limit));
            end
            drain_active = 1'b0;
        end
    endtask

    task automatic skip_lost_event();
        while (expected_index <= expected_count
               && (expected[expected_index][159:152] & EXPECT_LOST) == 0)
            expected_index++;
        if (expected_index > expected_count)
            report("compute reset with no lost event expected");
        else
            expected_index++;
    endtask

    always @(posedge clk) begin
        accepted_now = rst_n && s_axis_tvalid && s_axis_tready === 1'b1;
        if (started) begin

            // compute reset
            if (!rst_n) begin
                if (m_axis_tvalid !== 1'b0)
                    report("m_axis_tvalid not low during the compute reset");
                if (s_axis_tready !== 1'b0)
                    report("s_axis_tready not low during the compute reset");
                if (lost_pending) begin
                    skip_lost_event();
                    lost_pending = 1'b0;
                end
                drain_active = 1'b0;
                event_open   = 1'b0;
                slot_known   = 1'b0;
                release_cycle = cycle;
            end else begin

                // output
                if (m_axis_tvalid === 1'b1)
                    check_record();
                else if (m_axis_tvalid !== 1'b0)
                    report("m_axis_tvalid unknown");

                // input
                if (s_axis_tready === 1'b1 && quiet_check
                    && cycle - release_cycle <= CLEAR_CYCLES)
                    report($sformatf("s_axis_tready high %0d cycles after the compute reset",
                                     cycle - release_cycle));
                if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
                    report("s_axis_tready unknown");

                if (event_open && !s_axis_tvalid)
                    event_steady = 1'b0;

                if (s_axis_tvalid && s_axis_tready === 1'b1) begin
                    accept_cycle[beat_index % BEAT_DEPTH] = cycle;
                    beat_index++;

                    if (!event_open) begin
                        event_open     = 1'b1;
                        event_steady   = 1'b1;
                        event_segments = 0;
                    end

                    // the rate is taken between second beats, one per segment
                    if (offer_second) begin
                        if (slot_known && (cycle % 2) != slot_parity)
                            report("second beat accepted in the first cycle of a slot");
                        slot_parity = cycle % 2;
                        slot_known  = 1'b1;
                        if (event_segments == 0)
                            event_first = cycle;
                        event_last = cycle;
                        event_segments++;
                    end

                    if (s_axis_tlast) begin
                        drain_start  = cycle;
                        drain_active = 1'b1;
                        if (event_steady && event_segments >= 2) begin
                            steady_cycles   += event_last - event_first;
                            steady_segments += event_segments - 1;
                        end
                        event_open = 1'b0;
                    end
                end
            end
        end
        cycle++;
    end

    // ------------------------------------------------------------------------
    // Fabric-side monitor
    // ------------------------------------------------------------------------

    always @(posedge hclk) begin
        if (fabric_started && !hresetn) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'h0)
                report($sformatf("during the fabric reset hreadyout %b hresp %b hrdata %08h",
                                 hreadyout, hresp, hrdata));
        end else if (fabric_ready && hresetn) begin
            if (hreadyout !== 1'b1)
                report("hreadyout not high");
            if (hresp !== 1'b0)
                report("hresp not OKAY");
        end
    end

    // ------------------------------------------------------------------------
    // Transfer times
    // ------------------------------------------------------------------------

    // Every STATUS poll of wait_status is timed against the latest start of a
    // transfer. A start is held to its bound only in the state that the
    // specification gives for it, and is otherwise measured with no bound.
    int          hcycle          = 0;
    logic [31:0] poll_mask       = '0;

    bit          bus_write       = 1'b0;
    bit          bus_read        = 1'b0;
    logic [9:0]  bus_word        = '0;
    bit          fabric_down     = 1'b1;
    bit          compute_down    = 1'b0;
    bit          compute_was_idle = 1'b0;
    int          fabric_release  = -UNKNOWN;
    int          compute_release = -UNKNOWN;

    bit          config_open     = 1'b0;
    bit          config_busy_seen = 1'b0;
    int          config_kind     = START_WRITE;
    int          config_start    = 0;
    int          config_limit    = 0;
    int          config_idle_from = UNKNOWN;
    int          config_longest  = -1;
    int          config_checked  = 0;
    int          config_free     = 0;

    bit          snapshot_active = 1'b0;
    bit          snapshot_busy_seen = 1'b0;
    int          snapshot_start  = 0;
    int          snapshot_limit  = 0;
    int          snapshot_longest = -1;
    int          snapshot_checked = 0;
    int          snapshot_free   = 0;

    function automatic string start_name(input int kind);
        case (kind)
            START_WRITE:  return "configuration write";
            START_FABRIC: return "release of hresetn";
            default:      return "release of rst_n";
        endcase
    endfunction

    task automatic config_begin(input int kind, input int start);
        int limit;
        limit = 0;
        if (kind == START_COMPUTE)
            limit = compute_was_idle ? CONFIG_COMPUTE_LIMIT : 0;
        else if (!compute_down && start >= compute_release + COMPUTE_SETTLE) begin
            if (kind == START_FABRIC)
                limit = CONFIG_FABRIC_LIMIT;
            else if (config_idle_from != UNKNOWN)
                limit = start >= config_idle_from ? CONFIG_WRITE_LIMIT : CONFIG_QUEUED_LIMIT;
        end
        config_kind      = kind;
        config_start     = start;
        config_limit     = limit;
        config_open      = 1'b1;
        config_busy_seen = 1'b0;
        config_idle_from = limit > 0 ? start + limit + RETURN_CYCLES : UNKNOWN;
    endtask

    // STATUS read with its address phase in cycle address_cycle
    task automatic time_transfers(input int address_cycle, input logic [31:0] value);
        int time_taken;

        // the refresh may reach the fabric half after the first reads
        if (poll_mask[0] && config_open
            && !(config_kind == START_COMPUTE && address_cycle < config_start + 4)) begin
            if (value[0]) begin
                config_busy_seen = 1'b1;
            end else begin
                time_taken = address_cycle - config_start;
                if (config_limit > 0 && (config_busy_seen || time_taken <= config_limit)) begin
                    config_checked++;
                    if (time_taken > config_limit)
                        report($sformatf("configuration transfer of %0d hclk cycles after a %s, bound %0d",
                                         time_taken, start_name(config_kind), config_limit));
                end else begin
                    config_free++;
                end
                if (config_busy_seen && config_kind == START_WRITE
                    && config_limit == CONFIG_WRITE_LIMIT && time_taken > config_longest)
                    config_longest = time_taken;
                config_open = 1'b0;
                if (!compute_down)
                    config_idle_from = address_cycle + RETURN_CYCLES;
            end
        end

        if (poll_mask[1] && snapshot_active) begin
            if (value[1]) begin
                snapshot_busy_seen = 1'b1;
            end else begin
                time_taken = address_cycle - snapshot_start;
                if (snapshot_limit > 0 && (snapshot_busy_seen || time_taken <= snapshot_limit)) begin
                    snapshot_checked++;
                    if (time_taken > snapshot_limit)
                        report($sformatf("snapshot of %0d hclk cycles, bound %0d",
                                         time_taken, snapshot_limit));
                    if (snapshot_busy_seen && time_taken > snapshot_longest)
                        snapshot_longest = time_taken;
                end else begin
                    snapshot_free++;
                end
                snapshot_active = 1'b0;
            end
        end
    endtask

    // The cycle that ends at this edge is hcycle.
    always @(posedge hclk) begin

        // compute reset, seen from the fabric side
        if (!rst_n && !compute_down) begin
            compute_down     = 1'b1;
            compute_was_idle = config_idle_from != UNKNOWN && hcycle >= config_idle_from
                               && !fabric_down;
            config_idle_from = UNKNOWN;
            if (config_open)
                config_limit = 0;
            if (snapshot_active)
                snapshot_limit = 0;
        end else if (rst_n && compute_down) begin
            compute_down    = 1'b0;
            compute_release = hcycle;
            config_begin(START_COMPUTE, hcycle);
        end

        if (!hresetn) begin
            fabric_down      = 1'b1;
            bus_write        = 1'b0;
            bus_read         = 1'b0;
            snapshot_active  = 1'b0;
            compute_was_idle = 1'b0;
        end else begin
            if (fabric_down) begin
                fabric_down    = 1'b0;
                fabric_release = hcycle;
                config_begin(START_FABRIC, hcycle);
            end

            // data phase ending here
            if (bus_write && bus_word >= 10'h004 && bus_word <= 10'h007) begin
                if (compute_down)
                    compute_was_idle = 1'b0;
                config_begin(START_WRITE, hcycle);
            end
            if (bus_write && bus_word == 10'h008
                && (!snapshot_active || (snapshot_limit > 0
                                         && hcycle > snapshot_start + snapshot_limit))) begin
                snapshot_active    = 1'b1;
                snapshot_busy_seen = 1'b0;
                snapshot_start     = hcycle;
                snapshot_limit     = !compute_down && hcycle >= compute_release + COMPUTE_SETTLE
                                     && hcycle >= fabric_release + FABRIC_GUARD_CYCLES
                                     ? SNAPSHOT_LIMIT : 0;
            end
            if (bus_read && bus_word == STATUS_ADDRESS[11:2])
                time_transfers(hcycle - 1, hrdata);

            // address phase ending here
            bus_write = hsel && htrans[1] && hready && hwrite;
            bus_read  = hsel && htrans[1] && hready && !hwrite;
            bus_word  = haddr[11:2];
        end
        hcycle++;
    end

    // ------------------------------------------------------------------------
    // Segment beats
    // ------------------------------------------------------------------------

    // Inputs change at the falling edge and outputs are sampled at the rising
    // edge, so that no input races the edge that samples it.
    bit clk_aligned = 1'b0;

    task automatic send_beat(input logic [23:0] arg, input logic [127:0] data);
        int gap;
        int waited;

        gap = int'(arg[15:0]);
        if (arg[18])
            gap += int'(next_random() % 4);
        if (!clk_aligned)
            @(negedge clk);
        if (gap > 0) begin
            s_axis_tvalid = 1'b0;
            repeat (gap) @(negedge clk);
        end

        s_axis_tvalid = 1'b1;
        s_axis_tdata  = data;
        s_axis_tlast  = arg[16];
        offer_second  = arg[17];
        waited = 0;
        do begin
            @(negedge clk);
            waited++;
            if (waited > WAIT_LIMIT)
                abort("beat not accepted");
        end while (!accepted_now);
        s_axis_tvalid = 1'b0;
        s_axis_tlast  = 1'b0;
        clk_aligned = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    localparam int CHAIN_DEPTH = 64;

    logic [23:0] chain_arg   [CHAIN_DEPTH];
    logic [31:0] chain_value [CHAIN_DEPTH];
    logic [31:0] chain_mask  [CHAIN_DEPTH];
    logic [32:0] chain_other [CHAIN_DEPTH];
    logic [31:0] last_read;

    // Transfers run back to back. A stalled transfer holds its address phase
    // for one more cycle with hready low, as behind another slave's wait state.
    task automatic run_transfers(input int count);
        int          slot_transfer [2*CHAIN_DEPTH];
        bit          slot_ready    [2*CHAIN_DEPTH];
        int          slots;
        int          data_phase;
        int          address_phase;
        bit          address_ready;
        logic [23:0] arg;

        slots = 0;
        for (int i = 0; i < count; i++) begin
            if (chain_arg[i][19]) begin
                slot_transfer[slots] = i;
                slot_ready[slots]    = 1'b0;
                slots++;
            end
            slot_transfer[slots] = i;
            slot_ready[slots]    = 1'b1;
            slots++;
        end

        data_phase    = -1;
        address_phase = -1;
        address_ready = 1'b0;
        for (int step = 0; step <= slots + 1; step++) begin
            if (step > 0 || $realtime != fabric_release_time)
                @(negedge hclk);
            if (data_phase >= 0 && chain_arg[data_phase][15])
                hwdata = chain_value[data_phase];
            else
                hwdata = 32'hDEAD_BEEF;

            if (step < slots) begin
                address_phase = slot_transfer[step];
                address_ready = slot_ready[step];
                arg = chain_arg[address_phase];
                haddr  = arg[11:0];
                hsize  = arg[14:12];
                hwrite = arg[15];
                htrans = arg[17:16];
                hsel   = arg[18];
                hready = address_ready;
            end else begin
                address_phase = -1;
                hsel   = 1'b0;
                htrans = 2'b00;
                hwrite = 1'b0;
                hready = 1'b1;
            end

            @(posedge hclk);
            if (data_phase >= 0) begin
                arg = chain_arg[data_phase];
                if (!arg[15]) begin
                    last_read = hrdata;
                    if (((hrdata ^ chain_value[data_phase]) & chain_mask[data_phase]) != 0
                        && !(chain_other[data_phase][32] && hrdata === chain_other[data_phase][31:0]))
                        report($sformatf("read of 0x%03h: got %08h, expected %08h (mask %08h)",
                                         arg[11:0], hrdata, chain_value[data_phase],
                                         chain_mask[data_phase]));
                end
            end
            data_phase = (address_phase >= 0 && address_ready) ? address_phase : -1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic compute_reset(input int cycles, input bit lost, input bit quiet);
        @(negedge clk);
        rst_n = 1'b0;
        lost_pending = lost;
        quiet_check  = quiet;

        // monitors start one edge after the first assertion, once reset has acted
        @(posedge clk);
        started = 1'b1;
        @(negedge clk);
        repeat (cycles - 1) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // Released at a falling edge of hclk, so that a transfer that follows at
    // once has its address phase in the first cycle out of reset.
    task automatic fabric_reset(input int cycles);
        @(negedge hclk);
        hresetn = 1'b0;
        @(negedge hclk);
        fabric_started = 1'b1;
        repeat (cycles - 1) @(negedge hclk);
        hresetn = 1'b1;
        fabric_release_time = $realtime;
        fabric_ready = 1'b1;
    endtask

    task automatic apply_reset(input logic [23:0] arg);
        bit compute;
        bit fabric;
        compute = arg[0];
        fabric  = arg[1];

        while (ahb_busy || fabric_busy)
            @(negedge hclk);

        if (fabric && arg[20]) begin
            fabric_busy = 1'b1;
            fork
                begin
                    fabric_reset(int'(arg[18:11]));
                    fabric_busy = 1'b0;
                end
            join_none
            clk_aligned = 1'b0;
            return;
        end

        fork
            if (compute) compute_reset(int'(arg[10:3]), arg[2], arg[19]);
            if (fabric)  fabric_reset(int'(arg[18:11]));
        join
        clk_aligned = compute && !fabric;
    endtask

    // ------------------------------------------------------------------------
    // Operation sequence
    // ------------------------------------------------------------------------

    task automatic wait_records(input int count);
        int waited = 0;
        if (!clk_aligned)
            @(negedge clk);
        while (expected_index <= count) begin
            @(negedge clk);
            waited++;
            if (waited > 4 * WAIT_LIMIT)
                abort($sformatf("waiting for record %0d, at record %0d", count, expected_index));
        end
        clk_aligned = 1'b1;
    endtask

    // STATUS is read in every cycle, so the fall of a bit is seen to the
    // cycle and the monitor can time the transfer.
    task automatic wait_status(input logic [31:0] mask);
        int polls = 0;
        bit clear = 1'b0;

        while (ahb_busy || fabric_busy)
            @(negedge hclk);
        if ($realtime != fabric_release_time)
            @(negedge hclk);
        poll_mask = mask;
        hsel   = 1'b1;
        haddr  = STATUS_ADDRESS;
        hsize  = 3'b010;
        hwrite = 1'b0;
        htrans = 2'b10;
        hready = 1'b1;
        hwdata = 32'hDEAD_BEEF;
        @(posedge hclk);

        while (!clear) begin
            @(negedge hclk);
            @(posedge hclk);
            clear = (hrdata & mask) == 0;
            polls++;
            if (polls > WAIT_LIMIT)
                abort($sformatf("STATUS stays %08h", hrdata));
        end

        // the read taken at the last edge still has its data phase
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        @(posedge hclk);
        poll_mask = '0;
        clk_aligned = 1'b0;
    endtask

    task automatic run_bus(inout int index);
        int count = 0;
        logic [159:0] word;

        while (ahb_busy || fabric_busy)
            @(negedge hclk);
        forever begin
            word = stimulus[index];
            chain_arg[count]   = word[151:128];
            chain_value[count] = word[31:0];
            chain_mask[count]  = word[63:32];
            chain_other[count] = word[96:64];
            count++;
            if (!word[148] || count == CHAIN_DEPTH)
                break;
            index++;
        end

        if (word[149]) begin
            ahb_busy = 1'b1;
            fork
                begin
                    run_transfers(count);
                    ahb_busy = 1'b0;
                end
            join_none
        end else begin
            run_transfers(count);
            clk_aligned = 1'b0;
        end
    endtask

    initial begin : sequence_run
        int           index;
        logic [159:0] word;
        logic [7:0]   code;
        logic [23:0]  arg;
        int           watchdog_us;
        string        stimulus_file;
        string        expected_file;

        for (int i = 0; i < BEAT_DEPTH; i++)
            accept_cycle[i] = 0;

        if ($value$plusargs("test=%s", test_name)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        random_state = 32'h9E37_79B9 ^ seed;
        if (random_state == 0)
            random_state = 32'h1;

        stimulus_file = {`TB_CASES, test_name, "_stimulus.hex"};
        expected_file = {`TB_CASES, test_name, "_expected.hex"};
        for (int i = 0; i < STIMULUS_DEPTH; i++)
            stimulus[i] = {8'hFF, 152'h0};
        for (int i = 0; i < EXPECTED_DEPTH; i++)
            expected[i] = '0;
        $readmemh(stimulus_file, stimulus);
        $readmemh(expected_file, expected);
        if (stimulus[0][159:152] != 8'hFE || expected[0][159:152] != 8'hFE)
            abort({"no test data for ", test_name});
        watchdog_us    = int'(stimulus[0][151:128]);
        expected_count = int'(expected[0][31:0]);
        $display("test %s seed %0d: %0d operations, %0d expected records, clk %0.3f ns",
                 test_name, seed, int'(stimulus[0][31:0]) - 1, expected_count, clk_period);

        fork
            begin
                #(watchdog_us * 1000.0);
                abort("watchdog");
            end
        join_none

        index = 1;
        forever begin
            word = stimulus[index];
            code = word[159:152];
            arg  = word[151:128];
            case (code)
                OP_BEAT:         send_beat(arg, word[127:0]);
                OP_AHB:          run_bus(index);
                OP_WAIT_STATUS:  wait_status(word[31:0]);
                OP_IDLE: begin
                    if (arg[16]) begin
                        repeat (int'(arg[15:0])) @(negedge hclk);
                        clk_aligned = 1'b0;
                    end else begin
                        if (!clk_aligned)
                            @(negedge clk);
                        repeat (int'(arg[15:0])) @(negedge clk);
                        clk_aligned = 1'b1;
                    end
                end
                OP_RESET:        apply_reset(arg);
                OP_WAIT_RECORDS: wait_records(int'(arg));
                OP_END:          break;
                default:         abort($sformatf("unknown operation %02h at %0d", code, index));
            endcase
            index++;
        end

        wait_records(expected_count);
        while (ahb_busy || fabric_busy)
            @(negedge hclk);
        repeat (40) @(posedge clk);
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Figures and verdict
    // ------------------------------------------------------------------------

    task automatic finish_run();
        if (latency_count > 0) begin
            if (latency_min == latency_max)
                $display("FIGURE latency_cycles %0d", latency_min);
            else
                report($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
        end

        if (test_name == "workload") begin
            if (steady_segments == 0)
                report("no event with the sender always valid");
            else
                $display("FIGURE cycles_per_segment %0d.%03d",
                         steady_cycles / steady_segments,
                         (steady_cycles * 1000 / steady_segments) % 1000);
        end

        if (drain_max >= 0)
            $display("FIGURE drain_cycles %0d", drain_max);

        if (test_name == "config" || test_name == "ahb") begin
            if (config_longest < 0 || snapshot_longest < 0)
                report("no transfer timed from its start");
            else begin
                $display("FIGURE config_transfer_hclk %0d", config_longest);
                $display("FIGURE snapshot_transfer_hclk %0d", snapshot_longest);
            end
        end
        $display("transfers within bounds: %0d configuration, %0d snapshot; timed with no bound: %0d, %0d",
                 config_checked, snapshot_checked, config_free, snapshot_free);

        $display("%0d records checked, %0d latencies, %0d beats accepted, %0d errors, %0.1f us",
                 expected_index - 1, latency_count, beat_index, errors, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

endmodule
