// Flush carry propagation and range flags

module slice_sweep
  import gsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // read record from the pipeline
  input  logic                   data_valid,
  input  logic                   data_report,
  input  logic                   data_token,
  input  logic [RECORD_BITS-1:0] data_record,
  input  logic [SUM_BITS-1:0]    data_chunks,
  input  logic [CHUNKS-1:0]      data_carries,
  input  logic [COUNT_BITS-1:0]  data_count,
  input  logic                   data_overflow,
  input  logic                   data_saturated,

  // stage occupancy
  output logic                   carry_valid,

  // group toward the result buffer
  output logic                   push,
  output logic                   push_last,
  output logic [RECORD_BITS-1:0] push_record,
  output logic                   push_overflow,
  output logic                   push_beyond,
  output logic                   push_saturated,
  output logic [SUM_BITS-1:0]    push_sum,
  output logic [COUNT_BITS-1:0]  push_count
);

  localparam int TOP = CHUNKS - 1;
  localparam int TOP_BITS = CHUNK_BITS + 2;

  // 10^38 and 2^144 - 10^38
  localparam logic [SUM_BITS-1:0] POSITIVE_LIMIT = 144'h0000_4b3b_4ca8_5a86_c47a_098a_2240_0000_0000;
  localparam logic [SUM_BITS-1:0] NEGATIVE_LIMIT = 144'hffff_b4c4_b357_a579_3b85_f675_ddc0_0000_0000;

  logic                   emit;
  logic [CHUNKS-1:0]      carry_below;
  logic [TOP:0]           propagated;

  logic                   carry_clock;
  logic [SUM_BITS-1:0]    carry_chunks;
  logic [CHUNKS-1:0]      carry_saved;
  logic                   carry_sign;
  logic [TOP:0]           carry_propagated;
  logic [COUNT_BITS-1:0]  carry_count;
  logic                   carry_overflow;
  logic                   carry_saturated;
  logic [RECORD_BITS-1:0] carry_record;
  logic                   carry_token;

  logic [SUM_BITS-CHUNK_BITS-1:0] low_sum;
  logic [TOP_BITS-1:0]    top_sum;

  logic                   sum_valid;
  logic                   sum_clock;
  logic [SUM_BITS-CHUNK_BITS-1:0] sum_low;
  logic [TOP_BITS-1:0]    sum_top;
  logic [COUNT_BITS-1:0]  sum_count;
  logic                   sum_overflow;
  logic                   sum_saturated;
  logic [RECORD_BITS-1:0] sum_record;
  logic                   sum_token;

  logic [SUM_BITS-1:0]    wrapped_sum;
  logic [CHUNKS-1:0]      above_positive;
  logic [CHUNKS-1:0]      at_positive;
  logic [CHUNKS-1:0]      below_negative;
  logic [CHUNKS-1:0]      at_negative;

  logic                   flag_clock;
  logic                   flag_valid;
  logic [CHUNKS-1:0]      flag_above_positive;
  logic [CHUNKS-1:0]      flag_at_positive;
  logic [CHUNKS-1:0]      flag_below_negative;
  logic [CHUNKS-1:0]      flag_at_negative;
  logic [CHUNKS:0]        reach_positive;
  logic [CHUNKS:0]        reach_negative;

  // keep only groups to emit and the closing token
  assign emit = data_valid && data_report && (data_token || data_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
      sum_valid <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      carry_valid <= emit;
      sum_valid <= carry_valid;
      flag_valid <= sum_valid;
    end
  end

  // resolve the carry into every chunk
  for (genvar i = 0; i < CHUNKS; i++) begin : g_below
    if (i == 0) begin : g_first
      assign carry_below[i] = 1'b0;
    end else begin : g_next
      assign carry_below[i] = data_carries[i-1];
    end
  end

  assign propagated[0] = 1'b0;

  for (genvar i = 0; i < TOP; i++) begin : g_propagate
    logic [CHUNK_BITS-1:0] chunk;
    logic                  generate_carry;
    logic                  pass_carry;

    assign chunk = data_chunks[CHUNK_BITS*i+:CHUNK_BITS];
    assign generate_carry = &chunk && carry_below[i];
    assign pass_carry = (&chunk && !carry_below[i]) || (chunk == 16'hfffe && carry_below[i]);
    assign propagated[i+1] = generate_carry || (pass_carry && propagated[i]);
  end

  clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clock(carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_chunks <= data_chunks;
    carry_saved <= carry_below;
    carry_sign <= data_carries[TOP];
    carry_propagated <= propagated;
    carry_count <= data_count;
    carry_overflow <= data_overflow;
    carry_saturated <= data_saturated;
    carry_record <= data_record;
    carry_token <= data_token;
  end

  // add both carries into each chunk
  for (genvar i = 0; i < TOP; i++) begin : g_sum
    // verilator lint_off PINCONNECTEMPTY
    slice_adder #(
      .WIDTH(CHUNK_BITS)
    ) u_chunk_adder (
      .first    (carry_chunks[CHUNK_BITS*i+:CHUNK_BITS]),
      .second   (CHUNK_BITS'(carry_saved[i])),
      .carry_in (carry_propagated[i]),
      .sum      (low_sum[CHUNK_BITS*i+:CHUNK_BITS]),
      .carry_out()
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // verilator lint_off PINCONNECTEMPTY
  slice_adder #(
    .WIDTH(TOP_BITS)
  ) u_top_adder (
    .first    ({carry_sign, carry_sign, carry_chunks[SUM_BITS-1:SUM_BITS-CHUNK_BITS]}),
    .second   (TOP_BITS'(carry_saved[TOP])),
    .carry_in (carry_propagated[TOP]),
    .sum      (top_sum),
    .carry_out()
  );
  // verilator lint_on PINCONNECTEMPTY

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (carry_valid),
    .test_enable(scan_en),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_low <= low_sum;
    sum_top <= top_sum;
    sum_count <= carry_count;
    sum_overflow <= carry_overflow;
    sum_saturated <= carry_saturated;
    sum_record <= carry_record;
    sum_token <= carry_token;
  end

  // compare each chunk with both limits
  assign wrapped_sum = {sum_top[CHUNK_BITS-1:0], sum_low};

  for (genvar j = 0; j < CHUNKS; j++) begin : g_compare
    logic [CHUNK_BITS-1:0] chunk;

    assign chunk = wrapped_sum[CHUNK_BITS*j+:CHUNK_BITS];
    assign above_positive[j] = chunk > POSITIVE_LIMIT[CHUNK_BITS*j+:CHUNK_BITS];
    assign at_positive[j] = chunk == POSITIVE_LIMIT[CHUNK_BITS*j+:CHUNK_BITS];
    if (NEGATIVE_LIMIT[CHUNK_BITS*j+:CHUNK_BITS] == '0) begin : g_zero
      assign below_negative[j] = 1'b0;
    end else begin : g_nonzero
      assign below_negative[j] = chunk < NEGATIVE_LIMIT[CHUNK_BITS*j+:CHUNK_BITS];
    end
    assign at_negative[j] = chunk == NEGATIVE_LIMIT[CHUNK_BITS*j+:CHUNK_BITS];
  end

  clock_gate u_flag_gate (
    .clk        (clk),
    .enable     (sum_valid),
    .test_enable(scan_en),
    .gated_clock(flag_clock)
  );

  // flag a sum outside 144 bits
  always_ff @(posedge flag_clock) begin
    push_sum <= wrapped_sum;
    push_count <= sum_count;
    push_overflow <= sum_overflow || sum_top[TOP_BITS-1] != sum_top[TOP_BITS-2] || sum_top[TOP_BITS-2] != sum_top[CHUNK_BITS-1];
    push_saturated <= sum_saturated;
    push_record <= sum_record;
    push_last <= sum_token;
    flag_above_positive <= above_positive;
    flag_at_positive <= at_positive;
    flag_below_negative <= below_negative;
    flag_at_negative <= at_negative;
  end

  // combine the chunk compares, most significant last
  assign reach_positive[0] = 1'b1;
  assign reach_negative[0] = 1'b1;

  for (genvar j = 0; j < CHUNKS; j++) begin : g_combine
    assign reach_positive[j+1] = flag_above_positive[j] || (flag_at_positive[j] && reach_positive[j]);
    assign reach_negative[j+1] = flag_below_negative[j] || (flag_at_negative[j] && reach_negative[j]);
  end

  assign push = flag_valid;
  assign push_beyond = push_sum[SUM_BITS-1] ? reach_negative[CHUNKS] : reach_positive[CHUNKS];

endmodule
