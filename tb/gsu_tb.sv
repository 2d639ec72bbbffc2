// Group-sum unit testbench

`timescale 1ns/1ps

module gsu_tb;
  import gsu_pkg::*;

  localparam int STALL_LIMIT = 4000;
  localparam int ERROR_LIMIT = 10;

  // A close that emits nothing takes one sweep of 512 records at one every second cycle
  // (about 1,030 cycles) plus the fixed path latencies, counted from the edge at which the
  // decoder can first take the closing beat.
  localparam int EMPTY_CLOSE_LIMIT = 1100;

  // clock and ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [639:0] s_axis_tdata = '0;
  logic [4:0]   s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  gsu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  `include "gsu_tb_reference.svh"

  typedef struct packed {
    int unsigned close_id;
    logic [17:0] tag;
    logic [12:0] groups;
    logic [31:0] dropped;
    logic [1:0]  aggregate;
    int unsigned beat_index;
    int unsigned taken_edge;
    bit          timed;
  } close_t;

  // run settings
  string       test_name;
  real         period_ns = 0.8889;
  bit          print_beats;
  int unsigned max_edges = 200000;
  int unsigned valid_gap_percent = 0;
  int unsigned ready_mode = 0;
  int unsigned ready_percent = 100;

  // pseudo-random sources, one for stimulus and one for m_axis_tready
  logic [63:0] stimulus_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] ready_state = 64'hD1B5_4A32_D192_ED03;

  // counters
  int unsigned edge_count = 0;
  int unsigned monitor_edges = 0;
  int unsigned last_activity = 0;
  int unsigned errors = 0;
  int unsigned beats_sent = 0;
  int unsigned beats_in = 0;
  int unsigned rows_in = 0;
  int unsigned beats_out = 0;
  int unsigned closes_checked = 0;
  int unsigned groups_checked = 0;
  int unsigned resets_seen = 0;

  // query state at the ingress
  logic        query_open;
  logic [17:0] open_tag;
  logic [1:0]  open_aggregate;
  logic [31:0] dropped;
  int unsigned close_number = 0;
  int unsigned episode_closes = 0;
  int unsigned last_trailer_edge = 0;
  close_t      expected_closes [$];
  result_t     expected_results [SLICES][$];

  // result parser
  int unsigned output_phase = 0;
  result_t     current_result;

  // reset episode
  bit          sampled_rst_n = 1'b1;
  bit          reset_episode = 1'b0;
  int          reset_edges = 0;
  int          release_edges = -1;

  // egress handshake history
  bit          output_waiting = 1'b0;
  logic [63:0] waiting_data;
  logic        waiting_last;
  bit          output_seen = 1'b0;
  logic [63:0] last_data;
  logic        last_last;

  // xorshift generators
  function automatic logic [31:0] stimulus_random();
    stimulus_state = stimulus_state ^ (stimulus_state << 13);
    stimulus_state = stimulus_state ^ (stimulus_state >> 7);
    stimulus_state = stimulus_state ^ (stimulus_state << 17);
    return stimulus_state[47:16];
  endfunction

  function automatic logic [31:0] ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 7);
    ready_state = ready_state ^ (ready_state << 17);
    return ready_state[47:16];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return stimulus_random() % limit;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return (stimulus_random() % 100) < percent;
  endfunction

  function automatic logic [639:0] random_data();
    logic [639:0] data;
    for (int i = 0; i < 20; i++)
      data[32*i +: 32] = stimulus_random();
    return data;
  endfunction

  // stop on a miss
  function automatic void finish_fail(string reason);
    $display("BENCH FAIL %s: %0d errors, %0d closes checked", reason, errors, closes_checked);
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    $display("ERROR edge %0d (%0t): %s", monitor_edges, $time, message);
    if (errors >= ERROR_LIMIT)
      finish_fail("error limit");
  endfunction

  function automatic string aggregate_name(logic [1:0] aggregate);
    case (aggregate)
      AGGREGATE_COUNT: return "COUNT";
      AGGREGATE_AVG: return "AVG";
      default: return "SUM";
    endcase
  endfunction

  // clear the reference at reset
  function automatic void model_reset();
    records_clear();
    query_open = 1'b0;
    open_tag = '0;
    open_aggregate = AGGREGATE_SUM;
    dropped = '0;
    episode_closes = 0;
    expected_closes.delete();
    for (int s = 0; s < SLICES; s++)
      expected_results[s].delete();
    output_phase = 0;
  endfunction

  // snapshot every record with rows, then clear them
  function automatic void model_close(logic [17:0] tag, logic [1:0] aggregate);
    close_t info;
    int unsigned groups;
    int group;

    close_number++;
    groups = 0;
    for (int record = 0; record < RECORDS; record++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        group = record * SLICES + slice;
        if (record_count[group] != 0) begin
          expected_results[slice].push_back(group_result(group, aggregate, close_number));
          groups++;
        end
      end
    end
    records_clear();

    info.close_id = close_number;
    info.tag = tag;
    info.groups = groups[12:0];
    info.dropped = dropped;
    info.aggregate = aggregate;
    info.beat_index = beats_in;
    info.taken_edge = monitor_edges;

    // Time only a close that follows another in the same reset episode, because the
    // first one can meet the record sweep after reset.
    info.timed = episode_closes != 0 && groups == 0 && ready_mode == 0;
    episode_closes++;
    expected_closes.push_back(info);
    $display("close %0d at edge %0d: tag %05h %s, %0d groups, %0d dropped",
             close_number, monitor_edges, tag, aggregate_name(aggregate), groups, dropped);
    dropped = '0;
  endfunction

  // apply one accepted input beat
  function automatic void model_input(logic [4:0] user, logic [639:0] data);
    logic [159:0] lane;
    logic [1:0] aggregate;

    if (user[0]) begin
      lane = data[159:0];
      aggregate = (lane[7:6] == 2'd3) ? AGGREGATE_SUM : lane[7:6];
      if (lane[8]) begin
        if (query_open)
          model_close(open_tag, open_aggregate);
        else
          model_close(lane[159:142], aggregate);
        query_open = 1'b0;
      end else begin
        if (query_open)
          model_close(open_tag, open_aggregate);
        query_open = 1'b1;
        open_tag = lane[159:142];
        open_aggregate = aggregate;
      end
      return;
    end

    for (int k = 0; k < LANES; k++) begin
      if (user[k+1]) begin
        lane = data[160*k +: 160];
        if (query_open && lane[159:142] == open_tag) begin
          record_update(int'(lane[139:128]), row_addend(lane[127:0], lane[141:140]));
          rows_in++;
        end else if (dropped != 32'hFFFF_FFFF) begin
          dropped = dropped + 32'd1;
        end
      end
    end
  endfunction

  // check one accepted output beat
  function automatic void model_output(logic last, logic [63:0] data);
    close_t head;
    logic [63:0] expected;
    int slice;

    if (output_phase != 0) begin
      expected = (output_phase == 1) ? current_result.value_low : current_result.value_high;
      if (last)
        report_error($sformatf("tlast on value beat %0d of group %0d", output_phase, current_result.header[11:0]));
      if (data != expected)
        report_error($sformatf("group %0d value beat %0d: expected %016h, seen %016h",
                               current_result.header[11:0], output_phase, expected, data));
      output_phase = (output_phase == 1) ? 2 : 0;
      return;
    end

    if (expected_closes.size() == 0) begin
      report_error($sformatf("beat with no close pending: tlast %0d data %016h", last, data));
      return;
    end
    head = expected_closes[0];

    // check the trailer
    if (last) begin
      for (int s = 0; s < SLICES; s++) begin
        while (expected_results[s].size() != 0 && expected_results[s][0].close_id == head.close_id) begin
          report_error($sformatf("close %0d: trailer before group %0d", head.close_id,
                                 expected_results[s][0].header[11:0]));
          void'(expected_results[s].pop_front());
        end
      end
      expected = {head.dropped, 1'b0, head.groups, head.tag};
      if (data != expected)
        report_error($sformatf("close %0d trailer: expected %016h, seen %016h", head.close_id, expected, data));
      void'(expected_closes.pop_front());
      closes_checked++;

      // check the sweep time of a close that emits nothing
      if (head.timed) begin
        int unsigned start;
        start = (head.taken_edge > last_trailer_edge + 2) ? head.taken_edge : last_trailer_edge + 2;
        $display("close %0d: empty, trailer %0d edges after the decoder could take its beat",
                 head.close_id, monitor_edges - start);
        if (monitor_edges - start > EMPTY_CLOSE_LIMIT)
          report_error($sformatf("close %0d: empty close took %0d edges, limit %0d", head.close_id,
                                 monitor_edges - start, EMPTY_CLOSE_LIMIT));
      end
      last_trailer_edge = monitor_edges;
      $display("close %0d checked at edge %0d: %0d groups", head.close_id, monitor_edges, head.groups);
      return;
    end

    // check a group header
    slice = int'(data[2:0]);
    if (expected_results[slice].size() == 0 || expected_results[slice][0].close_id != head.close_id) begin
      report_error($sformatf("close %0d: group %0d not expected (header %016h)", head.close_id, data[11:0], data));
      output_phase = (head.aggregate == AGGREGATE_COUNT) ? 0 : 1;
      current_result = '0;
      return;
    end
    current_result = expected_results[slice].pop_front();
    groups_checked++;
    note_group(slice);
    if (data != current_result.header)
      report_error($sformatf("close %0d header: expected %016h, seen %016h", head.close_id,
                             current_result.header, data));
    if (current_result.aggregate != AGGREGATE_COUNT)
      output_phase = 1;
  endfunction

  // generate the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // drive m_axis_tready patterns
  int unsigned ready_hold = 0;
  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = (ready_random() % 100) < ready_percent;
      2: begin
        // alternate long stalls with short bursts
        if (ready_hold != 0) begin
          ready_hold--;
        end else begin
          m_axis_tready = ~m_axis_tready;
          ready_hold = m_axis_tready ? ready_random() % 6 : 20 + ready_random() % 180;
        end
      end
      3: m_axis_tready = ~m_axis_tready;
      default: m_axis_tready = 1'b0;
    endcase
  end

  // sample and check on every edge
  always @(posedge clk) begin
    bit discard;

    monitor_edges++;

    // track the reset episode
    if (!rst_n) begin
      if (sampled_rst_n) begin
        reset_episode = 1'b1;
        reset_edges = 0;
        resets_seen++;
        if (print_beats)
          $display("RESET");
        model_reset();
        output_waiting = 1'b0;
        output_seen = 1'b0;
      end else begin
        reset_edges++;
      end
      release_edges = -1;
    end else if (reset_episode) begin
      reset_edges++;
      release_edges++;
    end
    sampled_rst_n = rst_n;
    discard = reset_episode && (reset_edges <= 3 || !rst_n);

    // check the ports against the reset timeline
    // reset_edges counts from E, the first edge that samples rst_n low, and release_edges from
    // F, the first that samples it high again. Each sample reads the port as it stood before the edge.
    if (reset_episode) begin
      if (reset_edges >= 2 && release_edges <= 3 && s_axis_tready)
        report_error($sformatf("s_axis_tready high in reset (%0d edges after E, %0d after F)", reset_edges,
                               release_edges));
      if (release_edges == 4 && !s_axis_tready)
        report_error("s_axis_tready still low after edge F + 3");
      if (reset_edges >= 3 && (m_axis_tvalid || m_axis_tlast || m_axis_tdata != '0))
        report_error($sformatf("m_axis not cleared after edge E + 2: valid %0d last %0d data %016h",
                               m_axis_tvalid, m_axis_tlast, m_axis_tdata));

      // hold m_axis_tdata and m_axis_tlast at 0 until the first beat
      if (reset_edges == 3) begin
        output_seen = 1'b1;
        last_data = '0;
        last_last = 1'b0;
      end
      if (release_edges == 8)
        reset_episode = 1'b0;
    end

    // apply ingress beats
    if (s_axis_tvalid && s_axis_tready) begin
      last_activity = monitor_edges;
      if (!discard) begin
        if (print_beats)
          $display("IN %h %h", s_axis_tuser, s_axis_tdata);
        beats_in++;
        model_input(s_axis_tuser, s_axis_tdata);

        // The decoder stops at a close until its trailer has left, so only the
        // two-entry ingress register slice can take beats behind it.
        if (expected_closes.size() != 0 && beats_in - expected_closes[0].beat_index > 2)
          report_error($sformatf("beat %0d taken while close %0d waits for its trailer, %0d beats after it",
                                 beats_in, expected_closes[0].close_id, beats_in - expected_closes[0].beat_index));
      end
    end

    // check egress handshake rules
    if (!discard) begin
      if (output_waiting) begin
        if (!m_axis_tvalid)
          report_error("m_axis_tvalid fell before the beat was taken");
        else if (m_axis_tdata != waiting_data || m_axis_tlast != waiting_last)
          report_error($sformatf("m_axis beat changed while stalled: %0d %016h became %0d %016h",
                                 waiting_last, waiting_data, m_axis_tlast, m_axis_tdata));
      end
      if (!m_axis_tvalid && output_seen && (m_axis_tdata != last_data || m_axis_tlast != last_last))
        report_error($sformatf("m_axis data moved while idle: %0d %016h became %0d %016h",
                               last_last, last_data, m_axis_tlast, m_axis_tdata));
      output_waiting = m_axis_tvalid && !m_axis_tready;
      waiting_data = m_axis_tdata;
      waiting_last = m_axis_tlast;
    end

    // check egress beats
    if (m_axis_tvalid && m_axis_tready) begin
      last_activity = monitor_edges;
      if (print_beats)
        $display("OUT %0d %h", m_axis_tlast, m_axis_tdata);
      if (!discard) begin
        beats_out++;
        output_seen = 1'b1;
        last_data = m_axis_tdata;
        last_last = m_axis_tlast;
        model_output(m_axis_tlast, m_axis_tdata);
      end
    end

    // stop a stalled or overlong run
    if ((s_axis_tvalid || expected_closes.size() != 0) && monitor_edges - last_activity > STALL_LIMIT)
      finish_fail($sformatf("no handshake for %0d edges", STALL_LIMIT));
    if (monitor_edges > max_edges)
      finish_fail($sformatf("run exceeded %0d edges", max_edges));
  end

  // build lanes
  function automatic logic [159:0] row_lane(logic [127:0] value, logic [11:0] group, logic [1:0] code,
                                            logic [17:0] tag);
    return {tag, code, group, value};
  endfunction

  function automatic logic [159:0] config_lane(logic [17:0] tag, logic [1:0] aggregate, logic flush,
                                               logic [5:0] scale);
    logic [159:0] lane;
    lane = '0;
    lane[159:142] = tag;
    lane[8] = flush;
    lane[7:6] = aggregate;
    lane[5:0] = scale;
    return lane;
  endfunction

  // Drive on the falling edge and sample on the rising one, so that the unit never
  // sees a bench change in the edge that samples it.
  task automatic put_beat(logic [4:0] user, logic [639:0] data);
    while (valid_gap_percent != 0 && random_percent(valid_gap_percent)) begin
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 5'(stimulus_random());
      s_axis_tdata = random_data();
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tdata = data;
    @(posedge clk);
    while (!s_axis_tready)
      @(posedge clk);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    beats_sent++;
  endtask

  task automatic idle(int cycles);
    s_axis_tvalid = 1'b0;
    repeat (cycles)
      @(negedge clk);
  endtask

  // beat under construction
  logic [639:0] build_data;
  logic [4:0]   build_user;

  function automatic void beat_begin();
    build_data = random_data();
    build_user = '0;
  endfunction

  function automatic void beat_row(int lane, logic [127:0] value, logic [11:0] group, logic [1:0] code,
                                   logic [17:0] tag);
    build_data[160*lane +: 160] = row_lane(value, group, code, tag);
    build_user[lane+1] = 1'b1;
  endfunction

  task automatic beat_send();
    put_beat(build_user, build_data);
  endtask

  // send configuration beats with noise in the ignored bits and lanes
  task automatic send_config(logic [17:0] tag, logic [1:0] aggregate, logic flush);
    logic [639:0] data;
    logic [4:0] user;
    data = random_data();
    data[159:142] = tag;
    data[8] = flush;
    data[7:6] = aggregate;
    data[5:0] = 6'(random_below(64));
    user = {4'(stimulus_random()), 1'b1};
    put_beat(user, data);
  endtask

  task automatic send_open(logic [17:0] tag, logic [1:0] aggregate);
    send_config(tag, aggregate, 1'b0);
  endtask

  task automatic send_flush(logic [17:0] tag);
    send_config(tag, 2'(random_below(4)), 1'b1);
  endtask

  task automatic send_row(logic [127:0] value, logic [11:0] group, logic [1:0] code, logic [17:0] tag);
    beat_begin();
    beat_row(int'(random_below(LANES)), value, group, code, tag);
    beat_send();
  endtask

  // wait until every close has been checked
  task automatic wait_results();
    repeat (2)
      @(negedge clk);
    while (expected_closes.size() != 0 || output_phase != 0)
      @(negedge clk);
  endtask

  // hold rst_n low for exactly the given number of rising edges
  task automatic pulse_reset(int low_edges);
    rst_n = 1'b0;
    repeat (low_edges)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic logic [127:0] random_value();
    int unsigned kind;
    int offset;
    logic [127:0] value;
    kind = random_below(100);
    value = {stimulus_random(), stimulus_random(), stimulus_random(), stimulus_random()};
    if (kind < 35) begin
      offset = int'(random_below(2001)) - 1000;
      value = {{96{offset[31]}}, offset};
    end else if (kind < 60)
      value = {{96{value[31]}}, value[31:0]};
    else if (kind < 80)
      value = {{64{value[63]}}, value[63:0]};
    else if (kind < 95)
      value = {{28{value[99]}}, value[99:0]};
    return value;
  endfunction

  `include "gsu_tb_tests.svh"

  // select and start the run
  initial begin
    int seed;

    print_beats = $test$plusargs("print_beats");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($value$plusargs("seed=%d", seed))
      stimulus_state = stimulus_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    ten_pow_38 = power_of_ten(38);
    model_reset();
    $display("gsu_tb: test %s, period %0.4f ns", test_name, period_ns);

    // apply the power-on reset
    repeat (6)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "random": run_random();
      "same_record": run_same_record();
      "query_rules": run_query_rules();
      "overflow": run_overflow();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "workload_spread": run_workload(0);
      "workload_pairs": run_workload(1);
      "round_robin": run_round_robin();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    // drain, then watch for stray beats
    wait_results();
    idle(300);
    if (expected_closes.size() != 0 || output_phase != 0)
      report_error("results still pending at the end");
    $display("FIGURE cycles %0d", monitor_edges);
    $display("summary: %0d beats in, %0d rows accepted, %0d beats out, %0d groups and %0d closes checked, %0d resets",
             beats_in, rows_in, beats_out, groups_checked, closes_checked, resets_seen);
    // Print the pass line only without errors, because the simulator runs on to the end of the
    // time step after $finish and would print it after a failure too
    if (errors != 0) begin
      finish_fail("mismatches");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
