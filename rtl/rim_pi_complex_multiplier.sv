// ============================================================================
// rim_pi_complex_multiplier.sv : three-multiplier complex product, carry-save
// ============================================================================

module rim_pi_complex_multiplier #(
    parameter int WIDTH      = 36,
    parameter int IMAG_WIDTH = 33
) (
    input  logic                  gclk,
    input  logic [15:0]           x_real,
    input  logic [15:0]           x_imag,
    input  logic [15:0]           y_real,
    input  logic [15:0]           y_imag,
    input  logic                  conjugate,
    input  logic                  negate,
    output logic [WIDTH-1:0]      real_sum,
    output logic [WIDTH-1:0]      real_carry,
    output logic [IMAG_WIDTH-1:0] imag_sum,
    output logic [IMAG_WIDTH-1:0] imag_carry
);

    localparam int DIGITS = 8;
    localparam int ROWS   = 2 * DIGITS + 3;
    localparam int LEVELS = 6;

    localparam logic [WIDTH-1:0] CONSTANT_ROW = sign_correction();

    logic [15:0]      x_real_q;
    logic [15:0]      x_imag_q;
    logic [15:0]      y_real_q;
    logic [16:0]      x_sum_q;
    logic [16:0]      y_difference_q;
    logic [16:0]      y_sum_q;
    logic [2:0]       negative_q;

    logic [WIDTH-1:0] product_rows [3][DIGITS];
    logic [WIDTH-1:0] negative_rows [3];
    logic [WIDTH-1:0] rows [2][ROWS];
    logic [WIDTH-1:0] tree [2][LEVELS+1][ROWS];

    // ------------------------------------------------------------------------
    // Pre-additions
    // ------------------------------------------------------------------------

    // With X' = conj(X) when conjugate is set, the three products are
    //   k1 = Yr (Xr + Xi'), k2 = Xr (Yi - Yr), k3 = Xi (Yr + Yi)
    // and Re = k1 - e k3, Im = k1 + k2, where e is -1 for a conjugate. The
    // negate input turns the sign of both results.
    always_ff @(posedge gclk) begin
        x_real_q       <= x_real;
        x_imag_q       <= x_imag;
        y_real_q       <= y_real;
        x_sum_q        <= conjugate ? 17'($signed(x_real)) - 17'($signed(x_imag))
                                    : 17'($signed(x_real)) + 17'($signed(x_imag));
        y_difference_q <= 17'($signed(y_imag)) - 17'($signed(y_real));
        y_sum_q        <= 17'($signed(y_real)) + 17'($signed(y_imag));
        negative_q     <= {negate ^ ~conjugate, negate, negate};
    end

    // ------------------------------------------------------------------------
    // Radix-4 Booth partial products
    // ------------------------------------------------------------------------

    // The multiplier of each product is recoded into eight digits. A row
    // carries its sign bit inverted, one constant row corrects all of them,
    // and the +1 of the negative digits of a product sit in one extra row.
    always_comb begin
        logic [16:0] recoded;
        logic [17:0] single;
        logic [17:0] double;
        logic [17:0] partial;
        logic [16:0] multiplicand;
        logic        one;
        logic        two;
        logic        negative;

        for (int p = 0; p < 3; p++) begin
            case (p)
                0       : begin
                    recoded      = {y_real_q, 1'b0};
                    multiplicand = x_sum_q;
                end
                1       : begin
                    recoded      = {x_real_q, 1'b0};
                    multiplicand = y_difference_q;
                end
                default : begin
                    recoded      = {x_imag_q, 1'b0};
                    multiplicand = y_sum_q;
                end
            endcase

            single           = {multiplicand[16], multiplicand};
            double           = {multiplicand, 1'b0};
            negative_rows[p] = '0;

            for (int k = 0; k < DIGITS; k++) begin
                one      = recoded[2*k+1] ^ recoded[2*k];
                two      = (recoded[2*k+2] & ~recoded[2*k+1] & ~recoded[2*k])
                         | (~recoded[2*k+2] & recoded[2*k+1] & recoded[2*k]);
                negative = recoded[2*k+2] ^ negative_q[p];
                partial  = (({18{one}} & single) | ({18{two}} & double)) ^ {18{negative}};

                product_rows[p][k]    = WIDTH'({~partial[17], partial[16:0]}) << (2 * k);
                negative_rows[p][2*k] = negative;
            end
        end
    end

    function automatic logic [WIDTH-1:0] sign_correction();
        sign_correction = '0;
        for (int k = 0; k < DIGITS; k++) begin
            sign_correction = sign_correction - (WIDTH'(2) << (17 + 2 * k));
        end
    endfunction

    // Tree 0 gives the real part and tree 1 the imaginary part. Each sums two
    // products with the same multiplicand width, so both take twice the sign
    // correction of one product.
    always_comb begin
        for (int k = 0; k < DIGITS; k++) begin
            rows[0][k]        = product_rows[0][k];
            rows[0][DIGITS+k] = product_rows[2][k];
            rows[1][k]        = product_rows[0][k];
            rows[1][DIGITS+k] = product_rows[1][k];
        end
        rows[0][2*DIGITS]   = negative_rows[0];
        rows[0][2*DIGITS+1] = negative_rows[2];
        rows[0][2*DIGITS+2] = CONSTANT_ROW;
        rows[1][2*DIGITS]   = negative_rows[0];
        rows[1][2*DIGITS+1] = negative_rows[1];
        rows[1][2*DIGITS+2] = CONSTANT_ROW;
    end

    // ------------------------------------------------------------------------
    // Carry-save reduction, 19 rows to 2 in six levels
    // ------------------------------------------------------------------------

    always_comb begin
        int count;

        for (int t = 0; t < 2; t++) begin
            for (int l = 0; l <= LEVELS; l++) begin
                for (int r = 0; r < ROWS; r++) begin
                    tree[t][l][r] = '0;
                end
            end

            for (int r = 0; r < ROWS; r++) begin
                tree[t][0][r] = rows[t][r];
            end

            count = ROWS;
            for (int l = 0; l < LEVELS; l++) begin
                for (int g = 0; g < ROWS / 3; g++) begin
                    if (g < count / 3) begin
                        tree[t][l+1][2*g]   = tree[t][l][3*g] ^ tree[t][l][3*g+1] ^ tree[t][l][3*g+2];
                        tree[t][l+1][2*g+1] = ((tree[t][l][3*g] & tree[t][l][3*g+1])
                                            | (tree[t][l][3*g] & tree[t][l][3*g+2])
                                            | (tree[t][l][3*g+1] & tree[t][l][3*g+2])) << 1;
                    end
                end
                for (int r = 0; r < 2; r++) begin
                    if (r < count % 3) begin
                        tree[t][l+1][2*(count/3)+r] = tree[t][l][3*(count/3)+r];
                    end
                end
                count = 2 * (count / 3) + count % 3;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge gclk) begin
        real_sum   <= tree[0][LEVELS][0];
        real_carry <= tree[0][LEVELS][1];
        imag_sum   <= tree[1][LEVELS][0][IMAG_WIDTH-1:0];
        imag_carry <= tree[1][LEVELS][1][IMAG_WIDTH-1:0];
    end

endmodule
