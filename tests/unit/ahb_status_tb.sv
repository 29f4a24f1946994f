// ============================================================================
// ahb_status_tb.sv : unit bench of STATUS set and clear in one cycle
// ============================================================================

// The block's bench cannot place a STATUS event in the cycle of a write,
// since events arrive through the crossing, so the rule is checked here.

`timescale 1ns / 1ps

module ahb_status_tb;

    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        irq;
    logic [5:0]  status_events = 6'd0;
    integer      failures = 0;

    rim_ahb_regs dut (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hreadyout),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .irq                 (irq),
        .cancel_enable       (),
        .threshold           (),
        .config_write        (),
        .bist_start_write    (),
        .config_busy         (1'b0),
        .dsp_in_reset        (1'b0),
        .bin_count           (16'd0),
        .cancel_count        (16'd0),
        .ecc_corrected_count (16'd0),
        .ecc_double_count    (16'd0),
        .framing_count       (16'd0),
        .bist_done           (1'b0),
        .bist_fail           (1'b0),
        .bist_fail_mask      (8'd0),
        .bist_refused_count  (8'd0),
        .status_events       (status_events)
    );

    always #5 hclk = ~hclk;

    localparam logic [11:0] Status    = 12'h010;
    localparam logic [11:0] IrqEnable = 12'h014;

    // One single-word write. `event_bits` are raised for the one cycle of the
    // data phase, in which the write takes effect.
    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                             input logic [5:0] event_bits);
        @(negedge hclk);
        hsel = 1'b1; haddr = address; htrans = 2'b10; hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0; htrans = 2'b00; hwrite = 1'b0; hwdata = data;
        status_events = event_bits;
        @(negedge hclk);
        status_events = 6'd0;
        hwdata = 32'd0;
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1; haddr = address; htrans = 2'b10; hwrite = 1'b0;
        @(negedge hclk);
        hsel = 1'b0; htrans = 2'b00;
        data = hrdata;
    endtask

    task automatic raise_events(input logic [5:0] event_bits);
        @(negedge hclk);
        status_events = event_bits;
        @(negedge hclk);
        status_events = 6'd0;
    endtask

    task automatic expect_status(input string what, input logic [5:0] expected, input logic irq_expected);
        logic [31:0] data;
        ahb_read(Status, data);
        if (data !== {26'd0, expected} || irq !== irq_expected) begin
            $display("FAIL %s: STATUS %h irq %b, expected %h irq %b", what, data, irq, expected, irq_expected);
            failures = failures + 1;
        end
    endtask

    initial begin
        repeat (2) @(negedge hclk);
        hresetn = 1'b1;
        ahb_write(IrqEnable, 32'h3F, 6'd0);
        expect_status("after reset", 6'h00, 1'b0);

        // Every bit on its own: set, clear with its event, clear alone
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            raise_events(6'd1 << bit_index);
            expect_status($sformatf("bit %0d set by its event", bit_index), 6'd1 << bit_index, 1'b1);
            ahb_write(Status, 32'd1 << bit_index, 6'd1 << bit_index);
            expect_status($sformatf("bit %0d written 1 in its event's cycle", bit_index), 6'd1 << bit_index, 1'b1);
            ahb_write(Status, 32'd0, 6'd0);
            expect_status($sformatf("bit %0d written 0", bit_index), 6'd1 << bit_index, 1'b1);
            ahb_write(Status, 32'd1 << bit_index, 6'd0);
            expect_status($sformatf("bit %0d written 1 alone", bit_index), 6'h00, 1'b0);
        end

        // All bits set; clear all with events on three of them in the
        // write's cycle: those three stay, the others clear
        raise_events(6'h3F);
        expect_status("all set", 6'h3F, 1'b1);
        ahb_write(Status, 32'h3F, 6'h15);
        expect_status("all written 1, events on 0, 2 and 4", 6'h15, 1'b1);
        ahb_write(Status, 32'h15, 6'h00);
        expect_status("rest written 1", 6'h00, 1'b0);

        // An event in the cycle of a write that clears another bit
        raise_events(6'h01);
        ahb_write(Status, 32'h01, 6'h02);
        expect_status("bit 0 cleared, bit 1 set in the same cycle", 6'h02, 1'b1);

        if (failures == 0) begin
            $display("PASS ahb_status_tb: set wins over a clear in the same cycle on every STATUS bit");
        end else begin
            $display("FAIL ahb_status_tb: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
