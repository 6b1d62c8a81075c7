// Latch-based clock gate with a scan enable that forces the clock on during shift.
module nsu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_enable,
    output logic gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
