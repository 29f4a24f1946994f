// ============================================================================
// scan_sram_stubs.sv : SRAM macro stubs that watch their enables
// ============================================================================

// Read data is unknown, and an enable that rises in test mode is reported.

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    bit reported = 1'b0;

    assign A_DOUT = 64'bx;

    always @(posedge A_CLK) begin
        if ((A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) && !reported) begin
            $display("SCAN ENABLE %m MEN=%b BIST_MEN=%b at %0t", A_MEN, A_BIST_MEN, $time);
            reported = 1'b1;
        end
    end

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    bit a_reported = 1'b0;
    bit b_reported = 1'b0;

    assign A_DOUT = 32'bx;
    assign B_DOUT = 32'bx;

    always @(posedge A_CLK) begin
        if ((A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0) && !a_reported) begin
            $display("SCAN ENABLE %m port A MEN=%b BIST_MEN=%b at %0t", A_MEN, A_BIST_MEN, $time);
            a_reported = 1'b1;
        end
    end

    always @(posedge B_CLK) begin
        if ((B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0) && !b_reported) begin
            $display("SCAN ENABLE %m port B MEN=%b BIST_MEN=%b at %0t", B_MEN, B_BIST_MEN, $time);
            b_reported = 1'b1;
        end
    end

endmodule
