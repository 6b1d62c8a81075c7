// Single-port 64x64 SRAM with a per-bit write mask, read data one cycle after the address.
module nsu_sram_64x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask, // 1 writes the bit
    output logic [63:0] read_data
);

    logic write_enable;
    logic read_enable;

    assign write_enable = enable & write;
    assign read_enable = enable & ~write;

    // BIST inputs are tied off and the DLY input tied to 1, as the macro datasheet requires
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

endmodule
