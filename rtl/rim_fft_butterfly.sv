// ============================================================================
// rim_fft_butterfly.sv : block-scaled radix-2 butterfly, three register stages
// ============================================================================

module rim_fft_butterfly (
    input  logic        gclk,
    input  logic [31:0] low_data,
    input  logic [31:0] high_data,
    input  logic [1:0]  block_shift,
    input  logic [6:0]  twiddle_index,
    output logic [31:0] low_result,
    output logic [31:0] high_result
);

    logic signed [13:0] low_real_scaled;
    logic signed [13:0] low_imag_scaled;
    logic signed [13:0] high_real_scaled;
    logic signed [13:0] high_imag_scaled;

    logic signed [14:0] low_pair_sum;
    logic signed [14:0] high_pair_sum;
    logic signed [14:0] sum_real;
    logic signed [14:0] sum_imag;
    logic signed [14:0] difference_real;
    logic signed [14:0] difference_imag;
    logic signed [15:0] difference_sum;
    logic signed [15:0] twiddle_real;
    logic signed [15:0] twiddle_sum;
    logic signed [15:0] twiddle_difference;
    logic signed [15:0] rom_real;
    logic signed [15:0] rom_sum;
    logic signed [15:0] rom_difference;

    logic signed [29:0] product_common;
    logic signed [29:0] product_real;
    logic signed [29:0] product_imag;
    logic signed [14:0] sum_real_delayed;
    logic signed [14:0] sum_imag_delayed;

    // The low 14 bits of each result only carry into the kept bits
    // verilator lint_off UNUSEDSIGNAL
    logic signed [29:0] result_real;
    logic signed [29:0] result_imag;
    // verilator lint_on UNUSEDSIGNAL

    // ------------------------------------------------------------------------
    // Block shift
    // ------------------------------------------------------------------------

    function automatic logic [13:0] scale(input logic [15:0] value, input logic [1:0] shift);
        case (shift)
            2'd2    : scale = value[15:2];
            2'd1    : scale = value[14:1];
            default : scale = value[13:0];
        endcase
    endfunction

    always_ff @(posedge gclk) begin
        low_real_scaled  <= scale(low_data[31:16], block_shift);
        low_imag_scaled  <= scale(low_data[15:0], block_shift);
        high_real_scaled <= scale(high_data[31:16], block_shift);
        high_imag_scaled <= scale(high_data[15:0], block_shift);
    end

    // ------------------------------------------------------------------------
    // Sum, difference and twiddle
    // ------------------------------------------------------------------------

    rim_fft_twiddle u_twiddle (
        .index              (twiddle_index),
        .twiddle_real       (rom_real),
        .twiddle_sum        (rom_sum),
        .twiddle_difference (rom_difference)
    );

    assign low_pair_sum  = low_real_scaled + low_imag_scaled;
    assign high_pair_sum = high_real_scaled + high_imag_scaled;

    always_ff @(posedge gclk) begin
        sum_real           <= low_real_scaled + high_real_scaled;
        sum_imag           <= low_imag_scaled + high_imag_scaled;
        difference_real    <= low_real_scaled - high_real_scaled;
        difference_imag    <= low_imag_scaled - high_imag_scaled;
        difference_sum     <= low_pair_sum - high_pair_sum;
        twiddle_real       <= rom_real;
        twiddle_sum        <= rom_sum;
        twiddle_difference <= rom_difference;
    end

    // ------------------------------------------------------------------------
    // Twiddle product
    // ------------------------------------------------------------------------

    // With D = A - B, Re(DW) = Wr(Dr + Di) - Di(Wr + Wi) and
    // Im(DW) = Wr(Dr + Di) + Dr(Wi - Wr). Every term fits 30 bits.
    always_ff @(posedge gclk) begin
        product_common   <= difference_sum * twiddle_real;
        product_real     <= difference_imag * twiddle_sum;
        product_imag     <= difference_real * twiddle_difference;
        sum_real_delayed <= sum_real;
        sum_imag_delayed <= sum_imag;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    // No saturation is built. After the block shift every part lies within
    // -8192 to 8191, so the sum needs 15 bits and the rotated difference
    // stays within -23169 to 23168.
    assign result_real = product_common - product_real;
    assign result_imag = product_common + product_imag;

    assign low_result  = {sum_real_delayed[14], sum_real_delayed, sum_imag_delayed[14], sum_imag_delayed};
    assign high_result = {result_real[29:14], result_imag[29:14]};

endmodule
