// Issue control and record sweep

module slice_control
  import gsu_pkg::*;
#(
  parameter int GROUPS = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // queue head
  input  logic                   queue_occupied,
  input  logic                   queue_flush,
  output logic                   pop,
  output logic                   row_load,

  // pipeline state
  input  logic                   pipeline_busy,
  input  logic [3:0]             groups_reserved,
  output logic                   read_cycle,

  // sweep issue
  output logic                   sweep_valid,
  output logic [RECORD_BITS-1:0] sweep_record,
  output logic                   sweep_token,
  output logic                   sweep_report
);

  localparam logic [1:0] ACCUMULATE = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] SWEEP = 2'd2;

  logic [1:0]           state;
  logic [RECORD_BITS:0] sweep_index;
  logic                 issue_slot;
  logic                 group_room;

  // issue on the cycle before a read cycle
  assign issue_slot = !read_cycle;

  assign pop = state == ACCUMULATE && issue_slot && queue_occupied;
  assign row_load = pop && !queue_flush;

  // reserve a buffer entry for every group that may still arrive
  assign group_room = groups_reserved < 4'(GROUPS);
  assign sweep_valid = state == SWEEP && issue_slot && (!sweep_report || group_room);

  // Issue one token slot after the last record. It closes the groups with the last beat and keeps
  // the next update's read behind the last zero write.
  assign sweep_record = sweep_index[RECORD_BITS-1:0];
  assign sweep_token = sweep_index[RECORD_BITS];

  // clear every record after reset, then follow flush commands
  always_ff @(posedge clk) begin
    if (reset) begin
      read_cycle <= 1'b0;
      state <= SWEEP;
      sweep_index <= '0;
      sweep_report <= 1'b0;
    end else begin
      read_cycle <= !read_cycle;
      case (state)
        ACCUMULATE: begin
          if (pop && queue_flush) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            state <= SWEEP;
            sweep_index <= '0;
            sweep_report <= 1'b1;
          end
        end
        default: begin
          if (sweep_valid && sweep_token) begin
            state <= ACCUMULATE;
          end else if (sweep_valid) begin
            sweep_index <= sweep_index + 1'b1;
          end
        end
      endcase
    end
  end

endmodule
