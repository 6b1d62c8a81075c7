// Register port on clk_csr with a level handshake crossing into the clk domain and the top's control registers.
module nsu_csr (
    input  logic        clk_csr,
    input  logic        rst_csr_n,
    input  logic        rst_main_csr_n,   // rst_n released on clk_csr
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic        desc_access_valid,
    output logic        desc_access_write,
    output logic [7:0]  desc_access_address,
    output logic [31:0] desc_access_wdata,
    input  logic        desc_access_done,
    input  logic [31:0] desc_access_rdata,

    output logic        run,
    output logic [4:0]  scale_shift,
    output logic [63:0] base_state,
    input  logic [63:0] state,
    input  logic        busy,
    input  logic        loading,
    input  logic        step_started,
    input  logic [6:0]  flag_set
);

    localparam logic [7:0] ADDRESS_CONTROL = 8'h80;
    localparam logic [7:0] ADDRESS_STATUS = 8'h81;
    localparam logic [7:0] ADDRESS_SCALE = 8'h82;
    localparam logic [7:0] ADDRESS_BASE_LO = 8'h83;
    localparam logic [7:0] ADDRESS_BASE_HI = 8'h84;
    localparam logic [7:0] ADDRESS_ENABLE_LO = 8'h85;
    localparam logic [7:0] ADDRESS_ENABLE_HI = 8'h86;
    localparam logic [7:0] ADDRESS_STATE_LO = 8'h87;
    localparam logic [7:0] ADDRESS_STATE_HI = 8'h88;
    localparam logic [7:0] ADDRESS_STEPS = 8'h89;

    logic        request_q;
    logic        acknowledge_sync;
    logic        acknowledge_rst_n;
    logic        transfer_start;
    logic        transfer_end;
    logic        held_clk_csr;
    logic        rdata_clk_csr;
    logic        held_write_q;
    logic [7:0]  held_address_q;
    logic [31:0] held_wdata_q;

    logic        request_sync;
    logic        acknowledge_q;
    logic        access_pending;
    logic        descriptor_target;
    logic        register_access;
    logic        register_write;
    logic        access_finish;
    logic        read_data_clk;
    logic [31:0] read_data_q;
    logic [31:0] register_rdata;

    logic        run_q;
    logic [6:0]  flags_q;
    logic [4:0]  scale_q;
    logic        base_lo_write;
    logic        base_hi_write;
    logic        base_lo_clk;
    logic        base_clk;
    logic [31:0] base_lo_q;
    logic [63:0] base_q;
    logic        steps_clk;
    logic [31:0] steps_q;
    logic [6:0]  flags_clear;

    // REGISTER PORT SIDE
    // A transfer starts only when the port and the clk side are both idle, so a reset of either side returns it to idle.
    assign transfer_start = csr_req & ~request_q & ~csr_ack & ~acknowledge_sync;
    assign transfer_end = request_q & acknowledge_sync;

    always_ff @(posedge clk_csr or negedge rst_csr_n) begin
        if (!rst_csr_n) begin
            request_q <= 1'b0;
        end else if (transfer_start) begin
            request_q <= 1'b1;
        end else if (transfer_end) begin
            request_q <= 1'b0;
        end
    end

    always_ff @(posedge clk_csr or negedge rst_csr_n) begin
        if (!rst_csr_n) begin
            csr_ack <= 1'b0;
        end else if (transfer_end) begin
            csr_ack <= 1'b1;
        end else if (!csr_req) begin
            csr_ack <= 1'b0;
        end
    end

    nsu_clock_gate u_held_gate (
        .clk         (clk_csr),
        .enable      (transfer_start),
        .scan_enable (scan_en),
        .gated_clk   (held_clk_csr)
    );

    // The held request has no reset, so a reset of clk_csr alone cannot change an access the clk side is making
    always_ff @(posedge held_clk_csr) begin
        held_write_q <= csr_write;
        held_address_q <= csr_addr;
        held_wdata_q <= csr_wdata;
    end

    nsu_clock_gate u_rdata_gate (
        .clk         (clk_csr),
        .enable      (transfer_end),
        .scan_enable (scan_en),
        .gated_clk   (rdata_clk_csr)
    );

    always_ff @(posedge rdata_clk_csr or negedge rst_csr_n) begin
        if (!rst_csr_n) begin
            csr_rdata <= '0;
        end else begin
            csr_rdata <= read_data_q;
        end
    end

    // A reset of the clk domain also clears the acknowledge on its way, so that the request stays pending and
    // the clk side makes the access again after the reset
    assign acknowledge_rst_n = rst_csr_n & rst_main_csr_n;

    nsu_synchronizer #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (clk_csr),
        .rst_n (acknowledge_rst_n),
        .d     (acknowledge_q),
        .q     (acknowledge_sync)
    );

    // CLK SIDE HANDSHAKE
    nsu_synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_q),
        .q     (request_sync)
    );

    // The held request is sampled only while request_sync is high, two clk edges after it last changed
    assign access_pending = request_sync & ~acknowledge_q;
    assign descriptor_target = ~held_address_q[7] | (held_address_q == ADDRESS_ENABLE_LO) | (held_address_q == ADDRESS_ENABLE_HI);
    assign register_access = access_pending & ~descriptor_target;
    assign register_write = register_access & held_write_q;
    assign access_finish = register_access | desc_access_done;

    assign desc_access_valid = access_pending & descriptor_target;
    assign desc_access_write = held_write_q;
    assign desc_access_address = held_address_q;
    assign desc_access_wdata = held_wdata_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
        end else begin
            acknowledge_q <= request_sync & (acknowledge_q | access_finish);
        end
    end

    nsu_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (access_finish),
        .scan_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    // Read data is left without reset because the port side samples it only after the acknowledge
    always_ff @(posedge read_data_clk) begin
        if (descriptor_target) begin
            read_data_q <= desc_access_rdata;
        end else begin
            read_data_q <= register_rdata;
        end
    end

    // REGISTER READ
    always_comb begin
        register_rdata = '0;
        case (held_address_q)
            ADDRESS_CONTROL: register_rdata[0] = run_q;
            ADDRESS_STATUS: register_rdata = {22'd0, loading, busy, 1'b0, flags_q};
            ADDRESS_SCALE: register_rdata[4:0] = scale_q;
            ADDRESS_BASE_LO: register_rdata = base_q[31:0];
            ADDRESS_BASE_HI: register_rdata = base_q[63:32];
            ADDRESS_STATE_LO: register_rdata = state[31:0];
            ADDRESS_STATE_HI: register_rdata = state[63:32];
            ADDRESS_STEPS: register_rdata = steps_q;
            default: register_rdata = '0;
        endcase
    end

    // CONTROL AND SCALE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
            scale_q <= '0;
        end else if (register_write) begin
            if (held_address_q == ADDRESS_CONTROL) begin
                run_q <= held_wdata_q[0];
            end
            if (held_address_q == ADDRESS_SCALE) begin
                scale_q <= held_wdata_q[4:0];
            end
        end
    end

    // STATUS
    // A flag set in the cycle of its clear stays set
    assign flags_clear = (register_write && held_address_q == ADDRESS_STATUS) ? held_wdata_q[6:0] : 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags_q <= '0;
        end else begin
            flags_q <= (flags_q & ~flags_clear) | flag_set;
        end
    end

    // BASE STATE
    assign base_lo_write = register_write & (held_address_q == ADDRESS_BASE_LO);
    assign base_hi_write = register_write & (held_address_q == ADDRESS_BASE_HI);

    nsu_clock_gate u_base_lo_gate (
        .clk         (clk),
        .enable      (base_lo_write),
        .scan_enable (scan_en),
        .gated_clk   (base_lo_clk)
    );

    always_ff @(posedge base_lo_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_lo_q <= '0;
        end else begin
            base_lo_q <= held_wdata_q;
        end
    end

    nsu_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_hi_write),
        .scan_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_q <= '0;
        end else begin
            base_q <= {held_wdata_q, base_lo_q};
        end
    end

    // STEPS
    nsu_clock_gate u_steps_gate (
        .clk         (clk),
        .enable      (step_started),
        .scan_enable (scan_en),
        .gated_clk   (steps_clk)
    );

    always_ff @(posedge steps_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_q <= '0;
        end else begin
            steps_q <= steps_q + 32'd1;
        end
    end

    assign run = run_q;
    assign scale_shift = scale_q;
    assign base_state = base_q;

endmodule
