// Reset stages

module top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic slice_reset_n,
  output logic top_reset_n,
  output logic port_enable
);

  logic pin_stage_n;

  // Register the pin twice for the slices
  always_ff @(posedge clk) begin
    pin_stage_n <= rst_n;
    slice_reset_n <= pin_stage_n;
  end

  // Hold the top in reset until the slices leave theirs
  // The slices register slice_reset_n once more, so this third stage releases on the
  // same edge as theirs. It also asserts one edge earlier so that no port transfer
  // lands on logic that is about to be cleared.
  assign port_enable = pin_stage_n & slice_reset_n;

  always_ff @(posedge clk) begin
    top_reset_n <= port_enable;
  end

endmodule
