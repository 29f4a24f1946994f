// ============================================================================
// rim_projection.sv : eigenvector projection of every chirp of a bin
// ============================================================================

module rim_projection (
    input  logic        clk,
    input  logic        gclk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [63:0] v_re,
    input  logic [63:0] v_im,
    input  logic [63:0] w_re,
    input  logic [63:0] w_im,
    input  logic        cancel,

    output logic        cb_read_enable,
    output logic [8:0]  cb_address,
    input  logic [63:0] cb_data,

    output logic        slot_write_enable,
    output logic        slot_write_bank,
    output logic [8:0]  slot_write_address,
    output logic [31:0] slot_write_data,

    output logic        ecc_corrected,
    output logic        ecc_double,
    output logic        cancel_out,
    output logic        busy,
    output logic        clock_enable
);

    // Cycle s after the start edge holds step s. Chirp n is read at steps 4n
    // and 4n+2 for the products with w, and again at steps 4n+9 and 4n+11
    // for the subtraction, so no chirp is held in registers. Its channel j is
    // written to the slot at the edge that ends step 4n+14+j.
    localparam logic [10:0] LastProductRead = 11'd1022;
    localparam logic [10:0] FirstSampleRead = 11'd9;
    localparam logic [10:0] LastSampleRead  = 11'd1031;
    localparam logic [10:0] FirstCheck      = 11'd3;
    localparam logic [10:0] LastCheck       = 11'd1025;
    localparam logic [10:0] FirstResult     = 11'd13;
    localparam logic [10:0] LastStep        = 11'd1036;

    logic        [10:0] step;
    logic        [9:0]  result_step;
    logic        [7:0]  read_chirp;
    logic               read_next;
    logic               check_word;
    logic               result_load;

    logic        [55:0] decoded_samples;
    logic               corrected;
    logic               double_error;
    logic        [55:0] sample_q;
    logic        [27:0] x_low;
    logic        [27:0] x_high;
    logic        [27:0] held_high;
    logic        [27:0] product_x;
    logic        [27:0] result_x;

    logic        [1:0]  product_channel;
    logic        [1:0]  vector_channel;
    logic signed [13:0] op_x_re;
    logic signed [13:0] op_x_im;
    logic signed [15:0] op_w_re;
    logic signed [15:0] op_w_im;
    logic signed [29:0] product_rr;
    logic signed [29:0] product_ii;
    logic signed [29:0] product_ri;
    logic signed [29:0] product_ir;
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic signed [32:0] sum_re;
    logic signed [32:0] sum_im;
    logic signed [15:0] t_re;
    logic signed [15:0] t_im;

    logic signed [15:0] op_v_re;
    logic signed [15:0] op_v_im;
    logic signed [31:0] scaled_rr;
    logic signed [31:0] scaled_ii;
    logic signed [31:0] scaled_ri;
    logic signed [31:0] scaled_ir;
    logic signed [32:0] scaled_re;
    logic signed [32:0] scaled_im;
    logic signed [18:0] removed_re;
    logic signed [18:0] removed_im;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;

    function automatic logic signed [15:0] sat16(input logic signed [19:0] value);
        if (value[19:15] == {5{value[19]}}) begin
            sat16 = value[15:0];
        end else begin
            sat16 = {value[19], {15{~value[19]}}};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            step       <= 11'd0;
            cancel_out <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                step <= 11'd0;
            end else if (busy) begin
                step <= step + 11'd1;
                if (step == LastStep) begin
                    busy <= 1'b0;
                end
            end

            // The decision is valid from the start edge, so it is taken at the next
            if (busy && step == 11'd0) begin
                cancel_out <= cancel;
            end
        end
    end

    assign read_chirp   = step[9:2] - (step[0] ? 8'd2 : 8'd0);
    assign read_next    = busy & (step[0] ? (step >= FirstSampleRead && step <= LastSampleRead)
                                          : (step <= LastProductRead));
    assign check_word   = busy & step[0] & (step >= FirstCheck) & (step <= LastCheck);
    assign result_step  = 10'(step - FirstResult);
    assign result_load  = busy & (step >= FirstResult) & (step <= LastStep);

    assign clock_enable = busy;

    // ------------------------------------------------------------------------
    // Chirp buffer read and decode
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_read_enable <= 1'b0;
            cb_address     <= 9'd0;
        end else begin
            cb_read_enable <= read_next;
            if (read_next) begin
                cb_address <= {read_chirp, step[1]};
            end
        end
    end

    rim_secded_decoder u_decoder (
        .word          (cb_data),
        .data          (decoded_samples),
        .corrected     (corrected),
        .uncorrectable (double_error)
    );

    // Pipeline register between the decoder and the multipliers
    always_ff @(posedge gclk) begin
        sample_q <= decoded_samples;
    end

    // Each word is counted at its first read only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ecc_corrected <= 1'b0;
            ecc_double    <= 1'b0;
        end else begin
            ecc_corrected <= check_word & corrected;
            ecc_double    <= check_word & double_error;
        end
    end

    // Revision B zeroes both channels here when the word was uncorrectable
    assign x_low  = sample_q[27:0];
    assign x_high = sample_q[55:28];

    // The word's second channel is used one cycle after the first. In even
    // steps the word is a product read and the held channel a sample read,
    // in odd steps the other way round.
    always_ff @(posedge gclk) begin
        held_high <= x_high;
    end

    assign product_x = step[0] ? held_high : x_low;
    assign result_x  = step[0] ? x_low : held_high;

    // ------------------------------------------------------------------------
    // Products with w and their sum over the channels
    // ------------------------------------------------------------------------

    assign product_channel = step[1:0];

    always_ff @(posedge gclk) begin
        op_x_re <= product_x[27:14];
        op_x_im <= product_x[13:0];
        op_w_re <= w_re[16*product_channel +: 16];
        op_w_im <= w_im[16*product_channel +: 16];
    end

    // The products are registered before they are summed, since a product
    // and its sum do not fit one cycle.
    always_ff @(posedge gclk) begin
        product_rr <= op_w_re * op_x_re;
        product_ii <= op_w_im * op_x_im;
        product_ri <= op_w_re * op_x_im;
        product_ir <= op_w_im * op_x_re;
    end

    assign term_re = 33'(product_rr) + 33'(product_ii);
    assign term_im = 33'(product_ri) - 33'(product_ir);

    // Channel 0's products arrive at steps 2 mod 4, where the sum of the
    // previous chirp is complete and becomes t.
    always_ff @(posedge gclk) begin
        if (step[1:0] == 2'd2) begin
            sum_re <= term_re;
            sum_im <= term_im;
            t_re   <= sat16(20'(signed'(sum_re[32:15])));
            t_im   <= sat16(20'(signed'(sum_im[32:15])));
        end else begin
            sum_re <= sum_re + term_re;
            sum_im <= sum_im + term_im;
        end
    end

    // ------------------------------------------------------------------------
    // Products of v and t, and the subtraction
    // ------------------------------------------------------------------------

    assign vector_channel = {~step[1], step[0]};

    always_ff @(posedge gclk) begin
        op_v_re <= v_re[16*vector_channel +: 16];
        op_v_im <= v_im[16*vector_channel +: 16];
    end

    always_ff @(posedge gclk) begin
        scaled_rr <= op_v_re * t_re;
        scaled_ii <= op_v_im * t_im;
        scaled_ri <= op_v_re * t_im;
        scaled_ir <= op_v_im * t_re;
    end

    assign scaled_re = 33'(scaled_rr) - 33'(scaled_ii);
    assign scaled_im = 33'(scaled_ri) + 33'(scaled_ir);

    always_ff @(posedge gclk) begin
        removed_re <= 19'(scaled_re >>> 14);
        removed_im <= 19'(scaled_im >>> 14);
    end

    assign y_re = cancel_out ? sat16(20'(signed'(result_x[27:14])) - 20'(removed_re))
                             : 16'(signed'(result_x[27:14]));
    assign y_im = cancel_out ? sat16(20'(signed'(result_x[13:0])) - 20'(removed_im))
                             : 16'(signed'(result_x[13:0]));

    // ------------------------------------------------------------------------
    // Slot write
    // ------------------------------------------------------------------------

    // Chirp n goes to point n of each channel, in bank parity(n)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_write_enable  <= 1'b0;
            slot_write_bank    <= 1'b0;
            slot_write_address <= 9'd0;
        end else begin
            slot_write_enable <= result_load;
            if (result_load) begin
                slot_write_bank    <= ^result_step[9:2];
                slot_write_address <= {result_step[1:0], result_step[9:3]};
            end
        end
    end

    always_ff @(posedge gclk) begin
        slot_write_data <= {y_re, y_im};
    end

endmodule
