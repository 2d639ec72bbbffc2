// Two-stage rescale by a power of ten

module slice_rescale
  import gsu_pkg::*;
#(
  parameter int ADDEND_BITS = VALUE_BITS + 10
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [VALUE_BITS-1:0]  load_value,
  input  logic [1:0]             load_code,
  input  logic [RECORD_BITS-1:0] load_record,
  output logic                   row_valid,
  output logic                   partial_valid,
  output logic [RECORD_BITS-1:0] partial_record,
  output logic [ADDEND_BITS-1:0] addend
);

  localparam int EXTENSION_BITS = ADDEND_BITS - VALUE_BITS;

  logic                   row_clock;
  logic [VALUE_BITS-1:0]  row_value;
  logic [1:0]             row_code;
  logic [RECORD_BITS-1:0] row_record;

  logic [ADDEND_BITS-1:0] row_wide;
  logic [ADDEND_BITS-1:0] first_term;
  logic [ADDEND_BITS-1:0] second_term;
  logic [ADDEND_BITS-1:0] third_term;
  logic                   invert_carry;

  logic                   partial_clock;
  logic [ADDEND_BITS-1:0] partial_sum;
  logic [ADDEND_BITS-1:0] partial_carry;
  logic [ADDEND_BITS-1:0] total;

  logic                   addend_clock;

  // track stage occupancy
  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      partial_valid <= 1'b0;
    end else begin
      row_valid <= load;
      partial_valid <= row_valid;
    end
  end

  // capture the queue head
  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clock(row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_value <= load_value;
    row_code <= load_code;
    row_record <= load_record;
  end

  // pick three shifted terms: v, 8v + 2v, 64v + 32v + 4v, 1024v - 32v + 8v
  assign row_wide = {{EXTENSION_BITS{row_value[VALUE_BITS-1]}}, row_value};

  always_comb begin
    case (row_code)
      2'd0: begin
        first_term = row_wide;
        second_term = '0;
        third_term = '0;
      end
      2'd1: begin
        first_term = row_wide << 3;
        second_term = row_wide << 1;
        third_term = '0;
      end
      2'd2: begin
        first_term = row_wide << 6;
        second_term = row_wide << 5;
        third_term = row_wide << 2;
      end
      default: begin
        first_term = row_wide << 10;
        second_term = ~(row_wide << 5);
        third_term = row_wide << 3;
      end
    endcase
  end

  // place the one that completes the negation in the free carry bit
  assign invert_carry = row_code == 2'd3;

  // compress the three terms to sum and carry
  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(scan_en),
    .gated_clock(partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_sum <= first_term ^ second_term ^ third_term;
    partial_carry <= {(first_term[ADDEND_BITS-2:0] & second_term[ADDEND_BITS-2:0]) | (first_term[ADDEND_BITS-2:0] & third_term[ADDEND_BITS-2:0]) | (second_term[ADDEND_BITS-2:0] & third_term[ADDEND_BITS-2:0]), invert_carry};
    partial_record <= row_record;
  end

  // resolve the carries
  // verilator lint_off PINCONNECTEMPTY
  slice_adder #(
    .WIDTH(ADDEND_BITS)
  ) u_adder (
    .first    (partial_sum),
    .second   (partial_carry),
    .carry_in (1'b0),
    .sum      (total),
    .carry_out()
  );
  // verilator lint_on PINCONNECTEMPTY

  clock_gate u_addend_gate (
    .clk        (clk),
    .enable     (partial_valid),
    .test_enable(scan_en),
    .gated_clock(addend_clock)
  );

  always_ff @(posedge addend_clock) begin
    addend <= total;
  end

endmodule
