// Injection stream input stage, the current FIFO and the bookkeeping of the blocks that strobes claim.
module nsu_injection_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        inj_valid,
    input  logic        inj_load,
    input  logic [31:0] inj_data,
    output logic        inj_ready,

    output logic        load_valid,
    output logic [31:0] load_data,
    input  logic        load_pop,

    input  logic        claim_step,
    input  logic        claim_discard,
    input  logic        abort_step,
    output logic        block_ready,
    input  logic        current_pop,
    output logic [23:0] current_data,
    output logic        index_error,
    output logic        step_block_done
);

    localparam int BLOCK_BEATS = 32;
    localparam int CLAIM_WIDTH = 8;                // discard counts saturate, so more than 255 waiting discards lose claims
    localparam logic [CLAIM_WIDTH-1:0] CLAIM_MAX = '1;

    logic        stage_accept;
    logic        stage_pop;
    logic        stage_write_q;
    logic        stage_read_q;
    logic [1:0]  stage_count_q;
    logic [1:0]  stage_count_next;
    logic        ready_q;
    logic        stage_load_q [2];
    logic [31:0] stage_data_q [2];
    logic        head_valid;
    logic        head_load;
    logic [31:0] head_data;

    logic        fifo_push;
    logic        fifo_pop;
    logic        fifo_full;
    logic        fifo_empty;
    logic [4:0]  fifo_write_q;
    logic [BLOCK_BEATS-1:0] fifo_read_q;  // one-hot
    logic [5:0]  fifo_count_q;
    logic [BLOCK_BEATS-1:0][23:0] entry_data;

    logic        drop;
    logic        drop_block_end;
    logic        step_last_pop;
    logic        abort_claim;
    logic        claim_fold;
    logic        claim_behind_step;
    logic        step_claim_q;
    logic [CLAIM_WIDTH-1:0] discards_before_q;
    logic [CLAIM_WIDTH-1:0] discards_after_q;
    logic [CLAIM_WIDTH+1:0] before_sum;
    logic [CLAIM_WIDTH:0]   after_sum;
    logic        index_error_q;
    logic        step_block_done_q;

    // INPUT STAGE
    // Two entries behind a registered ready keep full throughput while the port inputs go straight into flops
    assign stage_accept = inj_valid & ready_q;
    assign head_valid = stage_count_q != 2'd0;
    assign head_load = stage_load_q[stage_read_q];
    assign head_data = stage_data_q[stage_read_q];
    assign stage_pop = (load_valid & load_pop) | fifo_push;
    assign stage_count_next = stage_count_q + {1'b0, stage_accept} - {1'b0, stage_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            stage_count_q <= '0;
            stage_write_q <= 1'b0;
            stage_read_q <= 1'b0;
        end else begin
            ready_q <= stage_count_next != 2'd2;
            stage_count_q <= stage_count_next;
            stage_write_q <= stage_write_q ^ stage_accept;
            stage_read_q <= stage_read_q ^ stage_pop;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_stage
        always_ff @(posedge clk) begin
            if (stage_accept && stage_write_q == i) begin
                stage_load_q[i] <= inj_load;
                stage_data_q[i] <= inj_data;
            end
        end
    end

    assign inj_ready = ready_q;

    // LOAD BEATS
    // A load beat at the head blocks the beats behind it until the step control takes it
    assign load_valid = head_valid & head_load;
    assign load_data = head_data;

    // CURRENT FIFO
    // The pointers also count the position of a beat in its block, because the FIFO holds exactly one block
    assign fifo_full = fifo_count_q[5];
    assign fifo_empty = fifo_count_q == 6'd0;
    assign fifo_push = head_valid & ~head_load & ~fifo_full;
    assign fifo_pop = drop | current_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_q <= '0;
            fifo_read_q <= BLOCK_BEATS'(1);
            fifo_count_q <= '0;
        end else begin
            fifo_write_q <= fifo_write_q + {4'd0, fifo_push};
            if (fifo_pop) begin
                fifo_read_q <= {fifo_read_q[BLOCK_BEATS-2:0], fifo_read_q[BLOCK_BEATS-1]};
            end
            fifo_count_q <= fifo_count_q + {5'd0, fifo_push} - {5'd0, fifo_pop};
        end
    end

    for (genvar i = 0; i < BLOCK_BEATS; i++) begin : g_entry
        logic entry_write;
        logic entry_clk;
        logic [23:0] entry_q;

        assign entry_write = fifo_push & (fifo_write_q == 5'(i));

        nsu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_write),
            .scan_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= head_data[23:0];
        end

        assign entry_data[i] = entry_q;
    end

    // A one-hot read pointer keeps the select fanout of the head multiplexer low
    always_comb begin
        current_data = '0;
        for (int i = 0; i < BLOCK_BEATS; i++) begin
            current_data = current_data | (entry_data[i] & {24{fifo_read_q[i]}});
        end
    end

    // COLUMN INDEX CHECK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_error_q <= 1'b0;
        end else begin
            index_error_q <= fifo_push & (head_data[28:24] != fifo_write_q);
        end
    end

    assign index_error = index_error_q;

    // CLAIMS
    // Discarded blocks ahead of the step's block are dropped at the FIFO head, one beat per cycle
    assign drop = (discards_before_q != '0) & ~fifo_empty;
    assign drop_block_end = drop & fifo_read_q[BLOCK_BEATS-1];
    assign step_last_pop = current_pop & fifo_read_q[BLOCK_BEATS-1];
    assign abort_claim = abort_step & step_claim_q;

    // An abort or the end of the step's block moves every later discard ahead of the next step's claim
    assign claim_fold = abort_claim | step_last_pop;
    assign claim_behind_step = step_claim_q & ~claim_fold;

    always_comb begin
        before_sum = {2'd0, discards_before_q} - {{(CLAIM_WIDTH+1){1'b0}}, drop_block_end};
        before_sum = before_sum + {{(CLAIM_WIDTH+1){1'b0}}, abort_claim};
        before_sum = before_sum + {{(CLAIM_WIDTH+1){1'b0}}, claim_discard & ~claim_behind_step};
        if (claim_fold) begin
            before_sum = before_sum + {2'd0, discards_after_q};
        end

        after_sum = '0;
        if (claim_behind_step) begin
            after_sum = {1'b0, discards_after_q} + {{CLAIM_WIDTH{1'b0}}, claim_discard};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_claim_q <= 1'b0;
            discards_before_q <= '0;
            discards_after_q <= '0;
            step_block_done_q <= 1'b0;
        end else begin
            step_claim_q <= claim_behind_step | claim_step;
            discards_before_q <= (before_sum > {2'd0, CLAIM_MAX}) ? CLAIM_MAX : before_sum[CLAIM_WIDTH-1:0];
            discards_after_q <= after_sum[CLAIM_WIDTH] ? CLAIM_MAX : after_sum[CLAIM_WIDTH-1:0];
            step_block_done_q <= step_last_pop;
        end
    end

    assign block_ready = step_claim_q & (discards_before_q == '0) & fifo_read_q[0] & fifo_full;
    assign step_block_done = step_block_done_q;

endmodule
