// Scan shift harness

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 2;
`endif

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Leave the functional inputs open, so that anything the chains pick up from them reads as unknown
`ifdef SCAN_TOP
  gsu dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`else
  gsu_slice dut (
    .clk     (clk),
    .rst_n   (1'b1),
    .scan_en (1'b1),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  real               half_period;
  integer            cycles;
  integer            cycle;
  integer            stimulus;
  integer            trace;
  integer            status;
  logic [CHAINS-1:0] word;
  string             stimulus_name;
  string             trace_name;

  initial begin
    // Read the run settings
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan shift: FAIL, +stimulus, +trace and +cycles are needed");
      $finish;
    end
    if (!$value$plusargs("half_period=%f", half_period))
      half_period = 5.0;
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("scan shift: FAIL, cannot open %s or %s", stimulus_name, trace_name);
      $finish;
    end

    // Apply each input word while the clock is low, and record the outputs just ahead of the rising edge
    clk = 1'b0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      status = $fscanf(stimulus, "%b\n", word);
      if (status != 1) begin
        $display("scan shift: FAIL, stimulus ends at cycle %0d", cycle);
        $finish;
      end
      scan_in = word;
      #(half_period - 1.0);
      $fdisplay(trace, "%b", scan_out);
      #1.0;
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
      if (cycle % 2000 == 1999) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    $fclose(trace);
    $display("scan shift: simulation done");
    $finish;
  end

endmodule
