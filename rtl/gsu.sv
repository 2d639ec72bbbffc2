// Sucrose-GSU group-sum unit

module gsu
  import gsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,

  // rows and configuration from the scan-and-filter engine
  input  logic [LANES*LANE_BITS-1:0] s_axis_tdata,
  input  logic [LANES:0]             s_axis_tuser,
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,

  // results to the DMA engine
  output logic [RESULT_BITS-1:0]     m_axis_tdata,
  output logic                       m_axis_tlast,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready
);

endmodule
