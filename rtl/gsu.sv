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

  logic                                           slice_reset_n;
  logic                                           top_reset_n;
  logic                                           port_enable;

  logic                                           beat_valid;
  logic                                           beat_ready;
  logic [LANES*LANE_BITS-1:0]                     beat_data;
  logic [LANES:0]                                 beat_user;

  logic                                           route_valid;
  logic                                           route_accept;
  logic [LANES-1:0][ROW_BITS-1:0]                 route_data;
  logic [SLICES-1:0][LANES-1:0]                   route_need;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0]        route_select;

  logic [TAG_BITS-1:0]                            close_tag;
  logic [1:0]                                     close_aggregate;
  logic [COUNT_BITS-1:0]                          close_dropped;
  logic                                           trailer_sent;

  logic [SLICES-1:0]                              router_credit;
  logic [SLICES-1:0]                              router_valid;
  logic [SLICES-1:0][ROW_BITS-1:0]                router_data;

  logic [SLICES-1:0]                              merge_valid;
  logic [SLICES-1:0]                              merge_last;
  logic [SLICES-1:0][RESULT_BITS-1:0]             merge_data;
  logic [SLICES-1:0]                              merge_credit;

  logic                                           divide_start;
  logic [SUM_BITS-1:0]                            divide_sum;
  logic [COUNT_BITS-1:0]                          divide_count;
  logic                                           divide_busy;
  logic [VALUE_BITS-1:0]                          quotient;
  logic                                           quotient_overflow;

  logic                                           result_valid;
  logic                                           result_ready;
  logic                                           result_last;
  logic [RESULT_BITS-1:0]                         result_data;

  wire  [LANES-1:0]                               slice_west_row_valid  [SLICES];
  wire  [LANES*ROW_BITS-1:0]                      slice_west_row_data   [SLICES];
  wire  [LANES-1:0]                               slice_west_credit     [SLICES];
  wire  [LANES-1:0]                               slice_west_res_valid  [SLICES];
  wire  [LANES-1:0]                               slice_west_res_last   [SLICES];
  wire  [LANES*RESULT_BITS-1:0]                   slice_west_res_data   [SLICES];
  wire  [LANES-1:0]                               slice_west_res_credit [SLICES];
  wire  [LANES-2:0]                               slice_east_row_valid  [SLICES];
  wire  [(LANES-1)*ROW_BITS-1:0]                  slice_east_row_data   [SLICES];
  wire  [LANES-2:0]                               slice_east_credit     [SLICES];
  wire  [LANES-2:0]                               slice_east_res_valid  [SLICES];
  wire  [LANES-2:0]                               slice_east_res_last   [SLICES];
  wire  [(LANES-1)*RESULT_BITS-1:0]               slice_east_res_data   [SLICES];
  wire  [LANES-2:0]                               slice_east_res_credit [SLICES];

  // Reset stages
  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_reset_n(slice_reset_n),
    .top_reset_n  (top_reset_n),
    .port_enable  (port_enable)
  );

  // Ingress register slice
  top_register_slice #(
    .WIDTH(LANES * LANE_BITS + LANES + 1)
  ) u_ingress (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .enable   (port_enable),
    .in_valid (s_axis_tvalid),
    .in_ready (s_axis_tready),
    .in_data  ({s_axis_tuser, s_axis_tdata}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_user, beat_data})
  );

  // Packet decoder
  top_decoder u_decoder (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_user      (beat_user),
    .route_valid    (route_valid),
    .route_accept   (route_accept),
    .route_data     (route_data),
    .route_need     (route_need),
    .route_select   (route_select),
    .close_tag      (close_tag),
    .close_aggregate(close_aggregate),
    .close_dropped  (close_dropped),
    .trailer_sent   (trailer_sent)
  );

  // Row router
  top_router u_router (
    .clk         (clk),
    .reset_n     (top_reset_n),
    .scan_en     (scan_en),
    .route_valid (route_valid),
    .route_accept(route_accept),
    .route_data  (route_data),
    .route_need  (route_need),
    .route_select(route_select),
    .credit      (router_credit),
    .row_valid   (router_valid),
    .row_data    (router_data)
  );

  // Result merge
  top_merge u_merge (
    .clk              (clk),
    .reset_n          (top_reset_n),
    .scan_en          (scan_en),
    .result_valid     (merge_valid),
    .result_last      (merge_last),
    .result_data      (merge_data),
    .result_credit    (merge_credit),
    .close_tag        (close_tag),
    .close_aggregate  (close_aggregate),
    .close_dropped    (close_dropped),
    .divide_start     (divide_start),
    .divide_sum       (divide_sum),
    .divide_count     (divide_count),
    .divide_busy      (divide_busy),
    .quotient         (quotient),
    .quotient_overflow(quotient_overflow),
    .out_valid        (result_valid),
    .out_ready        (result_ready),
    .out_last         (result_last),
    .out_data         (result_data)
  );

  // Average divider
  top_divider u_divider (
    .clk              (clk),
    .reset_n          (top_reset_n),
    .start            (divide_start),
    .sum              (divide_sum),
    .count            (divide_count),
    .busy             (divide_busy),
    .quotient         (quotient),
    .quotient_overflow(quotient_overflow)
  );

  // Egress register slice
  top_register_slice #(
    .WIDTH(RESULT_BITS + 1),
    .CLEAR_ON_RESET(1'b1)
  ) u_egress (
    .clk      (clk),
    .reset_n  (top_reset_n),
    .scan_en  (scan_en),
    .enable   (1'b1),
    .in_valid (result_valid),
    .in_ready (result_ready),
    .in_data  ({result_last, result_data}),
    .out_valid(m_axis_tvalid),
    .out_ready(m_axis_tready),
    .out_data ({m_axis_tlast, m_axis_tdata})
  );

  // Flag the trailer leaving the egress
  assign trailer_sent = m_axis_tvalid & m_axis_tready & m_axis_tlast;

  // Connect the slice array
  // Router lane j of row R enters column 0 on west lane j and reaches column j after
  // one feedthrough station per column. Lanes that no column uses are tied low here.
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
      localparam int S = r * COLUMNS + c;

      for (genvar j = 0; j < LANES; j++) begin : gen_west
        if (c == 0) begin : gen_strip
          assign slice_west_row_valid[S][j] = router_valid[r * COLUMNS + j];
          assign slice_west_row_data[S][j*ROW_BITS +: ROW_BITS] = router_data[r * COLUMNS + j];
          assign slice_west_res_credit[S][j] = merge_credit[r * COLUMNS + j];
          assign router_credit[r * COLUMNS + j] = slice_west_credit[S][j];
          assign merge_valid[r * COLUMNS + j] = slice_west_res_valid[S][j];
          assign merge_last[r * COLUMNS + j] = slice_west_res_last[S][j];
          assign merge_data[r * COLUMNS + j] = slice_west_res_data[S][j*RESULT_BITS +: RESULT_BITS];
        end else if (j < LANES - c) begin : gen_used
          assign slice_west_row_valid[S][j] = slice_east_row_valid[S-1][j];
          assign slice_west_row_data[S][j*ROW_BITS +: ROW_BITS] = slice_east_row_data[S-1][j*ROW_BITS +: ROW_BITS];
          assign slice_west_res_credit[S][j] = slice_east_res_credit[S-1][j];
        end else begin : gen_unused
          assign slice_west_row_valid[S][j] = 1'b0;
          assign slice_west_row_data[S][j*ROW_BITS +: ROW_BITS] = '0;
          assign slice_west_res_credit[S][j] = 1'b0;
        end
      end

      for (genvar j = 0; j < LANES - 1; j++) begin : gen_east
        if (j < LANES - 1 - c) begin : gen_used
          assign slice_east_credit[S][j] = slice_west_credit[S+1][j];
          assign slice_east_res_valid[S][j] = slice_west_res_valid[S+1][j];
          assign slice_east_res_last[S][j] = slice_west_res_last[S+1][j];
          assign slice_east_res_data[S][j*RESULT_BITS +: RESULT_BITS] = slice_west_res_data[S+1][j*RESULT_BITS +: RESULT_BITS];
        end else begin : gen_unused
          assign slice_east_credit[S][j] = 1'b0;
          assign slice_east_res_valid[S][j] = 1'b0;
          assign slice_east_res_last[S][j] = 1'b0;
          assign slice_east_res_data[S][j*RESULT_BITS +: RESULT_BITS] = '0;
        end
      end
    end
  end

  // Slices, row 0 south and row 1 north
  gsu_slice u_slice_r0_c0 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .west_row_valid (slice_west_row_valid[0]),
    .west_row_data  (slice_west_row_data[0]),
    .west_credit    (slice_west_credit[0]),
    .west_res_valid (slice_west_res_valid[0]),
    .west_res_last  (slice_west_res_last[0]),
    .west_res_data  (slice_west_res_data[0]),
    .west_res_credit(slice_west_res_credit[0]),
    .east_row_valid (slice_east_row_valid[0]),
    .east_row_data  (slice_east_row_data[0]),
    .east_credit    (slice_east_credit[0]),
    .east_res_valid (slice_east_res_valid[0]),
    .east_res_last  (slice_east_res_last[0]),
    .east_res_data  (slice_east_res_data[0]),
    .east_res_credit(slice_east_res_credit[0])
  );

  gsu_slice u_slice_r0_c1 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .west_row_valid (slice_west_row_valid[1]),
    .west_row_data  (slice_west_row_data[1]),
    .west_credit    (slice_west_credit[1]),
    .west_res_valid (slice_west_res_valid[1]),
    .west_res_last  (slice_west_res_last[1]),
    .west_res_data  (slice_west_res_data[1]),
    .west_res_credit(slice_west_res_credit[1]),
    .east_row_valid (slice_east_row_valid[1]),
    .east_row_data  (slice_east_row_data[1]),
    .east_credit    (slice_east_credit[1]),
    .east_res_valid (slice_east_res_valid[1]),
    .east_res_last  (slice_east_res_last[1]),
    .east_res_data  (slice_east_res_data[1]),
    .east_res_credit(slice_east_res_credit[1])
  );

  gsu_slice u_slice_r0_c2 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .west_row_valid (slice_west_row_valid[2]),
    .west_row_data  (slice_west_row_data[2]),
    .west_credit    (slice_west_credit[2]),
    .west_res_valid (slice_west_res_valid[2]),
    .west_res_last  (slice_west_res_last[2]),
    .west_res_data  (slice_west_res_data[2]),
    .west_res_credit(slice_west_res_credit[2]),
    .east_row_valid (slice_east_row_valid[2]),
    .east_row_data  (slice_east_row_data[2]),
    .east_credit    (slice_east_credit[2]),
    .east_res_valid (slice_east_res_valid[2]),
    .east_res_last  (slice_east_res_last[2]),
    .east_res_data  (slice_east_res_data[2]),
    .east_res_credit(slice_east_res_credit[2])
  );

  gsu_slice u_slice_r0_c3 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .west_row_valid (slice_west_row_valid[3]),
    .west_row_data  (slice_west_row_data[3]),
    .west_credit    (slice_west_credit[3]),
    .west_res_valid (slice_west_res_valid[3]),
    .west_res_last  (slice_west_res_last[3]),
    .west_res_data  (slice_west_res_data[3]),
    .west_res_credit(slice_west_res_credit[3]),
    .east_row_valid (slice_east_row_valid[3]),
    .east_row_data  (slice_east_row_data[3]),
    .east_credit    (slice_east_credit[3]),
    .east_res_valid (slice_east_res_valid[3]),
    .east_res_last  (slice_east_res_last[3]),
    .east_res_data  (slice_east_res_data[3]),
    .east_res_credit(slice_east_res_credit[3])
  );

  gsu_slice u_slice_r1_c0 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .west_row_valid (slice_west_row_valid[4]),
    .west_row_data  (slice_west_row_data[4]),
    .west_credit    (slice_west_credit[4]),
    .west_res_valid (slice_west_res_valid[4]),
    .west_res_last  (slice_west_res_last[4]),
    .west_res_data  (slice_west_res_data[4]),
    .west_res_credit(slice_west_res_credit[4]),
    .east_row_valid (slice_east_row_valid[4]),
    .east_row_data  (slice_east_row_data[4]),
    .east_credit    (slice_east_credit[4]),
    .east_res_valid (slice_east_res_valid[4]),
    .east_res_last  (slice_east_res_last[4]),
    .east_res_data  (slice_east_res_data[4]),
    .east_res_credit(slice_east_res_credit[4])
  );

  gsu_slice u_slice_r1_c1 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .west_row_valid (slice_west_row_valid[5]),
    .west_row_data  (slice_west_row_data[5]),
    .west_credit    (slice_west_credit[5]),
    .west_res_valid (slice_west_res_valid[5]),
    .west_res_last  (slice_west_res_last[5]),
    .west_res_data  (slice_west_res_data[5]),
    .west_res_credit(slice_west_res_credit[5]),
    .east_row_valid (slice_east_row_valid[5]),
    .east_row_data  (slice_east_row_data[5]),
    .east_credit    (slice_east_credit[5]),
    .east_res_valid (slice_east_res_valid[5]),
    .east_res_last  (slice_east_res_last[5]),
    .east_res_data  (slice_east_res_data[5]),
    .east_res_credit(slice_east_res_credit[5])
  );

  gsu_slice u_slice_r1_c2 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .west_row_valid (slice_west_row_valid[6]),
    .west_row_data  (slice_west_row_data[6]),
    .west_credit    (slice_west_credit[6]),
    .west_res_valid (slice_west_res_valid[6]),
    .west_res_last  (slice_west_res_last[6]),
    .west_res_data  (slice_west_res_data[6]),
    .west_res_credit(slice_west_res_credit[6]),
    .east_row_valid (slice_east_row_valid[6]),
    .east_row_data  (slice_east_row_data[6]),
    .east_credit    (slice_east_credit[6]),
    .east_res_valid (slice_east_res_valid[6]),
    .east_res_last  (slice_east_res_last[6]),
    .east_res_data  (slice_east_res_data[6]),
    .east_res_credit(slice_east_res_credit[6])
  );

  gsu_slice u_slice_r1_c3 (
    .clk            (clk),
    .rst_n          (slice_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .west_row_valid (slice_west_row_valid[7]),
    .west_row_data  (slice_west_row_data[7]),
    .west_credit    (slice_west_credit[7]),
    .west_res_valid (slice_west_res_valid[7]),
    .west_res_last  (slice_west_res_last[7]),
    .west_res_data  (slice_west_res_data[7]),
    .west_res_credit(slice_west_res_credit[7]),
    .east_row_valid (slice_east_row_valid[7]),
    .east_row_data  (slice_east_row_data[7]),
    .east_credit    (slice_east_credit[7]),
    .east_res_valid (slice_east_res_valid[7]),
    .east_res_last  (slice_east_res_last[7]),
    .east_res_data  (slice_east_res_data[7]),
    .east_res_credit(slice_east_res_credit[7])
  );

endmodule
