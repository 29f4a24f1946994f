// ============================================================================
// rim_secded_decoder.sv : chirp buffer word SEC-DED check and correction
// ============================================================================

module rim_secded_decoder (
    // Bit 63 is written as 0 and never read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] word,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [55:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    logic [55:0] read_data;
    logic [5:0]  syndrome;
    logic        parity;
    logic [55:0] flip;

    // Hamming position of data bit i, skipping the powers of two
    function automatic int position(input int i);
        if (i < 1) begin
            position = i + 3;
        end else if (i < 4) begin
            position = i + 4;
        end else if (i < 11) begin
            position = i + 5;
        end else if (i < 26) begin
            position = i + 6;
        end else begin
            position = i + 7;
        end
    endfunction

    function automatic logic [55:0] check_mask(input int j);
        for (int i = 0; i < 56; i++) begin
            check_mask[i] = 1'((position(i) >> j) & 1);
        end
    endfunction

    // Syndrome and overall parity
    assign read_data = word[55:0];

    for (genvar j = 0; j < 6; j++) begin : g_syndrome
        assign syndrome[j] = word[56+j] ^ (^(read_data & check_mask(j)));
    end

    assign parity = ^word[62:0];

    // Correction of a single data bit
    for (genvar i = 0; i < 56; i++) begin : g_flip
        assign flip[i] = parity & (syndrome == 6'(position(i)));
    end

    assign data = read_data ^ flip;

    // Outcome
    assign corrected     = parity & (syndrome != 6'd63);
    assign uncorrectable = parity ? (syndrome == 6'd63) : (syndrome != 6'd0);

endmodule
