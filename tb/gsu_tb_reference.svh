// Group record reference

localparam int GROUPS = 4096;
localparam int RECORDS = 512;

typedef struct packed {
  int unsigned close_id;
  logic [1:0]  aggregate;
  logic [63:0] header;
  logic [63:0] value_low;
  logic [63:0] value_high;
} result_t;

// record state, in the bank word layout
logic [143:0] record_chunks [GROUPS];
logic [8:0]   record_carries [GROUPS];
logic [31:0]  record_count [GROUPS];
logic         record_overflow [GROUPS];
logic         record_saturated [GROUPS];

logic [159:0] ten_pow_38;

// compute 10^38 once
function automatic logic [159:0] power_of_ten(int exponent);
  logic [159:0] result = 160'd1;
  for (int i = 0; i < exponent; i++)
    result = result * 160'd10;
  return result;
endfunction

function automatic void records_clear();
  for (int g = 0; g < GROUPS; g++) begin
    record_chunks[g] = '0;
    record_carries[g] = '0;
    record_count[g] = '0;
    record_overflow[g] = 1'b0;
    record_saturated[g] = 1'b0;
  end
endfunction

// sign-extend and rescale one row value
function automatic logic [143:0] row_addend(logic [127:0] value, logic [1:0] code);
  logic [143:0] extended;
  logic [143:0] scale;
  extended = {{16{value[127]}}, value};
  case (code)
    2'd0: scale = 144'd1;
    2'd1: scale = 144'd10;
    2'd2: scale = 144'd100;
    default: scale = 144'd1000;
  endcase
  return extended * scale;
endfunction

// apply one update with the saved-carry chunk rule
function automatic void record_update(int group, logic [143:0] addend);
  logic [143:0] chunks;
  logic [8:0] carries;
  logic [143:0] new_chunks;
  logic [8:0] new_carries;
  logic [16:0] partial;
  logic signed [17:0] top;

  chunks = record_chunks[group];
  carries = record_carries[group];

  for (int i = 0; i < 8; i++) begin
    partial = {1'b0, chunks[16*i +: 16]} + {1'b0, addend[16*i +: 16]};
    if (i > 0)
      partial = partial + {16'd0, carries[i-1]};
    new_chunks[16*i +: 16] = partial[15:0];
    new_carries[i] = partial[16];
  end

  // add the signed top chunk, whose carry is its seventeenth bit
  top = $signed({carries[8], carries[8], chunks[143:128]})
      + $signed({{2{addend[143]}}, addend[143:128]})
      + $signed({17'd0, carries[7]});
  new_chunks[143:128] = top[15:0];
  new_carries[8] = top[16];
  if (top[17:16] == 2'b01 || top[17:16] == 2'b10)
    record_overflow[group] = 1'b1;

  record_chunks[group] = new_chunks;
  record_carries[group] = new_carries;

  if (record_count[group] == 32'hFFFF_FFFF)
    record_saturated[group] = 1'b1;
  else
    record_count[group] = record_count[group] + 32'd1;
endfunction

// take the exact value of a record, before wrapping to 144 bits
function automatic logic [147:0] record_value(int group);
  logic [147:0] value;
  logic [16:0] top;
  value = {20'd0, record_chunks[group][127:0]};
  for (int i = 0; i < 8; i++)
    value = value + ({147'd0, record_carries[group][i]} << (16 * (i + 1)));
  top = {record_carries[group][8], record_chunks[group][143:128]};
  value = value + ({{131{top[16]}}, top} << 128);
  return value;
endfunction

// form the expected beats of one emitted group
function automatic result_t group_result(int group, logic [1:0] aggregate, int unsigned close_id);
  result_t result;
  logic [147:0] exact;
  logic [143:0] sum;
  logic [143:0] magnitude;
  logic overflow;
  logic beyond;
  logic [159:0] dividend;
  logic [159:0] divisor;
  logic [159:0] quotient;
  logic [159:0] remainder;
  logic quotient_beyond;
  logic [127:0] average;

  exact = record_value(group);
  sum = exact[143:0];
  overflow = record_overflow[group] || !(exact[147:143] == 5'b00000 || exact[147:143] == 5'b11111);
  magnitude = sum[143] ? (~sum + 144'd1) : sum;
  beyond = ({16'd0, magnitude} >= ten_pow_38);

  // round the average at four more digits, half away from zero
  dividend = {16'd0, magnitude} * 160'd10000;
  divisor = {128'd0, record_count[group]};
  quotient = dividend / divisor;
  remainder = dividend % divisor;
  if ((remainder << 1) >= divisor)
    quotient = quotient + 160'd1;
  quotient_beyond = (quotient >= ten_pow_38);
  average = sum[143] ? (~quotient[127:0] + 128'd1) : quotient[127:0];

  result.close_id = close_id;
  result.aggregate = aggregate;
  result.header = {record_count[group], sum[143:128],
                   (aggregate == AGGREGATE_AVG) ? quotient_beyond : 1'b0,
                   record_saturated[group], beyond, overflow, group[11:0]};
  if (aggregate == AGGREGATE_AVG) begin
    result.value_low = average[63:0];
    result.value_high = average[127:64];
  end else begin
    result.value_low = sum[63:0];
    result.value_high = sum[127:64];
  end
  return result;
endfunction
