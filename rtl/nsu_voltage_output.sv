// East voltage stream register, two voltages per beat and no backpressure.
module nsu_voltage_output
    import nsu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        beat_valid,
    input  logic [47:0] beat_data,

    output logic        volt_valid,
    output logic [47:0] volt_data,
    output logic        last_beat          // high with the last beat of a step
);

    logic [3:0] beat_q;
    logic       data_clk;

    nsu_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .scan_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            volt_data <= '0;
        end else begin
            volt_data <= beat_data;
        end
    end

    // BEAT COUNT
    // Every step that solves sends all of its pairs, so the count wraps at the end of each step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            volt_valid <= 1'b0;
            last_beat <= 1'b0;
            beat_q <= '0;
        end else begin
            volt_valid <= beat_valid;
            last_beat <= beat_valid && (beat_q == 4'(NODES / 2 - 1));
            if (beat_valid) begin
                beat_q <= beat_q + 4'd1;
            end
        end
    end

endmodule
