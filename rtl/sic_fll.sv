// Frequency-lock loop giving the NCO its frequency word.
module sic_fll (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               start,
  input  logic        [3:0]  prop_gain,
  input  logic        [3:0]  int_gain,
  input  logic        [23:0] freq_init,
  input  logic               fll_update,         // stage 21
  input  logic               loop_zero_i,
  input  logic               loop_negative_i,
  input  logic        [3:0]  loop_exponent_i,
  input  logic               loop_zero_q,
  input  logic               loop_negative_q,
  input  logic        [3:0]  loop_exponent_q,
  input  logic signed [11:0] replica_i,          // stage 19
  input  logic signed [11:0] replica_q,
  output logic        [23:0] frequency,          // f[n + 20], written at the end of stage 27
  output logic        [23:0] freq_est
);

  logic                      reset_q;
  logic               [5:2]  start_stage;

  logic signed        [11:0] replica_s20_i;
  logic signed        [11:0] replica_s20_q;
  logic signed        [11:0] replica_s21_i;
  logic signed        [11:0] replica_s21_q;

  logic               [25:22] update_stage;
  logic signed        [23:0] term_i;             // s_Q * r_I * 2^E_Q
  logic signed        [23:0] term_q;             // s_I * r_Q * 2^E_I
  logic signed        [24:0] discriminator;      // phi
  logic signed        [25:0] integral_step [24:25];
  logic signed        [33:0] proportional [24:26];

  logic signed        [39:0] integral;           // I, 16 bits below the frequency word
  logic                      integral_clk;
  logic signed        [40:0] integral_sum;
  logic               [23:0] partial;

  // s * v * 2^E, with s given as zero and negative flags.
  function automatic logic signed [23:0] discriminator_term(
    input logic               zero,
    input logic               negative,
    input logic        [3:0]  exponent,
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
    return 24'(signed_value) <<< exponent;
  endfunction

  function automatic logic signed [39:0] saturate_40(input logic signed [40:0] value);
    if (value[40] != value[39]) begin
      return value[40] ? {1'b1, 39'd0} : {1'b0, {39{1'b1}}};
    end
    return value[39:0];
  endfunction

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // REPLICA ALIGNMENT
  always_ff @(posedge clk) begin
    replica_s20_i <= replica_i;
    replica_s20_q <= replica_q;
    replica_s21_i <= replica_s20_i;
    replica_s21_q <= replica_s20_q;
  end

  // SLOT FLAGS
  // The start pulse drops slot -20 at the fan-out register, and the error
  // unit holds back the later ones. Slots -24 to -21 still update I, because
  // they set f of slots -4 to -1, and I is cleared just after them.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      update_stage <= '0;
      start_stage <= '0;
    end else begin
      update_stage <= {update_stage[24:22], fll_update & ~start};
      start_stage <= {start_stage[4:2], start};
    end
  end

  // DISCRIMINATOR
  always_ff @(posedge clk) begin
    term_i <= discriminator_term(loop_zero_q, loop_negative_q, loop_exponent_q, replica_s21_i);
    term_q <= discriminator_term(loop_zero_i, loop_negative_i, loop_exponent_i, replica_s21_q);
  end

  always_ff @(posedge clk) begin
    discriminator <= 25'(term_i) - 25'(term_q);
  end

  // LOOP FILTER TERMS
  // |phi| <= 2^23, so P stays within 2^32 and needs no saturation.
  always_ff @(posedge clk) begin
    integral_step[24] <= 26'((40'(discriminator) <<< int_gain) >>> 14);
    integral_step[25] <= integral_step[24];
  end

  always_ff @(posedge clk) begin
    if (update_stage[23]) begin
      proportional[24] <= 34'((40'(discriminator) <<< prop_gain) >>> 6);
    end else begin
      proportional[24] <= '0;
    end
    proportional[25] <= proportional[24];
    proportional[26] <= proportional[25];
  end

  // INTEGRATOR
  assign integral_sum = 41'(integral) + 41'(integral_step[25]);

  sic_clock_gate u_gate_integral (
    .clk         (clk),
    .enable      (reset_q | start_stage[5] | update_stage[25]),
    .test_enable (test_mode),
    .gated_clk   (integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    if (reset_q || start_stage[5]) begin
      integral <= '0;
    end else begin
      integral <= saturate_40(integral_sum);
    end
  end

  // FREQUENCY WORD
  // Only bits 39:16 of I + P reach the word, so the sum may wrap.
  always_ff @(posedge clk) begin
    partial <= 24'((integral + 40'(proportional[26])) >>> 16);
    frequency <= freq_init + partial;
    freq_est <= freq_init + integral[39:16];
  end

endmodule
