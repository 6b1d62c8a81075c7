// Reset synchronizer that asserts asynchronously and releases two clk edges after rst_n rises.
module nsu_reset_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic stage1_q;
    logic stage2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Scan mode holds the reset released so that shift never clears a chain
    assign rst_sync_n = stage2_q | scan_mode;

endmodule
