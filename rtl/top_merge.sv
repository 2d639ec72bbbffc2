// Result merge

module top_merge
  import gsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  // slice result lanes
  input  logic [SLICES-1:0]                   result_valid,
  input  logic [SLICES-1:0]                   result_last,
  input  logic [SLICES-1:0][RESULT_BITS-1:0]  result_data,
  output logic [SLICES-1:0]                   result_credit,

  // settings of the query being closed
  input  logic [TAG_BITS-1:0]                 close_tag,
  input  logic [1:0]                          close_aggregate,
  input  logic [COUNT_BITS-1:0]               close_dropped,

  // divider
  output logic                                divide_start,
  output logic [SUM_BITS-1:0]                 divide_sum,
  output logic [COUNT_BITS-1:0]               divide_count,
  input  logic                                divide_busy,
  input  logic [VALUE_BITS-1:0]               quotient,
  input  logic                                quotient_overflow,

  // beats toward the egress
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic                                out_last,
  output logic [RESULT_BITS-1:0]              out_data
);

  localparam int GROUP_COUNT_BITS = 13;
  localparam int QUOTIENT_FLAG_BIT = 15;

  typedef enum logic [2:0] {
    SELECT,
    GROUP,
    DIVIDE,
    AVERAGE,
    TRAILER
  } state_t;

  state_t                            state;
  logic [2:0]                        current;
  logic [2:0]                        turn;
  logic [1:0]                        beat;
  logic [SLICES-1:0]                 last_seen;
  logic [GROUP_COUNT_BITS-1:0]       groups;
  logic [RESULT_BITS-1:0]            header;
  logic [RESULT_BITS-1:0]            sum_low;

  logic [SLICES-1:0][RESULT_BITS-1:0] head_data;
  logic [SLICES-1:0]                 pop;
  logic [SLICES-1:0]                 last_pop;
  logic [SLICES-1:0]                 ready_group;
  logic                              found;
  logic [2:0]                        pick;
  logic [RESULT_BITS-1:0]            group_beat;
  logic                              group_pop;
  logic                              final_beat;
  logic                              divide_group;

  // One buffer per slice
  for (genvar s = 0; s < SLICES; s++) begin : gen_buffer
    top_result_buffer u_buffer (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .in_valid   (result_valid[s]),
      .in_last    (result_last[s]),
      .in_data    (result_data[s]),
      .credit     (result_credit[s]),
      .pop        (pop[s]),
      .group_ready(ready_group[s]),
      .last_ready (last_pop[s]),
      .head_data  (head_data[s])
    );
  end

  // Pick slices in turn, starting after the last one served
  always_comb begin
    found = 1'b0;
    pick = turn;
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (ready_group[3'(turn + 3'(i))]) begin
        found = 1'b1;
        pick = 3'(turn + 3'(i));
      end
    end
  end

  // Current group beat with the slice index in the group bits
  always_comb begin
    group_beat = head_data[current];
    if (beat == 2'd0) begin
      group_beat[2:0] = current;
    end
  end

  // Beats toward the egress
  always_comb begin
    out_valid = 1'b0;
    out_last = 1'b0;
    out_data = group_beat;
    group_pop = 1'b0;
    case (state)
      GROUP: begin
        if (close_aggregate == AGGREGATE_AVG) begin
          group_pop = 1'b1;
        end else if (close_aggregate == AGGREGATE_COUNT && beat != 2'd0) begin
          group_pop = 1'b1;
        end else begin
          out_valid = 1'b1;
          group_pop = out_ready;
        end
      end
      AVERAGE: begin
        out_valid = 1'b1;
        if (beat == 2'd0) begin
          out_data = header;
          out_data[QUOTIENT_FLAG_BIT] = quotient_overflow;
        end else if (beat == 2'd1) begin
          out_data = quotient[RESULT_BITS-1:0];
        end else begin
          out_data = quotient[VALUE_BITS-1:RESULT_BITS];
        end
      end
      TRAILER: begin
        out_valid = 1'b1;
        out_last = 1'b1;
        out_data = {close_dropped, 1'b0, groups, close_tag};
      end
      default: begin
      end
    endcase
  end

  assign final_beat = beat == 2'd2;

  // Pop group beats and last beats
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pop[s] = last_pop[s] | (group_pop & (current == 3'(s)));
    end
  end

  // Start the divider on the last value beat of an average
  assign divide_group = (state == GROUP) & (close_aggregate == AGGREGATE_AVG);
  assign divide_start = divide_group & final_beat;
  assign divide_sum = {header[31:16], head_data[current], sum_low};
  assign divide_count = header[RESULT_BITS-1:32];

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SELECT;
      current <= 3'd0;
      turn <= 3'd0;
      beat <= 2'd0;
      last_seen <= '0;
      groups <= '0;
    end else begin
      last_seen <= last_seen | last_pop;

      case (state)
        SELECT: begin
          beat <= 2'd0;
          if (found) begin
            state <= GROUP;
            current <= pick;
            turn <= pick + 3'd1;
          end else if (&last_seen) begin
            state <= TRAILER;
          end
        end
        GROUP: begin
          if (group_pop) begin
            beat <= beat + 2'd1;
            if (beat == 2'd0) begin
              groups <= groups + 1'b1;
            end
            if (final_beat) begin
              beat <= 2'd0;
              if (close_aggregate == AGGREGATE_AVG) begin
                state <= DIVIDE;
              end else begin
                state <= SELECT;
              end
            end
          end
        end
        DIVIDE: begin
          if (!divide_busy) begin
            state <= AVERAGE;
          end
        end
        AVERAGE: begin
          if (out_ready) begin
            beat <= beat + 2'd1;
            if (final_beat) begin
              beat <= 2'd0;
              state <= SELECT;
            end
          end
        end
        TRAILER: begin
          if (out_ready) begin
            state <= SELECT;
            last_seen <= '0;
            groups <= '0;
          end
        end
        default: begin
          state <= SELECT;
        end
      endcase
    end
  end

  // Keep the header and low sum of an average
  always_ff @(posedge clk) begin
    if (divide_group && beat == 2'd0) begin
      header <= group_beat;
    end
    if (divide_group && beat == 2'd1) begin
      sum_low <= head_data[current];
    end
  end

endmodule
