// Packet decoder

module top_decoder
  import gsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,

  // beats from the ingress
  input  logic                                  beat_valid,
  output logic                                  beat_ready,
  input  logic [LANES*LANE_BITS-1:0]            beat_data,
  input  logic [LANES:0]                        beat_user,

  // beat toward the router
  output logic                                  route_valid,
  input  logic                                  route_accept,
  output logic [LANES-1:0][ROW_BITS-1:0]        route_data,
  output logic [SLICES-1:0][LANES-1:0]          route_need,
  output logic [SLICES-1:0][LANES-1:0][LANES-1:0] route_select,

  // settings of the query being closed
  output logic [TAG_BITS-1:0]                   close_tag,
  output logic [1:0]                            close_aggregate,
  output logic [COUNT_BITS-1:0]                 close_dropped,
  input  logic                                  trailer_sent
);

  localparam int TAG_LSB = LANE_BITS - TAG_BITS;
  localparam int RESCALE_LSB = VALUE_BITS + GROUP_BITS;

  logic                                   query_open;
  logic [TAG_BITS-1:0]                    open_tag;
  logic [1:0]                             open_aggregate;
  logic [COUNT_BITS-1:0]                  dropped;
  logic                                   waiting;
  logic                                   trailer_seen;

  logic [LANES-1:0][LANE_BITS-1:0]        lane;
  logic [LANES-1:0]                       row_present;
  logic [LANES-1:0]                       row_accepted;
  logic [LANES-1:0]                       row_dropped;
  logic [2:0]                             dropped_rows;
  logic [2:0]                             dropped_pending;
  logic                                   dropped_saturated;
  logic                                   closing;
  logic [COUNT_BITS:0]                    dropped_sum;

  logic                                   configuration;
  logic                                   config_flush;
  logic [1:0]                             config_aggregate;
  logic [TAG_BITS-1:0]                    config_tag;
  logic                                   close;
  logic                                   take;
  logic                                   route_load;
  logic                                   route_clock;

  logic [SLICES-1:0][LANES-1:0]           slice_mask;
  logic [SLICES-1:0][LANES:0][2:0]        rank_before;
  logic [SLICES-1:0][LANES-1:0]           need_rank;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0] select_rank;
  logic [SLICES-1:0][LANES-1:0]           need_next;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0] select_next;
  logic [LANES-1:0][ROW_BITS-1:0]         data_next;

  // Split the beat into lanes
  assign lane = beat_data;

  // Check tags
  for (genvar k = 0; k < LANES; k++) begin : g_tag
    assign row_present[k] = beat_user[k+1] & !beat_user[0];
    assign row_accepted[k] = row_present[k] & query_open & (lane[k][LANE_BITS-1:TAG_LSB] == open_tag);
    assign row_dropped[k] = row_present[k] & !row_accepted[k];
  end

  // Count dropped rows
  // The rows dropped by a beat are added one cycle later, and a carry out of the
  // count sets a sticky flag instead of clamping it, which keeps the tag compare,
  // the beat decision and the clamp off the 32-bit add.
  always_comb begin
    dropped_rows = 3'd0;
    for (int k = 0; k < LANES; k++) begin
      dropped_rows = dropped_rows + {2'd0, row_dropped[k]};
    end
    dropped_sum = {1'b0, dropped} + {{(COUNT_BITS-2){1'b0}}, dropped_pending};
  end

  // Decode a configuration beat
  assign configuration = beat_user[0];
  assign config_flush = lane[0][8];
  assign config_aggregate = (lane[0][7:6] == 2'd3) ? AGGREGATE_SUM : lane[0][7:6];
  assign config_tag = lane[0][LANE_BITS-1:TAG_LSB];

  // Close on a flush, or on an open while a query is open
  assign close = configuration & (config_flush | query_open);

  // Take a beat only when the router register is free
  assign beat_ready = !waiting & (!route_valid | route_accept);
  assign take = beat_valid & beat_ready;
  assign route_load = take & (close | (|row_accepted));

  // Rank the rows of each slice in lane order
  // A row of rank r can only come from lane r or above, so only those select bits
  // are formed and the others stay constant.
  for (genvar s = 0; s < SLICES; s++) begin : g_rank
    assign rank_before[s][0] = 3'd0;

    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign slice_mask[s][k] = row_accepted[k] & (lane[k][VALUE_BITS+2:VALUE_BITS] == 3'(s));
      assign rank_before[s][k+1] = rank_before[s][k] + {2'd0, slice_mask[s][k]};

      for (genvar r = 0; r < LANES; r++) begin : g_select
        if (r <= k) begin : g_formed
          assign select_rank[s][r][k] = slice_mask[s][k] & (rank_before[s][k] == 3'(r));
        end
        else begin : g_constant
          assign select_rank[s][r][k] = 1'b0;
        end
      end
    end

    for (genvar r = 0; r < LANES; r++) begin : g_need
      assign need_rank[s][r] = rank_before[s][LANES] > 3'(r);
    end
  end

  // Send a flush command on lane 0 of every slice on a close
  assign need_next = close ? {SLICES{4'b0001}} : need_rank;
  assign select_next = close ? {SLICES{16'h0001}} : select_rank;

  // Form the slice rows, with the flush command on lane 0 of a close
  for (genvar k = 0; k < LANES; k++) begin : g_row
    logic [ROW_BITS-1:0] row;

    assign row[VALUE_BITS-1:0] = lane[k][VALUE_BITS-1:0];
    assign row[ROW_RECORD_LSB +: RECORD_BITS] = lane[k][VALUE_BITS+3 +: RECORD_BITS];
    assign row[ROW_RESCALE_LSB +: 2] = lane[k][RESCALE_LSB +: 2];
    assign row[ROW_FLUSH_BIT] = 1'b0;

    if (k == 0) begin : g_flush
      assign data_next[k] = close ? {1'b1, {(ROW_BITS-1){1'b0}}} : row;
    end
    else begin : g_plain
      assign data_next[k] = row;
    end
  end

  // Router register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      route_valid <= 1'b0;
    end else if (route_load) begin
      route_valid <= 1'b1;
    end else if (route_accept) begin
      route_valid <= 1'b0;
    end
  end

  clock_gate u_route_gate (
    .clk        (clk),
    .enable     (route_load),
    .test_enable(scan_en),
    .gated_clock(route_clock)
  );

  always_ff @(posedge route_clock) begin
    route_data <= data_next;
    route_need <= need_next;
    route_select <= select_next;
  end

  // Query state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_open <= 1'b0;
      open_tag <= '0;
      open_aggregate <= AGGREGATE_SUM;
      dropped <= '0;
      dropped_pending <= 3'd0;
      dropped_saturated <= 1'b0;
      closing <= 1'b0;
      waiting <= 1'b0;
      trailer_seen <= 1'b0;
      close_tag <= '0;
      close_aggregate <= AGGREGATE_SUM;
      close_dropped <= '0;
    end else begin
      trailer_seen <= trailer_sent;

      if (trailer_seen) begin
        waiting <= 1'b0;
      end

      // Latch the dropped count one cycle after the close
      // The close cycle still adds the rows of the beat before it. No beat is taken
      // while the decoder waits for the trailer, so the count is final by then, and the
      // trailer reads it only after every slice has swept its records.
      dropped_pending <= take ? dropped_rows : 3'd0;
      closing <= take & close;
      if (closing) begin
        close_dropped <= dropped_saturated ? {COUNT_BITS{1'b1}} : dropped;
        dropped <= '0;
        dropped_saturated <= 1'b0;
      end else begin
        dropped <= dropped_sum[COUNT_BITS-1:0];
        dropped_saturated <= dropped_saturated | dropped_sum[COUNT_BITS];
      end

      if (take & close) begin
        close_tag <= query_open ? open_tag : config_tag;
        close_aggregate <= query_open ? open_aggregate : AGGREGATE_SUM;
        waiting <= 1'b1;
      end

      if (take & configuration) begin
        query_open <= !config_flush;
      end

      if (take & configuration & !config_flush) begin
        open_tag <= config_tag;
        open_aggregate <= config_aggregate;
      end
    end
  end

endmodule
