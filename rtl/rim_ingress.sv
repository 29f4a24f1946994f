// ============================================================================
// rim_ingress.sv : input stream framing, admission and chirp buffer write
// ============================================================================

module rim_ingress (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst_n,

    input  logic [111:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    input  logic         admit,
    input  logic         bist_busy,

    output logic         chirp_valid,
    output logic         chirp_first,
    output logic         chirp_last,
    output logic [111:0] chirp_data,

    output logic         cb_write_enable,
    output logic [8:0]   cb_write_address,
    output logic [63:0]  cb_write_data,
    output logic         cb_slot,

    output logic         bin_admitted,
    output logic         framing_error,
    output logic         idle,
    output logic         clock_enable
);

    // Cycles that s_axis_tready stays low after a beat, less one
    localparam logic [3:0] BeatHold = 4'd6;
    localparam logic [3:0] LastHold = 4'd14;

    logic        transfer;
    logic        last_beat;
    logic        early_last;
    logic        missing_last;
    logic [7:0]  beat_count;
    logic        discarding;
    logic [3:0]  hold_count;
    logic        ready_next;

    logic        encode_phase;
    logic        write_low;
    logic        write_high;
    logic        write_toggle;
    logic [7:0]  write_chirp;
    logic [6:0]  check_low;
    logic [6:0]  check_high;
    logic [6:0]  encoded_low;
    logic [6:0]  encoded_high;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    assign transfer     = s_axis_tvalid & s_axis_tready;
    assign last_beat    = transfer & ~discarding & (beat_count == 8'd255) & s_axis_tlast;
    assign early_last   = transfer & ~discarding & (beat_count != 8'd255) & s_axis_tlast;
    assign missing_last = transfer & ~discarding & (beat_count == 8'd255) & ~s_axis_tlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count    <= 8'd0;
            discarding    <= 1'b0;
            bin_admitted  <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            bin_admitted  <= last_beat;
            framing_error <= early_last | missing_last;

            if (transfer) begin
                if (discarding) begin
                    discarding <= ~s_axis_tlast;
                end else if (s_axis_tlast || beat_count == 8'd255) begin
                    beat_count <= 8'd0;
                    discarding <= missing_last;
                end else begin
                    beat_count <= beat_count + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Beat 255 waits for the admission conditions
    assign ready_next = (hold_count == 4'd0)
                      & ~bist_busy
                      & (admit | discarding | (beat_count != 8'd255));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            hold_count    <= 4'd0;
        end else if (transfer) begin
            s_axis_tready <= 1'b0;
            hold_count    <= s_axis_tlast ? LastHold : BeatHold;
        end else begin
            s_axis_tready <= ready_next;
            if (hold_count != 4'd0) begin
                hold_count <= hold_count - 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Chirp interface
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chirp_valid <= 1'b0;
            chirp_first <= 1'b0;
            chirp_last  <= 1'b0;
        end else begin
            chirp_valid <= transfer & ~discarding;
            chirp_first <= transfer & ~discarding & (beat_count == 8'd0);
            chirp_last  <= last_beat;
        end
    end

    always_ff @(posedge gclk) begin
        chirp_data <= s_axis_tdata;
    end

    // ------------------------------------------------------------------------
    // Chirp buffer write
    // ------------------------------------------------------------------------

    // The check bits are registered in the cycle after the beat, then chirp n
    // goes to words 2n and 2n+1 of the slot at the next two edges. The slot
    // changes after an admitted last beat's second word, so the projection
    // owns that buffer from then on.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            encode_phase    <= 1'b0;
            write_low       <= 1'b0;
            write_high      <= 1'b0;
            write_toggle    <= 1'b0;
            write_chirp     <= 8'd0;
            cb_write_enable <= 1'b0;
            cb_slot         <= 1'b0;
        end else begin
            encode_phase    <= transfer & ~discarding;
            write_low       <= encode_phase;
            write_high      <= write_low;
            cb_write_enable <= encode_phase | write_low;

            if (transfer) begin
                write_chirp  <= beat_count;
                write_toggle <= last_beat;
            end

            if (write_high && write_toggle) begin
                cb_slot <= ~cb_slot;
            end
        end
    end

    rim_secded_encoder u_encoder_low (
        .data  (chirp_data[55:0]),
        .check (encoded_low)
    );

    rim_secded_encoder u_encoder_high (
        .data  (chirp_data[111:56]),
        .check (encoded_high)
    );

    // Only the check bits are registered, the data bits come straight from
    // chirp_data, which holds until the next beat.
    always_ff @(posedge clk) begin
        check_low  <= encoded_low;
        check_high <= encoded_high;
    end

    assign cb_write_address = {write_chirp, write_high};
    assign cb_write_data    = write_high ? {1'b0, check_high, chirp_data[111:56]}
                                           : {1'b0, check_low, chirp_data[55:0]};

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign idle         = (beat_count == 8'd0) & ~discarding
                        & ~encode_phase & ~write_low & ~write_high;
    assign clock_enable = transfer;

endmodule
