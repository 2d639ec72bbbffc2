// Sweep reservation check

`timescale 1ns/1ps

module reservation_tb;
  import gsu_pkg::*;

  localparam int RECORDS = 512;
  localparam int GROUPS = 2;
  localparam int EAST_LANES = LANES - 1;
  localparam logic [1:0] SWEEP = 2'd2;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int DRAIN_LIMIT = 6000;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [1:0]                        scan_out;
  logic [LANES-1:0]                  west_row_valid = '0;
  logic [LANES*ROW_BITS-1:0]         west_row_data = '0;
  logic [LANES-1:0]                  west_credit;
  logic [LANES-1:0]                  west_res_valid;
  logic [LANES-1:0]                  west_res_last;
  logic [LANES*RESULT_BITS-1:0]      west_res_data;
  logic [LANES-1:0]                  west_res_credit = '0;
  logic [EAST_LANES-1:0]             east_row_valid;
  logic [EAST_LANES*ROW_BITS-1:0]    east_row_data;
  logic [EAST_LANES-1:0]             east_res_credit;

  gsu_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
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
    .east_credit    ('0),
    .east_res_valid ('0),
    .east_res_last  ('0),
    .east_res_data  ('0),
    .east_res_credit(east_res_credit)
  );

  always #0.4444 clk = ~clk;

  // bench state
  int unsigned cycle = 0;
  int unsigned errors = 0;
  logic [63:0] random_state = 64'h6A09_E667_F3BC_C908;
  bit          in_reset = 1'b1;

  // router side of lane 0
  logic [ROW_BITS-1:0] pending_rows [$];
  int                  credits = QUEUE_DEPTH;
  int                  send_percent = 100;
  int unsigned         rows_sent = 0;
  int unsigned         flushes_sent = 0;

  // merge side of lane 0
  int                  held_beats = 0;
  int                  pop_percent = 100;
  int unsigned         beats_received = 0;

  // expected groups: record and count, with -1 for the last beat of a sweep
  int unsigned         record_count [RECORDS];
  int                  expected_records [$];
  int unsigned         expected_counts [$];
  int                  beat_in_group = 0;
  int unsigned         groups_checked = 0;
  int unsigned         sweeps_checked = 0;

  // premise tallies
  int unsigned         issue_slots = 0;
  int unsigned         held_slots = 0;
  int unsigned         full_cycles = 0;
  int unsigned         full_pushes = 0;
  int unsigned         pushes = 0;
  int unsigned         read_loads = 0;
  int unsigned         token_slots = 0;
  int unsigned         premise_misses = 0;
  int                  since_token = -1;
  int                  closest_update = 1000;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic void miss(string message);
    errors++;
    if (errors <= 20)
      $display("MISS cycle %0d: %s", cycle, message);
  endfunction

  // print the first pipeline premise misses even after other misses
  function automatic void premise_miss(string message);
    errors++;
    premise_misses++;
    if (premise_misses <= 5)
      $display("MISS cycle %0d: %s", cycle, message);
  endfunction

  // build queue rows
  function automatic void queue_row(int record);
    logic [ROW_BITS-1:0] row;
    row = '0;
    row[VALUE_BITS-1:0] = {random32(), random32(), random32(), random32()};
    row[ROW_RECORD_LSB +: RECORD_BITS] = RECORD_BITS'(record);
    row[ROW_RESCALE_LSB +: 2] = 2'(random32());
    pending_rows.push_back(row);
  endfunction

  function automatic void queue_flush();
    logic [ROW_BITS-1:0] row;
    row = '0;
    row[ROW_FLUSH_BIT] = 1'b1;
    pending_rows.push_back(row);
  endfunction

  // close the model's groups in record order when a flush is sent
  function automatic void model_flush();
    for (int record = 0; record < RECORDS; record++) begin
      if (record_count[record] != 0) begin
        expected_records.push_back(record);
        expected_counts.push_back(record_count[record]);
        record_count[record] = 0;
      end
    end
    expected_records.push_back(-1);
    expected_counts.push_back(0);
    flushes_sent++;
  endfunction

  function automatic void model_clear();
    for (int record = 0; record < RECORDS; record++)
      record_count[record] = 0;
    expected_records.delete();
    expected_counts.delete();
    pending_rows.delete();
    beat_in_group = 0;
    held_beats = 0;
    credits = QUEUE_DEPTH;
  endfunction

  // check the header and the last beat of every group
  function automatic void take_beat(logic last, logic [RESULT_BITS-1:0] data);
    int record;
    beats_received++;
    held_beats++;
    if (held_beats > RESULT_DEPTH)
      miss($sformatf("result beat with all %0d merge entries held", RESULT_DEPTH));
    if (beat_in_group != 0) begin
      if (last)
        miss("last flag on a value beat");
      beat_in_group = (beat_in_group == 2) ? 0 : beat_in_group + 1;
      return;
    end
    if (expected_records.size() == 0) begin
      miss($sformatf("beat %016h with no group expected", data));
      return;
    end
    record = expected_records.pop_front();
    if (record < 0) begin
      void'(expected_counts.pop_front());
      if (!last)
        miss($sformatf("record %0d came where the last beat was expected", int'(data[11:3])));
      else
        sweeps_checked++;
      return;
    end
    if (last) begin
      miss($sformatf("last beat where record %0d was expected", record));
      void'(expected_counts.pop_front());
      return;
    end
    if (int'(data[11:3]) != record || data[63:32] != expected_counts[0])
      miss($sformatf("group expected record %0d count %0d, seen record %0d count %0d", record,
                     expected_counts[0], int'(data[11:3]), data[63:32]));
    void'(expected_counts.pop_front());
    groups_checked++;
    beat_in_group = 1;
  endfunction

  // check the premise before each rising edge
  always @(negedge clk) begin : premise
    logic issue;
    logic [1:0] occupancy;

    if (!in_reset) begin
      issue = dut.u_control.state == SWEEP && dut.u_control.issue_slot;
      occupancy = dut.u_result.occupancy;
      if (issue) begin
        issue_slots++;
        if (dut.u_control.sweep_report && !dut.u_control.group_room)
          held_slots++;
        if (dut.u_pipeline.read_valid)
          miss("issue slot in SWEEP with the read stage full");
        if (dut.u_pipeline.data_valid)
          miss("issue slot in SWEEP with the data stage full");
        if (dut.u_sweep.sum_valid)
          miss("issue slot in SWEEP with the sum stage full");
      end
      if (occupancy == 2'(GROUPS))
        full_cycles++;
      if (occupancy > 2'(GROUPS))
        miss($sformatf("result buffer holds %0d groups", occupancy));
      if (dut.u_sweep.push) begin
        pushes++;
        if (occupancy >= 2'(GROUPS)) begin
          full_pushes++;
          miss($sformatf("push into a full result buffer (%0d groups held)", occupancy));
        end
      end
    end
  end

  // Check the pipeline premises under which three mutants cannot be seen at the ports.
  // read_sweep and read_report are read only while memory_valid holds, two cycles after the
  // load, so a register inverted in place (it then reloads its own inverse) still reads right
  // unless the stage loads again while read_valid holds. A write in the token slot lands on
  // record 0, which the sweep has already cleared, and no update follows closely enough to
  // forward it.
  function automatic logic [191:0] bank_word(logic [RECORD_BITS-1:0] record);
    if (record[0])
      return {dut.u_pipeline.g_bank[1].u_high.u_macro.mem[record[RECORD_BITS-1:1]],
              dut.u_pipeline.g_bank[1].u_low.u_macro.mem[record[RECORD_BITS-1:1]]};
    return {dut.u_pipeline.g_bank[0].u_high.u_macro.mem[record[RECORD_BITS-1:1]],
            dut.u_pipeline.g_bank[0].u_low.u_macro.mem[record[RECORD_BITS-1:1]]};
  endfunction

  always @(negedge clk) begin : pipeline_premise
    logic load;

    load = dut.u_pipeline.update_valid || dut.u_pipeline.sweep_valid;
    if (load && dut.u_pipeline.read_valid)
      premise_miss("read stage loaded again while its last load is still valid");
    if (in_reset) begin
      since_token = -1;
    end else begin
      if (load)
        read_loads++;
      if (since_token >= 0) begin
        since_token++;
        if (dut.u_pipeline.read_valid && !dut.u_pipeline.read_sweep) begin
          if (since_token < closest_update)
            closest_update = since_token;
          since_token = -1;
        end
      end
      if (dut.u_pipeline.data_valid && dut.u_pipeline.data_token) begin
        since_token = 0;
        token_slots++;
        if (dut.u_pipeline.read_valid || dut.u_pipeline.memory_valid)
          premise_miss("update in the read or memory stage behind the token slot");
        if (bank_word(dut.u_pipeline.data_record) != '0)
          premise_miss($sformatf("token slot on record %0d, which is not cleared", dut.u_pipeline.data_record));
      end
    end
  end

  // sample the outputs, then drive the inputs for the next rising edge
  always @(negedge clk) begin : drive
    bit send;
    bit credit_in;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("RESERVATION FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
      $finish;
    end

    credit_in = !in_reset && west_credit[0] === 1'b1;
    if (!in_reset && west_res_valid[0] === 1'b1)
      take_beat(west_res_last[0], west_res_data[RESULT_BITS-1:0]);

    // send a row against a credit
    west_row_valid = '0;
    send = !in_reset && pending_rows.size() != 0 && credits + int'(credit_in) > 0 && chance(send_percent);
    if (send) begin
      west_row_valid[0] = 1'b1;
      west_row_data[ROW_BITS-1:0] = pending_rows.pop_front();
      if (west_row_data[ROW_FLUSH_BIT]) begin
        model_flush();
      end else begin
        record_count[int'(west_row_data[ROW_RECORD_LSB +: RECORD_BITS])]++;
        rows_sent++;
      end
    end
    credits = credits + int'(credit_in) - int'(send);

    // pop the merge entries and return their credits
    west_res_credit = '0;
    if (!in_reset && held_beats != 0 && chance(pop_percent)) begin
      held_beats--;
      west_res_credit[0] = 1'b1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (length)
      @(negedge clk);
    model_clear();
    rst_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;
  endtask

  task automatic drain(string label);
    int waited;
    waited = 0;
    pop_percent = 100;
    while (pending_rows.size() != 0 || expected_records.size() != 0 || held_beats != 0) begin
      @(negedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        miss($sformatf("%s: no drain after %0d cycles, %0d rows and %0d groups pending", label, DRAIN_LIMIT,
                       pending_rows.size(), expected_records.size()));
        return;
      end
    end
  endtask

  // fill a dense run of records and a few scattered ones
  function automatic void queue_dense(int first, int length, int scattered);
    for (int record = first; record < first + length; record++) begin
      queue_row(record % RECORDS);
      if (chance(40))
        queue_row(record % RECORDS);
    end
    repeat (scattered)
      queue_row(int'(random32() % RECORDS));
  endfunction

  task automatic report(string label);
    $display("[%0d] reservation: %s, %0d issue slots checked, %0d held on group_room, %0d pushes, %0d cycles full",
             cycle, label, issue_slots, held_slots, pushes, full_cycles);
  endtask

  initial begin
    $display("reservation: gsu_slice at queue depth %0d, %0d result groups, %0d merge entries", QUEUE_DEPTH,
             GROUPS, RESULT_DEPTH);
    model_clear();
    apply_reset(3);

    // let the reset sweep clear the records first
    wait_cycles(1100);
    report("reset sweep");

    // withhold every result credit while a sweep emits, then release them
    for (int round = 0; round < 4; round++) begin
      queue_dense(int'(random32() % 64) * 2 + round, 40, 20);
      queue_flush();
      pop_percent = 0;
      wait_cycles(1200 + int'(random32() % 300));
      drain("withheld credits");
      report($sformatf("round %0d with credits withheld", round));
    end

    // let a dense sweep outrun a merge that pops every cycle
    for (int round = 0; round < 3; round++) begin
      queue_dense(round * 160, 150, 0);
      queue_flush();
      drain("dense sweep");
      report($sformatf("dense sweep %0d", round));
    end

    // pop at random rates with flushes back to back and rows between them
    for (int round = 0; round < 8; round++) begin
      int rate;
      rate = 10 + int'(random32() % 60);
      pop_percent = rate;
      send_percent = 50 + int'(random32() % 51);
      queue_dense(int'(random32() % RECORDS), 10 + int'(random32() % 60), int'(random32() % 30));
      queue_flush();
      if (round % 3 == 0)
        queue_flush();
      queue_dense(int'(random32() % RECORDS), 5, 0);
      queue_flush();
      wait_cycles(2500);
      drain("random pops");
      report($sformatf("random pops, round %0d at %0d%%", round, rate));
    end
    send_percent = 100;

    // withhold credits in bursts of random length
    queue_dense(0, 200, 40);
    queue_flush();
    queue_dense(300, 100, 0);
    queue_flush();
    for (int burst = 0; burst < 60; burst++) begin
      pop_percent = (burst % 2 == 0) ? 0 : 100;
      wait_cycles(1 + int'(random32() % 60));
    end
    drain("credit bursts");
    report("credit bursts");

    // reset while the sweep is held, then sweep again
    queue_dense(100, 120, 0);
    queue_flush();
    pop_percent = 0;
    wait_cycles(600);
    report("reset with the sweep held");
    apply_reset(2);
    queue_dense(100, 60, 10);
    queue_flush();
    pop_percent = 0;
    wait_cycles(2000);
    drain("after reset");
    report("after reset");

    wait_cycles(50);
    if (held_slots == 0)
      miss("the sweep was never held on group_room");
    if (full_cycles == 0)
      miss("the result buffer was never full");
    if (groups_checked == 0 || sweeps_checked == 0)
      miss("no group was checked");
    if (closest_update > 2)
      miss($sformatf("the closest update came %0d cycles after a token slot, not 2", closest_update));
    if (token_slots < sweeps_checked)
      miss($sformatf("%0d token slots checked for %0d sweeps", token_slots, sweeps_checked));
    $display("reservation: %0d rows and %0d flushes sent, %0d beats, %0d groups and %0d last beats checked",
             rows_sent, flushes_sent, beats_received, groups_checked, sweeps_checked);
    if (errors == 0)
      $display("RESERVATION PASS: %0d issue slots, %0d held on group_room, %0d pushes, %0d full cycles, %0d read loads, %0d token slots, closest update %0d cycles behind one",
               issue_slots, held_slots, pushes, full_cycles, read_loads, token_slots, closest_update);
    else
      $display("RESERVATION FAIL: %0d misses, %0d pushes into a full buffer", errors, full_pushes);
    $finish;
  end

endmodule
