// ============================================================================
// rim_covariance.sv : covariance accumulator and block-floating hand-off
// ============================================================================

module rim_covariance (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst_n,

    input  logic         chirp_valid,
    input  logic         chirp_first,
    input  logic         chirp_last,
    input  logic [111:0] chirp_data,

    output logic [14:0]  a_diag0,
    output logic [14:0]  a_diag1,
    output logic [14:0]  a_diag2,
    output logic [14:0]  a_diag3,
    output logic [14:0]  a_re01,
    output logic [14:0]  a_re02,
    output logic [14:0]  a_re03,
    output logic [14:0]  a_re12,
    output logic [14:0]  a_re13,
    output logic [14:0]  a_re23,
    output logic [14:0]  a_im01,
    output logic [14:0]  a_im02,
    output logic [14:0]  a_im03,
    output logic [14:0]  a_im12,
    output logic [14:0]  a_im13,
    output logic [14:0]  a_im23,

    output logic         clock_enable
);

    localparam int WIDTH      = 37;
    localparam int LOW        = 19;
    localparam int HIGH       = WIDTH - LOW;
    localparam int STEPS      = 8;
    localparam int MASK_WIDTH = 22;

    // Ring 0 (left) takes C and the diagonal entries of channels 0 and 2,
    // ring 1 (right) takes S and the diagonal entries of channels 1 and 3.
    logic [9:1]            step;
    logic [2:0]            normalize;
    logic                  first_chirp;
    logic                  last_chirp;
    logic                  accumulate;
    logic                  rotate;

    logic [8*14:0]         operands_next;
    logic [8*14:0]         operands_q;
    logic [8*14:0]         operands;
    logic [13:0]           operand [2][4];
    logic                  subtract;

    logic [WIDTH-1:0]      sum_vector   [2];
    logic [WIDTH-1:0]      carry_vector [2];

    logic [WIDTH-1:0]      ring [2][STEPS];
    logic [WIDTH-1:0]      partial_sum   [2];
    logic [WIDTH-1:0]      partial_carry [2];
    logic [LOW:0]          low_total     [2];
    logic [HIGH-1:0]       pending_carry [2];
    logic                  pending_bit   [2];
    logic [HIGH-1:0]       high_total    [2];

    logic [MASK_WIDTH-1:0] sign_change [2];
    logic [MASK_WIDTH-1:0] excess_next [2];
    logic [MASK_WIDTH-1:0] excess [2];
    logic [MASK_WIDTH-1:0] mask;
    logic [MASK_WIDTH-1:0] mask_final;
    logic [4:0]            exponent_next;
    logic [4:0]            exponent;
    logic [4:0]            exponent_used;
    logic [14:0]           tap [2][4];

    // ------------------------------------------------------------------------
    // Chirp sequencing
    // ------------------------------------------------------------------------

    // Step k of a chirp multiplies in cycle k after chirp_valid, adds the
    // low 19 bits in cycle k + 1 and the high 18 bits in cycle k + 2. After
    // the last chirp of a bin, normalize[1] and normalize[2] shift the even
    // and the odd ring positions into A.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step        <= '0;
            normalize   <= '0;
            first_chirp <= 1'b0;
            last_chirp  <= 1'b0;
        end else begin
            step      <= {step[8:1], chirp_valid};
            normalize <= {normalize[1:0], step[8] & last_chirp};
            if (chirp_valid) begin
                first_chirp <= chirp_first;
                last_chirp  <= chirp_last;
            end
        end
    end

    assign accumulate   = |step[8:1];
    assign rotate       = accumulate | normalize[1];
    assign clock_enable = chirp_valid | (|step) | (|normalize);

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    // Step k adds one pair of channels to each ring, given here as
    // {left row, left column, right row, right column}. Steps 0 to 5 form C
    // and S of the six pairs, steps 6 and 7 the four diagonal entries.
    function automatic logic [7:0] step_pairs(input int k);
        case (k)
            0       : step_pairs = {2'd0, 2'd1, 2'd0, 2'd1};
            1       : step_pairs = {2'd0, 2'd2, 2'd0, 2'd2};
            2       : step_pairs = {2'd0, 2'd3, 2'd0, 2'd3};
            3       : step_pairs = {2'd1, 2'd2, 2'd1, 2'd2};
            4       : step_pairs = {2'd1, 2'd3, 2'd1, 2'd3};
            5       : step_pairs = {2'd2, 2'd3, 2'd2, 2'd3};
            6       : step_pairs = {2'd0, 2'd0, 2'd1, 2'd1};
            default : step_pairs = {2'd2, 2'd2, 2'd3, 2'd3};
        endcase
    endfunction

    // Operands of one step, with operand 4r + m of ring r being multiplicand0,
    // multiplier0, multiplicand1 and multiplier1 for m = 0 to 3, and the sign
    // of the second product on top. The right ring forms Qi Ij - Ii Qj for a
    // pair and Qi Qi + Ii Ii for a diagonal entry.
    function automatic logic [8*14:0] step_operands(input int k, input logic [111:0] data);
        logic [13:0] in_phase   [4];
        logic [13:0] quadrature [4];
        logic [1:0]  left_row;
        logic [1:0]  left_column;
        logic [1:0]  right_row;
        logic [1:0]  right_column;
        logic        difference;

        for (int c = 0; c < 4; c++) begin
            in_phase[c]   = data[28*c+14 +: 14];
            quadrature[c] = data[28*c +: 14];
        end

        {left_row, left_column, right_row, right_column} = step_pairs(k);
        difference    = right_row != right_column;
        step_operands = {difference,
                         difference ? quadrature[right_column] : in_phase[right_column],
                         in_phase[right_row],
                         difference ? in_phase[right_column] : quadrature[right_column],
                         quadrature[right_row],
                         quadrature[left_column],
                         quadrature[left_row],
                         in_phase[left_column],
                         in_phase[left_row]};
    endfunction

    // The operands of steps 1 to 7 are registered a cycle ahead, so the
    // product stage sees a 2:1 choice between them and the fixed operands of
    // step 0. The registers hold zero after step 7.
    always_comb begin
        logic selected;

        operands_next = '0;
        for (int k = 1; k < STEPS; k++) begin
            selected      = (k == 1) ? chirp_valid : step[k-1];
            operands_next = operands_next | ({(8*14+1){selected}} & step_operands(k, chirp_data));
        end
    end

    always_ff @(posedge gclk) begin
        operands_q <= operands_next;
    end

    assign operands = chirp_valid ? step_operands(0, chirp_data) : operands_q;
    assign subtract = operands[8*14];

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int m = 0; m < 4; m++) begin
                operand[r][m] = operands[14*(4*r+m) +: 14];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    rim_cov_product_sum #(
        .WIDTH (WIDTH)
    ) u_left_product (
        .gclk          (gclk),
        .multiplicand0 (operand[0][0]),
        .multiplier0   (operand[0][1]),
        .multiplicand1 (operand[0][2]),
        .multiplier1   (operand[0][3]),
        .subtract      (1'b0),
        .sum_vector    (sum_vector[0]),
        .carry_vector  (carry_vector[0])
    );

    rim_cov_product_sum #(
        .WIDTH (WIDTH)
    ) u_right_product (
        .gclk          (gclk),
        .multiplicand0 (operand[1][0]),
        .multiplier0   (operand[1][1]),
        .multiplicand1 (operand[1][2]),
        .multiplier1   (operand[1][3]),
        .subtract      (subtract),
        .sum_vector    (sum_vector[1]),
        .carry_vector  (carry_vector[1])
    );

    // ------------------------------------------------------------------------
    // Accumulator rings
    // ------------------------------------------------------------------------

    // Each ring holds eight accumulators and turns once a step, so the
    // accumulator of step k is at the head when step k is added, and the
    // first chirp of a bin loads instead of adding. The sum is completed in
    // two cycles: the low 19 bits go to the tail with the carry-save high
    // bits, and the next cycle adds the high bits wherever the value then
    // sits. Outside a step the product registers and the pending carries
    // hold zero, so a turn or a hold keeps every value.
    always_comb begin
        logic [WIDTH-1:0] feedback;

        for (int r = 0; r < 2; r++) begin
            feedback         = first_chirp ? '0 : ring[r][0];
            partial_sum[r]   = feedback ^ sum_vector[r] ^ carry_vector[r];
            partial_carry[r] = ((feedback & sum_vector[r])
                             | (feedback & carry_vector[r])
                             | (sum_vector[r] & carry_vector[r])) << 1;
            low_total[r]     = {1'b0, partial_sum[r][LOW-1:0]} + {1'b0, partial_carry[r][LOW-1:0]};
            high_total[r]    = ring[r][STEPS-1][WIDTH-1:LOW] + pending_carry[r] + HIGH'(pending_bit[r]);
        end
    end

    always_ff @(posedge gclk) begin
        for (int r = 0; r < 2; r++) begin
            pending_carry[r] <= accumulate ? partial_carry[r][WIDTH-1:LOW] : '0;
            pending_bit[r]   <= accumulate & low_total[r][LOW];
        end
    end

    // At normalize[1] the even accumulators leave the taps shifted, into the
    // odd positions they move to, so that all sixteen entries of A change
    // together at normalize[2]. Only the low 15 bits of a staged value are
    // kept, since the next bin loads every accumulator afresh.
    always_ff @(posedge gclk) begin
        for (int r = 0; r < 2; r++) begin
            if (rotate) begin
                for (int p = 0; p < STEPS - 2; p++) begin
                    ring[r][p] <= ring[r][p+1];
                end
                ring[r][STEPS-2] <= {high_total[r], ring[r][STEPS-1][LOW-1:0]};
                ring[r][STEPS-1] <= {partial_sum[r][WIDTH-1:LOW], low_total[r][LOW-1:0]};
                if (normalize[1]) begin
                    for (int t = 0; t < 4; t++) begin
                        ring[r][(2*t+STEPS-1)%STEPS][14:0] <= tap[r][t];
                    end
                end
            end else begin
                ring[r][STEPS-1][WIDTH-1:LOW] <= high_total[r];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block exponent
    // ------------------------------------------------------------------------

    // Bit b of the excess is set when the value just completed differs from
    // its sign in bit 14 + b or in any bit above. The mask gathers the excess
    // of a chirp from step 0 on, and at normalize[1] the excess of step 7
    // joins it directly.
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            sign_change[r] = {high_total[r][HIGH-2:0], ring[r][STEPS-1][LOW-1:14]}
                          ^ {MASK_WIDTH{high_total[r][HIGH-1]}};
            for (int b = 0; b < MASK_WIDTH; b++) begin
                excess_next[r][b] = |(sign_change[r] >> b);
            end
        end
    end

    always_ff @(posedge gclk) begin
        for (int r = 0; r < 2; r++) begin
            excess[r] <= excess_next[r];
        end
        mask <= (step[3] ? '0 : mask) | excess[0] | excess[1];
    end

    assign mask_final = mask | excess[0] | excess[1];

    // The exponent is the number of bits set in mask_final. The search for
    // the highest bit set is done ahead of the excess registers, in the cycle
    // of the addition, because normalize[1] has the decode, its fanout across
    // the chirp-buffer island and the shifters in one cycle. Bit k of the
    // count is set where the count lies in an upper half of 2^(k+1).
    always_comb begin
        logic [63:0] filled;

        filled        = 64'(mask_final);
        exponent_next = '0;
        for (int k = 0; k < 5; k++) begin
            for (int m = 1 << k; m <= MASK_WIDTH; m += 1 << (k + 1)) begin
                exponent_next[k] = exponent_next[k] | (filled[m-1] & ~filled[m+(1<<k)-1]);
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (normalize[1]) begin
            exponent <= exponent_next;
        end
    end

    assign exponent_used = normalize[1] ? exponent_next : exponent;

    // ------------------------------------------------------------------------
    // Normalized matrix
    // ------------------------------------------------------------------------

    always_comb begin
        for (int r = 0; r < 2; r++) begin
            for (int t = 0; t < 4; t++) begin
                tap[r][t] = 15'($signed(ring[r][2*t]) >>> exponent_used);
            end
        end
    end

    always_ff @(posedge gclk) begin
        if (normalize[2]) begin
            a_re01  <= ring[0][7][14:0];
            a_re03  <= ring[0][1][14:0];
            a_re13  <= ring[0][3][14:0];
            a_diag0 <= ring[0][5][14:0];
            a_im01  <= ring[1][7][14:0];
            a_im03  <= ring[1][1][14:0];
            a_im13  <= ring[1][3][14:0];
            a_diag1 <= ring[1][5][14:0];
            a_re02  <= tap[0][0];
            a_re12  <= tap[0][1];
            a_re23  <= tap[0][2];
            a_diag2 <= tap[0][3];
            a_im02  <= tap[1][0];
            a_im12  <= tap[1][1];
            a_im23  <= tap[1][2];
            a_diag3 <= tap[1][3];
        end
    end

endmodule
