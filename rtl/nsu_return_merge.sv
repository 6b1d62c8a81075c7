// Return register stations, the registered merge of the four return buses and the routing of returned beats.
module nsu_return_merge
    import nsu_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic [PARTITIONS-1:0]       ret_valid,
    input  logic [PARTITIONS-1:0][63:0] ret_data,
    input  logic [PARTITIONS-1:0][3:0]  ret_flags,

    input  logic                        command_valid,
    input  logic [1:0]                  pull_kind,
    input  logic [4:0]                  pull_address,

    output logic [63:0]                 return_data,     // merged beat, a row of C or a voltage pair
    output logic                        matrix_row,
    output logic [1:0]                  matrix_row_slot, // a0, b0, a1, b1
    output logic                        column_write,
    output logic [4:0]                  column_write_address,
    output logic                        voltage_valid,

    output logic                        saturated        // pulse, a lane flag came back
);

    localparam int TAG_STAGES = RETURN_LATENCY - 1;    // the merge register is the last stage

    logic [TAG_STAGES-1:0][1:0]      tag_kind_q;
    logic [TAG_STAGES-1:0][4:0]      tag_address_q;
    logic [1:0]                      tag_kind;
    logic [4:0]                      tag_address;

    logic [PARTITIONS-1:0]           valid_q;
    logic [PARTITIONS-1:0][63:0]     data_q;
    logic [PARTITIONS-1:0][1:0]      flags_q;

    logic                            merged_valid;
    logic [63:0]                     merged_data;
    logic [1:0]                      merged_flags;

    logic                            merge_clk;
    logic [63:0]                     merged_data_q;
    logic [4:0]                      merged_address_q;
    logic                            matrix_row_q;
    logic                            column_write_q;
    logic                            voltage_valid_q;

    // TAGS
    // A PULL is answered a fixed number of cycles after it leaves the command register, so its tag follows it
    // to the stations and enters the merge register with its beat
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_kind_q <= '0;
            tag_address_q <= '0;
        end else begin
            tag_kind_q <= {tag_kind_q[TAG_STAGES-2:0], command_valid ? pull_kind : PULL_NONE};
            tag_address_q <= {tag_address_q[TAG_STAGES-2:0], pull_address};
        end
    end

    assign tag_kind = tag_kind_q[TAG_STAGES-1];
    assign tag_address = tag_address_q[TAG_STAGES-1];

    // STATIONS
    for (genvar p = 0; p < PARTITIONS; p++) begin : gen_station
        logic        station_clk;
        logic        station_valid_q;
        logic [63:0] station_data_q;
        logic [1:0]  station_flags_q;

        nsu_clock_gate u_station_gate (
            .clk         (clk),
            .enable      (ret_valid[p]),
            .scan_enable (scan_en),
            .gated_clk   (station_clk)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                station_valid_q <= 1'b0;
            end else begin
                station_valid_q <= ret_valid[p];
            end
        end

        always_ff @(posedge station_clk or negedge rst_n) begin
            if (!rst_n) begin
                station_data_q <= '0;
                station_flags_q <= '0;
            end else begin
                station_data_q <= ret_data[p];
                station_flags_q <= ret_flags[p][1:0];
            end
        end

        assign valid_q[p] = station_valid_q;
        assign data_q[p] = station_data_q;
        assign flags_q[p] = station_flags_q;
    end

    // MERGE
    // Only the owning partition answers a PULL, so the valid beats are ORed
    always_comb begin
        merged_valid = 1'b0;
        merged_data = '0;
        merged_flags = '0;
        for (int p = 0; p < PARTITIONS; p++) begin
            merged_valid = merged_valid | valid_q[p];
            merged_data = merged_data | (valid_q[p] ? data_q[p] : 64'd0);
            merged_flags = merged_flags | (valid_q[p] ? flags_q[p] : 2'd0);
        end
    end

    // MERGE REGISTER
    // The merged beat is registered with its decoded tag, so that the path from the farthest station ends
    // here and not in the correction's operand select or the clock gates of the beat's users
    nsu_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (merged_valid),
        .scan_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            matrix_row_q <= 1'b0;
            column_write_q <= 1'b0;
            voltage_valid_q <= 1'b0;
            saturated <= 1'b0;
        end else begin
            matrix_row_q <= merged_valid && (tag_kind == PULL_MATRIX_ROW);
            column_write_q <= merged_valid && (tag_kind == PULL_COLUMN_ROW);
            voltage_valid_q <= merged_valid && (tag_kind == PULL_VOLTAGE);
            saturated <= merged_valid & |merged_flags;
        end
    end

    always_ff @(posedge merge_clk or negedge rst_n) begin
        if (!rst_n) begin
            merged_data_q <= '0;
            merged_address_q <= '0;
        end else begin
            merged_data_q <= merged_data;
            merged_address_q <= tag_address;
        end
    end

    // ROUTING
    assign return_data = merged_data_q;
    assign matrix_row = matrix_row_q;
    assign matrix_row_slot = merged_address_q[1:0];
    assign column_write = column_write_q;
    assign column_write_address = merged_address_q;
    assign voltage_valid = voltage_valid_q;

endmodule
