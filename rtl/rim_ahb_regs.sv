// ============================================================================
// rim_ahb_regs.sv : AHB-Lite slave and register file
// ============================================================================

module rim_ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite. The byte offset, the NONSEQ and SEQ distinction and
    // hwdata[31:16] are not used by any register.
    input  logic        hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    // Crossing
    output logic        cancel_enable,
    output logic [15:0] threshold,
    output logic        config_write,
    output logic        bist_start_write,
    input  logic        config_busy,
    input  logic        dsp_in_reset,

    input  logic [15:0] bin_count,
    input  logic [15:0] cancel_count,
    input  logic [15:0] ecc_corrected_count,
    input  logic [15:0] ecc_double_count,
    input  logic [15:0] framing_count,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [7:0]  bist_fail_mask,
    input  logic [7:0]  bist_refused_count,
    input  logic [5:0]  status_events
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0] AddressId         = 10'h000;
    localparam logic [9:0] AddressControl    = 10'h001;
    localparam logic [9:0] AddressThreshold  = 10'h002;
    localparam logic [9:0] AddressBist       = 10'h003;
    localparam logic [9:0] AddressStatus     = 10'h004;
    localparam logic [9:0] AddressIrqEnable  = 10'h005;
    localparam logic [9:0] AddressBins       = 10'h006;
    localparam logic [9:0] AddressCancels    = 10'h007;
    localparam logic [9:0] AddressEcc        = 10'h008;
    localparam logic [9:0] AddressFraming    = 10'h009;
    localparam logic [9:0] AddressBistResult = 10'h00A;

    localparam logic [31:0] BlockId = 32'h52494D01;

    logic        transfer;
    logic        write_phase;
    logic [9:0]  write_address;
    logic        data_first;
    logic        config_address;
    logic        write_enable;

    logic        cancel_enable_next;
    logic [15:0] threshold_next;
    logic [5:0]  status;
    logic [5:0]  status_next;
    logic [5:0]  irq_enable;
    logic [5:0]  irq_enable_next;
    logic [31:0] read_data;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    assign transfer       = hsel & htrans[1] & hready;
    assign config_address = (haddr[11:2] == AddressControl) | (haddr[11:2] == AddressThreshold)
                          | (haddr[11:2] == AddressBist);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_phase   <= 1'b0;
            write_address <= 10'd0;
            data_first    <= 1'b0;
            hreadyout     <= 1'b1;
        end else begin
            data_first <= hready;

            if (hready) begin
                write_phase   <= transfer & hwrite & (hsize == 3'd2);
                write_address <= haddr[11:2];
            end

            // Configuration writes wait for a round of the crossing. The
            // crossing sees the write one edge after the data phase starts.
            if (transfer && hwrite && hsize == 3'd2 && config_address && !dsp_in_reset) begin
                hreadyout <= 1'b0;
            end else if (!hreadyout && !data_first) begin
                hreadyout <= ~config_busy;
            end
        end
    end

    assign hresp = 1'b0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // Writes take effect at the end of the first data-phase cycle
    assign write_enable     = write_phase & data_first;
    assign config_write     = write_enable & ((write_address == AddressControl)
                            | (write_address == AddressThreshold) | (write_address == AddressBist));
    assign bist_start_write = write_enable & (write_address == AddressBist) & hwdata[0];

    always_comb begin
        cancel_enable_next = cancel_enable;
        threshold_next     = threshold;
        irq_enable_next    = irq_enable;
        status_next        = status | status_events;

        if (write_enable) begin
            case (write_address)
                AddressControl:   cancel_enable_next = hwdata[0];
                AddressThreshold: threshold_next     = hwdata[15:0];
                AddressIrqEnable: irq_enable_next    = hwdata[5:0];
                AddressStatus:    status_next        = (status & ~hwdata[5:0]) | status_events;
                default:          ;
            endcase
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cancel_enable <= 1'b1;
            threshold     <= 16'hC000;
            status        <= 6'd0;
            irq_enable    <= 6'd0;
            irq           <= 1'b0;
        end else begin
            cancel_enable <= cancel_enable_next;
            threshold     <= threshold_next;
            status        <= status_next;
            irq_enable    <= irq_enable_next;
            irq           <= |(status_next & irq_enable_next);
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // The read mux takes the registers' next values, so a read straight
    // after a write returns the written value.
    always_comb begin
        case (haddr[11:2])
            AddressId:         read_data = BlockId;
            AddressControl:    read_data = {31'd0, cancel_enable_next};
            AddressThreshold:  read_data = {16'd0, threshold_next};
            AddressStatus:     read_data = {26'd0, status_next};
            AddressIrqEnable:  read_data = {26'd0, irq_enable_next};
            AddressBins:       read_data = {16'd0, bin_count};
            AddressCancels:    read_data = {16'd0, cancel_count};
            AddressEcc:        read_data = {ecc_double_count, ecc_corrected_count};
            AddressFraming:    read_data = {16'd0, framing_count};
            AddressBistResult: read_data = {8'd0, bist_refused_count, bist_fail_mask, 6'd0, bist_fail, bist_done};
            default:           read_data = 32'd0;
        endcase
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (transfer && !hwrite) begin
            hrdata <= read_data;
        end
    end

endmodule
