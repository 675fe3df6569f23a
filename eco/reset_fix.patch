--- a/rtl/sic.sv
+++ b/rtl/sic.sv
@@ -48,8 +48,10 @@
 
   // RESETS
   logic reset_smp;
+  logic reset_smp_held;
   logic reset_cfg;
   logic reset_smp_q;
+  logic stream_ready;
 
   // STREAM INPUTS
   logic        rx_valid_s0;
@@ -158,13 +160,15 @@
   sic_reset_sync u_reset_smp (
     .clk           (clk_smp),
     .reset_n_async (rst_smp_n),
-    .reset_sync    (reset_smp)
+    .reset_sync    (reset_smp),
+    .reset_held    (reset_smp_held)
   );
 
   sic_reset_sync u_reset_cfg (
     .clk           (clk_cfg),
     .reset_n_async (rst_cfg_n),
-    .reset_sync    (reset_cfg)
+    .reset_sync    (reset_cfg),
+    .reset_held    ()
   );
 
   always_ff @(posedge clk_smp) begin
@@ -172,26 +176,32 @@
   end
 
   // STREAM READY
-  // Ready follows the synchronized reset directly, so it falls two edges into
-  // a reset and rises two edges after it. The input registers leave reset
-  // with it, and the units one edge later, in time for the first beat.
-  assign rx_tready = ~reset_smp;
-  assign tx_tready = ~reset_smp;
+  // Ready follows the synchronized reset, so it falls two edges into a reset
+  // and rises two edges after it. The input registers leave reset with it,
+  // and the units one edge later, in time for the first beat. After a pin low
+  // at one edge only, the beats of the next edge are taken before the reset
+  // is seen. The input registers hold them through the reset, and ready stays
+  // low one edge longer, so that they enter the units as the first beats.
+  assign stream_ready = ~reset_smp & ~(reset_smp_q & (rx_valid_s0 | tx_valid_s0));
+  assign rx_tready = stream_ready;
+  assign tx_tready = stream_ready;
 
   // INPUT REGISTERS
   always_ff @(posedge clk_smp) begin
-    if (reset_smp) begin
-      rx_valid_s0 <= 1'b0;
-      tx_valid_s0 <= 1'b0;
-    end else begin
+    if (stream_ready) begin
       rx_valid_s0 <= rx_tvalid;
       tx_valid_s0 <= tx_tvalid;
+    end else if (reset_smp_held) begin
+      rx_valid_s0 <= 1'b0;
+      tx_valid_s0 <= 1'b0;
     end
   end
 
   always_ff @(posedge clk_smp) begin
-    rx_data_s0 <= rx_tdata;
-    tx_data_s0 <= tx_tdata;
+    if (stream_ready) begin
+      rx_data_s0 <= rx_tdata;
+      tx_data_s0 <= tx_tdata;
+    end
   end
 
   // RECEIVE ALIGNMENT
