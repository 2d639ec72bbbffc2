// Slice record scoreboard

  localparam int RECORDS = 512;
  localparam int WIDE_BITS = 192;

  logic [SUM_BITS-1:0] model_chunks [RECORDS];
  logic [CHUNKS-1:0]   model_carries [RECORDS];
  logic [31:0]         model_count [RECORDS];
  logic                model_overflow [RECORDS];
  logic                model_saturated [RECORDS];

  // expected result beats of lane 0, with the record and beat kind for messages
  logic [RESULT_BITS:0] expected_beats [$];
  int                   expected_tags [$];

  logic [WIDE_BITS-1:0] ten_38;

  function automatic logic [WIDE_BITS-1:0] power_of_ten(int exponent);
    logic [WIDE_BITS-1:0] result;
    result = 1;
    for (int i = 0; i < exponent; i++)
      result = result * 10;
    return result;
  endfunction

  // clear every record
  task automatic model_clear();
    for (int r = 0; r < RECORDS; r++) begin
      model_chunks[r] = '0;
      model_carries[r] = '0;
      model_count[r] = '0;
      model_overflow[r] = 1'b0;
      model_saturated[r] = 1'b0;
    end
  endtask

  // sign-extend the value and rescale it to 144 bits
  function automatic logic [SUM_BITS-1:0] model_addend(logic [VALUE_BITS-1:0] value, logic [1:0] code);
    logic [SUM_BITS-1:0] extended;
    extended = {{(SUM_BITS-VALUE_BITS){value[VALUE_BITS-1]}}, value};
    case (code)
      2'd0: return extended;
      2'd1: return extended * 144'd10;
      2'd2: return extended * 144'd100;
      default: return extended * 144'd1000;
    endcase
  endfunction

  // apply one update with the chunk and saved-carry arithmetic
  task automatic model_update(int record, logic [SUM_BITS-1:0] addend);
    logic [CHUNKS-1:0]   old_carries;
    logic [SUM_BITS-1:0] chunks;
    logic [CHUNKS-1:0]   carries;
    logic [16:0]         chunk_sum;
    logic [17:0]         top_sum;
    logic                carry_below;

    old_carries = model_carries[record];
    chunks = model_chunks[record];
    carries = '0;
    for (int i = 0; i < CHUNKS - 1; i++) begin
      carry_below = (i == 0) ? 1'b0 : old_carries[i-1];
      chunk_sum = {1'b0, chunks[16*i +: 16]} + {1'b0, addend[16*i +: 16]} + {16'd0, carry_below};
      chunks[16*i +: 16] = chunk_sum[15:0];
      carries[i] = chunk_sum[16];
    end

    top_sum = {old_carries[8], old_carries[8], chunks[143:128]}
            + {{2{addend[143]}}, addend[143:128]}
            + {17'd0, old_carries[7]};
    if (top_sum[17] != top_sum[16])
      model_overflow[record] = 1'b1;
    chunks[143:128] = top_sum[15:0];
    carries[8] = top_sum[16];

    model_chunks[record] = chunks;
    model_carries[record] = carries;
    if (model_count[record] == 32'hffff_ffff)
      model_saturated[record] = 1'b1;
    else
      model_count[record] = model_count[record] + 32'd1;
  endtask

  // exact value of a record
  function automatic logic [WIDE_BITS-1:0] model_value(int record);
    logic [WIDE_BITS-1:0] value;
    logic [WIDE_BITS-1:0] carry_terms;
    logic [WIDE_BITS-1:0] top;
    carry_terms = '0;
    for (int i = 0; i < CHUNKS - 1; i++)
      carry_terms[16*(i+1)] = model_carries[record][i];
    top = {{(WIDE_BITS-17){model_carries[record][8]}}, model_carries[record][8], model_chunks[record][143:128]};
    value = {64'd0, model_chunks[record][127:0]} + carry_terms + (top << 128);
    return value;
  endfunction

  // queue the sweep's beats, then zero every record
  task automatic model_flush();
    logic [WIDE_BITS-1:0]  exact;
    logic [WIDE_BITS-1:0]  wrapped;
    logic [WIDE_BITS-1:0]  magnitude;
    logic                  overflow;
    logic                  beyond;
    logic [RESULT_BITS-1:0] header;
    int                    emitted;

    emitted = 0;
    for (int r = 0; r < RECORDS; r++) begin
      if (model_count[r] != 0) begin
        exact = model_value(r);
        overflow = model_overflow[r] || (exact[WIDE_BITS-1:143] != {(WIDE_BITS-143){exact[WIDE_BITS-1]}});
        wrapped = {{(WIDE_BITS-SUM_BITS){exact[143]}}, exact[143:0]};
        magnitude = wrapped[WIDE_BITS-1] ? -wrapped : wrapped;
        beyond = (magnitude >= ten_38);
        header = {model_count[r], wrapped[143:128], 1'b0, model_saturated[r], beyond, overflow, r[8:0], 3'b000};
        expected_beats.push_back({1'b0, header});
        expected_tags.push_back(4 * r);
        expected_beats.push_back({1'b0, wrapped[63:0]});
        expected_tags.push_back(4 * r + 1);
        expected_beats.push_back({1'b0, wrapped[127:64]});
        expected_tags.push_back(4 * r + 2);
        emitted++;
      end
    end
    expected_beats.push_back({1'b1, 64'd0});
    expected_tags.push_back(-1);
    $display("[%0d] %s: flush queued, %0d records expected", edge_count, test_name, emitted);
    model_clear();
  endtask

  function automatic string beat_name(int tag);
    string kind;
    if (tag < 0)
      return "last beat";
    case (tag % 4)
      0: kind = "header";
      1: kind = "S[63:0]";
      default: kind = "S[127:64]";
    endcase
    return $sformatf("record %0d %s", tag / 4, kind);
  endfunction
