// ============================================================================
// release_weights.vh : release 1.5 weights as the products read them
// ============================================================================

    // The products are loaded only on a merge, so what they read outside one
    // leaves the refit unchanged. There they read the recovered refit's
    // weights, so that f4_w* pair by name and one multiplier serves both
    // versions: the solver cannot equate two multipliers on separate
    // registers that hold equal weights.
    reg [15:0] f4_wa_curv_record;
    reg [15:0] f4_wb_curv_record;
    reg [15:0] f4_wa_slope_record;
    reg [15:0] f4_wb_slope_record;

    always @(posedge clk) if (record_valid[3] || scan_en) begin
        f4_wa_curv_record  <= !stage_merge[3] ? 16'd32768 : wa_curv;
        f4_wb_curv_record  <= !stage_merge[3] ? 16'd0     : wb_curv;
        f4_wa_slope_record <= !stage_merge[3] ? 16'd32768 : wa_slope;
        f4_wb_slope_record <= !stage_merge[3] ? 16'd0     : wb_slope;
    end

    wire product_load = merge_valid[4] || scan_en;

    wire [15:0] f4_wa_curv  = product_load ? f4_wa_curv_merge  : f4_wa_curv_record;
    wire [15:0] f4_wb_curv  = product_load ? f4_wb_curv_merge  : f4_wb_curv_record;
    wire [15:0] f4_wa_slope = product_load ? f4_wa_slope_merge : f4_wa_slope_record;
    wire [15:0] f4_wb_slope = product_load ? f4_wb_slope_merge : f4_wb_slope_record;
