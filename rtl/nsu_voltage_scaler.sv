// Voltage scaling of the solve accumulators, rounding half up and saturating to 24 bits.
module nsu_voltage_scaler
    import nsu_pkg::*;
#(
    localparam int ROW_BITS = $clog2(ROWS_PER_LANE)
) (
    input  logic                                clk,
    input  logic                                rst_n,
    input  logic                                scan_en,

    input  logic                                scale_valid,
    input  logic [ROW_BITS-1:0]                 scale_row,
    input  logic [4:0]                          scale_shift,
    input  logic [47:0]                         accumulator,

    output logic [ROWS_PER_LANE-1:0][23:0]      voltage,
    output logic                                saturated
);

    // SHIFT STAGE
    // The accumulator is shifted with one extra fraction bit, so that rounding half up becomes an increment
    // and a final one-bit shift in the next stage (this also holds for a shift of zero).
    logic                shifted_clk;
    logic                shifted_valid_q;
    logic [ROW_BITS-1:0] shifted_row_q;
    logic [48:0]         shifted_q;

    nsu_clock_gate u_shifted_gate (
        .clk         (clk),
        .enable      (scale_valid),
        .scan_enable (scan_en),
        .gated_clk   (shifted_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_valid_q <= 1'b0;
        end else begin
            shifted_valid_q <= scale_valid;
        end
    end

    always_ff @(posedge shifted_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted_row_q <= '0;
            shifted_q <= '0;
        end else begin
            shifted_row_q <= scale_row;
            shifted_q <= $signed({accumulator, 1'b0}) >>> scale_shift;
        end
    end

    // ROUND AND SATURATE
    logic [49:0] incremented;
    logic [48:0] rounded;
    logic        overflow;
    logic [23:0] scaled;

    assign incremented = {shifted_q[48], shifted_q} + 50'd1;
    assign rounded = incremented[49:1];
    assign overflow = ~(&rounded[48:23] | ~|rounded[48:23]);
    assign scaled = overflow ? {rounded[48], {23{~rounded[48]}}} : rounded[23:0];

    // VOLTAGE REGISTERS
    for (genvar row = 0; row < ROWS_PER_LANE; row++) begin : gen_voltage
        logic        voltage_clk;
        logic [23:0] voltage_q;

        nsu_clock_gate u_voltage_gate (
            .clk         (clk),
            .enable      (shifted_valid_q && shifted_row_q == ROW_BITS'(row)),
            .scan_enable (scan_en),
            .gated_clk   (voltage_clk)
        );

        always_ff @(posedge voltage_clk or negedge rst_n) begin
            if (!rst_n) begin
                voltage_q <= '0;
            end else begin
                voltage_q <= scaled;
            end
        end

        assign voltage[row] = voltage_q;
    end

    assign saturated = shifted_valid_q & overflow;

endmodule
