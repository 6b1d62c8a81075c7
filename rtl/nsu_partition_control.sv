// Partition command decode, row and column sequencing for all lanes, and the PULL return mux.
module nsu_partition_control
    import nsu_pkg::*;
#(
    localparam int ROW_BITS = $clog2(ROWS_PER_LANE)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    // COMMAND
    input  logic [1:0]                  partition_id,
    input  logic                        command_valid,
    input  logic [3:0]                  command,
    input  logic [9:0]                  command_index,
    input  logic [63:0]                 command_data,

    output logic                        bank,

    // PORT A READS
    output logic                        read_valid,
    output logic [ROW_BITS-1:0]         read_row,
    output logic [4:0]                  read_column,

    // PORT B ACCESSES
    output logic [LANES-1:0]            access_valid,
    output logic                        access_write,
    output logic [ROW_BITS-1:0]         access_row,
    output logic [4:0]                  access_column,
    output logic [31:0]                 load_entry,

    // GATHER
    output logic                        gather_valid,
    output logic [ROW_BITS-1:0]         gather_row,
    output logic                        gather_term,
    output logic                        gather_ground,
    output logic                        gather_zero,

    // MAC ISSUE
    output logic                        issue_scaling,
    output logic                        issue_sweep,
    output logic                        issue_solve,
    output logic [ROW_BITS-1:0]         issue_row,
    output logic                        issue_term,
    output logic [4:0]                  issue_column,
    output logic                        issue_first,
    output logic [31:0]                 issue_a,
    output logic [23:0]                 issue_b,
    output logic [6:0]                  issue_shift,

    // VOLTAGE SCALING
    output logic                        scale_valid,
    output logic [ROW_BITS-1:0]         scale_row,
    output logic [4:0]                  scale_shift,

    // PULL
    output logic                        pull_voltage,
    output logic [ROW_BITS-1:0]         pull_row,
    output logic                        pull_report,
    input  logic [LANES-1:0][63:0]      pull_data,
    input  logic [LANES-1:0]            lane_saturated,

    // RETURN
    output logic                        return_valid,
    output logic [63:0]                 return_data,
    output logic [3:0]                  return_flags
);

    localparam int GATHER_STEPS = 2 * ROWS_PER_LANE;
    localparam int SCALING_STEPS = 4 * ROWS_PER_LANE;
    localparam int SWEEP_STEPS = 2 * ROWS_PER_LANE;
    localparam int SOLVE_STEPS = ROWS_PER_LANE;
    localparam int SCALE_STEPS = ROWS_PER_LANE;
    localparam int SOLVE_DELAY = 3;              // port A request to its read register
    localparam logic [$clog2(GATHER_STEPS)-1:0] GATHER_LAST = $clog2(GATHER_STEPS)'(GATHER_STEPS - 1);
    localparam logic [$clog2(SCALING_STEPS)-1:0] SCALING_LAST = $clog2(SCALING_STEPS)'(SCALING_STEPS - 1);
    localparam logic [$clog2(SWEEP_STEPS)-1:0] SWEEP_LAST = $clog2(SWEEP_STEPS)'(SWEEP_STEPS - 1);
    localparam logic [$clog2(SOLVE_STEPS)-1:0] SOLVE_LAST = $clog2(SOLVE_STEPS)'(SOLVE_STEPS - 1);
    localparam logic [$clog2(SCALE_STEPS)-1:0] SCALE_LAST = $clog2(SCALE_STEPS)'(SCALE_STEPS - 1);

    // DECODE
    logic       command_load;
    logic       command_gather;
    logic       command_pull;
    logic       command_inverse_first;
    logic       command_inverse_second;
    logic       command_column;
    logic       command_current;
    logic       command_swap;
    logic       command_scale;
    logic [2:0] load_row;                        // row within the partition
    logic [2:0] pull_partition_row;
    logic [1:0] pull_owner;

    assign load_row = command_index[7:5];
    assign pull_partition_row = command_index[9] ? {command_index[1:0], 1'b0} : command_index[2:0];
    assign pull_owner = command_index[9] ? command_index[3:2] : command_index[4:3];

    assign command_load = command_valid && command == OP_LOAD && command_index[9:8] == partition_id;
    assign command_gather = command_valid && command == OP_GATHER;
    assign command_pull = command_valid && command == OP_PULL && pull_owner == partition_id;
    assign command_inverse_first = command_valid && command == OP_INVERSE && !command_index[0];
    assign command_inverse_second = command_valid && command == OP_INVERSE && command_index[0];
    assign command_column = command_valid && command == OP_COLUMN;
    assign command_current = command_valid && command == OP_CURRENT;
    assign command_swap = command_valid && command == OP_SWAP;
    assign command_scale = command_valid && command == OP_SCALE;

    function automatic logic [ROW_BITS-1:0] lane_row(logic [2:0] row);
        return row[ROW_BITS-1:0];
    endfunction

    function automatic logic lane_of(logic [2:0] row);
        return LANES > 1 ? row[2] : 1'b0;
    endfunction

    // BANK SELECT
    logic bank_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_q <= 1'b0;
        end else if (command_swap) begin
            bank_q <= ~bank_q;
        end
    end

    // GATHER SEQUENCE
    logic                            gather_active_q;
    logic [$clog2(GATHER_STEPS)-1:0] gather_step_q;
    logic [1:0][4:0]                 gather_a_q;
    logic [1:0][4:0]                 gather_b_q;
    logic [1:0]                      gather_ground_q;
    logic                            gather_second_q;
    logic                            gather_request;
    logic [$clog2(GATHER_STEPS)-1:0] gather_step;
    logic [4:0]                      gather_a_column;
    logic [4:0]                      gather_b_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_active_q <= 1'b0;
            gather_step_q <= '0;
            gather_a_q <= '0;
            gather_b_q <= '0;
            gather_ground_q <= '0;
            gather_second_q <= 1'b0;
        end else if (command_gather) begin
            gather_active_q <= 1'b1;
            gather_step_q <= 1;
            gather_a_q[0] <= command_data[4:0];
            gather_b_q[0] <= command_data[9:5];
            gather_ground_q[0] <= command_data[10];
            gather_a_q[1] <= command_data[20:16];
            gather_b_q[1] <= command_data[25:21];
            gather_ground_q[1] <= command_data[26];
            gather_second_q <= command_index[0];
        end else if (gather_active_q) begin
            gather_step_q <= gather_step_q + 1'b1;
            if (gather_step_q == GATHER_LAST) begin
                gather_active_q <= 1'b0;
            end
        end
    end

    assign gather_request = command_gather | gather_active_q;
    assign gather_step = command_gather ? '0 : gather_step_q;
    assign gather_a_column = command_gather ? command_data[4:0] : gather_a_q[gather_step[0]];
    assign gather_b_column = command_gather ? command_data[9:5] : gather_b_q[gather_step[0]];

    // The gathered pair reaches the read registers three cycles after its request.
    logic [2:0]               gather_pipe_valid_q;
    logic [2:0][ROW_BITS-1:0] gather_pipe_row_q;
    logic [2:0]               gather_pipe_term_q;
    logic                     gather_valid_q;
    logic [ROW_BITS-1:0]      gather_row_q;
    logic                     gather_term_q;
    logic                     gather_ground_out_q;
    logic                     gather_zero_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_pipe_valid_q <= '0;
            gather_pipe_row_q <= '0;
            gather_pipe_term_q <= '0;
            gather_valid_q <= 1'b0;
            gather_row_q <= '0;
            gather_term_q <= 1'b0;
            gather_ground_out_q <= 1'b0;
            gather_zero_q <= 1'b0;
        end else begin
            gather_pipe_valid_q[0] <= gather_request;
            gather_pipe_row_q[0] <= ROW_BITS'(gather_step >> 1);
            gather_pipe_term_q[0] <= gather_step[0];
            for (int i = 1; i < 3; i++) begin
                gather_pipe_valid_q[i] <= gather_pipe_valid_q[i-1];
                gather_pipe_row_q[i] <= gather_pipe_row_q[i-1];
                gather_pipe_term_q[i] <= gather_pipe_term_q[i-1];
            end
            gather_valid_q <= gather_pipe_valid_q[2];
            gather_row_q <= gather_pipe_row_q[2];
            gather_term_q <= gather_pipe_term_q[2];
            gather_ground_out_q <= gather_ground_q[gather_pipe_term_q[2]];
            gather_zero_q <= gather_pipe_term_q[2] & ~gather_second_q;
        end
    end

    // INVERSE BEATS
    logic        inverse_first_clk;
    logic        inverse_second_clk;
    logic [63:0] inverse_first_q;            // column 0 of Q
    logic [63:0] inverse_second_q;           // column 1 of Q

    nsu_clock_gate u_inverse_first_gate (
        .clk         (clk),
        .enable      (command_inverse_first),
        .scan_enable (scan_en),
        .gated_clk   (inverse_first_clk)
    );

    nsu_clock_gate u_inverse_second_gate (
        .clk         (clk),
        .enable      (command_inverse_second),
        .scan_enable (scan_en),
        .gated_clk   (inverse_second_clk)
    );

    always_ff @(posedge inverse_first_clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_first_q <= '0;
        end else begin
            inverse_first_q <= command_data;
        end
    end

    always_ff @(posedge inverse_second_clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_second_q <= '0;
        end else begin
            inverse_second_q <= command_data;
        end
    end

    // ROW SCALING SEQUENCE
    logic                             scaling_active_q;
    logic [$clog2(SCALING_STEPS)-1:0] scaling_step_q;
    logic                             scaling_request;
    logic [$clog2(SCALING_STEPS)-1:0] scaling_step;
    logic [63:0]                      scaling_beat;
    logic [23:0]                      scaling_mantissa;
    logic [7:0]                       scaling_exponent;
    logic [8:0]                       scaling_sum;
    logic [6:0]                       scaling_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scaling_active_q <= 1'b0;
            scaling_step_q <= '0;
        end else if (command_inverse_second) begin
            scaling_active_q <= 1'b1;
            scaling_step_q <= 1;
        end else if (scaling_active_q) begin
            scaling_step_q <= scaling_step_q + 1'b1;
            if (scaling_step_q == SCALING_LAST) begin
                scaling_active_q <= 1'b0;
            end
        end
    end

    // Step order is row, column l, term k. The first two steps use beat 0, which arrived earlier.
    assign scaling_request = command_inverse_second | scaling_active_q;
    assign scaling_step = command_inverse_second ? '0 : scaling_step_q;
    assign scaling_beat = scaling_step[1] ? inverse_second_q : inverse_first_q;
    assign scaling_mantissa = scaling_step[0] ? scaling_beat[63:40] : scaling_beat[31:8];
    assign scaling_exponent = scaling_step[0] ? scaling_beat[39:32] : scaling_beat[7:0];
    assign scaling_sum = {scaling_exponent[7], scaling_exponent} + 9'sd24;

    always_comb begin
        if ($signed(scaling_sum) > 9'sd48) begin
            scaling_shift = 7'sd48;
        end else if ($signed(scaling_sum) < -9'sd63) begin
            scaling_shift = -7'sd63;
        end else begin
            scaling_shift = scaling_sum[6:0];
        end
    end

    // SWEEP SEQUENCE
    logic                           sweep_active_q;
    logic [$clog2(SWEEP_STEPS)-1:0] sweep_step_q;
    logic [63:0]                    sweep_data_q;
    logic [4:0]                     sweep_column_q;
    logic                           sweep_request;
    logic [$clog2(SWEEP_STEPS)-1:0] sweep_step;
    logic [31:0]                    sweep_a;
    logic [4:0]                     sweep_column;

    logic                           sweep_clk;

    nsu_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (command_column),
        .scan_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_data_q <= '0;
            sweep_column_q <= '0;
        end else begin
            sweep_data_q <= command_data;
            sweep_column_q <= command_index[4:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active_q <= 1'b0;
            sweep_step_q <= '0;
        end else if (command_column) begin
            sweep_active_q <= 1'b1;
            sweep_step_q <= 1;
        end else if (sweep_active_q) begin
            sweep_step_q <= sweep_step_q + 1'b1;
            if (sweep_step_q == SWEEP_LAST) begin
                sweep_active_q <= 1'b0;
            end
        end
    end

    assign sweep_request = command_column | sweep_active_q;
    assign sweep_step = command_column ? '0 : sweep_step_q;
    assign sweep_a = command_column ? command_data[31:0]
                   : sweep_step[0] ? sweep_data_q[63:32] : sweep_data_q[31:0];
    assign sweep_column = command_column ? command_index[4:0] : sweep_column_q;

    // SOLVE SEQUENCE
    logic                           solve_active_q;
    logic [$clog2(SOLVE_STEPS)-1:0] solve_step_q;
    logic [4:0]                     solve_column_q;
    logic [23:0]                    current_q;
    logic                           solve_request;
    logic [$clog2(SOLVE_STEPS)-1:0] solve_step;
    logic [4:0]                     solve_column;

    logic                           current_clk;

    nsu_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (command_current),
        .scan_enable (scan_en),
        .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_column_q <= '0;
            current_q <= '0;
        end else begin
            solve_column_q <= command_index[4:0];
            current_q <= command_data[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_active_q <= 1'b0;
            solve_step_q <= '0;
        end else if (command_current) begin
            solve_active_q <= 1'b1;
            solve_step_q <= 1;
        end else if (solve_active_q) begin
            solve_step_q <= solve_step_q + 1'b1;
            if (solve_step_q == SOLVE_LAST) begin
                solve_active_q <= 1'b0;
            end
        end
    end

    assign solve_request = command_current | solve_active_q;
    assign solve_step = command_current ? '0 : solve_step_q;
    assign solve_column = command_current ? command_index[4:0] : solve_column_q;

    // A solve product issues when its entry reaches the port A read register.
    logic [SOLVE_DELAY-1:0]               solve_pipe_valid_q;
    logic [SOLVE_DELAY-1:0][ROW_BITS-1:0] solve_pipe_row_q;
    logic [SOLVE_DELAY-1:0]               solve_pipe_first_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_pipe_valid_q <= '0;
            solve_pipe_row_q <= '0;
            solve_pipe_first_q <= '0;
        end else begin
            solve_pipe_valid_q[0] <= solve_request;
            solve_pipe_row_q[0] <= ROW_BITS'(solve_step);
            solve_pipe_first_q[0] <= solve_column == 5'd0;
            for (int i = 1; i < SOLVE_DELAY; i++) begin
                solve_pipe_valid_q[i] <= solve_pipe_valid_q[i-1];
                solve_pipe_row_q[i] <= solve_pipe_row_q[i-1];
                solve_pipe_first_q[i] <= solve_pipe_first_q[i-1];
            end
        end
    end

    // PORT A REQUESTS
    logic                read_valid_q;
    logic [ROW_BITS-1:0] read_row_q;
    logic [4:0]          read_column_q;
    logic                issue_scaling_q;
    logic                issue_sweep_q;
    logic                issue_solve_q;
    logic [ROW_BITS-1:0] issue_row_q;
    logic                issue_term_q;
    logic [4:0]          issue_column_q;
    logic                issue_first_q;
    logic [31:0]         issue_a_q;
    logic [23:0]         issue_b_q;
    logic [6:0]          issue_shift_q;

    // A sweep reads the entry of a row with the issue of its first term, so that the entry meets the product
    // one cycle before the accumulate.
    logic sweep_entry;

    assign sweep_entry = sweep_request & ~sweep_step[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_row_q <= '0;
            read_column_q <= '0;
        end else begin
            read_valid_q <= gather_request | solve_request | sweep_entry;
            if (gather_request) begin
                read_row_q <= ROW_BITS'(gather_step >> 1);
                read_column_q <= gather_a_column;
            end else if (solve_request) begin
                read_row_q <= ROW_BITS'(solve_step);
                read_column_q <= solve_column;
            end else if (sweep_entry) begin
                read_row_q <= ROW_BITS'(sweep_step >> 1);
                read_column_q <= sweep_column;
            end
        end
    end

    // PORT B REQUESTS
    logic [LANES-1:0]    access_valid_q;
    logic                access_write_q;
    logic [ROW_BITS-1:0] access_row_q;
    logic [4:0]          access_column_q;
    logic [31:0]         load_entry_q;

    logic                load_clk;

    nsu_clock_gate u_load_gate (
        .clk         (clk),
        .enable      (command_load),
        .scan_enable (scan_en),
        .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_entry_q <= '0;
        end else begin
            load_entry_q <= command_data[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid_q <= '0;
            access_write_q <= 1'b0;
            access_row_q <= '0;
            access_column_q <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                access_valid_q[lane] <= gather_request | (command_load && lane_of(load_row) == 1'(lane));
            end
            access_write_q <= command_load;
            if (command_load) begin
                access_row_q <= lane_row(load_row);
                access_column_q <= command_index[4:0];
            end else if (gather_request) begin
                access_row_q <= ROW_BITS'(gather_step >> 1);
                access_column_q <= gather_b_column;
            end
        end
    end

    // MAC ISSUE
    logic solve_issue;
    logic solve_start;

    assign solve_issue = solve_pipe_valid_q[SOLVE_DELAY-1];
    assign solve_start = solve_issue && solve_pipe_row_q[SOLVE_DELAY-1] == '0;

    logic issue_a_clk;
    logic issue_b_clk;

    nsu_clock_gate u_issue_a_gate (
        .clk         (clk),
        .enable      (sweep_request),
        .scan_enable (scan_en),
        .gated_clk   (issue_a_clk)
    );

    // The current is taken once per column, because the next CURRENT may already overwrite it.
    nsu_clock_gate u_issue_b_gate (
        .clk         (clk),
        .enable      (solve_start | scaling_request),
        .scan_enable (scan_en),
        .gated_clk   (issue_b_clk)
    );

    always_ff @(posedge issue_a_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_a_q <= '0;
        end else begin
            issue_a_q <= sweep_a;
        end
    end

    always_ff @(posedge issue_b_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_b_q <= '0;
        end else if (solve_start) begin
            issue_b_q <= current_q;
        end else begin
            issue_b_q <= scaling_mantissa;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_scaling_q <= 1'b0;
            issue_sweep_q <= 1'b0;
            issue_solve_q <= 1'b0;
            issue_row_q <= '0;
            issue_term_q <= 1'b0;
            issue_column_q <= '0;
            issue_first_q <= 1'b0;
            issue_shift_q <= '0;
        end else begin
            issue_scaling_q <= scaling_request;
            issue_sweep_q <= sweep_request;
            issue_solve_q <= solve_issue;
            if (solve_issue) begin
                issue_row_q <= solve_pipe_row_q[SOLVE_DELAY-1];
                issue_term_q <= 1'b0;
                issue_first_q <= solve_pipe_first_q[SOLVE_DELAY-1];
                issue_shift_q <= -7'sd8;
            end else if (sweep_request) begin
                issue_row_q <= ROW_BITS'(sweep_step >> 1);
                issue_term_q <= sweep_step[0];
                issue_column_q <= sweep_column;
            end else if (scaling_request) begin
                issue_row_q <= ROW_BITS'(scaling_step >> 2);
                issue_term_q <= scaling_step[0];
                issue_column_q <= {4'b0, scaling_step[1]};
                issue_shift_q <= scaling_shift;
            end
        end
    end

    // VOLTAGE SCALING SEQUENCE
    logic                           scale_active_q;
    logic [$clog2(SCALE_STEPS)-1:0] scale_step_q;
    logic                           scale_valid_q;
    logic [ROW_BITS-1:0]            scale_row_q;
    logic [4:0]                     scale_shift_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_active_q <= 1'b0;
            scale_step_q <= '0;
            scale_valid_q <= 1'b0;
            scale_row_q <= '0;
            scale_shift_q <= '0;
        end else begin
            scale_valid_q <= command_scale | scale_active_q;
            if (command_scale) begin
                scale_active_q <= 1'b1;
                scale_step_q <= 1;
                scale_row_q <= '0;
                scale_shift_q <= command_data[4:0];
            end else if (scale_active_q) begin
                scale_step_q <= scale_step_q + 1'b1;
                scale_row_q <= ROW_BITS'(scale_step_q);
                if (scale_step_q == SCALE_LAST) begin
                    scale_active_q <= 1'b0;
                end
            end
        end
    end

    // PULL
    logic                pull_valid_q;
    logic                pull_voltage_q;
    logic                pull_lane_q;
    logic [ROW_BITS-1:0] pull_row_q;
    logic [1:0]          flags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pull_valid_q <= 1'b0;
            pull_voltage_q <= 1'b0;
            pull_lane_q <= 1'b0;
            pull_row_q <= '0;
        end else begin
            pull_valid_q <= command_pull;
            if (command_pull) begin
                pull_voltage_q <= command_index[9];
                pull_lane_q <= lane_of(pull_partition_row);
                pull_row_q <= lane_row(pull_partition_row);
            end
        end
    end

    assign flags = 2'(lane_saturated);

    // OUTPUTS
    assign bank = bank_q;
    assign read_valid = read_valid_q;
    assign read_row = read_row_q;
    assign read_column = read_column_q;
    assign access_valid = access_valid_q;
    assign access_write = access_write_q;
    assign access_row = access_row_q;
    assign access_column = access_column_q;
    assign load_entry = load_entry_q;
    assign gather_valid = gather_valid_q;
    assign gather_row = gather_row_q;
    assign gather_term = gather_term_q;
    assign gather_ground = gather_ground_out_q;
    assign gather_zero = gather_zero_q;
    assign issue_scaling = issue_scaling_q;
    assign issue_sweep = issue_sweep_q;
    assign issue_solve = issue_solve_q;
    assign issue_row = issue_row_q;
    assign issue_term = issue_term_q;
    assign issue_column = issue_column_q;
    assign issue_first = issue_first_q;
    assign issue_a = issue_a_q;
    assign issue_b = issue_b_q;
    assign issue_shift = issue_shift_q;
    assign scale_valid = scale_valid_q;
    assign scale_row = scale_row_q;
    assign scale_shift = scale_shift_q;
    assign pull_voltage = pull_voltage_q;
    assign pull_row = pull_row_q;
    assign pull_report = pull_valid_q;
    assign return_valid = pull_valid_q;
    assign return_data = pull_data[LANES > 1 ? pull_lane_q : 1'b0];
    assign return_flags = {partition_id, pull_valid_q ? flags : 2'b00};

endmodule
