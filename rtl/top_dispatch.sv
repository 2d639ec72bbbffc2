// Router queue of one slice

module top_dispatch
  import gsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,

  // beat in the router register
  input  logic                           accept,
  input  logic [LANES-1:0]               need,
  input  logic [LANES-1:0][LANES-1:0]    select,
  input  logic [LANES-1:0][ROW_BITS-1:0] lane_data,
  output logic [LANES-1:0]               free,

  // slice lane
  input  logic                           credit_in,
  output logic                           row_valid,
  output logic [ROW_BITS-1:0]            row_data
);

  localparam int HOLD_ENTRIES = 3;
  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  wire  [HOLD_ENTRIES-1:0][ROW_BITS-1:0] hold_data;
  logic [1:0]                            hold_head;
  logic [1:0]                            hold_tail;
  logic [1:0]                            hold_count;
  logic [CREDIT_BITS-1:0]                credits;
  logic                                  credit_available;

  logic                                  hold_empty;
  logic                                  bypass;
  logic                                  send_hold;
  logic                                  send_lane;
  logic                                  row_load;
  logic [1:0]                            rows;
  logic [1:0]                            head_next;
  logic [1:0]                            count_kept;
  logic [1:0]                            count_taken;
  logic [1:0]                            tail_taken;
  logic [CREDIT_BITS-1:0]                credits_kept;
  logic [CREDIT_BITS-1:0]                credits_spent;
  logic [HOLD_ENTRIES-1:0][1:0]          hold_offset;
  logic [HOLD_ENTRIES-1:0][1:0]          hold_rank;
  logic [HOLD_ENTRIES-1:0]               hold_wanted;
  logic [HOLD_ENTRIES-1:0]               hold_write;
  logic [HOLD_ENTRIES-1:0][LANES-1:0]    hold_select;
  logic [HOLD_ENTRIES-1:0][ROW_BITS-1:0] hold_next;
  logic [LANES-1:0][ROW_BITS-1:0]        first_term;
  logic [HOLD_ENTRIES-1:0][LANES-1:0][ROW_BITS-1:0] hold_term;
  logic [ROW_BITS-1:0]                   lane_first;
  logic [ROW_BITS-1:0]                   row_next;
  logic [HOLD_ENTRIES-1:0]               hold_clock;
  logic                                  row_clock;

  // Free slots from registered state only
  // A credit that arrives in this cycle is not counted here, which keeps the
  // slice pins out of the beat decision. It is still spent below in the same cycle.
  assign hold_empty = hold_count == 2'd0;
  assign bypass = hold_empty & credit_available;
  assign free[0] = hold_count != 2'd3;
  assign free[1] = !hold_count[1];
  assign free[2] = hold_empty;
  assign free[3] = bypass;

  // Send one row per cycle while a credit is available
  assign send_hold = !hold_empty & (credit_available | credit_in);
  assign send_lane = bypass & accept & need[0];
  assign row_load = send_hold | send_lane;

  // Count the rows that go into the holding entries
  assign rows = 2'({1'b0, need[0] & !bypass} + {1'b0, need[1]} + {1'b0, need[2]} + {1'b0, need[3]});

  // Form the next state with and without the beat
  // The beat decision is the last input to every register below, so each next
  // value is prepared from registered state and selected by accept at the end.
  assign head_next = (hold_head == 2'd2) ? 2'd0 : hold_head + 2'd1;
  assign count_kept = hold_count - {1'b0, send_hold};
  assign count_taken = count_kept + rows;
  assign tail_taken = 2'((3'(hold_tail) + 3'(rows)) % 3'd3);
  assign credits_kept = credits + CREDIT_BITS'(credit_in);
  assign credits_spent = credits_kept - CREDIT_BITS'(1);

  // Map each holding entry to a rank of the beat
  always_comb begin
    for (int h = 0; h < HOLD_ENTRIES; h++) begin
      hold_offset[h] = 2'((3'(h) + 3'd3 - {1'b0, hold_tail}) % 3'd3);
      hold_rank[h] = hold_offset[h] + {1'b0, bypass};
      hold_wanted[h] = need[hold_rank[h]];
      hold_write[h] = accept & hold_wanted[h];
      hold_select[h] = select[hold_rank[h]];
    end
  end

  // Select lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign first_term[k] = lane_data[k] & {ROW_BITS{select[0][k]}};

    for (genvar h = 0; h < HOLD_ENTRIES; h++) begin : g_hold
      assign hold_term[h][k] = lane_data[k] & {ROW_BITS{hold_select[h][k]}};
    end
  end

  assign lane_first = first_term[0] | first_term[1] | first_term[2] | first_term[3];

  for (genvar h = 0; h < HOLD_ENTRIES; h++) begin : g_hold_next
    assign hold_next[h] = hold_term[h][0] | hold_term[h][1] | hold_term[h][2] | hold_term[h][3];
  end

  assign row_next = hold_empty ? lane_first : hold_data[hold_head];

  // Pointers, counts and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_head <= 2'd0;
      hold_tail <= 2'd0;
      hold_count <= 2'd0;
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
      credit_available <= 1'b1;
      row_valid <= 1'b0;
    end else begin
      if (send_hold) begin
        hold_head <= head_next;
      end
      if (accept) begin
        hold_tail <= tail_taken;
        hold_count <= count_taken;
      end else begin
        hold_count <= count_kept;
      end
      if (row_load) begin
        credits <= credits_spent;
        credit_available <= credits_spent != '0;
      end else begin
        credits <= credits_kept;
        credit_available <= credits_kept != '0;
      end
      row_valid <= row_load;
    end
  end

  // Gated holding entries and output register
  for (genvar h = 0; h < HOLD_ENTRIES; h++) begin : gen_hold
    logic [ROW_BITS-1:0] stored;

    assign hold_data[h] = stored;

    clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (hold_write[h]),
      .test_enable(scan_en),
      .gated_clock(hold_clock[h])
    );

    always_ff @(posedge hold_clock[h]) begin
      stored <= hold_next[h];
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (row_load),
    .test_enable(scan_en),
    .gated_clock(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= row_next;
  end

endmodule
