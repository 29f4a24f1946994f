// ============================================================================
// rim_bist.sv : March C- controller for the eight macros
// ============================================================================

module rim_bist (
    input  logic        clk,
    input  logic        rst_n,

    // Requests
    input  logic        bist_start,
    input  logic        config_request,
    input  logic        datapath_idle,

    // Status
    output logic        busy,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [7:0]  fail_mask,
    output logic        finished,
    output logic        refused,

    // BIST pins, shared by every macro
    output logic        bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [8:0]  bist_addr,
    output logic [63:0] bist_din,

    // Registered read data, port A of the two-port macros
    input  logic [63:0] dout_cb0,
    input  logic [63:0] dout_cb1,
    input  logic [31:0] dout_fw0,
    input  logic [31:0] dout_fw1,
    input  logic [31:0] dout_fw2,
    input  logic [31:0] dout_fw3,
    input  logic [31:0] dout_sp0,
    input  logic [31:0] dout_sp1
);

    // A beat taken in the cycle that a request is claimed makes the datapath
    // busy within these cycles, so the claim is checked again at their end.
    localparam logic [2:0] ClaimCycles = 3'd6;

    typedef enum logic [2:0] {
        StateIdle,
        StateClaim,
        StateEnter,
        StateRun,
        StateLeave
    } state_t;

    state_t     state;
    logic [2:0] step_count;
    logic       start_seen;
    logic       start_last;
    logic       request;

    logic [2:0] element;
    logic       operation;
    logic       last_operation;
    logic       address_end;
    logic       last_run_step;
    logic [2:0] element_next;
    logic       operation_next;
    logic [8:0] address_next;
    logic       read_next;
    logic       write_next;
    logic       pattern_next;
    logic       pattern;

    logic [1:0] read_pipe;
    logic [1:0] expect_pipe;
    logic [7:0] mismatch;
    logic [7:0] wrong_bits;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    rim_sync2 u_sync_start (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start),
        .q     (start_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b0;
        end else begin
            start_last <= start_seen;
        end
    end

    assign request = (start_seen & ~start_last) | config_request;

    // ------------------------------------------------------------------------
    // March C- sequence
    // ------------------------------------------------------------------------

    // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
    // In the two-operation elements the read comes first and expects the
    // complement of the value written after it.
    assign last_operation = (element == 3'd0) | (element == 3'd5) | operation;
    assign address_end    = (element == 3'd3 || element == 3'd4) ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
    assign last_run_step  = (element == 3'd5) & address_end;

    always_comb begin
        element_next   = element;
        operation_next = 1'b0;
        address_next   = bist_addr;

        if (!last_operation) begin
            operation_next = 1'b1;
        end else if (address_end) begin
            element_next = element + 3'd1;
            address_next = (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
        end else if (element == 3'd3 || element == 3'd4) begin
            address_next = bist_addr - 9'd1;
        end else begin
            address_next = bist_addr + 9'd1;
        end

        read_next    = (element_next != 3'd0) & ~operation_next;
        write_next   = (element_next != 3'd5) & (operation_next | (element_next == 3'd0));
        pattern_next = (element_next == 3'd2) | (element_next == 3'd4);

        if (operation_next) begin
            pattern_next = ~pattern_next;
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= StateIdle;
            step_count <= 3'd0;
            busy       <= 1'b0;
            refused    <= 1'b0;
            finished   <= 1'b0;
            bist_done  <= 1'b0;
            bist_fail  <= 1'b0;
            bist_en    <= 1'b0;
            bist_men   <= 1'b0;
            bist_wen   <= 1'b0;
            bist_ren   <= 1'b0;
            bist_addr  <= 9'd0;
            pattern    <= 1'b0;
            element    <= 3'd0;
            operation  <= 1'b0;
        end else begin
            refused    <= 1'b0;
            finished   <= 1'b0;
            step_count <= step_count + 3'd1;

            case (state)
                StateIdle: begin
                    if (request && datapath_idle) begin
                        state      <= StateClaim;
                        busy       <= 1'b1;
                        step_count <= 3'd1;
                    end else if (request) begin
                        refused <= 1'b1;
                    end
                end

                StateClaim: begin
                    if (request) begin
                        refused <= 1'b1;
                    end

                    if (step_count == ClaimCycles && !datapath_idle) begin
                        state   <= StateIdle;
                        busy    <= 1'b0;
                        refused <= 1'b1;
                    end else if (step_count == ClaimCycles) begin
                        state      <= StateEnter;
                        step_count <= 3'd0;
                        bist_en    <= 1'b1;
                        bist_done  <= 1'b0;
                        bist_fail  <= 1'b0;
                    end
                end

                // Two cycles without access after BIST_EN rises
                StateEnter: begin
                    if (request) begin
                        refused <= 1'b1;
                    end

                    if (step_count == 3'd1) begin
                        state     <= StateRun;
                        element   <= 3'd0;
                        operation <= 1'b0;
                        bist_addr <= 9'd0;
                        bist_men  <= 1'b1;
                        bist_wen  <= 1'b1;
                        bist_ren  <= 1'b0;
                        pattern   <= 1'b0;
                    end
                end

                StateRun: begin
                    if (request) begin
                        refused <= 1'b1;
                    end

                    if (last_run_step) begin
                        state      <= StateLeave;
                        step_count <= 3'd0;
                        bist_men   <= 1'b0;
                        bist_wen   <= 1'b0;
                        bist_ren   <= 1'b0;
                    end else begin
                        element   <= element_next;
                        operation <= operation_next;
                        bist_addr <= address_next;
                        bist_wen  <= write_next;
                        bist_ren  <= read_next;
                        pattern   <= pattern_next;
                    end
                end

                // Two idle edges before BIST_EN falls and two after it, then
                // the last compare reaches the fail mask
                StateLeave: begin
                    if (request) begin
                        refused <= 1'b1;
                    end

                    if (step_count == 3'd1) begin
                        bist_en <= 1'b0;
                    end

                    if (step_count == 3'd4) begin
                        state     <= StateIdle;
                        busy      <= 1'b0;
                        finished  <= 1'b1;
                        bist_done <= 1'b1;
                        bist_fail <= |fail_mask;
                    end
                end

                default: begin
                    state <= StateIdle;
                end
            endcase
        end
    end

    assign bist_din = {64{pattern}};

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // A read in cycle c returns its word from the wrappers' registers in
    // cycle c + 2. Each macro's word is reduced to one flag in that cycle and
    // collected one cycle later.
    assign wrong_bits[0] = expect_pipe[1] ? ~&dout_cb0 : |dout_cb0;
    assign wrong_bits[1] = expect_pipe[1] ? ~&dout_cb1 : |dout_cb1;
    assign wrong_bits[2] = expect_pipe[1] ? ~&dout_fw0 : |dout_fw0;
    assign wrong_bits[3] = expect_pipe[1] ? ~&dout_fw1 : |dout_fw1;
    assign wrong_bits[4] = expect_pipe[1] ? ~&dout_fw2 : |dout_fw2;
    assign wrong_bits[5] = expect_pipe[1] ? ~&dout_fw3 : |dout_fw3;
    assign wrong_bits[6] = expect_pipe[1] ? ~&dout_sp0 : |dout_sp0;
    assign wrong_bits[7] = expect_pipe[1] ? ~&dout_sp1 : |dout_sp1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe   <= 2'd0;
            expect_pipe <= 2'd0;
            mismatch    <= 8'd0;
            fail_mask   <= 8'd0;
        end else begin
            read_pipe   <= {read_pipe[0], bist_men & bist_ren};
            expect_pipe <= {expect_pipe[0], pattern};
            mismatch    <= read_pipe[1] ? wrong_bits : 8'd0;

            if (state == StateClaim) begin
                fail_mask <= 8'd0;
            end else begin
                fail_mask <= fail_mask | mismatch;
            end
        end
    end

endmodule
