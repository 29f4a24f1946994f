// ============================================================================
// rim_sram_1p.sv : 512x64 single-port SRAM with pin-edge read register
// ============================================================================

module rim_sram_1p (
    input  logic        clk,
    input  logic        test_mode,

    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout_q,

    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic [63:0] bist_din,
    output logic [63:0] bist_dout
);

    logic [63:0] macro_dout;

    // Macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (men & ~test_mode),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men & ~test_mode),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   ({64{1'b1}})
    );

    // Read register at the pin edge
    always_ff @(posedge clk) begin
        dout_q <= macro_dout;
    end

    // The BIST compares the same registered word, so a BIST read has the
    // functional latency of one edge after the macro's read edge.
    assign bist_dout = dout_q;

endmodule
