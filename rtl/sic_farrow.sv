// Cubic Lagrange interpolator in Farrow form, scaled by 6, for I and Q.
module sic_farrow (
  input  logic               clk,
  input  logic        [63:0] window,     // stage 7
  input  logic        [11:0] mu,
  output logic signed [11:0] y_i,        // stage 11
  output logic signed [11:0] y_q
);

  logic signed [12:0] mu_8;
  logic signed [12:0] mu_9;
  logic signed [12:0] mu_10;
  logic signed [11:0] y [2];

  // The Horner steps are regrouped as h*mu + d*mu, with d*mu formed one stage early, so every
  // stage holds one multiplier. d0 enters the last sum as d0 * 4096, which leaves the floor of
  // the final shift unchanged.
  always_ff @(posedge clk) begin
    mu_8 <= signed'({1'b0, mu});
    mu_9 <= mu_8;
    mu_10 <= mu_9;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [11:0] x_before;
    logic signed [11:0] x_at;
    logic signed [11:0] x_after;
    logic signed [11:0] x_later;
    logic signed [11:0] d3;
    logic signed [11:0] d2;
    logic signed [11:0] d1;
    logic signed [10:0] d0;
    logic signed [23:0] q3;
    logic signed [23:0] q2;
    logic signed [24:0] q1;
    logic signed [24:0] q1_10;
    logic signed [24:0] p2;
    logic signed [25:0] p1_next;
    logic signed [13:0] h1;

    // DIFFERENCES
    assign x_before = 12'(signed'(window[8*part +: 8]));
    assign x_at = 12'(signed'(window[16 + 8*part +: 8]));
    assign x_after = 12'(signed'(window[32 + 8*part +: 8]));
    assign x_later = 12'(signed'(window[48 + 8*part +: 8]));

    always_ff @(posedge clk) begin
      d3 <= x_later - x_before + 12'sd3 * (x_at - x_after);
      d2 <= 12'sd3 * (x_before + x_after) - 12'sd6 * x_at;
      d1 <= 12'sd6 * x_after - 12'sd2 * x_before - 12'sd3 * x_at - x_later;
      d0 <= 11'(12'sd6 * x_at);
    end

    // PRODUCTS
    always_ff @(posedge clk) begin
      q3 <= 24'(d3 * mu_8);
      q2 <= 24'(d2 * mu_8);
      q1 <= 25'(d1 * mu_8) + 25'(d0 * 25'sd4096);
    end

    // HORNER STEPS
    always_ff @(posedge clk) begin
      p2 <= 25'((25'(q3) >>> 12) * mu_9) + 25'(q2);
      q1_10 <= q1;
    end

    assign p1_next = 26'((26'(p2) >>> 12) * mu_10) + 26'(q1_10);
    assign h1 = 14'(p1_next >>> 12);

    always_ff @(posedge clk) begin
      if (h1 > 14'sd2047) begin
        y[part] <= 12'sd2047;
      end else if (h1 < -14'sd2048) begin
        y[part] <= -12'sd2048;
      end else begin
        y[part] <= h1[11:0];
      end
    end
  end

  assign y_i = y[0];
  assign y_q = y[1];

endmodule
