// Slice pipeline premises

module slice_premises
  import gsu_pkg::*;
(
  input logic                   clk,
  input logic                   reset,
  input logic                   read_cycle,
  input logic [1:0]             state,
  input logic [RECORD_BITS:0]   sweep_index,
  input logic                   row_valid,
  input logic                   update_valid,
  input logic                   sweep_valid,
  input logic                   sweep_token,
  input logic                   read_valid,
  input logic                   read_sweep,
  input logic                   read_token,
  input logic [RECORD_BITS-1:0] read_address,
  input logic                   memory_valid,
  input logic                   data_valid,
  input logic                   data_sweep,
  input logic                   data_token,
  input logic [RECORD_BITS-1:0] data_record,
  input logic                   write_valid,
  input logic                   write_clear,
  input logic [RECORD_BITS-1:0] write_address,
  input logic                   bank_enable,
  input logic                   bank_write,
  input logic [RECORD_BITS-2:0] bank_address
);

  localparam logic [1:0] SWEEP = 2'd2;

  logic reset_seen = 1'b0;
  logic token_write = 1'b0;
  logic record_cleared = 1'b0;
  logic token_early;
  logic token_data;
  logic token_in_flight;
  logic record_pending;

  // note the first reset
  // The state before it is free, so the properties are checked from the cycle after it.
  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // mark the cycle in which the token slot would write if write_valid let it through
  always_ff @(posedge clk) begin
    token_write <= !reset && data_valid && data_token;
  end

  // follow the last write of record 0 at bank 0's macro pins
  // A clear write puts zero on the record. Any other write counts as nonzero.
  always_ff @(posedge clk) begin
    if (bank_enable && bank_write && bank_address == '0)
      record_cleared <= write_clear;
  end

  // locate the token slot and the sweep's slot on record 0
  assign token_early = (read_valid || memory_valid) && read_token;
  assign token_data = data_valid && data_token;
  assign token_in_flight = token_early || token_data || token_write;
  assign record_pending = ((read_valid || memory_valid) && read_sweep && read_address == '0)
    || (data_valid && data_sweep && data_record == '0) || (write_valid && write_clear && write_address == '0);

`ifndef REACH
  always_comb begin
    if (reset_seen) begin
      // one load per read stage
      read_stage_single_load: assert (!(read_valid && (update_valid || sweep_valid)));

      // nothing behind the token slot
      if (token_data)
        token_stages_empty: assert (!read_valid && !memory_valid);

      // token slot write
      if (token_data)
        token_record_zero: assert (data_record == '0);
      if (token_write) begin
        token_write_clear: assert (write_clear && write_address == '0);
        token_write_unforwarded: assert (!memory_valid);
        token_write_cycle: assert (!read_cycle);
      end
      if (token_in_flight)
        token_record_cleared: assert (record_cleared);

      // sweep writes
      if (state == SWEEP)
        sweep_without_updates: assert (!row_valid && !update_valid);
      if (state == SWEEP || token_early)
        sweep_stages_clear: assert ((!read_valid || read_sweep) && (!memory_valid || read_sweep)
          && (!data_valid || data_sweep) && (!write_valid || write_clear));
      if (state == SWEEP && sweep_index != '0)
        sweep_record_cleared: assert (record_cleared || record_pending);
    end
  end
`else
  logic [1:0] token_behind = '0;

  // count two cycles after the token slot's data stage
  always_ff @(posedge clk) begin
    token_behind <= {token_behind[0], !reset && token_data};
  end

  // Each target is expected to fail. Its trace shows that the premises above are not vacuous and
  // that an update can follow the token slot as closely as premise 2 allows.
  always_comb begin
    if (reset_seen)
      reach_update_behind_token: assert (!(token_behind[1] && read_valid && !read_sweep));
  end
`endif

endmodule

bind gsu_slice slice_premises u_premises (
  .clk,
  .reset,
  .read_cycle,
  .state        (u_control.state),
  .sweep_index  (u_control.sweep_index),
  .row_valid,
  .update_valid (partial_valid),
  .sweep_valid,
  .sweep_token,
  .read_valid,
  .read_sweep   (u_pipeline.read_sweep),
  .read_token   (u_pipeline.read_token),
  .read_address (u_pipeline.read_address),
  .memory_valid,
  .data_valid,
  .data_sweep   (u_pipeline.data_sweep),
  .data_token,
  .data_record,
  .write_valid,
  .write_clear  (u_pipeline.write_clear),
  .write_address(u_pipeline.write_address),
  .bank_enable  (u_pipeline.g_bank[0].u_low.chip_enable),
  .bank_write   (u_pipeline.g_bank[0].u_low.write_enable),
  .bank_address (u_pipeline.g_bank[0].u_low.address)
);
