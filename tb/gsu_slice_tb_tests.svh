// Slice testbench runs

  // queue random rows for records first + step * k, with k cycling or random below span
  task automatic queue_random(int count, int first, int span, int step, logic cycling);
    int index;
    int record;
    index = 0;
    while (index < count) begin
      record = first + step * (cycling ? index % span : int'(random32() % span));
      queue_random_row(record);
      index++;
    end
  endtask

  task automatic queue_repeated(int count, int record, logic [VALUE_BITS-1:0] value, int code);
    int index;
    index = 0;
    while (index < count) begin
      queue_row(record, value, code);
      index++;
    end
  endtask

  task automatic note(string message);
    $display("[%0d] %s: %s", edge_count, test_name, message);
  endtask

  // wait for a number of result beats, with a limit
  task automatic wait_beats(int count, int limit);
    int unsigned target;
    int          waited;
    target = beats_received + count;
    waited = 0;
    while (beats_received < target) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d result beats after %0d cycles", count - (target - beats_received), count, limit));
        finish_bench();
      end
    end
  endtask

  // send a reset of minimum length, then a row at the first edge that the slice takes
  task automatic reset_then_row(int length, int record);
    int unsigned sent_before;
    apply_reset(length);
    pending_rows.delete();
    queue_row(record, 128'd1234, 1);
    sent_before = rows_sent;
    tick();
    tick();
    if (rows_sent != sent_before + 1)
      fail("no row could be sent in the first cycle after reset");
    else
      note($sformatf("row for record %0d sent in the first cycle after reset", record));
  endtask

  task automatic test_random();
    int hot [6];
    int percents_send [4];
    int percents_pop [4];

    percents_send = '{100, 70, 40, 100};
    percents_pop = '{100, 50, 25, 60};
    feed_percent = 50;
    for (int segment = 0; segment < 4; segment++) begin
      hot[0] = 2 * int'(random32() % 250);
      hot[1] = hot[0] + 2;
      hot[2] = hot[0] + 1;
      hot[3] = hot[0] + 3;
      hot[4] = random_record();
      hot[5] = random_record();
      send_percent = percents_send[segment];
      pop_percent = percents_pop[segment];
      note($sformatf("segment %0d, send %0d%%, pop %0d%%, hot records %0d %0d %0d %0d %0d %0d", segment,
                     send_percent, pop_percent, hot[0], hot[1], hot[2], hot[3], hot[4], hot[5]));
      for (int i = 0; i < 400; i++) begin
        if (chance(50))
          queue_random_row(hot[random32() % 6]);
        else
          queue_random_row(random_record());
      end
      queue_flush();

      // odd segments leave the next rows queued behind the flush
      if (segment % 2 == 0)
        wait_drained(20000);
    end
    wait_drained(20000);
  endtask

  task automatic test_same_record();
    int record;

    feed_percent = 30;
    wait_sweep_done();
    for (int bank = 0; bank < 2; bank++) begin
      record = 2 * (20 + int'(random32() % 200)) + bank;

      queue_random(48, record, 1, 1, 1'b1);
      check_burst_rate(48, $sformatf("bank %0d record %0d back to back", bank, record));
      wait_drained(2000);

      queue_random(48, record, 2, 2, 1'b1);
      check_burst_rate(48, $sformatf("bank %0d records %0d and %0d alternating", bank, record, record + 2));
      wait_drained(2000);

      queue_random(64, record, 3, 1, 1'b0);
      check_burst_rate(64, $sformatf("records %0d to %0d at random", record, record + 2));
      wait_drained(2000);

      // ripple every saved carry
      queue_repeated(16, record + 4, {128{1'b1}}, 0);
      queue_repeated(16, record + 4, {1'b0, {127{1'b1}}}, 3);
      queue_repeated(16, record + 4, 128'd1, 0);
      check_burst_rate(48, $sformatf("record %0d carry chains", record + 4));
      wait_drained(2000);

      note($sformatf("flush after bank %0d", bank));
      flush_and_check(6000);
    end
  endtask

  task automatic test_flush();
    feed_percent = 20;

    // flush queued during the reset sweep, with nothing to emit
    note("flush of empty records");
    flush_and_check(6000);

    // first and last records of both banks
    queue_random(4, 0, 4, 1, 1'b1);
    queue_random(4, 254, 4, 1, 1'b1);
    queue_random(4, 508, 4, 1, 1'b1);
    queue_random(40, 0, RECORDS, 1, 1'b0);
    note("flush of edge records");
    flush_and_check(6000);

    // records with a count but a zero sum
    queue_row(100, 128'd5, 0);
    queue_row(100, -128'd5, 0);
    queue_row(101, 128'd0, 2);
    note("flush of zero sums");
    flush_and_check(6000);

    // withhold result credits during the sweep
    queue_random(3, 3, 3, 1, 1'b1);
    queue_random(20, 0, RECORDS, 1, 1'b0);
    queue_flush();
    check_withheld(600);
    pop_percent = 15;
    note("credits returned slowly");
    wait_drained(20000);
    pop_percent = 100;

    // rows queued behind a flush belong to the next sweep
    queue_random(30, 0, RECORDS, 1, 1'b0);
    queue_flush();
    queue_random(10, 0, 16, 1, 1'b0);
    queue_flush();
    queue_flush();
    note("flushes back to back with rows between them");
    wait_drained(20000);
    run_cycles(20);
  endtask

  // build three rows that leave a fresh record with the given chunks and saved carries
  // A chunk of FFFF with its carry set needs the carry below it raised by the first two rows,
  // so the chunk below such a chunk must be at most FFFD.
  function automatic logic [2:0][VALUE_BITS-1:0] carry_state_rows(logic [VALUE_BITS-1:0] chunks, logic [7:0] carries);
    logic [2:0][VALUE_BITS-1:0] rows;
    logic [7:0]  raised;
    logic [15:0] target;
    logic [15:0] middle;

    // mark the carries that the first two rows must leave
    for (int j = 0; j < 8; j++) begin
      raised[j] = 1'b0;
      if (j < 7)
        raised[j] = chunks[16*(j+1) +: 16] == 16'hffff && carries[j+1];
    end

    // choose the chunk after two rows, then split it over those rows
    for (int j = 0; j < 8; j++) begin
      target = chunks[16*j +: 16];
      if (target == 16'hffff && carries[j])
        middle = 16'hffff;
      else if (carries[j])
        middle = target + 16'd1;
      else
        middle = 16'd0;
      rows[0][16*j +: 16] = raised[j] ? 16'hffff : middle;
      rows[1][16*j +: 16] = raised[j] ? middle + 16'd1 : 16'd0;
      rows[2][16*j +: 16] = carries[j] ? 16'hffff : target;
    end
    return rows;
  endfunction

  // queue records from first on that hit each carry case of the sweep at every chunk position
  // Each case is a class of the chunk (FFFF, FFFE or other), its saved carry from below,
  // and a carry coming up from the chunk below, which a chunk of FFFF over a saved carry makes.
  task automatic queue_sweep_cases(int first);
    logic [VALUE_BITS-1:0]      chunks;
    logic [7:0]                 carries;
    logic [2:0][VALUE_BITS-1:0] rows;
    int                         record;
    int                         chunk_class;
    logic                       carry_below;
    logic                       carry_up;

    record = first;
    for (int position = 1; position < 8; position++) begin
      for (int kind = 0; kind < 12; kind++) begin
        chunk_class = kind % 3;
        carry_below = kind / 3 % 2;
        carry_up = kind / 6;
        if (!(position == 1 && carry_up)) begin
          for (int j = 0; j < 8; j++)
            chunks[16*j +: 16] = 16'(random32() % 32'hfffe);
          carries = 8'(random32());
          case (chunk_class)
            0: chunks[16*position +: 16] = 16'hffff;
            1: chunks[16*position +: 16] = 16'hfffe;
            default: ;
          endcase
          carries[position] = 1'b0;
          carries[position-1] = carry_below;
          if (carry_up) begin
            chunks[16*(position-1) +: 16] = 16'hffff;
            carries[position-2] = 1'b1;
          end
          rows = carry_state_rows(chunks, carries);
          for (int r = 0; r < 3; r++)
            queue_row(record, rows[r], 0);
          record++;
        end
      end
    end
  endtask

  task automatic test_overflow();
    logic [WIDE_BITS-1:0] ten_38_minus;
    logic [WIDE_BITS-1:0] two_143;
    logic [WIDE_BITS-1:0] two_144;
    logic [WIDE_BITS-1:0] two_130;
    int                   sticky [2];

    feed_percent = 20;
    ten_38_minus = ten_38 - 1;
    two_143 = 192'd1 << 143;
    two_144 = 192'd1 << 144;
    two_130 = 192'd1 << 130;
    wait_sweep_done();

    // 38-digit edges of both signs
    queue_amount(40, ten_38_minus);
    queue_amount(41, ten_38);
    queue_amount(42, -ten_38_minus);
    queue_amount(43, -ten_38);
    queue_row(51, power_of_ten(35), 3);
    queue_row(52, -power_of_ten(35), 3);
    queue_row(53, power_of_ten(35) - 1, 3);

    // 144-bit edges of both signs
    queue_amount(44, two_143 - 1);
    queue_amount(45, two_143);
    queue_amount(46, -two_143);
    queue_amount(47, -two_143 - 1);

    // the top chunk wraps and comes back, so only the sticky bit remembers
    // The extra 2^130 is needed because the saved carry of chunk 7 can hold 2^128 of the excess.
    sticky = '{48, 49};
    queue_amount(sticky[0], two_144 + two_130 + 5);
    queue_amount(sticky[0], -two_144 - two_130);
    queue_amount(sticky[1], -two_144 - two_130 - 5);
    queue_amount(sticky[1], two_144 + two_130);

    note($sformatf("%0d rows toward the 38-digit and 144-bit edges", pending_rows.size()));
    while (pending_rows.size() > 0)
      tick();
    for (int i = 0; i < 2; i++) begin
      if (!model_overflow[sticky[i]])
        fail($sformatf("stimulus did not set the sticky overflow of record %0d", sticky[i]));
      else
        note($sformatf("record %0d holds the sticky overflow with a sum of %0d", sticky[i],
                       $signed(model_value(sticky[i]))));
    end
    flush_and_check(6000);

    // the sweep clears the sticky bits
    queue_row(sticky[0], 128'd9, 0);
    queue_row(sticky[1], -128'd9, 2);
    note("flush after clearing");
    flush_and_check(6000);

    // walk one bit of either sign through every rescale code
    for (int k = 0; k < VALUE_BITS; k++) begin
      for (int code = 0; code < 4; code++) begin
        if (k < VALUE_BITS - 1)
          queue_row(2 * k, 128'd1 << k, code);
        queue_row(2 * k + 1, -(128'd1 << k), code);
      end
    end
    queue_sweep_cases(256);
    note($sformatf("%0d rows of single bits and saved carry cases", pending_rows.size()));
    flush_and_check(12000);
  endtask

  task automatic test_reset();
    feed_percent = 50;

    // mid-traffic at minimum length
    wait_sweep_done();
    queue_random(80, 0, RECORDS, 1, 1'b0);
    run_cycles(60);
    reset_then_row(1, 7);
    queue_random(20, 0, RECORDS, 1, 1'b0);
    note("rows wait for the reset sweep");
    flush_and_check(8000);

    // mid-sweep at minimum length
    queue_random(40, 0, RECORDS, 1, 1'b0);
    queue_flush();
    pop_percent = 30;
    wait_beats(7, 6000);
    note("reset during the flush sweep");
    reset_then_row(1, 9);
    pop_percent = 100;
    queue_random(10, 0, RECORDS, 1, 1'b0);
    flush_and_check(8000);

    // longer reset with the merge full, which must restore all result credits
    queue_random(4, 20, 4, 1, 1'b1);
    queue_flush();
    check_withheld(600);
    reset_then_row(4, 30);
    queue_random(5, 31, 5, 1, 1'b1);
    queue_flush();
    check_withheld(4000);
    pop_percent = 100;
    wait_drained(6000);

    // a second reset during the reset sweep
    apply_reset(1);
    run_cycles(100);
    reset_then_row(1, 11);
    queue_row(11, 128'd1, 0);
    flush_and_check(8000);
  endtask

  task automatic test_feedthrough();
    send_percent = 50;
    queue_random(100, 0, RECORDS, 1, 1'b0);

    feed_percent = 50;
    note("half-rate traffic on every station");
    run_cycles(1500);

    feed_percent = 100;
    note("every station valid in every cycle");
    run_cycles(300);

    feed_percent = 0;
    note("stations idle with changing inputs");
    run_cycles(200);

    feed_percent = 100;
    run_cycles(20);
    note("reset with every station valid");
    apply_reset(1);
    run_cycles(100);
    feed_percent = 50;
    apply_reset(2);
    feed_percent = 10;
    queue_random(40, 0, RECORDS, 1, 1'b0);
    run_cycles(500);
    flush_and_check(8000);
  endtask

  task automatic test_workload();
    int unsigned start_edge;
    int unsigned start_pulses;
    int unsigned window;
    int unsigned rate;

    feed_percent = 50;
    send_percent = 100;
    pop_percent = 100;
    wait_sweep_done();
    queue_random(6000, 0, RECORDS, 1, 1'b0);
    note("6000 updates at full rate");

    // measure over 5000 updates after the queue has filled
    start_pulses = credit_pulses + 500;
    while (credit_pulses < start_pulses)
      tick();
    start_edge = last_credit_edge;
    while (credit_pulses < start_pulses + 5000)
      tick();
    window = last_credit_edge - start_edge;
    rate = (5000 * 1000 + window / 2) / window;
    note($sformatf("5000 updates in %0d cycles", window));
    $display("FIGURE updates_per_kcycle %0d", rate);
    if (rate < 495)
      fail($sformatf("%0d updates per 1000 cycles, below one update every second cycle", rate));

    flush_and_check(12000);
  endtask
