// Result buffer of one slice

module top_result_buffer
  import gsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // slice result lane
  input  logic                   in_valid,
  input  logic                   in_last,
  input  logic [RESULT_BITS-1:0] in_data,
  output logic                   credit,

  // merge side
  input  logic                   pop,
  output logic                   group_ready,
  output logic                   last_ready,
  output logic [RESULT_BITS-1:0] head_data
);

  wire  [RESULT_DEPTH*(RESULT_BITS+1)-1:0] entry;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [2:0]                             count;
  logic [1:0]                             read_next;
  logic [2:0]                             count_next;
  logic                                   head_last_next;
  logic [RESULT_DEPTH-1:0]                entry_write;
  logic [RESULT_DEPTH-1:0]                entry_clock;

  // Head of the buffer
  assign head_data = entry[read_pointer*(RESULT_BITS+1) +: RESULT_BITS];

  // Find the head after this cycle
  // The merge reads whole-group and last-beat flags from registers, so they are
  // formed here from the next pointers rather than from the current head.
  assign read_next = read_pointer + {1'b0, pop};
  assign count_next = count + {2'd0, in_valid} - {2'd0, pop};
  assign head_last_next = (in_valid && write_pointer == read_next) ? in_last : entry[read_next*(RESULT_BITS+1)+RESULT_BITS];

  // Pointers, count and credit return
  // The slice sends only against a credit, so a write never finds the buffer full.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 1'b0;
      group_ready <= 1'b0;
      last_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, in_valid};
      read_pointer <= read_next;
      count <= count_next;
      credit <= pop;
      group_ready <= (count_next >= 3'd3) & !head_last_next;
      last_ready <= (count_next != 3'd0) & head_last_next;
    end
  end

  // Gated entries
  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : gen_entry
    logic [RESULT_BITS:0] stored;

    assign entry_write[e] = in_valid & (write_pointer == 2'(e));
    assign entry[e*(RESULT_BITS+1) +: RESULT_BITS+1] = stored;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[e]),
      .test_enable(scan_en),
      .gated_clock(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      stored <= {in_last, in_data};
    end
  end

endmodule
