// Slice testbench

module gsu_slice_tb;

  import gsu_pkg::*;

  localparam int EAST_LANES = LANES - 1;
  localparam int WATCHDOG_CYCLES = 60000;

  // slice ports
  // Start the clock low in its declaration. Set by the clock process instead, a clock that a
  // random start leaves high falls at time 0, and the bench then judges the outputs one edge early.
  logic                                clk = 1'b0;
  logic                                rst_n;
  logic                                scan_en;
  logic [1:0]                          scan_in;
  logic [1:0]                          scan_out;
  logic [LANES-1:0]                    west_row_valid;
  logic [LANES*ROW_BITS-1:0]           west_row_data;
  logic [LANES-1:0]                    west_credit;
  logic [LANES-1:0]                    west_res_valid;
  logic [LANES-1:0]                    west_res_last;
  logic [LANES*RESULT_BITS-1:0]        west_res_data;
  logic [LANES-1:0]                    west_res_credit;
  logic [EAST_LANES-1:0]               east_row_valid;
  logic [EAST_LANES*ROW_BITS-1:0]      east_row_data;
  logic [EAST_LANES-1:0]               east_credit;
  logic [EAST_LANES-1:0]               east_res_valid;
  logic [EAST_LANES-1:0]               east_res_last;
  logic [EAST_LANES*RESULT_BITS-1:0]   east_res_data;
  logic [EAST_LANES-1:0]               east_res_credit;

  gsu_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .west_row_valid (west_row_valid),
    .west_row_data  (west_row_data),
    .west_credit    (west_credit),
    .west_res_valid (west_res_valid),
    .west_res_last  (west_res_last),
    .west_res_data  (west_res_data),
    .west_res_credit(west_res_credit),
    .east_row_valid (east_row_valid),
    .east_row_data  (east_row_data),
    .east_credit    (east_credit),
    .east_res_valid (east_res_valid),
    .east_res_last  (east_res_last),
    .east_res_data  (east_res_data),
    .east_res_credit(east_res_credit)
  );

  // bench state
  string       test_name;
  int unsigned edge_count;
  int          errors;
  logic        print_beats;
  logic [63:0] random_state;
  logic        armed;
  logic        reset_previous;

  // router side of lane 0, with a flag for rows that take a random value when sent
  logic [ROW_BITS:0]   pending_rows [$];
  int                  credits;
  int                  send_percent;
  int unsigned         rows_sent;
  int unsigned         credit_pulses;
  int unsigned         last_credit_edge;

  // merge side of lane 0
  logic [RESULT_BITS:0] result_buffer [$];
  int                   pop_percent;
  int unsigned          beats_received;
  logic                 lane_seen [LANES];
  logic [RESULT_BITS:0] lane_last_beat [LANES];

  // feedthrough traffic
  int                          feed_percent;
  logic [LANES-1:0]            previous_row_valid;
  logic [LANES*ROW_BITS-1:0]   previous_row_data;
  logic [EAST_LANES-1:0]       previous_east_credit;
  logic [EAST_LANES-1:0]       previous_east_res_valid;
  logic [EAST_LANES-1:0]       previous_east_res_last;
  logic [EAST_LANES*RESULT_BITS-1:0] previous_east_res_data;
  logic [LANES-1:0]            previous_res_credit;
  logic                        east_seen [EAST_LANES];
  logic [ROW_BITS-1:0]         east_last_data [EAST_LANES];

  `include "gsu_slice_tb_records.svh"

  // clock
  initial begin
    real period_ns;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // xorshift generator, so a run repeats for a given seed
  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [ROW_BITS-1:0] random_lane();
    logic [31:0] upper;
    upper = random32();
    return {upper[11:0], random128()};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR [%0d] %s: %s", edge_count, test_name, message);
    if (errors >= 10)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // observe the outputs sampled at this edge
  task automatic observe(logic reset_now);
    logic [RESULT_BITS:0] beat;
    logic [RESULT_BITS:0] expected;
    int                   tag;

    // print result beats
    if (print_beats && armed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (west_res_valid[lane])
          $display("RES %0d %0d %016h", lane, west_res_last[lane], west_res_data[RESULT_BITS*lane +: RESULT_BITS]);
      end
    end

    if (!armed)
      return;

    // check the stations
    for (int j = 0; j < EAST_LANES; j++) begin
      logic expected_valid;

      expected_valid = !reset_previous && previous_row_valid[j+1];
      if (east_row_valid[j] !== expected_valid)
        fail($sformatf("east_row_valid[%0d] expected %0d seen %b (west_row_valid[%0d] was %b one cycle earlier)",
                       j, expected_valid, east_row_valid[j], j + 1, previous_row_valid[j+1]));
      if (expected_valid) begin
        if (east_row_data[ROW_BITS*j +: ROW_BITS] !== previous_row_data[ROW_BITS*(j+1) +: ROW_BITS])
          fail($sformatf("east_row_data[%0d] expected %h seen %h", j,
                         previous_row_data[ROW_BITS*(j+1) +: ROW_BITS], east_row_data[ROW_BITS*j +: ROW_BITS]));
        east_seen[j] = 1'b1;
        east_last_data[j] = previous_row_data[ROW_BITS*(j+1) +: ROW_BITS];
      end else if (east_seen[j] && east_row_data[ROW_BITS*j +: ROW_BITS] !== east_last_data[j]) begin
        fail($sformatf("east_row_data[%0d] changed while east_row_valid was low: held %h seen %h", j,
                       east_last_data[j], east_row_data[ROW_BITS*j +: ROW_BITS]));
      end

      expected_valid = !reset_previous && previous_east_credit[j];
      if (west_credit[j+1] !== expected_valid)
        fail($sformatf("west_credit[%0d] expected %0d seen %b (east_credit[%0d] was %b one cycle earlier)",
                       j + 1, expected_valid, west_credit[j+1], j, previous_east_credit[j]));

      expected_valid = !reset_previous && previous_res_credit[j+1];
      if (east_res_credit[j] !== expected_valid)
        fail($sformatf("east_res_credit[%0d] expected %0d seen %b (west_res_credit[%0d] was %b one cycle earlier)",
                       j, expected_valid, east_res_credit[j], j + 1, previous_res_credit[j+1]));

      expected_valid = !reset_previous && previous_east_res_valid[j];
      if (west_res_valid[j+1] !== expected_valid)
        fail($sformatf("west_res_valid[%0d] expected %0d seen %b (east_res_valid[%0d] was %b one cycle earlier)",
                       j + 1, expected_valid, west_res_valid[j+1], j, previous_east_res_valid[j]));
      beat = {west_res_last[j+1], west_res_data[RESULT_BITS*(j+1) +: RESULT_BITS]};
      if (expected_valid) begin
        expected = {previous_east_res_last[j], previous_east_res_data[RESULT_BITS*j +: RESULT_BITS]};
        if (beat !== expected)
          fail($sformatf("west result lane %0d expected last %0d data %h seen last %b data %h", j + 1,
                         expected[RESULT_BITS], expected[RESULT_BITS-1:0], beat[RESULT_BITS], beat[RESULT_BITS-1:0]));
        lane_seen[j+1] = 1'b1;
        lane_last_beat[j+1] = expected;
      end else if (lane_seen[j+1] && beat !== lane_last_beat[j+1]) begin
        fail($sformatf("west result lane %0d changed while valid was low: held %h seen %h", j + 1,
                       lane_last_beat[j+1], beat));
      end
    end

    // check lane 0 right after a reset
    if (reset_previous) begin
      if (west_credit[0] !== 1'b0)
        fail($sformatf("west_credit[0] is %b in the cycle after reset", west_credit[0]));
      if (west_res_valid[0] !== 1'b0)
        fail($sformatf("west_res_valid[0] is %b in the cycle after reset", west_res_valid[0]));
    end

    if (reset_now)
      return;

    // count credits
    if (west_credit[0] === 1'b1) begin
      credit_pulses++;
      last_credit_edge = edge_count;
    end else if (west_credit[0] !== 1'b0) begin
      fail($sformatf("west_credit[0] is %b", west_credit[0]));
    end

    // take a result beat
    beat = {west_res_last[0], west_res_data[RESULT_BITS-1:0]};
    if (west_res_valid[0] === 1'b1) begin
      beats_received++;
      lane_seen[0] = 1'b1;
      lane_last_beat[0] = beat;
      if (result_buffer.size() >= RESULT_DEPTH)
        fail($sformatf("result beat %h arrived with all %0d merge entries full", beat, RESULT_DEPTH));
      result_buffer.push_back(beat);
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected result beat last %b data %h", beat[RESULT_BITS], beat[RESULT_BITS-1:0]));
      end else begin
        expected = expected_beats.pop_front();
        tag = expected_tags.pop_front();
        if (beat !== expected)
          fail($sformatf("%s expected last %0d data %h seen last %b data %h", beat_name(tag),
                         expected[RESULT_BITS], expected[RESULT_BITS-1:0], beat[RESULT_BITS], beat[RESULT_BITS-1:0]));
      end
    end else if (west_res_valid[0] !== 1'b0) begin
      fail($sformatf("west_res_valid[0] is %b", west_res_valid[0]));
    end else if (lane_seen[0] && beat !== lane_last_beat[0]) begin
      fail($sformatf("west result lane 0 changed while valid was low: held %h seen %h", lane_last_beat[0], beat));
    end
  endtask

  // Do each cycle's work in one process at the falling edge, and let the test thread wait for it.
  // A task holding this work was inlined at every wait, and the C++ build took about 20 minutes.
  event cycle_done;

  // sample the outputs, then drive the inputs for the next rising edge
  always @(negedge clk) begin : cycle
    logic reset_now;
    logic credit_in;
    logic send;
    logic [ROW_BITS:0] entry;
    logic [ROW_BITS-1:0] row;
    logic [31:0] code;

    edge_count++;
    if (edge_count > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
      finish_bench();
    end

    // the slice's own reset register acts one edge after rst_n
    reset_now = !rst_n;
    credit_in = armed && !reset_now && (west_credit[0] === 1'b1);
    observe(reset_now);

    if (reset_now) begin
      model_clear();
      expected_beats.delete();
      expected_tags.delete();
      result_buffer.delete();
      credits = QUEUE_DEPTH;
      credit_in = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        lane_seen[lane] = 1'b0;
      for (int j = 0; j < EAST_LANES; j++)
        east_seen[j] = 1'b0;
    end

    // send a row while a credit is held
    send = !reset_now && pending_rows.size() > 0 && (credits + credit_in > 0) && chance(send_percent);
    west_row_valid = '0;
    for (int lane = 0; lane < LANES; lane++)
      west_row_data[ROW_BITS*lane +: ROW_BITS] = random_lane();
    if (send) begin
      entry = pending_rows.pop_front();
      row = entry[ROW_BITS-1:0];
      if (entry[ROW_BITS]) begin
        code = random32();
        row[VALUE_BITS-1:0] = random_value();
        row[ROW_RESCALE_LSB +: 2] = code[1:0];
      end
      west_row_valid[0] = 1'b1;
      west_row_data[ROW_BITS-1:0] = row;
      rows_sent++;
      if (row[ROW_FLUSH_BIT])
        model_flush();
      else
        model_update(int'(row[ROW_RECORD_LSB +: RECORD_BITS]),
                     model_addend(row[VALUE_BITS-1:0], row[ROW_RESCALE_LSB +: 2]));
    end
    credits = credits + int'(credit_in) - int'(send);
    if (credits > QUEUE_DEPTH)
      fail($sformatf("west_credit[0] returned a credit beyond the %0d queue entries", QUEUE_DEPTH));

    // pop the merge buffer
    west_res_credit = '0;
    if (!reset_now && result_buffer.size() > 0 && chance(pop_percent)) begin
      void'(result_buffer.pop_front());
      west_res_credit[0] = 1'b1;
    end

    // drive the feedthrough lanes
    for (int j = 0; j < EAST_LANES; j++) begin
      west_row_valid[j+1] = chance(feed_percent);
      east_credit[j] = chance(feed_percent);
      east_res_valid[j] = chance(feed_percent);
      east_res_last[j] = chance(20);
      east_res_data[RESULT_BITS*j +: RESULT_BITS] = {random32(), random32()};
      west_res_credit[j+1] = chance(feed_percent);
    end

    if (print_beats && west_row_valid != '0)
      $display("ROW %h %h", west_row_valid, west_row_data);

    // keep this edge's inputs for the station checks
    previous_row_valid = west_row_valid;
    previous_row_data = west_row_data;
    previous_east_credit = east_credit;
    previous_east_res_valid = east_res_valid;
    previous_east_res_last = east_res_last;
    previous_east_res_data = east_res_data;
    previous_res_credit = west_res_credit;
    reset_previous = reset_now;
    if (reset_now)
      armed = 1'b1;
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count) tick();
  endtask

  // hold rst_n low for the given number of rising edges
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    if (print_beats)
      $display("RESET");
    $display("[%0d] %s: reset for %0d cycle(s)", edge_count, test_name, length);
    repeat (length) tick();
    rst_n = 1'b1;
  endtask

  // build rows
  function automatic logic [ROW_BITS-1:0] make_row(int record, logic [VALUE_BITS-1:0] value, int code);
    return {1'b0, code[1:0], record[RECORD_BITS-1:0], value};
  endfunction

  task automatic queue_row(int record, logic [VALUE_BITS-1:0] value, int code);
    pending_rows.push_back({1'b0, make_row(record, value, code)});
  endtask

  task automatic queue_random_row(int record);
    pending_rows.push_back({1'b1, make_row(record, '0, 0)});
  endtask

  task automatic queue_flush();
    logic [ROW_BITS-1:0] row;
    row = '0;
    row[ROW_FLUSH_BIT] = 1'b1;
    pending_rows.push_back({1'b0, row});
  endtask

  // values that stress the chunk carries
  function automatic logic [VALUE_BITS-1:0] random_value();
    logic [31:0] sign;
    sign = random32();
    case (random32() % 8)
      0: return random128();
      1: return {{96{1'b0}}, random32()};
      2: return -{{96{1'b0}}, random32()};
      3: return {128{1'b1}};
      4: return 128'd1;
      5: return {1'b0, {127{1'b1}}};
      6: return {1'b1, {127{1'b0}}};
      default: return {{64{sign[0]}}, random32(), random32()};
    endcase
  endfunction

  function automatic int random_record();
    return int'(random32() % RECORDS);
  endfunction

  // queue rows that add an exact amount to one record
  task automatic queue_amount(int record, logic [WIDE_BITS-1:0] amount);
    logic signed [WIDE_BITS-1:0] remaining;
    logic signed [WIDE_BITS-1:0] largest;
    logic signed [WIDE_BITS-1:0] smallest;
    logic signed [WIDE_BITS-1:0] value_max;
    logic signed [WIDE_BITS-1:0] value_min;
    logic signed [WIDE_BITS-1:0] quotient;

    value_max = (192'sd1 <<< 127) - 192'sd1;
    value_min = -(192'sd1 <<< 127);
    largest = value_max * 192'sd1000;
    smallest = value_min * 192'sd1000;
    remaining = amount;
    while (remaining != 0) begin
      if (remaining >= largest) begin
        queue_row(record, value_max[127:0], 3);
        remaining = remaining - largest;
      end else if (remaining <= smallest) begin
        queue_row(record, value_min[127:0], 3);
        remaining = remaining - smallest;
      end else if (remaining > value_max || remaining < value_min) begin
        quotient = remaining / 192'sd1000;
        queue_row(record, quotient[127:0], 3);
        remaining = remaining - quotient * 192'sd1000;
      end else begin
        queue_row(record, remaining[127:0], 0);
        remaining = 0;
      end
    end
  endtask

  // wait until every row is sent, every beat is in and every credit is back
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (pending_rows.size() > 0 || expected_beats.size() > 0 || result_buffer.size() > 0
           || credits != QUEUE_DEPTH) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no drain after %0d cycles: %0d rows pending, %0d beats expected, %0d in merge, %0d of %0d credits",
                       limit, pending_rows.size(), expected_beats.size(), result_buffer.size(), credits, QUEUE_DEPTH));
        finish_bench();
      end
    end
  endtask

  // send one row and wait for its credit, which ends the reset sweep
  task automatic wait_sweep_done();
    queue_row(0, 128'd0, 0);
    send_percent = 100;
    wait_drained(4000);
  endtask

  task automatic flush_and_check(int limit);
    queue_flush();
    wait_drained(limit);
    run_cycles(20);
  endtask

  // measure the issue spacing of a burst from its credit pulses
  task automatic check_burst_rate(int rows, string label);
    int unsigned first_edge;
    int unsigned pulses_before;
    int          span;

    pulses_before = credit_pulses;
    send_percent = 100;
    while (credit_pulses == pulses_before)
      tick();
    first_edge = last_credit_edge;
    while (credit_pulses < pulses_before + rows)
      tick();
    span = int'(last_credit_edge - first_edge);
    $display("[%0d] %s: %s, %0d updates issued over %0d cycles", edge_count, test_name, label, rows, span);
    if (span > 2 * (rows - 1))
      fail($sformatf("%s took %0d cycles for %0d updates, more than one update every second cycle", label, span, rows));
  endtask

  // count beats that arrive while the merge withholds its credits
  task automatic check_withheld(int cycles);
    int unsigned beats_before;
    pop_percent = 0;
    beats_before = beats_received;
    run_cycles(cycles);
    $display("[%0d] %s: %0d beats arrived with credits withheld", edge_count, test_name, beats_received - beats_before);
    if (result_buffer.size() != RESULT_DEPTH)
      fail($sformatf("%0d beats held at the merge after %0d cycles of withheld credits, expected %0d",
                     result_buffer.size(), cycles, RESULT_DEPTH));
  endtask

  `include "gsu_slice_tb_tests.svh"

  initial begin
    logic [63:0] seed;

    test_name = "start";
    edge_count = 0;
    errors = 0;
    armed = 1'b0;
    reset_previous = 1'b0;
    credits = QUEUE_DEPTH;
    send_percent = 100;
    pop_percent = 100;
    feed_percent = 50;
    rows_sent = 0;
    credit_pulses = 0;
    last_credit_edge = 0;
    beats_received = 0;
    pending_rows.delete();
    result_buffer.delete();
    expected_beats.delete();
    expected_tags.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_seen[lane] = 1'b0;
      lane_last_beat[lane] = '0;
    end
    for (int j = 0; j < EAST_LANES; j++) begin
      east_seen[j] = 1'b0;
      east_last_data[j] = '0;
    end
    ten_38 = power_of_ten(38);
    model_clear();

    seed = 64'h2545_f491_4f6c_dd1d;
    void'($value$plusargs("seed=%d", seed));
    random_state = (seed == 0) ? 64'h1 : seed;
    print_beats = $test$plusargs("print_beats");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_row_valid = '0;
    west_row_data = '0;
    west_res_credit = '0;
    east_credit = '0;
    east_res_valid = '0;
    east_res_last = '0;
    east_res_data = '0;
    previous_row_valid = '0;
    previous_row_data = '0;
    previous_east_credit = '0;
    previous_east_res_valid = '0;
    previous_east_res_last = '0;
    previous_east_res_data = '0;
    previous_res_credit = '0;

    $display("[0] %s: queue depth %0d, result depth %0d", test_name, QUEUE_DEPTH, RESULT_DEPTH);
    apply_reset(3);

    case (test_name)
      "random":       test_random();
      "same_record":  test_same_record();
      "flush":        test_flush();
      "overflow":     test_overflow();
      "reset":        test_reset();
      "feedthrough":  test_feedthrough();
      "workload":     test_workload();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // catch late beats and lost credits
    run_cycles(100);
    if (credits != QUEUE_DEPTH)
      fail($sformatf("%0d of %0d credits back at the end", credits, QUEUE_DEPTH));
    if (expected_beats.size() != 0)
      fail($sformatf("%0d result beats never arrived", expected_beats.size()));
    $display("[%0d] %s: %0d rows sent, %0d result beats checked", edge_count, test_name, rows_sent, beats_received);
    finish_bench();
  end

endmodule