--- a/rtl/sic_cfg_sync.sv
+++ b/rtl/sic_cfg_sync.sv
@@ -72,6 +72,7 @@
   localparam int FLAG_CLEAR_BIT = 86;
   localparam logic [BUNDLE_BITS-1:0] BUNDLE_RESET = {3'b000, 4'b0000, 4'd4, 4'd0, 4'd0, 16'd0, 4'd0, 4'd0, 15'h0400, 24'd0, 5'd0};
 
+  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {2'b00, 27'h0400000, 24'd0, 32'd0, 32'd0, 32'd0, 32'd0};  // DELAY_EST at COARSE's reset value
   localparam logic [2:0] CAPTURE_COUNT = 3'd7;
 
   // CLK_CFG SIDE
@@ -158,14 +159,16 @@
   );
 
   // BUNDLE LAUNCH
-  // The request rises only after the previous acknowledge has fallen. A
+  // The request rises only after the previous acknowledge has fallen. No
+  // bundle leaves in the first cycle of a clk_cfg reset, which may carry a
+  // write whose acknowledge the register port withheld. A
   // request cut short by a clk_cfg reset may still be taken, but clk_smp then
   // drops its acknowledge within four of its own cycles, before the reset lets
   // clk_cfg launch again. This needs clk_smp to run more than four times as
   // fast as clk_cfg. For the same reason config_needed_cfg has fallen before
   // the resend's handshake ends, so one clk_smp reset gives one resend.
   assign bundle_idle = ~bundle_request & ~bundle_acknowledge_cfg;
-  assign bundle_launch = ~reset_cfg_q & bundle_idle & (send_needed | config_needed_cfg);
+  assign bundle_launch = ~reset_cfg & ~reset_cfg_q & bundle_idle & (send_needed | config_needed_cfg);
   assign bundle_done = bundle_request & bundle_acknowledge_cfg;
 
   always_ff @(posedge clk_cfg) begin
@@ -266,7 +269,7 @@
 
   always_ff @(posedge clk_status_cfg) begin
     if (reset_cfg_q) begin
-      status_cfg <= '0;
+      status_cfg <= STATUS_RESET;
     end else begin
       status_cfg <= status_smp;
     end
--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -65,12 +65,14 @@
 
   localparam logic [4:0] TAPS_FIELD = 5'(N_TAPS);
 
-  logic       reset_q;
-  logic       take;
-  logic       write;
-  logic       read;
-  logic       aligned;
-  logic [5:0] word;
+  logic        reset_q;
+  logic        ack_q;
+  logic [31:0] rdata_q;
+  logic        take;
+  logic        write;
+  logic        read;
+  logic        aligned;
+  logic [5:0]  word;
 
   logic write_ctrl;
   logic write_step;
@@ -98,7 +100,7 @@
 
   // ACCESS DECODE
   // A request seen together with its own acknowledge is the one just served.
-  assign take = cfg_req & ~cfg_ack & ~reset_q;
+  assign take = cfg_req & ~ack_q & ~reset & ~reset_q;
   assign write = take & cfg_we;
   assign read = take & ~cfg_we;
   assign aligned = cfg_addr[1:0] == 2'b00;
@@ -279,12 +281,19 @@
   // ACKNOWLEDGE AND READ DATA
   always_ff @(posedge clk) begin
     if (reset_q) begin
-      cfg_ack <= 1'b0;
-      cfg_rdata <= 32'd0;
+      ack_q <= 1'b0;
+      rdata_q <= 32'd0;
     end else begin
-      cfg_ack <= take;
-      cfg_rdata <= read ? read_value : 32'd0;
+      ack_q <= take;
+      rdata_q <= read ? read_value : 32'd0;
     end
   end
 
+  // A request taken at the edge at which the synchronized reset rises is
+  // undone by that reset, although after a pin low at one edge only it came
+  // after the pin rose. Its acknowledge is withheld, so the master keeps the
+  // request and it is taken again once the reset has passed.
+  assign cfg_ack = ack_q & ~reset;
+  assign cfg_rdata = rdata_q & {32{~reset}};
+
 endmodule
--- a/rtl/sic_reset_sync.sv
+++ b/rtl/sic_reset_sync.sv
@@ -2,11 +2,13 @@
 module sic_reset_sync (
   input  logic clk,
   input  logic reset_n_async,
-  output logic reset_sync
+  output logic reset_sync,
+  output logic reset_held           // pin low at two edges in a row
 );
 
-  logic meta_stage;
-  logic sync_stage;
+  logic       meta_stage;
+  logic       sync_stage;
+  logic [4:1] sync_history;         // sync_stage one to four cycles ago
 
   // The scan flops have no asynchronous reset, so the reset is taken and
   // released on the clock. The clock must run while the pin is low.
@@ -15,6 +17,20 @@
     sync_stage <= meta_stage;
   end
 
-  assign reset_sync = sync_stage;
+  // MINIMUM LENGTH
+  // A pin low at a single edge would reset each unit for one cycle, while the
+  // updates in flight land a cycle later. The reset therefore lasts at least
+  // four cycles from the one in which it is taken, and a longer pulse ends as
+  // before.
+  always_ff @(posedge clk) begin
+    sync_history <= {sync_history[3:1], sync_stage};
+  end
+
+  assign reset_sync = sync_stage
+                    | (sync_history[1] & ~sync_history[2])
+                    | (sync_history[2] & ~sync_history[3])
+                    | (sync_history[3] & ~sync_history[4]);
+
+  assign reset_held = sync_stage & sync_history[1];
 
 endmodule
