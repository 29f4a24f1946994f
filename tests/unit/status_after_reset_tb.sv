// ============================================================================
// status_after_reset_tb.sv : unit bench of STATUS events around resets
// ============================================================================

// The block's bench cannot place a reset at every cycle of a crossing round,
// so the register file and both halves of the crossing are driven here.

`timescale 1ns / 1ps

module status_after_reset_tb;

    // Power-up can be simulated only once in an instance, so there are two.
    // Instance 0 leaves hresetn first and instance 1 the clk_dsp side's
    // reset. After power-up both get the same stimulus.
    localparam int Instances = 2;

    localparam logic [11:0] Status       = 12'h010;
    localparam logic [11:0] IrqEnable    = 12'h014;
    localparam logic [11:0] BinCount     = 12'h018;
    localparam logic [11:0] CancelCount  = 12'h01C;
    localparam logic [11:0] EccCount     = 12'h020;
    localparam logic [11:0] FramingCount = 12'h024;
    localparam logic [11:0] BistResult   = 12'h028;

    localparam realtime HresetnLow  = 10.0;
    localparam realtime DspResetLow = 16.666;
    localparam int      SettleWait  = 75;
    localparam int      RoundCycles = 16;

    logic                       hclk = 1'b0;
    logic                       clk_dsp = 1'b0;
    logic [Instances-1:0]       hresetn = '0;
    logic [Instances-1:0]       dsp_reset_n = '0;

    logic                       hsel = 1'b0;
    logic [11:0]                haddr = 12'd0;
    logic [1:0]                 htrans = 2'b00;
    logic                       hwrite = 1'b0;
    logic [2:0]                 hsize = 3'd2;
    logic [31:0]                hwdata = 32'd0;
    logic [Instances-1:0][31:0] hrdata;
    logic [Instances-1:0]       hreadyout;
    logic [Instances-1:0]       irq;

    // bin_output, ecc_corrected, ecc_double, framing_error, bist_finished,
    // bist_refused, in STATUS bit order
    logic [5:0]                 events = 6'd0;

    logic [Instances-1:0]       request;
    logic [Instances-1:0]       acknowledge;

    logic [15:0]                count [6];
    integer                     failures = 0;
    integer                     cases = 0;
    realtime                    dsp_stretch = 0.0;

    logic                       first_round_watched = 1'b0;
    logic [Instances-1:0][5:0]  first_round_events = '0;

    // ------------------------------------------------------------------------
    // Register file and crossing
    // ------------------------------------------------------------------------

    for (genvar unit = 0; unit < Instances; unit++) begin : g_unit

        logic        word_cancel_enable;
        logic [15:0] word_threshold;
        logic        word_bist_request;
        logic        word_copy_token;
        logic [15:0] snapshot_bin_count;
        logic [15:0] snapshot_cancel_count;
        logic [15:0] snapshot_ecc_corrected;
        logic [15:0] snapshot_ecc_double;
        logic [15:0] snapshot_framing_count;
        logic        snapshot_bist_done;
        logic        snapshot_bist_fail;
        logic [7:0]  snapshot_bist_fail_mask;
        logic [7:0]  snapshot_bist_refused;
        logic [1:0]  snapshot_bist_runs;
        logic        snapshot_token;

        logic        reg_cancel_enable;
        logic [15:0] reg_threshold;
        logic        config_write;
        logic        bist_start_write;
        logic        config_busy;
        logic        dsp_in_reset;
        logic [15:0] bin_count;
        logic [15:0] cancel_count;
        logic [15:0] ecc_corrected_count;
        logic [15:0] ecc_double_count;
        logic [15:0] framing_count;
        logic        status_bist_done;
        logic        status_bist_fail;
        logic [7:0]  status_bist_fail_mask;
        logic [7:0]  bist_refused_count;
        logic [5:0]  status_events;

        rim_cdc_dsp u_cdc_dsp (
            .clk                     (clk_dsp),
            .rst_n                   (dsp_reset_n[unit]),
            .request                 (request[unit]),
            .acknowledge             (acknowledge[unit]),
            .word_cancel_enable      (word_cancel_enable),
            .word_threshold          (word_threshold),
            .word_bist_request       (word_bist_request),
            .word_copy_token         (word_copy_token),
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
            .cancel_enable           (),
            .threshold               (),
            .bist_request            (),
            .bin_output              (events[0]),
            .bin_cancelled           (1'b0),
            .ecc_corrected           (events[1]),
            .ecc_double              (events[2]),
            .framing_error           (events[3]),
            .bist_finished           (events[4]),
            .bist_refused            (events[5]),
            .bist_done               (1'b0),
            .bist_fail               (1'b0),
            .bist_fail_mask          (8'd0)
        );

        rim_cdc_hclk u_cdc_hclk (
            .hclk                    (hclk),
            .hresetn                 (hresetn[unit]),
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
            .dsp_reset_n             (dsp_reset_n[unit]),
            .request                 (request[unit]),
            .acknowledge             (acknowledge[unit]),
            .word_cancel_enable      (word_cancel_enable),
            .word_threshold          (word_threshold),
            .word_bist_request       (word_bist_request),
            .word_copy_token         (word_copy_token),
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
            .hresetn             (hresetn[unit]),
            .hsel                (hsel),
            .haddr               (haddr),
            .htrans              (htrans),
            .hwrite              (hwrite),
            .hsize               (hsize),
            .hwdata              (hwdata),
            .hready              (hreadyout[unit]),
            .hrdata              (hrdata[unit]),
            .hreadyout           (hreadyout[unit]),
            .hresp               (),
            .irq                 (irq[unit]),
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

        // Events raised while a case watches the first round
        always @(posedge hclk) begin
            if (first_round_watched) begin
                first_round_events[unit] <= first_round_events[unit] | status_events;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #5 hclk = ~hclk;

    // clk_dsp at 8.333 ns. One high phase is stretched by dsp_stretch when a
    // case sets it, which moves clk_dsp against hclk from then on.
    initial begin
        forever begin
            #4.167 clk_dsp = 1'b1;
            #(4.166 + dsp_stretch) clk_dsp = 1'b0;
            dsp_stretch = 0.0;
        end
    end

    // ------------------------------------------------------------------------
    // AHB-Lite transfers
    // ------------------------------------------------------------------------

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge hclk);
        hsel = 1'b1; haddr = address; htrans = 2'b10; hwrite = 1'b1;
        @(negedge hclk);
        hsel = 1'b0; htrans = 2'b00; hwrite = 1'b0; hwdata = data;
        @(negedge hclk);
        hwdata = 32'd0;
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [Instances-1:0][31:0] data);
        @(negedge hclk);
        hsel = 1'b1; haddr = address; htrans = 2'b10; hwrite = 1'b0;
        @(negedge hclk);
        hsel = 1'b0; htrans = 2'b00;
        data = hrdata;
    endtask

    // ------------------------------------------------------------------------
    // Datapath events and resets
    // ------------------------------------------------------------------------

    function automatic string kind_name(input int kind);
        case (kind)
            0:       return "BIN_DONE";
            1:       return "ECC_CORRECTED";
            2:       return "ECC_DOUBLE";
            3:       return "FRAMING";
            4:       return "BIST_DONE";
            default: return "BIST_REFUSED";
        endcase
    endfunction

    // An event raised while the clk_dsp side is in reset would not be
    // counted, so it waits for the release.
    task automatic raise_events(input logic [5:0] kinds);
        wait (dsp_reset_n === '1);
        @(negedge clk_dsp);
        events = kinds;
        @(negedge clk_dsp);
        events = 6'd0;
        for (int kind = 0; kind < 6; kind++) begin
            if (kinds[kind]) begin
                count[kind] = count[kind] + 16'd1;
            end
        end
    endtask

    // Both reset tasks assert at once and release at the first clock edge
    // at least `low_time` later, as the fabric and the reset synchronizer do
    task automatic reset_hclk_side(input realtime low_time, output realtime rise_time);
        realtime fall_time;
        hresetn = '0;
        fall_time = $realtime;
        do @(posedge hclk); while ($realtime - fall_time < low_time - 0.001);
        hresetn <= '1;
        rise_time = $realtime;
    endtask

    task automatic reset_dsp_side(input realtime low_time, output realtime rise_time);
        realtime fall_time;
        dsp_reset_n = '0;
        for (int kind = 0; kind < 6; kind++) begin
            count[kind] = 16'd0;
        end
        fall_time = $realtime;
        do @(posedge clk_dsp); while ($realtime - fall_time < low_time - 0.001);
        dsp_reset_n <= '1;
        rise_time = $realtime;
    endtask

    // Waits for a round to start in instance 0, then `offset` hclk cycles
    // and `lead` ns
    task automatic enter_round(input int offset, input realtime lead);
        @(posedge request[0]);
        repeat (offset) @(posedge hclk);
        #(lead);
    endtask

    function automatic realtime lead_of(input int index);
        return (index % 4) * 2.5;
    endfunction

    // Moves clk_dsp by a different fraction of its period in each case
    task automatic shift_dsp_phase(input int index);
        dsp_stretch = ((index * 1913) % 8333) / 1000.0;
        #20;
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic expect_status(input string what, input logic [5:0] expected);
        logic [Instances-1:0][31:0] status_word;
        ahb_read(Status, status_word);
        for (int unit = 0; unit < Instances; unit++) begin
            if (status_word[unit] !== {26'd0, expected} || irq[unit] !== |expected
                    || hreadyout[unit] !== 1'b1) begin
                $display("FAIL %s, instance %0d, read at %0t: STATUS %h irq %b hreadyout %b, expected %h irq %b hreadyout 1",
                         what, unit, $realtime, status_word[unit], irq[unit], hreadyout[unit],
                         {26'd0, expected}, |expected);
                failures = failures + 1;
            end
        end
    endtask

    task automatic expect_counts(input string what);
        logic [Instances-1:0][31:0] bins_word;
        logic [Instances-1:0][31:0] cancels_word;
        logic [Instances-1:0][31:0] ecc_word;
        logic [Instances-1:0][31:0] framing_word;
        logic [Instances-1:0][31:0] bist_word;
        logic [31:0]                bins_expected;
        logic [31:0]                ecc_expected;
        logic [31:0]                framing_expected;
        logic [31:0]                bist_expected;

        ahb_read(BinCount, bins_word);
        ahb_read(CancelCount, cancels_word);
        ahb_read(EccCount, ecc_word);
        ahb_read(FramingCount, framing_word);
        ahb_read(BistResult, bist_word);

        bins_expected    = {16'd0, count[0]};
        ecc_expected     = {count[2], count[1]};
        framing_expected = {16'd0, count[3]};
        bist_expected    = {8'd0, count[5][7:0], 16'd0};

        for (int unit = 0; unit < Instances; unit++) begin
            if (bins_word[unit] !== bins_expected || cancels_word[unit] !== 32'd0
                    || ecc_word[unit] !== ecc_expected || framing_word[unit] !== framing_expected
                    || bist_word[unit] !== bist_expected) begin
                $display("FAIL %s, instance %0d, read at %0t: BIN_COUNT %h CANCEL_COUNT %h ECC_COUNT %h FRAMING_COUNT %h BIST_RESULT %h, expected %h %h %h %h %h",
                         what, unit, $realtime, bins_word[unit], cancels_word[unit], ecc_word[unit],
                         framing_word[unit], bist_word[unit], bins_expected, 32'd0, ecc_expected,
                         framing_expected, bist_expected);
                failures = failures + 1;
            end
        end
    endtask

    // One event of every kind, then STATUS cleared
    task automatic load_counts(input string what);
        raise_events(6'h3F);
        repeat (SettleWait) @(posedge hclk);
        expect_status({what, ", before the reset"}, 6'h3F);
        expect_counts({what, ", before the reset"});
        ahb_write(Status, 32'h3F);
        expect_status({what, ", STATUS cleared before the reset"}, 6'h00);
    endtask

    // IRQ_ENABLE is written in the first cycle after hresetn while the event
    // comes `delay` hclk cycles after hresetn rose
    task automatic event_after_reset(input int kind, input int delay);
        fork
            ahb_write(IrqEnable, 32'h3F);
            begin
                repeat (delay) @(posedge hclk);
                raise_events(6'd1 << kind);
            end
        join
        repeat (SettleWait) @(posedge hclk);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer  power_up_cases = 0;
    integer  hresetn_cases = 0;
    integer  both_cases = 0;
    integer  sequence_cases = 0;
    integer  dsp_cases = 0;
    integer  held_cases = 0;
    integer  first_round_hresetn_cases = 0;
    integer  first_round_sequence_cases = 0;
    integer  first_round_both_cases = 0;

    task automatic power_up;
        logic [Instances-1:0][31:0] status_word;
        string                      what;

        for (int kind = 0; kind < 6; kind++) begin
            count[kind] = 16'd0;
        end
        repeat (3) @(posedge hclk);
        hresetn[0] <= 1'b1;
        repeat (3) @(posedge clk_dsp);
        dsp_reset_n[1] <= 1'b1;
        repeat (24) @(posedge clk_dsp);
        dsp_reset_n[0] <= 1'b1;
        repeat (20) @(posedge hclk);
        hresetn[1] <= 1'b1;

        // Sticky bits hold any early set, so polling from here catches it
        for (int poll = 0; poll < SettleWait; poll++) begin
            ahb_read(Status, status_word);
            for (int unit = 0; unit < Instances; unit++) begin
                if (status_word[unit] !== 32'd0) begin
                    $display("FAIL power-up, instance %0d, read at %0t: STATUS %h, expected 00000000",
                             unit, $realtime, status_word[unit]);
                    failures = failures + 1;
                end
            end
        end
        expect_counts("power-up, no event");
        ahb_write(IrqEnable, 32'h3F);
        power_up_cases = power_up_cases + Instances;

        for (int kind = 0; kind < 6; kind++) begin
            what = $sformatf("power-up, first %s event", kind_name(kind));
            raise_events(6'd1 << kind);
            repeat (SettleWait) @(posedge hclk);
            expect_status(what, 6'd1 << kind);
            expect_counts(what);
            ahb_write(Status, 32'h3F);
            expect_status({what, ", STATUS cleared"}, 6'h00);
        end
    endtask

    // hresetn alone, at every cycle of a round, then one event k cycles later
    task automatic hresetn_alone;
        realtime rise_time;
        int      index;
        int      offset;
        string   what;

        for (int delay = 0; delay < 30; delay++) begin
            for (int kind = 0; kind < 6; kind++) begin
                index = delay * 6 + kind;
                offset = index % 20;
                shift_dsp_phase(index);
                load_counts("hresetn alone");
                enter_round(offset, lead_of(index));
                reset_hclk_side(HresetnLow, rise_time);
                what = $sformatf("hresetn alone, %s event %0d cycles after hresetn rose at %0t, reset %0d cycles into a round",
                                 kind_name(kind), delay, rise_time, offset);
                event_after_reset(kind, delay);
                expect_status(what, 6'd1 << kind);
                expect_counts(what);
                hresetn_cases = hresetn_cases + 1;
            end
        end
    endtask

    // The counters read their reset values from hresetn until the first
    // round after it, at least eight cycles later, brings them in
    task automatic counts_held_after_reset;
        logic [Instances-1:0][31:0] word;
        logic [11:0]                address;
        realtime                    rise_time;
        string                      what;

        for (int offset = 0; offset < 20; offset++) begin
            shift_dsp_phase(offset);
            load_counts("counters after hresetn");
            enter_round(offset, lead_of(offset));
            reset_hclk_side(HresetnLow, rise_time);
            what = $sformatf("counters after hresetn rose at %0t, reset %0d cycles into a round",
                             rise_time, offset);
            for (int register_index = 0; register_index < 5; register_index++) begin
                case (register_index)
                    0:       address = BinCount;
                    1:       address = CancelCount;
                    2:       address = EccCount;
                    3:       address = FramingCount;
                    default: address = BistResult;
                endcase
                ahb_read(address, word);
                for (int unit = 0; unit < Instances; unit++) begin
                    if (word[unit] !== 32'd0) begin
                        $display("FAIL %s, instance %0d: register %h reads %h before the first round, expected 00000000",
                                 what, unit, address, word[unit]);
                        failures = failures + 1;
                    end
                end
            end
            ahb_write(IrqEnable, 32'h3F);
            repeat (SettleWait) @(posedge hclk);
            expect_counts({what, ", after the first round"});
            expect_status({what, ", after the first round"}, 6'h00);
            held_cases = held_cases + 1;
        end
    endtask

    // Both resets asserted together. Variant 0 holds each for its minimum,
    // 1 releases them close together, 2 releases the clk_dsp side about
    // four cycles before hresetn and 3 about four cycles after it.
    task automatic both_resets;
        realtime hclk_low [4];
        realtime dsp_low [4];
        realtime hclk_rise;
        realtime dsp_rise;
        int      index;
        int      offset;
        string   what;

        hclk_low = '{HresetnLow, 20.0, 50.0, HresetnLow};
        dsp_low  = '{DspResetLow, DspResetLow, DspResetLow, 50.0};

        for (int variant = 0; variant < 4; variant++) begin
            for (int delay = 0; delay < 30; delay++) begin
                for (int kind = 0; kind < 6; kind++) begin
                    index = (variant * 30 + delay) * 6 + kind;
                    offset = (index * 7) % 20;
                    shift_dsp_phase(index);
                    load_counts("both resets");
                    enter_round(offset, lead_of(index));
                    fork
                        reset_hclk_side(hclk_low[variant], hclk_rise);
                        reset_dsp_side(dsp_low[variant], dsp_rise);
                    join
                    what = $sformatf("both resets, %s event %0d cycles after hresetn rose at %0t, clk_dsp side at %0t, %0d cycles into a round",
                                     kind_name(kind), delay, hclk_rise, dsp_rise, offset);
                    event_after_reset(kind, delay);
                    expect_status(what, 6'd1 << kind);
                    expect_counts(what);
                    both_cases = both_cases + 1;
                end
            end
        end
    endtask

    // The clk_dsp side reset alone, then hresetn d cycles after its release
    task automatic resets_in_sequence;
        int      delays [4];
        realtime dsp_rise;
        realtime hclk_rise;
        int      index = 0;
        int      kind;
        int      delay;
        string   what;

        delays = '{0, 2, 13, 29};

        for (int gap = 0; gap <= 60; gap++) begin
            for (int step = 0; step < 10; step++) begin
                if (step < 6) begin
                    kind = step;
                    delay = 5;
                end else begin
                    kind = (gap + step) % 6;
                    delay = delays[step - 6];
                end
                shift_dsp_phase(index);
                reset_dsp_side(DspResetLow, dsp_rise);
                load_counts("resets in sequence");

                @(posedge hclk);
                #(lead_of(index));
                reset_dsp_side(DspResetLow, dsp_rise);
                repeat (gap) @(posedge hclk);
                #(lead_of(index + 1));
                reset_hclk_side(HresetnLow, hclk_rise);
                what = $sformatf("resets in sequence, clk_dsp side released at %0t, hresetn %0d cycles later rose at %0t, %s event %0d cycles after it",
                                 dsp_rise, gap, hclk_rise, kind_name(kind), delay);
                event_after_reset(kind, delay);
                expect_status(what, 6'd1 << kind);
                expect_counts(what);
                sequence_cases = sequence_cases + 1;
                index = index + 1;
            end
        end
    endtask

    // The clk_dsp side reset alone drops nonzero counts to 0 and sets no bit
    task automatic dsp_reset_alone;
        logic [Instances-1:0][31:0] status_word;
        realtime                    dsp_rise;
        int                         index;
        int                         offset;
        int                         delay;
        string                      what;

        ahb_write(IrqEnable, 32'h3F);
        for (int kind = 0; kind < 6; kind++) begin
            for (offset = 0; offset < 20; offset++) begin
                index = kind * 20 + offset;
                delay = (index * 7) % 30;
                shift_dsp_phase(index);
                load_counts("clk_dsp side reset alone");
                enter_round(offset, lead_of(index));
                reset_dsp_side(DspResetLow, dsp_rise);
                what = $sformatf("clk_dsp side reset alone, released at %0t, %0d cycles into a round",
                                 dsp_rise, offset);

                // Polled through the rounds that bring in the drop
                for (int poll = 0; poll < SettleWait / 2 + 1; poll++) begin
                    expect_status({what, ", counts dropped to 0"}, 6'h00);
                end
                expect_counts({what, ", counts dropped to 0"});

                what = $sformatf("%s, then a %s event", what, kind_name(kind));
                raise_events(6'd1 << kind);
                repeat (SettleWait) @(posedge hclk);
                expect_status(what, 6'd1 << kind);
                expect_counts(what);
                ahb_write(Status, 32'h3F);
                dsp_cases = dsp_cases + 1;
            end
        end
    endtask

    // A clk_dsp side reset, then one event of each kind, all counted before
    // the first round after it. The edge at which irq rises is taken as the
    // end of that round, and the task returns `offset` hclk cycles later.
    task automatic first_round(input string what, input int index, input int offset);
        realtime dsp_rise;

        shift_dsp_phase(index);
        ahb_write(IrqEnable, 32'h3F);
        ahb_write(Status, 32'h3F);
        expect_status({what, ", STATUS cleared before the clk_dsp side reset"}, 6'h00);

        reset_dsp_side(DspResetLow, dsp_rise);
        first_round_events = '0;
        first_round_watched = 1'b1;
        raise_events(6'h3F);

        for (int wait_cycle = 0; wait_cycle < SettleWait && irq[0] !== 1'b1; wait_cycle++) begin
            @(posedge hclk or posedge irq[0]);
        end
        if (irq[0] !== 1'b1) begin
            $display("FAIL %s: irq did not rise after the clk_dsp side reset released at %0t",
                     what, dsp_rise);
            failures = failures + 1;
        end
        repeat (offset) @(posedge hclk);
    endtask

    task automatic expect_first_round(input string what);
        for (int unit = 0; unit < Instances; unit++) begin
            if (first_round_events[unit] !== 6'h3F) begin
                $display("FAIL %s, instance %0d: the first round raised STATUS events %h, expected 3f",
                         what, unit, first_round_events[unit]);
                failures = failures + 1;
            end
        end
    endtask

    // hresetn at each cycle from the end of that first round to two rounds
    // later. Counts that STATUS has already shown must not set their bits
    // again, and the next event of each kind must.
    task automatic hresetn_after_first_round;
        realtime rise_time;
        string   what;

        for (int offset = 0; offset <= 2 * RoundCycles; offset++) begin
            what = $sformatf("first round seen, hresetn %0d cycles after its end", offset);
            first_round(what, offset, offset);
            first_round_watched = 1'b0;
            reset_hclk_side(HresetnLow, rise_time);
            expect_first_round(what);
            ahb_write(IrqEnable, 32'h3F);
            repeat (SettleWait) @(posedge hclk);
            expect_status(what, 6'h00);
            expect_counts(what);

            what = {what, ", then an event of each kind"};
            raise_events(6'h3F);
            repeat (SettleWait) @(posedge hclk);
            expect_status(what, 6'h3F);
            expect_counts(what);
            first_round_hresetn_cases = first_round_hresetn_cases + 1;
        end
    endtask

    // As above, then the clk_dsp side reset `gap` cycles after hresetn rose
    // and one event. The event brings its count back to 1, the value that
    // the first round brought in, and must still set its bit.
    task automatic datapath_reset_after_first_round;
        realtime hclk_rise;
        realtime dsp_rise;
        int      index;
        int      offset;
        string   what;

        for (int gap = 0; gap <= 60; gap++) begin
            for (int kind = 0; kind < 6; kind++) begin
                index = gap * 6 + kind;
                offset = index % (2 * RoundCycles + 1);
                what = $sformatf("first round seen, hresetn %0d cycles after its end, clk_dsp side reset %0d cycles after hresetn rose, then a %s event",
                                 offset, gap, kind_name(kind));
                first_round(what, index, offset);
                first_round_watched = 1'b0;
                reset_hclk_side(HresetnLow, hclk_rise);
                expect_first_round(what);
                fork
                    ahb_write(IrqEnable, 32'h3F);
                    begin
                        repeat (gap) @(posedge hclk);
                        reset_dsp_side(DspResetLow, dsp_rise);
                        raise_events(6'd1 << kind);
                    end
                join
                repeat (SettleWait) @(posedge hclk);
                expect_status(what, 6'd1 << kind);
                expect_counts(what);
                first_round_sequence_cases = first_round_sequence_cases + 1;
            end
        end
    endtask

    // Both resets together at each cycle from the end of that first round.
    // The events after them bring every count back to 1.
    task automatic both_resets_after_first_round;
        realtime hclk_rise;
        realtime dsp_rise;
        string   what;

        for (int offset = 0; offset <= 2 * RoundCycles; offset++) begin
            what = $sformatf("first round seen, both resets %0d cycles after its end", offset);
            first_round(what, offset + 5, offset);
            first_round_watched = 1'b0;
            fork
                begin
                    reset_hclk_side(HresetnLow, hclk_rise);
                    ahb_write(IrqEnable, 32'h3F);
                end
                reset_dsp_side(DspResetLow, dsp_rise);
            join
            expect_first_round(what);
            repeat (SettleWait) @(posedge hclk);
            expect_status(what, 6'h00);
            expect_counts(what);

            what = {what, ", then an event of each kind"};
            raise_events(6'h3F);
            repeat (SettleWait) @(posedge hclk);
            expect_status(what, 6'h3F);
            expect_counts(what);
            first_round_both_cases = first_round_both_cases + 1;
        end
    endtask

    initial begin
        $timeformat(-9, 3, " ns", 0);

        power_up;
        hresetn_alone;
        counts_held_after_reset;
        both_resets;
        resets_in_sequence;
        dsp_reset_alone;
        hresetn_after_first_round;
        datapath_reset_after_first_round;
        both_resets_after_first_round;

        cases = power_up_cases + hresetn_cases + held_cases + both_cases + sequence_cases + dsp_cases
              + first_round_hresetn_cases + first_round_sequence_cases + first_round_both_cases;
        $display("status_after_reset_tb: %0d cases, power-up %0d, hresetn alone %0d, counters held %0d, both resets %0d, resets in sequence %0d, clk_dsp side alone %0d, hresetn after the first round %0d, then the clk_dsp side reset %0d, both resets after the first round %0d",
                 cases, power_up_cases, hresetn_cases, held_cases, both_cases, sequence_cases, dsp_cases,
                 first_round_hresetn_cases, first_round_sequence_cases, first_round_both_cases);
        if (failures == 0) begin
            $display("PASS status_after_reset_tb: in %0d cases each event after a reset set exactly its STATUS bit, no count already shown set its bit again after hresetn, and the counters held their reset values until the first round",
                     cases);
        end else begin
            $display("FAIL status_after_reset_tb: %0d checks failed", failures);
        end
        $finish;
    end

endmodule
