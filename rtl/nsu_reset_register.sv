// Reset register that asserts asynchronously and releases one clk edge after its input.
module nsu_reset_register (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_out_n
);

    logic released_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released_q <= 1'b0;
        end else begin
            released_q <= 1'b1;
        end
    end

    // Scan mode holds the reset released so that shift never clears a chain
    assign rst_out_n = released_q | scan_mode;

endmodule
