// Clock gate and SRAM models for the premise proofs

// The clock gate is modelled as the cell is built, a latch open while CLK is low and an AND.
// formalff -declockgate in premises.sby then moves each gated flop onto clk with the latch input
// as its enable, so every flop still loads only on the edges that its gate lets through.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The macros are cut. Their read data is left undriven, so the proof takes it as a free value in
// every cycle, and nothing is proved about what the macros hold.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
