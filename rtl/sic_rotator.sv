// Complex rotation of the interpolator output by the NCO phase.
module sic_rotator (
  input  logic               clk,
  input  logic signed [11:0] y_i,        // stage 11
  input  logic signed [11:0] y_q,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,
  output logic signed [11:0] z_i,        // stage 14
  output logic signed [11:0] z_q
);

  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_is;
  logic signed [23:0] product_qc;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [13:0] round_i;
  logic signed [13:0] round_q;

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_ic <= y_i * cosine;
    product_qs <= y_q * sine;
    product_is <= y_i * sine;
    product_qc <= y_q * cosine;
  end

  // SUMS
  always_ff @(posedge clk) begin
    sum_i <= 25'(product_ic) - 25'(product_qs) + 25'sd1024;
    sum_q <= 25'(product_is) + 25'(product_qc) + 25'sd1024;
  end

  // ROUND AND SATURATE
  assign round_i = 14'(sum_i >>> 11);
  assign round_q = 14'(sum_q >>> 11);

  always_ff @(posedge clk) begin
    if (round_i > 14'sd2047) begin
      z_i <= 12'sd2047;
    end else if (round_i < -14'sd2048) begin
      z_i <= -12'sd2048;
    end else begin
      z_i <= round_i[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (round_q > 14'sd2047) begin
      z_q <= 12'sd2047;
    end else if (round_q < -14'sd2048) begin
      z_q <= -12'sd2048;
    end else begin
      z_q <= round_q[11:0];
    end
  end

endmodule
