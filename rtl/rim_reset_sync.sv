// ============================================================================
// rim_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module rim_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage0;
    logic stage1;

    // Asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage0 <= 1'b0;
            stage1 <= 1'b0;
        end else begin
            stage0 <= 1'b1;
            stage1 <= stage0;
        end
    end

    // The reset pin drives the flops' resets directly in test mode, so scan
    // can control them.
    assign rst_n_out = test_mode ? rst_n_in : stage1;

endmodule
