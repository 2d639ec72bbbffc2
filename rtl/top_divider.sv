// Average divider

module top_divider
  import gsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  start,
  input  logic [SUM_BITS-1:0]   sum,
  input  logic [COUNT_BITS-1:0] count,

  output logic                  busy,
  output logic [VALUE_BITS-1:0] quotient,
  output logic                  quotient_overflow
);

  localparam int DIVIDEND_BITS = 160;
  localparam int CHUNKS_PER_PASS = DIVIDEND_BITS / CHUNK_BITS;
  localparam int DIVIDE_STEPS = DIVIDEND_BITS / 2;
  localparam int DIVISOR_BITS = COUNT_BITS + 1;
  localparam int TRIAL_BITS = DIVISOR_BITS + 2;
  localparam logic [COUNT_BITS:0] ROUNDED_SCALE = 33'd20000;
  localparam int LIMIT_BITS = 16 * CHUNK_BITS;
  localparam logic [LIMIT_BITS-1:0] DIGITS_LIMIT = LIMIT_BITS'(128'h4b3b4ca85a86c47a098a224000000000);

  // Scaling passes over the dividend, one chunk per cycle
  localparam logic [2:0] PASS_TEN_FIRST = 3'd0;
  localparam logic [2:0] PASS_TWENTY = 3'd3;
  localparam logic [2:0] PASS_ADD = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    FORM,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t                    phase;
  logic [6:0]                step;
  logic [2:0]                pass;
  logic                      negative;
  logic [DIVIDEND_BITS-1:0]  dividend;
  logic [CHUNK_BITS-1:0]     chunk_below;
  logic                      chunk_carry;
  logic [COUNT_BITS:0]       addend;
  logic [DIVISOR_BITS-1:0]   remainder;
  logic [DIVISOR_BITS-1:0]   divisor;
  logic [TRIAL_BITS-1:0]     divisor_triple;

  logic [CHUNK_BITS-1:0]     chunk;
  logic [CHUNK_BITS-1:0]     operand_a;
  logic [CHUNK_BITS-1:0]     operand_b;
  logic [CHUNK_BITS:0]       chunk_sum;
  logic                      pass_end;
  logic [TRIAL_BITS-1:0]     trial;
  logic [TRIAL_BITS:0]       less_one;
  logic [TRIAL_BITS:0]       less_two;
  logic [TRIAL_BITS:0]       less_three;
  logic [1:0]                digit;
  logic [DIVISOR_BITS-1:0]   remainder_next;
  logic [CHUNK_BITS-1:0]     limit_chunk;
  logic [CHUNK_BITS:0]       limit_difference;
  logic                      limit_borrow;
  logic [CHUNK_BITS-1:0]     magnitude_chunk;
  logic [CHUNK_BITS:0]       signed_chunk;

  assign busy = phase != IDLE;
  assign quotient = dividend[VALUE_BITS-1:0];

  // Scale one chunk
  // The dividend is 2 x 10^4 x |S| + COUNT, so that its floor quotient by 2 x COUNT is
  // rounded half away from zero. It is built from the inverted sum by passes of x10, x10,
  // x10 and x20, then COUNT plus 20000 for a negative sum is added, which completes the
  // negation without a wide incrementer.
  assign chunk = dividend[CHUNK_BITS-1:0];

  always_comb begin
    if (pass == PASS_ADD) begin
      operand_a = chunk;
      operand_b = addend[CHUNK_BITS-1:0];
    end else if (pass == PASS_TWENTY) begin
      operand_a = {chunk[CHUNK_BITS-5:0], chunk_below[CHUNK_BITS-1 -: 4]};
      operand_b = {chunk[CHUNK_BITS-3:0], chunk_below[CHUNK_BITS-1 -: 2]};
    end else begin
      operand_a = {chunk[CHUNK_BITS-4:0], chunk_below[CHUNK_BITS-1 -: 3]};
      operand_b = {chunk[CHUNK_BITS-2:0], chunk_below[CHUNK_BITS-1]};
    end
  end

  assign chunk_sum = {1'b0, operand_a} + {1'b0, operand_b} + {{CHUNK_BITS{1'b0}}, chunk_carry};
  assign pass_end = step == 7'(CHUNKS_PER_PASS - 1);

  // Try quotient digits 1, 2 and 3 at once
  assign trial = {remainder, dividend[DIVIDEND_BITS-1 -: 2]};
  assign less_one = {1'b0, trial} - {3'd0, divisor};
  assign less_two = {1'b0, trial} - {2'd0, divisor, 1'b0};
  assign less_three = {1'b0, trial} - {1'b0, divisor_triple};

  always_comb begin
    if (!less_three[TRIAL_BITS]) begin
      digit = 2'd3;
      remainder_next = less_three[DIVISOR_BITS-1:0];
    end else if (!less_two[TRIAL_BITS]) begin
      digit = 2'd2;
      remainder_next = less_two[DIVISOR_BITS-1:0];
    end else if (!less_one[TRIAL_BITS]) begin
      digit = 2'd1;
      remainder_next = less_one[DIVISOR_BITS-1:0];
    end else begin
      digit = 2'd0;
      remainder_next = trial[DIVISOR_BITS-1:0];
    end
  end

  // Finish one chunk of the quotient
  // The last pass compares the magnitude with 10^38 by a borrow chain and negates
  // it for a negative sum, 16 bits per cycle, so no wide carry is needed.
  assign limit_chunk = DIGITS_LIMIT[CHUNK_BITS*step[3:0] +: CHUNK_BITS];
  assign limit_difference = {1'b0, chunk} - {1'b0, limit_chunk} - {{CHUNK_BITS{1'b0}}, limit_borrow};
  assign magnitude_chunk = negative ? ~chunk : chunk;
  assign signed_chunk = {1'b0, magnitude_chunk} + {{CHUNK_BITS{1'b0}}, chunk_carry};

  // Sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      step <= '0;
      pass <= PASS_TEN_FIRST;
      quotient_overflow <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          step <= '0;
          pass <= PASS_TEN_FIRST;
          if (start) begin
            phase <= FORM;
          end
        end
        FORM: begin
          step <= step + 7'd1;
          if (pass_end) begin
            step <= '0;
            pass <= pass + 3'd1;
            if (pass == PASS_ADD) begin
              phase <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          step <= step + 7'd1;
          if (step == 7'(DIVIDE_STEPS - 1)) begin
            step <= '0;
            phase <= FINISH;
          end
        end
        FINISH: begin
          step <= step + 7'd1;
          if (pass_end) begin
            quotient_overflow <= !limit_difference[CHUNK_BITS];
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Datapath registers
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (start) begin
          negative <= sum[SUM_BITS-1];
          dividend <= {{(DIVIDEND_BITS-SUM_BITS){sum[SUM_BITS-1]}}, sum} ^ {DIVIDEND_BITS{sum[SUM_BITS-1]}};
          chunk_below <= '0;
          chunk_carry <= 1'b0;
          addend <= {1'b0, count};
          remainder <= '0;
          divisor <= {count, 1'b0};
        end
      end
      FORM: begin
        dividend <= {chunk_sum[CHUNK_BITS-1:0], dividend[DIVIDEND_BITS-1:CHUNK_BITS]};
        chunk_below <= pass_end ? '0 : chunk;
        chunk_carry <= pass_end ? 1'b0 : chunk_sum[CHUNK_BITS];

        // Prepare the addend and the divisor triple from registers in the first cycle,
        // to keep the adds off the merge's output path
        if (pass == PASS_TEN_FIRST && step == 7'd0) begin
          addend <= addend + (negative ? ROUNDED_SCALE : '0);
          divisor_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
        end
        if (pass == PASS_ADD) begin
          addend <= {{CHUNK_BITS{1'b0}}, addend[COUNT_BITS:CHUNK_BITS]};
        end
      end
      DIVIDE: begin
        remainder <= remainder_next;
        dividend <= {dividend[DIVIDEND_BITS-3:0], digit};
        limit_borrow <= 1'b0;
        chunk_carry <= negative;
      end
      FINISH: begin
        dividend <= {signed_chunk[CHUNK_BITS-1:0], dividend[DIVIDEND_BITS-1:CHUNK_BITS]};
        limit_borrow <= limit_difference[CHUNK_BITS];
        chunk_carry <= signed_chunk[CHUNK_BITS];
      end
      default: begin
      end
    endcase
  end

endmodule
