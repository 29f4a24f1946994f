// ============================================================================
// rim_pi_reciprocal.sv : restoring division of 2^46 by the vector energy
// ============================================================================

module rim_pi_reciprocal (
    input  logic        gclk,
    input  logic        load,
    input  logic        step,
    input  logic [33:0] divisor,
    output logic [18:0] quotient
);

    localparam int LOW = 17;

    logic [32:0]  remainder;
    logic [33:0]  doubled;
    logic         high_phase;
    logic [LOW:0] low_difference;
    logic [LOW:0] low_difference_q;

    // Bit 16 of the high difference is bit 33 of the full difference, which
    // is zero whenever the difference is kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0]  high_difference;
    /* verilator lint_on UNUSEDSIGNAL */

    // The divisor is at least 2^28, so the first 28 quotient bits of 2^46
    // are zero and the remainder after them is 2^27. Only the 19 bits that
    // can be set are stepped through, two cycles each: the low 17 bits of
    // 2R - N are formed first and the high bits with the borrow next. A zero
    // divisor gives a meaningless quotient, which is harmless because the
    // vector is then zero.
    assign doubled         = {remainder, 1'b0};
    assign low_difference  = {1'b0, doubled[LOW-1:0]} - {1'b0, divisor[LOW-1:0]};
    assign high_difference = {1'b0, doubled[33:LOW]} - {1'b0, divisor[33:LOW]}
                           - 18'(low_difference_q[LOW]);

    always_ff @(posedge gclk) begin
        if (load) begin
            remainder  <= 33'd1 << 27;
            high_phase <= 1'b0;
        end else if (step) begin
            high_phase       <= !high_phase;
            low_difference_q <= low_difference;
            if (high_phase) begin
                remainder <= high_difference[17] ? doubled[32:0]
                                                 : {high_difference[15:0], low_difference_q[LOW-1:0]};
                quotient  <= {quotient[17:0], ~high_difference[17]};
            end
        end
    end

endmodule
