// Row router

module top_router
  import gsu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  // beat in the router register
  input  logic                                    route_valid,
  output logic                                    route_accept,
  input  logic [LANES-1:0][ROW_BITS-1:0]          route_data,
  input  logic [SLICES-1:0][LANES-1:0]            route_need,
  input  logic [SLICES-1:0][LANES-1:0][LANES-1:0] route_select,

  // slice lanes
  input  logic [SLICES-1:0]                       credit,
  output logic [SLICES-1:0]                       row_valid,
  output logic [SLICES-1:0][ROW_BITS-1:0]         row_data
);

  logic [SLICES-1:0][LANES-1:0] free;
  logic [SLICES-1:0]            fits;

  // Retire the beat only when every row finds a slot
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      fits[s] = &(~route_need[s] | free[s]);
    end
  end

  assign route_accept = route_valid & (&fits);

  // One queue per slice
  for (genvar s = 0; s < SLICES; s++) begin : gen_dispatch
    top_dispatch u_dispatch (
      .clk      (clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .accept   (route_accept),
      .need     (route_need[s]),
      .select   (route_select[s]),
      .lane_data(route_data),
      .free     (free[s]),
      .credit_in(credit[s]),
      .row_valid(row_valid[s]),
      .row_data (row_data[s])
    );
  end

endmodule
