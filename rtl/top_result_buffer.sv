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
  output logic [2:0]             count,
  output logic                   head_last,
  output logic [RESULT_BITS-1:0] head_data
);

  wire  [RESULT_DEPTH-1:0][RESULT_BITS:0] entry;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [RESULT_DEPTH-1:0]                entry_write;
  logic [RESULT_DEPTH-1:0]                entry_clock;

  // Head of the buffer
  assign head_last = entry[read_pointer][RESULT_BITS];
  assign head_data = entry[read_pointer][RESULT_BITS-1:0];

  // Pointers, count and credit return
  // The slice sends only against a credit, so a write never finds the buffer full.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, in_valid};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'd0, in_valid} - {2'd0, pop};
      credit <= pop;
    end
  end

  // Gated entries
  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : gen_entry
    logic [RESULT_BITS:0] stored;

    assign entry_write[e] = in_valid & (write_pointer == 2'(e));
    assign entry[e] = stored;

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
