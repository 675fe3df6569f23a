// Self-interference canceller of the paired-carrier modem, top level.
module sic
  import sic_pkg::*;
#(
  parameter int N_TAPS = 13
) (
  // CLOCKS AND RESETS
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  // RECEIVE STREAM
  input  logic [23:0]  rx_tdata,
  input  logic         rx_tvalid,
  output logic         rx_tready,

  // TRANSMIT STREAM
  input  logic [15:0]  tx_tdata,
  input  logic         tx_tvalid,
  output logic         tx_tready,

  // CANCELLED STREAM
  output logic [23:0]  out_tdata,
  output logic         out_tvalid,
  input  logic         out_tready,

  // PASS-THROUGH BUS
  input  logic [191:0] pass_in,
  output logic [191:0] pass_out,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RX_STAGES = STAGE_ERROR - 1;

  // RESETS
  logic reset_smp;
  logic reset_cfg;
  logic reset_smp_q;

  // STREAM INPUTS
  logic        rx_valid_s0;
  logic [23:0] rx_data_s0;
  logic        tx_valid_s0;
  logic [15:0] tx_data_s0;
  logic        rx_valid_stage [1:RX_STAGES];
  logic [23:0] rx_data_stage [1:RX_STAGES];

  // RESTART
  logic armed;
  logic start;
  logic config_needed;

  // CONFIGURATION IN CLK_CFG
  logic        cfg_cancel_enable;
  logic        cfg_adapt_enable;
  logic        cfg_dll_enable;
  logic        cfg_fll_enable;
  logic [3:0]  cfg_step;
  logic [3:0]  cfg_dll_error_gain;
  logic [3:0]  cfg_dll_tap_gain;
  logic [15:0] cfg_dll_tap_min;
  logic [3:0]  cfg_fll_prop_gain;
  logic [3:0]  cfg_fll_int_gain;
  logic [14:0] cfg_coarse;
  logic [23:0] cfg_freq_init;
  logic [4:0]  cfg_tap_select;
  logic        written;
  logic        reload_written;
  logic        tap_clear_written;
  logic        flag_clear_written;

  // STATUS SHADOW IN CLK_CFG
  logic        busy;
  logic        smp_reset;
  logic        shadow_clamp;
  logic        shadow_drop;
  logic [26:0] shadow_delay_est;
  logic [23:0] shadow_freq_est;
  logic [31:0] shadow_err_power;
  logic [31:0] shadow_rx_power;
  logic [31:0] shadow_out_drops;
  logic [31:0] shadow_tap_value;

  // CONFIGURATION IN CLK_SMP
  logic        cancel_enable;
  logic        adapt_enable;
  logic        dll_enable;
  logic        fll_enable;
  logic [3:0]  step;
  logic [3:0]  dll_error_gain;
  logic [3:0]  dll_tap_gain;
  logic [15:0] dll_tap_min;
  logic [3:0]  fll_prop_gain;
  logic [3:0]  fll_int_gain;
  logic [14:0] coarse;
  logic [23:0] freq_init;
  logic [4:0]  tap_select;
  logic        reload;
  logic        tap_clear;
  logic        flag_clear;

  // DATA PATH
  logic [63:0]        window;
  logic [11:0]        mu;
  logic signed [11:0] farrow_i;
  logic signed [11:0] farrow_q;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic signed [11:0] replica_i;
  logic signed [11:0] replica_q;
  logic signed [16:0] derivative_i;
  logic signed [16:0] derivative_q;
  logic [16:0]        sweep_magnitude;
  logic [4:0]         sweep_tap;
  logic [31:0]        tap_value;
  logic               tap_update;
  logic               tap_zero_i;
  logic               tap_negative_i;
  logic [4:0]         tap_shift_i;
  logic               tap_zero_q;
  logic               tap_negative_q;
  logic [4:0]         tap_shift_q;
  logic               dll_update;
  logic               fll_update;
  logic               loop_zero_i;
  logic               loop_negative_i;
  logic [3:0]         loop_exponent_i;
  logic               loop_zero_q;
  logic               loop_negative_q;
  logic [3:0]         loop_exponent_q;
  logic [26:0]        delay;
  logic               clamp_flag;
  logic [23:0]        frequency;
  logic [23:0]        freq_est;
  logic [31:0]        err_power;
  logic [31:0]        rx_power;
  logic [31:0]        out_drops;
  logic               drop_flag;
  logic               error_out_tvalid;

  // RESET SYNCHRONIZERS
  sic_reset_sync u_reset_smp (
    .clk           (clk_smp),
    .reset_n_async (rst_smp_n),
    .reset_sync    (reset_smp)
  );

  sic_reset_sync u_reset_cfg (
    .clk           (clk_cfg),
    .reset_n_async (rst_cfg_n),
    .reset_sync    (reset_cfg)
  );

  always_ff @(posedge clk_smp) begin
    reset_smp_q <= reset_smp;
  end

  // STREAM READY
  // Ready follows the synchronized reset directly, so it falls two edges into
  // a reset and rises two edges after it. The input registers leave reset
  // with it, and the units one edge later, in time for the first beat.
  assign rx_tready = ~reset_smp;
  assign tx_tready = ~reset_smp;

  // INPUT REGISTERS
  always_ff @(posedge clk_smp) begin
    if (reset_smp) begin
      rx_valid_s0 <= 1'b0;
      tx_valid_s0 <= 1'b0;
    end else begin
      rx_valid_s0 <= rx_tvalid;
      tx_valid_s0 <= tx_tvalid;
    end
  end

  always_ff @(posedge clk_smp) begin
    rx_data_s0 <= rx_tdata;
    tx_data_s0 <= tx_tdata;
  end

  // RECEIVE ALIGNMENT
  always_ff @(posedge clk_smp) begin
    if (reset_smp_q) begin
      for (int s = 1; s <= RX_STAGES; s++) begin
        rx_valid_stage[s] <= 1'b0;
      end
    end else begin
      rx_valid_stage[1] <= rx_valid_s0;
      for (int s = 2; s <= RX_STAGES; s++) begin
        rx_valid_stage[s] <= rx_valid_stage[s-1];
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    rx_data_stage[1] <= rx_data_s0;
    for (int s = 2; s <= RX_STAGES; s++) begin
      rx_data_stage[s] <= rx_data_stage[s-1];
    end
  end

  // RESTART CONTROL
  // The end of a reset and every reload arm a restart, which fires on the
  // next receive beat at stage 0. A reload in that same cycle arms the next.
  always_ff @(posedge clk_smp) begin
    if (reset_smp_q) begin
      armed <= 1'b1;
      start <= 1'b0;
    end else begin
      armed <= reload | (armed & ~rx_valid_s0);
      start <= armed & rx_valid_s0;
    end
  end

  // CONFIGURATION REQUEST
  // Only a bundle with the reload clears the level. A bundle launched before
  // clk_cfg saw the level carries none, so the resend still follows it.
  always_ff @(posedge clk_smp) begin
    if (reset_smp_q) begin
      config_needed <= 1'b1;
    end else if (reload) begin
      config_needed <= 1'b0;
    end
  end

  // REGISTER FILE
  sic_regs #(
    .N_TAPS (N_TAPS)
  ) u_regs (
    .clk                (clk_cfg),
    .reset              (reset_cfg),
    .test_mode          (test_mode),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cancel_enable      (cfg_cancel_enable),
    .adapt_enable       (cfg_adapt_enable),
    .dll_enable         (cfg_dll_enable),
    .fll_enable         (cfg_fll_enable),
    .step               (cfg_step),
    .dll_error_gain     (cfg_dll_error_gain),
    .dll_tap_gain       (cfg_dll_tap_gain),
    .dll_tap_min        (cfg_dll_tap_min),
    .fll_prop_gain      (cfg_fll_prop_gain),
    .fll_int_gain       (cfg_fll_int_gain),
    .coarse             (cfg_coarse),
    .freq_init          (cfg_freq_init),
    .tap_select         (cfg_tap_select),
    .written            (written),
    .reload_written     (reload_written),
    .tap_clear_written  (tap_clear_written),
    .flag_clear_written (flag_clear_written),
    .smp_reset          (smp_reset),
    .busy               (busy),
    .clamp              (shadow_clamp),
    .drop               (shadow_drop),
    .delay_est          (shadow_delay_est),
    .freq_est           (shadow_freq_est),
    .err_power          (shadow_err_power),
    .rx_power           (shadow_rx_power),
    .out_drops          (shadow_out_drops),
    .tap_value          (shadow_tap_value)
  );

  // CLOCK-DOMAIN TRANSFER
  sic_cfg_sync u_cfg_sync (
    .test_mode          (test_mode),
    .clk_cfg            (clk_cfg),
    .reset_cfg          (reset_cfg),
    .cfg_cancel_enable  (cfg_cancel_enable),
    .cfg_adapt_enable   (cfg_adapt_enable),
    .cfg_dll_enable     (cfg_dll_enable),
    .cfg_fll_enable     (cfg_fll_enable),
    .cfg_step           (cfg_step),
    .cfg_dll_error_gain (cfg_dll_error_gain),
    .cfg_dll_tap_gain   (cfg_dll_tap_gain),
    .cfg_dll_tap_min    (cfg_dll_tap_min),
    .cfg_fll_prop_gain  (cfg_fll_prop_gain),
    .cfg_fll_int_gain   (cfg_fll_int_gain),
    .cfg_coarse         (cfg_coarse),
    .cfg_freq_init      (cfg_freq_init),
    .cfg_tap_select     (cfg_tap_select),
    .written            (written),
    .reload_written     (reload_written),
    .tap_clear_written  (tap_clear_written),
    .flag_clear_written (flag_clear_written),
    .busy               (busy),
    .smp_reset          (smp_reset),
    .shadow_clamp       (shadow_clamp),
    .shadow_drop        (shadow_drop),
    .shadow_delay_est   (shadow_delay_est),
    .shadow_freq_est    (shadow_freq_est),
    .shadow_err_power   (shadow_err_power),
    .shadow_rx_power    (shadow_rx_power),
    .shadow_out_drops   (shadow_out_drops),
    .shadow_tap_value   (shadow_tap_value),
    .clk_smp            (clk_smp),
    .reset_smp          (reset_smp),
    .config_needed      (config_needed),
    .cancel_enable      (cancel_enable),
    .adapt_enable       (adapt_enable),
    .dll_enable         (dll_enable),
    .fll_enable         (fll_enable),
    .step               (step),
    .dll_error_gain     (dll_error_gain),
    .dll_tap_gain       (dll_tap_gain),
    .dll_tap_min        (dll_tap_min),
    .fll_prop_gain      (fll_prop_gain),
    .fll_int_gain       (fll_int_gain),
    .coarse             (coarse),
    .freq_init          (freq_init),
    .tap_select         (tap_select),
    .reload             (reload),
    .tap_clear          (tap_clear),
    .flag_clear         (flag_clear),
    .clamp              (clamp_flag),
    .drop               (drop_flag),
    .delay_est          (delay),
    .freq_est           (freq_est),
    .err_power          (err_power),
    .rx_power           (rx_power),
    .out_drops          (out_drops),
    .tap_value          (tap_value)
  );

  // DELAY LINE
  sic_delay_line #(
    .N_TAPS (N_TAPS)
  ) u_delay_line (
    .clk       (clk_smp),
    .reset     (reset_smp),
    .test_mode (test_mode),
    .start     (start),
    .tx_valid  (tx_valid_s0),
    .tx_data   (tx_data_s0),
    .delay     (delay),
    .window    (window),
    .mu        (mu)
  );

  // INTERPOLATOR
  sic_farrow u_farrow (
    .clk    (clk_smp),
    .window (window),
    .mu     (mu),
    .y_i    (farrow_i),
    .y_q    (farrow_q)
  );

  // NCO
  sic_nco u_nco (
    .clk       (clk_smp),
    .reset     (reset_smp),
    .start     (start),
    .frequency (frequency),
    .cosine    (cosine),
    .sine      (sine)
  );

  // ROTATOR
  sic_rotator u_rotator (
    .clk    (clk_smp),
    .y_i    (farrow_i),
    .y_q    (farrow_q),
    .cosine (cosine),
    .sine   (sine),
    .z_i    (z_i),
    .z_q    (z_q)
  );

  // REPLICA FILTER
  sic_fir #(
    .N_TAPS (N_TAPS)
  ) u_fir (
    .clk             (clk_smp),
    .reset           (reset_smp),
    .test_mode       (test_mode),
    .start           (start),
    .tap_clear       (tap_clear),
    .tap_select      (tap_select),
    .z_i             (z_i),
    .z_q             (z_q),
    .tap_update      (tap_update),
    .tap_zero_i      (tap_zero_i),
    .tap_negative_i  (tap_negative_i),
    .tap_shift_i     (tap_shift_i),
    .tap_zero_q      (tap_zero_q),
    .tap_negative_q  (tap_negative_q),
    .tap_shift_q     (tap_shift_q),
    .replica_i       (replica_i),
    .replica_q       (replica_q),
    .derivative_i    (derivative_i),
    .derivative_q    (derivative_q),
    .sweep_magnitude (sweep_magnitude),
    .sweep_tap       (sweep_tap),
    .tap_value       (tap_value)
  );

  // ERROR AND OUTPUT
  sic_error #(
    .N_TAPS (N_TAPS)
  ) u_error (
    .clk             (clk_smp),
    .reset           (reset_smp),
    .test_mode       (test_mode),
    .start           (start),
    .cancel_enable   (cancel_enable),
    .adapt_enable    (adapt_enable),
    .dll_enable      (dll_enable),
    .fll_enable      (fll_enable),
    .step            (step),
    .flag_clear      (flag_clear),
    .rx_valid        (rx_valid_stage[RX_STAGES]),
    .rx_data         (rx_data_stage[RX_STAGES]),
    .replica_i       (replica_i),
    .replica_q       (replica_q),
    .out_tdata       (out_tdata),
    .out_tvalid      (error_out_tvalid),
    .out_tready      (out_tready),
    .tap_update      (tap_update),
    .tap_zero_i      (tap_zero_i),
    .tap_negative_i  (tap_negative_i),
    .tap_shift_i     (tap_shift_i),
    .tap_zero_q      (tap_zero_q),
    .tap_negative_q  (tap_negative_q),
    .tap_shift_q     (tap_shift_q),
    .dll_update      (dll_update),
    .fll_update      (fll_update),
    .loop_zero_i     (loop_zero_i),
    .loop_negative_i (loop_negative_i),
    .loop_exponent_i (loop_exponent_i),
    .loop_zero_q     (loop_zero_q),
    .loop_negative_q (loop_negative_q),
    .loop_exponent_q (loop_exponent_q),
    .err_power       (err_power),
    .rx_power        (rx_power),
    .out_drops       (out_drops),
    .drop_flag       (drop_flag)
  );

  // DELAY-LOCK LOOP
  sic_dll #(
    .N_TAPS (N_TAPS)
  ) u_dll (
    .clk             (clk_smp),
    .reset           (reset_smp),
    .test_mode       (test_mode),
    .start           (start),
    .coarse          (coarse),
    .error_gain      (dll_error_gain),
    .tap_gain        (dll_tap_gain),
    .tap_min         (dll_tap_min),
    .flag_clear      (flag_clear),
    .dll_update      (dll_update),
    .loop_zero_i     (loop_zero_i),
    .loop_negative_i (loop_negative_i),
    .loop_exponent_i (loop_exponent_i),
    .loop_zero_q     (loop_zero_q),
    .loop_negative_q (loop_negative_q),
    .loop_exponent_q (loop_exponent_q),
    .derivative_i    (derivative_i),
    .derivative_q    (derivative_q),
    .sweep_magnitude (sweep_magnitude),
    .sweep_tap       (sweep_tap),
    .delay           (delay),
    .clamp_flag      (clamp_flag)
  );

  // FREQUENCY-LOCK LOOP
  sic_fll u_fll (
    .clk             (clk_smp),
    .reset           (reset_smp),
    .test_mode       (test_mode),
    .start           (start),
    .prop_gain       (fll_prop_gain),
    .int_gain        (fll_int_gain),
    .freq_init       (freq_init),
    .fll_update      (fll_update),
    .loop_zero_i     (loop_zero_i),
    .loop_negative_i (loop_negative_i),
    .loop_exponent_i (loop_exponent_i),
    .loop_zero_q     (loop_zero_q),
    .loop_negative_q (loop_negative_q),
    .loop_exponent_q (loop_exponent_q),
    .replica_i       (replica_i),
    .replica_q       (replica_q),
    .frequency       (frequency),
    .freq_est        (freq_est)
  );

  // OUTPUT VALID
  // The output unit enters reset one edge after the synchronizer, so the
  // synchronized reset masks the valid for that edge.
  assign out_tvalid = error_out_tvalid & ~reset_smp;

  // PASS-THROUGH BUS
  sic_pass u_pass (
    .clk      (clk_smp),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out.
  assign scan_out = 16'd0;

endmodule
