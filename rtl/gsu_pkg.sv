// Sucrose-GSU shared constants

package gsu_pkg;

  // slice queue, accepted range 6 to 12
  localparam int QUEUE_DEPTH = 12;

  // result buffer entries per slice at the merge
  localparam int RESULT_DEPTH = 4;

  // slice array
  localparam int ROWS = 2;
  localparam int COLUMNS = 4;
  localparam int SLICES = ROWS * COLUMNS;

  // ingress row lane
  localparam int LANES = 4;
  localparam int LANE_BITS = 160;
  localparam int VALUE_BITS = 128;
  localparam int GROUP_BITS = 12;
  localparam int TAG_BITS = 18;

  // slice row lane: value, record, rescale code, flush command
  localparam int RECORD_BITS = 9;
  localparam int ROW_BITS = 140;
  localparam int ROW_RECORD_LSB = 128;
  localparam int ROW_RESCALE_LSB = 137;
  localparam int ROW_FLUSH_BIT = 139;

  // result lane
  localparam int RESULT_BITS = 64;

  // record arithmetic
  localparam int SUM_BITS = 144;
  localparam int CHUNKS = 9;
  localparam int CHUNK_BITS = 16;
  localparam int COUNT_BITS = 32;

  // aggregate codes
  localparam logic [1:0] AGGREGATE_SUM = 2'd0;
  localparam logic [1:0] AGGREGATE_COUNT = 2'd1;
  localparam logic [1:0] AGGREGATE_AVG = 2'd2;

endpackage
