// Strobe capture, event pick, load sequencing and the command schedule of a step.
module nsu_step_control
    import nsu_pkg::*;
(
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic [63:0]   gate_state,
    input  logic          gate_strobe,

    input  logic          run,
    input  logic [4:0]    scale_shift,
    input  logic [63:0]   base_state,
    input  logic [63:0]   enable,
    output logic [63:0]   state,
    output logic          busy,
    output logic          loading,
    output logic          step_started,
    output logic          deferred,          // flag pulses
    output logic          overrun,
    output logic          singular,
    output logic          aborted,

    output logic          step_read,
    output logic [5:0]    step_read_index,
    input  logic [63:0]   step_read_data,
    output logic [1:0]    picked_valid,
    output logic [5:0]    picked_index0,
    output logic [5:0]    picked_index1,

    input  logic          load_valid,
    input  logic [31:0]   load_data,
    output logic          load_pop,
    output logic          claim_step,
    output logic          claim_discard,
    output logic          abort_step,
    input  logic          block_ready,
    output logic          current_pop,
    input  logic [23:0]   current_data,

    output logic [31:0]   r0,
    output logic [31:0]   r1,
    output logic          closing0,
    output logic          closing1,
    output logic          ground0,
    output logic          ground1,
    output logic          second_event,
    input  logic          correction_ready,
    input  logic          correction_singular,
    input  logic [127:0]  inverse,

    output logic          column_read,
    output logic [4:0]    column_read_address,
    input  logic [63:0]   column_read_data,

    input  logic          last_beat,

    output logic          command_valid,
    output logic [3:0]    command_op,
    output logic [9:0]    command_index,
    output logic [63:0]   command_data,
    output logic [1:0]    pull_kind,
    output logic [4:0]    pull_address
);

    localparam int LOAD_BEATS = NODES * NODES;
    localparam int MATRIX_ROWS = 4;
    localparam int ROW_PULLS = MATRIX_ROWS + NODES;
    localparam int VOLTAGE_PULLS = NODES / 2;
    localparam int COLUMN_READ_AHEAD = COLUMN_READ_LATENCY + 1;

    typedef enum logic [3:0] {
        PHASE_IDLE,
        PHASE_LOAD,
        PHASE_LOAD_END,
        PHASE_PICK,
        PHASE_READ,
        PHASE_PULL_ROWS,
        PHASE_CORRECTION,
        PHASE_INVERSE,
        PHASE_SWEEP,
        PHASE_SWAP,
        PHASE_SOLVE_WAIT,
        PHASE_SOLVE,
        PHASE_SCALE,
        PHASE_PULL_VOLTAGES,
        PHASE_OUTPUT
    } phase_t;

    phase_t        phase_q;
    phase_t        phase_next;
    logic [7:0]    wait_q;
    logic [7:0]    wait_next;
    logic [9:0]    item_q;
    logic [9:0]    item_next;

    logic          strobe_q;
    logic [63:0]   toggles_q;             // gate XOR STATE AND ENABLE, as the strobe is sampled
    logic [63:0]   state_q;
    logic [5:0]    last_index_q;
    logic [4:0]    scale_q;

    logic [127:0]  toggles_shifted;
    logic [63:0]   rotated_q;             // toggles, bit 0 being the switch after the last picked index
    logic [7:0]    group_any;
    logic [7:0]    group_pair;
    logic [7:0][2:0] group_first;
    logic [7:0][2:0] group_second;
    logic [7:0]    group_select0;
    logic [7:0]    group_select1;
    logic          pair_in_first;
    logic [5:0]    position0;
    logic [5:0]    position1;
    logic          found0;
    logic          found1;
    logic [5:0]    position1_q;
    logic [5:0]    pick_index0;
    logic [5:0]    pick_index1;
    logic          event0_valid_q;
    logic [5:0]    event0_index_q;
    logic          event1_valid_q;
    logic [5:0]    event1_index_q;
    logic          closing0_q;
    logic          closing1_q;
    logic [42:0]   descriptor0_q;         // node fields (42:32) and r (31:0)
    logic [42:0]   descriptor1_q;

    logic          accept;
    logic          strobe_drop;
    logic          pick;
    logic          read_second;
    logic          capture_first;
    logic          capture_second;
    logic          load_last;
    logic          apply_swap;
    logic          abort;
    logic          step_end;
    logic          singular_found;
    logic          column_read_issue;

    logic          rotated_clk;
    logic          descriptor0_clk;
    logic          descriptor1_clk;
    logic          state_clk;

    logic          issue;
    logic [3:0]    issue_op;
    logic [9:0]    issue_index;
    logic [63:0]   issue_data;
    logic [1:0]    issue_pull_kind;
    logic [4:0]    issue_pull_address;
    logic          command_clk;

    function automatic logic [2:0] lowest_position(input logic [7:0] value);
        lowest_position = '0;
        for (int i = 7; i >= 0; i--) begin
            if (value[i]) begin
                lowest_position = 3'(i);
            end
        end
    endfunction

    function automatic logic [7:0] lowest_one(input logic [7:0] value);
        lowest_one = value & (~value + 8'd1);
    endfunction

    // More than two set bits, by a tree of counts that saturate at 3
    function automatic logic more_than_two(input logic [63:0] value);
        logic [63:0][1:0] count;
        logic [2:0] sum;
        for (int i = 0; i < 64; i++) begin
            count[i] = {1'b0, value[i]};
        end
        for (int span = 32; span >= 1; span = span / 2) begin
            for (int i = 0; i < span; i++) begin
                sum = 3'(count[2 * i]) + 3'(count[2 * i + 1]);
                count[i] = sum[2] ? 2'd3 : sum[1:0];
            end
        end
        more_than_two = count[0] == 2'd3;
    endfunction

    function automatic logic [63:0] decode(input logic [5:0] index);
        decode = 64'd1 << index;
    endfunction

    // STROBE AND TOGGLES
    // The compare sits before the port register, so a strobe sees ENABLE and STATE as they were in its own cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_q <= 1'b0;
            toggles_q <= '0;
        end else begin
            strobe_q <= gate_strobe;
            toggles_q <= (gate_state ^ state_q) & enable;
        end
    end

    assign accept = strobe_q & run & (phase_q == PHASE_IDLE);
    assign strobe_drop = strobe_q & ~accept;

    // PICK
    // The accept cycle rotates the toggles so that the search starts after the last picked index and wraps from
    // 63 to 0. The next cycle finds the first two set bits by groups of eight and takes them as event 0 and event 1.
    assign pick = phase_q == PHASE_PICK;
    assign toggles_shifted = {toggles_q, toggles_q} >> last_index_q;

    nsu_clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (accept),
        .scan_enable (scan_en),
        .gated_clk   (rotated_clk)
    );

    always_ff @(posedge rotated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_q <= '0;
        end else begin
            rotated_q <= toggles_shifted[64:1];
        end
    end

    // Group search
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            group_any[g] = |rotated_q[8 * g +: 8];
            group_pair[g] = |(rotated_q[8 * g +: 8] & (rotated_q[8 * g +: 8] - 8'd1));
            group_first[g] = lowest_position(rotated_q[8 * g +: 8]);
            group_second[g] = lowest_position(rotated_q[8 * g +: 8] & (rotated_q[8 * g +: 8] - 8'd1));
        end
        group_select0 = lowest_one(group_any);
        group_select1 = lowest_one(group_any & ~group_select0);
        pair_in_first = |(group_select0 & group_pair);

        position0 = '0;
        position1 = '0;
        for (int g = 0; g < 8; g++) begin
            position0 = position0 | (group_select0[g] ? {3'(g), group_first[g]} : 6'd0);
            position1 = position1 | ((group_select0[g] & pair_in_first) ? {3'(g), group_second[g]} : 6'd0);
            position1 = position1 | ((group_select1[g] & ~pair_in_first) ? {3'(g), group_first[g]} : 6'd0);
        end
        found0 = group_any != '0;
        found1 = pair_in_first | (group_select1 != '0);
    end

    assign pick_index0 = last_index_q + position0 + 6'd1;
    assign pick_index1 = last_index_q + position1_q + 6'd1;

    // Event registers
    // Event 0 and its descriptor read leave with the pick, and the index of event 1 one cycle later. The new gate
    // bit of a toggle is the inverse of its STATE bit, which holds until SWAP.
    assign read_second = (phase_q == PHASE_READ) && (item_q == 10'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event0_valid_q <= 1'b0;
            event0_index_q <= '0;
            event1_valid_q <= 1'b0;
            event1_index_q <= '0;
            closing0_q <= 1'b0;
            closing1_q <= 1'b0;
            position1_q <= '0;
            last_index_q <= 6'd63;
            step_read <= 1'b0;
            step_read_index <= '0;
        end else begin
            step_read <= 1'b0;
            if (pick) begin
                event0_valid_q <= found0;
                event0_index_q <= pick_index0;
                event1_valid_q <= found1;
                position1_q <= position1;
                step_read <= found0;
                step_read_index <= pick_index0;
            end
            if (read_second) begin
                event1_index_q <= pick_index1;
                step_read <= event1_valid_q;
                step_read_index <= pick_index1;
                if (event1_valid_q) begin
                    last_index_q <= pick_index1;
                end else begin
                    last_index_q <= event0_index_q;
                end
            end
            if (capture_first) begin
                closing0_q <= ~state_q[event0_index_q];
                closing1_q <= ~state_q[event1_index_q];
            end
            if (step_end) begin
                event0_valid_q <= 1'b0;
                event1_valid_q <= 1'b0;
            end
        end
    end

    assign picked_valid = {event1_valid_q, event0_valid_q};
    assign picked_index0 = event0_index_q;
    assign picked_index1 = event1_index_q;
    assign closing0 = closing0_q;
    assign closing1 = closing1_q;
    assign second_event = event1_valid_q;

    // DESCRIPTORS
    assign capture_first = (phase_q == PHASE_READ) && (item_q == 10'(DESCRIPTOR_READ_LATENCY));
    assign capture_second = (phase_q == PHASE_READ) && (item_q == 10'(DESCRIPTOR_READ_LATENCY + 1));

    nsu_clock_gate u_descriptor0_gate (
        .clk         (clk),
        .enable      (capture_first),
        .scan_enable (scan_en),
        .gated_clk   (descriptor0_clk)
    );

    nsu_clock_gate u_descriptor1_gate (
        .clk         (clk),
        .enable      (capture_second),
        .scan_enable (scan_en),
        .gated_clk   (descriptor1_clk)
    );

    always_ff @(posedge descriptor0_clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor0_q <= '0;
        end else begin
            descriptor0_q <= step_read_data[42:0];
        end
    end

    always_ff @(posedge descriptor1_clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor1_q <= '0;
        end else begin
            descriptor1_q <= event1_valid_q ? step_read_data[42:0] : 43'd0;
        end
    end

    assign r0 = descriptor0_q[31:0];
    assign r1 = descriptor1_q[31:0];
    assign ground0 = descriptor0_q[42];
    assign ground1 = descriptor1_q[42];

    // SCHEDULE
    // wait_q counts the cycles still needed after the previous command, and item_q counts commands or load beats
    always_comb begin
        phase_next = phase_q;
        wait_next = (wait_q != 8'd0) ? wait_q - 8'd1 : 8'd0;
        item_next = item_q;
        issue = 1'b0;
        issue_op = OP_PULL;
        issue_index = '0;
        issue_data = '0;
        issue_pull_kind = PULL_NONE;
        issue_pull_address = '0;
        load_pop = 1'b0;
        load_last = 1'b0;
        current_pop = 1'b0;
        apply_swap = 1'b0;
        abort = 1'b0;
        step_end = 1'b0;
        singular_found = 1'b0;
        column_read_issue = 1'b0;

        case (phase_q)
            PHASE_IDLE: begin
                if (accept) begin
                    phase_next = PHASE_PICK;
                end else if (!strobe_q && load_valid) begin
                    load_pop = 1'b1;
                    issue = 1'b1;
                    issue_op = OP_LOAD;
                    issue_data = {32'b0, load_data};
                    item_next = 10'd1;
                    phase_next = PHASE_LOAD;
                end
            end

            PHASE_LOAD: begin
                if (load_valid) begin
                    load_pop = 1'b1;
                    issue = 1'b1;
                    issue_op = OP_LOAD;
                    issue_index = item_q;
                    issue_data = {32'b0, load_data};
                    item_next = item_q + 10'd1;
                    if (item_q == 10'(LOAD_BEATS - 1)) begin
                        load_last = 1'b1;
                        wait_next = 8'(LOAD_DRAIN > 1 ? LOAD_DRAIN - 1 : 0);
                        phase_next = PHASE_LOAD_END;
                    end
                end
            end

            // A strobe sampled with the last load beat saw the old STATE, so it still counts as during the load.
            // The phase also keeps the next step's first lane read LOAD_DRAIN after the last LOAD.
            PHASE_LOAD_END: begin
                if (wait_q == 8'd0) begin
                    phase_next = PHASE_IDLE;
                end
            end

            PHASE_PICK: begin
                item_next = '0;
                wait_next = '0;
                if (found0) begin
                    phase_next = PHASE_READ;
                end else begin
                    phase_next = PHASE_SOLVE_WAIT;
                end
            end

            PHASE_READ: begin
                item_next = item_q + 10'd1;
                if (capture_second) begin
                    issue = 1'b1;
                    issue_op = OP_GATHER;
                    issue_index = {9'b0, event1_valid_q};
                    issue_data[10:0] = descriptor0_q[42:32];
                    issue_data[26:16] = event1_valid_q ? step_read_data[42:32] : 11'd0;
                    item_next = '0;
                    wait_next = 8'(GATHER_CYCLES - 1);
                    phase_next = PHASE_PULL_ROWS;
                end
            end

            // Rows a0, b0, a1 and b1 for M first, then every row for the column store
            PHASE_PULL_ROWS: begin
                if (wait_q == 8'd0) begin
                    issue = 1'b1;
                    issue_op = OP_PULL;
                    item_next = item_q + 10'd1;
                    if (item_q < 10'(MATRIX_ROWS)) begin
                        issue_pull_kind = PULL_MATRIX_ROW;
                        issue_pull_address = {3'b0, item_q[1:0]};
                        case (item_q[1:0])
                            2'd0: issue_index = {5'b0, descriptor0_q[36:32]};
                            2'd1: issue_index = {5'b0, descriptor0_q[41:37]};
                            2'd2: issue_index = {5'b0, descriptor1_q[36:32]};
                            default: issue_index = {5'b0, descriptor1_q[41:37]};
                        endcase
                    end else begin
                        issue_pull_kind = PULL_COLUMN_ROW;
                        issue_pull_address = 5'(item_q - 10'(MATRIX_ROWS));
                        issue_index = {5'b0, 5'(item_q - 10'(MATRIX_ROWS))};
                    end
                    if (item_q == 10'(ROW_PULLS - 1)) begin
                        phase_next = PHASE_CORRECTION;
                    end
                end
            end

            // INVERSE beat 0 leaves in the cycle that sees the result, beat 1 in the next
            PHASE_CORRECTION: begin
                if (correction_ready) begin
                    if (correction_singular) begin
                        singular_found = 1'b1;
                        phase_next = PHASE_SOLVE_WAIT;
                    end else begin
                        issue = 1'b1;
                        issue_op = OP_INVERSE;
                        issue_data = inverse[63:0];
                        phase_next = PHASE_INVERSE;
                    end
                end
            end

            PHASE_INVERSE: begin
                issue = 1'b1;
                issue_op = OP_INVERSE;
                issue_index = 10'd1;
                issue_data = inverse[127:64];
                item_next = '0;
                wait_next = 8'(SCALING_CYCLES - 1);
                phase_next = PHASE_SWEEP;
            end

            // The column store read for column j leaves COLUMN_READ_AHEAD cycles before COLUMN j, which needs
            // SCALING_CYCLES and COLUMN_SPACING above COLUMN_READ_AHEAD
            PHASE_SWEEP: begin
                if (wait_q == 8'(COLUMN_READ_AHEAD)) begin
                    column_read_issue = 1'b1;
                end
                if (wait_q == 8'd0) begin
                    issue = 1'b1;
                    issue_op = OP_COLUMN;
                    issue_index = {5'b0, item_q[4:0]};
                    issue_data = column_read_data;
                    item_next = item_q + 10'd1;
                    wait_next = 8'(COLUMN_SPACING - 1);
                    if (item_q == 10'(NODES - 1)) begin
                        wait_next = 8'(SWEEP_DRAIN - 1);
                        phase_next = PHASE_SWAP;
                    end
                end
            end

            PHASE_SWAP: begin
                if (wait_q == 8'd0) begin
                    issue = 1'b1;
                    issue_op = OP_SWAP;
                    apply_swap = 1'b1;
                    wait_next = 8'(SWAP_CYCLES - 1);
                    phase_next = PHASE_SOLVE_WAIT;
                end
            end

            // An abort waits one cycle for a strobe being dropped, so that its discard claim is counted first
            PHASE_SOLVE_WAIT: begin
                if (wait_q == 8'd0) begin
                    if (block_ready) begin
                        current_pop = 1'b1;
                        issue = 1'b1;
                        issue_op = OP_CURRENT;
                        issue_data = {40'b0, current_data};
                        item_next = 10'd1;
                        wait_next = 8'(CURRENT_SPACING - 1);
                        phase_next = PHASE_SOLVE;
                    end else if (load_valid && !strobe_q) begin
                        abort = 1'b1;
                        step_end = 1'b1;
                        phase_next = PHASE_IDLE;
                    end
                end
            end

            PHASE_SOLVE: begin
                if (wait_q == 8'd0) begin
                    current_pop = 1'b1;
                    issue = 1'b1;
                    issue_op = OP_CURRENT;
                    issue_index = {5'b0, item_q[4:0]};
                    issue_data = {40'b0, current_data};
                    item_next = item_q + 10'd1;
                    wait_next = 8'(CURRENT_SPACING - 1);
                    if (item_q == 10'(NODES - 1)) begin
                        wait_next = 8'(SOLVE_DRAIN - 1);
                        phase_next = PHASE_SCALE;
                    end
                end
            end

            PHASE_SCALE: begin
                if (wait_q == 8'd0) begin
                    issue = 1'b1;
                    issue_op = OP_SCALE;
                    issue_data = {59'b0, scale_q};
                    item_next = '0;
                    wait_next = 8'(SCALE_CYCLES - 1);
                    phase_next = PHASE_PULL_VOLTAGES;
                end
            end

            PHASE_PULL_VOLTAGES: begin
                if (wait_q == 8'd0) begin
                    issue = 1'b1;
                    issue_op = OP_PULL;
                    issue_index = {1'b1, 5'b0, item_q[3:0]};
                    issue_pull_kind = PULL_VOLTAGE;
                    issue_pull_address = {1'b0, item_q[3:0]};
                    item_next = item_q + 10'd1;
                    if (item_q == 10'(VOLTAGE_PULLS - 1)) begin
                        phase_next = PHASE_OUTPUT;
                    end
                end
            end

            // The step ends as the last beat leaves, so a strobe sampled by the next edge starts a step
            PHASE_OUTPUT: begin
                if (last_beat) begin
                    step_end = 1'b1;
                    phase_next = PHASE_IDLE;
                end
            end

            default: begin
                phase_next = PHASE_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            wait_q <= '0;
            item_q <= '0;
        end else begin
            phase_q <= phase_next;
            wait_q <= wait_next;
            item_q <= item_next;
        end
    end

    assign busy = (phase_q != PHASE_IDLE) && (phase_q != PHASE_LOAD) && (phase_q != PHASE_LOAD_END);
    assign loading = (phase_q == PHASE_LOAD) || (phase_q == PHASE_LOAD_END);

    // STATE
    // A load copies BASE on its last beat, and SWAP flips the picked switches to their new gate values
    nsu_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (load_last | apply_swap),
        .scan_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= '0;
        end else if (load_last) begin
            state_q <= base_state;
        end else begin
            state_q <= state_q ^ (event0_valid_q ? decode(event0_index_q) : 64'd0) ^ (event1_valid_q ? decode(event1_index_q) : 64'd0);
        end
    end

    assign state = state_q;

    // STEP SCALE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_q <= '0;
        end else if (accept) begin
            scale_q <= scale_shift;
        end
    end

    // PULSES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_step <= 1'b0;
            claim_discard <= 1'b0;
            abort_step <= 1'b0;
            step_started <= 1'b0;
            deferred <= 1'b0;
            overrun <= 1'b0;
            singular <= 1'b0;
            aborted <= 1'b0;
            column_read <= 1'b0;
            column_read_address <= '0;
        end else begin
            claim_step <= accept;
            claim_discard <= strobe_drop;
            abort_step <= abort;
            step_started <= accept;
            deferred <= pick & more_than_two(rotated_q);
            overrun <= strobe_q & (phase_q != PHASE_IDLE);
            singular <= singular_found;
            aborted <= abort;
            column_read <= column_read_issue;
            if (column_read_issue) begin
                column_read_address <= item_q[4:0];
            end
        end
    end

    // COMMAND REGISTER
    nsu_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (issue),
        .scan_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= issue;
        end
    end

    always_ff @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            command_op <= '0;
            command_index <= '0;
            command_data <= '0;
            pull_kind <= PULL_NONE;
            pull_address <= '0;
        end else begin
            command_op <= issue_op;
            command_index <= issue_index;
            command_data <= issue_data;
            pull_kind <= issue_pull_kind;
            pull_address <= issue_pull_address;
        end
    end

endmodule
