// Lane multiply-accumulate: a two-stage 32 x 24 multiplier, alignment and a one-cycle saturating accumulate.
module nsu_mac
    import nsu_pkg::*;
#(
    localparam int ROW_BITS = $clog2(ROWS_PER_LANE)
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // ISSUE
    input  logic                issue_scaling,
    input  logic                issue_sweep,
    input  logic                issue_solve,
    input  logic [ROW_BITS-1:0] issue_row,
    input  logic                issue_term,      // product term k
    input  logic [4:0]          issue_column,
    input  logic                issue_bank,      // shadow bank of a sweep write
    input  logic                issue_first,     // solve of column 0 starts from zero
    input  logic [31:0]         operand_a,
    input  logic [23:0]         operand_b,
    input  logic [6:0]          operand_shift,   // align exponent, clamped to [-63, 48]
    input  logic [31:0]         base_entry,      // Z entry of a sweep, one cycle before the accumulate

    // RESULT
    output logic                result_scaling,  // w value complete
    output logic                result_sweep,    // Z' value complete
    output logic [ROW_BITS-1:0] result_row,
    output logic [4:0]          result_column,
    output logic                result_bank,
    output logic [47:0]         result,

    // ACCUMULATOR READOUT
    input  logic [ROW_BITS-1:0] readout_row,
    output logic [47:0]         readout,

    output logic                saturated
);

    localparam int PRODUCT_BITS = 56;
    localparam int DIGITS = 12;
    localparam int TERMS = DIGITS + 1;
    localparam int LEVELS = 5;

    function automatic int rows_at_level(int level);
        int count;
        count = TERMS;
        for (int i = 0; i < level; i++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // OPERAND STAGE
    logic                issue_valid;
    logic                operand_clk;
    logic                operand_scaling_q;
    logic                operand_sweep_q;
    logic                operand_solve_q;
    logic                operand_valid;
    logic [ROW_BITS-1:0] operand_row_q;
    logic                operand_term_q;
    logic [4:0]          operand_column_q;
    logic                operand_bank_q;
    logic                operand_first_q;
    logic [31:0]         operand_a_q;
    logic [23:0]         operand_b_q;
    logic [6:0]          operand_shift_q;

    assign issue_valid = issue_scaling | issue_sweep | issue_solve;

    nsu_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .scan_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_scaling_q <= 1'b0;
            operand_sweep_q <= 1'b0;
            operand_solve_q <= 1'b0;
        end else begin
            operand_scaling_q <= issue_scaling;
            operand_sweep_q <= issue_sweep;
            operand_solve_q <= issue_solve;
        end
    end

    always_ff @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_row_q <= '0;
            operand_term_q <= 1'b0;
            operand_column_q <= '0;
            operand_bank_q <= 1'b0;
            operand_first_q <= 1'b0;
            operand_a_q <= '0;
            operand_b_q <= '0;
            operand_shift_q <= '0;
        end else begin
            operand_row_q <= issue_row;
            operand_term_q <= issue_term;
            operand_column_q <= issue_column;
            operand_bank_q <= issue_bank;
            operand_first_q <= issue_first;
            operand_a_q <= operand_a;
            operand_b_q <= operand_b;
            operand_shift_q <= operand_shift;
        end
    end

    assign operand_valid = operand_scaling_q | operand_sweep_q | operand_solve_q;

    // BOOTH PARTIAL PRODUCTS
    // Radix-4 digits of operand b select 0, 1 or 2 times operand a. Each row carries its inverted sign bit and
    // the constant ones that replace sign extension, and the negation carry of row j sits in the free low bits
    // of row j + 1 (the last one in a row of its own).
    logic [PRODUCT_BITS-1:0] booth_rows [TERMS];
    logic [PRODUCT_BITS-1:0] tree [LEVELS+1][TERMS];

    always_comb begin
        logic [24:0] multiplier;
        logic [33:0] multiplicand;
        logic [2:0]  window;
        logic        one;
        logic        two;
        logic        negative;
        logic [33:0] selected;
        logic        previous_negative;

        multiplier = {operand_b_q, 1'b0};
        multiplicand = {{2{operand_a_q[31]}}, operand_a_q};
        previous_negative = 1'b0;
        for (int j = 0; j < TERMS; j++) begin
            booth_rows[j] = '0;
        end
        for (int j = 0; j < DIGITS; j++) begin
            window = multiplier[2*j +: 3];
            one = window[1] ^ window[0];
            two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
            negative = window[2];
            selected = ({34{one}} & multiplicand) | ({34{two}} & {multiplicand[32:0], 1'b0});
            selected = selected ^ {34{negative}};
            if (j == 0) begin
                booth_rows[0][35:0] = {~selected[33], selected[33], selected[33], selected[32:0]};
            end else begin
                booth_rows[j][2*j-2] = previous_negative;
                booth_rows[j][2*j +: 34] = {~selected[33], selected[32:0]};
                if (j < DIGITS - 1) begin
                    booth_rows[j][2*j+34] = 1'b1;
                end
            end
            previous_negative = negative;
        end
        booth_rows[DIGITS][2*DIGITS-2] = previous_negative;
    end

    // CARRY-SAVE TREE
    for (genvar row = 0; row < TERMS; row++) begin : gen_booth_row
        assign tree[0][row] = booth_rows[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_at_level(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
            logic [PRODUCT_BITS-1:0] x;
            logic [PRODUCT_BITS-1:0] y;
            logic [PRODUCT_BITS-1:0] z;
            logic [PRODUCT_BITS-1:0] majority;

            assign x = tree[level][3*group];
            assign y = tree[level][3*group+1];
            assign z = tree[level][3*group+2];
            assign majority = (x & y) | (x & z) | (y & z);
            assign tree[level+1][2*group] = x ^ y ^ z;
            assign tree[level+1][2*group+1] = {majority[PRODUCT_BITS-2:0], 1'b0};
        end

        for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
            assign tree[level+1][row-GROUPS] = tree[level][row];
        end

        for (genvar row = rows_at_level(level + 1); row < TERMS; row++) begin : gen_unused
            assign tree[level+1][row] = '0;
        end
    end

    // CARRY-SAVE STAGE
    logic                    partial_clk;
    logic                    partial_scaling_q;
    logic                    partial_sweep_q;
    logic                    partial_solve_q;
    logic                    partial_valid;
    logic [ROW_BITS-1:0]     partial_row_q;
    logic                    partial_term_q;
    logic [4:0]              partial_column_q;
    logic                    partial_bank_q;
    logic                    partial_first_q;
    logic [6:0]              partial_shift_q;
    logic [PRODUCT_BITS-1:0] partial_sum_q;
    logic [PRODUCT_BITS-1:0] partial_carry_q;

    nsu_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .scan_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_scaling_q <= 1'b0;
            partial_sweep_q <= 1'b0;
            partial_solve_q <= 1'b0;
        end else begin
            partial_scaling_q <= operand_scaling_q;
            partial_sweep_q <= operand_sweep_q;
            partial_solve_q <= operand_solve_q;
        end
    end

    always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_row_q <= '0;
            partial_term_q <= 1'b0;
            partial_column_q <= '0;
            partial_bank_q <= 1'b0;
            partial_first_q <= 1'b0;
            partial_shift_q <= '0;
            partial_sum_q <= '0;
            partial_carry_q <= '0;
        end else begin
            partial_row_q <= operand_row_q;
            partial_term_q <= operand_term_q;
            partial_column_q <= operand_column_q;
            partial_bank_q <= operand_bank_q;
            partial_first_q <= operand_first_q;
            partial_shift_q <= operand_shift_q;
            partial_sum_q <= tree[LEVELS][0];
            partial_carry_q <= tree[LEVELS][1];
        end
    end

    assign partial_valid = partial_scaling_q | partial_sweep_q | partial_solve_q;

    // PRODUCT STAGE
    logic                    product_clk;
    logic                    product_scaling_q;
    logic                    product_sweep_q;
    logic                    product_solve_q;
    logic                    product_valid;
    logic [ROW_BITS-1:0]     product_row_q;
    logic                    product_term_q;
    logic [4:0]              product_column_q;
    logic                    product_bank_q;
    logic                    product_entry_base_q;      // sweep entry is the base
    logic                    product_accumulator_base_q;
    logic                    product_shift_negative_q;
    logic [5:0]              product_right_q;           // right shift for a negative exponent
    logic [5:0]              product_left_q;            // left shift otherwise
    logic [5:0]              product_fit_index_q;       // 47 - k, the lowest bit that must equal the sign
    logic                    product_shift_limit_q;     // k = 48
    logic [PRODUCT_BITS-1:0] product_q;

    nsu_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .scan_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_scaling_q <= 1'b0;
            product_sweep_q <= 1'b0;
            product_solve_q <= 1'b0;
        end else begin
            product_scaling_q <= partial_scaling_q;
            product_sweep_q <= partial_sweep_q;
            product_solve_q <= partial_solve_q;
        end
    end

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_row_q <= '0;
            product_term_q <= 1'b0;
            product_column_q <= '0;
            product_bank_q <= 1'b0;
            product_entry_base_q <= 1'b0;
            product_accumulator_base_q <= 1'b0;
            product_shift_negative_q <= 1'b0;
            product_right_q <= '0;
            product_left_q <= '0;
            product_fit_index_q <= '0;
            product_shift_limit_q <= 1'b0;
            product_q <= '0;
        end else begin
            product_row_q <= partial_row_q;
            product_term_q <= partial_term_q;
            product_column_q <= partial_column_q;
            product_bank_q <= partial_bank_q;
            product_entry_base_q <= partial_sweep_q & ~partial_term_q;
            product_accumulator_base_q <= partial_solve_q & ~partial_first_q;
            product_shift_negative_q <= partial_shift_q[6];
            product_right_q <= 6'(-partial_shift_q);
            product_left_q <= partial_shift_q[5:0];
            product_fit_index_q <= 6'd47 - partial_shift_q[5:0];
            product_shift_limit_q <= partial_shift_q == 7'd48;
            product_q <= partial_sum_q + partial_carry_q;
        end
    end

    assign product_valid = product_scaling_q | product_sweep_q | product_solve_q;

    // ALIGNMENT
    // align(p, k) is sat(p 2^k, 48) for k >= 0 and an arithmetic right shift for k < 0. A right-shifted product
    // can exceed 48 bits, so the addend keeps 55 bits and the accumulate saturates the exact sum.
    logic [54:0]             fits;               // fits[i]: product bits 55:i all equal the sign
    logic [PRODUCT_BITS-1:0] shifted_right;
    logic [47:0]             shifted_left;
    logic                    left_overflow;
    logic [PRODUCT_BITS-1:0] aligned;
    logic                    subtract;

    for (genvar i = 0; i < 55; i++) begin : gen_fits
        assign fits[i] = &(product_q[54:i] ~^ {(55 - i){product_q[55]}});
    end

    assign shifted_right = $signed(product_q) >>> product_right_q;
    assign shifted_left = product_q[47:0] << product_left_q;

    always_comb begin
        if (product_shift_limit_q) begin
            left_overflow = |product_q;
        end else begin
            left_overflow = ~fits[product_fit_index_q];
        end
    end

    always_comb begin
        if (product_shift_negative_q) begin
            aligned = shifted_right;
        end else if (left_overflow) begin
            aligned = {{9{product_q[55]}}, {47{~product_q[55]}}};
        end else begin
            aligned = {{8{shifted_left[47]}}, shifted_left};
        end
    end

    assign subtract = product_sweep_q;

    // BASE
    // The base of the accumulate is selected a cycle early. A solve reads its accumulator here while the
    // product ahead of it is still being added, which is safe because consecutive solve products always
    // belong to different rows.
    logic [47:0]             accumulator [ROWS_PER_LANE];
    logic [47:0]             selected_accumulator;
    logic [PRODUCT_BITS-1:0] early_base;

    assign selected_accumulator = accumulator[product_row_q];

    always_comb begin
        early_base = '0;
        if (product_entry_base_q) begin
            early_base = {{10{base_entry[31]}}, base_entry, 14'b0};
        end
        if (product_accumulator_base_q) begin
            early_base = {{8{selected_accumulator[47]}}, selected_accumulator};
        end
    end

    // ALIGNED STAGE
    logic                    aligned_clk;
    logic                    aligned_scaling_q;
    logic                    aligned_sweep_q;
    logic                    aligned_solve_q;
    logic                    aligned_valid;
    logic [ROW_BITS-1:0]     aligned_row_q;
    logic                    aligned_term_q;
    logic [4:0]              aligned_column_q;
    logic                    aligned_bank_q;
    logic [PRODUCT_BITS-1:0] addend_q;           // inverted for a subtraction
    logic                    carry_in_q;
    logic                    align_saturated_q;
    logic [PRODUCT_BITS-1:0] base_q;
    logic                    from_result_q;
    logic                    saturate_q;

    nsu_clock_gate u_aligned_gate (
        .clk         (clk),
        .enable      (product_valid),
        .scan_enable (scan_en),
        .gated_clk   (aligned_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_scaling_q <= 1'b0;
            aligned_sweep_q <= 1'b0;
            aligned_solve_q <= 1'b0;
        end else begin
            aligned_scaling_q <= product_scaling_q;
            aligned_sweep_q <= product_sweep_q;
            aligned_solve_q <= product_solve_q;
        end
    end

    always_ff @(posedge aligned_clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_row_q <= '0;
            aligned_term_q <= 1'b0;
            aligned_column_q <= '0;
            aligned_bank_q <= 1'b0;
            addend_q <= '0;
            carry_in_q <= 1'b0;
            align_saturated_q <= 1'b0;
            base_q <= '0;
            from_result_q <= 1'b0;
            saturate_q <= 1'b0;
        end else begin
            aligned_row_q <= product_row_q;
            aligned_term_q <= product_term_q;
            aligned_column_q <= product_column_q;
            aligned_bank_q <= product_bank_q;
            addend_q <= aligned ^ {PRODUCT_BITS{subtract}};
            carry_in_q <= subtract;
            align_saturated_q <= ~product_shift_negative_q & left_overflow;
            base_q <= early_base;
            from_result_q <= (product_scaling_q | product_sweep_q) & product_term_q;
            saturate_q <= ~(product_scaling_q & ~product_term_q);
        end
    end

    assign aligned_valid = aligned_scaling_q | aligned_sweep_q | aligned_solve_q;

    // ACCUMULATE
    // The first term of a row scaling is kept unsaturated, because the specification saturates only the sum
    // of both terms.
    logic [PRODUCT_BITS-1:0] result_q;
    logic [PRODUCT_BITS-1:0] base;
    logic [PRODUCT_BITS:0]   total;
    logic [PRODUCT_BITS-1:0] sum;
    logic                    overflow;
    logic [PRODUCT_BITS-1:0] clamped;

    assign base = base_q | ({PRODUCT_BITS{from_result_q}} & result_q);

    assign total = {base, 1'b1} + {addend_q, carry_in_q};
    assign sum = total[PRODUCT_BITS:1];
    assign overflow = saturate_q & ~(&sum[55:47] | ~|sum[55:47]);
    assign clamped = overflow ? {{9{sum[55]}}, {47{~sum[55]}}} : sum;

    // RESULT STAGE
    logic                result_clk;
    logic                result_scaling_q;
    logic                result_sweep_q;
    logic [ROW_BITS-1:0] result_row_q;
    logic [4:0]          result_column_q;
    logic                result_bank_q;

    nsu_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (aligned_scaling_q | aligned_sweep_q),
        .scan_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_scaling_q <= 1'b0;
            result_sweep_q <= 1'b0;
        end else begin
            result_scaling_q <= aligned_scaling_q & aligned_term_q;
            result_sweep_q <= aligned_sweep_q & aligned_term_q;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_q <= '0;
            result_row_q <= '0;
            result_column_q <= '0;
            result_bank_q <= 1'b0;
        end else begin
            result_q <= clamped;
            result_row_q <= aligned_row_q;
            result_column_q <= aligned_column_q;
            result_bank_q <= aligned_bank_q;
        end
    end

    // ACCUMULATORS
    for (genvar row = 0; row < ROWS_PER_LANE; row++) begin : gen_accumulator
        logic        accumulator_clk;
        logic [47:0] accumulator_q;

        nsu_clock_gate u_accumulator_gate (
            .clk         (clk),
            .enable      (aligned_solve_q && aligned_row_q == ROW_BITS'(row)),
            .scan_enable (scan_en),
            .gated_clk   (accumulator_clk)
        );

        always_ff @(posedge accumulator_clk or negedge rst_n) begin
            if (!rst_n) begin
                accumulator_q <= '0;
            end else begin
                accumulator_q <= clamped[47:0];
            end
        end

        assign accumulator[row] = accumulator_q;
    end

    assign result_scaling = result_scaling_q;
    assign result_sweep = result_sweep_q;
    assign result_row = result_row_q;
    assign result_column = result_column_q;
    assign result_bank = result_bank_q;
    assign result = result_q[47:0];
    assign readout = accumulator[readout_row];
    assign saturated = aligned_valid & (align_saturated_q | overflow);

endmodule
