// ============================================================================
// tmu_ahb_regs.v : AHB-Lite slave and register file
// ============================================================================

module tmu_ahb_regs #(
    parameter WAYS = 3
) (
    // AHB-Lite slave
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    // byte lanes, size and sequential type not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         hready,
    output reg          hreadyout,
    output reg          hresp,
    output reg  [31:0]  hrdata,

    // configuration transfer
    output wire [55:0]  config_fabric,
    output reg          config_send,
    input  wire         config_busy,

    // counter snapshot
    output reg          snapshot_start,
    input  wire         snapshot_busy,
    input  wire [223:0] snapshot_fabric
);

    // word offsets
    localparam [9:0] IDENT        = 10'h000;
    localparam [9:0] STATUS       = 10'h001;
    localparam [9:0] CUT_CURV     = 10'h004;
    localparam [9:0] CUT_SLOPE    = 10'h005;
    localparam [9:0] HASH_SHIFT   = 10'h006;
    localparam [9:0] Z0_WINDOW    = 10'h007;
    localparam [9:0] SNAPSHOT     = 10'h008;
    localparam [9:0] CNT_SEGMENTS = 10'h010;
    localparam [9:0] CNT_MERGED   = 10'h011;
    localparam [9:0] CNT_LOOPERS  = 10'h012;
    localparam [9:0] CNT_FLUSHED  = 10'h013;
    localparam [9:0] CNT_OVERFLOW = 10'h014;
    localparam [9:0] CNT_EVENTS   = 10'h015;
    localparam [9:0] CNT_PROTOCOL = 10'h016;

    localparam [31:0] WAYS_WORD = WAYS;
    localparam [31:0] IDENT_WORD = {24'h544D02, WAYS_WORD[7:0]};

    reg         write_active;
    reg  [9:0]  write_address;

    reg  [15:0] cut_curv;
    reg  [15:0] cut_slope;
    reg  [3:0]  shift_center;
    reg  [3:0]  shift_radius;
    reg  [15:0] z0_window;

    reg  [31:0] read_value;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    wire       transfer      = hsel & htrans[1] & hready;
    wire       read_transfer = transfer & ~hwrite;
    wire [9:0] address       = haddr[11:2];

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_active  <= 1'b0;
            write_address <= 10'd0;
        end else begin
            write_active <= transfer & hwrite;

            if (transfer)
                write_address <= address;
        end
    end

    // ------------------------------------------------------------------------
    // Data phase writes
    // ------------------------------------------------------------------------

    wire write_cut_curv   = write_active & (write_address == CUT_CURV);
    wire write_cut_slope  = write_active & (write_address == CUT_SLOPE);
    wire write_hash_shift = write_active & (write_address == HASH_SHIFT);
    wire write_z0_window  = write_active & (write_address == Z0_WINDOW);
    wire write_snapshot   = write_active & (write_address == SNAPSHOT);
    wire write_config     = write_cut_curv | write_cut_slope | write_hash_shift | write_z0_window;

    // The next values also feed the read multiplexer, which forwards a write
    // to a read of the same register in the following cycle.
    wire [15:0] cut_curv_next     = write_cut_curv   ? hwdata[15:0]  : cut_curv;
    wire [15:0] cut_slope_next    = write_cut_slope  ? hwdata[15:0]  : cut_slope;
    wire [3:0]  shift_center_next = write_hash_shift ? hwdata[3:0]   : shift_center;
    wire [3:0]  shift_radius_next = write_hash_shift ? hwdata[11:8]  : shift_radius;
    wire [15:0] z0_window_next    = write_z0_window  ? hwdata[15:0]  : z0_window;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cut_curv     <= 16'h0040;
            cut_slope    <= 16'h0040;
            shift_center <= 4'h4;
            shift_radius <= 4'h4;
            z0_window    <= 16'h0100;
        end else begin
            cut_curv     <= cut_curv_next;
            cut_slope    <= cut_slope_next;
            shift_center <= shift_center_next;
            shift_radius <= shift_radius_next;
            z0_window    <= z0_window_next;
        end
    end

    assign config_fabric = {z0_window, shift_radius, shift_center, cut_slope, cut_curv};

    // Send resets high, so the reset values go out in the first cycle after
    // release. Both pulses follow the data phase by one cycle.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            config_send    <= 1'b1;
            snapshot_start <= 1'b0;
        end else begin
            config_send    <= write_config;
            snapshot_start <= write_snapshot;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // Status also covers a write still on its way to the crossing, so a read
    // right behind that write already sees it as pending.
    wire config_waiting   = config_busy | config_send | write_config;
    wire snapshot_waiting = snapshot_busy | snapshot_start | write_snapshot;

    always @(*) begin
        case (address)
            IDENT:        read_value = IDENT_WORD;
            STATUS:       read_value = {30'd0, snapshot_waiting, config_waiting};
            CUT_CURV:     read_value = {16'd0, cut_curv_next};
            CUT_SLOPE:    read_value = {16'd0, cut_slope_next};
            HASH_SHIFT:   read_value = {20'd0, shift_radius_next, 4'd0, shift_center_next};
            Z0_WINDOW:    read_value = {16'd0, z0_window_next};
            CNT_SEGMENTS: read_value = snapshot_fabric[31:0];
            CNT_MERGED:   read_value = snapshot_fabric[63:32];
            CNT_LOOPERS:  read_value = snapshot_fabric[95:64];
            CNT_FLUSHED:  read_value = snapshot_fabric[127:96];
            CNT_OVERFLOW: read_value = snapshot_fabric[159:128];
            CNT_EVENTS:   read_value = snapshot_fabric[191:160];
            CNT_PROTOCOL: read_value = snapshot_fabric[223:192];
            default:      read_value = 32'd0;
        endcase
    end

    // response flops
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= 32'd0;
        end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;

            if (read_transfer)
                hrdata <= read_value;
        end
    end

endmodule
