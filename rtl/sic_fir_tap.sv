// One complex tap of the replica filter with its error-quantized LMS update.
module sic_fir_tap (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               clear,              // reset or tap clear
  input  logic signed [11:0] product_z_i,        // z line position k
  input  logic signed [11:0] product_z_q,
  input  logic signed [11:0] update_z_i,         // z line position k + d
  input  logic signed [11:0] update_z_q,
  input  logic               update_enable,
  input  logic               update_zero_i,
  input  logic               update_negative_i,
  input  logic        [4:0]  update_shift_i,
  input  logic               update_zero_q,
  input  logic               update_negative_q,
  input  logic        [4:0]  update_shift_q,
  output logic signed [15:0] coefficient_i,      // a_k, the top 16 bits of w_k
  output logic signed [15:0] coefficient_q,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  logic signed [23:0] weight_i;
  logic signed [23:0] weight_q;
  logic               weight_clk;
  logic               accumulate;

  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;

  logic               term_valid;
  logic signed [22:0] term_ii;
  logic signed [22:0] term_qq;
  logic signed [22:0] term_qi;
  logic signed [22:0] term_iq;

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;

  // T(s, F, v) = (s * v * 2^F) >>> 12, with s given as zero and negative flags.
  function automatic logic signed [22:0] update_term(
    input logic               zero,
    input logic               negative,
    input logic        [4:0]  shift,
    input logic signed [11:0] value
  );
    logic signed [12:0] signed_value;
    if (zero) begin
      signed_value = '0;
    end else if (negative) begin
      signed_value = -13'(value);
    end else begin
      signed_value = 13'(value);
    end
    return 23'((35'(signed_value) <<< shift) >>> 12);
  endfunction

  function automatic logic signed [23:0] saturate_24(input logic signed [24:0] value);
    if (value[24] != value[23]) begin
      return value[24] ? 24'sh800000 : 24'sh7fffff;
    end
    return value[23:0];
  endfunction

  assign coefficient_i = weight_i[23:8];
  assign coefficient_q = weight_q[23:8];

  // PRODUCT, FIRST STAGE
  always_ff @(posedge clk) begin
    product_ii <= coefficient_i * product_z_i;
    product_qq <= coefficient_q * product_z_q;
    product_iq <= coefficient_i * product_z_q;
    product_qi <= coefficient_q * product_z_i;
  end

  // PRODUCT, SECOND STAGE
  always_ff @(posedge clk) begin
    product_i <= 29'(product_ii) - 29'(product_qq);
    product_q <= 29'(product_iq) + 29'(product_qi);
  end

  // UPDATE TERMS
  always_ff @(posedge clk) begin
    term_valid <= update_enable;
    term_ii <= update_term(update_zero_i, update_negative_i, update_shift_i, update_z_i);
    term_qq <= update_term(update_zero_q, update_negative_q, update_shift_q, update_z_q);
    term_qi <= update_term(update_zero_q, update_negative_q, update_shift_q, update_z_i);
    term_iq <= update_term(update_zero_i, ~update_negative_i, update_shift_i, update_z_q);
  end

  // COEFFICIENT ACCUMULATE
  assign accumulate = term_valid;
  assign sum_i = 25'(weight_i) + 25'(term_ii) + 25'(term_qq);
  assign sum_q = 25'(weight_q) + 25'(term_qi) + 25'(term_iq);

  sic_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (accumulate | clear),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (clear) begin
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      weight_i <= saturate_24(sum_i);
      weight_q <= saturate_24(sum_q);
    end
  end

endmodule
