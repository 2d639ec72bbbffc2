// Lane latency probe

module gsu_latency_tb;

  import gsu_pkg::*;

  localparam int ROWS_PER_SLICE = 3;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [TAG_BITS-1:0] TAG = 18'h2a5;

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

  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  int unsigned cycle;
  int          credit_returns [SLICES];

  always @(posedge clk)
    cycle <= cycle + 1;

  // Probe each slice's lanes at the rising edge, which sees the values before it.
  // The router register loads one edge before its valid is seen here, and the
  // counter changes one edge before its new value is seen here.
  for (genvar s = 0; s < SLICES; s++) begin : gen_probe
    localparam int COLUMN = s % COLUMNS;
    int unsigned row_seen;
    int unsigned credit_seen;
    logic        row_pending;
    logic        credit_pending;
    logic [$bits(dut.u_router.gen_dispatch[s].u_dispatch.credits)-1:0] credits_before;

    initial begin
      row_pending = 1'b0;
      credit_pending = 1'b0;
      credit_returns[s] = 0;
    end

    always @(posedge clk) begin
      // time the row from the router register to the slice queue
      if (dut.router_valid[s] && !row_pending) begin
        row_pending = 1'b1;
        row_seen = cycle;
      end
      if (dut.slice_west_row_valid[s][0] && row_pending) begin
        row_pending = 1'b0;
        $display("LATENCY row slice %0d column %0d cycles %0d", s, COLUMN, cycle - row_seen + 1);
      end

      // time the credit from the slice register to the router counter
      if (credit_pending && dut.u_router.gen_dispatch[s].u_dispatch.credits > credits_before) begin
        credit_pending = 1'b0;
        credit_returns[s]++;
        $display("LATENCY credit slice %0d column %0d cycles %0d", s, COLUMN, cycle - credit_seen);
      end
      if (dut.slice_west_credit[s][0] && !credit_pending) begin
        credit_pending = 1'b1;
        credit_seen = cycle;
      end
      credits_before = dut.u_router.gen_dispatch[s].u_dispatch.credits;
    end
  end

  // send one beat and wait for it to be taken
  task automatic send_beat(logic [LANES:0] user, logic [LANE_BITS-1:0] lane0);
    @(negedge clk);
    s_axis_tuser = user;
    s_axis_tdata = '0;
    s_axis_tdata[LANE_BITS-1:0] = lane0;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    logic [LANE_BITS-1:0] lane;
    int                   waited;

    cycle = 0;
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tdata = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("latency: reset released at cycle %0d", cycle);

    // open a SUM query
    lane = '0;
    lane[LANE_BITS-1 -: TAG_BITS] = TAG;
    send_beat(5'b00001, lane);
    $display("latency: query open at cycle %0d", cycle);

    // one row at a time, so each credit counter moves only by its own row
    for (int round = 0; round < ROWS_PER_SLICE; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        lane = '0;
        lane[VALUE_BITS-1:0] = 128'(round + 1);
        lane[VALUE_BITS +: GROUP_BITS] = GROUP_BITS'(8 * (round + 5) + s);
        lane[LANE_BITS-1 -: TAG_BITS] = TAG;
        send_beat(5'b00010, lane);
        waited = 0;
        while (credit_returns[s] <= round) begin
          @(negedge clk);
          waited++;
          if (waited > 4000) begin
            $display("LATENCY FAIL no credit back from slice %0d after %0d cycles", s, waited);
            $finish;
          end
        end
      end
      $display("latency: round %0d done at cycle %0d", round, cycle);
    end
    $display("LATENCY DONE");
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 0.888);
    $display("LATENCY FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
