// Adaptive complex FIR that builds the echo replica from the rotated samples.
module sic_fir
  import sic_pkg::*;
#(
  parameter int N_TAPS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               start,
  input  logic               tap_clear,
  input  logic        [4:0]  tap_select,
  input  logic signed [11:0] z_i,                // stage 14
  input  logic signed [11:0] z_q,
  input  logic               tap_update,         // fan-out register, stage 21
  input  logic               tap_zero_i,
  input  logic               tap_negative_i,
  input  logic        [4:0]  tap_shift_i,
  input  logic               tap_zero_q,
  input  logic               tap_negative_q,
  input  logic        [4:0]  tap_shift_q,
  output logic signed [11:0] replica_i,          // stage 19
  output logic signed [11:0] replica_q,
  output logic signed [16:0] derivative_i,       // u for the DLL, stage 21
  output logic signed [16:0] derivative_q,
  output logic        [16:0] sweep_magnitude,    // m_k of tap k = n mod N, stage 16
  output logic        [4:0]  sweep_tap,
  output logic        [31:0] tap_value
);

  localparam int CENTER = N_TAPS / 2;
  localparam int LINE_LENGTH = N_TAPS + ADAPT_D + 1;
  localparam int GROUPS = (N_TAPS + 3) / 4;

  logic                      reset_q;
  logic                      clear_q;
  logic               [13:2] start_stage;

  logic signed        [11:0] line_i [LINE_LENGTH];
  logic signed        [11:0] line_q [LINE_LENGTH];
  logic signed        [11:0] held_i [1:LINE_LENGTH-1];
  logic signed        [11:0] held_q [1:LINE_LENGTH-1];

  logic signed        [15:0] coefficient_i [N_TAPS];
  logic signed        [15:0] coefficient_q [N_TAPS];
  logic signed        [28:0] product_i [N_TAPS];
  logic signed        [28:0] product_q [N_TAPS];

  logic signed        [30:0] group_next_i [GROUPS];
  logic signed        [30:0] group_next_q [GROUPS];
  logic signed        [30:0] group_i [GROUPS];
  logic signed        [30:0] group_q [GROUPS];
  logic signed        [33:0] total_next_i;
  logic signed        [33:0] total_next_q;
  logic signed        [21:0] total_i;            // total >>> 12
  logic signed        [21:0] total_q;

  logic signed        [12:0] difference_i;
  logic signed        [12:0] difference_q;
  logic signed        [28:0] derivative_ii;
  logic signed        [28:0] derivative_qq;
  logic signed        [28:0] derivative_iq;
  logic signed        [28:0] derivative_qi;
  logic signed        [16:0] derivative_delay_i [16:21];
  logic signed        [16:0] derivative_delay_q [16:21];

  logic               [4:0]  sweep_counter;
  logic signed        [15:0] sweep_coefficient_i;
  logic signed        [15:0] sweep_coefficient_q;
  logic               [4:0]  sweep_tap_s15;
  logic signed        [15:0] sweep_next_i;
  logic signed        [15:0] sweep_next_q;
  logic               [31:0] tap_value_next;

  function automatic logic [16:0] magnitude(input logic signed [15:0] value);
    logic signed [16:0] wide;
    wide = 17'(value);
    return value[15] ? 17'(-wide) : 17'(wide);
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [21:0] value);
    if (value > 22'sd2047) begin
      return 12'sd2047;
    end
    if (value < -22'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // RESET AND ACTION STAGE
  always_ff @(posedge clk) begin
    reset_q <= reset;
    clear_q <= reset | tap_clear;
  end

  // START DELAY
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_stage <= '0;
    end else begin
      start_stage <= {start_stage[12:2], start};
    end
  end

  // Z DELAY LINE
  // Position 0 is the rotator output. Positions 1 to N-1 are cleared when
  // slot 0 reaches stage 14, which makes z[m] read as zero for m < 0.
  always_ff @(posedge clk) begin
    for (int position = 1; position < LINE_LENGTH; position++) begin
      if (start_stage[13] && position < N_TAPS) begin
        held_i[position] <= '0;
        held_q[position] <= '0;
      end else begin
        held_i[position] <= line_i[position-1];
        held_q[position] <= line_q[position-1];
      end
    end
  end

  always_comb begin
    line_i[0] = z_i;
    line_q[0] = z_q;
    for (int position = 1; position < LINE_LENGTH; position++) begin
      line_i[position] = held_i[position];
      line_q[position] = held_q[position];
    end
  end

  // TAPS
  for (genvar k = 0; k < N_TAPS; k++) begin : g_tap
    sic_fir_tap u_tap (
      .clk               (clk),
      .test_mode         (test_mode),
      .clear             (clear_q),
      .product_z_i       (line_i[k]),
      .product_z_q       (line_q[k]),
      .update_z_i        (line_i[k+ADAPT_D]),
      .update_z_q        (line_q[k+ADAPT_D]),
      .update_enable     (tap_update),
      .update_zero_i     (tap_zero_i),
      .update_negative_i (tap_negative_i),
      .update_shift_i    (tap_shift_i),
      .update_zero_q     (tap_zero_q),
      .update_negative_q (tap_negative_q),
      .update_shift_q    (tap_shift_q),
      .coefficient_i     (coefficient_i[k]),
      .coefficient_q     (coefficient_q[k]),
      .product_i         (product_i[k]),
      .product_q         (product_q[k])
    );
  end

  // ADDER TREE, GROUPS OF FOUR
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next_i[group] = '0;
      group_next_q[group] = '0;
      for (int k = 4 * group; k < 4 * group + 4 && k < N_TAPS; k++) begin
        group_next_i[group] = group_next_i[group] + 31'(product_i[k]);
        group_next_q[group] = group_next_q[group] + 31'(product_q[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_i <= group_next_i;
    group_q <= group_next_q;
  end

  // ADDER TREE, TOTAL WITH ROUNDING
  always_comb begin
    total_next_i = 34'sd2048;
    total_next_q = 34'sd2048;
    for (int group = 0; group < GROUPS; group++) begin
      total_next_i = total_next_i + 34'(group_i[group]);
      total_next_q = total_next_q + 34'(group_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    total_i <= total_next_i[33:12];
    total_q <= total_next_q[33:12];
  end

  // REPLICA
  always_ff @(posedge clk) begin
    replica_i <= saturate_12(total_i);
    replica_q <= saturate_12(total_q);
  end

  // CENTRAL DIFFERENCE
  // Taken at stage 13 from positions c-2 and c, which hold z[n-c+1] and
  // z[n-c-1] of slot n one cycle later at c-1 and c+1.
  always_ff @(posedge clk) begin
    difference_i <= 13'(line_i[CENTER-2]) - 13'(line_i[CENTER]);
    difference_q <= 13'(line_q[CENTER-2]) - 13'(line_q[CENTER]);
  end

  // DERIVATIVE PRODUCT WITH THE CENTRE TAP
  always_ff @(posedge clk) begin
    derivative_ii <= coefficient_i[CENTER] * difference_i;
    derivative_qq <= coefficient_q[CENTER] * difference_q;
    derivative_iq <= coefficient_i[CENTER] * difference_q;
    derivative_qi <= coefficient_q[CENTER] * difference_i;
  end

  // |a_c * g| < 2^28, so u = (a_c * g) >>> 12 fits 17 bits.
  always_ff @(posedge clk) begin
    derivative_delay_i[16] <= 17'((30'(derivative_ii) - 30'(derivative_qq)) >>> 12);
    derivative_delay_q[16] <= 17'((30'(derivative_iq) + 30'(derivative_qi)) >>> 12);
    for (int stage = 17; stage <= 21; stage++) begin
      derivative_delay_i[stage] <= derivative_delay_i[stage-1];
      derivative_delay_q[stage] <= derivative_delay_q[stage-1];
    end
  end

  assign derivative_i = derivative_delay_i[21];
  assign derivative_q = derivative_delay_q[21];

  // TAP SWEEP
  always_ff @(posedge clk) begin
    if (reset_q || start_stage[13] || sweep_counter == 5'(N_TAPS - 1)) begin
      sweep_counter <= '0;
    end else begin
      sweep_counter <= sweep_counter + 5'd1;
    end
  end

  always_comb begin
    sweep_next_i = '0;
    sweep_next_q = '0;
    for (int k = 0; k < N_TAPS; k++) begin
      if (sweep_counter == 5'(k)) begin
        sweep_next_i = coefficient_i[k];
        sweep_next_q = coefficient_q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_coefficient_i <= sweep_next_i;
    sweep_coefficient_q <= sweep_next_q;
    sweep_tap_s15 <= sweep_counter;
  end

  always_ff @(posedge clk) begin
    sweep_magnitude <= magnitude(sweep_coefficient_i) + magnitude(sweep_coefficient_q);
    sweep_tap <= sweep_tap_s15;
  end

  // TAP VALUE FOR STATUS
  // A selection beyond the last tap matches none and shows 0.
  always_comb begin
    tap_value_next = '0;
    for (int k = 0; k < N_TAPS; k++) begin
      if (tap_select == 5'(k)) begin
        tap_value_next = {coefficient_q[k], coefficient_i[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_value <= tap_value_next;
  end

endmodule
