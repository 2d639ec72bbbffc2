// Group buffer and result beats

module slice_result
  import gsu_pkg::*;
#(
  parameter int GROUPS = 2
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // groups from the sweep
  input  logic                       push,
  input  logic                       push_last,
  input  logic [RECORD_BITS-1:0]     push_record,
  input  logic                       push_overflow,
  input  logic                       push_beyond,
  input  logic                       push_saturated,
  input  logic [SUM_BITS-1:0]        push_sum,
  input  logic [COUNT_BITS-1:0]      push_count,
  output logic [$clog2(GROUPS+1)-1:0] occupancy,

  // result lane
  input  logic                       credit,
  output logic                       result_valid,
  output logic                       result_last,
  output logic [RESULT_BITS-1:0]     result_data
);

  localparam int POINTER_BITS = $clog2(GROUPS);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(GROUPS - 1);
  localparam int ENTRY_BITS = 4 + RECORD_BITS + SUM_BITS + COUNT_BITS;
  localparam int CREDIT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0]   entry [GROUPS];

  logic [ENTRY_BITS-1:0]   head;
  logic                    head_last;
  logic [RECORD_BITS-1:0]  head_record;
  logic                    head_overflow;
  logic                    head_beyond;
  logic                    head_saturated;
  logic [SUM_BITS-1:0]     head_sum;
  logic [COUNT_BITS-1:0]   head_count;

  logic [1:0]              beat;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    send;
  logic                    final_beat;
  logic [RESULT_BITS-1:0]  beat_data;
  logic                    result_clock;

  // store groups
  for (genvar i = 0; i < GROUPS; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (push && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= {push_last, push_record, push_overflow, push_beyond, push_saturated, push_sum, push_count};
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];
  assign {head_last, head_record, head_overflow, head_beyond, head_saturated, head_sum, head_count} = head;

  // pick the beat of the head group
  always_comb begin
    if (head_last) begin
      beat_data = '0;
    end else begin
      case (beat)
        2'd0: beat_data = {head_count, head_sum[SUM_BITS-1:2*RESULT_BITS], 1'b0, head_saturated, head_beyond, head_overflow, head_record, 3'b000};
        2'd1: beat_data = head_sum[RESULT_BITS-1:0];
        default: beat_data = head_sum[2*RESULT_BITS-1:RESULT_BITS];
      endcase
    end
  end

  assign send = occupancy != '0 && credits != '0;
  assign final_beat = head_last || beat == 2'd2;

  // sequence beats under result credits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      beat <= 2'd0;
      credits <= CREDIT_BITS'(RESULT_DEPTH);
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (send && final_beat) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !(send && final_beat)) begin
        occupancy <= occupancy + 1'b1;
      end else if (!push && send && final_beat) begin
        occupancy <= occupancy - 1'b1;
      end
      if (send) begin
        beat <= final_beat ? 2'd0 : beat + 2'd1;
      end
      if (credit && !send) begin
        credits <= credits + 1'b1;
      end else if (send && !credit) begin
        credits <= credits - 1'b1;
      end
      result_valid <= send;
      if (send) begin
        result_last <= head_last;
      end
    end
  end

  // load the result register only with a beat
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(scan_en),
    .gated_clock(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= beat_data;
  end

endmodule
