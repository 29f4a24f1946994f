// ============================================================================
// rim_cov_product_sum.sv : sum of two 14x14 products, carry-save
// ============================================================================

module rim_cov_product_sum #(
    parameter int WIDTH = 37
) (
    input  logic              gclk,
    input  logic [13:0]       multiplicand0,
    input  logic [13:0]       multiplier0,
    input  logic [13:0]       multiplicand1,
    input  logic [13:0]       multiplier1,
    input  logic              subtract,
    output logic [WIDTH-1:0]  sum_vector,
    output logic [WIDTH-1:0]  carry_vector
);

    localparam int DIGITS = 7;
    localparam int ROWS   = 2 * DIGITS + 3;
    localparam int LEVELS = 6;

    localparam logic [WIDTH-1:0] CONSTANT_ROW = sign_correction();

    logic [WIDTH-1:0] rows [ROWS];
    logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

    // ------------------------------------------------------------------------
    // Radix-4 Booth partial products
    // ------------------------------------------------------------------------

    // Both products have 15-bit rows, so the correction is twice that of one
    function automatic logic [WIDTH-1:0] sign_correction();
        sign_correction = '0;
        for (int k = 0; k < DIGITS; k++) begin
            sign_correction = sign_correction - (WIDTH'(2) << (14 + 2 * k));
        end
    endfunction

    // Each row is the signed product digit times the multiplicand, with its
    // sign bit inverted. The inverted sign bits are corrected by one constant
    // row, and the +1 of every negative digit sits in a row of its own.
    always_comb begin
        logic [14:0] recoded;
        logic [14:0] single;
        logic [14:0] double;
        logic [14:0] partial;
        logic        one;
        logic        two;
        logic        negative;

        for (int r = 0; r < ROWS; r++) begin
            rows[r] = '0;
        end

        for (int p = 0; p < 2; p++) begin
            recoded = (p == 0) ? {multiplier0, 1'b0} : {multiplier1, 1'b0};
            single  = (p == 0) ? {multiplicand0[13], multiplicand0} : {multiplicand1[13], multiplicand1};
            double  = (p == 0) ? {multiplicand0, 1'b0} : {multiplicand1, 1'b0};

            for (int k = 0; k < DIGITS; k++) begin
                one      = recoded[2*k+1] ^ recoded[2*k];
                two      = (recoded[2*k+2] & ~recoded[2*k+1] & ~recoded[2*k])
                         | (~recoded[2*k+2] & recoded[2*k+1] & recoded[2*k]);
                negative = recoded[2*k+2] ^ (p == 1 && subtract);
                partial  = (({15{one}} & single) | ({15{two}} & double)) ^ {15{negative}};

                rows[p*DIGITS+k]      = WIDTH'({~partial[14], partial[13:0]}) << (2 * k);
                rows[2*DIGITS+p][2*k] = negative;
            end
        end

        rows[2*DIGITS+2] = CONSTANT_ROW;
    end

    // ------------------------------------------------------------------------
    // Carry-save reduction, 17 rows to 2 in six levels
    // ------------------------------------------------------------------------

    always_comb begin
        int count;

        for (int l = 0; l <= LEVELS; l++) begin
            for (int r = 0; r < ROWS; r++) begin
                tree[l][r] = '0;
            end
        end

        for (int r = 0; r < ROWS; r++) begin
            tree[0][r] = rows[r];
        end

        count = ROWS;
        for (int l = 0; l < LEVELS; l++) begin
            for (int g = 0; g < ROWS / 3; g++) begin
                if (g < count / 3) begin
                    tree[l+1][2*g]   = tree[l][3*g] ^ tree[l][3*g+1] ^ tree[l][3*g+2];
                    tree[l+1][2*g+1] = ((tree[l][3*g] & tree[l][3*g+1])
                                     | (tree[l][3*g] & tree[l][3*g+2])
                                     | (tree[l][3*g+1] & tree[l][3*g+2])) << 1;
                end
            end
            for (int r = 0; r < 2; r++) begin
                if (r < count % 3) begin
                    tree[l+1][2*(count/3)+r] = tree[l][3*(count/3)+r];
                end
            end
            count = 2 * (count / 3) + count % 3;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        sum_vector   <= tree[LEVELS][0];
        carry_vector <= tree[LEVELS][1];
    end

endmodule
