// Delay-lock loop that owns the read delay D, with its error term and tap term.
module sic_dll
  import sic_pkg::*;
#(
  parameter int N_TAPS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               start,
  input  logic        [14:0] coarse,
  input  logic        [3:0]  error_gain,
  input  logic        [3:0]  tap_gain,
  input  logic        [15:0] tap_min,
  input  logic               flag_clear,
  input  logic               dll_update,         // stage 21
  input  logic               loop_zero_i,
  input  logic               loop_negative_i,
  input  logic        [3:0]  loop_exponent_i,
  input  logic               loop_zero_q,
  input  logic               loop_negative_q,
  input  logic        [3:0]  loop_exponent_q,
  input  logic signed [16:0] derivative_i,       // stage 21
  input  logic signed [16:0] derivative_q,
  input  logic        [16:0] sweep_magnitude,    // stage 16
  input  logic        [4:0]  sweep_tap,
  output logic        [26:0] delay,
  output logic               clamp_flag
);

  localparam int CENTER = N_TAPS / 2;
  localparam int REACH = (CENTER < N_TAPS - 1 - CENTER) ? CENTER : N_TAPS - 1 - CENTER;
  localparam logic [34:0] FINE_RESET = 35'h0400 << 20;
  localparam logic [34:0] FINE_MIN = {D_MIN, 8'd0};
  localparam logic [34:0] FINE_MAX = {D_MAX, 8'd0};

  logic                      reset_q;
  logic                      flag_clear_q;

  logic               [24:22] update_stage;
  logic signed        [27:0] error_term_i;
  logic signed        [27:0] error_term_q;
  logic signed        [28:0] correlation;        // xi
  logic signed        [27:0] error_scaled;

  logic signed        [5:0]  tap_offset;
  logic                      tap_in_set;
  logic signed        [21:0] weighted;
  logic               [16:0] candidate;
  logic                      sweep_first;
  logic                      sweep_last_s17;
  logic signed        [24:0] centroid;
  logic               [16:0] peak;
  logic                      sweep_last_s18;
  logic signed        [27:0] tap_scaled;
  logic                      tap_valid_s19;
  logic signed        [16:0] tap_step [20:24];
  logic               [24:20] tap_valid;

  logic signed        [16:0] error_step;
  logic signed        [17:0] delta;
  logic                      step_valid;
  logic               [34:0] delay_fine;         // D_fine, in 2^-20 sample
  logic signed        [35:0] delay_wide;
  logic               [34:0] moved;
  logic                      below_range;
  logic                      above_range;
  logic                      coarse_low;
  logic                      coarse_high;
  logic                      delay_clk;

  // s * v * 2^E, with s given as zero and negative flags.
  function automatic logic signed [27:0] error_term(
    input logic               zero,
    input logic               negative,
    input logic        [3:0]  exponent,
    input logic signed [16:0] value
  );
    logic signed [17:0] signed_value;
    if (zero) begin
      signed_value = '0;
    end else if (negative) begin
      signed_value = -18'(value);
    end else begin
      signed_value = 18'(value);
    end
    return 28'(signed_value) <<< exponent;
  endfunction

  function automatic logic signed [16:0] clamp_step(input logic signed [27:0] value);
    if (value > 28'sd65535) begin
      return 17'sd65535;
    end
    if (value < -28'sd65535) begin
      return -17'sd65535;
    end
    return value[16:0];
  endfunction

  // RESET AND ACTION STAGE
  always_ff @(posedge clk) begin
    reset_q <= reset;
    flag_clear_q <= flag_clear;
  end

  // SLOT FLAGS
  // The start pulse empties the pipeline, so that no step from a slot before
  // the origin moves D after the load.
  always_ff @(posedge clk) begin
    if (reset_q || start) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[23:22], dll_update};
    end
  end

  // ERROR TERM
  always_ff @(posedge clk) begin
    error_term_i <= error_term(loop_zero_i, loop_negative_i, loop_exponent_i, derivative_i);
    error_term_q <= error_term(loop_zero_q, loop_negative_q, loop_exponent_q, derivative_q);
  end

  always_ff @(posedge clk) begin
    correlation <= 29'(error_term_i) + 29'(error_term_q);
  end

  always_ff @(posedge clk) begin
    error_scaled <= 28'((44'(correlation) <<< error_gain) >>> 16);
  end

  // TAP TERM, WEIGHTS
  // Only the taps within REACH of the centre count, so that a symmetric
  // set of equal magnitudes gives no pull.
  assign tap_offset = 6'(sweep_tap) - 6'(CENTER);
  assign tap_in_set = (tap_offset >= -6'(REACH)) && (tap_offset <= 6'(REACH));

  always_ff @(posedge clk) begin
    weighted <= tap_in_set ? 22'(tap_offset) * 22'(signed'({1'b0, sweep_magnitude})) : '0;
    candidate <= tap_in_set ? sweep_magnitude : '0;
    sweep_first <= (sweep_tap == 5'd0);
    sweep_last_s17 <= (sweep_tap == 5'(N_TAPS - 1));
  end

  // TAP TERM, SWEEP SUMS
  always_ff @(posedge clk) begin
    if (sweep_first) begin
      centroid <= 25'(weighted);
      peak <= candidate;
    end else begin
      centroid <= centroid + 25'(weighted);
      peak <= (candidate > peak) ? candidate : peak;
    end
    sweep_last_s18 <= sweep_last_s17;
  end

  // TAP TERM, STEP
  always_ff @(posedge clk) begin
    tap_scaled <= 28'((40'(centroid) <<< tap_gain) >>> 12);
    tap_valid_s19 <= sweep_last_s18 && (peak >= 17'(tap_min));
  end

  always_ff @(posedge clk) begin
    tap_step[20] <= clamp_step(tap_scaled);
    tap_valid[20] <= tap_valid_s19;
    for (int stage = 21; stage <= 24; stage++) begin
      tap_step[stage] <= tap_step[stage-1];
      tap_valid[stage] <= tap_valid[stage-1];
    end
  end

  // STEP
  // Both terms need the same updating error, so one flag enables the step.
  assign error_step = -clamp_step(error_scaled);

  always_ff @(posedge clk) begin
    delta <= 18'(error_step) + 18'(tap_valid[24] ? tap_step[24] : 17'sd0);
  end

  always_ff @(posedge clk) begin
    if (reset_q || start) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= update_stage[24];
    end
  end

  // DELAY REGISTER
  // The range test adds D_fine, delta and the limit in one carry-save sum
  // for each end, so the clamp does not wait for the sum.
  assign delay_wide = signed'({1'b0, delay_fine});
  assign moved = 35'(delay_wide + 36'(delta));
  assign below_range = (delay_wide + 36'(delta) - signed'({1'b0, FINE_MIN})) < 36'sd0;
  assign above_range = (delay_wide + 36'(delta) - signed'({1'b0, FINE_MAX})) > 36'sd0;
  assign coarse_low = coarse < 15'd64;
  assign coarse_high = coarse > 15'd32704;

  sic_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (reset_q | start | step_valid),
    .test_enable (test_mode),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (reset_q) begin
      delay_fine <= FINE_RESET;
    end else if (start) begin
      if (coarse_low) begin
        delay_fine <= FINE_MIN;
      end else if (coarse_high) begin
        delay_fine <= FINE_MAX;
      end else begin
        delay_fine <= {coarse, 20'd0};
      end
    end else if (below_range) begin
      delay_fine <= FINE_MIN;
    end else if (above_range) begin
      delay_fine <= FINE_MAX;
    end else begin
      delay_fine <= moved;
    end
  end

  assign delay = delay_fine[34:8];

  // CLAMP FLAG
  always_ff @(posedge clk) begin
    if (reset_q || flag_clear_q) begin
      clamp_flag <= 1'b0;
    end else if (start && (coarse_low || coarse_high)) begin
      clamp_flag <= 1'b1;
    end else if (!start && step_valid && (below_range || above_range)) begin
      clamp_flag <= 1'b1;
    end
  end

endmodule
