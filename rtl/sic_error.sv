// Error subtraction, output stream, error quantizer and its fan-out, and the power measurements.
module sic_error
  import sic_pkg::*;
#(
  parameter int N_TAPS = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_mode,
  input  logic               start,
  input  logic               cancel_enable,
  input  logic               adapt_enable,
  input  logic               dll_enable,
  input  logic               fll_enable,
  input  logic        [3:0]  step,
  input  logic               flag_clear,
  input  logic               rx_valid,           // stage 19
  input  logic        [23:0] rx_data,            // {Q, I}, stage 19
  input  logic signed [11:0] replica_i,          // stage 19
  input  logic signed [11:0] replica_q,
  output logic        [23:0] out_tdata,
  output logic               out_tvalid,
  input  logic               out_tready,
  output logic               tap_update,         // fan-out register, stage 21
  output logic               tap_zero_i,
  output logic               tap_negative_i,
  output logic        [4:0]  tap_shift_i,
  output logic               tap_zero_q,
  output logic               tap_negative_q,
  output logic        [4:0]  tap_shift_q,
  output logic               dll_update,
  output logic               fll_update,
  output logic               loop_zero_i,
  output logic               loop_negative_i,
  output logic        [3:0]  loop_exponent_i,
  output logic               loop_zero_q,
  output logic               loop_negative_q,
  output logic        [3:0]  loop_exponent_q,
  output logic        [31:0] err_power,
  output logic        [31:0] rx_power,
  output logic        [31:0] out_drops,
  output logic               drop_flag
);

  // Slot n is at stage 20 in the cycle in which the count reads n + 18.
  localparam int HOLDOFF = N_TAPS + ADAPT_D;
  localparam logic [5:0] COUNT_LIMIT = 6'(HOLDOFF + 18);
  localparam int FIFO_DEPTH = 8;

  logic                      reset_q;
  logic                      flag_clear_q;

  logic                      running;
  logic               [5:0]  count;
  logic                      holdoff_done;
  logic                      previous_done;
  logic                      tap_ready;
  logic                      slot_update;

  logic                      valid_s20;
  logic signed        [11:0] error_next_i;
  logic signed        [11:0] error_next_q;
  logic signed        [11:0] error_i;
  logic signed        [11:0] error_q;
  logic signed        [11:0] rx_i;
  logic signed        [11:0] rx_q;
  logic               [23:0] beat;

  logic               [3:0]  step_limited;
  logic               [3:0]  exponent_i;
  logic               [3:0]  exponent_q;

  logic               [23:0] fifo_data [FIFO_DEPTH];
  logic               [2:0]  read_pointer;
  logic               [2:0]  write_pointer;
  logic               [3:0]  fill;
  logic                      fifo_empty;
  logic                      fifo_full;
  logic                      pop;
  logic                      push;
  logic                      drop;
  logic                      fifo_clk;

  logic               [22:0] error_square_i;
  logic               [22:0] error_square_q;
  logic               [22:0] rx_square_i;
  logic               [22:0] rx_square_q;
  logic                      valid_s21;
  logic               [23:0] error_energy;
  logic               [23:0] rx_energy;
  logic                      valid_s22;
  logic                      power_clk;

  function automatic logic signed [11:0] saturate_12(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      return value[12] ? -12'sd2048 : 12'sd2047;
    end
    return value[11:0];
  endfunction

  // floor(log2 |v|), with |-2048| taken as 2048.
  function automatic logic [3:0] exponent(input logic signed [11:0] value);
    logic [11:0] magnitude;
    magnitude = value[11] ? 12'(-value) : 12'(value);
    exponent = '0;
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  endfunction

  // RESET AND ACTION STAGE
  always_ff @(posedge clk) begin
    reset_q <= reset;
    flag_clear_q <= flag_clear;
  end

  // INDEX COUNT
  // The count restarts with the start pulse and stops once slot H is at
  // stage 20. For the loops every slot from -19 on is judged in the new
  // count. The taps keep the old judgement up to slot -10, whose update
  // still reaches r[-1], and take the new one from slot -9 on.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      running <= 1'b0;
      count <= '0;
      previous_done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
      previous_done <= running & (count == COUNT_LIMIT);
    end else if (running && count != COUNT_LIMIT) begin
      count <= count + 6'd1;
    end
  end

  assign holdoff_done = running & (count == COUNT_LIMIT) & ~start;
  assign slot_update = valid_s20 & holdoff_done;

  always_comb begin
    if (start) begin
      tap_ready = running & (count == COUNT_LIMIT);
    end else if (running && count < 6'd9) begin
      tap_ready = previous_done;
    end else begin
      tap_ready = holdoff_done;
    end
  end

  // ERROR AND OUTPUT BEAT
  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_s20 <= 1'b0;
    end else begin
      valid_s20 <= rx_valid;
    end
  end

  assign error_next_i = saturate_12(13'(signed'(rx_data[11:0])) - 13'(replica_i));
  assign error_next_q = saturate_12(13'(signed'(rx_data[23:12])) - 13'(replica_q));

  always_ff @(posedge clk) begin
    error_i <= error_next_i;
    error_q <= error_next_q;
    rx_i <= rx_data[11:0];
    rx_q <= rx_data[23:12];
    beat <= cancel_enable ? {error_next_q, error_next_i} : rx_data;
  end

  // QUANTIZER AND FAN-OUT REGISTER
  assign step_limited = (step > 4'd11) ? 4'd11 : step;
  assign exponent_i = exponent(error_i);
  assign exponent_q = exponent(error_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tap_update <= 1'b0;
      dll_update <= 1'b0;
      fll_update <= 1'b0;
    end else begin
      tap_update <= valid_s20 & tap_ready & adapt_enable;
      dll_update <= slot_update & dll_enable;
      fll_update <= slot_update & fll_enable;
    end
  end

  always_ff @(posedge clk) begin
    tap_zero_i <= (error_i == 12'sd0);
    tap_negative_i <= error_i[11];
    tap_shift_i <= 5'(exponent_i) + 5'(step_limited);
    tap_zero_q <= (error_q == 12'sd0);
    tap_negative_q <= error_q[11];
    tap_shift_q <= 5'(exponent_q) + 5'(step_limited);
    loop_zero_i <= (error_i == 12'sd0);
    loop_negative_i <= error_i[11];
    loop_exponent_i <= exponent_i;
    loop_zero_q <= (error_q == 12'sd0);
    loop_negative_q <= error_q[11];
    loop_exponent_q <= exponent_q;
  end

  // OUTPUT FIFO
  // The beat at stage 20 bypasses the empty FIFO, so eight beats can wait
  // while out_tready is low before one is dropped.
  assign fifo_empty = (fill == 4'd0);
  assign fifo_full = (fill == 4'(FIFO_DEPTH));
  assign out_tvalid = ~reset_q & (~fifo_empty | valid_s20);
  assign out_tdata = fifo_empty ? beat : fifo_data[read_pointer];
  assign pop = ~fifo_empty & out_tready;
  assign push = valid_s20 & ~(fifo_empty & out_tready) & (~fifo_full | pop);
  assign drop = valid_s20 & fifo_full & ~pop;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      fill <= fill + 4'(push) - 4'(pop);
    end
  end

  sic_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    fifo_data[write_pointer] <= beat;
  end

  // DROP COUNT AND FLAG
  always_ff @(posedge clk) begin
    if (reset_q || flag_clear_q) begin
      out_drops <= '0;
      drop_flag <= 1'b0;
    end else if (drop) begin
      if (out_drops != 32'hffffffff) begin
        out_drops <= out_drops + 32'd1;
      end
      drop_flag <= 1'b1;
    end
  end

  // POWER MEASUREMENTS
  always_ff @(posedge clk) begin
    error_square_i <= 23'(error_i * error_i);
    error_square_q <= 23'(error_q * error_q);
    rx_square_i <= 23'(rx_i * rx_i);
    rx_square_q <= 23'(rx_q * rx_q);
    error_energy <= 24'(error_square_i) + 24'(error_square_q);
    rx_energy <= 24'(rx_square_i) + 24'(rx_square_q);
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid_s21 <= 1'b0;
      valid_s22 <= 1'b0;
    end else begin
      valid_s21 <= valid_s20;
      valid_s22 <= valid_s21;
    end
  end

  sic_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (valid_s22 | reset_q),
    .test_enable (test_mode),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (reset_q) begin
      err_power <= '0;
      rx_power <= '0;
    end else begin
      err_power <= err_power - (err_power >> 8) + 32'(error_energy);
      rx_power <= rx_power - (rx_power >> 8) + 32'(rx_energy);
    end
  end

endmodule
