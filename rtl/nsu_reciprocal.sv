// Restoring division of 2^47 - 1 by the normalised determinant, one quotient bit per cycle.
module nsu_reciprocal
    import nsu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,              // divisor valid
    input  logic [23:0] divisor,            // 2^23 <= divisor < 2^24
    output logic [23:0] quotient            // valid RECIPROCAL_CYCLES cycles after start
);

    localparam logic [23:0] FIRST_REMAINDER = 24'((48'h7FFF_FFFF_FFFF) >> 24);

    logic        active_q;
    logic [4:0]  bit_q;
    logic [23:0] divisor_q;
    logic [23:0] remainder_q;          // always below the divisor
    logic [23:0] quotient_q;
    logic        divider_clk;

    logic [23:0] step_divisor;
    logic [23:0] step_remainder;
    logic [24:0] shifted;
    logic [25:0] difference;
    logic        quotient_bit;
    logic [23:0] next_remainder;

    // QUOTIENT BIT
    // Every bit of the numerator below bit 47 is one, so each step shifts a one into the remainder
    assign step_divisor = start ? divisor : divisor_q;
    assign step_remainder = start ? FIRST_REMAINDER : remainder_q;
    assign shifted = {step_remainder, 1'b1};
    assign difference = {1'b0, shifted} - {2'b00, step_divisor};
    assign quotient_bit = ~difference[25];
    assign next_remainder = quotient_bit ? difference[23:0] : shifted[23:0];

    // ITERATION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            bit_q <= '0;
        end else if (start) begin
            active_q <= 1'b1;
            bit_q <= 5'(RECIPROCAL_CYCLES - 2);
        end else if (active_q) begin
            bit_q <= bit_q - 5'd1;
            if (bit_q == 5'd0) begin
                active_q <= 1'b0;
            end
        end
    end

    nsu_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (start | active_q),
        .scan_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            divisor_q <= '0;
            remainder_q <= '0;
            quotient_q <= '0;
        end else begin
            if (start) begin
                divisor_q <= divisor;
            end
            remainder_q <= next_remainder;
            quotient_q <= {quotient_q[22:0], quotient_bit};
        end
    end

    assign quotient = quotient_q;

endmodule
