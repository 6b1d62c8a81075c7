// Correction matrix M, its exact determinant and check, and the block floating-point entries of Q = M^-1.
module nsu_correction
    import nsu_pkg::*;
(
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               row_valid,       // a pulled row of M arrives
    input  logic [1:0]         row_slot,        // a0, b0, a1, b1
    input  logic [63:0]        row_data,
    input  logic [31:0]        r0,
    input  logic [31:0]        r1,
    input  logic               closing0,
    input  logic               closing1,
    input  logic               ground0,
    input  logic               ground1,
    input  logic               second_event,

    output logic               saturated,       // pulse, an entry of M was clamped
    output logic               ready,           // result valid until the next start
    output logic               singular,
    output logic [127:0]       inverse          // INVERSE beat 1 (127:64) and beat 0 (63:0)
);

    // SEQUENCE
    // Cycles after start at which each stage acts, fixed by the multiplier and reciprocal lengths. The
    // product's final sum takes two stages, so the second det product trails the first by two cycles and
    // meets it in the carry-save stage.
    localparam int PRODUCT_LATENCY = MULTIPLIER_STAGES + 1;
    localparam int DET_FIRST_OPERANDS = 2;
    localparam int DET_ACCUMULATE = DET_FIRST_OPERANDS + PRODUCT_LATENCY;
    localparam int DET_SECOND_OPERANDS = DET_ACCUMULATE - 2;
    localparam int DET_PRODUCT = DET_SECOND_OPERANDS + PRODUCT_LATENCY;
    localparam int RECIPROCAL_START = DET_PRODUCT + 5;
    localparam int Q_OPERANDS = RECIPROCAL_START + RECIPROCAL_CYCLES;
    localparam int Q_FIRST_ENTRY = Q_OPERANDS + PRODUCT_LATENCY + 2;    // first entry enters inverse_q
    localparam int Q_LAST_ENTRY = Q_FIRST_ENTRY + 2;

    logic              start;
    logic              active_q;
    logic [5:0]        count_q;
    logic              pipeline_clk;
    logic              sum_clk;
    logic              magnitude_clk;
    logic              inverse_clk;
    logic              row_clk;
    logic              magnitude_high_clk;

    logic              row_valid_q;
    logic [1:0]        row_slot_q;
    logic [63:0]       row_data_q;
    logic [33:0]       row_low;
    logic [33:0]       row_high;
    logic [33:0]       adder_a;
    logic [33:0]       adder_b;
    logic              adder_subtract;
    logic [33:0]       addend_q;              // adder_b, inverted to subtract
    logic              adder_subtract_q;
    logic [33:0]       adder_sum;
    logic [33:0]       sum_q [3];             // unclamped M00, M01 (also M10), M11
    logic [31:0]       clamped [3];
    logic [2:0]        clamp;
    logic [31:0]       matrix [3];
    logic [31:0]       matrix_q [3];
    logic              clamp_used;

    logic [30:0]       magnitude_or;
    logic [30:0]       magnitude_or_q;
    logic [4:0]        largest_lg_q;

    logic [31:0]       adjugate_entry;
    logic              adjugate_negate;
    logic [31:0]       operand_a;
    logic [31:0]       operand_b;
    logic [31:0]       operand_a_q;
    logic [31:0]       operand_b_q;
    logic [63:0]       booth_row [18];
    logic [63:0]       level1 [12];
    logic [63:0]       level2 [8];
    logic [63:0]       level3 [6];
    logic [63:0]       level4 [4];
    logic [63:0]       level5 [3];
    logic [63:0]       partial_sum_q;
    logic [63:0]       partial_carry_q;
    logic              accumulate;
    logic [63:0]       product_save_sum;
    logic [63:0]       product_save_carry;
    logic [32:0]       product_low_q;
    logic [31:0]       product_high_sum_q;
    logic [31:0]       product_high_carry_q;
    logic [63:0]       product_q;

    logic [32:0]       magnitude_low_q;
    logic [30:0]       magnitude_high_q;
    logic [62:0]       magnitude_q;
    logic              det_negative_q;
    logic              det_zero_q;
    logic [5:0]        exponent_q;
    logic [5:0]        shift_q;
    logic [30:0]       coarse_q;
    logic [30:0]       normalised;
    logic [23:0]       divisor_q;
    logic              singular_q;

    logic              reciprocal_start;
    logic [23:0]       reciprocal;

    logic [55:0]       entry_q;
    logic [55:0]       entry_redundant;
    logic [5:0]        entry_top;
    logic [5:0]        entry_shift;
    logic [55:0]       entry_hold_q;
    logic [5:0]        entry_shift_q;
    logic [23:0]       entry_shifted;
    logic [7:0]        entry_exponent;
    logic [95:0]       inverse_q;             // Q11, Q01, Q00

    // Position of the highest one, 0 for no one. A balanced tree merges neighbouring groups, the upper one
    // winning if it holds a one, so no path is more than five multiplexers and an OR tree deep.
    function automatic logic [5:0] top_bit(input logic [63:0] value);
        logic       any [6][32];                // group i of 2^(level + 1) bits holds a one
        logic [5:0] position [6][32];           // its highest one within the group
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < 32; i++) begin
                any[level][i] = 1'b0;
                position[level][i] = '0;
            end
        end
        for (int i = 0; i < 32; i++) begin
            any[0][i] = value[2 * i + 1] | value[2 * i];
            position[0][i] = 6'(value[2 * i + 1]);
        end
        for (int level = 1; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                any[level][i] = any[level - 1][2 * i + 1] | any[level - 1][2 * i];
                if (any[level - 1][2 * i + 1]) begin
                    position[level][i] = position[level - 1][2 * i + 1] | (6'd1 << level);
                end else begin
                    position[level][i] = position[level - 1][2 * i];
                end
            end
        end
        top_bit = position[5][0];
    endfunction

    // Carry-save adder bits
    function automatic logic [63:0] sum3(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        sum3 = x ^ y ^ z;
    endfunction

    function automatic logic [63:0] carry3(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
        carry3 = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // Clamp to +-(2^31 - 1), tested on the top bits instead of by comparison
    function automatic logic ssat32_high(input logic [33:31] top);
        ssat32_high = ~top[33] & (top[32] | top[31]);
    endfunction

    function automatic logic ssat32_low(input logic [33:0] value);
        ssat32_low = value[33] & (~&value[32:31] | ~|value[30:0]);
    endfunction

    // ROW INPUT
    // The rows are registered as they arrive because they come from the return merge across the spine
    nsu_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_valid),
        .scan_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid_q <= 1'b0;
        end else begin
            row_valid_q <= row_valid;
        end
    end

    // The second operand of the sum is chosen and inverted before the register, so that the slot decode
    // after it drives only the first operand
    always_comb begin
        case (row_slot)
            2'd0: begin
                adder_b = 34'($signed(r0));
                adder_subtract = ~closing0;
            end
            2'd1: begin
                adder_b = ground0 ? 34'd0 : 34'($signed(row_data[31:0]));
                adder_subtract = 1'b1;
            end
            2'd2: begin
                adder_b = 34'($signed(r1));
                adder_subtract = ~closing1;
            end
            default: begin
                adder_b = ground1 ? 34'd0 : 34'($signed(row_data[63:32]));
                adder_subtract = 1'b1;
            end
        endcase
    end

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_slot_q <= '0;
            row_data_q <= '0;
            addend_q <= '0;
            adder_subtract_q <= 1'b0;
        end else begin
            row_slot_q <= row_slot;
            row_data_q <= row_data;
            addend_q <= adder_b ^ {34{adder_subtract}};
            adder_subtract_q <= adder_subtract;
        end
    end

    // SEQUENCER
    // The last row of M starts the sequence as it leaves the input register
    assign start = row_valid_q & (row_slot_q == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            count_q <= '0;
            ready <= 1'b0;
        end else if (start) begin
            active_q <= 1'b1;
            count_q <= 6'd1;
            ready <= 1'b0;
        end else if (active_q) begin
            count_q <= count_q + 6'd1;
            if (count_q == 6'(Q_LAST_ENTRY)) begin
                active_q <= 1'b0;
                ready <= 1'b1;
            end
        end
    end

    nsu_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (active_q),
        .scan_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    nsu_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (row_valid_q),
        .scan_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    // MATRIX
    // Each entry of M is summed as its rows arrive: M00 and M01 from rows a0 and b0, M11 from rows a1 and b1.
    // Row n holds C[n][0] in bits 31:0 and C[n][1] in bits 63:32, and M is symmetric, so M10 is not formed.
    assign row_low = 34'($signed(row_data_q[31:0]));
    assign row_high = 34'($signed(row_data_q[63:32]));

    always_comb begin
        case (row_slot_q)
            2'd0: adder_a = row_low;
            2'd1: adder_a = sum_q[0];
            2'd2: adder_a = row_high;
            default: adder_a = sum_q[2];
        endcase
    end

    assign adder_sum = adder_a + addend_q + 34'(adder_subtract_q);

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                sum_q[k] <= '0;
            end
        end else begin
            case (row_slot_q)
                2'd0: begin
                    sum_q[0] <= adder_sum;
                    sum_q[1] <= row_high;
                end
                2'd1: begin
                    sum_q[0] <= adder_sum;
                    sum_q[1] <= sum_q[1] - (ground0 ? 34'd0 : row_high);
                end
                default: begin
                    sum_q[2] <= adder_sum;
                end
            endcase
        end
    end

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            clamp[k] = ssat32_high(sum_q[k][33:31]) | ssat32_low(sum_q[k]);
            if (ssat32_high(sum_q[k][33:31])) begin
                clamped[k] = 32'h7FFF_FFFF;
            end else if (ssat32_low(sum_q[k])) begin
                clamped[k] = 32'h8000_0001;
            end else begin
                clamped[k] = sum_q[k][31:0];
            end
        end
    end

    // A single event uses M = [[M00, 0], [0, 1]], so only M00 can clamp
    assign matrix[0] = clamped[0];
    assign matrix[1] = second_event ? clamped[1] : 32'd0;
    assign matrix[2] = second_event ? clamped[2] : 32'd1;
    assign clamp_used = second_event ? |clamp : clamp[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else begin
            saturated <= active_q & (count_q == 6'd1) & clamp_used;
        end
    end

    // M stays in the sum registers for the whole sequence, so this copy is valid from the second cycle
    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                matrix_q[k] <= '0;
            end
        end else begin
            for (int k = 0; k < 3; k++) begin
                matrix_q[k] <= matrix[k];
            end
        end
    end

    // LARGEST ENTRY
    // The highest one of the ORed magnitudes is that of the largest entry, and Mmax = 1 for one event
    always_comb begin
        magnitude_or = '0;
        for (int k = 0; k < 3; k++) begin
            magnitude_or = magnitude_or | (matrix_q[k][31] ? 31'(-matrix_q[k]) : matrix_q[k][30:0]);
        end
    end

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_or_q <= '0;
            largest_lg_q <= '0;
        end else begin
            magnitude_or_q <= magnitude_or;
            largest_lg_q <= second_event ? 5'(top_bit({33'b0, magnitude_or_q})) : 5'd0;
        end
    end

    // MULTIPLIER OPERANDS
    // det = M00 M11 + (-M01) M01 accumulates in the product register, and Q[k][l] = sd adj[k][l] rc follows
    // in the order Q00, Q01, Q11 with the sign applied to the M entry (Q10 = Q01)
    always_comb begin
        case (count_q)
            6'(Q_OPERANDS): begin
                adjugate_entry = matrix_q[2];
                adjugate_negate = 1'b0;
            end
            6'(Q_OPERANDS + 1): begin
                adjugate_entry = matrix_q[1];
                adjugate_negate = 1'b1;
            end
            default: begin
                adjugate_entry = matrix_q[0];
                adjugate_negate = 1'b0;
            end
        endcase
    end

    always_comb begin
        if (count_q == 6'(DET_FIRST_OPERANDS)) begin
            operand_a = matrix_q[0];
            operand_b = matrix_q[2];
        end else if (count_q == 6'(DET_SECOND_OPERANDS)) begin
            operand_a = -matrix_q[1];
            operand_b = matrix_q[1];
        end else begin
            operand_a = (adjugate_negate ^ det_negative_q) ? -adjugate_entry : adjugate_entry;
            operand_b = {8'b0, reciprocal};
        end
    end

    // MULTIPLIER
    // Radix-4 Booth rows and a carry-save tree in one stage, the final sum in the next two. Each row is the
    // ones' complement of 0, a or 2a with its sign bit inverted, so that one constant row replaces the sign
    // extensions, and a further row adds the ones that complete the negated rows.
    localparam logic [63:0] BOOTH_SIGN_CONSTANT = 64'hAAAA_AAAB_0000_0000;

    always_comb begin
        logic [32:0] multiplicand;
        logic [63:0] negate_row;
        multiplicand = {operand_a_q[31], operand_a_q};
        negate_row = '0;
        for (int j = 0; j < 16; j++) begin
            logic low;
            logic one;
            logic two;
            logic negate;
            logic [32:0] selected;
            logic [32:0] row;
            low = (j == 0) ? 1'b0 : operand_b_q[2*j-1];
            one = operand_b_q[2*j] ^ low;
            two = (operand_b_q[2*j+1] & ~operand_b_q[2*j] & ~low) | (~operand_b_q[2*j+1] & operand_b_q[2*j] & low);
            negate = operand_b_q[2*j+1];
            selected = one ? multiplicand : (two ? {multiplicand[31:0], 1'b0} : 33'd0);
            row = selected ^ {33{negate}};
            booth_row[j] = 64'({~row[32], row[31:0]}) << (2 * j);
            negate_row[2*j] = negate;
        end
        booth_row[16] = negate_row;
        booth_row[17] = BOOTH_SIGN_CONSTANT;
    end

    always_comb begin
        for (int g = 0; g < 6; g++) begin
            level1[2*g] = sum3(booth_row[3*g], booth_row[3*g+1], booth_row[3*g+2]);
            level1[2*g+1] = carry3(booth_row[3*g], booth_row[3*g+1], booth_row[3*g+2]);
        end
        for (int g = 0; g < 4; g++) begin
            level2[2*g] = sum3(level1[3*g], level1[3*g+1], level1[3*g+2]);
            level2[2*g+1] = carry3(level1[3*g], level1[3*g+1], level1[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            level3[2*g] = sum3(level2[3*g], level2[3*g+1], level2[3*g+2]);
            level3[2*g+1] = carry3(level2[3*g], level2[3*g+1], level2[3*g+2]);
        end
        level3[4] = level2[6];
        level3[5] = level2[7];
        for (int g = 0; g < 2; g++) begin
            level4[2*g] = sum3(level3[3*g], level3[3*g+1], level3[3*g+2]);
            level4[2*g+1] = carry3(level3[3*g], level3[3*g+1], level3[3*g+2]);
        end
        level5[0] = sum3(level4[0], level4[1], level4[2]);
        level5[1] = carry3(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];
    end

    // Final sum in halves
    assign accumulate = count_q == 6'(DET_ACCUMULATE);
    assign product_save_sum = sum3(partial_sum_q, partial_carry_q, accumulate ? product_q : 64'd0);
    assign product_save_carry = carry3(partial_sum_q, partial_carry_q, accumulate ? product_q : 64'd0);

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a_q <= '0;
            operand_b_q <= '0;
            partial_sum_q <= '0;
            partial_carry_q <= '0;
            product_low_q <= '0;
            product_high_sum_q <= '0;
            product_high_carry_q <= '0;
            product_q <= '0;
        end else begin
            operand_a_q <= operand_a;
            operand_b_q <= operand_b;
            partial_sum_q <= sum3(level5[0], level5[1], level5[2]);
            partial_carry_q <= carry3(level5[0], level5[1], level5[2]);
            product_low_q <= {1'b0, product_save_sum[31:0]} + {1'b0, product_save_carry[31:0]};
            product_high_sum_q <= product_save_sum[63:32];
            product_high_carry_q <= product_save_carry[63:32];
            product_q <= {product_high_sum_q + product_high_carry_q + 32'(product_low_q[32]), product_low_q[31:0]};
        end
    end

    // DETERMINANT
    // |det| is the ones' complement plus the sign, carried from the low half into the high half a cycle later
    nsu_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (active_q && count_q == 6'(DET_PRODUCT)),
        .scan_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_low_q <= '0;
            magnitude_high_q <= '0;
            det_negative_q <= 1'b0;
            det_zero_q <= 1'b0;
        end else begin
            magnitude_low_q <= {1'b0, product_q[31:0] ^ {32{product_q[63]}}} + 33'(product_q[63]);
            magnitude_high_q <= product_q[62:32] ^ {31{product_q[63]}};
            det_negative_q <= product_q[63];
            det_zero_q <= product_q == '0;
        end
    end

    nsu_clock_gate u_magnitude_high_gate (
        .clk         (clk),
        .enable      (active_q && count_q == 6'(DET_PRODUCT + 1)),
        .scan_enable (scan_en),
        .gated_clk   (magnitude_high_clk)
    );

    always_ff @(posedge magnitude_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            magnitude_q <= '0;
        end else begin
            magnitude_q <= {magnitude_high_q + 31'(magnitude_low_q[32]), magnitude_low_q[31:0]};
        end
    end

    // NORMALISATION AND CHECK
    // The leading one is registered, then the shift to bit 62 is taken in whole bytes and the rest in bits
    assign normalised = coarse_q << shift_q[2:0];

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_q <= '0;
            shift_q <= '0;
            coarse_q <= '0;
            divisor_q <= '0;
            singular_q <= 1'b0;
        end else begin
            exponent_q <= top_bit({1'b0, magnitude_q});
            shift_q <= 6'd62 - top_bit({1'b0, magnitude_q});
            coarse_q <= 31'((magnitude_q << {shift_q[5:3], 3'b000}) >> 32);
            divisor_q <= normalised[30:7];
            singular_q <= det_zero_q | ({1'b0, exponent_q} < {2'b00, largest_lg_q} + 7'd4);
        end
    end

    assign singular = singular_q;

    // RECIPROCAL
    assign reciprocal_start = active_q & (count_q == 6'(RECIPROCAL_START));

    nsu_reciprocal u_reciprocal (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (reciprocal_start),
        .divisor  (divisor_q),
        .quotient (reciprocal)
    );

    // ENTRIES OF Q
    // The shift s makes the mantissa fit 24 bits, and eq = s - L - 24
    assign entry_redundant = entry_q ^ {56{entry_q[55]}};
    assign entry_top = top_bit({8'b0, entry_redundant});
    assign entry_shift = (entry_redundant[55:23] == '0) ? 6'd0 : entry_top - 6'd22;

    always_ff @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_q <= '0;
            entry_hold_q <= '0;
            entry_shift_q <= '0;
        end else begin
            entry_q <= product_q[55:0];
            entry_hold_q <= entry_q;
            entry_shift_q <= entry_shift;
        end
    end

    assign entry_shifted = 24'($signed(entry_hold_q) >>> entry_shift_q);
    assign entry_exponent = 8'({2'b00, entry_shift_q} - {2'b00, exponent_q} - 8'd24);

    nsu_clock_gate u_inverse_gate (
        .clk         (clk),
        .enable      (active_q && count_q >= 6'(Q_FIRST_ENTRY) && count_q <= 6'(Q_LAST_ENTRY)),
        .scan_enable (scan_en),
        .gated_clk   (inverse_clk)
    );

    always_ff @(posedge inverse_clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_q <= '0;
        end else begin
            inverse_q <= {entry_shifted, entry_exponent, inverse_q[95:32]};
        end
    end

    // Beat l carries column l of Q: Q[0][l] in bits 31:0 and Q[1][l] in bits 63:32
    assign inverse = {inverse_q[95:32], inverse_q[63:0]};

endmodule
