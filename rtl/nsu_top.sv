// Top level of the switching-network solver with its four partitions.
module nsu_top
    import nsu_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        inj_valid,
    input  logic        inj_load,
    input  logic [31:0] inj_data,
    output logic        inj_ready,

    input  logic [63:0] gate_state,
    input  logic        gate_strobe,

    output logic        volt_valid,
    output logic [47:0] volt_data,

    input  logic        clk_csr,
    input  logic        rst_csr_n,
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    logic                        rst_sync_n;
    logic [PARTITIONS-1:0]       partition_rst_n;
    logic                        rst_csr_sync_n;
    logic                        rst_main_csr_sync_n;

    logic                        desc_access_valid;
    logic                        desc_access_write;
    logic [7:0]                  desc_access_address;
    logic [31:0]                 desc_access_wdata;
    logic                        desc_access_done;
    logic [31:0]                 desc_access_rdata;
    logic                        run;
    logic [4:0]                  scale_shift;
    logic [63:0]                 base_state;
    logic [63:0]                 state;
    logic                        busy;
    logic                        loading;
    logic                        step_started;
    logic [6:0]                  flag_set;

    logic                        step_read;
    logic [5:0]                  step_read_index;
    logic [63:0]                 step_read_data;
    logic [1:0]                  picked_valid;
    logic [5:0]                  picked_index0;
    logic [5:0]                  picked_index1;
    logic                        refused;
    logic [63:0]                 enable;

    logic                        load_valid;
    logic [31:0]                 load_data;
    logic                        load_pop;
    logic                        claim_step;
    logic                        claim_discard;
    logic                        abort_step;
    logic                        block_ready;
    logic                        current_pop;
    logic [23:0]                 current_data;
    logic                        index_error;

    logic                        deferred;
    logic                        overrun;
    logic                        singular;
    logic                        aborted;
    logic [31:0]                 r0;
    logic [31:0]                 r1;
    logic                        closing0;
    logic                        closing1;
    logic                        ground0;
    logic                        ground1;
    logic                        second_event;
    logic                        correction_ready;
    logic                        correction_singular;
    logic                        correction_saturated;
    logic [127:0]                inverse;
    logic                        column_read;
    logic [4:0]                  column_read_address;
    logic [63:0]                 column_read_data;
    logic                        last_beat;
    logic                        command_valid;
    logic [3:0]                  command_op;
    logic [9:0]                  command_index;
    logic [63:0]                 command_data;
    logic [1:0]                  pull_kind;
    logic [4:0]                  pull_address;

    logic [PARTITIONS-1:0]       bcast_valid;
    logic [PARTITIONS-1:0][3:0]  bcast_command;
    logic [PARTITIONS-1:0][9:0]  bcast_index;
    logic [PARTITIONS-1:0][63:0] bcast_data;
    logic [PARTITIONS-1:0]       ret_valid;
    logic [PARTITIONS-1:0][63:0] ret_data;
    logic [PARTITIONS-1:0][3:0]  ret_flags;

    logic [63:0]                 return_data;
    logic                        matrix_row;
    logic [1:0]                  matrix_row_slot;
    logic                        column_write;
    logic [4:0]                  column_write_address;
    logic                        voltage_valid;
    logic                        lane_saturated;

    // RESETS
    // Both resets are synchronised here, and the register port gets them already synchronised
    nsu_reset_synchronizer u_reset_synchronizer (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_sync_n)
    );

    nsu_reset_synchronizer u_reset_synchronizer_csr (
        .clk        (clk_csr),
        .rst_n      (rst_csr_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_csr_sync_n)
    );

    // The register port's acknowledge synchroniser is also cleared by rst_n, released on clk_csr, so that
    // an acknowledge in flight when the clk domain is reset cannot end the transfer
    nsu_reset_synchronizer u_reset_synchronizer_main_csr (
        .clk        (clk_csr),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_main_csr_sync_n)
    );

    // A reset register beside each partition's pin releases it one cycle after the top, so that the
    // released reset crosses the spine in a cycle of its own and then has a whole cycle for the partition's tree
    for (genvar p = 0; p < PARTITIONS; p++) begin : gen_partition_reset
        nsu_reset_register u_reset_register (
            .clk       (clk),
            .rst_n     (rst_sync_n),
            .scan_mode (scan_mode),
            .rst_out_n (partition_rst_n[p])
        );
    end

    // REGISTER PORT
    assign flag_set = {aborted, refused, lane_saturated | correction_saturated, singular, index_error, overrun, deferred};

    nsu_csr u_csr (
        .clk_csr             (clk_csr),
        .rst_csr_n           (rst_csr_sync_n),
        .rst_main_csr_n      (rst_main_csr_sync_n),
        .csr_req             (csr_req),
        .csr_write           (csr_write),
        .csr_addr            (csr_addr),
        .csr_wdata           (csr_wdata),
        .csr_ack             (csr_ack),
        .csr_rdata           (csr_rdata),
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .desc_access_valid   (desc_access_valid),
        .desc_access_write   (desc_access_write),
        .desc_access_address (desc_access_address),
        .desc_access_wdata   (desc_access_wdata),
        .desc_access_done    (desc_access_done),
        .desc_access_rdata   (desc_access_rdata),
        .run                 (run),
        .scale_shift         (scale_shift),
        .base_state          (base_state),
        .state               (state),
        .busy                (busy),
        .loading             (loading),
        .step_started        (step_started),
        .flag_set            (flag_set)
    );

    // DESCRIPTORS
    nsu_descriptor_store u_descriptor_store (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .scan_en         (scan_en),
        .step_read       (step_read),
        .step_read_index (step_read_index),
        .step_read_data  (step_read_data),
        .access_valid    (desc_access_valid),
        .access_write    (desc_access_write),
        .access_address  (desc_access_address),
        .access_wdata    (desc_access_wdata),
        .access_done     (desc_access_done),
        .access_rdata    (desc_access_rdata),
        .state           (state),
        .step_running    (busy),
        .picked_valid    (picked_valid),
        .picked_index0   (picked_index0),
        .picked_index1   (picked_index1),
        .refused         (refused),
        .enable          (enable)
    );

    // INJECTION STREAM
    nsu_injection_buffer u_injection_buffer (
        .clk             (clk),
        .rst_n           (rst_sync_n),
        .scan_en         (scan_en),
        .inj_valid       (inj_valid),
        .inj_load        (inj_load),
        .inj_data        (inj_data),
        .inj_ready       (inj_ready),
        .load_valid      (load_valid),
        .load_data       (load_data),
        .load_pop        (load_pop),
        .claim_step      (claim_step),
        .claim_discard   (claim_discard),
        .abort_step      (abort_step),
        .block_ready     (block_ready),
        .current_pop     (current_pop),
        .current_data    (current_data),
        .index_error     (index_error),
        .step_block_done ()
    );

    // STEP CONTROL
    nsu_step_control u_step_control (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .gate_state          (gate_state),
        .gate_strobe         (gate_strobe),
        .run                 (run),
        .scale_shift         (scale_shift),
        .base_state          (base_state),
        .enable              (enable),
        .state               (state),
        .busy                (busy),
        .loading             (loading),
        .step_started        (step_started),
        .deferred            (deferred),
        .overrun             (overrun),
        .singular            (singular),
        .aborted             (aborted),
        .step_read           (step_read),
        .step_read_index     (step_read_index),
        .step_read_data      (step_read_data),
        .picked_valid        (picked_valid),
        .picked_index0       (picked_index0),
        .picked_index1       (picked_index1),
        .load_valid          (load_valid),
        .load_data           (load_data),
        .load_pop            (load_pop),
        .claim_step          (claim_step),
        .claim_discard       (claim_discard),
        .abort_step          (abort_step),
        .block_ready         (block_ready),
        .current_pop         (current_pop),
        .current_data        (current_data),
        .r0                  (r0),
        .r1                  (r1),
        .closing0            (closing0),
        .closing1            (closing1),
        .ground0             (ground0),
        .ground1             (ground1),
        .second_event        (second_event),
        .correction_ready    (correction_ready),
        .correction_singular (correction_singular),
        .inverse             (inverse),
        .column_read         (column_read),
        .column_read_address (column_read_address),
        .column_read_data    (column_read_data),
        .last_beat           (last_beat),
        .command_valid       (command_valid),
        .command_op          (command_op),
        .command_index       (command_index),
        .command_data        (command_data),
        .pull_kind           (pull_kind),
        .pull_address        (pull_address)
    );

    // CORRECTION
    nsu_correction u_correction (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .scan_en      (scan_en),
        .row_valid    (matrix_row),
        .row_slot     (matrix_row_slot),
        .row_data     (return_data),
        .r0           (r0),
        .r1           (r1),
        .closing0     (closing0),
        .closing1     (closing1),
        .ground0      (ground0),
        .ground1      (ground1),
        .second_event (second_event),
        .saturated    (correction_saturated),
        .ready        (correction_ready),
        .singular     (correction_singular),
        .inverse      (inverse)
    );

    // BROADCAST
    nsu_broadcast u_broadcast (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .command_valid (command_valid),
        .command_op    (command_op),
        .command_index (command_index),
        .command_data  (command_data),
        .bcast_valid   (bcast_valid),
        .bcast_command (bcast_command),
        .bcast_index   (bcast_index),
        .bcast_data    (bcast_data)
    );

    // PARTITIONS
    nsu_partition u_partition0 (
        .clk           (clk),
        .rst_n         (partition_rst_n[0]),
        .partition_id  (2'd0),
        .bcast_valid   (bcast_valid[0]),
        .bcast_command (bcast_command[0]),
        .bcast_index   (bcast_index[0]),
        .bcast_data    (bcast_data[0]),
        .ret_valid     (ret_valid[0]),
        .ret_data      (ret_data[0]),
        .ret_flags     (ret_flags[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2:0]),
        .scan_out      (scan_out[2:0])
    );

    nsu_partition u_partition1 (
        .clk           (clk),
        .rst_n         (partition_rst_n[1]),
        .partition_id  (2'd1),
        .bcast_valid   (bcast_valid[1]),
        .bcast_command (bcast_command[1]),
        .bcast_index   (bcast_index[1]),
        .bcast_data    (bcast_data[1]),
        .ret_valid     (ret_valid[1]),
        .ret_data      (ret_data[1]),
        .ret_flags     (ret_flags[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:3]),
        .scan_out      (scan_out[5:3])
    );

    nsu_partition u_partition2 (
        .clk           (clk),
        .rst_n         (partition_rst_n[2]),
        .partition_id  (2'd2),
        .bcast_valid   (bcast_valid[2]),
        .bcast_command (bcast_command[2]),
        .bcast_index   (bcast_index[2]),
        .bcast_data    (bcast_data[2]),
        .ret_valid     (ret_valid[2]),
        .ret_data      (ret_data[2]),
        .ret_flags     (ret_flags[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[8:6]),
        .scan_out      (scan_out[8:6])
    );

    nsu_partition u_partition3 (
        .clk           (clk),
        .rst_n         (partition_rst_n[3]),
        .partition_id  (2'd3),
        .bcast_valid   (bcast_valid[3]),
        .bcast_command (bcast_command[3]),
        .bcast_index   (bcast_index[3]),
        .bcast_data    (bcast_data[3]),
        .ret_valid     (ret_valid[3]),
        .ret_data      (ret_data[3]),
        .ret_flags     (ret_flags[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:9]),
        .scan_out      (scan_out[11:9])
    );

    // The top's own chains are inserted by the flow
    assign scan_out[15:12] = 4'b0000;

    // RETURN PATH
    nsu_return_merge u_return_merge (
        .clk                  (clk),
        .rst_n                (rst_sync_n),
        .scan_en              (scan_en),
        .ret_valid            (ret_valid),
        .ret_data             (ret_data),
        .ret_flags            (ret_flags),
        .command_valid        (command_valid),
        .pull_kind            (pull_kind),
        .pull_address         (pull_address),
        .return_data          (return_data),
        .matrix_row           (matrix_row),
        .matrix_row_slot      (matrix_row_slot),
        .column_write         (column_write),
        .column_write_address (column_write_address),
        .voltage_valid        (voltage_valid),
        .saturated            (lane_saturated)
    );

    nsu_column_store u_column_store (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .write         (column_write),
        .write_address (column_write_address),
        .write_data    (return_data),
        .read          (column_read),
        .read_address  (column_read_address),
        .read_data     (column_read_data)
    );

    nsu_voltage_output u_voltage_output (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .scan_en    (scan_en),
        .beat_valid (voltage_valid),
        .beat_data  (return_data[47:0]),
        .volt_valid (volt_valid),
        .volt_data  (volt_data),
        .last_beat  (last_beat)
    );

endmodule
