// Hardened partition that owns eight rows of Z, with every port registered at its pins.
module nsu_partition
    import nsu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  partition_id,
    input  logic        bcast_valid,
    input  logic [3:0]  bcast_command,
    input  logic [9:0]  bcast_index,
    input  logic [63:0] bcast_data,
    output logic        ret_valid,
    output logic [63:0] ret_data,
    output logic [3:0]  ret_flags,
    input  logic        scan_en,
    input  logic [2:0]  scan_in,
    output logic [2:0]  scan_out
);

    localparam int ROW_BITS = $clog2(ROWS_PER_LANE);

    // INPUT REGISTERS
    logic [1:0]  partition_id_q;
    logic        command_valid_q;
    logic [3:0]  command_q;
    logic [9:0]  command_index_q;
    logic [63:0] command_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partition_id_q <= '0;
            command_valid_q <= 1'b0;
            command_q <= '0;
            command_index_q <= '0;
            command_data_q <= '0;
        end else begin
            partition_id_q <= partition_id;
            command_valid_q <= bcast_valid;
            command_q <= bcast_command;
            command_index_q <= bcast_index;
            command_data_q <= bcast_data;
        end
    end

    // CONTROL
    logic                      bank;
    logic                      read_valid;
    logic [ROW_BITS-1:0]       read_row;
    logic [4:0]                read_column;
    logic [LANES-1:0]          access_valid;
    logic                      access_write;
    logic [ROW_BITS-1:0]       access_row;
    logic [4:0]                access_column;
    logic [31:0]               load_entry;
    logic                      gather_valid;
    logic [ROW_BITS-1:0]       gather_row;
    logic                      gather_term;
    logic                      gather_ground;
    logic                      gather_zero;
    logic                      issue_scaling;
    logic                      issue_sweep;
    logic                      issue_solve;
    logic [ROW_BITS-1:0]       issue_row;
    logic                      issue_term;
    logic [4:0]                issue_column;
    logic                      issue_first;
    logic [31:0]               issue_a;
    logic [23:0]               issue_b;
    logic [6:0]                issue_shift;
    logic                      scale_valid;
    logic [ROW_BITS-1:0]       scale_row;
    logic [4:0]                scale_shift;
    logic                      pull_voltage;
    logic [ROW_BITS-1:0]       pull_row;
    logic                      pull_report;
    logic [LANES-1:0][63:0]    pull_data;
    logic [LANES-1:0]          lane_saturated;
    logic                      return_valid;
    logic [63:0]               return_data;
    logic [3:0]                return_flags;

    nsu_partition_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .partition_id   (partition_id_q),
        .command_valid  (command_valid_q),
        .command        (command_q),
        .command_index  (command_index_q),
        .command_data   (command_data_q),
        .bank           (bank),
        .read_valid     (read_valid),
        .read_row       (read_row),
        .read_column    (read_column),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_row     (access_row),
        .access_column  (access_column),
        .load_entry     (load_entry),
        .gather_valid   (gather_valid),
        .gather_row     (gather_row),
        .gather_term    (gather_term),
        .gather_ground  (gather_ground),
        .gather_zero    (gather_zero),
        .issue_scaling  (issue_scaling),
        .issue_sweep    (issue_sweep),
        .issue_solve    (issue_solve),
        .issue_row      (issue_row),
        .issue_term     (issue_term),
        .issue_column   (issue_column),
        .issue_first    (issue_first),
        .issue_a        (issue_a),
        .issue_b        (issue_b),
        .issue_shift    (issue_shift),
        .scale_valid    (scale_valid),
        .scale_row      (scale_row),
        .scale_shift    (scale_shift),
        .pull_voltage   (pull_voltage),
        .pull_row       (pull_row),
        .pull_report    (pull_report),
        .pull_data      (pull_data),
        .lane_saturated (lane_saturated),
        .return_valid   (return_valid),
        .return_data    (return_data),
        .return_flags   (return_flags)
    );

    // LANES
    for (genvar n = 0; n < LANES; n++) begin : gen_lane
        nsu_lane u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .bank          (bank),
            .read_valid    (read_valid),
            .read_row      (read_row),
            .read_column   (read_column),
            .access_valid  (access_valid[n]),
            .access_write  (access_write),
            .access_row    (access_row),
            .access_column (access_column),
            .load_entry    (load_entry),
            .gather_valid  (gather_valid),
            .gather_row    (gather_row),
            .gather_term   (gather_term),
            .gather_ground (gather_ground),
            .gather_zero   (gather_zero),
            .issue_scaling (issue_scaling),
            .issue_sweep   (issue_sweep),
            .issue_solve   (issue_solve),
            .issue_row     (issue_row),
            .issue_term    (issue_term),
            .issue_column  (issue_column),
            .issue_first   (issue_first),
            .issue_a       (issue_a),
            .issue_b       (issue_b),
            .issue_shift   (issue_shift),
            .scale_valid   (scale_valid),
            .scale_row     (scale_row),
            .scale_shift   (scale_shift),
            .pull_voltage  (pull_voltage),
            .pull_row      (pull_row),
            .pull_report   (pull_report),
            .pull_data     (pull_data[n]),
            .saturated     (lane_saturated[n])
        );
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= 1'b0;
            ret_data <= '0;
            ret_flags <= '0;
        end else begin
            ret_valid <= return_valid;
            ret_data <= return_data;
            ret_flags <= return_flags;
        end
    end

    // Scan chains are stitched by the flow.
    assign scan_out = '0;

endmodule
