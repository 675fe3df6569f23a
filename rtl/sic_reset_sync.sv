// Reset synchronizer giving an active-high synchronous reset in the domain of clk.
module sic_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_sync
);

  logic meta_stage;
  logic sync_stage;

  // The scan flops have no asynchronous reset, so the reset is taken and
  // released on the clock. The clock must run while the pin is low.
  always_ff @(posedge clk) begin
    meta_stage <= ~reset_n_async;
    sync_stage <= meta_stage;
  end

  assign reset_sync = sync_stage;

endmodule
