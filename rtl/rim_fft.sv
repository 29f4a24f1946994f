// ============================================================================
// rim_fft.sv : radix-2 DIF FFT engine with bank-interleaved memory
// ============================================================================

module rim_fft (
    input  logic         clk,
    input  logic         gclk,
    input  logic         rst_n,

    input  logic         start,
    input  logic         slot,
    input  logic         cancel_in,
    input  logic         spectrum_free,
    input  logic         bist_active,

    input  logic         slot_write_enable,
    input  logic         slot_write_bank,
    input  logic [8:0]   slot_write_address,
    input  logic [31:0]  slot_write_data,
    input  logic         projection_slot,

    input  logic         egress_read_enable,
    input  logic [7:0]   egress_read_point,
    output logic [127:0] egress_read_data,

    output logic         busy,
    output logic         cycles_left_le_1440,
    output logic         in_last_stage,
    output logic         done,
    output logic [3:0]   exponent0,
    output logic [3:0]   exponent1,
    output logic [3:0]   exponent2,
    output logic [3:0]   exponent3,
    output logic         bin_cancel,
    output logic         clock_enable,

    output logic         fw0_a_men,
    output logic         fw0_a_wen,
    output logic         fw0_a_ren,
    output logic [8:0]   fw0_a_addr,
    output logic [31:0]  fw0_a_din,
    input  logic [31:0]  fw0_dout_a_q,
    output logic         fw0_b_men,
    output logic         fw0_b_wen,
    output logic         fw0_b_ren,
    output logic [8:0]   fw0_b_addr,
    output logic [31:0]  fw0_b_din,

    output logic         fw1_a_men,
    output logic         fw1_a_wen,
    output logic         fw1_a_ren,
    output logic [8:0]   fw1_a_addr,
    output logic [31:0]  fw1_a_din,
    input  logic [31:0]  fw1_dout_a_q,
    output logic         fw1_b_men,
    output logic         fw1_b_wen,
    output logic         fw1_b_ren,
    output logic [8:0]   fw1_b_addr,
    output logic [31:0]  fw1_b_din,

    output logic         fw2_a_men,
    output logic         fw2_a_wen,
    output logic         fw2_a_ren,
    output logic [8:0]   fw2_a_addr,
    output logic [31:0]  fw2_a_din,
    input  logic [31:0]  fw2_dout_a_q,
    output logic         fw2_b_men,
    output logic         fw2_b_wen,
    output logic         fw2_b_ren,
    output logic [8:0]   fw2_b_addr,
    output logic [31:0]  fw2_b_din,

    output logic         fw3_a_men,
    output logic         fw3_a_wen,
    output logic         fw3_a_ren,
    output logic [8:0]   fw3_a_addr,
    output logic [31:0]  fw3_a_din,
    input  logic [31:0]  fw3_dout_a_q,
    output logic         fw3_b_men,
    output logic         fw3_b_wen,
    output logic         fw3_b_ren,
    output logic [8:0]   fw3_b_addr,
    output logic [31:0]  fw3_b_din,

    output logic         sp0_a_men,
    output logic         sp0_a_wen,
    output logic         sp0_a_ren,
    output logic [8:0]   sp0_a_addr,
    output logic [31:0]  sp0_a_din,
    input  logic [31:0]  sp0_dout_a_q,
    output logic         sp0_b_men,
    output logic         sp0_b_wen,
    output logic         sp0_b_ren,
    output logic [8:0]   sp0_b_addr,
    output logic [31:0]  sp0_b_din,
    input  logic [31:0]  sp0_dout_b_q,

    output logic         sp1_a_men,
    output logic         sp1_a_wen,
    output logic         sp1_a_ren,
    output logic [8:0]   sp1_a_addr,
    output logic [31:0]  sp1_a_din,
    input  logic [31:0]  sp1_dout_a_q,
    output logic         sp1_b_men,
    output logic         sp1_b_wen,
    output logic         sp1_b_ren,
    output logic [8:0]   sp1_b_addr,
    output logic [31:0]  sp1_b_din,
    input  logic [31:0]  sp1_dout_b_q
);

    // Schedule counts, count n is held in the (n + 1)th cycle after the start edge
    localparam logic [12:0] LastStageCount = 13'd3584;
    localparam logic [12:0] NearEndCount   = 13'd2758;
    localparam logic [12:0] DoneCount      = 13'd4198;
    localparam logic [12:0] EndCount       = 13'd4199;

    localparam int PipelineDepth = 6;

    logic        accept;
    logic [12:0] schedule_count;
    logic        issue_phase;
    logic        spectrum_wait;
    logic        issue;
    logic        fft_slot;
    logic        cancel_held;

    logic [2:0]  issue_stage;
    logic [1:0]  issue_channel;
    logic [6:0]  issue_butterfly;
    logic [8:0]  issue_address0;
    logic [8:0]  issue_address1;
    logic        issue_swap;

    logic [1:0]  read_enable;
    logic [8:0]  read_address0;
    logic [8:0]  read_address1;

    logic [PipelineDepth-1:0] valid;
    logic [2:0]  tag_stage     [PipelineDepth];
    logic [1:0]  tag_channel   [PipelineDepth];
    logic [6:0]  tag_butterfly [PipelineDepth];
    logic        tag_swap      [PipelineDepth];

    logic [31:0] bank0_data;
    logic [31:0] bank1_data;
    logic [31:0] low_data;
    logic [31:0] high_data;
    logic [6:0]  twiddle_index;
    logic [31:0] low_result;
    logic [31:0] high_result;

    logic        result_spectrum;
    logic [8:0]  result_address0;
    logic [8:0]  result_address1;
    logic        result_swap;

    logic [1:0]  fw_write_enable;
    logic [1:0]  sp_write_enable;
    logic [8:0]  write_address0;
    logic [8:0]  write_address1;
    logic [31:0] write_data0;
    logic [31:0] write_data1;

    logic [3:0]  projection_write_enable;
    logic [8:0]  projection_address;
    logic [31:0] projection_data;

    logic [1:0]  block_shift       [4];
    logic [3:0]  exponent_sum      [4];
    logic [1:0]  projection_range  [2][4];
    logic [1:0]  written_range;
    logic [1:0]  pass_range;
    logic [1:0]  pass_range_next;
    logic [1:0]  pass_shift;
    logic        monitor_valid;
    logic        monitor_last;
    logic [1:0]  monitor_channel;

    // ------------------------------------------------------------------------
    // Block shift decision
    // ------------------------------------------------------------------------

    // Range flags {outside 15 bits, outside 14 bits} from the top three bits of I and Q
    function automatic logic [1:0] word_range(input logic [2:0] real_top, input logic [2:0] imag_top);
        logic outside15;
        logic outside14;
        outside15 = (real_top[2] ^ real_top[1]) | (imag_top[2] ^ imag_top[1]);
        outside14 = outside15 | (real_top[1] ^ real_top[0]) | (imag_top[1] ^ imag_top[0]);
        word_range = {outside15, outside14};
    endfunction

    function automatic logic [1:0] range_shift(input logic [1:0] range);
        range_shift = {range[1], range[0] & ~range[1]};
    endfunction

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    assign accept        = start & ~busy;
    assign issue_phase   = busy & ~schedule_count[12];
    assign spectrum_wait = (schedule_count == LastStageCount) & ~spectrum_free;
    assign issue         = issue_phase & ~spectrum_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy                <= 1'b0;
            schedule_count      <= 13'd0;
            cycles_left_le_1440 <= 1'b0;
            in_last_stage       <= 1'b0;
            done                <= 1'b0;
            fft_slot            <= 1'b0;
            cancel_held         <= 1'b0;
        end else begin
            done <= busy & (schedule_count == DoneCount);

            if (accept) begin
                busy           <= 1'b1;
                schedule_count <= 13'd0;
                fft_slot       <= slot;
                cancel_held    <= cancel_in;
            end else if (busy) begin
                if (!spectrum_wait) begin
                    schedule_count <= schedule_count + 13'd1;
                end

                if (schedule_count == NearEndCount) begin
                    cycles_left_le_1440 <= 1'b1;
                end

                if (issue && schedule_count == LastStageCount) begin
                    in_last_stage <= 1'b1;
                end

                if (schedule_count == EndCount) begin
                    busy                <= 1'b0;
                    cycles_left_le_1440 <= 1'b0;
                    in_last_stage       <= 1'b0;
                end
            end
        end
    end

    // Results of a bin, held from its done pulse to the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent0  <= 4'd0;
            exponent1  <= 4'd0;
            exponent2  <= 4'd0;
            exponent3  <= 4'd0;
            bin_cancel <= 1'b0;
        end else if (busy && schedule_count == DoneCount) begin
            exponent0  <= exponent_sum[0];
            exponent1  <= exponent_sum[1];
            exponent2  <= exponent_sum[2];
            exponent3  <= exponent_sum[3];
            bin_cancel <= cancel_held;
        end
    end

    // ------------------------------------------------------------------------
    // Butterfly issue
    // ------------------------------------------------------------------------

    assign issue_stage     = schedule_count[11:9];
    assign issue_channel   = schedule_count[8:7];
    assign issue_butterfly = schedule_count[6:0];

    rim_fft_address u_read_address (
        .stage     (issue_stage),
        .channel   (issue_channel),
        .butterfly (issue_butterfly),
        .spectrum  (1'b0),
        .address0  (issue_address0),
        .address1  (issue_address1),
        .swap      (issue_swap)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable <= 2'b00;
            valid       <= '0;
        end else begin
            read_enable[0] <= issue & ~fft_slot;
            read_enable[1] <= issue & fft_slot;
            valid          <= {valid[PipelineDepth-2:0], issue};
        end
    end

    always_ff @(posedge gclk) begin
        read_address0    <= issue_address0;
        read_address1    <= issue_address1;
        tag_stage[0]     <= issue_stage;
        tag_channel[0]   <= issue_channel;
        tag_butterfly[0] <= issue_butterfly;
        tag_swap[0]      <= issue_swap;
        for (int i = 1; i < PipelineDepth; i++) begin
            tag_stage[i]     <= tag_stage[i-1];
            tag_channel[i]   <= tag_channel[i-1];
            tag_butterfly[i] <= tag_butterfly[i-1];
            tag_swap[i]      <= tag_swap[i-1];
        end
    end

    // ------------------------------------------------------------------------
    // Butterfly datapath
    // ------------------------------------------------------------------------

    // Read data registered one edge after the macro's read edge, aligned with tag 2
    assign bank0_data = fft_slot ? fw2_dout_a_q : fw0_dout_a_q;
    assign bank1_data = fft_slot ? fw3_dout_a_q : fw1_dout_a_q;
    assign low_data   = tag_swap[2] ? bank1_data : bank0_data;
    assign high_data  = tag_swap[2] ? bank0_data : bank1_data;

    // Twiddle index (a mod h) << s equals the butterfly index shifted by s
    assign twiddle_index = tag_butterfly[3] << tag_stage[3];

    rim_fft_butterfly u_butterfly (
        .gclk          (gclk),
        .low_data      (low_data),
        .high_data     (high_data),
        .block_shift   (block_shift[tag_channel[2]]),
        .twiddle_index (twiddle_index),
        .low_result    (low_result),
        .high_result   (high_result)
    );

    // ------------------------------------------------------------------------
    // Result write
    // ------------------------------------------------------------------------

    assign result_spectrum = (tag_stage[5] == 3'd7);

    rim_fft_address u_write_address (
        .stage     (tag_stage[5]),
        .channel   (tag_channel[5]),
        .butterfly (tag_butterfly[5]),
        .spectrum  (result_spectrum),
        .address0  (result_address0),
        .address1  (result_address1),
        .swap      (result_swap)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fw_write_enable <= 2'b00;
            sp_write_enable <= 2'b00;
        end else begin
            fw_write_enable[0] <= valid[5] & ~result_spectrum & ~fft_slot;
            fw_write_enable[1] <= valid[5] & ~result_spectrum & fft_slot;
            sp_write_enable[0] <= valid[5] & result_spectrum & ~tag_channel[5][1];
            sp_write_enable[1] <= valid[5] & result_spectrum & tag_channel[5][1];
        end
    end

    always_ff @(posedge gclk) begin
        write_address0 <= result_address0;
        write_address1 <= result_address1;
        write_data0    <= result_swap ? high_result : low_result;
        write_data1    <= result_swap ? low_result : high_result;
    end

    // ------------------------------------------------------------------------
    // Projection writes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            projection_write_enable <= 4'b0000;
        end else begin
            for (int m = 0; m < 4; m++) begin
                projection_write_enable[m] <= slot_write_enable
                                              & (projection_slot == m[1])
                                              & (slot_write_bank == m[0]);
            end
        end
    end

    always_ff @(posedge gclk) begin
        projection_address <= slot_write_address;
        projection_data    <= slot_write_data;
    end

    // ------------------------------------------------------------------------
    // Block floating point
    // ------------------------------------------------------------------------

    // Range of the projection's writes into each slot, for stage 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 2; s++) begin
                for (int c = 0; c < 4; c++) begin
                    projection_range[s][c] <= 2'b00;
                end
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                for (int c = 0; c < 4; c++) begin
                    if (accept && slot == s[0]) begin
                        projection_range[s][c] <= 2'b00;
                    end else if (slot_write_enable && projection_slot == s[0] && slot_write_address[8:7] == c[1:0]) begin
                        projection_range[s][c] <= projection_range[s][c] | word_range(slot_write_data[31:29], slot_write_data[15:13]);
                    end
                end
            end
        end
    end

    // Range of each working-memory pass's results, for the next stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            monitor_valid <= 1'b0;
        end else begin
            monitor_valid <= valid[5] & ~result_spectrum;
        end
    end

    always_ff @(posedge gclk) begin
        monitor_last    <= (tag_butterfly[5] == 7'd127);
        monitor_channel <= tag_channel[5];
    end

    assign written_range   = word_range(write_data0[31:29], write_data0[15:13])
                           | word_range(write_data1[31:29], write_data1[15:13]);
    assign pass_range_next = pass_range | written_range;
    assign pass_shift      = range_shift(pass_range_next);

    // A pass's shift is set after its last result and read three passes later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_range <= 2'b00;
            for (int c = 0; c < 4; c++) begin
                block_shift[c]  <= 2'd0;
                exponent_sum[c] <= 4'd0;
            end
        end else if (accept) begin
            pass_range <= 2'b00;
            for (int c = 0; c < 4; c++) begin
                block_shift[c]  <= range_shift(projection_range[slot][c]);
                exponent_sum[c] <= {2'b00, range_shift(projection_range[slot][c])};
            end
        end else if (monitor_valid) begin
            if (monitor_last) begin
                pass_range                    <= 2'b00;
                block_shift[monitor_channel]  <= pass_shift;
                exponent_sum[monitor_channel] <= exponent_sum[monitor_channel] + {2'b00, pass_shift};
            end else begin
                pass_range <= pass_range_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------------

    // The projection's writes are registered here, so its write enable
    // opens the gate as well.
    assign clock_enable = issue_phase | (|valid) | slot_write_enable;

    // ------------------------------------------------------------------------
    // Working memory ports, A reads and B writes
    // ------------------------------------------------------------------------

    assign fw0_a_men  = read_enable[0] & ~bist_active;
    assign fw0_a_wen  = 1'b0;
    assign fw0_a_ren  = read_enable[0] & ~bist_active;
    assign fw0_a_addr = read_address0;
    assign fw0_a_din  = 32'd0;
    assign fw0_b_men  = (fw_write_enable[0] | projection_write_enable[0]) & ~bist_active;
    assign fw0_b_wen  = (fw_write_enable[0] | projection_write_enable[0]) & ~bist_active;
    assign fw0_b_ren  = 1'b0;
    assign fw0_b_addr = fw_write_enable[0] ? write_address0 : projection_address;
    assign fw0_b_din  = fw_write_enable[0] ? write_data0 : projection_data;

    assign fw1_a_men  = read_enable[0] & ~bist_active;
    assign fw1_a_wen  = 1'b0;
    assign fw1_a_ren  = read_enable[0] & ~bist_active;
    assign fw1_a_addr = read_address1;
    assign fw1_a_din  = 32'd0;
    assign fw1_b_men  = (fw_write_enable[0] | projection_write_enable[1]) & ~bist_active;
    assign fw1_b_wen  = (fw_write_enable[0] | projection_write_enable[1]) & ~bist_active;
    assign fw1_b_ren  = 1'b0;
    assign fw1_b_addr = fw_write_enable[0] ? write_address1 : projection_address;
    assign fw1_b_din  = fw_write_enable[0] ? write_data1 : projection_data;

    assign fw2_a_men  = read_enable[1] & ~bist_active;
    assign fw2_a_wen  = 1'b0;
    assign fw2_a_ren  = read_enable[1] & ~bist_active;
    assign fw2_a_addr = read_address0;
    assign fw2_a_din  = 32'd0;
    assign fw2_b_men  = (fw_write_enable[1] | projection_write_enable[2]) & ~bist_active;
    assign fw2_b_wen  = (fw_write_enable[1] | projection_write_enable[2]) & ~bist_active;
    assign fw2_b_ren  = 1'b0;
    assign fw2_b_addr = fw_write_enable[1] ? write_address0 : projection_address;
    assign fw2_b_din  = fw_write_enable[1] ? write_data0 : projection_data;

    assign fw3_a_men  = read_enable[1] & ~bist_active;
    assign fw3_a_wen  = 1'b0;
    assign fw3_a_ren  = read_enable[1] & ~bist_active;
    assign fw3_a_addr = read_address1;
    assign fw3_a_din  = 32'd0;
    assign fw3_b_men  = (fw_write_enable[1] | projection_write_enable[3]) & ~bist_active;
    assign fw3_b_wen  = (fw_write_enable[1] | projection_write_enable[3]) & ~bist_active;
    assign fw3_b_ren  = 1'b0;
    assign fw3_b_addr = fw_write_enable[1] ? write_address1 : projection_address;
    assign fw3_b_din  = fw_write_enable[1] ? write_data1 : projection_data;

    // ------------------------------------------------------------------------
    // Spectrum memory ports, last-stage writes or egress reads
    // ------------------------------------------------------------------------

    assign sp0_a_men  = (sp_write_enable[0] | egress_read_enable) & ~bist_active;
    assign sp0_a_wen  = sp_write_enable[0] & ~bist_active;
    assign sp0_a_ren  = egress_read_enable & ~bist_active;
    assign sp0_a_addr = sp_write_enable[0] ? write_address0 : {1'b0, egress_read_point};
    assign sp0_a_din  = write_data0;
    assign sp0_b_men  = (sp_write_enable[0] | egress_read_enable) & ~bist_active;
    assign sp0_b_wen  = sp_write_enable[0] & ~bist_active;
    assign sp0_b_ren  = egress_read_enable & ~bist_active;
    assign sp0_b_addr = sp_write_enable[0] ? write_address1 : {1'b1, egress_read_point};
    assign sp0_b_din  = write_data1;

    assign sp1_a_men  = (sp_write_enable[1] | egress_read_enable) & ~bist_active;
    assign sp1_a_wen  = sp_write_enable[1] & ~bist_active;
    assign sp1_a_ren  = egress_read_enable & ~bist_active;
    assign sp1_a_addr = sp_write_enable[1] ? write_address0 : {1'b0, egress_read_point};
    assign sp1_a_din  = write_data0;
    assign sp1_b_men  = (sp_write_enable[1] | egress_read_enable) & ~bist_active;
    assign sp1_b_wen  = sp_write_enable[1] & ~bist_active;
    assign sp1_b_ren  = egress_read_enable & ~bist_active;
    assign sp1_b_addr = sp_write_enable[1] ? write_address1 : {1'b1, egress_read_point};
    assign sp1_b_din  = write_data1;

    // Channels {3, 2, 1, 0} of one point
    assign egress_read_data = {sp1_dout_b_q, sp1_dout_a_q, sp0_dout_b_q, sp0_dout_a_q};

endmodule
