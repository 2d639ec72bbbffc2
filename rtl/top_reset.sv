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
  // same edge as theirs and asserts one edge earlier. The ingress loads s_axis_tready
  // from the same AND, so s_axis_tready falls one edge after the first stage captures
  // the reset, and no beat is accepted once the top's state is in reset.
  assign port_enable = pin_stage_n & slice_reset_n;

  always_ff @(posedge clk) begin
    top_reset_n <= port_enable;
  end

endmodule
