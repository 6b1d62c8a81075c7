// Broadcast register stations, one opposite the pins of each partition.
module nsu_broadcast
    import nsu_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        command_valid,
    input  logic [3:0]                  command_op,
    input  logic [9:0]                  command_index,
    input  logic [63:0]                 command_data,

    output logic [PARTITIONS-1:0]       bcast_valid,
    output logic [PARTITIONS-1:0][3:0]  bcast_command,
    output logic [PARTITIONS-1:0][9:0]  bcast_index,
    output logic [PARTITIONS-1:0][63:0] bcast_data
);

    for (genvar p = 0; p < PARTITIONS; p++) begin : gen_station
        logic        station_clk;
        logic        valid_q;
        logic [3:0]  command_q;
        logic [9:0]  index_q;
        logic [63:0] data_q;

        // The station clock runs while a command is valid and once more to clear the valid bit. Clocking
        // the valid bit from its own station also keeps synthesis from merging the four stations into one.
        nsu_clock_gate u_station_gate (
            .clk         (clk),
            .enable      (command_valid | valid_q),
            .scan_enable (scan_en),
            .gated_clk   (station_clk)
        );

        always_ff @(posedge station_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_q <= 1'b0;
                command_q <= '0;
                index_q <= '0;
                data_q <= '0;
            end else begin
                valid_q <= command_valid;
                command_q <= command_op;
                index_q <= command_index;
                data_q <= command_data;
            end
        end

        assign bcast_valid[p] = valid_q;
        assign bcast_command[p] = command_q;
        assign bcast_index[p] = index_q;
        assign bcast_data[p] = data_q;
    end

endmodule
