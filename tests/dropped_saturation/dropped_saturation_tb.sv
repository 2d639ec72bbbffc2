// Dropped-count saturation test

`timescale 1ns/1ps

module dropped_saturation_tb;
  import gsu_pkg::*;

  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;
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

  bit           expect_wrapped;
  int unsigned  errors = 0;
  int unsigned  checks = 0;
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

  // collect result beats and bound the run
  always @(posedge clk) begin
    cycles++;
    if (m_axis_tvalid)
      beats.push_back(m_axis_tdata);
    if (m_axis_tvalid && m_axis_tlast)
      $display("trailer %016h after %0d beats", m_axis_tdata, beats.size());
    if (cycles > TIMEOUT_CYCLES) begin
      $display("DROPPED SATURATION FAIL: time-out after %0d cycles", cycles);
      $finish;
    end
  end

  function automatic void expect_equal(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("MISS %s: expected %0h, seen %0h", what, expected, seen);
    end else begin
      $display("ok   %s = %0h", what, seen);
    end
  endfunction

  task automatic send(logic [4:0] user, logic [639:0] data);
    @(negedge clk);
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

  // send one beat with the given lanes, each row to group 9 with value 5
  task automatic send_rows(logic [3:0] lanes, logic [3:0] foreign, logic [17:0] tag);
    logic [639:0] data;
    data = '0;
    for (int k = 0; k < LANES; k++) begin
      data[160*k +: 128] = 128'd5;
      data[160*k + 128 +: 12] = 12'd9;
      data[160*k + 142 +: 18] = foreign[k] ? ~tag : tag;
    end
    send({lanes, 1'b0}, data);
  endtask

  task automatic wait_trailer();
    while (!(m_axis_tvalid && m_axis_tlast))
      @(negedge clk);
    repeat (4)
      @(negedge clk);
  endtask

  // Write the decoder's count between edges. The decoder adds a beat's dropped rows one
  // cycle after it takes the beat, so the write is made only after idle cycles.
  task automatic preload(logic [31:0] count);
    repeat (8)
      @(negedge clk);
    dut.u_decoder.dropped = count;
    $display("dropped count preloaded to %08h", count);
  endtask

  // check the trailer of the close just seen, and the beats before it
  task automatic check_close(string what, logic [17:0] tag, int groups, logic [31:0] preloaded,
                             int unsigned dropped_rows);
    logic [32:0] total;
    logic [31:0] expected;

    total = {1'b0, preloaded} + 33'(dropped_rows);
    if (expect_wrapped)
      expected = total[31:0];
    else
      expected = total[32] ? ALL_ONES : total[31:0];
    expect_equal({what, " beats"}, 64'(beats.size()), 64'(groups * 3 + 1));
    if (groups != 0) begin
      expect_equal({what, " group"}, {52'd0, beats[0][11:0]}, 64'd9);
      expect_equal({what, " COUNT"}, {32'd0, beats[0][63:32]}, 64'(groups));
      expect_equal({what, " sum"}, beats[1], 64'd5);
    end
    expect_equal({what, " trailer"}, beats[beats.size() - 1], {expected, 1'b0, 13'(groups), tag});
    beats.delete();
  endtask

  initial begin
    expect_wrapped = $test$plusargs("expect_wrapped");
    if (expect_wrapped)
      $display("expecting wrapped counts (+expect_wrapped)");

    // reset, then let a flush with no query wait out the record sweep
    repeat (6)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released; flushing to wait for the record sweep");
    send_config(18'h3FFFF, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    check_close("empty close", 18'h3FFFF, 0, 32'd0, 0);

    // carry past 2^32 - 1 in one beat
    $display("case 1: 2^32 - 2, then three rows dropped in one beat");
    send_config(18'h00101, AGGREGATE_SUM, 1'b0);
    preload(ALL_ONES - 32'd1);
    send_rows(4'b1111, 4'b1101, 18'h00101);
    send_config(18'h00101, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    check_close("case 1", 18'h00101, 1, ALL_ONES - 32'd1, 3);

    // restart at zero after a saturated close
    $display("case 2: next query, two rows dropped");
    send_config(18'h00102, AGGREGATE_SUM, 1'b0);
    send_rows(4'b0101, 4'b0101, 18'h00102);
    send_config(18'h00102, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    check_close("case 2", 18'h00102, 0, 32'd0, 2);

    // reach 2^32 - 1 exactly, then drop more
    $display("case 3: 2^32 - 4, three rows dropped, then one and four more");
    send_config(18'h00103, AGGREGATE_SUM, 1'b0);
    preload(ALL_ONES - 32'd3);
    send_rows(4'b0111, 4'b0111, 18'h00103);
    send_rows(4'b0010, 4'b0010, 18'h00103);
    send_rows(4'b1111, 4'b1111, 18'h00103);
    send_config(18'h00103, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    check_close("case 3", 18'h00103, 0, ALL_ONES - 32'd3, 8);

    // drop rows with no query open, closed by an open
    $display("case 4: 2^32 - 1, four rows dropped with no query open, then open and open");
    preload(ALL_ONES);
    send_rows(4'b1111, 4'b0000, 18'h00104);
    send_config(18'h00104, AGGREGATE_SUM, 1'b0);
    send_rows(4'b1000, 4'b1000, 18'h00104);
    send_config(18'h00105, AGGREGATE_SUM, 1'b0);
    wait_trailer();
    check_close("case 4", 18'h00104, 0, ALL_ONES, 5);

    // count from zero again
    $display("case 5: flush with nothing dropped");
    send_config(18'h00105, AGGREGATE_SUM, 1'b1);
    wait_trailer();
    check_close("case 5", 18'h00105, 0, 32'd0, 0);

    if (errors != 0)
      $display("DROPPED SATURATION FAIL: %0d of %0d checks missed", errors, checks);
    else
      $display("DROPPED SATURATION PASS: %0d checks", checks);
    $finish;
  end

endmodule
