// Row queue

module slice_queue
  import gsu_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                row_valid,
  input  logic [ROW_BITS-1:0] row_data,
  input  logic                pop,
  output logic                occupied,
  output logic [ROW_BITS-1:0] head,
  output logic                credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic [ROW_BITS-1:0]     entry [DEPTH];

  // store each row straight from the lane
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (row_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    logic [ROW_BITS-1:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= row_data;
    end

    assign entry[i] = stored;
  end

  // track pointers and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credit <= 1'b0;
    end else begin
      if (row_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (row_valid && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !row_valid) begin
        fill <= fill - 1'b1;
      end
      credit <= pop;
    end
  end

  assign occupied = fill != '0;
  assign head = entry[read_pointer];

endmodule
