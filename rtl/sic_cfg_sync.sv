// Control bundle from clk_cfg to clk_smp and status snapshot back, both by four-phase handshakes.
module sic_cfg_sync (
  input  logic        test_mode,

  // CLK_CFG SIDE
  input  logic        clk_cfg,
  input  logic        reset_cfg,
  input  logic        cfg_cancel_enable,
  input  logic        cfg_adapt_enable,
  input  logic        cfg_dll_enable,
  input  logic        cfg_fll_enable,
  input  logic [3:0]  cfg_step,
  input  logic [3:0]  cfg_dll_error_gain,
  input  logic [3:0]  cfg_dll_tap_gain,
  input  logic [15:0] cfg_dll_tap_min,
  input  logic [3:0]  cfg_fll_prop_gain,
  input  logic [3:0]  cfg_fll_int_gain,
  input  logic [14:0] cfg_coarse,
  input  logic [23:0] cfg_freq_init,
  input  logic [4:0]  cfg_tap_select,
  input  logic        written,
  input  logic        reload_written,
  input  logic        tap_clear_written,
  input  logic        flag_clear_written,
  output logic        busy,
  output logic        smp_reset,
  output logic        shadow_clamp,
  output logic        shadow_drop,
  output logic [26:0] shadow_delay_est,
  output logic [23:0] shadow_freq_est,
  output logic [31:0] shadow_err_power,
  output logic [31:0] shadow_rx_power,
  output logic [31:0] shadow_out_drops,
  output logic [31:0] shadow_tap_value,

  // CLK_SMP SIDE
  input  logic        clk_smp,
  input  logic        reset_smp,
  input  logic        config_needed,
  output logic        cancel_enable,
  output logic        adapt_enable,
  output logic        dll_enable,
  output logic        fll_enable,
  output logic [3:0]  step,
  output logic [3:0]  dll_error_gain,
  output logic [3:0]  dll_tap_gain,
  output logic [15:0] dll_tap_min,
  output logic [3:0]  fll_prop_gain,
  output logic [3:0]  fll_int_gain,
  output logic [14:0] coarse,
  output logic [23:0] freq_init,
  output logic [4:0]  tap_select,
  output logic        reload,
  output logic        tap_clear,
  output logic        flag_clear,
  input  logic        clamp,
  input  logic        drop,
  input  logic [26:0] delay_est,
  input  logic [23:0] freq_est,
  input  logic [31:0] err_power,
  input  logic [31:0] rx_power,
  input  logic [31:0] out_drops,
  input  logic [31:0] tap_value
);

  // BUNDLE LAYOUT
  // The three action flags sit above the 84 field bits.
  localparam int BUNDLE_BITS = 87;
  localparam int STATUS_BITS = 181;
  localparam int RELOAD_BIT = 84;
  localparam int TAP_CLEAR_BIT = 85;
  localparam int FLAG_CLEAR_BIT = 86;
  localparam logic [BUNDLE_BITS-1:0] BUNDLE_RESET = {3'b000, 4'b0000, 4'd4, 4'd0, 4'd0, 16'd0, 4'd0, 4'd0, 15'h0400, 24'd0, 5'd0};

  localparam logic [2:0] CAPTURE_COUNT = 3'd7;

  // CLK_CFG SIDE
  logic                   reset_cfg_q;
  logic                   bundle_request;
  logic                   bundle_acknowledge_cfg;
  logic                   config_needed_cfg;
  logic                   bundle_idle;
  logic                   bundle_launch;
  logic                   bundle_done;
  logic                   send_needed;
  logic                   pending_reload;
  logic                   pending_tap_clear;
  logic                   pending_flag_clear;
  logic                   write_in_flight;
  logic                   await_snapshot_request;
  logic                   await_snapshot_landing;
  logic                   snapshot_missing;
  logic [BUNDLE_BITS-1:0] bundle_cfg;
  logic                   clk_bundle_cfg;
  logic                   status_request;
  logic                   status_acknowledge_cfg;
  logic                   status_launch;
  logic                   status_landing;
  logic [STATUS_BITS-1:0] status_cfg;
  logic                   clk_status_cfg;

  // CLK_SMP SIDE
  logic                   reset_smp_q;
  logic                   bundle_request_smp;
  logic                   bundle_acknowledge;
  logic                   bundle_take;
  logic                   bundle_taken;
  logic [BUNDLE_BITS-1:0] bundle_smp;
  logic                   clk_bundle_smp;
  logic                   status_request_smp;
  logic                   status_acknowledge;
  logic                   status_counting;
  logic [2:0]             status_count;
  logic                   status_capture;
  logic [STATUS_BITS-1:0] status_smp;
  logic                   clk_status_smp;

  // CLK_CFG RESET STAGE
  always_ff @(posedge clk_cfg) begin
    reset_cfg_q <= reset_cfg;
  end

  // CLK_SMP RESET STAGE
  always_ff @(posedge clk_smp) begin
    reset_smp_q <= reset_smp;
  end

  // SYNCHRONIZERS INTO CLK_CFG
  sic_sync u_bundle_acknowledge_sync (
    .clk      (clk_cfg),
    .async_in (bundle_acknowledge),
    .sync_out (bundle_acknowledge_cfg)
  );

  sic_sync u_config_needed_sync (
    .clk      (clk_cfg),
    .async_in (config_needed),
    .sync_out (config_needed_cfg)
  );

  sic_sync u_status_acknowledge_sync (
    .clk      (clk_cfg),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_cfg)
  );

  // SYNCHRONIZERS INTO CLK_SMP
  sic_sync u_bundle_request_sync (
    .clk      (clk_smp),
    .async_in (bundle_request),
    .sync_out (bundle_request_smp)
  );

  sic_sync u_status_request_sync (
    .clk      (clk_smp),
    .async_in (status_request),
    .sync_out (status_request_smp)
  );

  // BUNDLE LAUNCH
  // The request rises only after the previous acknowledge has fallen. A
  // request cut short by a clk_cfg reset may still be taken, but clk_smp then
  // drops its acknowledge within four of its own cycles, before the reset lets
  // clk_cfg launch again. This needs clk_smp to run more than four times as
  // fast as clk_cfg. For the same reason config_needed_cfg has fallen before
  // the resend's handshake ends, so one clk_smp reset gives one resend.
  assign bundle_idle = ~bundle_request & ~bundle_acknowledge_cfg;
  assign bundle_launch = ~reset_cfg_q & bundle_idle & (send_needed | config_needed_cfg);
  assign bundle_done = bundle_request & bundle_acknowledge_cfg;

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg_q) begin
      bundle_request <= 1'b0;
    end else if (bundle_launch) begin
      bundle_request <= 1'b1;
    end else if (bundle_done) begin
      bundle_request <= 1'b0;
    end
  end

  // PENDING ACTIONS
  // A clk_cfg reset counts as a write of every register and of COARSE.
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg_q) begin
      send_needed <= 1'b1;
      pending_reload <= 1'b1;
      pending_tap_clear <= 1'b0;
      pending_flag_clear <= 1'b0;
    end else begin
      send_needed <= (send_needed & ~bundle_launch) | written;
      pending_reload <= (pending_reload & ~bundle_launch) | reload_written;
      pending_tap_clear <= (pending_tap_clear & ~bundle_launch) | tap_clear_written;
      pending_flag_clear <= (pending_flag_clear & ~bundle_launch) | flag_clear_written;
    end
  end

  // HELD BUNDLE
  // The held bundle has no reset, so that a clk_cfg reset never changes it
  // while clk_smp may still be capturing it.
  sic_clock_gate u_gate_bundle_cfg (
    .clk         (clk_cfg),
    .enable      (bundle_launch),
    .test_enable (test_mode),
    .gated_clk   (clk_bundle_cfg)
  );

  always_ff @(posedge clk_bundle_cfg) begin
    bundle_cfg[RELOAD_BIT] <= pending_reload | config_needed_cfg;
    bundle_cfg[TAP_CLEAR_BIT] <= pending_tap_clear;
    bundle_cfg[FLAG_CLEAR_BIT] <= pending_flag_clear;
    bundle_cfg[83:0] <= {cfg_cancel_enable, cfg_adapt_enable, cfg_dll_enable, cfg_fll_enable, cfg_step, cfg_dll_error_gain, cfg_dll_tap_gain, cfg_dll_tap_min, cfg_fll_prop_gain, cfg_fll_int_gain, cfg_coarse, cfg_freq_init, cfg_tap_select};
  end

  // BUSY TRACKING
  always_ff @(posedge clk_cfg) begin
    if (reset_cfg_q) begin
      write_in_flight <= 1'b0;
      await_snapshot_request <= 1'b0;
      await_snapshot_landing <= 1'b0;
    end else begin
      if (bundle_launch) begin
        write_in_flight <= send_needed | config_needed_cfg;
      end else if (bundle_done) begin
        write_in_flight <= 1'b0;
      end

      if (bundle_done & write_in_flight) begin
        await_snapshot_request <= 1'b1;
      end else if (status_launch) begin
        await_snapshot_request <= 1'b0;
      end

      if (status_launch & await_snapshot_request) begin
        await_snapshot_landing <= 1'b1;
      end else if (status_landing) begin
        await_snapshot_landing <= 1'b0;
      end
    end
  end

  // A resend after a clk_smp reset counts as a write, so that BUSY stays 1
  // until the registers are back in clk_smp and a snapshot shows them.
  assign busy = send_needed | config_needed_cfg | write_in_flight | await_snapshot_request | await_snapshot_landing;

  // SNAPSHOT REQUEST
  assign status_launch = ~reset_cfg_q & ~status_request & ~status_acknowledge_cfg;
  assign status_landing = status_request & status_acknowledge_cfg;

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg_q) begin
      status_request <= 1'b0;
    end else if (status_launch) begin
      status_request <= 1'b1;
    end else if (status_landing) begin
      status_request <= 1'b0;
    end
  end

  // STATUS SHADOW
  sic_clock_gate u_gate_status_cfg (
    .clk         (clk_cfg),
    .enable      (reset_cfg_q | status_landing),
    .test_enable (test_mode),
    .gated_clk   (clk_status_cfg)
  );

  always_ff @(posedge clk_status_cfg) begin
    if (reset_cfg_q) begin
      status_cfg <= '0;
    end else begin
      status_cfg <= status_smp;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (reset_cfg_q) begin
      snapshot_missing <= 1'b1;
    end else if (status_landing) begin
      snapshot_missing <= 1'b0;
    end
  end

  assign smp_reset = config_needed_cfg | snapshot_missing;
  assign {shadow_clamp, shadow_drop, shadow_delay_est, shadow_freq_est, shadow_err_power, shadow_rx_power, shadow_out_drops, shadow_tap_value} = status_cfg;

  // BUNDLE TAKE
  // In a clk_smp reset the acknowledge may still fall with the request but
  // never rises, so clk_smp takes no bundle twice and clk_cfg sees no short
  // low pulse. The acknowledge needs no reset of its own for the same reason.
  assign bundle_take = ~reset_smp_q & bundle_request_smp & ~bundle_acknowledge;

  always_ff @(posedge clk_smp) begin
    bundle_acknowledge <= bundle_take | (bundle_acknowledge & bundle_request_smp);
  end

  sic_clock_gate u_gate_bundle_smp (
    .clk         (clk_smp),
    .enable      (reset_smp_q | bundle_take),
    .test_enable (test_mode),
    .gated_clk   (clk_bundle_smp)
  );

  always_ff @(posedge clk_bundle_smp) begin
    if (reset_smp_q) begin
      bundle_smp <= BUNDLE_RESET;
    end else begin
      bundle_smp <= bundle_cfg;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (reset_smp_q) begin
      bundle_taken <= 1'b0;
    end else begin
      bundle_taken <= bundle_take;
    end
  end

  // CONTROL OUTPUTS
  assign {cancel_enable, adapt_enable, dll_enable, fll_enable, step, dll_error_gain, dll_tap_gain, dll_tap_min, fll_prop_gain, fll_int_gain, coarse, freq_init, tap_select} = bundle_smp[83:0];
  assign reload = bundle_taken & bundle_smp[RELOAD_BIT];
  assign tap_clear = bundle_taken & bundle_smp[TAP_CLEAR_BIT];
  assign flag_clear = bundle_taken & bundle_smp[FLAG_CLEAR_BIT];

  // SNAPSHOT CAPTURE
  // The count holds the cycles since the request arrived. The capture on the
  // eighth covers the path from a new tap_select to tap_value.
  assign status_capture = ~reset_smp_q & status_counting & (status_count == CAPTURE_COUNT);

  always_ff @(posedge clk_smp) begin
    if (reset_smp_q) begin
      status_counting <= 1'b0;
      status_count <= 3'd0;
    end else if (status_capture | (status_counting & ~status_request_smp)) begin
      status_counting <= 1'b0;
      status_count <= 3'd0;
    end else if (status_counting) begin
      status_count <= status_count + 3'd1;
    end else if (status_request_smp & ~status_acknowledge) begin
      status_counting <= 1'b1;
      status_count <= 3'd1;
    end
  end

  always_ff @(posedge clk_smp) begin
    status_acknowledge <= status_capture | (status_acknowledge & status_request_smp);
  end

  // The held snapshot has no reset, so that a read during a clk_smp reset
  // returns the values from before it.
  sic_clock_gate u_gate_status_smp (
    .clk         (clk_smp),
    .enable      (status_capture),
    .test_enable (test_mode),
    .gated_clk   (clk_status_smp)
  );

  always_ff @(posedge clk_status_smp) begin
    status_smp <= {clamp, drop, delay_est, freq_est, err_power, rx_power, out_drops, tap_value};
  end

endmodule
