// Shared sizes, broadcast op codes and partition pipeline lengths.
package nsu_pkg;

  // SIZES
  parameter int LANES = 2;                       // 1 or 2; the step bound needs 2
  localparam int NODES = 32;
  localparam int PARTITIONS = 4;
  localparam int ROWS_PER_PARTITION = 8;
  localparam int ROWS_PER_LANE = ROWS_PER_PARTITION / LANES;
  localparam int LANE_WORDS = 2 * ROWS_PER_LANE * NODES;

  // BROADCAST OP CODES
  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_GATHER = 4'd2;
  localparam logic [3:0] OP_PULL = 4'd3;
  localparam logic [3:0] OP_INVERSE = 4'd4;
  localparam logic [3:0] OP_COLUMN = 4'd5;
  localparam logic [3:0] OP_CURRENT = 4'd6;
  localparam logic [3:0] OP_SWAP = 4'd7;
  localparam logic [3:0] OP_SCALE = 4'd8;

  // PARTITION PIPELINE LENGTHS
  // Cycles between the edge that samples a command at the partition pins and the edge that may sample the next one.
  localparam int PULL_LATENCY = 3;               // PULL sampled to ret_valid sampled at the partition output pins
  localparam int GATHER_CYCLES = 14;             // GATHER to the first row PULL
  localparam int SCALING_CYCLES = 24;            // INVERSE beat 1 to the first COLUMN
  localparam int COLUMN_SPACING = 2 * ROWS_PER_LANE;
  localparam int SWEEP_DRAIN = 10;               // last COLUMN to SWAP
  localparam int SWAP_CYCLES = 2;                // SWAP to the first CURRENT
  localparam int CURRENT_SPACING = ROWS_PER_LANE;
  localparam int SOLVE_DRAIN = 10;               // last CURRENT to SCALE
  localparam int SCALE_CYCLES = 6;               // SCALE to the first voltage PULL
  localparam int LOAD_DRAIN = 2;                 // last LOAD to any read of the lane SRAM

endpackage
