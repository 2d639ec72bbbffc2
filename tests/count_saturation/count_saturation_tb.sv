// COUNT saturation test

`timescale 1ns/1ps

module count_saturation_tb;
  import gsu_pkg::*;

  localparam logic [11:0] GROUP = 12'd621;
  localparam logic [7:0]  ADDRESS = 8'd38;
  localparam logic [31:0] PRELOAD_COUNT = 32'hFFFF_FFFE;
  localparam int          ROWS_SENT = 3;
  localparam int          TIMEOUT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  scan_out;
  logic [639:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;

  int unsigned  errors = 0;
  int unsigned  cycles = 0;
  logic [63:0]  beats [$];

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

  always #0.5 clk = ~clk;

  // collect results and bound the run
  always @(posedge clk) begin
    cycles++;
    if (m_axis_tvalid)
      beats.push_back(m_axis_tdata);
    if (m_axis_tvalid && m_axis_tlast)
      $display("trailer %016h after %0d beats", m_axis_tdata, beats.size());
    if (cycles > TIMEOUT_CYCLES) begin
      $display("COUNT SATURATION FAIL: time-out after %0d cycles", cycles);
      $finish;
    end
  end

  function automatic void expect_equal(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("MISS %s: expected %0h, seen %0h", what, expected, seen);
    end else begin
      $display("ok   %s = %0h", what, seen);
    end
  endfunction

  task automatic send(logic [4:0] user, logic [639:0] data);
    s_axis_tuser = user;
    s_axis_tdata = data;
    s_axis_tvalid = 1'b1;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_config(logic [17:0] tag, logic [1:0] aggregate, logic flush);
    logic [639:0] data;
    data = '0;
    data[159:142] = tag;
    data[8] = flush;
    data[7:6] = aggregate;
    send(5'b00001, data);
  endtask

  task automatic wait_trailer();
    while (!(m_axis_tvalid && m_axis_tlast))
      @(negedge clk);
    @(negedge clk);
  endtask

  // write the record straight into slice 5, bank 1 (record 77)
  task automatic preload(logic [143:0] sum);
    dut.u_slice_r1_c1.u_pipeline.g_bank[1].u_low.u_macro.mem[ADDRESS] = sum[127:0];
    dut.u_slice_r1_c1.u_pipeline.g_bank[1].u_high.u_macro.mem[ADDRESS] = {5'd0, 1'b0, 1'b0, PRELOAD_COUNT, 9'd0, sum[143:128]};
  endtask

  logic [143:0] preload_sum;
  logic [127:0] row_value;
  logic [143:0] final_sum;
  logic [159:0] dividend;
  logic [159:0] quotient;
  logic [159:0] remainder;
  logic [1:0]   aggregates [3] = '{AGGREGATE_SUM, AGGREGATE_COUNT, AGGREGATE_AVG};
  string        names [3] = '{"SUM", "COUNT", "AVG"};

  initial begin
    logic [639:0] row;
    logic [17:0] tag;

    // reset, then let a flush with no query prove the record sweep is over
    repeat (6)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released; flushing to wait for the record sweep");
    send_config(18'h3FFFF, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    expect_equal("empty trailer", beats[0], {32'd0, 1'b0, 13'd0, 18'h3FFFF});
    beats.delete();
    repeat (20)
      @(negedge clk);

    // choose the preload sum and the row value
    // wide decimal literals are avoided because Verilator truncates them
    preload_sum = 144'd1;
    repeat (30)
      preload_sum = preload_sum * 144'd10;
    row_value = preload_sum[127:0] + 128'd7;
    preload_sum = preload_sum * 144'd5;
    final_sum = preload_sum + 144'(ROWS_SENT) * {16'd0, row_value};

    // round the expected average at four more digits, half away from zero
    dividend = {16'd0, final_sum} * 160'd10000;
    quotient = dividend / 160'hFFFF_FFFF;
    remainder = dividend % 160'hFFFF_FFFF;
    if ((remainder << 1) >= 160'hFFFF_FFFF)
      quotient = quotient + 160'd1;

    for (int query = 0; query < 3; query++) begin
      tag = 18'h100 + 18'(query);
      $display("query %s: preload COUNT %0h, sum %0d into group %0d", names[query], PRELOAD_COUNT,
               preload_sum, GROUP);
      preload(preload_sum);
      send_config(tag, aggregates[query], 1'b0);
      repeat (ROWS_SENT) begin
        row = '0;
        row[127:0] = row_value;
        row[139:128] = GROUP;
        row[159:142] = tag;
        send(5'b00010, row);
      end
      send_config(tag, AGGREGATE_SUM, 1'b1);
      wait_trailer();

      // check header flags and COUNT
      expect_equal({names[query], " beats"}, beats.size(), (aggregates[query] == AGGREGATE_COUNT) ? 2 : 4);
      expect_equal({names[query], " group"}, beats[0][11:0], GROUP);
      expect_equal({names[query], " accumulator overflow [12]"}, beats[0][12], 1'b0);
      expect_equal({names[query], " beyond 38 digits [13]"}, beats[0][13], 1'b0);
      expect_equal({names[query], " COUNT saturated [14]"}, beats[0][14], 1'b1);
      expect_equal({names[query], " quotient beyond [15]"}, beats[0][15], 1'b0);
      expect_equal({names[query], " sum [143:128]"}, beats[0][31:16], final_sum[143:128]);
      expect_equal({names[query], " COUNT"}, beats[0][63:32], 32'hFFFF_FFFF);

      // check the values
      if (aggregates[query] == AGGREGATE_SUM)
        expect_equal("SUM value", {beats[2], beats[1]}, final_sum[127:0]);
      if (aggregates[query] == AGGREGATE_AVG)
        expect_equal("AVG value", {beats[2], beats[1]}, quotient[127:0]);
      expect_equal({names[query], " trailer"}, beats[beats.size() - 1], {32'd0, 1'b0, 13'd1, tag});
      beats.delete();
      repeat (20)
        @(negedge clk);
    end

    if (errors != 0)
      $display("COUNT SATURATION FAIL: %0d misses", errors);
    else
      $display("COUNT SATURATION PASS");
    $finish;
  end

endmodule
