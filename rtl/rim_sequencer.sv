// ============================================================================
// rim_sequencer.sv : fixed bin schedule, interlocks and admission
// ============================================================================

module rim_sequencer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bin_admitted,
    input  logic        cb_slot,
    input  logic        ingress_idle,
    output logic        admit,

    input  logic        config_cancel_enable,
    input  logic [15:0] config_threshold,
    output logic        bin_cancel_enable,
    output logic [15:0] bin_threshold,

    output logic        pi_start,
    output logic        projection_start,
    output logic        projection_slot,
    input  logic        projection_busy,

    output logic        fft_start,
    output logic        fft_slot,
    input  logic        fft_busy,
    input  logic        fft_cycles_left_le_1440,
    input  logic        fft_in_last_stage,
    input  logic        spectrum_free,

    input  logic        bin_done,
    input  logic        bin_cancel,
    output logic        bin_cancelled,

    input  logic        bist_busy,
    output logic        datapath_idle
);

    // Cycles after T0, the edge at which a bin's last beat is transferred.
    // Each start pulse is high in the cycle that ends at edge T0 + value. The
    // FFT raises done 4,199 edges after the edge that samples its start, and
    // the egress samples m_axis_tvalid high 8 edges after that, so the FFT
    // start follows from the latency.
    localparam logic [12:0] Latency         = 13'd5648;
    localparam logic [12:0] FftDoneEdges    = 13'd4199;
    localparam logic [12:0] EgressEdges     = 13'd8;
    localparam logic [12:0] PiStart         = 13'd12;
    localparam logic [12:0] ProjectionStart = 13'd392;
    localparam logic [12:0] FftStart        = Latency - FftDoneEdges - EgressEdges;
    localparam logic [12:0] BinPeriod       = 13'd4400;

    logic [12:0] bin_cycle;
    logic        bin_slot;
    logic        fft_due;
    logic        fft_waiting;
    logic        fft_free;
    logic        fft_ready;
    logic [2:0]  bins_in_flight;

    // ------------------------------------------------------------------------
    // Bin schedule
    // ------------------------------------------------------------------------

    // Cycle T0+k holds k, held at BinPeriod between bins and after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_cycle         <= BinPeriod;
            bin_slot          <= 1'b0;
            bin_cancel_enable <= 1'b1;
            bin_threshold     <= 16'hC000;
        end else if (bin_admitted) begin
            bin_cycle         <= 13'd2;
            bin_slot          <= cb_slot;
            bin_cancel_enable <= config_cancel_enable;
            bin_threshold     <= config_threshold;
        end else if (bin_cycle != BinPeriod) begin
            bin_cycle <= bin_cycle + 13'd1;
        end
    end

    assign fft_due  = (bin_cycle == FftStart - 13'd1);
    assign fft_free = ~fft_busy & ~projection_busy;

    // The FFT normally starts on schedule. It waits for a busy engine only
    // after output backpressure beyond the specification's limit.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pi_start         <= 1'b0;
            projection_start <= 1'b0;
            projection_slot  <= 1'b0;
            fft_start        <= 1'b0;
            fft_waiting      <= 1'b0;
            fft_slot         <= 1'b0;
        end else begin
            pi_start         <= (bin_cycle == PiStart - 13'd1);
            projection_start <= (bin_cycle == ProjectionStart - 13'd1);
            fft_start        <= (fft_due | fft_waiting) & fft_free;

            if (bin_cycle == ProjectionStart - 13'd1) begin
                projection_slot <= bin_slot;
            end

            if (fft_due) begin
                fft_slot    <= bin_slot;
                fft_waiting <= ~fft_free;
            end else if (fft_free) begin
                fft_waiting <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Admission of a last beat
    // ------------------------------------------------------------------------

    // The ingress registers s_axis_tready from admit, so admit rises two
    // edges before the earliest transfer.
    assign fft_ready = ~fft_busy
                     | (fft_cycles_left_le_1440 & (fft_in_last_stage | spectrum_free));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            admit <= 1'b0;
        end else begin
            admit <= (bin_cycle >= BinPeriod - 13'd2) & fft_ready & ~bist_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Bins in flight and events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bins_in_flight <= 3'd0;
            bin_cancelled  <= 1'b0;
        end else begin
            bins_in_flight <= bins_in_flight + {2'd0, bin_admitted} - {2'd0, bin_done};
            bin_cancelled  <= bin_done & bin_cancel;
        end
    end

    assign datapath_idle = (bins_in_flight == 3'd0) & ingress_idle;

endmodule
