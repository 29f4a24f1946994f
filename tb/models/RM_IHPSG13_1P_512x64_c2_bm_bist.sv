// ============================================================================
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv : chirp buffer SRAM model, error injection
// ============================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] written;

  // ==========================================================================
  // BIST port selection
  // ==========================================================================

  wire        clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  // ==========================================================================
  // Access
  // ==========================================================================

  // Every write to a listed word address stores the word with the bench's
  // mask XORed in, so the flip follows each bin that the buffer holds.
  always @(posedge clock) begin
    if (enable && write) begin
      written = ((memory[address] & ~mask) | (data & mask)) ^ rim_tb_pkg::flip_for(address);
      memory[address] <= written;
      if (read)
        A_DOUT <= written;
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

  // ==========================================================================
  // BIST_EN change rule
  // ==========================================================================

  // The change of BIST_EN is seen at edge k. MEN and BIST_MEN must be low at
  // edges k-2 to k+1.
  logic       bist_before;
  logic       bist_changed = 1'b0;
  logic [1:0] enabled_before;

  always @(posedge A_CLK) begin
    if (rim_tb_pkg::macro_checks && A_BIST_EN != bist_before
        && (A_MEN || A_BIST_MEN || enabled_before != 2'b00)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: BIST_EN change at %0.3f ns with %b at edges k-2, k-1, k (MEN or BIST_MEN), BIST_EN now %b",
               $realtime, {enabled_before[1], enabled_before[0], A_MEN || A_BIST_MEN}, A_BIST_EN);
      $error("macro enable around BIST_EN change");
    end
    if (rim_tb_pkg::macro_checks && bist_changed && (A_MEN || A_BIST_MEN)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: MEN or BIST_MEN high at the edge after a BIST_EN change at %0.3f ns", $realtime);
      $error("macro enable after BIST_EN change");
    end
    bist_changed   <= A_BIST_EN != bist_before;
    bist_before    <= A_BIST_EN;
    enabled_before <= {enabled_before[0], A_MEN | A_BIST_MEN};
  end

endmodule
