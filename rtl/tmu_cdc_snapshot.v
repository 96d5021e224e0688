// ============================================================================
// tmu_cdc_snapshot.v : counter snapshot from compute to fabric
// ============================================================================

module tmu_cdc_snapshot (
    // fabric half
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         snapshot_start,
    output wire         snapshot_busy,
    output reg  [223:0] snapshot_fabric,

    // compute half
    input  wire         clk,
    input  wire         rst_n,
    input  wire [223:0] counters_compute,

    // scan shift
    input  wire         scan_en
);

    // Each half waits this many of its own cycles after its reset before it
    // takes part in a handshake again. This lets a request or acknowledge
    // left over from before the reset settle through the other half, so a
    // stale edge is never taken for a new one.
    localparam [2:0] FABRIC_GUARD  = 3'd7;
    localparam [3:0] COMPUTE_GUARD = 4'd10;

    reg          request;
    reg          pending;
    reg  [2:0]   fabric_guard;
    wire         acknowledge_synced;

    reg          acknowledge;
    reg          loaded;
    reg  [3:0]   compute_guard;
    reg  [223:0] held;
    wire         request_synced;

    // ------------------------------------------------------------------------
    // Fabric half
    // ------------------------------------------------------------------------

    tmu_sync u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_synced)
    );

    wire fabric_idle = ~request & ~acknowledge_synced & (fabric_guard == 3'd0);
    wire launch      = fabric_idle & pending;
    wire copy        = request & acknowledge_synced;

    assign snapshot_busy = pending | request | acknowledge_synced;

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

            pending <= (pending | (snapshot_start & ~snapshot_busy)) & ~launch;
        end
    end

    // fabric copy, clocked only in the cycle that copies
    wire copy_clk;

    tmu_clock_gate u_copy_gate (
        .clk         (hclk),
        .enable      (copy),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge hresetn) begin
        if (!hresetn)
            snapshot_fabric <= 224'd0;
        else
            snapshot_fabric <= held;
    end

    // ------------------------------------------------------------------------
    // Compute half
    // ------------------------------------------------------------------------

    tmu_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_synced)
    );

    wire load = request_synced & ~acknowledge & ~loaded & (compute_guard == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge   <= 1'b0;
            loaded        <= 1'b0;
            compute_guard <= COMPUTE_GUARD;
        end else begin
            if (compute_guard != 4'd0)
                compute_guard <= compute_guard - 4'd1;

            loaded      <= load;
            acknowledge <= loaded | (acknowledge & request_synced);
        end
    end

    // Held from the load until the next request, so it has no reset. It is
    // clocked only in the cycle that loads.
    wire held_clk;

    tmu_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held <= counters_compute;
    end

endmodule
