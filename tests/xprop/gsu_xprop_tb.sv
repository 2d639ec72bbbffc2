// Four-state reset check

module gsu_xprop_tb;

  import gsu_pkg::*;

  localparam logic [TAG_BITS-1:0] TAG = 18'h155;

  logic                       clk;
  logic                       rst_n;
  logic [LANES*LANE_BITS-1:0] s_axis_tdata;
  logic [LANES:0]             s_axis_tuser;
  logic                       s_axis_tvalid;
  logic                       s_axis_tready;
  logic [RESULT_BITS-1:0]     m_axis_tdata;
  logic                       m_axis_tlast;
  logic                       m_axis_tvalid;
  logic [15:0]                scan_out;

  gsu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1)
  );

  integer cycle;
  integer check_from;
  integer reset_cycles;
  integer run_cycles;
  integer unknowns;
  integer trailers;

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  // report an unknown control output once per signal and cycle
  task automatic flag(input [8*40-1:0] name, input integer index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns = unknowns + 1;
      if (unknowns <= 20)
        $display("XPROP X cycle %0d %0s %0d is %b", cycle, name, index, value);
    end
  endtask

  // check at every rising edge once reset has reached every register
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= check_from) begin
      flag("s_axis_tready", 0, s_axis_tready);
      flag("m_axis_tvalid", 0, m_axis_tvalid);
      flag("m_axis_tlast", 0, m_axis_tlast);
      for (int s = 0; s < SLICES; s++) begin
        for (int j = 0; j < LANES; j++) begin
          flag("west_credit slice", 10 * s + j, dut.slice_west_credit[s][j]);
          flag("west_res_valid slice", 10 * s + j, dut.slice_west_res_valid[s][j]);
        end
        for (int j = 0; j < LANES - 1; j++) begin
          flag("east_row_valid slice", 10 * s + j, dut.slice_east_row_valid[s][j]);
          flag("east_res_credit slice", 10 * s + j, dut.slice_east_res_credit[s][j]);
        end
      end
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
      trailers = trailers + 1;

    // stop a run that hangs, for example on an unknown ready
    if (cycle > run_cycles + 1000) begin
      $display("xprop: watchdog at cycle %0d, %0d unknown control outputs", cycle, unknowns);
      $finish;
    end
  end

  // send one beat on lane 0 and wait for it to be taken
  task automatic send_beat(input logic [LANES:0] user, input logic [LANE_BITS-1:0] lane);
    @(negedge clk);
    s_axis_tuser = user;
    s_axis_tdata = '0;
    s_axis_tdata[LANE_BITS-1:0] = lane;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (s_axis_tready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    logic [LANE_BITS-1:0] lane;

    cycle = 0;
    unknowns = 0;
    trailers = 0;
    check_from = 1 << 30;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 3;
    if (!$value$plusargs("run_cycles=%d", run_cycles))
      run_cycles = 3000;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;

    // every flop starts unknown, so apply reset from a running clock
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    check_from = cycle + 5;
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("xprop: rst_n low at %0d rising edge(s), checks from cycle %0d", reset_cycles, check_from);

    // open a query, send rows, flush
    lane = '0;
    lane[LANE_BITS-1 -: TAG_BITS] = TAG;
    send_beat(5'b00001, lane);
    for (int s = 0; s < SLICES; s++) begin
      lane = '0;
      lane[VALUE_BITS-1:0] = 128'(s + 3);
      lane[VALUE_BITS +: GROUP_BITS] = GROUP_BITS'(16 + s);
      lane[LANE_BITS-1 -: TAG_BITS] = TAG;
      send_beat(5'b00010, lane);
    end
    lane = '0;
    lane[8] = 1'b1;
    lane[LANE_BITS-1 -: TAG_BITS] = TAG;
    send_beat(5'b00001, lane);
    $display("xprop: flush sent at cycle %0d", cycle);

    while (cycle < run_cycles && trailers == 0)
      @(negedge clk);
    repeat (10) @(negedge clk);
    $display("xprop: %0d cycles, %0d trailer(s), %0d unknown control outputs", cycle, trailers, unknowns);
    $display("XPROP DONE");
    $finish;
  end

endmodule
