// ============================================================================
// rim_cdc_dsp.sv : clk_dsp half, previous confirmation rule (mutant)
// ============================================================================

// The crossing as it stood before the copy token, with today's port names.
// The snapshot confirmation can be cleared by hresetn after the snapshot was
// taken, so status_after_reset_tb must fail on it.

module rim_cdc_dsp (
    input  logic        clk,
    input  logic        rst_n,

    // Handshake with the hclk half
    input  logic        request,
    output logic        acknowledge,
    input  logic        word_cancel_enable,
    input  logic [15:0] word_threshold,
    input  logic        word_bist_request,
    input  logic        word_copy_token,

    output logic [15:0] snapshot_bin_count,
    output logic [15:0] snapshot_cancel_count,
    output logic [15:0] snapshot_ecc_corrected,
    output logic [15:0] snapshot_ecc_double,
    output logic [15:0] snapshot_framing_count,
    output logic        snapshot_bist_done,
    output logic        snapshot_bist_fail,
    output logic [7:0]  snapshot_bist_fail_mask,
    output logic [7:0]  snapshot_bist_refused,
    output logic [1:0]  snapshot_bist_runs,
    output logic        snapshot_token,

    // Configuration for the datapath
    output logic        cancel_enable,
    output logic [15:0] threshold,
    output logic        bist_request,

    // Events and results of the units
    input  logic        bin_output,
    input  logic        bin_cancelled,
    input  logic        ecc_corrected,
    input  logic        ecc_double,
    input  logic        framing_error,
    input  logic        bist_finished,
    input  logic        bist_refused,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [7:0]  bist_fail_mask
);

    logic        request_seen;
    logic [1:0]  settle_count;
    logic        capture;
    logic        fresh;
    logic        fresh_kept;
    logic        captured;

    logic [15:0] bin_count;
    logic [15:0] cancel_count;
    logic [15:0] ecc_corrected_count;
    logic [15:0] ecc_double_count;
    logic [15:0] framing_count;
    logic [7:0]  bist_refused_count;
    logic [1:0]  bist_runs;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    rim_sync2 u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // After a reset the request is ignored for four cycles. The hclk side
    // may still lower and raise it in answer to an acknowledge that the reset
    // cut short, and the word must not be captured while it changes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
        end else if (settle_count != 2'd3) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    assign capture = request_seen & ~acknowledge & (settle_count == 2'd3);

    // Snapshots are fresh, counting from zero since the reset, until a round
    // confirms that the hclk side took one of them: its word says that it
    // took the snapshot of the round before, and that round's capture came
    // after the reset. A snapshot lost to hresetn before the hclk side took
    // it therefore leaves the next one fresh.
    assign fresh_kept = fresh & ~(word_copy_token & captured);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge   <= 1'b0;
            fresh         <= 1'b1;
            captured      <= 1'b0;
            cancel_enable <= 1'b1;
            threshold     <= 16'hC000;
            bist_request  <= 1'b0;
        end else begin
            bist_request <= capture & word_bist_request;

            if (capture) begin
                acknowledge   <= 1'b1;
                fresh         <= fresh_kept;
                captured      <= 1'b1;
                cancel_enable <= word_cancel_enable;
                threshold     <= word_threshold;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // The snapshot has no reset, so it stays stable for the hclk side even
    // when a reset here cuts the acknowledge short.
    always_ff @(posedge clk) begin
        if (capture) begin
            snapshot_bin_count      <= bin_count;
            snapshot_cancel_count   <= cancel_count;
            snapshot_ecc_corrected  <= ecc_corrected_count;
            snapshot_ecc_double     <= ecc_double_count;
            snapshot_framing_count  <= framing_count;
            snapshot_bist_done      <= bist_done;
            snapshot_bist_fail      <= bist_fail;
            snapshot_bist_fail_mask <= bist_fail_mask;
            snapshot_bist_refused   <= bist_refused_count;
            snapshot_bist_runs      <= bist_runs;
            snapshot_token          <= fresh_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_count           <= 16'd0;
            cancel_count        <= 16'd0;
            ecc_corrected_count <= 16'd0;
            ecc_double_count    <= 16'd0;
            framing_count       <= 16'd0;
            bist_refused_count  <= 8'd0;
            bist_runs           <= 2'd0;
        end else begin
            bin_count           <= bin_count + {15'd0, bin_output};
            cancel_count        <= cancel_count + {15'd0, bin_cancelled};
            ecc_corrected_count <= ecc_corrected_count + {15'd0, ecc_corrected};
            ecc_double_count    <= ecc_double_count + {15'd0, ecc_double};
            framing_count       <= framing_count + {15'd0, framing_error};
            bist_refused_count  <= bist_refused_count + {7'd0, bist_refused};
            bist_runs           <= bist_runs + {1'b0, bist_finished};
        end
    end

endmodule
