// Parallel-prefix adder

module slice_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // put the carry in at position 0 and bit i at position i + 1
  logic [WIDTH:0] group_generate [LEVELS+1];
  logic [WIDTH:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = first ^ second;
  assign group_generate[0] = {first & second, carry_in};
  assign group_propagate[0] = {half_sum, 1'b0};

  // combine groups at doubling distance
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);

    for (genvar position = 0; position <= WIDTH; position++) begin : g_position
      if (position < DISTANCE) begin : g_pass
        assign group_generate[level][position] = group_generate[level-1][position];
        assign group_propagate[level][position] = group_propagate[level-1][position];
      end else begin : g_merge
        assign group_generate[level][position] = group_generate[level-1][position] || (group_propagate[level-1][position] && group_generate[level-1][position-DISTANCE]);
        assign group_propagate[level][position] = group_propagate[level-1][position] && group_propagate[level-1][position-DISTANCE];
      end
    end
  end

  assign sum = half_sum ^ group_generate[LEVELS][WIDTH-1:0];
  assign carry_out = group_generate[LEVELS][WIDTH];

endmodule
