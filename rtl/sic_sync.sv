// Two-flop synchronizer for levels that cross into the clock domain of clk.
module sic_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta_stage;
  logic [WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    meta_stage <= async_in;
    sync_stage <= meta_stage;
  end

  assign sync_out = sync_stage;

endmodule
