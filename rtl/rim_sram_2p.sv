// ============================================================================
// rim_sram_2p.sv : 512x32 two-port SRAM with pin-edge read registers
// ============================================================================

module rim_sram_2p (
    input  logic        clk,
    input  logic        test_mode,

    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] dout_a_q,

    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] dout_b_q,

    input  logic        a_bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [8:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    output logic [31:0] bist_dout_a,

    input  logic        b_bist_en,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [8:0]  b_bist_addr,
    input  logic [31:0] b_bist_din,
    output logic [31:0] bist_dout_b
);

    logic [31:0] macro_dout_a;
    logic [31:0] macro_dout_b;

    // Macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (a_men & ~test_mode),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout_a),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men & ~test_mode),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men & ~test_mode),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout_b),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men & ~test_mode),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Read registers at the pin edge
    always_ff @(posedge clk) begin
        dout_a_q <= macro_dout_a;
        dout_b_q <= macro_dout_b;
    end

    // The BIST compares the same registered words, so a BIST read has the
    // functional latency of one edge after the macro's read edge.
    assign bist_dout_a = dout_a_q;
    assign bist_dout_b = dout_b_q;

endmodule
