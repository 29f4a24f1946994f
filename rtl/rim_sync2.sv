// ============================================================================
// rim_sync2.sv : two-flop synchronizer
// ============================================================================

module rim_sync2 (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic stage0;
    logic stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage0 <= 1'b0;
            stage1 <= 1'b0;
        end else begin
            stage0 <= d;
            stage1 <= stage0;
        end
    end

    assign q = stage1;

endmodule
