// Testbench runs

logic [11:0] group_pool [$];
logic [127:0] maximum_value = {1'b0, {127{1'b1}}};
logic [127:0] minimum_value = {1'b1, 127'd0};

// pick groups, some of them neighbours in one bank or across banks
function automatic void make_pool(int size);
  logic [11:0] base;
  group_pool.delete();
  while (group_pool.size() < size) begin
    base = 12'(stimulus_random());
    group_pool.push_back(base);
    if (random_percent(30))
      group_pool.push_back(base + 12'd16);
    if (random_percent(20))
      group_pool.push_back(base + 12'd8);
  end
endfunction

function automatic logic [17:0] other_tag(logic [17:0] tag);
  return tag ^ 18'(1 + random_below(18'h3FFFF));
endfunction

function automatic logic [127:0] negate(logic [127:0] value);
  return ~value + 128'd1;
endfunction

function automatic logic [127:0] decimal(int unsigned mantissa, int exponent);
  logic [159:0] result;
  result = 160'(mantissa) * power_of_ten(exponent);
  return result[127:0];
endfunction

// send rows over the pool with some foreign tags and empty beats
task automatic random_traffic(logic [17:0] tag, int beats, int unsigned mismatch_percent);
  for (int b = 0; b < beats; b++) begin
    beat_begin();
    if (!random_percent(3)) begin
      for (int k = 0; k < LANES; k++) begin
        if (random_percent(70))
          beat_row(k, random_value(), group_pool[random_below(group_pool.size())], 2'(random_below(4)),
                   random_percent(mismatch_percent) ? other_tag(tag) : tag);
      end
    end
    beat_send();
  end
endtask

