// Group-sum slice

module gsu_slice
  import gsu_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                    scan_in,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam int ADDEND_BITS = VALUE_BITS + 10;
  localparam int GROUPS = 2;
  localparam int OCCUPANCY_BITS = $clog2(GROUPS + 1);

  logic                   reset;

  logic [ROW_BITS-1:0]    queue_head;
  logic                   queue_occupied;
  logic                   pop;
  logic                   row_load;

  logic                   read_cycle;
  logic                   sweep_valid;
  logic [RECORD_BITS-1:0] sweep_record;
  logic                   sweep_token;
  logic                   sweep_report;

  logic                   row_valid;
  logic                   partial_valid;
  logic [RECORD_BITS-1:0] partial_record;
  logic [ADDEND_BITS-1:0] addend;

  logic                   read_valid;
  logic                   read_report;
  logic                   memory_valid;
  logic                   data_valid;
  logic                   write_valid;
  logic                   data_report;
  logic                   data_token;
  logic [RECORD_BITS-1:0] data_record;
  logic [SUM_BITS-1:0]    data_chunks;
  logic [CHUNKS-1:0]      data_carries;
  logic [COUNT_BITS-1:0]  data_count;
  logic                   data_overflow;
  logic                   data_saturated;

  logic                   carry_valid;
  logic                   push;
  logic                   push_last;
  logic [RECORD_BITS-1:0] push_record;
  logic                   push_overflow;
  logic                   push_beyond;
  logic                   push_saturated;
  logic [SUM_BITS-1:0]    push_sum;
  logic [COUNT_BITS-1:0]  push_count;

  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [3:0]             groups_reserved;
  logic                   pipeline_busy;

  logic [LANES-2:0]       credit_station;
  logic [LANES-2:0]       result_credit_station;
  logic [LANES-2:0]       last_station;

  // register the reset once at the slice input
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // tie off scan until the chains are stitched after synthesis
  assign scan_out = 2'b00;

  // queue the slice's own rows
  slice_queue #(
    .DEPTH(DEPTH)
  ) u_queue (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .row_valid(west_row_valid[0]),
    .row_data (west_row_data[ROW_BITS-1:0]),
    .pop      (pop),
    .occupied (queue_occupied),
    .head     (queue_head),
    .credit   (west_credit[0])
  );

  slice_control #(
    .GROUPS(GROUPS)
  ) u_control (
    .clk            (clk),
    .reset          (reset),
    .queue_occupied (queue_occupied),
    .queue_flush    (queue_head[ROW_FLUSH_BIT]),
    .pop            (pop),
    .row_load       (row_load),
    .pipeline_busy  (pipeline_busy),
    .groups_reserved(groups_reserved),
    .read_cycle     (read_cycle),
    .sweep_valid    (sweep_valid),
    .sweep_record   (sweep_record),
    .sweep_token    (sweep_token),
    .sweep_report   (sweep_report)
  );

  slice_rescale #(
    .ADDEND_BITS(ADDEND_BITS)
  ) u_rescale (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load          (row_load),
    .load_value    (queue_head[VALUE_BITS-1:0]),
    .load_code     (queue_head[ROW_FLUSH_BIT-1:ROW_RESCALE_LSB]),
    .load_record   (queue_head[ROW_RESCALE_LSB-1:ROW_RECORD_LSB]),
    .row_valid     (row_valid),
    .partial_valid (partial_valid),
    .partial_record(partial_record),
    .addend        (addend)
  );

  slice_pipeline #(
    .ADDEND_BITS(ADDEND_BITS)
  ) u_pipeline (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_cycle    (read_cycle),
    .update_valid  (partial_valid),
    .update_record (partial_record),
    .addend        (addend),
    .sweep_valid   (sweep_valid),
    .sweep_record  (sweep_record),
    .sweep_token   (sweep_token),
    .sweep_report  (sweep_report),
    .read_valid    (read_valid),
    .read_report   (read_report),
    .memory_valid  (memory_valid),
    .data_valid    (data_valid),
    .write_valid   (write_valid),
    .data_report   (data_report),
    .data_token    (data_token),
    .data_record   (data_record),
    .data_chunks   (data_chunks),
    .data_carries  (data_carries),
    .data_count    (data_count),
    .data_overflow (data_overflow),
    .data_saturated(data_saturated)
  );

  // drain every update before a sweep
  assign pipeline_busy = row_valid || partial_valid || read_valid || memory_valid || data_valid || write_valid;

  slice_sweep u_sweep (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .data_valid    (data_valid),
    .data_report   (data_report),
    .data_token    (data_token),
    .data_record   (data_record),
    .data_chunks   (data_chunks),
    .data_carries  (data_carries),
    .data_count    (data_count),
    .data_overflow (data_overflow),
    .data_saturated(data_saturated),
    .carry_valid   (carry_valid),
    .push          (push),
    .push_last     (push_last),
    .push_record   (push_record),
    .push_overflow (push_overflow),
    .push_beyond   (push_beyond),
    .push_saturated(push_saturated),
    .push_sum      (push_sum),
    .push_count    (push_count)
  );

  // count groups held or still in the sweep
  // The sweep issues on every second cycle and this count is read only on issue slots. The read,
  // data and sum stages then hold nothing, so only the memory and carry stages and the push count.
  assign groups_reserved = 4'(occupancy) + 4'(memory_valid && read_report) + 4'(carry_valid) + 4'(push);

  slice_result #(
    .GROUPS(GROUPS)
  ) u_result (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .push          (push),
    .push_last     (push_last),
    .push_record   (push_record),
    .push_overflow (push_overflow),
    .push_beyond   (push_beyond),
    .push_saturated(push_saturated),
    .push_sum      (push_sum),
    .push_count    (push_count),
    .occupancy     (occupancy),
    .credit        (west_res_credit[0]),
    .result_valid  (west_res_valid[0]),
    .result_last   (west_res_last[0]),
    .result_data   (west_res_data[RESULT_BITS-1:0])
  );

  // pass lanes 1 to 3 through one station each
  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    slice_station #(
      .DATA_BITS(ROW_BITS)
    ) u_row_station (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (west_row_valid[lane]),
      .in_data  (west_row_data[ROW_BITS*lane+:ROW_BITS]),
      .out_valid(east_row_valid[lane-1]),
      .out_data (east_row_data[ROW_BITS*(lane-1)+:ROW_BITS])
    );

    slice_station #(
      .DATA_BITS(RESULT_BITS)
    ) u_result_station (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .in_valid (east_res_valid[lane-1]),
      .in_data  (east_res_data[RESULT_BITS*(lane-1)+:RESULT_BITS]),
      .out_valid(west_res_valid[lane]),
      .out_data (west_res_data[RESULT_BITS*lane+:RESULT_BITS])
    );
  end

  // reset the last flags so that they are known before the first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      last_station <= '0;
    end else begin
      for (int lane = 0; lane < LANES - 1; lane++) begin
        if (east_res_valid[lane]) begin
          last_station[lane] <= east_res_last[lane];
        end
      end
    end
  end

  assign west_res_last[LANES-1:1] = last_station;

  // pass credits through one register each
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_station <= '0;
      result_credit_station <= '0;
    end else begin
      credit_station <= east_credit;
      result_credit_station <= west_res_credit[LANES-1:1];
    end
  end

  assign west_credit[LANES-1:1] = credit_station;
  assign east_res_credit = result_credit_station;

endmodule
