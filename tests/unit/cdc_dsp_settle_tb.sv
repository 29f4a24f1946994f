// ============================================================================
// cdc_dsp_settle_tb.sv : unit bench of the clk_dsp half's settle wait
// ============================================================================

// The settle wait is not visible at the block's ports at the specified
// clocks, so it is held to its edge count here, on the unit alone.

`timescale 1ns / 1ps

module cdc_dsp_settle_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        request = 1'b0;
    logic        acknowledge;
    logic [15:0] word_threshold = 16'h1234;
    logic        cancel_enable;
    logic [15:0] threshold;
    logic        bist_request;
    integer      failures = 0;

    rim_cdc_dsp dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .request                 (request),
        .acknowledge             (acknowledge),
        .word_cancel_enable      (1'b0),
        .word_threshold          (word_threshold),
        .word_bist_request       (1'b0),
        .word_copy_token         (1'b0),
        .snapshot_bin_count      (),
        .snapshot_cancel_count   (),
        .snapshot_ecc_corrected  (),
        .snapshot_ecc_double     (),
        .snapshot_framing_count  (),
        .snapshot_bist_done      (),
        .snapshot_bist_fail      (),
        .snapshot_bist_fail_mask (),
        .snapshot_bist_refused   (),
        .snapshot_bist_runs      (),
        .snapshot_token          (),
        .cancel_enable           (cancel_enable),
        .threshold               (threshold),
        .bist_request            (bist_request),
        .bin_output              (1'b0),
        .bin_cancelled           (1'b0),
        .ecc_corrected           (1'b0),
        .ecc_double              (1'b0),
        .framing_error           (1'b0),
        .bist_finished           (1'b0),
        .bist_refused            (1'b0),
        .bist_done               (1'b0),
        .bist_fail               (1'b0),
        .bist_fail_mask          (8'd0)
    );

    always #5 clk = ~clk;

    // Checks the acknowledge and the datapath's configuration one time unit
    // after clk edge number `edge_number` since rst_n rose
    task automatic expect_state(input integer edge_number, input logic ack_expected,
                                input logic [15:0] threshold_expected, input logic cancel_expected);
        if (acknowledge !== ack_expected || threshold !== threshold_expected
                || cancel_enable !== cancel_expected) begin
            $display("FAIL edge %0d after reset: acknowledge %b threshold %h cancel_enable %b, expected %b %h %b",
                     edge_number, acknowledge, threshold, cancel_enable, ack_expected,
                     threshold_expected, cancel_expected);
            failures = failures + 1;
        end
    endtask

    // One reset with the request high throughout; the word is changed to
    // `late_word` after edge `change_edge` (0 for no change)
    task automatic settle_round(input integer change_edge, input logic [15:0] late_word);
        integer edge_number;
        rst_n = 1'b0;
        request = 1'b1;
        word_threshold = 16'h1234;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        for (edge_number = 1; edge_number <= 6; edge_number = edge_number + 1) begin
            @(posedge clk);
            #1;
            if (edge_number < 4) begin
                expect_state(edge_number, 1'b0, 16'hC000, 1'b1);
            end else begin
                expect_state(edge_number, 1'b1, (change_edge != 0) ? late_word : 16'h1234, 1'b0);
            end
            if (edge_number == change_edge) begin
                word_threshold = late_word;
            end
        end
    endtask

    initial begin
        settle_round(0, 16'h0000);
        settle_round(3, 16'hBEEF);
        settle_round(2, 16'h5A5A);
        if (failures == 0) begin
            $display("PASS cdc_dsp_settle_tb: capture at the fourth clk edge after reset, in 3 resets");
        end else begin
            $display("FAIL cdc_dsp_settle_tb: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
