// ============================================================================
// rim_fft_address.sv : butterfly point addresses for FFT memories
// ============================================================================

module rim_fft_address (
    input  logic [2:0] stage,
    input  logic [1:0] channel,
    input  logic [6:0] butterfly,
    input  logic       spectrum,
    output logic [8:0] address0,
    output logic [8:0] address1,
    output logic       swap
);

    logic [7:0] point_low;
    logic [7:0] point_high;
    logic [7:1] point_bank0;
    logic [7:1] point_bank1;

    // Butterfly points
    always_comb begin
        case (stage)
            3'd0    : point_low = {1'b0, butterfly[6:0]};
            3'd1    : point_low = {butterfly[6], 1'b0, butterfly[5:0]};
            3'd2    : point_low = {butterfly[6:5], 1'b0, butterfly[4:0]};
            3'd3    : point_low = {butterfly[6:4], 1'b0, butterfly[3:0]};
            3'd4    : point_low = {butterfly[6:3], 1'b0, butterfly[2:0]};
            3'd5    : point_low = {butterfly[6:2], 1'b0, butterfly[1:0]};
            3'd6    : point_low = {butterfly[6:1], 1'b0, butterfly[0]};
            default : point_low = {butterfly[6:0], 1'b0};
        endcase
    end

    assign point_high = point_low | (8'h80 >> stage);

    // Bank selection
    // The inserted bit is 0, so the low point has the parity of the
    // butterfly index and lies in bank 1 when that parity is odd.
    assign swap = ^butterfly & ~spectrum;

    assign point_bank0 = swap ? point_high[7:1] : point_low[7:1];
    assign point_bank1 = swap ? point_low[7:1] : point_high[7:1];

    // Working memory {channel, point[7:1]}, spectrum memory {channel[0], point}
    assign address0 = spectrum ? {channel[0], point_low} : {channel, point_bank0};
    assign address1 = spectrum ? {channel[0], point_high} : {channel, point_bank1};

endmodule
