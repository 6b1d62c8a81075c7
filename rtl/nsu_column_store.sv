// Column SRAM holding row j of C in word j, written as rows return and read once per sweep column.
module nsu_column_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write,
    input  logic [4:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read,
    input  logic [4:0]  read_address,
    output logic [63:0] read_data
);

    logic        write_q;
    logic [4:0]  write_address_q;
    logic [63:0] write_data_q;
    logic        read_q;
    logic [4:0]  read_address_q;
    logic        read_issued_q;
    logic        write_clk;
    logic        read_data_clk;
    logic [63:0] sram_read_data;

    // REQUEST REGISTERS
    // Rows return long before the sweep reads, so a write and a read never meet
    nsu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .scan_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address_q <= '0;
            write_data_q <= '0;
        end else begin
            write_address_q <= write_address;
            write_data_q <= write_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_q <= 1'b0;
            read_q <= 1'b0;
            read_address_q <= '0;
            read_issued_q <= 1'b0;
        end else begin
            write_q <= write;
            read_q <= read;
            if (read) begin
                read_address_q <= read_address;
            end
            read_issued_q <= read_q & ~write_q;
        end
    end

    nsu_sram_64x64 u_sram (
        .clk        (clk),
        .enable     (write_q | read_q),
        .write      (write_q),
        .address    ({1'b0, write_q ? write_address_q : read_address_q}),
        .write_data (write_data_q),
        .write_mask ({64{1'b1}}),
        .read_data  (sram_read_data)
    );

    // READ DATA
    nsu_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_issued_q),
        .scan_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= sram_read_data;
        end
    end

endmodule
