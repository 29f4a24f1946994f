// ============================================================================
// rim_secded_encoder.sv : chirp buffer word SEC-DED encoder
// ============================================================================

module rim_secded_encoder (
    input  logic [55:0] data,
    output logic [6:0]  check
);

    logic [5:0] hamming;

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

    // Hamming check bits, then the parity over data and check bits
    for (genvar j = 0; j < 6; j++) begin : g_check
        assign hamming[j] = ^(data & check_mask(j));
    end

    assign check = {^{hamming, data}, hamming};

endmodule
