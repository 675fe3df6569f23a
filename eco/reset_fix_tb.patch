--- a/tb/sic_tb.sv
+++ b/tb/sic_tb.sv
@@ -281,6 +281,7 @@
   int bank_stretch_restarts = 0;  // at most this many restarts
   longint unsigned bank_first_beat = 0;
   longint unsigned bank_stretch_end = 0;
+  longint unsigned bank_recount_cycle = 0;
   int bank_stretches = 0;
   longint bank_widest_spread = 0;
 
@@ -335,6 +336,71 @@
     bank_first_beat = 0;
   endfunction
 
+  // RESET EDGES
+  // Each clock's edges are counted from E0, the first rising edge at which its reset pin is low. The
+  // pin is high again from edge k on. The pins never change at an edge, so they are sampled there.
+  int smp_edge = 0;
+  int smp_low_edges = 0;
+  bit smp_in_pulse = 1'b0;
+  bit smp_beat_at_e1 = 1'b0;         // a beat taken at E1 on either stream
+  int cfg_edge = 0;
+  int cfg_low_edges = 0;
+  bit cfg_in_pulse = 1'b0;
+
+  always @(posedge clk_smp) begin
+    smp_edge++;
+    if (rst_smp_n === 1'b0 && !smp_in_pulse) begin
+      smp_edge = 0;
+      smp_in_pulse = 1'b1;
+    end else if (rst_smp_n === 1'b1 && smp_in_pulse) begin
+      smp_low_edges = smp_edge;
+      smp_in_pulse = 1'b0;
+    end
+  end
+
+  always @(posedge clk_cfg) begin
+    cfg_edge++;
+    if (rst_cfg_n === 1'b0 && !cfg_in_pulse) begin
+      cfg_edge = 0;
+      cfg_in_pulse = 1'b1;
+    end else if (rst_cfg_n === 1'b1 && cfg_in_pulse) begin
+      cfg_low_edges = cfg_edge;
+      cfg_in_pulse = 1'b0;
+    end
+  end
+
+  // Inside the block a reset lasts at least four cycles, M = max(k, 4)
+  function automatic int reset_span(input int low_edges);
+    return low_edges > 4 ? low_edges : 4;
+  endfunction
+
+  // Ready is 0 at E2 to E(M + 1) and 1 from E(M + 2). After a pin low at E0 only, beats taken at E1
+  // are held through the reset, and ready stays 0 at E(M + 2) as well.
+  function automatic void check_stream_ready(input int edge_index);
+    bit expected;
+    int span;
+    if (edge_index < 2) return;
+    if (smp_in_pulse) begin
+      expected = 1'b0;
+    end else begin
+      if (rst_smp_n !== 1'b1) return;   // the next reset has begun
+      span = reset_span(smp_low_edges);
+      expected = edge_index > span + 1 && !(edge_index == span + 2 && smp_low_edges == 1 && smp_beat_at_e1);
+    end
+    if (rx_tready !== expected || tx_tready !== expected)
+      fail($sformatf("ready %b/%b at E%0d of a clk_smp reset %s, %b expected", rx_tready, tx_tready, edge_index,
+                     smp_in_pulse ? "still low" : $sformatf("low at %0d edges", smp_low_edges), expected));
+  endfunction
+
+  // cfg_ack and cfg_rdata are 0 at E2 to E(M + 1)
+  function automatic void check_port_quiet(input int edge_index);
+    if (edge_index < 2) return;
+    if (!cfg_in_pulse && (rst_cfg_n !== 1'b1 || edge_index > reset_span(cfg_low_edges) + 1)) return;
+    if (cfg_ack !== 1'b0 || cfg_rdata !== '0)
+      fail($sformatf("cfg_ack %b, cfg_rdata %h at E%0d of a clk_cfg reset %s", cfg_ack, cfg_rdata, edge_index,
+                     cfg_in_pulse ? "still low" : $sformatf("low at %0d edges", cfg_low_edges)));
+  endfunction
+
   // CYCLE ENGINE
   // Every clk_smp input is driven, and every output sampled, at the falling edge. The values seen there
   // are the ones that the next rising edge takes.
@@ -374,8 +440,8 @@
   int smp_low_run = 0;
   int smp_since_release = 1000;
   bit smp_was_low = 1'b0;
-  int first_ready_cycle = 0;
   bit offer_at_release = 1'b0;
+  bit rx_narrow = 1'b0;              // random receive samples of 11 bits
   bit latency_fixed_check = 1'b0;
   int latency_reference = -1;
   int latency_min = 1000;
@@ -485,32 +551,33 @@
       if (smp_low_run >= 3) checks_armed = 1'b1;
     end else begin
       if (smp_was_low) begin
-        pending.delete();
-        rx_power_model = '0;
         smp_was_low = 1'b0;
-        first_ready_cycle = 0;
         if (bank_stretch_open) check_bank_reads(bank_stretch_end);
         if (checks_armed) open_bank_stretch();
+        bank_recount_cycle = bank_stretch_end + 4;
       end
       smp_low_run = 0;
       smp_since_release++;
     end
 
+    // A pin low at fewer than four edges reaches the units only after it has risen, so the reads
+    // under way until then are none of the new stretch's.
+    if (bank_stretch_open && smp_cycle == bank_recount_cycle) bank_reads_start = fakeram_256x64_reads::count;
+
+    // Beats taken at E0 and E1 are lost with the pipeline, except that after a pin low at E0 only the
+    // block holds those of E1 through the reset
+    if (smp_edge == 1) begin
+      if (smp_in_pulse) pending.delete();
+      else while (pending.size() != 0 && pending[0].cycle != 32'(smp_cycle - 1)) void'(pending.pop_front());
+      rx_power_model = '0;
+      foreach (pending[i]) rx_power_model = power_step(rx_power_model, pending[i].rx);
+    end
+
     // A reset acts within three cycles of its pin, so the fourth falling edge is the first one checked.
     if (checks_armed && smp_low_run >= 4 && (rx_tready !== 1'b0 || tx_tready !== 1'b0 || out_tvalid !== 1'b0))
       fail($sformatf("ready %b/%b or out_tvalid %b high %0d cycles into the clk_smp reset", rx_tready, tx_tready, out_tvalid, smp_low_run));
-    if (checks_armed && rst_smp_n === 1'b1 && first_ready_cycle == 0) begin
-      if (rx_tready === 1'b1) begin
-        first_ready_cycle = smp_since_release;
-        $display("ready rose %0d cycles after the clk_smp reset ended", smp_since_release);
-        if (smp_since_release < 2) fail("ready rose in the first cycle after the clk_smp reset ended");
-      end else if (smp_since_release > 8) begin
-        fail("ready still low 8 cycles after the clk_smp reset ended");
-        first_ready_cycle = smp_since_release;
-      end
-    end
-    if (checks_armed && rst_smp_n === 1'b1 && first_ready_cycle != 0 && (rx_tready !== 1'b1 || tx_tready !== 1'b1))
-      fail($sformatf("ready %b/%b low out of reset", rx_tready, tx_tready));
+    // The ready seen here is the one that the next rising edge takes
+    if (checks_armed) check_stream_ready(smp_edge + 1);
 
     // RECEIVER
     case (ready_mode)
@@ -534,6 +601,7 @@
     tx_tvalid = 1'b0;
     rx_tdata = 24'($urandom);
     tx_tdata = 16'($urandom);
+    if (rx_narrow) rx_tdata = {rx_tdata[22], rx_tdata[22:12], rx_tdata[10], rx_tdata[10:0]};
     case (source)
       SOURCE_CASE: begin
         line = stim_mem[stim_line];
@@ -561,6 +629,7 @@
     endcase
 
     accepted = rx_tvalid && rx_tready === 1'b1;
+    if (smp_edge == 0) smp_beat_at_e1 = accepted || (tx_tvalid && tx_tready === 1'b1);
     if (rx_tvalid && rx_tready !== 1'b1) begin
       if (source == SOURCE_CASE && rst_smp_n === 1'b1 && smp_since_release > 8)
         fail($sformatf("case beat at line %0d refused with rx_tready %b", stim_line, rx_tready));
@@ -636,6 +705,7 @@
       cfg_since_release++;
     end
     if (cfg_armed && cfg_low_run >= 4 && cfg_ack !== 1'b0) fail("cfg_ack high during the clk_cfg reset");
+    if (cfg_armed) check_port_quiet(cfg_edge + 1);
   end
 
   // A request is presented at a falling edge. Its acknowledge shows at the next falling edge, or one
@@ -744,6 +814,250 @@
     rst_smp_n = 1'b1;
   endtask
 
+  // SHORT RESETS
+  // The pin is low at the given number of rising edges. Each task returns after the last of them with
+  // the pin still low, early enough for the caller to raise it before the falling edge.
+  task automatic smp_pulse_start(input int edges);
+    smp_reset_assert();
+    repeat (edges) @(posedge clk_smp);
+    #(smp_period_ns * 0.37);
+  endtask
+
+  task automatic cfg_pulse_start(input int edges);
+    @(posedge clk_cfg);
+    #1.1;
+    rst_cfg_n = 1'b0;
+    repeat (edges) @(posedge clk_cfg);
+    #1.1;
+  endtask
+
+  // A request first sampled at E1 or later is taken at E(M + 3), so its acknowledge is seen at E(M + 4)
+  task automatic cfg_held_acknowledge(input string what, output logic [31:0] read_data, input bit keep = 1'b0);
+    int waited = 0;
+    do begin
+      @(negedge clk_cfg);
+      waited++;
+    end while (cfg_ack !== 1'b1 && waited < 40);
+    read_data = cfg_rdata;
+    if (cfg_ack !== 1'b1) begin
+      fail($sformatf("%s: no cfg_ack", what));
+      finish_run();
+    end
+    if (cfg_edge + 1 != reset_span(cfg_low_edges) + 4)
+      fail($sformatf("%s: cfg_ack seen at E%0d of a clk_cfg reset low at %0d edges, E%0d expected", what, cfg_edge + 1, cfg_low_edges,
+                     reset_span(cfg_low_edges) + 4));
+    cfg_held = keep;
+    if (!keep) cfg_req = 1'b0;
+  endtask
+
+  // A receive beat offered from the first cycle after the pin rises, until it is taken, must give
+  // exactly one output beat.
+  task automatic short_smp_resets();
+    longint unsigned beats_before;
+    int guard;
+    cfg_write(ADDR_CTRL, 32'h0);
+    wait_idle("pass-through before short clk_smp resets");
+    for (int edges = 1; edges <= 2; edges++) begin
+      smp_cycles(20);
+      smp_pulse_start(edges);
+      rst_smp_n = 1'b1;
+      beats_before = beats_out;
+      random_beats_left = 1;
+      rx_percent = 100;
+      tx_percent = 0;
+      random_kind = KIND_RX;
+      source = SOURCE_RANDOM;
+      guard = 0;
+      while (random_beats_left > 0 && guard < 20) begin
+        @(posedge clk_smp);
+        guard++;
+      end
+      source = SOURCE_IDLE;
+      if (random_beats_left > 0) fail($sformatf("receive beat not taken in 20 cycles after a clk_smp reset low at %0d edges", edges));
+      smp_cycles(60);
+      if (beats_out != beats_before + 1)
+        fail($sformatf("%0d output beats for the receive beat taken after a clk_smp reset low at %0d edges, one expected",
+                       beats_out - beats_before, edges));
+      wait_idle($sformatf("clk_smp reset low at %0d edges", edges));
+    end
+  endtask
+
+  // Taps in mid-adaptation, then a pin low at one clk_smp edge while beats flow. The receive stream
+  // stops after E0, so every measurement must read its reset value.
+  task automatic taps_after_one_edge_reset();
+    logic [31:0] data;
+    int taps;
+    cfg_write(ADDR_CTRL, 32'hF);
+    cfg_write(ADDR_STEP, 32'd11);
+    cfg_write(ADDR_DLL_GAIN, 32'h0000000F);
+    cfg_write(ADDR_FLL_GAIN, 32'h00000F0F);
+    cfg_write(ADDR_FREQ_INIT, 32'h0);
+    cfg_write(ADDR_TAP_SEL, 32'(N_TAPS / 2));
+    cfg_write(ADDR_COARSE, 32'd64);
+    wait_idle("adaptation settings");
+    rx_narrow = 1'b1;
+    start_random(1000000, 100, 100, KIND_ANY);
+    smp_cycles(2000);
+    cfg_read(ADDR_TAP_VALUE, data);
+    $display("centre tap %h after 2,000 cycles of adaptation", data);
+    if (data == 32'h0) fail("centre tap still 0 after 2,000 cycles of adaptation");
+
+    smp_reset_assert();
+    @(posedge clk_smp);
+    rx_percent = 0;
+    #(smp_period_ns * 0.61);
+    rst_smp_n = 1'b1;
+    smp_cycles(10);
+    source = SOURCE_IDLE;
+    random_beats_left = 0;
+    rx_narrow = 1'b0;
+    wait_idle("clk_smp reset low at one edge in adaptation");
+
+    cfg_read(ADDR_STATUS, data);
+    taps = int'(data[12:8]);
+    for (int tap = 0; tap < taps; tap++) begin
+      cfg_write(ADDR_TAP_SEL, 32'(tap));
+      wait_idle("TAP_SEL");
+      cfg_expect(ADDR_TAP_VALUE, 32'h0, $sformatf("tap %0d after a clk_smp reset low at one edge in adaptation", tap));
+    end
+    cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, "DELAY_EST after a clk_smp reset low at one edge in adaptation");
+    cfg_expect(ADDR_FREQ_EST, 32'h0, "FREQ_EST after a clk_smp reset low at one edge in adaptation");
+    cfg_expect(ADDR_ERR_POWER, 32'h0, "ERR_POWER after a clk_smp reset low at one edge in adaptation");
+    cfg_expect(ADDR_RX_POWER, 32'h0, "RX_POWER after a clk_smp reset low at one edge in adaptation");
+  endtask
+
+  // A write presented in the first cycle after the pin rises, the same write presented before it rises,
+  // and STATUS polled from the first cycle after it rises with beats flowing.
+  task automatic short_cfg_resets();
+    logic [31:0] status;
+    logic [31:0] previous;
+    logic [31:0] ignored;
+    int polls;
+    string what;
+    cfg_write(ADDR_CTRL, 32'h0);
+    for (int edges = 1; edges <= 2; edges++) begin
+      what = $sformatf("clk_cfg reset low at %0d edges", edges);
+      for (int before_rise = 0; before_rise <= 1; before_rise++) begin
+        cfg_write(ADDR_COARSE, 32'd1024);
+        wait_idle("COARSE before a short clk_cfg reset");
+        cfg_pulse_start(edges);
+        if (before_rise) begin
+          cfg_req = 1'b1;
+          cfg_we = 1'b1;
+          cfg_addr = ADDR_COARSE;
+          cfg_wdata = 32'd265;
+          #1.8;
+          rst_cfg_n = 1'b1;
+        end else begin
+          rst_cfg_n = 1'b1;
+          @(negedge clk_cfg);
+          cfg_req = 1'b1;
+          cfg_we = 1'b1;
+          cfg_addr = ADDR_COARSE;
+          cfg_wdata = 32'd265;
+        end
+        cfg_held_acknowledge({"COARSE write after a ", what}, ignored);
+        wait_idle({"COARSE write after a ", what});
+        cfg_expect(ADDR_COARSE, 32'd265, {before_rise ? "COARSE written before the end of a " : "COARSE written right after a ", what});
+      end
+
+      start_random(1000000, 100, 100);
+      smp_cycles(200);
+      cfg_expect(ADDR_DELAY_EST, 32'd265 * 4096, {"DELAY_EST before a ", what});
+      cfg_pulse_start(edges);
+      rst_cfg_n = 1'b1;
+      @(negedge clk_cfg);
+      cfg_req = 1'b1;
+      cfg_we = 1'b0;
+      cfg_addr = ADDR_STATUS;
+      cfg_held_acknowledge({"STATUS read after a ", what}, status, 1'b1);
+      if (status !== (STATUS_IDLE | STATUS_BUSY | STATUS_SMP_RESET))
+        fail($sformatf("first STATUS read after a %s: %h, BUSY, SMP_RESET and N_TAPS expected", what, status));
+      polls = 1;
+      while ((status & STATUS_BUSY) != 0 && polls < 200) begin
+        previous = status;
+        cfg_read(ADDR_STATUS, status, 1'b1);
+        polls++;
+        if ((status & STATUS_SMP_RESET) != 0 && ((previous & STATUS_SMP_RESET) == 0 || (status & STATUS_BUSY) == 0))
+          fail($sformatf("STATUS %h after %h while polling after a %s", status, previous, what));
+      end
+      $display("%s: BUSY fell after %0d STATUS reads", what, polls);
+      if ((status & (STATUS_BUSY | STATUS_SMP_RESET)) != 0) fail($sformatf("STATUS still %h after %0d reads after a %s", status, polls, what));
+      cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, {"DELAY_EST after the reset values of a ", what, " were taken"});
+      random_beats_left = 0;
+      finish_random();
+    end
+  endtask
+
+  // CANCEL_EN written in the first cycle after a pin low at one clk_cfg edge, while an earlier write
+  // still waits for the bundle handshake, at several distances from it. The block passes rx through
+  // until the write is taken at E7, although the taps are not zero. Beats taken from E4 on may still be
+  // in the pipeline when the write lands, so only those before E4 must come out as receive samples.
+  task automatic cancel_write_after_cfg_reset();
+    logic [31:0] data;
+    logic [31:0] ignored;
+    cfg_write(ADDR_CTRL, 32'h2);
+    cfg_write(ADDR_STEP, 32'd11);
+    cfg_write(ADDR_TAP_SEL, 32'(N_TAPS / 2));
+    wait_idle("adaptation before a CANCEL_EN write");
+    rx_narrow = 1'b1;
+    start_random(1000000, 100, 100, KIND_ANY);
+    smp_cycles(2000);
+    cfg_write(ADDR_CTRL, 32'h0);
+    wait_idle("adaptation stopped");
+    cfg_read(ADDR_TAP_VALUE, data);
+    if (data == 32'h0) fail("centre tap still 0 after 2,000 cycles of adaptation");
+    smp_cycles(40);
+    random_kind = KIND_RX;
+    for (int distance = 0; distance < 8; distance++) begin
+      cfg_write(ADDR_CTRL, 32'h0, 1'b1);
+      cfg_write(ADDR_CTRL, 32'h0);
+      repeat (distance) @(negedge clk_cfg);
+      cfg_pulse_start(1);
+      rst_cfg_n = 1'b1;
+      @(negedge clk_cfg);
+      cfg_req = 1'b1;
+      cfg_we = 1'b1;
+      cfg_addr = ADDR_CTRL;
+      cfg_wdata = 32'h1;
+      repeat (4) @(posedge clk_cfg);
+      random_kind = KIND_ANY;
+      cfg_held_acknowledge("CANCEL_EN write after a clk_cfg reset low at one edge", ignored);
+      wait_idle("CANCEL_EN write after a clk_cfg reset low at one edge");
+      cfg_write(ADDR_CTRL, 32'h0);
+      wait_idle("pass-through again");
+      smp_cycles(40);
+      random_kind = KIND_RX;
+    end
+    random_beats_left = 0;
+    rx_narrow = 1'b0;
+    finish_random();
+  endtask
+
+  // The first access after a clk_cfg reset comes before the first snapshot, so a measurement reads its
+  // reset value there. DELAY_EST holds the reset value of COARSE.
+  task automatic first_read_after_cfg_reset(input int edges, input logic [7:0] address, input logic [31:0] expected);
+    logic [31:0] data;
+    cfg_pulse_start(edges);
+    rst_cfg_n = 1'b1;
+    @(negedge clk_cfg);
+    cfg_req = 1'b1;
+    cfg_we = 1'b0;
+    cfg_addr = address;
+    cfg_held_acknowledge($sformatf("read of 0x%02h after a clk_cfg reset low at %0d edges", address, edges), data);
+    if (data !== expected)
+      fail($sformatf("register 0x%02h read %h in the first access after a clk_cfg reset low at %0d edges, expected %h", address, data,
+                     edges, expected));
+    wait_idle("short clk_cfg reset");
+  endtask
+
+  task automatic first_reads_after_cfg_resets();
+    logic [7:0] measurements [6] = '{ADDR_STATUS, ADDR_FREQ_EST, ADDR_ERR_POWER, ADDR_RX_POWER, ADDR_OUT_DROPS, ADDR_TAP_VALUE};
+    for (int edges = 2; edges <= 7; edges++) first_read_after_cfg_reset(edges, ADDR_DELAY_EST, DELAY_EST_RESET);
+    foreach (measurements[i])
+      first_read_after_cfg_reset(2 + i, measurements[i], measurements[i] == ADDR_STATUS ? STATUS_IDLE | STATUS_BUSY | STATUS_SMP_RESET : 32'h0);
+  endtask
+
   // CASE RUN
   task automatic apply_writes(input bit one_by_one = 1'b0);
     for (int entry = 1; entry <= writes_count; entry++) begin
@@ -1192,6 +1506,8 @@
       cfg_expect(ADDR_FREQ_EST, 32'h00A5C3E1, "FREQ_EST after a short clk_smp reset");
     end
 
+    first_reads_after_cfg_resets();
+
     // The case's own writes and reads, with traffic for the taps
     run_case(case_name);
   endtask
@@ -1359,6 +1675,8 @@
     check_final(case_name);
     cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
     reset_smp_stale("reset_fill");
+    short_smp_resets();
+    taps_after_one_edge_reset();
   endtask
 
   // More than a whole delay line of random transmit samples, so that every word of the macros holds
@@ -1448,6 +1766,8 @@
     drain(case_name);
     check_final(case_name, 1'b1);
     cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
+    short_cfg_resets();
+    cancel_write_after_cfg_reset();
   endtask
 
   // CONCURRENT ASSERTIONS
