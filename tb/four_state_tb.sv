`timescale 1ps/1ps

module four_state_tb;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;

  always begin
    #454 clk_smp = 1'b1;
    #455 clk_smp = 1'b0;
  end

  always #4000 clk_cfg = ~clk_cfg;

  // DESIGN
  logic         rst_smp_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rx_tready;
  logic         tx_tready;
  logic [23:0]  out_tdata;
  logic         out_tvalid;
  logic [191:0] pass_out;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  sic dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_n),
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CHECKS
  // Outputs are judged from eight clk_cfg cycles into the reset, once both
  // reset synchronizers have acted, to the end of the run.
  bit checking = 1'b0;
  int unknown_smp = 0;
  int unknown_cfg = 0;

  always @(negedge clk_smp) begin
    if (checking && $isunknown({rx_tready, tx_tready, out_tvalid, scan_out})) begin
      unknown_smp++;
      if (unknown_smp <= 10) begin
        $error("unknown at %0t: rx_tready %b tx_tready %b out_tvalid %b scan_out %b",
               $time, rx_tready, tx_tready, out_tvalid, scan_out);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking && $isunknown(cfg_ack)) begin
      unknown_cfg++;
      if (unknown_cfg <= 10) begin
        $error("unknown at %0t: cfg_ack %b", $time, cfg_ack);
      end
    end
  end

  // RESET AND RUN
  initial begin
    repeat (8) @(posedge clk_cfg);
    checking = 1'b1;
    repeat (12) @(posedge clk_cfg);
    rst_smp_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (40) @(posedge clk_cfg);
    $display("four_state: %0d clk_smp and %0d clk_cfg samples unknown", unknown_smp, unknown_cfg);
    $finish;
  end

endmodule
