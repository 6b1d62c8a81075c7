// Switch descriptors in the descriptor SRAM and the switch enables, shared by the step reads and the register port.
module nsu_descriptor_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        step_read,
    input  logic [5:0]  step_read_index,
    output logic [63:0] step_read_data,

    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic [31:0] access_rdata,

    input  logic [63:0] state,
    input  logic        step_running,
    input  logic [1:0]  picked_valid,
    input  logic [5:0]  picked_index0,
    input  logic [5:0]  picked_index1,
    output logic        refused,
    output logic [63:0] enable
);

    localparam int DESCRIPTOR_READ_LATENCY = 2;

    logic [5:0]  access_word;
    logic        enable_target;
    logic        descriptor_read;
    logic        low_write;
    logic        high_write;
    logic        enable_lo_write;
    logic        enable_hi_write;
    logic        access_idle;
    logic        picked_hold;
    logic        write_refused;
    logic        high_write_go;
    logic        sram_write;
    logic        descriptor_read_go;
    logic        immediate_done;
    logic [DESCRIPTOR_READ_LATENCY-1:0] access_read_q;

    logic        staging_clk;
    logic [31:0] staging_q;
    logic        enable_lo_clk;
    logic        enable_hi_clk;
    logic [31:0] enable_lo_q;
    logic [31:0] enable_hi_q;

    logic        sram_enable;
    logic [5:0]  sram_address;
    logic [63:0] sram_read_data;
    logic        read_issued_q;
    logic        read_data_clk;
    logic [63:0] read_data_q;

    // ACCESS DECODE
    assign access_word = access_address[6:1];
    assign enable_target = access_address[7];
    assign descriptor_read = access_valid & ~enable_target & ~access_write;
    assign low_write = access_valid & ~enable_target & access_write & ~access_address[0];
    assign high_write = access_valid & ~enable_target & access_write & access_address[0];
    assign enable_lo_write = access_valid & enable_target & access_write & ~access_address[1];
    assign enable_hi_write = access_valid & enable_target & access_write & access_address[1];
    assign access_idle = ~|access_read_q;

    // HOLD AND REFUSAL
    // A high write to a switch the running step has picked waits for the step to end, and is then checked against the new state
    assign picked_hold = step_running & ((picked_valid[0] & (picked_index0 == access_word)) | (picked_valid[1] & (picked_index1 == access_word)));
    assign write_refused = state[access_word] | staging_q[31] | ~|staging_q;

    // SRAM ARBITRATION
    // The step's reads win the SRAM port, and an access waits for a free cycle
    assign high_write_go = high_write & ~step_read & ~picked_hold;
    assign sram_write = high_write_go & ~write_refused;
    assign descriptor_read_go = descriptor_read & access_idle & ~step_read;
    assign refused = high_write_go & write_refused;

    assign sram_enable = step_read | descriptor_read_go | sram_write;
    assign sram_address = step_read ? step_read_index : access_word;

    nsu_sram_64x64 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({access_wdata, staging_q}),
        .write_mask ({64{1'b1}}),
        .read_data  (sram_read_data)
    );

    // READ DATA
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued_q <= 1'b0;
            access_read_q <= '0;
        end else begin
            read_issued_q <= step_read | descriptor_read_go;
            access_read_q <= {access_read_q[DESCRIPTOR_READ_LATENCY-2:0], descriptor_read_go};
        end
    end

    nsu_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (read_issued_q),
        .scan_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    // The SRAM output goes straight into this register, since the macro's clock to output leaves little of the cycle
    always_ff @(posedge read_data_clk) begin
        read_data_q <= sram_read_data;
    end

    assign step_read_data = read_data_q;

    // STAGING
    nsu_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (low_write),
        .scan_enable (scan_en),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk or negedge rst_n) begin
        if (!rst_n) begin
            staging_q <= '0;
        end else begin
            staging_q <= access_wdata;
        end
    end

    // ENABLES
    nsu_clock_gate u_enable_lo_gate (
        .clk         (clk),
        .enable      (enable_lo_write),
        .scan_enable (scan_en),
        .gated_clk   (enable_lo_clk)
    );

    nsu_clock_gate u_enable_hi_gate (
        .clk         (clk),
        .enable      (enable_hi_write),
        .scan_enable (scan_en),
        .gated_clk   (enable_hi_clk)
    );

    always_ff @(posedge enable_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_lo_q <= '0;
        end else begin
            enable_lo_q <= access_wdata;
        end
    end

    always_ff @(posedge enable_hi_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_hi_q <= '0;
        end else begin
            enable_hi_q <= access_wdata;
        end
    end

    assign enable = {enable_hi_q, enable_lo_q};

    // ACCESS COMPLETION
    assign immediate_done = enable_target | low_write | high_write_go;
    assign access_done = access_valid & (immediate_done | access_read_q[DESCRIPTOR_READ_LATENCY-1]);

    always_comb begin
        if (enable_target) begin
            access_rdata = access_address[1] ? enable_hi_q : enable_lo_q;
        end else begin
            access_rdata = access_address[0] ? read_data_q[63:32] : read_data_q[31:0];
        end
    end

endmodule
