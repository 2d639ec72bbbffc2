// Two-entry register slice

module top_register_slice #(
  parameter int WIDTH = 64,
  parameter bit CLEAR_ON_RESET = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clock;
  logic             main_enable;
  logic             skid_clock;

  // Handshakes
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Refill the main entry from the skid entry first to keep order
  assign main_load = (!out_valid | pop) & (skid_valid | push);
  assign skid_load = push & out_valid & !pop;
  assign skid_valid_next = skid_load | (skid_valid & !pop);

  // Valid flags and registered ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= (out_valid & !pop) | skid_valid | push;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next & enable;
    end
  end

  // Gated data entries
  // The egress clears its output entry in reset, so that tlast is known before the
  // first beat while tdata and tlast still hold between beats.
  assign main_enable = main_load | (CLEAR_ON_RESET & !reset_n);

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_enable),
    .test_enable(scan_en),
    .gated_clock(main_clock)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clock(skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (CLEAR_ON_RESET && !reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
  end

endmodule
