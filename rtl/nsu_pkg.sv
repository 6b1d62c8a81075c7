// Shared sizes, broadcast op codes, pipeline lengths and return tags.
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
  localparam int PULL_LATENCY = 2;               // PULL sampled to ret_valid sampled at the partition output pins
  localparam int GATHER_CYCLES = 2 * ROWS_PER_LANE + 3;    // GATHER to the first row PULL
  localparam int SCALING_CYCLES = 4 * ROWS_PER_LANE;       // INVERSE beat 1 to the first COLUMN
  localparam int COLUMN_SPACING = 2 * ROWS_PER_LANE;
  localparam int SWEEP_DRAIN = 2 * ROWS_PER_LANE + 4;      // last COLUMN to SWAP
  localparam int SWAP_CYCLES = 1;                // SWAP to the first CURRENT
  localparam int CURRENT_SPACING = ROWS_PER_LANE;
  localparam int SOLVE_DRAIN = 8;                // last CURRENT to SCALE
  localparam int SCALE_CYCLES = ROWS_PER_LANE + 1;         // SCALE to the first voltage PULL
  localparam int LOAD_DRAIN = 1;                 // last LOAD to any read of the lane SRAM

  // TOP PIPELINE LENGTHS
  // Edges from the step control's command register to the partition pins and back to the return merge.
  localparam int BROADCAST_LATENCY = 2;          // station opposite the partition, partition input register
  localparam int PULL_ROUND_TRIP = BROADCAST_LATENCY + PULL_LATENCY + 1;   // and the return station
  localparam int RETURN_LATENCY = PULL_ROUND_TRIP + 1;    // and the merge register, to the routed beat
  localparam int DESCRIPTOR_READ_LATENCY = 2;    // step read to its data, as in the descriptor store
  localparam int COLUMN_READ_LATENCY = 3;        // request register, SRAM, read data register
  localparam int MULTIPLIER_STAGES = 3;          // operands, carry-save, product
  localparam int RECIPROCAL_CYCLES = 24;         // one quotient bit per cycle

  // RETURN TAGS
  // Kind of a PULL, sent with the command and delayed to the return stations
  localparam logic [1:0] PULL_NONE = 2'd0;
  localparam logic [1:0] PULL_MATRIX_ROW = 2'd1;  // address is the slot: a0, b0, a1, b1
  localparam logic [1:0] PULL_COLUMN_ROW = 2'd2;  // address is the row
  localparam logic [1:0] PULL_VOLTAGE = 2'd3;     // address is the pair

endpackage
