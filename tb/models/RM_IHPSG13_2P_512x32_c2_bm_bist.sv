// ============================================================================
// RM_IHPSG13_2P_512x32_c2_bm_bist.sv : two-port SRAM model with port rule checks
// ============================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [512];

  // ==========================================================================
  // BIST port selection
  // ==========================================================================

  wire        a_clock   = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_enable  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_write   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_read    = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clock   = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_enable  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_write   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_read    = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data    = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask    = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ==========================================================================
  // Port A
  // ==========================================================================

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read)
        A_DOUT <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
    end else if (a_enable && a_read) begin
      A_DOUT <= memory[a_address];
    end
  end

  // ==========================================================================
  // Port B
  // ==========================================================================

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read)
        B_DOUT <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
    end else if (b_enable && b_read) begin
      B_DOUT <= memory[b_address];
    end
  end

  // ==========================================================================
  // Same-address rule
  // ==========================================================================

  // Each port notes its access and the time of its edge. Whichever port's
  // edge runs second in a time step compares the two, since the macro
  // resolves no collision.
  realtime    a_time = -1.0;
  realtime    b_time = -1.0;
  logic [8:0] a_noted_address;
  logic [8:0] b_noted_address;
  bit         a_noted_access;
  bit         b_noted_access;
  bit         a_noted_write;
  bit         b_noted_write;

  task automatic same_address_check();
    if (rim_tb_pkg::macro_checks && a_time == b_time && a_noted_address == b_noted_address
        && ((a_noted_write && b_noted_access) || (b_noted_write && a_noted_access))) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: ports A and B both reach address %0d in one cycle, writes A %0d B %0d, at %0.3f ns",
               a_noted_address, a_noted_write, b_noted_write, $realtime);
      $error("two-port same-address access");
    end
  endtask

  always @(posedge a_clock) begin
    a_time          = $realtime;
    a_noted_address = a_address;
    a_noted_access  = a_enable && (a_write || a_read);
    a_noted_write   = a_enable && a_write;
    same_address_check();
  end

  always @(posedge b_clock) begin
    b_time          = $realtime;
    b_noted_address = b_address;
    b_noted_access  = b_enable && (b_write || b_read);
    b_noted_write   = b_enable && b_write;
    same_address_check();
  end

  // ==========================================================================
  // BIST_EN change rule
  // ==========================================================================

  // The change of BIST_EN is seen at edge k. MEN and BIST_MEN must be low at
  // edges k-2 to k+1.
  logic       a_bist_before;
  logic       b_bist_before;
  logic       a_bist_changed = 1'b0;
  logic       b_bist_changed = 1'b0;
  logic [1:0] a_enabled_before;
  logic [1:0] b_enabled_before;

  always @(posedge A_CLK) begin
    if (rim_tb_pkg::macro_checks && A_BIST_EN != a_bist_before
        && (A_MEN || A_BIST_MEN || a_enabled_before != 2'b00)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: BIST_EN change at %0.3f ns with %b at edges k-2, k-1, k (A_MEN or A_BIST_MEN), BIST_EN now %b",
               $realtime, {a_enabled_before[1], a_enabled_before[0], A_MEN || A_BIST_MEN}, A_BIST_EN);
      $error("macro enable around BIST_EN change");
    end
    if (rim_tb_pkg::macro_checks && a_bist_changed && (A_MEN || A_BIST_MEN)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: A_MEN or A_BIST_MEN high at the edge after a BIST_EN change at %0.3f ns", $realtime);
      $error("macro enable after BIST_EN change");
    end
    a_bist_changed   <= A_BIST_EN != a_bist_before;
    a_bist_before    <= A_BIST_EN;
    a_enabled_before <= {a_enabled_before[0], A_MEN | A_BIST_MEN};
  end

  always @(posedge B_CLK) begin
    if (rim_tb_pkg::macro_checks && B_BIST_EN != b_bist_before
        && (B_MEN || B_BIST_MEN || b_enabled_before != 2'b00)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: BIST_EN change at %0.3f ns with %b at edges k-2, k-1, k (B_MEN or B_BIST_MEN), BIST_EN now %b",
               $realtime, {b_enabled_before[1], b_enabled_before[0], B_MEN || B_BIST_MEN}, B_BIST_EN);
      $error("macro enable around BIST_EN change");
    end
    if (rim_tb_pkg::macro_checks && b_bist_changed && (B_MEN || B_BIST_MEN)) begin
      rim_tb_pkg::macro_failures++;
      $display("BENCH FAIL: %m: B_MEN or B_BIST_MEN high at the edge after a BIST_EN change at %0.3f ns", $realtime);
      $error("macro enable after BIST_EN change");
    end
    b_bist_changed   <= B_BIST_EN != b_bist_before;
    b_bist_before    <= B_BIST_EN;
    b_enabled_before <= {b_enabled_before[0], B_MEN | B_BIST_MEN};
  end

endmodule
