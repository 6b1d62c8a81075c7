// Write data of the lane SRAM: a swept entry truncated and saturated to 32 bits, or a loaded entry.
module nsu_writeback (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sweep_valid,
    input  logic [47:0] accumulator,             // Z' with 14 fraction bits
    input  logic        load_valid,
    input  logic [31:0] load_entry,

    output logic [31:0] write_data,
    output logic        saturated
);

    logic [33:0] truncated;
    logic        overflow;
    logic [31:0] entry;
    logic        write_clk;
    logic [31:0] write_data_q;

    // TRUNCATE AND SATURATE
    assign truncated = accumulator[47:14];
    assign overflow = ~(&truncated[33:31] | ~|truncated[33:31]);
    assign entry = overflow ? {truncated[33], {31{~truncated[33]}}} : truncated[31:0];

    // WRITE DATA REGISTER
    nsu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (sweep_valid | load_valid),
        .scan_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data_q <= '0;
        end else if (load_valid) begin
            write_data_q <= load_entry;
        end else begin
            write_data_q <= entry;
        end
    end

    assign write_data = write_data_q;
    assign saturated = sweep_valid & overflow;

endmodule
