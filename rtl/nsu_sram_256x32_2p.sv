// Two-port lane SRAM of 32-bit words, both ports on clk, read data one cycle after the address.
module nsu_sram_256x32_2p #(
    parameter int WORDS = 256
) (
    input  logic                     clk,

    input  logic                     a_enable,
    input  logic                     a_write,
    input  logic [$clog2(WORDS)-1:0] a_address,
    input  logic [31:0]              a_write_data,
    output logic [31:0]              a_read_data,

    input  logic                     b_enable,
    input  logic                     b_write,
    input  logic [$clog2(WORDS)-1:0] b_address,
    input  logic [31:0]              b_write_data,
    output logic [31:0]              b_read_data
);

    logic a_write_enable;
    logic a_read_enable;
    logic b_write_enable;
    logic b_read_enable;

    assign a_write_enable = a_enable & a_write;
    assign a_read_enable = a_enable & ~a_write;
    assign b_write_enable = b_enable & b_write;
    assign b_read_enable = b_enable & ~b_write;

    // BIST inputs are tied off and the DLY inputs tied to 1, as the macro datasheet requires
    if (WORDS == 512) begin : gen_512
        RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (a_enable),
            .A_WEN       (a_write_enable),
            .A_REN       (a_read_enable),
            .A_ADDR      (a_address),
            .A_DIN       (a_write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (a_read_data),
            .A_BM        ('1),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ('0),
            .A_BIST_DIN  ('0),
            .A_BIST_BM   ('0),
            .B_CLK       (clk),
            .B_MEN       (b_enable),
            .B_WEN       (b_write_enable),
            .B_REN       (b_read_enable),
            .B_ADDR      (b_address),
            .B_DIN       (b_write_data),
            .B_DLY       (1'b1),
            .B_DOUT      (b_read_data),
            .B_BM        ('1),
            .B_BIST_CLK  (1'b0),
            .B_BIST_EN   (1'b0),
            .B_BIST_MEN  (1'b0),
            .B_BIST_WEN  (1'b0),
            .B_BIST_REN  (1'b0),
            .B_BIST_ADDR ('0),
            .B_BIST_DIN  ('0),
            .B_BIST_BM   ('0)
        );
    end else begin : gen_256
        RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (a_enable),
            .A_WEN       (a_write_enable),
            .A_REN       (a_read_enable),
            .A_ADDR      (a_address),
            .A_DIN       (a_write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (a_read_data),
            .A_BM        ('1),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR ('0),
            .A_BIST_DIN  ('0),
            .A_BIST_BM   ('0),
            .B_CLK       (clk),
            .B_MEN       (b_enable),
            .B_WEN       (b_write_enable),
            .B_REN       (b_read_enable),
            .B_ADDR      (b_address),
            .B_DIN       (b_write_data),
            .B_DLY       (1'b1),
            .B_DOUT      (b_read_data),
            .B_BM        ('1),
            .B_BIST_CLK  (1'b0),
            .B_BIST_EN   (1'b0),
            .B_BIST_MEN  (1'b0),
            .B_BIST_WEN  (1'b0),
            .B_BIST_REN  (1'b0),
            .B_BIST_ADDR ('0),
            .B_BIST_DIN  ('0),
            .B_BIST_BM   ('0)
        );
    end

endmodule
