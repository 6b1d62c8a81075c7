// Behavioural model of the kit's integrated clock gate, for simulation of the RTL.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    reg enable_latched;

    // Transparent while CLK is low, so the enable is held through the high phase
    always_latch
        if (!CLK)
            enable_latched <= GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
