// Pass-through bus of the demodulator, two flop stages on clk_smp.
module sic_pass (
  input  logic         clk,
  input  logic [191:0] pass_in,
  output logic [191:0] pass_out
);

  logic [191:0] first_stage;
  logic [191:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= pass_in;
    second_stage <= first_stage;
  end

  assign pass_out = second_stage;

endmodule
