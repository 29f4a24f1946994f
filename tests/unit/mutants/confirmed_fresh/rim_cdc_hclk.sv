// ============================================================================
// rim_cdc_hclk.sv : hclk half, previous confirmation rule (mutant)
// ============================================================================

// The crossing as it stood before the copy token, with today's port names.
// The snapshot confirmation can be cleared by hresetn after the snapshot was
// taken, so status_after_reset_tb must fail on it.

module rim_cdc_hclk (
    input  logic        hclk,
    input  logic        hresetn,

    // Register file side
    input  logic        cancel_enable,
    input  logic [15:0] threshold,
    input  logic        config_write,
    input  logic        bist_start_write,
    output logic        config_busy,
    output logic        dsp_in_reset,

    output logic [15:0] bin_count,
    output logic [15:0] cancel_count,
    output logic [15:0] ecc_corrected_count,
    output logic [15:0] ecc_double_count,
    output logic [15:0] framing_count,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [7:0]  bist_fail_mask,
    output logic [7:0]  bist_refused_count,
    output logic [5:0]  status_events,

    // Handshake with the clk_dsp half
    input  logic        dsp_reset_n,
    output logic        request,
    input  logic        acknowledge,
    output logic        word_cancel_enable,
    output logic [15:0] word_threshold,
    output logic        word_bist_request,
    output logic        word_copy_token,

    input  logic [15:0] snapshot_bin_count,
    input  logic [15:0] snapshot_cancel_count,
    input  logic [15:0] snapshot_ecc_corrected,
    input  logic [15:0] snapshot_ecc_double,
    input  logic [15:0] snapshot_framing_count,
    input  logic        snapshot_bist_done,
    input  logic        snapshot_bist_fail,
    input  logic [7:0]  snapshot_bist_fail_mask,
    input  logic [7:0]  snapshot_bist_refused,
    input  logic [1:0]  snapshot_bist_runs,
    input  logic        snapshot_token
);

    logic       acknowledge_seen;
    logic       dsp_reset_seen;
    logic [2:0] settle_count;
    logic       round_start;
    logic       round_end;
    logic       write_waiting;
    logic       write_in_round;
    logic       bist_pending;
    logic       snapshot_valid;
    logic [5:0] changed;
    logic [5:0] nonzero;

    // Copy of the counts of the last snapshot taken, kept through hresetn
    logic [15:0] last_bin_count;
    logic [15:0] last_ecc_corrected;
    logic [15:0] last_ecc_double;
    logic [15:0] last_framing_count;
    logic [1:0]  last_bist_runs;
    logic [7:0]  last_bist_refused;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    rim_sync2 u_sync_acknowledge (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    rim_sync2 u_sync_dsp_reset (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (~dsp_reset_n),
        .q     (dsp_reset_seen)
    );

    assign dsp_in_reset = dsp_reset_seen;

    // ------------------------------------------------------------------------
    // Rounds
    // ------------------------------------------------------------------------

    // The first round after a reset waits eight cycles. A request cut short
    // by the reset may still be answered by the clk_dsp side, and that late
    // acknowledge must have come and gone before a new round can take it
    // for its own.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            settle_count <= 3'd0;
        end else if (settle_count != 3'd7) begin
            settle_count <= settle_count + 3'd1;
        end
    end

    assign round_start = ~request & ~acknowledge_seen & (settle_count == 3'd7);
    assign round_end   = request & acknowledge_seen;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            request        <= 1'b0;
            write_waiting  <= 1'b0;
            write_in_round <= 1'b0;
            bist_pending   <= 1'b0;
        end else begin
            if (round_start) begin
                request <= 1'b1;
            end else if (round_end) begin
                request <= 1'b0;
            end

            // A write at the start edge misses that round's word
            if (config_write) begin
                write_waiting <= 1'b1;
            end else if (round_start) begin
                write_waiting <= 1'b0;
            end

            if (round_start) begin
                write_in_round <= write_waiting;
            end else if (round_end) begin
                write_in_round <= 1'b0;
            end

            if (bist_start_write) begin
                bist_pending <= 1'b1;
            end else if (round_end && word_bist_request) begin
                bist_pending <= 1'b0;
            end
        end
    end

    assign config_busy = (write_waiting | write_in_round) & ~dsp_reset_seen;

    // The word has no reset, so it stays stable for the clk_dsp side even
    // when hresetn cuts the request short. word_copy_token tells the
    // clk_dsp side that the snapshot of the previous round was taken here.
    always_ff @(posedge hclk) begin
        if (round_start) begin
            word_cancel_enable  <= cancel_enable;
            word_threshold      <= threshold;
            word_bist_request   <= bist_pending;
            word_copy_token <= snapshot_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot and events
    // ------------------------------------------------------------------------

    // Each count is compared with the copy of the last snapshot taken, which
    // hresetn does not clear, so an event counted around that reset is seen
    // by the first round after it. A fresh snapshot, the first that this
    // side takes after a clk_dsp reset, counts from zero: its nonzero counts
    // are events, and the drop to zero sets none. The copy has no reset; the
    // clk_dsp side marks its snapshots fresh until a round has confirmed one
    // taken, so after both resets at power-up the copy is loaded before it
    // is compared.
    assign changed[0] = snapshot_bin_count != last_bin_count;
    assign changed[1] = snapshot_ecc_corrected != last_ecc_corrected;
    assign changed[2] = snapshot_ecc_double != last_ecc_double;
    assign changed[3] = snapshot_framing_count != last_framing_count;
    assign changed[4] = snapshot_bist_runs != last_bist_runs;
    assign changed[5] = snapshot_bist_refused != last_bist_refused;

    assign nonzero[0] = snapshot_bin_count != 16'd0;
    assign nonzero[1] = snapshot_ecc_corrected != 16'd0;
    assign nonzero[2] = snapshot_ecc_double != 16'd0;
    assign nonzero[3] = snapshot_framing_count != 16'd0;
    assign nonzero[4] = snapshot_bist_runs != 2'd0;
    assign nonzero[5] = snapshot_bist_refused != 8'd0;

    always_ff @(posedge hclk) begin
        if (round_end) begin
            last_bin_count     <= snapshot_bin_count;
            last_ecc_corrected <= snapshot_ecc_corrected;
            last_ecc_double    <= snapshot_ecc_double;
            last_framing_count <= snapshot_framing_count;
            last_bist_runs     <= snapshot_bist_runs;
            last_bist_refused  <= snapshot_bist_refused;
        end
    end

    // The registers read through AHB hold their reset values until the
    // first round after hresetn.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            snapshot_valid      <= 1'b0;
            status_events       <= 6'd0;
            bin_count           <= 16'd0;
            cancel_count        <= 16'd0;
            ecc_corrected_count <= 16'd0;
            ecc_double_count    <= 16'd0;
            framing_count       <= 16'd0;
            bist_done           <= 1'b0;
            bist_fail           <= 1'b0;
            bist_fail_mask      <= 8'd0;
            bist_refused_count  <= 8'd0;
        end else begin
            status_events <= 6'd0;

            if (round_end) begin
                snapshot_valid      <= 1'b1;
                bin_count           <= snapshot_bin_count;
                cancel_count        <= snapshot_cancel_count;
                ecc_corrected_count <= snapshot_ecc_corrected;
                ecc_double_count    <= snapshot_ecc_double;
                framing_count       <= snapshot_framing_count;
                bist_done           <= snapshot_bist_done;
                bist_fail           <= snapshot_bist_fail;
                bist_fail_mask      <= snapshot_bist_fail_mask;
                bist_refused_count  <= snapshot_bist_refused;

                if (snapshot_token) begin
                    status_events <= nonzero;
                end else begin
                    status_events <= changed;
                end
            end
        end
    end

endmodule