// run several queries, each closed by a flush or by the next open
task automatic random_session(int queries, int beats);
  logic [17:0] tag;
  logic [1:0] aggregate;
  for (int query = 0; query < queries; query++) begin
    tag = 18'(stimulus_random());
    aggregate = 2'(random_below(4));
    make_pool((aggregate == AGGREGATE_AVG) ? 10 : 40);
    send_open(tag, aggregate);
    random_traffic(tag, beats, 5);
    if (random_percent(60))
      send_flush(18'(stimulus_random()));
  end
endtask

task automatic run_random();
  logic [17:0] tag;
  logic [1:0] aggregates [6] = '{AGGREGATE_SUM, AGGREGATE_COUNT, AGGREGATE_AVG, 2'd3, AGGREGATE_AVG, AGGREGATE_SUM};

  ready_mode = 1;
  ready_percent = 70;
  valid_gap_percent = 15;
  for (int query = 0; query < 6; query++) begin
    tag = 18'(stimulus_random());
    make_pool((aggregates[query] == AGGREGATE_AVG) ? 12 : 48);
    $display("random: query %0d, tag %05h, aggregate code %0d, %0d pool groups", query, tag,
             aggregates[query], group_pool.size());
    send_open(tag, aggregates[query]);
    random_traffic(tag, 250, 5);

    // leave every third query to be closed by the next open
    if (query % 3 != 2)
      send_flush(18'(stimulus_random()));
  end
  send_flush(18'(stimulus_random()));
endtask

// pick values that ripple saved carries through every chunk
function automatic logic [127:0] carry_value();
  case (random_below(10))
    0: return {128{1'b1}};
    1: return 128'd1;
    2: return 128'hFFFF;
    3: return {16'd0, {112{1'b1}}};
    4: return negate(128'd1 << 64);
    5: return maximum_value;
    6: return minimum_value;
    7: return negate(128'hFFFF);
    default: return {stimulus_random(), stimulus_random(), stimulus_random(), stimulus_random()};
  endcase
endfunction

// rows queued for packing four to a beat
logic [11:0]  row_groups [$];
logic [127:0] row_values [$];
logic [1:0]   row_codes [$];

function automatic void queue_rows(logic [11:0] group, logic [127:0] value, logic [1:0] code, int count);
  for (int i = 0; i < count; i++) begin
    row_groups.push_back(group);
    row_values.push_back(value);
    row_codes.push_back(code);
  end
endfunction

// add 2^127 * multiplier as rows of 2^127 scaled by 1000, 100, 10 and 1
function automatic void queue_power_rows(logic [11:0] group, logic [127:0] value, int multiplier);
  queue_rows(group, value, 2'd3, multiplier / 1000);
  queue_rows(group, value, 2'd2, (multiplier % 1000) / 100);
  queue_rows(group, value, 2'd1, (multiplier % 100) / 10);
  queue_rows(group, value, 2'd0, multiplier % 10);
endfunction

task automatic send_queued_rows(logic [17:0] tag);
  while (row_groups.size() != 0) begin
    beat_begin();
    for (int k = 0; k < LANES; k++) begin
      if (row_groups.size() != 0)
        beat_row(k, row_values.pop_front(), row_groups.pop_front(), row_codes.pop_front(), tag);
    end
    beat_send();
  end
endtask

// build a value from chunks at the edges of a 16-bit add
function automatic logic [127:0] chunk_pattern_value();
  logic [15:0] chunk;
  logic [127:0] value;
  for (int i = 0; i < 8; i++) begin
    case (random_below(7))
      0: chunk = 16'h0000;
      1: chunk = 16'h0001;
      2: chunk = 16'hFFFE;
      3: chunk = 16'hFFFF;
      4: chunk = 16'h8000;
      5: chunk = 16'h7FFF;
      default: chunk = 16'(stimulus_random());
    endcase
    value[16*i +: 16] = chunk;
  end
  return value;
endfunction

// build three rows that leave a fresh record with the given chunks and saved carries
// A chunk of FFFF with its carry set needs the carry below it raised by the first two rows,
// so the chunk below such a chunk must be at most FFFD.
function automatic logic [2:0][127:0] carry_state_rows(logic [127:0] chunks, logic [7:0] carries);
  logic [2:0][127:0] rows;
  logic [7:0] raised;
  logic [15:0] target;
  logic [15:0] middle;

  // mark the carries that the first two rows must leave
  for (int j = 0; j < 8; j++) begin
    raised[j] = 1'b0;
    if (j < 7)
      raised[j] = chunks[16*(j+1) +: 16] == 16'hFFFF && carries[j+1];
  end

  // choose the chunk after two rows, then split it over those rows
  for (int j = 0; j < 8; j++) begin
    target = chunks[16*j +: 16];
    if (target == 16'hFFFF && carries[j])
      middle = 16'hFFFF;
    else if (carries[j])
      middle = target + 16'd1;
    else
      middle = 16'd0;
    rows[0][16*j +: 16] = raised[j] ? 16'hFFFF : middle;
    rows[1][16*j +: 16] = raised[j] ? middle + 16'd1 : 16'd0;
    rows[2][16*j +: 16] = carries[j] ? 16'hFFFF : target;
  end
  return rows;
endfunction

function automatic logic [15:0] plain_chunk();
  return 16'(stimulus_random() % 32'hFFFE);
endfunction

// queue records that hit each carry case of the sweep at every chunk position of every slice
// Each case is a class of the chunk (FFFF, FFFE or other), its saved carry from below,
// and a carry coming up from the chunk below, which a chunk of FFFF over a saved carry makes.
// The cases are listed first and then walked with a loop of run-time length, because the
// simulator unrolled the nested loops into a coverage build that the C++ compiler refused.
function automatic void queue_sweep_cases();
  int cases [$];
  int record;
  int position;
  int kind;
  int slice;
  logic [127:0] chunks;
  logic [7:0] carries;
  logic [2:0][127:0] rows;

  // list record, position, kind and slice of every case
  record = 0;
  for (int p = 1; p < 8; p++) begin
    for (int k = 0; k < 12; k++) begin
      if (!(p == 1 && k >= 6)) begin
        for (int s = 0; s < SLICES; s++)
          cases.push_back((record << 16) | (p << 8) | (k << 4) | s);
        record++;
      end
    end
  end

  // set the chunks around the position, then queue three rows for the record
  foreach (cases[c]) begin
    record = cases[c] >> 16;
    position = (cases[c] >> 8) & 255;
    kind = (cases[c] >> 4) & 15;
    slice = cases[c] & 15;
    for (int j = 0; j < 8; j++)
      chunks[16*j +: 16] = plain_chunk();
    carries = 8'(stimulus_random());
    case (kind % 3)
      0: chunks[16*position +: 16] = 16'hFFFF;
      1: chunks[16*position +: 16] = 16'hFFFE;
      default: ;
    endcase
    carries[position] = 1'b0;
    carries[position-1] = 1'((kind / 3) % 2);
    if (kind >= 6) begin
      chunks[16*(position-1) +: 16] = 16'hFFFF;
      carries[position-2] = 1'b1;
    end
    rows = carry_state_rows(chunks, carries);
    for (int r = 0; r < 3; r++)
      queue_rows(12'(record * SLICES + slice), rows[r], 2'd0, 1);
  end
endfunction

// walk one bit of either sign through every rescale code in every slice
function automatic void queue_single_bits();
  for (int k = 0; k < 128; k++) begin
    for (int code = 0; code < 4; code++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (k < 127)
          queue_rows(12'((64 + k) * SLICES + s), 128'd1 << k, 2'(code), 1);
        queue_rows(12'((64 + k) * SLICES + s), negate(128'd1 << k), 2'(code), 1);
      end
    end
  end
endfunction

task automatic run_same_record();
  logic [11:0] single [SLICES][2];
  logic [11:0] lower [SLICES];
  logic [1:0] aggregates [3] = '{AGGREGATE_SUM, AGGREGATE_AVG, AGGREGATE_COUNT};
  logic [17:0] tag;
  int record;

  ready_mode = 0;
  valid_gap_percent = 0;

  // choose one record per bank and a pair r, r+2 per slice
  for (int s = 0; s < SLICES; s++) begin
    for (int bank = 0; bank < 2; bank++) begin
      record = int'(random_below(256)) * 2 + bank;
      single[s][bank] = 12'(record * SLICES + s);
    end
    record = int'(random_below(255)) * 2 + int'(random_below(2));
    lower[s] = 12'(record * SLICES + s);
  end

  // reuse the groups in every query, so a stale record shows
  for (int query = 0; query < 3; query++) begin
    tag = 18'(stimulus_random());
    $display("same_record: query %0d, %s", query, aggregate_name(aggregates[query]));
    send_open(tag, aggregates[query]);

    // send four rows a beat to one record
    for (int s = 0; s < SLICES; s++) begin
      for (int bank = 0; bank < 2; bank++) begin
        repeat (5) begin
          beat_begin();
          for (int k = 0; k < LANES; k++)
            beat_row(k, carry_value(), single[s][bank], 2'(random_below(4)), tag);
          beat_send();
        end
      end
    end

    // alternate records r and r+2 of one bank
    for (int s = 0; s < SLICES; s++) begin
      repeat (5) begin
        beat_begin();
        for (int k = 0; k < LANES; k++)
          beat_row(k, carry_value(), (k % 2 == 0) ? lower[s] : lower[s] + 12'd16, 2'(random_below(4)), tag);
        beat_send();
      end
    end

    // load both banks of every slice at once
    for (int b = 0; b < 64; b++) begin
      beat_begin();
      for (int k = 0; k < LANES; k++)
        beat_row(k, carry_value(), single[(b * 2 + k / 2) % SLICES][k % 2], 2'(random_below(4)), tag);
      beat_send();
    end

    // alternate r and r+2 across all slices
    for (int b = 0; b < 64; b++) begin
      beat_begin();
      for (int k = 0; k < LANES; k++)
        beat_row(k, carry_value(), (b % 2 == 0) ? lower[(b / 2 + k) % SLICES] : lower[(b / 2 + k) % SLICES] + 12'd16,
                 2'(random_below(4)), tag);
      beat_send();
    end
    // send one to three rows a beat to each slice in turn, faster than it drains
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 40; b++) begin
        beat_begin();
        for (int k = 0; k < LANES; k++)
          if (k <= int'(random_below(3)) && random_percent(80))
            beat_row(k, carry_value(), random_percent(50) ? single[s][k % 2] : lower[s] + 12'(random_below(3) * 16),
                     2'(random_below(4)), tag);
        beat_send();
      end
    end

    // fill each slice's queue and holding entries with beats of four rows, then offer it one row a beat
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < 16; b++) begin
        beat_begin();
        for (int k = 0; k < LANES; k++)
          if (b < 4 || k == b % LANES)
            beat_row(k, carry_value(), (k % 2 == 0) ? single[s][b % 2] : lower[s], 2'(random_below(4)), tag);
        beat_send();
      end
    end
    send_flush(tag);
  end

  // leave saved carries beside chunks of FFFE and FFFF for the sweep
  tag = 18'(stimulus_random());
  $display("same_record: chunk patterns over 256 groups");
  send_open(tag, AGGREGATE_SUM);
  make_pool(256);
  for (int round = 0; round < 4; round++) begin
    for (int g = 0; g < group_pool.size(); g++) begin
      if (round <= g % 4)
        queue_rows(group_pool[g], chunk_pattern_value(), random_percent(50) ? 2'd0 : 2'(1 + random_below(3)), 1);
    end
  end
  send_queued_rows(tag);
  send_flush(tag);

  // resolve every saved carry case in every slice
  tag = 18'(stimulus_random());
  $display("same_record: saved carry cases of the sweep in every slice");
  send_open(tag, AGGREGATE_SUM);
  queue_sweep_cases();
  send_queued_rows(tag);
  send_flush(tag);
endtask

task automatic run_query_rules();
  logic [11:0] groups [8];

  ready_mode = 0;
  valid_gap_percent = 0;

  // send rows with no query open, then a flush with none open
  $display("query_rules: rows before any open");
  repeat (3) begin
    beat_begin();
    beat_row(0, random_value(), 12'(stimulus_random()), 2'd0, 18'(stimulus_random()));
    beat_row(3, random_value(), 12'(stimulus_random()), 2'd1, 18'd0);
    beat_send();
  end
  send_flush(18'h00123);
  wait_results();

  // open twice without a flush between
  $display("query_rules: open tag 5 SUM, open tag 6 AVG, flush");
  send_open(18'd5, AGGREGATE_SUM);
  send_row(128'd100, 12'd7, 2'd0, 18'd5);
  send_open(18'd6, AGGREGATE_AVG);
  send_row(128'd1, 12'd7, 2'd0, 18'd6);
  send_row(128'd1, 12'd7, 2'd0, 18'd6);
  send_flush(18'd6);
  wait_results();

  // open over a query that took no row
  $display("query_rules: open over an empty query, foreign tags");
  send_open(18'd9, AGGREGATE_COUNT);
  repeat (3)
    send_row(random_value(), 12'(stimulus_random()), 2'd0, 18'd10);
  send_open(18'd11, AGGREGATE_SUM);
  for (int b = 0; b < 20; b++) begin
    beat_begin();
    for (int k = 0; k < LANES; k++)
      beat_row(k, random_value(), 12'(random_below(64)), 2'(random_below(4)),
               (k == b % LANES) ? 18'd12 : 18'd11);
    beat_send();
  end
  send_open(18'd12, AGGREGATE_AVG);
  send_open(18'd13, AGGREGATE_COUNT);
  repeat (10) begin
    beat_begin();
    for (int k = 0; k < LANES; k++)
      beat_row(k, random_value(), 12'(random_below(4096)), 2'(random_below(4)), 18'd13);
    beat_send();
  end
  send_flush(18'd13);

  // follow a flush at once by the next open and its rows
  $display("query_rules: flush, then open and rows in the next beats");
  for (int i = 0; i < 8; i++)
    groups[i] = 12'(stimulus_random());
  send_open(18'd20, AGGREGATE_AVG);
  for (int b = 0; b < 16; b++) begin
    beat_begin();
    for (int k = 0; k < LANES; k++)
      beat_row(k, random_value(), groups[(b * LANES + k) % 8], 2'(random_below(4)), 18'd20);
    beat_send();
  end
  send_flush(18'd20);
  send_open(18'd21, AGGREGATE_SUM);
  for (int b = 0; b < 16; b++) begin
    beat_begin();
    for (int k = 0; k < LANES; k++)
      beat_row(k, random_value(), groups[(b * LANES + k + 3) % 8], 2'(random_below(4)), 18'd21);
    beat_send();
  end
  send_flush(18'd21);

  // flush with none open, drop rows, then open the reserved aggregate
  $display("query_rules: back-to-back flushes and the reserved aggregate code");
  send_flush(18'h2AAAA);
  send_row(random_value(), groups[0], 2'd0, 18'd21);
  send_row(random_value(), groups[1], 2'd0, 18'd22);
  send_open(18'd22, 2'd3);
  for (int b = 0; b < 12; b++) begin
    beat_begin();
    if (b % 4 != 3) begin
      for (int k = 0; k < LANES; k++)
        if (random_percent(60))
          beat_row(k, random_value(), groups[random_below(8)], 2'(random_below(4)), 18'd22);
    end
    beat_send();
  end
  send_flush(18'd0);
  wait_results();
endtask

task automatic run_overflow();
  logic [17:0] tag;
  logic [127:0] ten_38;
  logic [127:0] big;
  logic [127:0] bigger;

  ready_mode = 1;
  ready_percent = 80;
  valid_gap_percent = 0;
  ten_38 = ten_pow_38[127:0];

  // build sums at the 144-bit and 38-digit edges, in SUM and then in COUNT
  for (int query = 0; query < 2; query++) begin
    tag = 18'(stimulus_random());
    $display("overflow: 144-bit and 38-digit edges, %s", (query == 0) ? "SUM" : "COUNT");
    send_open(tag, (query == 0) ? AGGREGATE_SUM : AGGREGATE_COUNT);
    queue_rows(12'h008, maximum_value, 2'd3, 100);
    queue_rows(12'h011, minimum_value, 2'd3, 100);
    queue_rows(12'h01A, maximum_value, 2'd3, 140);
    queue_rows(12'h01A, minimum_value, 2'd3, 140);
    queue_power_rows(12'h023, maximum_value, 65536);
    queue_rows(12'h023, 128'd65535, 2'd0, 1);
    queue_power_rows(12'h02C, maximum_value, 65536);
    queue_rows(12'h02C, 128'd65536, 2'd0, 1);
    queue_power_rows(12'h035, minimum_value, 65536);
    queue_power_rows(12'h03E, minimum_value, 65536);
    queue_rows(12'h03E, negate(128'd1), 2'd0, 1);
    queue_rows(12'h047, ten_38 - 128'd1, 2'd0, 1);
    queue_rows(12'h050, ten_38, 2'd0, 1);
    queue_rows(12'h059, negate(ten_38 - 128'd1), 2'd0, 1);
    queue_rows(12'h062, negate(ten_38), 2'd0, 1);
    queue_rows(12'h06B, decimal(6, 37), 2'd0, 2);
    queue_rows(12'h074, negate(decimal(6, 37)), 2'd0, 2);
    queue_rows(12'h07D, maximum_value, 2'd3, 3);
    for (int edge_case = 0; edge_case < 6; edge_case++) begin
      big = (edge_case < 3) ? ten_38 : negate(ten_38);
      big = big + 128'(edge_case % 3) - 128'd1;
      bigger = chunk_pattern_value() >> 8;
      queue_rows(12'h08F + 12'(edge_case * 9), big - bigger, 2'd0, 1);
      queue_rows(12'h08F + 12'(edge_case * 9), bigger, 2'd0, 1);
    end
    queue_rows(12'h086, decimal(1, 37), 2'd1, 1);
    queue_rows(12'h086, negate(decimal(1, 37)), 2'd1, 1);

    // repeat the 38-digit edges in every slice
    for (int s = 0; s < SLICES; s++) begin
      queue_rows(12'(256 + s), ten_38 - 128'd1, 2'd0, 1);
      queue_rows(12'(264 + s), ten_38, 2'd0, 1);
      queue_rows(12'(272 + s), ten_38 + 128'd1, 2'd0, 1);
      queue_rows(12'(280 + s), negate(ten_38 - 128'd1), 2'd0, 1);
      queue_rows(12'(288 + s), negate(ten_38), 2'd0, 1);
      queue_rows(12'(296 + s), negate(ten_38 + 128'd1), 2'd0, 1);
    end

    // add single bits in the SUM query only
    if (query == 0)
      queue_single_bits();
    send_queued_rows(tag);
    send_flush(tag);
  end

  // check quotients beyond 38 digits and rounding
  tag = 18'(stimulus_random());
  $display("overflow: AVG beyond 38 digits and rounding");
  send_open(tag, AGGREGATE_AVG);
  queue_rows(12'h100, decimal(1, 35), 2'd0, 1);
  queue_rows(12'h101, negate(decimal(1, 35)), 2'd0, 1);
  queue_rows(12'h102, decimal(1, 34), 2'd0, 1);
  queue_rows(12'h103, decimal(1, 34) - 128'd1, 2'd0, 1);
  queue_rows(12'h104, negate(decimal(1, 34) - 128'd1), 2'd0, 1);
  queue_rows(12'h105, negate(128'd1), 2'd0, 1);
  queue_rows(12'h105, 128'd0, 2'd0, 2);
  queue_rows(12'h106, negate(128'd2), 2'd0, 1);
  queue_rows(12'h106, 128'd0, 2'd0, 2);
  queue_rows(12'h107, 128'd2, 2'd0, 1);
  queue_rows(12'h107, 128'd0, 2'd0, 2);
  queue_rows(12'h108, 128'd1, 2'd0, 1);
  queue_rows(12'h108, 128'd0, 2'd0, 31);
  queue_rows(12'h109, negate(128'd1), 2'd0, 1);
  queue_rows(12'h109, 128'd0, 2'd0, 31);
  queue_rows(12'h10A, negate(128'd3), 2'd0, 1);
  queue_rows(12'h10A, 128'd0, 2'd0, 7);
  queue_rows(12'h10B, maximum_value, 2'd3, 100);
  queue_rows(12'h10C, minimum_value, 2'd3, 140);
  queue_rows(12'h10D, negate(decimal(5, 0)), 2'd0, 1);
  queue_rows(12'h10D, 128'd0, 2'd0, 15);
  send_queued_rows(tag);
  send_flush(tag);

  // average sums beyond 38 digits, and beyond 2^127, whose averages fit
  tag = 18'(stimulus_random());
  $display("overflow: AVG of sums beyond 38 digits, 17100 beats");
  send_open(tag, AGGREGATE_AVG);
  big = decimal(9, 30);
  bigger = decimal(995, 28);
  for (int b = 0; b < 17100; b++) begin
    beat_begin();
    if (b < 12000) begin
      beat_row(0, big, 12'h204, 2'd3, tag);
      beat_row(1, negate(big), 12'h215, 2'd3, tag);
    end
    beat_row(2, bigger, 12'h226, 2'd3, tag);
    beat_row(3, negate(bigger), 12'h237, 2'd3, tag);
    beat_send();
    if (b % 4000 == 3999)
      $display("overflow: %0d beats sent", b + 1);
  end
  send_flush(tag);
endtask

task automatic run_backpressure();
  logic [17:0] tag;
  int unsigned modes [4] = '{2, 1, 3, 2};
  logic [1:0] aggregates [4] = '{AGGREGATE_SUM, AGGREGATE_COUNT, AGGREGATE_AVG, AGGREGATE_SUM};

  valid_gap_percent = 10;
  ready_percent = 20;
  for (int query = 0; query < 4; query++) begin
    ready_mode = modes[query];
    tag = 18'(stimulus_random());
    make_pool((aggregates[query] == AGGREGATE_AVG) ? 10 : 100);
    $display("backpressure: query %0d, %s, ready pattern %0d, %0d pool groups", query,
             aggregate_name(aggregates[query]), modes[query], group_pool.size());
    send_open(tag, aggregates[query]);
    random_traffic(tag, 150, 3);
    send_flush(tag);
  end
  wait_results();
endtask

// run traffic with a reset at a random edge
task automatic reset_during_traffic(int low_edges, int queries);
  fork
    random_session(queries, 60);
    begin
      repeat (20 + random_below(600))
        @(negedge clk);
      $display("reset: %0d-edge reset at edge %0d", low_edges, monitor_edges);
      pulse_reset(low_edges);
    end
  join
endtask

// check one query over the pool after a reset
task automatic check_after_reset(logic [17:0] tag);
  logic [1:0] aggregate;
  aggregate = 2'(random_below(3));
  if (aggregate == AGGREGATE_AVG)
    aggregate = AGGREGATE_SUM;
  send_open(tag, aggregate);
  random_traffic(tag, 40, 5);
  send_flush(tag);
  wait_results();
endtask

task automatic run_reset();
  logic [17:0] tag;
  int unsigned target;

  ready_mode = 1;
  ready_percent = 70;
  valid_gap_percent = 10;

  // reset in mid-traffic, with several lengths
  for (int round = 0; round < 3; round++) begin
    reset_during_traffic(1 + round * 3, 2);
    check_after_reset(18'(stimulus_random()));
  end

  // reset in mid-flush and present an open as reset ends
  $display("reset: reset in mid-flush");
  tag = 18'(stimulus_random());
  make_pool(120);
  send_open(tag, AGGREGATE_SUM);
  random_traffic(tag, 80, 0);
  send_flush(tag);
  target = beats_out + 40;
  while (beats_out < target)
    @(negedge clk);
  valid_gap_percent = 0;
  pulse_reset(2);
  tag = 18'(stimulus_random());
  send_open(tag, AGGREGATE_SUM);
  random_traffic(tag, 40, 0);
  send_flush(tag);
  wait_results();
  valid_gap_percent = 10;

  // apply minimum-length resets from states reached by traffic
  for (int round = 0; round < 3; round++) begin
    reset_during_traffic(3, 3);
    check_after_reset(18'(stimulus_random()));
  end

  // reset again during the record sweep that follows reset
  $display("reset: reset during the post-reset sweep");
  pulse_reset(3);
  repeat (100 + random_below(400))
    @(negedge clk);
  pulse_reset(1);
  valid_gap_percent = 0;
  check_after_reset(18'(stimulus_random()));
endtask

task automatic run_workload(int pattern);
  localparam int BEATS = 3500;
  localparam int WINDOW_START = 1000;
  localparam int WINDOW_END = 3000;
  logic [17:0] tag;
  int slice;
  int unsigned start_edge;
  int unsigned end_edge;
  int unsigned rows_per_kcycle;

  ready_mode = 0;
  valid_gap_percent = 0;
  tag = 18'(stimulus_random());
  $display("workload: %s, %0d beats", (pattern == 0) ? "four slices a beat" : "two rows each for two slices",
           BEATS);
  send_open(tag, AGGREGATE_SUM);
  for (int b = 0; b < BEATS; b++) begin
    beat_begin();
    for (int k = 0; k < LANES; k++) begin
      if (pattern == 0)
        slice = (b % 2) * 4 + k;
      else
        slice = (b % 4) * 2 + k / 2;
      beat_row(k, random_value(), 12'(int'(random_below(32)) * SLICES + slice), 2'(random_below(4)), tag);
    end
    beat_send();
    if (b == WINDOW_START)
      start_edge = edge_count;
    if (b == WINDOW_END)
      end_edge = edge_count;
  end
  rows_per_kcycle = (LANES * (WINDOW_END - WINDOW_START) * 1000) / (end_edge - start_edge);
  $display("workload: %0d rows in %0d cycles", LANES * (WINDOW_END - WINDOW_START), end_edge - start_edge);
  $display("FIGURE rows_per_kcycle %0d", rows_per_kcycle);
  send_flush(tag);
endtask

// groups of other slices since each slice's last group, counted while round_robin watches
localparam int OTHER_GROUPS_LIMIT = SLICES - 1;
bit          fairness_active = 1'b0;
int unsigned other_groups [SLICES];
int unsigned other_groups_most = 0;

// Count the groups that pass a slice with groups still to come. A slice that has just been served
// may not have its next group whole at the merge yet, so the count only shows the bound under
// steady contention, which run_round_robin sets up.
function automatic void note_group(int slice);
  if (!fairness_active)
    return;
  for (int s = 0; s < SLICES; s++) begin
    if (s != slice && expected_results[s].size() != 0) begin
      other_groups[s]++;
      if (other_groups[s] > other_groups_most)
        other_groups_most = other_groups[s];
      if (other_groups[s] == OTHER_GROUPS_LIMIT + 1)
        report_error($sformatf("slice %0d passed over for %0d groups of other slices, limit %0d", s,
                               other_groups[s], OTHER_GROUPS_LIMIT));
    end
  end
  other_groups[slice] = 0;
endfunction

// fill every slice's result buffer with m_axis_tready low, then release it
// The last query holds its groups at the top records until every slice has swept, and then takes
// beats in short bursts between long stalls, so that the trailer meets a full egress.
task automatic run_round_robin();
  localparam int RECORDS_USED = 16;
  localparam int RESET_SWEEP_CYCLES = 1100;
  logic [1:0] aggregates [3] = '{AGGREGATE_SUM, AGGREGATE_COUNT, AGGREGATE_SUM};
  int first_records [3] = '{0, 0, RECORDS - RECORDS_USED};
  int unsigned hold_cycles [3] = '{600, 600, 1400};
  int unsigned release_modes [3] = '{0, 0, 2};
  logic [17:0] tag;

  // let the reset sweep finish, so the rows below are not held in the queues
  valid_gap_percent = 0;
  ready_mode = 4;
  idle(RESET_SWEEP_CYCLES);

  for (int query = 0; query < 3; query++) begin
    tag = 18'(stimulus_random());
    $display("round_robin: %s, records %0d to %0d in all %0d slices", aggregate_name(aggregates[query]),
             first_records[query], first_records[query] + RECORDS_USED - 1, SLICES);
    ready_mode = 4;
    send_open(tag, aggregates[query]);
    for (int record = first_records[query]; record < first_records[query] + RECORDS_USED; record++) begin
      for (int half = 0; half < 2; half++) begin
        beat_begin();
        for (int k = 0; k < LANES; k++)
          beat_row(k, random_value(), 12'(record * SLICES + half * LANES + k), 2'(random_below(4)), tag);
        beat_send();
      end
    end
    send_flush(tag);
    idle(hold_cycles[query]);

    // watch every group from the release on
    for (int s = 0; s < SLICES; s++)
      other_groups[s] = 0;
    other_groups_most = 0;
    fairness_active = 1'b1;
    $display("round_robin: m_axis_tready released at edge %0d, ready pattern %0d", monitor_edges,
             release_modes[query]);
    ready_mode = release_modes[query];
    wait_results();
    fairness_active = 1'b0;
    $display("round_robin: at most %0d groups of other slices between two groups of one slice, limit %0d",
             other_groups_most, OTHER_GROUPS_LIMIT);
    if (other_groups_most < OTHER_GROUPS_LIMIT)
      report_error($sformatf("no full contention: a slice waited for at most %0d other groups, expected %0d",
                             other_groups_most, OTHER_GROUPS_LIMIT));
  end
  ready_mode = 0;
endtask
