// Record read, add and write pipeline

module slice_pipeline
  import gsu_pkg::*;
#(
  parameter int ADDEND_BITS = VALUE_BITS + 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   read_cycle,

  // issue from the rescale or the sweep
  input  logic                   update_valid,
  input  logic [RECORD_BITS-1:0] update_record,
  input  logic [ADDEND_BITS-1:0] addend,
  input  logic                   sweep_valid,
  input  logic [RECORD_BITS-1:0] sweep_record,
  input  logic                   sweep_token,
  input  logic                   sweep_report,

  // stage occupancy
  output logic                   read_valid,
  output logic                   read_report,
  output logic                   memory_valid,
  output logic                   data_valid,
  output logic                   write_valid,

  // read record toward the sweep
  output logic                   data_report,
  output logic                   data_token,
  output logic [RECORD_BITS-1:0] data_record,
  output logic [SUM_BITS-1:0]    data_chunks,
  output logic [CHUNKS-1:0]      data_carries,
  output logic [COUNT_BITS-1:0]  data_count,
  output logic                   data_overflow,
  output logic                   data_saturated
);

  // locate the bank word fields
  localparam int LOW_BITS = 128;
  localparam int HIGH_BITS = 64;
  localparam int WORD_BITS = LOW_BITS + HIGH_BITS;
  localparam int CARRY_LSB = SUM_BITS;
  localparam int COUNT_LSB = CARRY_LSB + CHUNKS;
  localparam int OVERFLOW_BIT = COUNT_LSB + COUNT_BITS;
  localparam int SATURATED_BIT = OVERFLOW_BIT + 1;
  localparam int RECORD_WORD_BITS = SATURATED_BIT + 1;
  localparam int ADDRESS_BITS = RECORD_BITS - 1;
  localparam int TOP = CHUNKS - 1;

  logic [RECORD_BITS-1:0]      read_address;
  logic                        read_sweep;
  logic                        read_token;

  logic [WORD_BITS-1:0]        bank_word [2];
  logic                        data_clock;
  logic [RECORD_WORD_BITS-1:0] read_word;
  logic                        data_sweep;
  logic                        forward_select;
  logic                        operand_clock;
  logic [ADDEND_BITS-1:0]      operand;

  logic [RECORD_WORD_BITS-1:0] source_word;
  logic [SUM_BITS-1:0]         operand_wide;
  logic [SUM_BITS-1:0]         source_chunks;
  logic [CHUNKS-1:0]           source_carries;
  logic [COUNT_BITS-1:0]       source_count;
  logic [SUM_BITS-1:0]         next_chunks;
  logic [CHUNKS-1:0]           next_carries;
  logic [CHUNK_BITS+1:0]       top_total;
  logic                        next_overflow;
  logic                        count_full;
  logic [COUNT_BITS-1:0]       incremented_count;
  logic [COUNT_BITS-1:0]       next_count;
  logic                        next_saturated;

  logic                        sum_clock;
  logic [RECORD_WORD_BITS-1:0] sum_word;
  logic [RECORD_BITS-1:0]      write_address;
  logic                        write_clear;
  logic [WORD_BITS-1:0]        write_word;

  // advance stage valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      memory_valid <= 1'b0;
      data_valid <= 1'b0;
      write_valid <= 1'b0;
      forward_select <= 1'b0;
    end else begin
      read_valid <= update_valid || sweep_valid;
      memory_valid <= read_valid;
      data_valid <= memory_valid;
      write_valid <= data_valid && !data_token;
      forward_select <= memory_valid && !read_sweep && write_valid && read_address == write_address;
    end
  end

  // load the read address at issue
  always_ff @(posedge clk) begin
    if (update_valid || sweep_valid) begin
      read_address <= update_valid ? update_record : sweep_record;
      read_sweep <= sweep_valid;
      read_token <= sweep_valid && sweep_token;
      read_report <= sweep_valid && sweep_report;
    end
  end

  // select the bank address by cycle parity
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                    chip_enable;
    logic [ADDRESS_BITS-1:0] address;

    assign chip_enable = read_cycle ? (read_valid && !read_token && read_address[0] == bank[0]) : (write_valid && write_address[0] == bank[0]);
    assign address = read_cycle ? read_address[RECORD_BITS-1:1] : write_address[RECORD_BITS-1:1];

    sram_256x128 u_low (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(!read_cycle),
      .address     (address),
      .write_data  (write_word[LOW_BITS-1:0]),
      .read_data   (bank_word[bank][LOW_BITS-1:0])
    );

    sram_256x64 u_high (
      .clk         (clk),
      .chip_enable (chip_enable),
      .write_enable(!read_cycle),
      .address     (address),
      .write_data  (write_word[WORD_BITS-1:LOW_BITS]),
      .read_data   (bank_word[bank][WORD_BITS-1:LOW_BITS])
    );
  end

  // capture the read word from the macros
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (memory_valid),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_word <= read_address[0] ? bank_word[1][RECORD_WORD_BITS-1:0] : bank_word[0][RECORD_WORD_BITS-1:0];
    data_record <= read_address;
    data_sweep <= read_sweep;
    data_token <= read_token;
    data_report <= read_report;
  end

  // hold the addend beside the read word
  clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (memory_valid && !read_sweep),
    .test_enable(scan_en),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= addend;
  end

  // Update n + 1 reads before update n writes, so when both hit one record the sum register stands
  // in for the read word. Only the update issued one slot earlier can still be writing.
  assign source_word = forward_select ? sum_word : read_word;
  assign source_chunks = source_word[SUM_BITS-1:0];
  assign source_carries = source_word[COUNT_LSB-1:CARRY_LSB];
  assign source_count = source_word[OVERFLOW_BIT-1:COUNT_LSB];
  assign operand_wide = {{(SUM_BITS-ADDEND_BITS){operand[ADDEND_BITS-1]}}, operand};

  // add the low chunks with the saved carries below
  for (genvar i = 0; i < TOP; i++) begin : g_chunk
    logic carry_below;

    if (i == 0) begin : g_first
      assign carry_below = 1'b0;
    end else begin : g_next
      assign carry_below = source_carries[i-1];
    end

    slice_adder #(
      .WIDTH(CHUNK_BITS)
    ) u_chunk_adder (
      .first    (source_chunks[CHUNK_BITS*i+:CHUNK_BITS]),
      .second   (operand_wide[CHUNK_BITS*i+:CHUNK_BITS]),
      .carry_in (carry_below),
      .sum      (next_chunks[CHUNK_BITS*i+:CHUNK_BITS]),
      .carry_out(next_carries[i])
    );
  end

  // add the signed top chunk
  // verilator lint_off PINCONNECTEMPTY
  slice_adder #(
    .WIDTH(CHUNK_BITS + 2)
  ) u_top_adder (
    .first    ({source_carries[TOP], source_carries[TOP], source_chunks[SUM_BITS-1:SUM_BITS-CHUNK_BITS]}),
    .second   ({operand_wide[SUM_BITS-1], operand_wide[SUM_BITS-1], operand_wide[SUM_BITS-1:SUM_BITS-CHUNK_BITS]}),
    .carry_in (source_carries[TOP-1]),
    .sum      (top_total),
    .carry_out()
  );
  // verilator lint_on PINCONNECTEMPTY

  assign next_chunks[SUM_BITS-1:SUM_BITS-CHUNK_BITS] = top_total[CHUNK_BITS-1:0];
  assign next_carries[TOP] = top_total[CHUNK_BITS];
  assign next_overflow = source_word[OVERFLOW_BIT] || top_total[CHUNK_BITS+1] != top_total[CHUNK_BITS];

  // count the row, saturating at all ones
  slice_adder #(
    .WIDTH(COUNT_BITS)
  ) u_count_adder (
    .first    (source_count),
    .second   ('0),
    .carry_in (1'b1),
    .sum      (incremented_count),
    .carry_out(count_full)
  );

  assign next_count = count_full ? source_count : incremented_count;
  assign next_saturated = source_word[SATURATED_BIT] || count_full;

  // register the sum and the write address
  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (data_valid && !data_sweep),
    .test_enable(scan_en),
    .gated_clock(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_word <= {next_saturated, next_overflow, next_count, next_carries, next_chunks};
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      write_address <= data_record;
      write_clear <= data_sweep;
    end
  end

  // write zero behind the sweep
  assign write_word = write_clear ? '0 : {{(WORD_BITS-RECORD_WORD_BITS){1'b0}}, sum_word};

  // present the read record to the sweep
  assign data_chunks = read_word[SUM_BITS-1:0];
  assign data_carries = read_word[COUNT_LSB-1:CARRY_LSB];
  assign data_count = read_word[OVERFLOW_BIT-1:COUNT_LSB];
  assign data_overflow = read_word[OVERFLOW_BIT];
  assign data_saturated = read_word[SATURATED_BIT];

endmodule
