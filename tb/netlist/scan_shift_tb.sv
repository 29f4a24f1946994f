// ============================================================================
// scan_shift_tb.sv : scan chain flush of the rim netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real HALF_PERIOD = 20.0;

    logic         clk_dsp = 1'b1;
    logic         hclk    = 1'b1;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;

    logic [7:0]   patterns [0:65535];
    string        pattern_file;
    int           cycles;

    // Shift mode, resets released, functional inputs idle
    rim dut (
        .s_axis_tdata  (112'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (),
        .m_axis_tdata  (),
        .m_axis_tuser  (),
        .m_axis_tvalid (),
        .m_axis_tlast  (),
        .m_axis_tready (1'b0),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (12'd0),
        .htrans        (2'd0),
        .hwrite        (1'b0),
        .hsize         (3'd0),
        .hburst        (3'd0),
        .hprot         (4'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (),
        .hreadyout     (),
        .hresp         (),
        .irq           (),
        .clk_dsp       (clk_dsp),
        .rst_dsp_n     (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .bist_start    (1'b0),
        .bist_done     (),
        .bist_fail     ()
    );

    // Both clocks at 40 ns, in phase
    always #(HALF_PERIOD) clk_dsp = ~clk_dsp;
    always #(HALF_PERIOD) hclk = ~hclk;

    // Sample each output and drive the next bit at the falling edge
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
            $fatal(1, "scan_shift_tb needs +cycles and +patterns");
        end
        $readmemb(pattern_file, patterns, 0, cycles - 1);
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            @(negedge clk_dsp);
            $display("SCAN %0d %b", cycle, scan_out);
            if (cycle < cycles) begin
                scan_in = patterns[cycle];
            end
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
