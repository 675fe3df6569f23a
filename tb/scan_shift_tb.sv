`timescale 1ns/1ps

module scan_shift_tb;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;

  always #5 clk_smp = ~clk_smp;
  always #5 clk_cfg = ~clk_cfg;

  // DESIGN
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         rx_tready;
  logic         tx_tready;
  logic [23:0]  out_tdata;
  logic         out_tvalid;
  logic [191:0] pass_out;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  sic dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (1'b1),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (1'b1),
    .rx_tdata   (24'd0),
    .rx_tvalid  (1'b0),
    .rx_tready  (rx_tready),
    .tx_tdata   (16'd0),
    .tx_tvalid  (1'b0),
    .tx_tready  (tx_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (1'b1),
    .pass_in    (192'd0),
    .pass_out   (pass_out),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Each line of the trace holds the scan_out seen at a falling edge and the
  // scan_in applied there, which the next rising edge shifts in.
  int cycles;
  int seed;
  int trace;
  string trace_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_shift.trace";
    trace = $fopen(trace_name, "w");
    scan_in = 16'd0;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_smp);
      scan_in = 16'($urandom);
      $fwrite(trace, "%b %b\n", scan_out, scan_in);
    end
    $fclose(trace);
    $finish;
  end

endmodule
