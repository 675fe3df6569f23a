// Register port and configuration registers in the clk_cfg domain.
module sic_regs #(
  parameter int N_TAPS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CONFIGURATION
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

  // WRITE EVENTS
  output logic        written,
  output logic        reload_written,
  output logic        tap_clear_written,
  output logic        flag_clear_written,

  // STATUS SHADOW
  input  logic        smp_reset,
  input  logic        busy,
  input  logic        clamp,
  input  logic        drop,
  input  logic [26:0] delay_est,
  input  logic [23:0] freq_est,
  input  logic [31:0] err_power,
  input  logic [31:0] rx_power,
  input  logic [31:0] out_drops,
  input  logic [31:0] tap_value
);

  localparam logic [5:0] WORD_CTRL = 6'h00;
  localparam logic [5:0] WORD_STEP = 6'h01;
  localparam logic [5:0] WORD_DLL_GAIN = 6'h02;
  localparam logic [5:0] WORD_FLL_GAIN = 6'h03;
  localparam logic [5:0] WORD_COARSE = 6'h04;
  localparam logic [5:0] WORD_FREQ_INIT = 6'h05;
  localparam logic [5:0] WORD_TAP_SEL = 6'h06;
  localparam logic [5:0] WORD_STATUS = 6'h08;
  localparam logic [5:0] WORD_DELAY_EST = 6'h09;
  localparam logic [5:0] WORD_FREQ_EST = 6'h0A;
  localparam logic [5:0] WORD_ERR_POWER = 6'h0B;
  localparam logic [5:0] WORD_RX_POWER = 6'h0C;
  localparam logic [5:0] WORD_OUT_DROPS = 6'h0D;
  localparam logic [5:0] WORD_TAP_VALUE = 6'h0E;

  localparam logic [4:0] TAPS_FIELD = 5'(N_TAPS);

  logic       reset_q;
  logic       take;
  logic       write;
  logic       read;
  logic       aligned;
  logic [5:0] word;

  logic write_ctrl;
  logic write_step;
  logic write_dll_gain;
  logic write_fll_gain;
  logic write_coarse;
  logic write_freq_init;
  logic write_tap_sel;
  logic write_status;

  logic clk_ctrl;
  logic clk_step;
  logic clk_dll_gain;
  logic clk_fll_gain;
  logic clk_coarse;
  logic clk_freq_init;
  logic clk_tap_sel;

  logic [31:0] read_value;

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // ACCESS DECODE
  // A request seen together with its own acknowledge is the one just served.
  assign take = cfg_req & ~cfg_ack & ~reset_q;
  assign write = take & cfg_we;
  assign read = take & ~cfg_we;
  assign aligned = cfg_addr[1:0] == 2'b00;
  assign word = cfg_addr[7:2];

  assign write_ctrl = write & aligned & (word == WORD_CTRL);
  assign write_step = write & aligned & (word == WORD_STEP);
  assign write_dll_gain = write & aligned & (word == WORD_DLL_GAIN);
  assign write_fll_gain = write & aligned & (word == WORD_FLL_GAIN);
  assign write_coarse = write & aligned & (word == WORD_COARSE);
  assign write_freq_init = write & aligned & (word == WORD_FREQ_INIT);
  assign write_tap_sel = write & aligned & (word == WORD_TAP_SEL);
  assign write_status = write & aligned & (word == WORD_STATUS);

  // CTRL
  sic_clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (reset_q | write_ctrl),
    .test_enable (test_mode),
    .gated_clk   (clk_ctrl)
  );

  always_ff @(posedge clk_ctrl) begin
    if (reset_q) begin
      cancel_enable <= 1'b0;
      adapt_enable <= 1'b0;
      dll_enable <= 1'b0;
      fll_enable <= 1'b0;
    end else begin
      cancel_enable <= cfg_wdata[0];
      adapt_enable <= cfg_wdata[1];
      dll_enable <= cfg_wdata[2];
      fll_enable <= cfg_wdata[3];
    end
  end

  // STEP
  sic_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (reset_q | write_step),
    .test_enable (test_mode),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (reset_q) begin
      step <= 4'd4;
    end else begin
      step <= cfg_wdata[3:0];
    end
  end

  // DLL_GAIN
  sic_clock_gate u_gate_dll_gain (
    .clk         (clk),
    .enable      (reset_q | write_dll_gain),
    .test_enable (test_mode),
    .gated_clk   (clk_dll_gain)
  );

  always_ff @(posedge clk_dll_gain) begin
    if (reset_q) begin
      dll_error_gain <= 4'd0;
      dll_tap_gain <= 4'd0;
      dll_tap_min <= 16'd0;
    end else begin
      dll_error_gain <= cfg_wdata[3:0];
      dll_tap_gain <= cfg_wdata[11:8];
      dll_tap_min <= cfg_wdata[31:16];
    end
  end

  // FLL_GAIN
  sic_clock_gate u_gate_fll_gain (
    .clk         (clk),
    .enable      (reset_q | write_fll_gain),
    .test_enable (test_mode),
    .gated_clk   (clk_fll_gain)
  );

  always_ff @(posedge clk_fll_gain) begin
    if (reset_q) begin
      fll_prop_gain <= 4'd0;
      fll_int_gain <= 4'd0;
    end else begin
      fll_prop_gain <= cfg_wdata[3:0];
      fll_int_gain <= cfg_wdata[11:8];
    end
  end

  // COARSE
  sic_clock_gate u_gate_coarse (
    .clk         (clk),
    .enable      (reset_q | write_coarse),
    .test_enable (test_mode),
    .gated_clk   (clk_coarse)
  );

  always_ff @(posedge clk_coarse) begin
    if (reset_q) begin
      coarse <= 15'h0400;
    end else begin
      coarse <= cfg_wdata[14:0];
    end
  end

  // FREQ_INIT
  sic_clock_gate u_gate_freq_init (
    .clk         (clk),
    .enable      (reset_q | write_freq_init),
    .test_enable (test_mode),
    .gated_clk   (clk_freq_init)
  );

  always_ff @(posedge clk_freq_init) begin
    if (reset_q) begin
      freq_init <= 24'd0;
    end else begin
      freq_init <= cfg_wdata[23:0];
    end
  end

  // TAP_SEL
  sic_clock_gate u_gate_tap_sel (
    .clk         (clk),
    .enable      (reset_q | write_tap_sel),
    .test_enable (test_mode),
    .gated_clk   (clk_tap_sel)
  );

  always_ff @(posedge clk_tap_sel) begin
    if (reset_q) begin
      tap_select <= 5'd0;
    end else begin
      tap_select <= cfg_wdata[4:0];
    end
  end

  // WRITE EVENTS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      written <= 1'b0;
      reload_written <= 1'b0;
      tap_clear_written <= 1'b0;
      flag_clear_written <= 1'b0;
    end else begin
      written <= write_ctrl | write_step | write_dll_gain | write_fll_gain | write_coarse | write_freq_init | write_tap_sel | write_status;
      reload_written <= write_coarse;
      tap_clear_written <= write_ctrl & cfg_wdata[4];
      flag_clear_written <= write_status & (cfg_wdata[2] | cfg_wdata[3]);
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (aligned) begin
      case (word)
        WORD_CTRL: read_value = {28'd0, fll_enable, dll_enable, adapt_enable, cancel_enable};
        WORD_STEP: read_value = {28'd0, step};
        WORD_DLL_GAIN: read_value = {dll_tap_min, 4'd0, dll_tap_gain, 4'd0, dll_error_gain};
        WORD_FLL_GAIN: read_value = {20'd0, fll_int_gain, 4'd0, fll_prop_gain};
        WORD_COARSE: read_value = {17'd0, coarse};
        WORD_FREQ_INIT: read_value = {8'd0, freq_init};
        WORD_TAP_SEL: read_value = {27'd0, tap_select};
        WORD_STATUS: read_value = {19'd0, TAPS_FIELD, 4'd0, drop, clamp, busy, smp_reset};
        WORD_DELAY_EST: read_value = {5'd0, delay_est};
        WORD_FREQ_EST: read_value = {8'd0, freq_est};
        WORD_ERR_POWER: read_value = err_power;
        WORD_RX_POWER: read_value = rx_power;
        WORD_OUT_DROPS: read_value = out_drops;
        WORD_TAP_VALUE: read_value = tap_value;
        default: read_value = 32'd0;
      endcase
    end
  end

  // ACKNOWLEDGE AND READ DATA
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= take;
      cfg_rdata <= read ? read_value : 32'd0;
    end
  end

endmodule
