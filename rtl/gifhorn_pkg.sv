// Gifhorn-PDB shared constants

`ifndef GIFHORN_LANES
`define GIFHORN_LANES 2
`endif

package gifhorn_pkg;

  // sizing parameter: lanes per partition
  localparam int LANES = `GIFHORN_LANES;

  localparam int PARTITIONS = 4;
  localparam int CHANNELS_PER_PARTITION = 2 * LANES;
  localparam int SERVED_CHANNELS = PARTITIONS * CHANNELS_PER_PARTITION;

  localparam int SF_MIN = 5;
  localparam int SF_MAX = 9;
  localparam int SF_COUNT = SF_MAX - SF_MIN + 1;

  // configuration register addresses
  localparam logic [7:0] REG_SF_ENABLE = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATUS_REQUEST = 8'h03;
  localparam logic [7:0] REG_CHANNEL_ENABLE = 8'h04;

  localparam logic [4:0] SF_ENABLE_RESET = 5'h1f;
  localparam logic [7:0] THRESHOLD_RESET = 8'h40;

  // report kinds
  localparam logic [1:0] REPORT_PREAMBLE = 2'd0;
  localparam logic [1:0] REPORT_STATUS = 2'd1;

  localparam logic [31:0] IDCODE = 32'h16db0001;

  // lane operations
  localparam logic [1:0] OP_DECHIRP = 2'd0;
  localparam logic [1:0] OP_BUTTERFLY = 2'd1;
  localparam logic [1:0] OP_READOUT = 2'd2;

  // cycles from a write's issue until a read of its address may issue
  localparam int LOOP_CYCLES = 9;

  localparam int SAMPLE_FIFO_DEPTH = 8;

endpackage
