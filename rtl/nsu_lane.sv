// One lane of a partition: its SRAM, the gathered and scaled rows, the MAC, write-back and voltage scaling.
module nsu_lane
    import nsu_pkg::*;
#(
    localparam int ROW_BITS = $clog2(ROWS_PER_LANE),
    localparam int ADDRESS_BITS = $clog2(LANE_WORDS)
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic                bank,            // active bank

    // PORT A READS
    input  logic                read_valid,
    input  logic [ROW_BITS-1:0] read_row,
    input  logic [4:0]          read_column,

    // PORT B ACCESSES
    input  logic                access_valid,
    input  logic                access_write,    // LOAD into the active bank
    input  logic [ROW_BITS-1:0] access_row,
    input  logic [4:0]          access_column,
    input  logic [31:0]         load_entry,

    // GATHER
    input  logic                gather_valid,
    input  logic [ROW_BITS-1:0] gather_row,
    input  logic                gather_term,
    input  logic                gather_ground,
    input  logic                gather_zero,     // second column of a one-event step

    // MAC ISSUE
    input  logic                issue_scaling,
    input  logic                issue_sweep,
    input  logic                issue_solve,
    input  logic [ROW_BITS-1:0] issue_row,
    input  logic                issue_term,
    input  logic [4:0]          issue_column,
    input  logic                issue_first,
    input  logic [31:0]         issue_a,         // C[j][k] of the sweep
    input  logic [23:0]         issue_b,         // mq of the row scaling or the current of the solve
    input  logic [6:0]          issue_shift,

    // VOLTAGE SCALING
    input  logic                scale_valid,
    input  logic [ROW_BITS-1:0] scale_row,
    input  logic [4:0]          scale_shift,

    // PULL
    input  logic                pull_voltage,
    input  logic [ROW_BITS-1:0] pull_row,        // even row of a voltage pair
    input  logic                pull_report,     // flag reported, clear it
    output logic [63:0]         pull_data,
    output logic                saturated
);

    // SRAM PORT REGISTERS
    logic                    a_enable_q;
    logic [ADDRESS_BITS-1:0] a_address_q;
    logic                    b_enable_q;
    logic                    b_write_q;
    logic [ADDRESS_BITS-1:0] b_address_q;
    logic                    result_scaling;
    logic                    result_sweep;
    logic [ROW_BITS-1:0]     result_row;
    logic [4:0]              result_column;
    logic                    result_bank;
    logic [47:0]             result;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_enable_q <= 1'b0;
            a_address_q <= '0;
            b_enable_q <= 1'b0;
            b_write_q <= 1'b0;
            b_address_q <= '0;
        end else begin
            a_enable_q <= read_valid;
            if (read_valid) begin
                a_address_q <= {bank, read_row, read_column};
            end
            b_enable_q <= result_sweep | access_valid;
            b_write_q <= result_sweep | access_write;
            if (result_sweep) begin
                b_address_q <= {result_bank, result_row, result_column};
            end else if (access_valid) begin
                b_address_q <= {bank, access_row, access_column};
            end
        end
    end

    // SRAM
    logic [31:0] write_data;
    logic [31:0] a_read_data;
    logic [31:0] b_read_data;

    nsu_sram_256x32_2p #(
        .WORDS (LANE_WORDS)
    ) u_sram (
        .clk          (clk),
        .a_enable     (a_enable_q),
        .a_write      (1'b0),
        .a_address    (a_address_q),
        .a_write_data ('0),
        .a_read_data  (a_read_data),
        .b_enable     (b_enable_q),
        .b_write      (b_write_q),
        .b_address    (b_address_q),
        .b_write_data (write_data),
        .b_read_data  (b_read_data)
    );

    // READ REGISTERS
    logic        a_pending_q;
    logic        b_pending_q;
    logic        a_read_clk;
    logic        b_read_clk;
    logic [31:0] a_read_q;
    logic [31:0] b_read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_pending_q <= 1'b0;
            b_pending_q <= 1'b0;
        end else begin
            a_pending_q <= a_enable_q;
            b_pending_q <= b_enable_q & ~b_write_q;
        end
    end

    nsu_clock_gate u_a_read_gate (
        .clk         (clk),
        .enable      (a_pending_q),
        .scan_enable (scan_en),
        .gated_clk   (a_read_clk)
    );

    nsu_clock_gate u_b_read_gate (
        .clk         (clk),
        .enable      (b_pending_q),
        .scan_enable (scan_en),
        .gated_clk   (b_read_clk)
    );

    always_ff @(posedge a_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_q <= '0;
        end else begin
            a_read_q <= a_read_data;
        end
    end

    always_ff @(posedge b_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            b_read_q <= '0;
        end else begin
            b_read_q <= b_read_data;
        end
    end

    // GATHER
    // The late control inputs only steer the last mux, so that the subtraction starts from the read registers.
    logic [32:0] difference;
    logic        gather_overflow;
    logic [31:0] clamped_difference;
    logic [31:0] gathered_value;
    logic [31:0] gathered [ROWS_PER_LANE][2];

    assign difference = {a_read_q[31], a_read_q} - {b_read_q[31], b_read_q};
    assign gather_overflow = difference[32] ^ difference[31];
    assign clamped_difference = gather_overflow ? {difference[32], {31{~difference[32]}}} : difference[31:0];

    always_comb begin
        if (gather_zero) begin
            gathered_value = '0;
        end else if (gather_ground) begin
            gathered_value = a_read_q;
        end else begin
            gathered_value = clamped_difference;
        end
    end

    for (genvar row = 0; row < ROWS_PER_LANE; row++) begin : gen_gathered_row
        for (genvar term = 0; term < 2; term++) begin : gen_term
            logic        gathered_clk;
            logic [31:0] gathered_word_q;

            nsu_clock_gate u_gathered_gate (
                .clk         (clk),
                .enable      (gather_valid && gather_row == ROW_BITS'(row) && gather_term == 1'(term)),
                .scan_enable (scan_en),
                .gated_clk   (gathered_clk)
            );

            always_ff @(posedge gathered_clk or negedge rst_n) begin
                if (!rst_n) begin
                    gathered_word_q <= '0;
                end else begin
                    gathered_word_q <= gathered_value;
                end
            end

            assign gathered[row][term] = gathered_word_q;
        end
    end

    // MAC
    logic [31:0] operand_a;
    logic [23:0] operand_b;
    logic [6:0]  operand_shift;
    logic [23:0] scaled_mantissa [ROWS_PER_LANE][2];
    logic [4:0]  scaled_shift [ROWS_PER_LANE][2];     // sw - 10, the sweep's align exponent
    logic [47:0] readout;
    logic        mac_saturated;

    always_comb begin
        operand_a = a_read_q;
        operand_b = issue_b;
        operand_shift = issue_shift;
        if (issue_scaling) begin
            operand_a = gathered[issue_row][issue_term];
        end
        if (issue_sweep) begin
            operand_a = issue_a;
            operand_b = scaled_mantissa[issue_row][issue_term];
            operand_shift = {{2{scaled_shift[issue_row][issue_term][4]}}, scaled_shift[issue_row][issue_term]};
        end
    end

    nsu_mac u_mac (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .issue_scaling  (issue_scaling),
        .issue_sweep    (issue_sweep),
        .issue_solve    (issue_solve),
        .issue_row      (issue_row),
        .issue_term     (issue_term),
        .issue_column   (issue_column),
        .issue_bank     (~bank),
        .issue_first    (issue_first),
        .operand_a      (operand_a),
        .operand_b      (operand_b),
        .operand_shift  (operand_shift),
        .base_entry     (a_read_q),
        .result_scaling (result_scaling),
        .result_sweep   (result_sweep),
        .result_row     (result_row),
        .result_column  (result_column),
        .result_bank    (result_bank),
        .result         (result),
        .readout_row    (scale_row),
        .readout        (readout),
        .saturated      (mac_saturated)
    );

    // ROW SCALING
    logic [23:0] mantissa;
    logic [4:0]  normal_shift;

    nsu_normalizer u_normalizer (
        .value    (result),
        .mantissa (mantissa),
        .shift    (normal_shift)
    );

    for (genvar row = 0; row < ROWS_PER_LANE; row++) begin : gen_scaled_row
        for (genvar column = 0; column < 2; column++) begin : gen_column
            logic        scaled_clk;
            logic [23:0] mantissa_q;
            logic [4:0]  shift_q;

            nsu_clock_gate u_scaled_gate (
                .clk         (clk),
                .enable      (result_scaling && result_row == ROW_BITS'(row) && result_column[0] == 1'(column)),
                .scan_enable (scan_en),
                .gated_clk   (scaled_clk)
            );

            always_ff @(posedge scaled_clk or negedge rst_n) begin
                if (!rst_n) begin
                    mantissa_q <= '0;
                    shift_q <= '0;
                end else begin
                    mantissa_q <= mantissa;
                    shift_q <= normal_shift - 5'd10;
                end
            end

            assign scaled_mantissa[row][column] = mantissa_q;
            assign scaled_shift[row][column] = shift_q;
        end
    end

    // WRITE-BACK
    logic writeback_saturated;

    nsu_writeback u_writeback (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .sweep_valid (result_sweep),
        .accumulator (result),
        .load_valid  (access_valid & access_write),
        .load_entry  (load_entry),
        .write_data  (write_data),
        .saturated   (writeback_saturated)
    );

    // VOLTAGE SCALING
    logic [ROWS_PER_LANE-1:0][23:0] voltage;
    logic                           scaler_saturated;

    nsu_voltage_scaler u_voltage_scaler (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .scale_valid (scale_valid),
        .scale_row   (scale_row),
        .scale_shift (scale_shift),
        .accumulator (readout),
        .voltage     (voltage),
        .saturated   (scaler_saturated)
    );

    // PULL
    logic [ROW_BITS-1:0] pair_row;

    assign pair_row = {pull_row[ROW_BITS-1:1], 1'b1};

    always_comb begin
        if (pull_voltage) begin
            pull_data = {16'b0, voltage[pair_row], voltage[pull_row]};
        end else begin
            pull_data = {gathered[pull_row][1], gathered[pull_row][0]};
        end
    end

    // SATURATION FLAG
    logic saturated_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated_q <= 1'b0;
        end else begin
            saturated_q <= (saturated_q & ~pull_report)
                         | (gather_valid & ~gather_zero & ~gather_ground & gather_overflow)
                         | mac_saturated
                         | writeback_saturated
                         | scaler_saturated;
        end
    end

    assign saturated = saturated_q;

endmodule
