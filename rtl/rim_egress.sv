// ============================================================================
// rim_egress.sv : spectrum readout to the AXI4-Stream output
// ============================================================================

module rim_egress (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         fft_done,
    input  logic [3:0]   exponent0,
    input  logic [3:0]   exponent1,
    input  logic [3:0]   exponent2,
    input  logic [3:0]   exponent3,
    input  logic         bin_cancel,

    output logic         egress_read_enable,
    output logic [7:0]   egress_read_point,
    input  logic [127:0] egress_read_data,
    output logic         spectrum_free,

    output logic [127:0] m_axis_tdata,
    output logic [16:0]  m_axis_tuser,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    output logic         bin_done,
    output logic         clock_enable
);

    // Edges from the edge that raises fft_done to the first edge that samples
    // m_axis_tvalid high. The pending flag, the read request, the macro, the
    // wrapper's register and the output register take 6 of them.
    localparam int DoneToValid = 8;
    localparam int DoneDelay   = DoneToValid - 6;

    // Read data is valid in the cycle after the second edge following the
    // edge that drives the request (macro read edge, then the wrapper's
    // register). Every request in flight has a place in the skid buffer.
    localparam int ReadLatency = 2;
    localparam int SkidDepth   = ReadLatency + 1;
    localparam int Capacity    = SkidDepth + 1;

    logic [DoneDelay-1:0]   done_delay;
    logic                   bin_pending;
    logic                   start;
    logic                   reading;
    logic [7:0]             read_bin;
    logic                   read_last;
    logic                   final_read;
    logic                   issue;
    logic                   handshake;
    logic [2:0]             outstanding;
    logic [2:0]             outstanding_left;
    logic [ReadLatency-1:0] arrive_pipe;
    logic                   arrive;

    logic [127:0]           skid_term [SkidDepth];
    logic [127:0]           skid_head;
    logic [1:0]             skid_write_index;
    logic [1:0]             skid_read_index;
    logic [1:0]             skid_count;
    logic                   skid_push;
    logic                   skid_pop;
    logic                   output_load;
    logic [7:0]             output_bin;
    logic [SkidDepth-1:0]   skid_load;
    logic [SkidDepth-1:0]   skid_clock;
    logic                   output_clock;
    logic                   user_clock;

    // ------------------------------------------------------------------------
    // Bin start
    // ------------------------------------------------------------------------

    // A bin waits until the previous one has left the output, which only
    // happens after backpressure beyond the specification's limit.
    assign start = bin_pending & (outstanding == 3'd0) & ~reading;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_delay  <= '0;
            bin_pending <= 1'b0;
        end else begin
            done_delay <= {done_delay[DoneDelay-2:0], fft_done};

            if (done_delay[DoneDelay-1]) begin
                bin_pending <= 1'b1;
            end else if (start) begin
                bin_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Spectrum reads
    // ------------------------------------------------------------------------

    assign handshake        = m_axis_tvalid & m_axis_tready;
    assign outstanding_left = outstanding - {2'b00, handshake};
    assign issue            = (start | reading) & (outstanding_left < 3'(Capacity));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading            <= 1'b0;
            read_bin           <= 8'd0;
            read_last          <= 1'b0;
            final_read         <= 1'b0;
            egress_read_enable <= 1'b0;
            egress_read_point  <= 8'd0;
            outstanding        <= 3'd0;
            spectrum_free      <= 1'b1;
        end else begin
            egress_read_enable <= issue;
            final_read         <= issue & read_last;
            outstanding        <= outstanding_left + {2'b00, issue};

            if (start) begin
                reading <= 1'b1;
            end else if (issue && read_last) begin
                reading <= 1'b0;
            end

            // Bin k is read at point bitrev8(k)
            if (issue) begin
                egress_read_point <= {read_bin[0], read_bin[1], read_bin[2], read_bin[3],
                                      read_bin[4], read_bin[5], read_bin[6], read_bin[7]};
                read_bin          <= read_bin + 8'd1;
                read_last         <= (read_bin == 8'd254);
            end

            // Free from the edge at which the macros sample the last read
            if (fft_done) begin
                spectrum_free <= 1'b0;
            end else if (final_read) begin
                spectrum_free <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data arrival
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_pipe <= '0;
        end else begin
            arrive_pipe <= {arrive_pipe[ReadLatency-2:0], egress_read_enable};
        end
    end

    assign arrive = arrive_pipe[ReadLatency-1];

    // ------------------------------------------------------------------------
    // Skid buffer and output register
    // ------------------------------------------------------------------------

    assign output_load = (arrive | (skid_count != 2'd0)) & (~m_axis_tvalid | m_axis_tready);
    assign skid_pop    = output_load & (skid_count != 2'd0);
    assign skid_push   = arrive & ~(output_load & (skid_count == 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_write_index <= 2'd0;
            skid_read_index  <= 2'd0;
            skid_count       <= 2'd0;
            m_axis_tvalid    <= 1'b0;
            m_axis_tlast     <= 1'b0;
            output_bin       <= 8'd0;
            bin_done         <= 1'b0;
        end else begin
            if (skid_push) begin
                skid_write_index <= (skid_write_index == 2'(SkidDepth - 1)) ? 2'd0 : skid_write_index + 2'd1;
            end

            if (skid_pop) begin
                skid_read_index <= (skid_read_index == 2'(SkidDepth - 1)) ? 2'd0 : skid_read_index + 2'd1;
            end

            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

            if (output_load) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tlast  <= (output_bin == 8'd255);
                output_bin    <= output_bin + 8'd1;
            end else if (handshake) begin
                m_axis_tvalid <= 1'b0;
                m_axis_tlast  <= 1'b0;
            end

            bin_done <= handshake & m_axis_tlast;
        end
    end

    // ------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------

    // Each register group has its own clock gate in place of 128 hold muxes
    for (genvar i = 0; i < SkidDepth; i++) begin : g_skid
        assign skid_load[i] = skid_push & (skid_write_index == 2'(i));

        rim_clock_gate u_cg_skid (
            .clk         (gclk),
            .enable      (skid_load[i]),
            .test_enable (scan_en),
            .gated_clock (skid_clock[i])
        );

        logic [127:0] data;

        always_ff @(posedge skid_clock[i]) begin
            data <= egress_read_data;
        end

        assign skid_term[i] = (skid_read_index == 2'(i)) ? data : '0;
    end

    always_comb begin
        skid_head = '0;
        for (int i = 0; i < SkidDepth; i++) begin
            skid_head = skid_head | skid_term[i];
        end
    end

    rim_clock_gate u_cg_output (
        .clk         (gclk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (skid_count != 2'd0) begin
            m_axis_tdata <= skid_head;
        end else begin
            m_axis_tdata <= egress_read_data;
        end
    end

    rim_clock_gate u_cg_user (
        .clk         (gclk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clock (user_clock)
    );

    always_ff @(posedge user_clock) begin
        m_axis_tuser <= {bin_cancel, exponent3, exponent2, exponent1, exponent0};
    end

    assign clock_enable = start | reading | (outstanding != 3'd0);

endmodule
