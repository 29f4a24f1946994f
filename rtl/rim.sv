// ============================================================================
// rim.sv : slow-time interference mitigator top level
// ============================================================================

module rim (
    input  logic [111:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    output logic         s_axis_tready,

    output logic [127:0] m_axis_tdata,
    output logic [16:0]  m_axis_tuser,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,

    input  logic         hclk,
    input  logic         hresetn,
    input  logic         hsel,
    input  logic [11:0]  haddr,
    input  logic [1:0]   htrans,
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    // The register file ignores the burst type and protection
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic [31:0]  hrdata,
    output logic         hreadyout,
    output logic         hresp,
    output logic         irq,

    input  logic         clk_dsp,
    input  logic         rst_dsp_n,
    input  logic         test_mode,
    input  logic         scan_en,
    // The chains are stitched into the netlist after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         bist_start,
    output logic         bist_done,
    output logic         bist_fail
);

    logic         rst_n;

    // Gated clocks
    logic         ingress_gclk;
    logic         covariance_gclk;
    logic         power_iteration_gclk;
    logic         projection_gclk;
    logic         fft_gclk;
    logic         egress_gclk;
    logic         ingress_clock_enable;
    logic         covariance_clock_enable;
    logic         power_iteration_clock_enable;
    logic         projection_clock_enable;
    logic         fft_clock_enable;
    logic         egress_clock_enable;

    // Ingress
    logic         chirp_valid;
    logic         chirp_first;
    logic         chirp_last;
    logic [111:0] chirp_data;
    logic         ingress_write_enable;
    logic [8:0]   ingress_write_address;
    logic [63:0]  ingress_write_data;
    logic         cb_slot;
    logic         bin_admitted;
    logic         framing_error;
    logic         ingress_idle;

    // Covariance
    logic [14:0]  a_diag0;
    logic [14:0]  a_diag1;
    logic [14:0]  a_diag2;
    logic [14:0]  a_diag3;
    logic [14:0]  a_re01;
    logic [14:0]  a_re02;
    logic [14:0]  a_re03;
    logic [14:0]  a_re12;
    logic [14:0]  a_re13;
    logic [14:0]  a_re23;
    logic [14:0]  a_im01;
    logic [14:0]  a_im02;
    logic [14:0]  a_im03;
    logic [14:0]  a_im12;
    logic [14:0]  a_im13;
    logic [14:0]  a_im23;

    // Power iteration
    logic [15:0]  v_re0;
    logic [15:0]  v_re1;
    logic [15:0]  v_re2;
    logic [15:0]  v_re3;
    logic [15:0]  v_im0;
    logic [15:0]  v_im1;
    logic [15:0]  v_im2;
    logic [15:0]  v_im3;
    logic [15:0]  w_re0;
    logic [15:0]  w_re1;
    logic [15:0]  w_re2;
    logic [15:0]  w_re3;
    logic [15:0]  w_im0;
    logic [15:0]  w_im1;
    logic [15:0]  w_im2;
    logic [15:0]  w_im3;
    logic         cancel;
    // The engine's done pulse is checked by the testbench only
    /* verilator lint_off UNUSEDSIGNAL */
    logic         power_iteration_done;
    /* verilator lint_on UNUSEDSIGNAL */

    // Projection
    logic         projection_read_enable;
    logic [8:0]   projection_address;
    logic [63:0]  projection_read_data;
    logic         slot_write_enable;
    logic         slot_write_bank;
    logic [8:0]   slot_write_address;
    logic [31:0]  slot_write_data;
    logic         ecc_corrected;
    logic         ecc_double;
    logic         projection_cancel;
    logic         projection_busy;

    // FFT
    logic         fft_busy;
    logic         fft_cycles_left_le_1440;
    logic         fft_in_last_stage;
    logic         fft_done;
    logic [3:0]   exponent0;
    logic [3:0]   exponent1;
    logic [3:0]   exponent2;
    logic [3:0]   exponent3;
    logic         bin_cancel;
    logic         egress_read_enable;
    logic [7:0]   egress_read_point;
    logic [127:0] egress_read_data;
    logic         spectrum_free;
    logic         bin_done;

    // Sequencer
    logic         admit;
    logic         bin_cancel_enable;
    logic [15:0]  bin_threshold;
    logic         pi_start;
    logic         projection_start;
    logic         projection_slot;
    logic         fft_start;
    logic         fft_slot;
    logic         bin_cancelled;
    logic         datapath_idle;

    // Register file and crossing
    logic         reg_cancel_enable;
    logic [15:0]  reg_threshold;
    logic         config_write;
    logic         bist_start_write;
    logic         config_busy;
    logic         dsp_in_reset;
    logic [15:0]  bin_count;
    logic [15:0]  cancel_count;
    logic [15:0]  ecc_corrected_count;
    logic [15:0]  ecc_double_count;
    logic [15:0]  framing_count;
    logic         status_bist_done;
    logic         status_bist_fail;
    logic [7:0]   status_bist_fail_mask;
    logic [7:0]   bist_refused_count;
    logic [5:0]   status_events;
    logic         request;
    logic         acknowledge;
    logic         word_cancel_enable;
    logic [15:0]  word_threshold;
    logic         word_bist_request;
    logic         word_copy_token;
    logic [15:0]  snapshot_bin_count;
    logic [15:0]  snapshot_cancel_count;
    logic [15:0]  snapshot_ecc_corrected;
    logic [15:0]  snapshot_ecc_double;
    logic [15:0]  snapshot_framing_count;
    logic         snapshot_bist_done;
    logic         snapshot_bist_fail;
    logic [7:0]   snapshot_bist_fail_mask;
    logic [7:0]   snapshot_bist_refused;
    logic [1:0]   snapshot_bist_runs;
    logic         snapshot_token;
    logic         config_cancel_enable;
    logic [15:0]  config_threshold;
    logic         config_bist_request;

    // BIST
    logic         bist_busy;
    logic [7:0]   bist_fail_mask;
    logic         bist_finished;
    logic         bist_refused;
    logic         bist_en;
    logic         bist_men;
    logic         bist_wen;
    logic         bist_ren;
    logic [8:0]   bist_addr;
    logic [63:0]  bist_din;

    // Macro ports
    logic         cb0_men;
    logic [8:0]   cb0_addr;
    logic [63:0]  cb0_dout_q;
    logic [63:0]  cb0_bist_dout;
    logic         cb1_men;
    logic [8:0]   cb1_addr;
    logic [63:0]  cb1_dout_q;
    logic [63:0]  cb1_bist_dout;

    logic         fw0_a_men;
    logic         fw0_a_wen;
    logic         fw0_a_ren;
    logic [8:0]   fw0_a_addr;
    logic [31:0]  fw0_a_din;
    logic [31:0]  fw0_dout_a_q;
    logic         fw0_b_men;
    logic         fw0_b_wen;
    logic         fw0_b_ren;
    logic [8:0]   fw0_b_addr;
    logic [31:0]  fw0_b_din;
    logic [31:0]  fw0_bist_dout;

    logic         fw1_a_men;
    logic         fw1_a_wen;
    logic         fw1_a_ren;
    logic [8:0]   fw1_a_addr;
    logic [31:0]  fw1_a_din;
    logic [31:0]  fw1_dout_a_q;
    logic         fw1_b_men;
    logic         fw1_b_wen;
    logic         fw1_b_ren;
    logic [8:0]   fw1_b_addr;
    logic [31:0]  fw1_b_din;
    logic [31:0]  fw1_bist_dout;

    logic         fw2_a_men;
    logic         fw2_a_wen;
    logic         fw2_a_ren;
    logic [8:0]   fw2_a_addr;
    logic [31:0]  fw2_a_din;
    logic [31:0]  fw2_dout_a_q;
    logic         fw2_b_men;
    logic         fw2_b_wen;
    logic         fw2_b_ren;
    logic [8:0]   fw2_b_addr;
    logic [31:0]  fw2_b_din;
    logic [31:0]  fw2_bist_dout;

    logic         fw3_a_men;
    logic         fw3_a_wen;
    logic         fw3_a_ren;
    logic [8:0]   fw3_a_addr;
    logic [31:0]  fw3_a_din;
    logic [31:0]  fw3_dout_a_q;
    logic         fw3_b_men;
    logic         fw3_b_wen;
    logic         fw3_b_ren;
    logic [8:0]   fw3_b_addr;
    logic [31:0]  fw3_b_din;
    logic [31:0]  fw3_bist_dout;

    logic         sp0_a_men;
    logic         sp0_a_wen;
    logic         sp0_a_ren;
    logic [8:0]   sp0_a_addr;
    logic [31:0]  sp0_a_din;
    logic [31:0]  sp0_dout_a_q;
    logic         sp0_b_men;
    logic         sp0_b_wen;
    logic         sp0_b_ren;
    logic [8:0]   sp0_b_addr;
    logic [31:0]  sp0_b_din;
    logic [31:0]  sp0_dout_b_q;
    logic [31:0]  sp0_bist_dout;

    logic         sp1_a_men;
    logic         sp1_a_wen;
    logic         sp1_a_ren;
    logic [8:0]   sp1_a_addr;
    logic [31:0]  sp1_a_din;
    logic [31:0]  sp1_dout_a_q;
    logic         sp1_b_men;
    logic         sp1_b_wen;
    logic         sp1_b_ren;
    logic [8:0]   sp1_b_addr;
    logic [31:0]  sp1_b_din;
    logic [31:0]  sp1_dout_b_q;
    logic [31:0]  sp1_bist_dout;

    // Port B of the working memories only writes, and no BIST reads port B
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]  fw0_dout_b_q;
    logic [31:0]  fw1_dout_b_q;
    logic [31:0]  fw2_dout_b_q;
    logic [31:0]  fw3_dout_b_q;
    logic [31:0]  fw0_bist_dout_b;
    logic [31:0]  fw1_bist_dout_b;
    logic [31:0]  fw2_bist_dout_b;
    logic [31:0]  fw3_bist_dout_b;
    logic [31:0]  sp0_bist_dout_b;
    logic [31:0]  sp1_bist_dout_b;
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Reset and clock gates
    // ========================================================================

    rim_reset_sync u_reset_sync (
        .clk       (clk_dsp),
        .rst_n_in  (rst_dsp_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n)
    );

    rim_clock_gate cg_ingress (
        .clk         (clk_dsp),
        .enable      (ingress_clock_enable),
        .test_enable (scan_en),
        .gated_clock (ingress_gclk)
    );

    rim_clock_gate cg_covariance (
        .clk         (clk_dsp),
        .enable      (covariance_clock_enable),
        .test_enable (scan_en),
        .gated_clock (covariance_gclk)
    );

    rim_clock_gate cg_power_iteration (
        .clk         (clk_dsp),
        .enable      (power_iteration_clock_enable),
        .test_enable (scan_en),
        .gated_clock (power_iteration_gclk)
    );

    rim_clock_gate cg_projection (
        .clk         (clk_dsp),
        .enable      (projection_clock_enable),
        .test_enable (scan_en),
        .gated_clock (projection_gclk)
    );

    rim_clock_gate cg_fft (
        .clk         (clk_dsp),
        .enable      (fft_clock_enable),
        .test_enable (scan_en),
        .gated_clock (fft_gclk)
    );

    rim_clock_gate cg_egress (
        .clk         (clk_dsp),
        .enable      (egress_clock_enable),
        .test_enable (scan_en),
        .gated_clock (egress_gclk)
    );

    assign scan_out = 8'd0;

    // ========================================================================
    // Datapath
    // ========================================================================

    rim_ingress u_ingress (
        .clk              (clk_dsp),
        .gclk             (ingress_gclk),
        .rst_n            (rst_n),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tready    (s_axis_tready),
        .admit            (admit),
        .bist_busy        (bist_busy),
        .chirp_valid      (chirp_valid),
        .chirp_first      (chirp_first),
        .chirp_last       (chirp_last),
        .chirp_data       (chirp_data),
        .cb_write_enable  (ingress_write_enable),
        .cb_write_address (ingress_write_address),
        .cb_write_data    (ingress_write_data),
        .cb_slot          (cb_slot),
        .bin_admitted     (bin_admitted),
        .framing_error    (framing_error),
        .idle             (ingress_idle),
        .clock_enable     (ingress_clock_enable)
    );

    rim_covariance u_covariance (
        .clk          (clk_dsp),
        .gclk         (covariance_gclk),
        .rst_n        (rst_n),
        .chirp_valid  (chirp_valid),
        .chirp_first  (chirp_first),
        .chirp_last   (chirp_last),
        .chirp_data   (chirp_data),
        .a_diag0      (a_diag0),
        .a_diag1      (a_diag1),
        .a_diag2      (a_diag2),
        .a_diag3      (a_diag3),
        .a_re01       (a_re01),
        .a_re02       (a_re02),
        .a_re03       (a_re03),
        .a_re12       (a_re12),
        .a_re13       (a_re13),
        .a_re23       (a_re23),
        .a_im01       (a_im01),
        .a_im02       (a_im02),
        .a_im03       (a_im03),
        .a_im12       (a_im12),
        .a_im13       (a_im13),
        .a_im23       (a_im23),
        .clock_enable (covariance_clock_enable)
    );

    rim_power_iteration u_power_iteration (
        .clk           (clk_dsp),
        .gclk          (power_iteration_gclk),
        .rst_n         (rst_n),
        .start         (pi_start),
        .a_diag0       (a_diag0),
        .a_diag1       (a_diag1),
        .a_diag2       (a_diag2),
        .a_diag3       (a_diag3),
        .a_re01        (a_re01),
        .a_re02        (a_re02),
        .a_re03        (a_re03),
        .a_re12        (a_re12),
        .a_re13        (a_re13),
        .a_re23        (a_re23),
        .a_im01        (a_im01),
        .a_im02        (a_im02),
        .a_im03        (a_im03),
        .a_im12        (a_im12),
        .a_im13        (a_im13),
        .a_im23        (a_im23),
        .cancel_enable (bin_cancel_enable),
        .threshold     (bin_threshold),
        .v_re0         (v_re0),
        .v_re1         (v_re1),
        .v_re2         (v_re2),
        .v_re3         (v_re3),
        .v_im0         (v_im0),
        .v_im1         (v_im1),
        .v_im2         (v_im2),
        .v_im3         (v_im3),
        .w_re0         (w_re0),
        .w_re1         (w_re1),
        .w_re2         (w_re2),
        .w_re3         (w_re3),
        .w_im0         (w_im0),
        .w_im1         (w_im1),
        .w_im2         (w_im2),
        .w_im3         (w_im3),
        .cancel        (cancel),
        .done          (power_iteration_done),
        .clock_enable  (power_iteration_clock_enable)
    );

    rim_projection u_projection (
        .clk                (clk_dsp),
        .gclk               (projection_gclk),
        .rst_n              (rst_n),
        .start              (projection_start),
        .v_re               ({v_re3, v_re2, v_re1, v_re0}),
        .v_im               ({v_im3, v_im2, v_im1, v_im0}),
        .w_re               ({w_re3, w_re2, w_re1, w_re0}),
        .w_im               ({w_im3, w_im2, w_im1, w_im0}),
        .cancel             (cancel),
        .cb_read_enable     (projection_read_enable),
        .cb_address         (projection_address),
        .cb_data            (projection_read_data),
        .slot_write_enable  (slot_write_enable),
        .slot_write_bank    (slot_write_bank),
        .slot_write_address (slot_write_address),
        .slot_write_data    (slot_write_data),
        .ecc_corrected      (ecc_corrected),
        .ecc_double         (ecc_double),
        .cancel_out         (projection_cancel),
        .busy               (projection_busy),
        .clock_enable       (projection_clock_enable)
    );

    rim_fft u_fft (
        .clk                 (clk_dsp),
        .gclk                (fft_gclk),
        .rst_n               (rst_n),
        .start               (fft_start),
        .slot                (fft_slot),
        .cancel_in           (projection_cancel),
        .spectrum_free       (spectrum_free),
        .bist_active         (bist_busy),
        .slot_write_enable   (slot_write_enable),
        .slot_write_bank     (slot_write_bank),
        .slot_write_address  (slot_write_address),
        .slot_write_data     (slot_write_data),
        .projection_slot     (projection_slot),
        .egress_read_enable  (egress_read_enable),
        .egress_read_point   (egress_read_point),
        .egress_read_data    (egress_read_data),
        .busy                (fft_busy),
        .cycles_left_le_1440 (fft_cycles_left_le_1440),
        .in_last_stage       (fft_in_last_stage),
        .done                (fft_done),
        .exponent0           (exponent0),
        .exponent1           (exponent1),
        .exponent2           (exponent2),
        .exponent3           (exponent3),
        .bin_cancel          (bin_cancel),
        .clock_enable        (fft_clock_enable),
        .fw0_a_men           (fw0_a_men),
        .fw0_a_wen           (fw0_a_wen),
        .fw0_a_ren           (fw0_a_ren),
        .fw0_a_addr          (fw0_a_addr),
        .fw0_a_din           (fw0_a_din),
        .fw0_dout_a_q        (fw0_dout_a_q),
        .fw0_b_men           (fw0_b_men),
        .fw0_b_wen           (fw0_b_wen),
        .fw0_b_ren           (fw0_b_ren),
        .fw0_b_addr          (fw0_b_addr),
        .fw0_b_din           (fw0_b_din),
        .fw1_a_men           (fw1_a_men),
        .fw1_a_wen           (fw1_a_wen),
        .fw1_a_ren           (fw1_a_ren),
        .fw1_a_addr          (fw1_a_addr),
        .fw1_a_din           (fw1_a_din),
        .fw1_dout_a_q        (fw1_dout_a_q),
        .fw1_b_men           (fw1_b_men),
        .fw1_b_wen           (fw1_b_wen),
        .fw1_b_ren           (fw1_b_ren),
        .fw1_b_addr          (fw1_b_addr),
        .fw1_b_din           (fw1_b_din),
        .fw2_a_men           (fw2_a_men),
        .fw2_a_wen           (fw2_a_wen),
        .fw2_a_ren           (fw2_a_ren),
        .fw2_a_addr          (fw2_a_addr),
        .fw2_a_din           (fw2_a_din),
        .fw2_dout_a_q        (fw2_dout_a_q),
        .fw2_b_men           (fw2_b_men),
        .fw2_b_wen           (fw2_b_wen),
        .fw2_b_ren           (fw2_b_ren),
        .fw2_b_addr          (fw2_b_addr),
        .fw2_b_din           (fw2_b_din),
        .fw3_a_men           (fw3_a_men),
        .fw3_a_wen           (fw3_a_wen),
        .fw3_a_ren           (fw3_a_ren),
        .fw3_a_addr          (fw3_a_addr),
        .fw3_a_din           (fw3_a_din),
        .fw3_dout_a_q        (fw3_dout_a_q),
        .fw3_b_men           (fw3_b_men),
        .fw3_b_wen           (fw3_b_wen),
        .fw3_b_ren           (fw3_b_ren),
        .fw3_b_addr          (fw3_b_addr),
        .fw3_b_din           (fw3_b_din),
        .sp0_a_men           (sp0_a_men),
        .sp0_a_wen           (sp0_a_wen),
        .sp0_a_ren           (sp0_a_ren),
        .sp0_a_addr          (sp0_a_addr),
        .sp0_a_din           (sp0_a_din),
        .sp0_dout_a_q        (sp0_dout_a_q),
        .sp0_b_men           (sp0_b_men),
        .sp0_b_wen           (sp0_b_wen),
        .sp0_b_ren           (sp0_b_ren),
        .sp0_b_addr          (sp0_b_addr),
        .sp0_b_din           (sp0_b_din),
        .sp0_dout_b_q        (sp0_dout_b_q),
        .sp1_a_men           (sp1_a_men),
        .sp1_a_wen           (sp1_a_wen),
        .sp1_a_ren           (sp1_a_ren),
        .sp1_a_addr          (sp1_a_addr),
        .sp1_a_din           (sp1_a_din),
        .sp1_dout_a_q        (sp1_dout_a_q),
        .sp1_b_men           (sp1_b_men),
        .sp1_b_wen           (sp1_b_wen),
        .sp1_b_ren           (sp1_b_ren),
        .sp1_b_addr          (sp1_b_addr),
        .sp1_b_din           (sp1_b_din),
        .sp1_dout_b_q        (sp1_dout_b_q)
    );

    rim_egress u_egress (
        .clk                (clk_dsp),
        .gclk               (egress_gclk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .fft_done           (fft_done),
        .exponent0          (exponent0),
        .exponent1          (exponent1),
        .exponent2          (exponent2),
        .exponent3          (exponent3),
        .bin_cancel         (bin_cancel),
        .egress_read_enable (egress_read_enable),
        .egress_read_point  (egress_read_point),
        .egress_read_data   (egress_read_data),
        .spectrum_free      (spectrum_free),
        .m_axis_tdata       (m_axis_tdata),
        .m_axis_tuser       (m_axis_tuser),
        .m_axis_tvalid      (m_axis_tvalid),
        .m_axis_tlast       (m_axis_tlast),
        .m_axis_tready      (m_axis_tready),
        .bin_done           (bin_done),
        .clock_enable       (egress_clock_enable)
    );

    rim_sequencer u_sequencer (
        .clk                     (clk_dsp),
        .rst_n                   (rst_n),
        .bin_admitted            (bin_admitted),
        .cb_slot                 (cb_slot),
        .ingress_idle            (ingress_idle),
        .admit                   (admit),
        .config_cancel_enable    (config_cancel_enable),
        .config_threshold        (config_threshold),
        .bin_cancel_enable       (bin_cancel_enable),
        .bin_threshold           (bin_threshold),
        .pi_start                (pi_start),
        .projection_start        (projection_start),
        .projection_slot         (projection_slot),
        .projection_busy         (projection_busy),
        .fft_start               (fft_start),
        .fft_slot                (fft_slot),
        .fft_busy                (fft_busy),
        .fft_cycles_left_le_1440 (fft_cycles_left_le_1440),
        .fft_in_last_stage       (fft_in_last_stage),
        .spectrum_free           (spectrum_free),
        .bin_done                (bin_done),
        .bin_cancel              (m_axis_tuser[16]),
        .bin_cancelled           (bin_cancelled),
        .bist_busy               (bist_busy),
        .datapath_idle           (datapath_idle)
    );

    // ========================================================================
    // Chirp buffers
    // ========================================================================

    // The ingress owns the buffer of cb_slot, the projection the other one
    assign cb0_men  = cb_slot ? projection_read_enable : ingress_write_enable;
    assign cb0_addr = cb_slot ? projection_address : ingress_write_address;
    assign cb1_men  = cb_slot ? ingress_write_enable : projection_read_enable;
    assign cb1_addr = cb_slot ? ingress_write_address : projection_address;

    assign projection_read_data = projection_slot ? cb1_dout_q : cb0_dout_q;

    rim_sram_1p cb0 (
        .clk       (clk_dsp),
        .test_mode (test_mode),
        .men       (cb0_men),
        .wen       (~cb_slot),
        .ren       (cb_slot),
        .addr      (cb0_addr),
        .din       (ingress_write_data),
        .dout_q    (cb0_dout_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_dout (cb0_bist_dout)
    );

    rim_sram_1p cb1 (
        .clk       (clk_dsp),
        .test_mode (test_mode),
        .men       (cb1_men),
        .wen       (cb_slot),
        .ren       (~cb_slot),
        .addr      (cb1_addr),
        .din       (ingress_write_data),
        .dout_q    (cb1_dout_q),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_dout (cb1_bist_dout)
    );

    // ========================================================================
    // FFT working and spectrum memories
    // ========================================================================

    // The BIST runs on port A. Port B follows port A's BIST_EN with its BIST
    // enables low, so it makes no access during a run.
    rim_sram_2p fw0 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (fw0_a_men),
        .a_wen       (fw0_a_wen),
        .a_ren       (fw0_a_ren),
        .a_addr      (fw0_a_addr),
        .a_din       (fw0_a_din),
        .dout_a_q    (fw0_dout_a_q),
        .b_men       (fw0_b_men),
        .b_wen       (fw0_b_wen),
        .b_ren       (fw0_b_ren),
        .b_addr      (fw0_b_addr),
        .b_din       (fw0_b_din),
        .dout_b_q    (fw0_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (fw0_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (fw0_bist_dout_b)
    );

    rim_sram_2p fw1 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (fw1_a_men),
        .a_wen       (fw1_a_wen),
        .a_ren       (fw1_a_ren),
        .a_addr      (fw1_a_addr),
        .a_din       (fw1_a_din),
        .dout_a_q    (fw1_dout_a_q),
        .b_men       (fw1_b_men),
        .b_wen       (fw1_b_wen),
        .b_ren       (fw1_b_ren),
        .b_addr      (fw1_b_addr),
        .b_din       (fw1_b_din),
        .dout_b_q    (fw1_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (fw1_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (fw1_bist_dout_b)
    );

    rim_sram_2p fw2 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (fw2_a_men),
        .a_wen       (fw2_a_wen),
        .a_ren       (fw2_a_ren),
        .a_addr      (fw2_a_addr),
        .a_din       (fw2_a_din),
        .dout_a_q    (fw2_dout_a_q),
        .b_men       (fw2_b_men),
        .b_wen       (fw2_b_wen),
        .b_ren       (fw2_b_ren),
        .b_addr      (fw2_b_addr),
        .b_din       (fw2_b_din),
        .dout_b_q    (fw2_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (fw2_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (fw2_bist_dout_b)
    );

    rim_sram_2p fw3 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (fw3_a_men),
        .a_wen       (fw3_a_wen),
        .a_ren       (fw3_a_ren),
        .a_addr      (fw3_a_addr),
        .a_din       (fw3_a_din),
        .dout_a_q    (fw3_dout_a_q),
        .b_men       (fw3_b_men),
        .b_wen       (fw3_b_wen),
        .b_ren       (fw3_b_ren),
        .b_addr      (fw3_b_addr),
        .b_din       (fw3_b_din),
        .dout_b_q    (fw3_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (fw3_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (fw3_bist_dout_b)
    );

    rim_sram_2p sp0 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (sp0_a_men),
        .a_wen       (sp0_a_wen),
        .a_ren       (sp0_a_ren),
        .a_addr      (sp0_a_addr),
        .a_din       (sp0_a_din),
        .dout_a_q    (sp0_dout_a_q),
        .b_men       (sp0_b_men),
        .b_wen       (sp0_b_wen),
        .b_ren       (sp0_b_ren),
        .b_addr      (sp0_b_addr),
        .b_din       (sp0_b_din),
        .dout_b_q    (sp0_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (sp0_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (sp0_bist_dout_b)
    );

    rim_sram_2p sp1 (
        .clk         (clk_dsp),
        .test_mode   (test_mode),
        .a_men       (sp1_a_men),
        .a_wen       (sp1_a_wen),
        .a_ren       (sp1_a_ren),
        .a_addr      (sp1_a_addr),
        .a_din       (sp1_a_din),
        .dout_a_q    (sp1_dout_a_q),
        .b_men       (sp1_b_men),
        .b_wen       (sp1_b_wen),
        .b_ren       (sp1_b_ren),
        .b_addr      (sp1_b_addr),
        .b_din       (sp1_b_din),
        .dout_b_q    (sp1_dout_b_q),
        .a_bist_en   (bist_en),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din[31:0]),
        .bist_dout_a (sp1_bist_dout),
        .b_bist_en   (bist_en),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (9'd0),
        .b_bist_din  (32'd0),
        .bist_dout_b (sp1_bist_dout_b)
    );

    // ========================================================================
    // Memory BIST
    // ========================================================================

    rim_bist u_bist (
        .clk            (clk_dsp),
        .rst_n          (rst_n),
        .bist_start     (bist_start),
        .config_request (config_bist_request),
        .datapath_idle  (datapath_idle),
        .busy           (bist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .fail_mask      (bist_fail_mask),
        .finished       (bist_finished),
        .refused        (bist_refused),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .dout_cb0       (cb0_bist_dout),
        .dout_cb1       (cb1_bist_dout),
        .dout_fw0       (fw0_bist_dout),
        .dout_fw1       (fw1_bist_dout),
        .dout_fw2       (fw2_bist_dout),
        .dout_fw3       (fw3_bist_dout),
        .dout_sp0       (sp0_bist_dout),
        .dout_sp1       (sp1_bist_dout)
    );

    // ========================================================================
    // Register file and clock-domain crossing
    // ========================================================================

    rim_cdc_dsp u_cdc_dsp (
        .clk                     (clk_dsp),
        .rst_n                   (rst_n),
        .request                 (request),
        .acknowledge             (acknowledge),
        .word_cancel_enable      (word_cancel_enable),
        .word_threshold          (word_threshold),
        .word_bist_request       (word_bist_request),
        .word_copy_token     (word_copy_token),
        .snapshot_bin_count      (snapshot_bin_count),
        .snapshot_cancel_count   (snapshot_cancel_count),
        .snapshot_ecc_corrected  (snapshot_ecc_corrected),
        .snapshot_ecc_double     (snapshot_ecc_double),
        .snapshot_framing_count  (snapshot_framing_count),
        .snapshot_bist_done      (snapshot_bist_done),
        .snapshot_bist_fail      (snapshot_bist_fail),
        .snapshot_bist_fail_mask (snapshot_bist_fail_mask),
        .snapshot_bist_refused   (snapshot_bist_refused),
        .snapshot_bist_runs      (snapshot_bist_runs),
        .snapshot_token          (snapshot_token),
        .cancel_enable           (config_cancel_enable),
        .threshold               (config_threshold),
        .bist_request            (config_bist_request),
        .bin_output              (bin_done),
        .bin_cancelled           (bin_cancelled),
        .ecc_corrected           (ecc_corrected),
        .ecc_double              (ecc_double),
        .framing_error           (framing_error),
        .bist_finished           (bist_finished),
        .bist_refused            (bist_refused),
        .bist_done               (bist_done),
        .bist_fail               (bist_fail),
        .bist_fail_mask          (bist_fail_mask)
    );

    rim_cdc_hclk u_cdc_hclk (
        .hclk                    (hclk),
        .hresetn                 (hresetn),
        .cancel_enable           (reg_cancel_enable),
        .threshold               (reg_threshold),
        .config_write            (config_write),
        .bist_start_write        (bist_start_write),
        .config_busy             (config_busy),
        .dsp_in_reset            (dsp_in_reset),
        .bin_count               (bin_count),
        .cancel_count            (cancel_count),
        .ecc_corrected_count     (ecc_corrected_count),
        .ecc_double_count        (ecc_double_count),
        .framing_count           (framing_count),
        .bist_done               (status_bist_done),
        .bist_fail               (status_bist_fail),
        .bist_fail_mask          (status_bist_fail_mask),
        .bist_refused_count      (bist_refused_count),
        .status_events           (status_events),
        .dsp_reset_n             (rst_n),
        .request                 (request),
        .acknowledge             (acknowledge),
        .word_cancel_enable      (word_cancel_enable),
        .word_threshold          (word_threshold),
        .word_bist_request       (word_bist_request),
        .word_copy_token     (word_copy_token),
        .snapshot_bin_count      (snapshot_bin_count),
        .snapshot_cancel_count   (snapshot_cancel_count),
        .snapshot_ecc_corrected  (snapshot_ecc_corrected),
        .snapshot_ecc_double     (snapshot_ecc_double),
        .snapshot_framing_count  (snapshot_framing_count),
        .snapshot_bist_done      (snapshot_bist_done),
        .snapshot_bist_fail      (snapshot_bist_fail),
        .snapshot_bist_fail_mask (snapshot_bist_fail_mask),
        .snapshot_bist_refused   (snapshot_bist_refused),
        .snapshot_bist_runs      (snapshot_bist_runs),
        .snapshot_token          (snapshot_token)
    );

    rim_ahb_regs u_ahb_regs (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hwdata              (hwdata),
        .hready              (hready),
        .hrdata              (hrdata),
        .hreadyout           (hreadyout),
        .hresp               (hresp),
        .irq                 (irq),
        .cancel_enable       (reg_cancel_enable),
        .threshold           (reg_threshold),
        .config_write        (config_write),
        .bist_start_write    (bist_start_write),
        .config_busy         (config_busy),
        .dsp_in_reset        (dsp_in_reset),
        .bin_count           (bin_count),
        .cancel_count        (cancel_count),
        .ecc_corrected_count (ecc_corrected_count),
        .ecc_double_count    (ecc_double_count),
        .framing_count       (framing_count),
        .bist_done           (status_bist_done),
        .bist_fail           (status_bist_fail),
        .bist_fail_mask      (status_bist_fail_mask),
        .bist_refused_count  (bist_refused_count),
        .status_events       (status_events)
    );

endmodule
