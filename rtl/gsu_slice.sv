// Group-sum slice

module gsu_slice
  import gsu_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,

  // rows from the west: lane 0 for this slice, lanes 1 to 3 pass east
  input  logic [LANES-1:0]              west_row_valid,
  input  logic [LANES*ROW_BITS-1:0]     west_row_data,
  output logic [LANES-1:0]              west_credit,

  // results toward the merge: lane 0 from this slice, lanes 1 to 3 from the east
  output logic [LANES-1:0]              west_res_valid,
  output logic [LANES-1:0]              west_res_last,
  output logic [LANES*RESULT_BITS-1:0]  west_res_data,
  input  logic [LANES-1:0]              west_res_credit,

  // feedthrough to the next column
  output logic [LANES-2:0]              east_row_valid,
  output logic [(LANES-1)*ROW_BITS-1:0] east_row_data,
  input  logic [LANES-2:0]              east_credit,
  input  logic [LANES-2:0]              east_res_valid,
  input  logic [LANES-2:0]              east_res_last,
  input  logic [(LANES-1)*RESULT_BITS-1:0] east_res_data,
  output logic [LANES-2:0]              east_res_credit
);

endmodule
