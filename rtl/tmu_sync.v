// ============================================================================
// tmu_sync.v : two-flop synchronizer, bits independent
// ============================================================================

module tmu_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= {WIDTH{1'b0}};
            q           <= {WIDTH{1'b0}};
        end else begin
            first_stage <= d;
            q           <= first_stage;
        end
    end

endmodule
