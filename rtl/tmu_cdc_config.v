// ============================================================================
// tmu_cdc_config.v : configuration transfer from fabric to compute
// ============================================================================

module tmu_cdc_config (
    // fabric half
    input  wire        hclk,
    input  wire        hresetn,
    input  wire [55:0] config_fabric,
    input  wire        config_send,
    output wire        config_busy,

    // compute half
    input  wire        clk,
    input  wire        rst_n,
    input  wire        config_refresh,
    output reg  [55:0] config_compute,
    output reg         config_strobe,

    // scan shift
    input  wire        scan_en
);

    // Each half waits this many of its own cycles after its reset before it
    // takes part in a handshake again. This lets a request or acknowledge
    // left over from before the reset settle through the other half, so a
    // stale edge is never taken for a new one.
    localparam [2:0] FABRIC_GUARD  = 3'd7;
    localparam [3:0] COMPUTE_GUARD = 4'd10;

    reg         request;
    reg         pending;
    reg  [2:0]  fabric_guard;
    reg  [55:0] transfer_data;
    wire        acknowledge_synced;
    wire        refresh_synced;

    reg         acknowledge;
    reg  [3:0]  compute_guard;
    wire        request_synced;

    // ------------------------------------------------------------------------
    // Fabric half
    // ------------------------------------------------------------------------

    tmu_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    tmu_sync u_refresh_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (config_refresh),
        .q     (refresh_synced)
    );

    wire fabric_idle = ~request & ~acknowledge_synced & (fabric_guard == 3'd0);

    // The refresh is a level held until the update arrives, so it needs no
    // memory here and is served whenever the handshake is idle.
    wire launch = fabric_idle & (pending | config_send | refresh_synced);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request      <= 1'b0;
            pending      <= 1'b0;
            fabric_guard <= FABRIC_GUARD;
        end else begin
            if (fabric_guard != 3'd0)
                fabric_guard <= fabric_guard - 3'd1;

            if (launch)
                request <= 1'b1;
            else if (acknowledge_synced)
                request <= 1'b0;

            pending <= (pending | config_send) & ~launch;
        end
    end

    // Held from launch until the next idle, so it has no reset. It is
    // clocked only in the cycle that launches.
    wire launch_clk;

    tmu_clock_gate u_launch_gate (
        .clk         (hclk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (launch_clk)
    );

    always @(posedge launch_clk) begin
        transfer_data <= config_fabric;
    end

    assign config_busy = pending | (request & ~acknowledge_synced);

    // ------------------------------------------------------------------------
    // Compute half
    // ------------------------------------------------------------------------

    tmu_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    wire capture = request_synced & ~acknowledge & ~config_strobe & (compute_guard == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge   <= 1'b0;
            config_strobe <= 1'b0;
            compute_guard <= COMPUTE_GUARD;
        end else begin
            if (compute_guard != 4'd0)
                compute_guard <= compute_guard - 4'd1;

            config_strobe <= capture;
            acknowledge   <= config_strobe | (acknowledge & request_synced);
        end
    end

    // captured update, clocked only in the cycle that captures
    wire capture_clk;

    tmu_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        config_compute <= transfer_data;
    end

endmodule
