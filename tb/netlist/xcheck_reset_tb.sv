// ============================================================================
// xcheck_reset_tb.sv : four-state reset check of the rim netlist
// ============================================================================

`timescale 1ns/1ps

module xcheck_reset_tb;

    localparam real DSP_PERIOD  = 8.333;
    localparam real HCLK_PERIOD = 10.0;
    localparam int  CYCLES      = 200;

    // Register reset values, interface specification section 4
    localparam logic [31:0] IdValue     = 32'h52494D01;
    localparam logic [31:0] StatusValue = 32'h00000000;

    logic          clk_dsp   = 1'b0;
    logic          hclk      = 1'b0;
    logic          rst_dsp_n = 1'b1;
    logic          hresetn   = 1'b1;

    logic          hsel   = 1'b0;
    logic [11:0]   haddr  = 12'd0;
    logic [1:0]    htrans = 2'd0;
    logic [2:0]    hsize  = 3'd0;

    wire           s_axis_tready;
    wire  [127:0]  m_axis_tdata;
    wire  [16:0]   m_axis_tuser;
    wire           m_axis_tvalid;
    wire           m_axis_tlast;
    wire  [31:0]   hrdata;
    wire           hreadyout;
    wire           hresp;
    wire           irq;
    wire           bist_done;
    wire           bist_fail;

    // Functional mode, inputs idle
    rim dut (
        .s_axis_tdata  (112'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (1'b0),
        .hsize         (hsize),
        .hburst        (3'd0),
        .hprot         (4'd0),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .irq           (irq),
        .clk_dsp       (clk_dsp),
        .rst_dsp_n     (rst_dsp_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (),
        .bist_start    (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    always #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // ========================================================================
    // Output checks
    // ========================================================================

    localparam int SIGNALS = 10;

    bit       dsp_checking  = 1'b0;
    bit       hclk_checking = 1'b0;
    int       dsp_cycles    = 0;
    int       hclk_cycles   = 0;
    string    names [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "bist_done", "bist_fail",
                                  "hreadyout", "hresp", "irq", "m_axis_tdata", "m_axis_tuser"};
    int       samples [SIGNALS];
    int       unknown [SIGNALS];
    realtime  first_unknown [SIGNALS];

    task automatic sample(input int index, input logic [127:0] value);
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index]++;
        end
    endtask

    // The stream data and TUSER may be unknown while no beat is offered
    always @(negedge clk_dsp) begin
        if (dsp_checking) begin
            dsp_cycles += rst_dsp_n;
            sample(0, s_axis_tready);
            sample(1, m_axis_tvalid);
            sample(2, m_axis_tlast);
            sample(3, bist_done);
            sample(4, bist_fail);
            if (m_axis_tvalid !== 1'b0) begin
                sample(8, m_axis_tdata);
                sample(9, m_axis_tuser);
            end
        end
    end

    always @(negedge hclk) begin
        if (hclk_checking) begin
            hclk_cycles += hresetn;
            sample(5, hreadyout);
            sample(6, hresp);
            sample(7, irq);
        end
    end

    // ========================================================================
    // AHB-Lite reads
    // ========================================================================

    task automatic ahb_read(input string name, input logic [11:0] address, input logic [31:0] expected);
        int waits;
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hsize  = 3'd2;
        @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = 12'd0;
        waits  = 0;
        @(posedge hclk);
        while (hreadyout !== 1'b1 && waits < 40) begin
            waits++;
            @(posedge hclk);
        end
        $display("XCHECK READ %s %h %h %h %0d", name, address, hrdata, expected, waits);
        #1;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    // Each reset is held for its minimum length from the interface
    // specification, section 5. rst_dsp_n spans two clk_dsp edges, and
    // hresetn spans one hclk edge and is released just after it, as the
    // fabric releases it. Outputs are checked from their own reset onwards.
    initial begin
        realtime dsp_asserted;
        realtime hclk_asserted;
        repeat (4) @(posedge clk_dsp);
        fork
            begin
                @(posedge clk_dsp);
                #1;
                rst_dsp_n    = 1'b0;
                dsp_checking = 1'b1;
                dsp_asserted = $realtime;
                #(2 * DSP_PERIOD);
                rst_dsp_n = 1'b1;
                $display("XCHECK RESET rst_dsp_n %0.3f %0.3f", dsp_asserted, $realtime);
            end
            begin
                @(posedge hclk);
                #1;
                hresetn       = 1'b0;
                hclk_checking = 1'b1;
                hclk_asserted = $realtime;
                @(posedge hclk);
                #1;
                hresetn = 1'b1;
                $display("XCHECK RESET hresetn %0.3f %0.3f", hclk_asserted, $realtime);

                // Address phase in the first hclk cycle after the reset
                ahb_read("ID", 12'h000, IdValue);
                ahb_read("STATUS", 12'h010, StatusValue);
            end
        join

        repeat (CYCLES - 20) @(posedge hclk);
        #1;
        ahb_read("ID", 12'h000, IdValue);
        ahb_read("STATUS", 12'h010, StatusValue);
        wait (dsp_cycles >= CYCLES && hclk_cycles >= CYCLES);
        $display("XCHECK CYCLES %0d %0d", dsp_cycles, hclk_cycles);

        for (int index = 0; index < SIGNALS; index++) begin
            $display("XCHECK SIGNAL %s %0d %0d %0.3f", names[index], samples[index], unknown[index],
                     unknown[index] ? first_unknown[index] : 0.0);
        end
        $display("XCHECK DONE");
        $finish;
    end

endmodule
