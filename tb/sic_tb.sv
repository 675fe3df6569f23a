`timescale 1ns/1ps

module sic_tb;

  localparam int N_TAPS = 13;
  localparam int STIM_DEPTH = 1 << 18;
  localparam int LIST_DEPTH = 256;
  localparam int FINAL_DEPTH = 4096;
  localparam int WRITE_DEPTH = 128;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STEP = 8'h04;
  localparam logic [7:0] ADDR_DLL_GAIN = 8'h08;
  localparam logic [7:0] ADDR_FLL_GAIN = 8'h0C;
  localparam logic [7:0] ADDR_COARSE = 8'h10;
  localparam logic [7:0] ADDR_FREQ_INIT = 8'h14;
  localparam logic [7:0] ADDR_TAP_SEL = 8'h18;
  localparam logic [7:0] ADDR_STATUS = 8'h20;
  localparam logic [7:0] ADDR_DELAY_EST = 8'h24;
  localparam logic [7:0] ADDR_FREQ_EST = 8'h28;
  localparam logic [7:0] ADDR_ERR_POWER = 8'h2C;
  localparam logic [7:0] ADDR_RX_POWER = 8'h30;
  localparam logic [7:0] ADDR_OUT_DROPS = 8'h34;
  localparam logic [7:0] ADDR_TAP_VALUE = 8'h38;

  localparam logic [31:0] STATUS_SMP_RESET = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CLAMP = 32'h4;
  localparam logic [31:0] STATUS_DROP = 32'h8;
  localparam logic [31:0] STATUS_IDLE = 32'(N_TAPS) << 8;

  localparam logic [31:0] DELAY_EST_RESET = 32'h00400000;
  localparam logic [31:0] D_MIN = 32'd262144;
  localparam logic [31:0] D_MAX = 32'd133955584;

  // Output beat classes
  localparam logic [1:0] KIND_CASE = 2'd0;
  localparam logic [1:0] KIND_RX = 2'd1;
  localparam logic [1:0] KIND_EITHER = 2'd2;
  localparam logic [1:0] KIND_ANY = 2'd3;

  // Input sources
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_RANDOM = 2;

  // Receiver behaviours
  localparam int READY_HIGH = 0;
  localparam int READY_CASE = 1;
  localparam int READY_SPACED = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_WAIT = 4;

  // CLOCKS
  real smp_period_ns = 0.909;
  real smp_low_ns;
  real smp_high_ns;
  logic clk_smp = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", smp_period_ns)) smp_period_ns = 0.909;
    smp_low_ns = $floor(smp_period_ns * 500.0) / 1000.0;
    smp_high_ns = smp_period_ns - smp_low_ns;
    forever begin
      #(smp_low_ns) clk_smp = 1'b1;
      #(smp_high_ns) clk_smp = 1'b0;
    end
  end

  // The offset keeps the two clocks from sharing edges at the start.
  initial begin
    #3.217;
    forever begin
      #4.0 clk_cfg = 1'b1;
      #4.0 clk_cfg = 1'b0;
    end
  end

  // DUT
  logic rst_smp_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [23:0] rx_tdata = '0;
  logic rx_tvalid = 1'b0;
  logic rx_tready;
  logic [15:0] tx_tdata = '0;
  logic tx_tvalid = 1'b0;
  logic tx_tready;
  logic [23:0] out_tdata;
  logic out_tvalid;
  logic out_tready = 1'b1;
  logic [191:0] pass_in = '0;
  logic [191:0] pass_out;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sic dut (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .rx_tdata(rx_tdata),
    .rx_tvalid(rx_tvalid),
    .rx_tready(rx_tready),
    .tx_tdata(tx_tdata),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERROR LOG
  int errors = 0;
  int mismatches = 0;
  string test_name;
  string case_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string iq(input logic [23:0] value);
    return $sformatf("%06h (I %0d, Q %0d)", value, $signed(value[11:0]), $signed(value[23:12]));
  endfunction

  // CASE FILES
  logic [39:0] writes_mem [0:LIST_DEPTH];
  logic [42:0] stim_mem [0:STIM_DEPTH];
  logic [23:0] expect_mem [0:STIM_DEPTH];
  logic [39:0] final_mem [0:FINAL_DEPTH];
  int writes_count;
  int stim_count;
  int expect_count;
  int final_count;
  int stim_valid_count;
  int stim_origin;
  bit stim_all_ready;

  // A mid-stream case lists its register writes. A write goes out once its line has been streamed, or
  // a given number of clk_cfg cycles after the write before it. A COARSE write has a window of
  // candidate origin lines and a window of beats that depend on the origin. expect.hex holds the
  // beats outside every window, then for each window the beats of each candidate in turn.
  logic [31:0] restart_mem [0:3 + 8 * WRITE_DEPTH];
  bit restart_case = 1'b0;
  int restart_writes;
  int restart_finals;
  int restart_final_sets;
  int write_line [WRITE_DEPTH];
  int write_after [WRITE_DEPTH];     // clk_cfg cycles after the previous write, 0 to wait for the line
  logic [7:0] write_address [WRITE_DEPTH];
  logic [31:0] write_value [WRITE_DEPTH];
  int restart_first_line [WRITE_DEPTH];
  int restart_candidates [WRITE_DEPTH];
  int restart_first_beat [WRITE_DEPTH];
  int restart_beats [WRITE_DEPTH];
  int restart_block [WRITE_DEPTH];     // line in expect.hex of the first candidate's beats
  int restart_matched [WRITE_DEPTH];
  int beat_restart [STIM_DEPTH];     // -1 for a beat outside every window
  int beat_place [STIM_DEPTH];       // line in expect.hex, or place in the window
  logic [23:0] restart_seen [STIM_DEPTH];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    writes_mem[0] = '1;
    stim_mem[0] = '1;
    expect_mem[0] = '1;
    final_mem[0] = '1;
    $readmemh({folder, "writes.hex"}, writes_mem);
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "final.hex"}, final_mem);
    writes_count = int'(writes_mem[0]);
    stim_count = int'(stim_mem[0]);
    expect_count = int'(expect_mem[0]);
    final_count = int'(final_mem[0]);
    if (writes_count > LIST_DEPTH || stim_count > STIM_DEPTH || expect_count > STIM_DEPTH || final_count > FINAL_DEPTH
        || $isunknown(writes_mem[0]) || $isunknown(stim_mem[0]) || $isunknown(expect_mem[0]) || $isunknown(final_mem[0])) begin
      fail($sformatf("case %s cannot be read", name));
      finish_run();
    end

    stim_valid_count = 0;
    stim_all_ready = 1'b1;
    stim_origin = 0;
    for (int line = 1; line <= stim_count; line++) begin
      if (stim_mem[line][41] && stim_origin == 0) stim_origin = line;
      if (stim_mem[line][41]) stim_valid_count++;
      if (!stim_mem[line][42]) stim_all_ready = 1'b0;
    end
    for (int beat = 0; beat < stim_valid_count && beat < STIM_DEPTH; beat++) begin
      beat_restart[beat] = -1;
      beat_place[beat] = beat + 1;
    end
    if (restart_case) begin
      int block;
      int place;
      int windows;
      restart_mem[0] = '1;
      $readmemh({folder, "restart.hex"}, restart_mem);
      restart_writes = int'(restart_mem[1]);
      if ($isunknown(restart_mem[0]) || restart_writes < 1 || restart_writes > WRITE_DEPTH || restart_mem[0] != 32'(3 + 8 * restart_writes)) begin
        fail($sformatf("case %s has no write list", name));
        finish_run();
      end
      restart_finals = int'(restart_mem[2]);
      restart_final_sets = int'(restart_mem[3]);
      block = 1 + stim_valid_count;
      windows = 0;
      for (int write = 0; write < restart_writes; write++) begin
        write_line[write] = int'(restart_mem[4 + 8 * write]);
        write_after[write] = int'(restart_mem[5 + 8 * write]);
        write_address[write] = restart_mem[6 + 8 * write][7:0];
        write_value[write] = restart_mem[7 + 8 * write];
        restart_first_line[write] = int'(restart_mem[8 + 8 * write]);
        restart_candidates[write] = int'(restart_mem[9 + 8 * write]);
        restart_first_beat[write] = int'(restart_mem[10 + 8 * write]);
        restart_beats[write] = restart_candidates[write] > 0 ? int'(restart_mem[11 + 8 * write]) : 0;
        block -= restart_beats[write];
        if (restart_candidates[write] > 0) windows++;
      end
      for (int write = 0; write < restart_writes; write++) begin
        restart_block[write] = block;
        block += restart_candidates[write] * restart_beats[write];
      end
      if (expect_count != block - 1 || final_count != restart_final_sets * restart_finals || restart_finals > LIST_DEPTH
          || (restart_final_sets != 1 && restart_final_sets != restart_candidates[restart_writes - 1]))
        fail($sformatf("case %s: write list does not fit its files", name));
      place = 1;
      for (int beat = 0; beat < stim_valid_count && beat < STIM_DEPTH; beat++) begin
        for (int write = 0; write < restart_writes; write++) begin
          if (beat >= restart_first_beat[write] && beat < restart_first_beat[write] + restart_beats[write]) begin
            beat_restart[beat] = write;
            beat_place[beat] = beat - restart_first_beat[write];
          end
        end
        if (beat_restart[beat] < 0) begin
          beat_place[beat] = place;
          place++;
        end
      end
      $display("case %s: %0d writes in mid-stream, %0d of them with candidate origins", name, restart_writes, windows);
    end else if (stim_valid_count != expect_count) begin
      fail($sformatf("case %s has %0d receive beats and %0d expected beats", name, stim_valid_count, expect_count));
    end
    $display("case %s: %0d writes, %0d cycles, %0d beats, %0d final reads", name, writes_count, stim_count, expect_count, final_count);
  endtask

  // BANK READS
  // A stretch runs from the end of one clk_smp reset to the end of the next. Between two restarts
  // the read side reads every word it passes once and in order, so the read counts of the 32 banks
  // differ by at most the number of restarts in the stretch. The total follows from the cycles in
  // which the read side runs, because D moves by less than 1/8 sample per cycle.
  localparam int BANKS = 32;

  longint unsigned bank_reads_start [string];
  bit bank_stretch_open = 1'b0;
  int bank_stretch_restarts = 0;  // at most this many restarts
  longint unsigned bank_first_beat = 0;
  longint unsigned bank_stretch_end = 0;
  int bank_stretches = 0;
  longint bank_widest_spread = 0;

  function automatic void check_bank_reads(input longint unsigned end_cycle);
    longint unsigned reads [string];
    longint lowest;
    longint highest;
    longint total;
    longint count;
    longint run_cycles;
    longint total_low;
    longint total_high;
    reads = fakeram_256x64_reads::count;
    if (reads.size() != BANKS || bank_reads_start.size() != BANKS) begin
      fail($sformatf("bank reads: %0d macros counted, %0d expected", reads.size(), BANKS));
      return;
    end
    lowest = -1;
    highest = 0;
    total = 0;
    foreach (reads[path]) begin
      if (!bank_reads_start.exists(path)) begin
        fail($sformatf("bank reads: macro %s appeared during the run", path));
        return;
      end
      count = longint'(reads[path] - bank_reads_start[path]);
      total += count;
      if (lowest < 0 || count < lowest) lowest = count;
      if (count > highest) highest = count;
    end
    bank_stretches++;
    if (highest - lowest > bank_widest_spread) bank_widest_spread = highest - lowest;
    if (highest - lowest > longint'(bank_stretch_restarts))
      fail($sformatf("bank reads: %0d to %0d reads per bank, at most %0d restarts in the stretch", lowest, highest,
                     bank_stretch_restarts));
    if (bank_first_beat == 0) begin
      if (total != 0) fail($sformatf("bank reads: %0d reads in a stretch without a restart", total));
      return;
    end
    run_cycles = longint'(end_cycle) - longint'(bank_first_beat);
    total_low = (7 * (run_cycles - 8)) / 32 - bank_stretch_restarts - 1;
    total_high = (9 * (run_cycles + 8)) / 32 + 4 * bank_stretch_restarts + 1;
    if (total < total_low || total > total_high)
      fail($sformatf("bank reads: %0d reads in %0d cycles of the read side, %0d to %0d expected", total, run_cycles, total_low,
                     total_high));
  endfunction

  function automatic void open_bank_stretch();
    bank_reads_start = fakeram_256x64_reads::count;
    bank_stretch_open = 1'b1;
    bank_stretch_restarts = 3;
    bank_first_beat = 0;
  endfunction

  // CYCLE ENGINE
  // Every clk_smp input is driven, and every output sampled, at the falling edge. The values seen there
  // are the ones that the next rising edge takes.
  typedef struct packed {
    logic [23:0] expected;
    logic [23:0] rx;
    logic [1:0] kind;
    logic [31:0] index;
    logic [31:0] sample;
    logic [31:0] cycle;
  } beat_t;

  beat_t pending [$];
  longint unsigned smp_cycle = 0;
  int source = SOURCE_IDLE;
  int ready_mode = READY_HIGH;
  int stim_line = 1;
  int expect_next = 1;
  bit case_done = 1'b0;
  logic [1:0] case_kind = KIND_CASE;
  logic [1:0] random_kind = KIND_RX;
  int rx_percent = 100;
  int tx_percent = 100;
  int burst_length = 0;
  int burst_gap = 0;
  int burst_phase = 0;
  int stall_period = 50;
  int stalls_left = 0;
  int stall_percent = 0;
  int drops_allowed = 0;
  int drops_seen = 0;
  int drops_total = 0;
  int random_beats_left = 0;
  int random_index = 0;
  bit checks_armed = 1'b0;
  bit last_valid = 1'b0;
  int smp_low_run = 0;
  int smp_since_release = 1000;
  bit smp_was_low = 1'b0;
  int first_ready_cycle = 0;
  bit offer_at_release = 1'b0;
  bit latency_fixed_check = 1'b0;
  int latency_reference = -1;
  int latency_min = 1000;
  longint unsigned beats_out = 0;
  longint unsigned beats_in = 0;
  longint unsigned window_beats = 0;
  longint unsigned window_cycles = 0;
  bit window_open = 1'b0;
  bit window_broken = 1'b0;
  logic [31:0] rx_power_model = '0;
  logic [191:0] pass_previous = '0;
  logic [191:0] pass_older = '0;
  int pass_fill = 0;

  function automatic logic [31:0] power_step(input logic [31:0] power, input logic [23:0] sample);
    logic signed [11:0] in_phase;
    logic signed [11:0] quadrature;
    in_phase = sample[11:0];
    quadrature = sample[23:12];
    return power - (power >> 8) + 32'(in_phase * in_phase) + 32'(quadrature * quadrature);
  endfunction

  function automatic int fifo_estimate();
    int count = 0;
    foreach (pending[i]) begin
      if (longint'(pending[i].cycle) + longint'(latency_min) <= longint'(smp_cycle)) count++;
    end
    return count;
  endfunction

  function automatic bit beat_matches(input beat_t beat, input logic [23:0] value);
    case (beat.kind)
      KIND_CASE: return value === beat.expected;
      KIND_RX: return value === beat.rx;
      KIND_EITHER: return value === beat.expected || value === beat.rx;
      default: return !$isunknown(value);
    endcase
  endfunction

  function automatic void take_beat(input logic [23:0] value);
    beat_t beat;
    int latency;
    beats_out++;
    if (window_open) window_beats++;
    if (pending.size() == 0) begin
      fail($sformatf("output beat %s with no receive beat behind it", iq(value)));
      return;
    end
    beat = pending.pop_front();
    if (restart_case && beat.kind == KIND_ANY && int'(beat.index) < stim_valid_count && beat_restart[int'(beat.index)] >= 0)
      restart_seen[int'(beat.index)] = value;
    if (!beat_matches(beat, value) && drops_allowed > 0 && beat.kind != KIND_ANY) begin
      int skip;
      skip = -1;
      for (int i = 0; i < pending.size() && i < drops_allowed && i < 8 && skip < 0; i++) begin
        if (beat_matches(pending[i], value)) skip = i;
      end
      for (int i = 0; i <= skip; i++) begin
        drops_seen++;
        drops_total++;
        drops_allowed--;
        $display("dropped beat %0d (index n = %0d, %s) at cycle %0d", beat.index, beat.sample, iq(beat.kind == KIND_RX ? beat.rx : beat.expected),
                 smp_cycle);
        beat = pending.pop_front();
      end
    end
    if (!beat_matches(beat, value)) begin
      mismatches++;
      fail($sformatf("beat %0d (index n = %0d) at cycle %0d: expected %s, got %s, receive sample %s, kind %0d",
                     beat.index, beat.sample, smp_cycle, iq(beat.expected), iq(value), iq(beat.rx), beat.kind));
    end

    // Once an output shows the receive sample in a change to pass-through, every later one must too.
    if (beat.kind == KIND_EITHER && value !== beat.expected && value === beat.rx) begin
      foreach (pending[i]) begin
        if (pending[i].kind == KIND_EITHER) pending[i].kind = KIND_RX;
      end
      case_kind = (case_kind == KIND_EITHER) ? KIND_RX : case_kind;
    end

    latency = int'(smp_cycle - longint'(beat.cycle));
    if (latency < latency_min) latency_min = latency;
    if (latency_fixed_check) begin
      if (latency_reference < 0) latency_reference = latency;
      else if (latency != latency_reference) fail($sformatf("beat %0d latency %0d cycles, earlier beats %0d", beat.index, latency, latency_reference));
    end
  endfunction

  function automatic logic [191:0] random_bus();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(negedge clk_smp) begin
    bit ready;
    bit accepted;
    logic [42:0] line;
    beat_t beat;

    smp_cycle++;

    // RESET TRACKING
    if (rst_smp_n === 1'b0) begin
      smp_low_run++;
      if (smp_low_run == 1) bank_stretch_end = smp_cycle;
      smp_was_low = 1'b1;
      smp_since_release = 0;
      if (smp_low_run >= 3) checks_armed = 1'b1;
    end else begin
      if (smp_was_low) begin
        pending.delete();
        rx_power_model = '0;
        smp_was_low = 1'b0;
        first_ready_cycle = 0;
        if (bank_stretch_open) check_bank_reads(bank_stretch_end);
        if (checks_armed) open_bank_stretch();
      end
      smp_low_run = 0;
      smp_since_release++;
    end

    // A reset acts within three cycles of its pin, so the fourth falling edge is the first one checked.
    if (checks_armed && smp_low_run >= 4 && (rx_tready !== 1'b0 || tx_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail($sformatf("ready %b/%b or out_tvalid %b high %0d cycles into the clk_smp reset", rx_tready, tx_tready, out_tvalid, smp_low_run));
    if (checks_armed && rst_smp_n === 1'b1 && first_ready_cycle == 0) begin
      if (rx_tready === 1'b1) begin
        first_ready_cycle = smp_since_release;
        $display("ready rose %0d cycles after the clk_smp reset ended", smp_since_release);
        if (smp_since_release < 2) fail("ready rose in the first cycle after the clk_smp reset ended");
      end else if (smp_since_release > 8) begin
        fail("ready still low 8 cycles after the clk_smp reset ended");
        first_ready_cycle = smp_since_release;
      end
    end
    if (checks_armed && rst_smp_n === 1'b1 && first_ready_cycle != 0 && (rx_tready !== 1'b1 || tx_tready !== 1'b1))
      fail($sformatf("ready %b/%b low out of reset", rx_tready, tx_tready));

    // RECEIVER
    case (ready_mode)
      READY_CASE: ready = (source == SOURCE_CASE) ? stim_mem[stim_line][42] : 1'b1;
      READY_SPACED: ready = !(stalls_left > 0 && smp_cycle % longint'(stall_period) == 0);
      READY_RANDOM: ready = !($urandom_range(99, 0) < stall_percent && fifo_estimate() <= 4);
      READY_WAIT: ready = last_valid;
      default: ready = 1'b1;
    endcase
    if (ready_mode == READY_SPACED && !ready) begin
      stalls_left--;
      $display("one-cycle stall at cycle %0d, %0d left", smp_cycle, stalls_left);
    end
    last_valid = out_tvalid === 1'b1;
    out_tready = ready;
    if (checks_armed && out_tvalid === 1'b1 && ready) take_beat(out_tdata);
    if (checks_armed && rst_smp_n === 1'b1 && $isunknown(out_tvalid)) fail("out_tvalid unknown out of reset");

    // SOURCES
    rx_tvalid = 1'b0;
    tx_tvalid = 1'b0;
    rx_tdata = 24'($urandom);
    tx_tdata = 16'($urandom);
    case (source)
      SOURCE_CASE: begin
        line = stim_mem[stim_line];
        rx_tvalid = line[41];
        rx_tdata = line[40:17];
        tx_tvalid = line[16];
        tx_tdata = line[15:0];
      end
      SOURCE_RANDOM: begin
        if (burst_length > 0) begin
          rx_tvalid = burst_phase < burst_length;
          burst_phase = (burst_phase + 1) % (burst_length + burst_gap);
        end else begin
          rx_tvalid = $urandom_range(99, 0) < rx_percent;
        end
        tx_tvalid = $urandom_range(99, 0) < tx_percent;
        if (random_beats_left == 0) rx_tvalid = 1'b0;
      end
      default: begin
        if (offer_at_release && rst_smp_n === 1'b1 && smp_since_release == 1) begin
          rx_tvalid = 1'b1;
          offer_at_release = 1'b0;
        end
      end
    endcase

    accepted = rx_tvalid && rx_tready === 1'b1;
    if (rx_tvalid && rx_tready !== 1'b1) begin
      if (source == SOURCE_CASE && rst_smp_n === 1'b1 && smp_since_release > 8)
        fail($sformatf("case beat at line %0d refused with rx_tready %b", stim_line, rx_tready));
    end
    if (accepted) begin
      beats_in++;
      if (bank_first_beat == 0) bank_first_beat = smp_cycle;
      rx_power_model = power_step(rx_power_model, rx_tdata);
      beat.rx = rx_tdata;
      beat.cycle = 32'(smp_cycle);
      if (source == SOURCE_CASE) begin
        if (expect_next <= stim_valid_count && expect_next <= STIM_DEPTH && beat_restart[expect_next - 1] < 0) begin
          beat.expected = expect_mem[beat_place[expect_next - 1]];
          beat.kind = case_kind;
        end else begin
          beat.expected = 'x;
          beat.kind = KIND_ANY;
        end
        beat.index = 32'(expect_next - 1);
        beat.sample = 32'(stim_line - stim_origin);
        expect_next++;
      end else if (source == SOURCE_RANDOM) begin
        beat.expected = rx_tdata;
        beat.kind = random_kind;
        beat.index = 32'(random_index);
        beat.sample = 32'(random_index);
        random_index++;
        random_beats_left--;
      end else begin
        beat.expected = rx_tdata;
        beat.kind = KIND_RX;
        beat.index = 32'hFFFFFFFF;
        beat.sample = 32'hFFFFFFFF;
        fail($sformatf("beat accepted %0d cycles after the clk_smp reset ended", smp_since_release));
      end
      pending.push_back(beat);
    end
    if (window_open) begin
      window_cycles++;
      if (!accepted) window_broken = 1'b1;
    end
    if (source == SOURCE_CASE) begin
      stim_line++;
      if (stim_line > stim_count) begin
        source = SOURCE_IDLE;
        case_done = 1'b1;
      end
    end

    // PASS-THROUGH BUS
    if (pass_fill >= 3 && pass_out !== pass_older)
      fail($sformatf("pass_out %h, expected %h", pass_out[31:0], pass_older[31:0]));
    pass_fill++;
    pass_older = pass_previous;
    pass_previous = random_bus();
    pass_in = pass_previous;
  end

  // CONFIGURATION ENGINE
  int cfg_low_run = 0;
  int cfg_since_release = 1000;
  bit cfg_armed = 1'b0;
  bit cfg_held = 1'b0;

  always @(negedge clk_cfg) begin
    if (rst_cfg_n === 1'b0) begin
      cfg_low_run++;
      if (cfg_low_run == 1) bank_stretch_restarts++;
      cfg_since_release = 0;
      if (cfg_low_run >= 3) cfg_armed = 1'b1;
    end else begin
      cfg_low_run = 0;
      cfg_since_release++;
    end
    if (cfg_armed && cfg_low_run >= 4 && cfg_ack !== 1'b0) fail("cfg_ack high during the clk_cfg reset");
  end

  // A request is presented at a falling edge. Its acknowledge shows at the next falling edge, or one
  // later when it was presented in the cycle of the previous acknowledge.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            input bit keep = 1'b0);
    int waited;
    bit at_once;
    at_once = cfg_held;
    if (write && address == ADDR_COARSE) bank_stretch_restarts++;
    if (!cfg_held) @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'($urandom);
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 40);
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for the %s of 0x%02h", write ? "write" : "read", address));
      finish_run();
    end
    if (cfg_since_release > 8 && waited != (at_once ? 2 : 1))
      fail($sformatf("cfg_ack came %0d cycles after the request to 0x%02h", waited, address));
    if (write && cfg_rdata !== '0) fail($sformatf("cfg_rdata %h on a write acknowledge", cfg_rdata));
    cfg_held = keep;
    if (!keep) cfg_req = 1'b0;
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data, input bit keep = 1'b0);
    logic [31:0] ignored;
    cfg_access(1'b1, address, data, ignored, keep);
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data, input bit keep = 1'b0);
    cfg_access(1'b0, address, '0, data, keep);
  endtask

  task automatic cfg_expect(input logic [7:0] address, input logic [31:0] expected, input string what, input bit keep = 1'b0);
    logic [31:0] data;
    cfg_read(address, data, keep);
    if (data !== expected) fail($sformatf("%s: register 0x%02h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic cfg_expect_masked(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                   input string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register 0x%02h read %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int reads = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      reads++;
    end while ((status & (STATUS_BUSY | STATUS_SMP_RESET)) != 0 && reads < 3000);
    if ((status & (STATUS_BUSY | STATUS_SMP_RESET)) != 0) begin
      fail($sformatf("%s: STATUS still %h after %0d reads", what, status, reads));
      finish_run();
    end
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic smp_cycles(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // RESETS
  // Each reset is asserted and released away from both clock edges, since the pins are asynchronous.
  task automatic reset_both();
    @(posedge clk_smp);
    source = SOURCE_IDLE;
    #0.2;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_held = 1'b0;
    wait_ns(80.0);
    #0.31;
    rst_cfg_n = 1'b1;
    wait_ns(3.0);
    #0.13;
    rst_smp_n = 1'b1;
    expect_next = 1;
    random_index = 0;
    drops_seen = 0;
  endtask

  task automatic smp_reset_assert();
    @(posedge clk_smp);
    #(smp_period_ns * 0.37);
    rst_smp_n = 1'b0;
  endtask

  task automatic smp_reset_release();
    @(posedge clk_smp);
    #(smp_period_ns * 0.61);
    rst_smp_n = 1'b1;
  endtask

  // CASE RUN
  task automatic apply_writes(input bit one_by_one = 1'b0);
    for (int entry = 1; entry <= writes_count; entry++) begin
      cfg_write(writes_mem[entry][39:32], writes_mem[entry][31:0]);
      if (one_by_one) wait_idle("write");
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      ADDR_CTRL: return 32'h0000000F;
      ADDR_STEP: return 32'h0000000F;
      ADDR_DLL_GAIN: return 32'hFFFF0F0F;
      ADDR_FLL_GAIN: return 32'h00000F0F;
      ADDR_COARSE: return 32'h00007FFF;
      ADDR_FREQ_INIT: return 32'h00FFFFFF;
      ADDR_TAP_SEL: return 32'h0000001F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] written_value(input logic [7:0] address, input logic [31:0] otherwise);
    logic [31:0] value = otherwise;
    for (int entry = 1; entry <= writes_count; entry++) begin
      if (writes_mem[entry][39:32] == address) value = writes_mem[entry][31:0];
    end
    return value;
  endfunction

  task automatic start_case();
    @(posedge clk_smp);
    stim_line = 1;
    expect_next = 1;
    case_kind = KIND_CASE;
    case_done = 1'b0;
    ready_mode = READY_CASE;
    source = SOURCE_CASE;
  endtask

  task automatic wait_case_lines(input int lines);
    int guard = 0;
    while (!case_done && stim_line <= lines && guard < STIM_DEPTH + 10) begin
      @(posedge clk_smp);
      guard++;
    end
  endtask

  task automatic drain(input string what);
    int guard = 0;
    while (!case_done) @(posedge clk_smp);
    @(posedge clk_smp);
    ready_mode = READY_HIGH;
    while (pending.size() != 0 && guard < 2000) begin
      @(posedge clk_smp);
      guard++;
    end
    if (pending.size() != 0) fail($sformatf("%s: %0d output beats missing, next is beat %0d", what, pending.size(), pending[0].index));
    pending.delete();
    smp_cycles(20);
  endtask

  // Final reads with TAP_SEL markers, then a check that TAP_VALUE follows TAP_SEL only once BUSY falls.
  task automatic check_final(input string what, input bit skip_power = 1'b0);
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    int tap_first = -1;
    logic [31:0] tap_first_value;
    int tap_second = -1;
    logic [31:0] tap_second_value;
    int selected = 0;

    wait_ns(2000.0);
    for (int entry = 1; entry <= final_count; entry++) begin
      address = final_mem[entry][39:32];
      expected = final_mem[entry][31:0];
      if (address == ADDR_TAP_SEL) begin
        cfg_write(ADDR_TAP_SEL, expected);
        wait_idle("TAP_SEL");
        selected = int'(expected);
      end else if (skip_power && (address == ADDR_ERR_POWER || address == ADDR_RX_POWER)) begin
        $display("%s: register 0x%02h not compared, the clk_smp side was not reset", what, address);
      end else begin
        cfg_read(address, data);
        if (data !== expected) fail($sformatf("%s: final register 0x%02h read %h, expected %h", what, address, data, expected));
        if (address == ADDR_TAP_VALUE) begin
          if (tap_first < 0) begin
            tap_first = selected;
            tap_first_value = expected;
          end else if (tap_second < 0 && expected != tap_first_value) begin
            tap_second = selected;
            tap_second_value = expected;
          end
        end
      end
    end

    if (tap_second >= 0) begin
      cfg_write(ADDR_TAP_SEL, 32'(tap_first));
      wait_idle("TAP_SEL");
      cfg_expect(ADDR_TAP_VALUE, tap_first_value, "TAP_VALUE before a TAP_SEL change");
      cfg_write(ADDR_TAP_SEL, 32'(tap_second), 1'b1);
      cfg_read(ADDR_TAP_VALUE, data);
      if (data !== tap_first_value && data !== tap_second_value)
        fail($sformatf("TAP_VALUE read %h right after a TAP_SEL change, neither %h nor %h", data, tap_first_value, tap_second_value));
      wait_idle("TAP_SEL");
      cfg_expect(ADDR_TAP_VALUE, tap_second_value, "TAP_VALUE after BUSY fell");
      $display("%s: TAP_VALUE follows TAP_SEL (tap %0d, then tap %0d)", what, tap_first, tap_second);

      // Restart with DLL steps in flight. TAP_SEL starts a bundle, so CTRL and COARSE travel together
      // in the next one. Steps of indices before the origin must not move the loaded delay.
      cfg_read(ADDR_CTRL, data);
      if (data[2]) begin
        start_random(600, 100, 100, KIND_ANY);
        smp_cycles(200);
        cfg_write(ADDR_TAP_SEL, 32'(tap_second), 1'b1);
        cfg_write(ADDR_CTRL, data & 32'h1, 1'b1);
        cfg_write(ADDR_COARSE, 32'd2000);
        finish_random();
        wait_idle("restart with DLL steps in flight");
        wait_ns(1000.0);
        cfg_expect(ADDR_DELAY_EST, 32'd2000 * 4096, "DELAY_EST after a restart with DLL steps in flight");
        $display("%s: restart with DLL steps in flight checked", what);
      end

      // Tap clear with the adaptation off
      cfg_write(ADDR_CTRL, 32'h10);
      wait_idle("TAP_CLEAR");
      cfg_expect(ADDR_TAP_VALUE, 32'h0, "TAP_VALUE after a tap clear");
      cfg_write(ADDR_TAP_SEL, 32'(tap_first));
      wait_idle("TAP_SEL");
      cfg_expect(ADDR_TAP_VALUE, 32'h0, "TAP_VALUE after a tap clear");
      cfg_expect(ADDR_CTRL, 32'h0, "CTRL after a tap clear");
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    latency_fixed_check = stim_all_ready;
    latency_reference = -1;
    reset_both();
    apply_writes();
    wait_idle("case writes");
    start_case();
    drain(name);
    check_final(name);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
  endtask

  // The COARSE write goes out once its line has been streamed. After the drain, exactly one candidate
  // origin must match every beat from the first candidate line on, and its final reads are checked.
  task automatic run_restart(input string name);
    int matched;
    int matching;
    int closest;
    int closest_misses;
    int misses;
    int lead;
    int lead_min;
    int lead_max;
    int checked;
    restart_case = 1'b1;
    load_case(name);
    latency_fixed_check = stim_all_ready;
    latency_reference = -1;
    reset_both();
    apply_writes();
    wait_idle("case writes");
    foreach (restart_seen[i]) restart_seen[i] = 'x;
    start_case();

    // A write timed from the one before is presented exactly that many clk_cfg cycles after it,
    // and cfg_access returns one cycle after presenting.
    for (int write = 0; write < restart_writes; write++) begin
      if (write_after[write] == 0) begin
        wait_case_lines(write_line[write]);
      end else begin
        repeat (write_after[write] - 2) @(negedge clk_cfg);
      end
      cfg_write(write_address[write], write_value[write]);
    end
    drain(name);

    lead_min = STIM_DEPTH;
    lead_max = -STIM_DEPTH;
    checked = 0;
    for (int write = 0; write < restart_writes; write++) begin
      if (restart_candidates[write] == 0) continue;
      matched = -1;
      matching = 0;
      closest = 0;
      closest_misses = restart_beats[write] + 1;
      for (int candidate = 0; candidate < restart_candidates[write]; candidate++) begin
        misses = 0;
        for (int place = 0; place < restart_beats[write]; place++) begin
          if (restart_seen[restart_first_beat[write] + place] !== expect_mem[restart_block[write] + candidate * restart_beats[write] + place])
            misses++;
        end
        if (misses == 0) begin
          matching++;
          matched = candidate;
        end
        if (misses < closest_misses) begin
          closest = candidate;
          closest_misses = misses;
        end
      end
      if (matching != 1) begin
        fail($sformatf("%s: %0d candidate origins match the %0d beats of the window after write %0d, one expected", name, matching,
                       restart_beats[write], write));
        for (int place = 0; place < restart_beats[write]; place++) begin
          if (restart_seen[restart_first_beat[write] + place] !== expect_mem[restart_block[write] + closest * restart_beats[write] + place]) begin
            fail($sformatf("%s: closest candidate, origin at line %0d, misses %0d beats, first beat %0d: expected %s, got %s", name,
                           restart_first_line[write] + closest, closest_misses, restart_first_beat[write] + place,
                           iq(expect_mem[restart_block[write] + closest * restart_beats[write] + place]),
                           iq(restart_seen[restart_first_beat[write] + place])));
            break;
          end
        end
        matched = closest;
      end
      restart_matched[write] = matched;
      lead = restart_first_line[write] + matched - write_line[write];
      if (lead < lead_min) lead_min = lead;
      if (lead > lead_max) lead_max = lead;
      checked++;
    end
    $display("%s: %0d restart origins matched, %0d to %0d lines after the lines of their writes", name, checked, lead_min, lead_max);

    if (restart_final_sets > 1) begin
      matched = restart_matched[restart_writes - 1];
      for (int entry = 1; entry <= restart_finals; entry++) final_mem[entry] = final_mem[matched * restart_finals + entry];
    end
    final_count = restart_finals;
    restart_case = 1'b0;
    check_final(name);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
  endtask

  // PASS-THROUGH TRAFFIC
  task automatic start_random(input int beats, input int rx_chance, input int tx_chance, input logic [1:0] kind = KIND_RX);
    @(posedge clk_smp);
    random_beats_left = beats;
    rx_percent = rx_chance;
    tx_percent = tx_chance;
    random_kind = kind;
    source = SOURCE_RANDOM;
  endtask

  task automatic finish_random();
    int guard = 0;
    while (random_beats_left > 0 && guard < 400000) begin
      @(posedge clk_smp);
      guard++;
    end
    source = SOURCE_IDLE;
    burst_length = 0;
    guard = 0;
    while (pending.size() != 0 && guard < 3000) begin
      @(posedge clk_smp);
      guard++;
    end
    if (pending.size() != 0) fail($sformatf("pass-through traffic: %0d beats missing", pending.size()));
    ready_mode = READY_HIGH;
    smp_cycles(10);
  endtask

  task automatic random_traffic(input int beats, input int rx_chance, input int tx_chance, input logic [1:0] kind = KIND_RX);
    start_random(beats, rx_chance, tx_chance, kind);
    finish_random();
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    load_case(case_name);
    reset_both();
    apply_writes();
    wait_idle("case writes");
    latency_fixed_check = stim_all_ready;
    latency_reference = -1;
    start_case();
    while (pending.size() == 0 && !case_done) @(posedge clk_smp);
    smp_cycles(200);
    window_open = 1'b1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    while (!case_done) begin
      @(posedge clk_smp);
      if (stim_line > stim_count - 2) window_open = 1'b0;
    end
    window_open = 1'b0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    rate = window_cycles > 0 ? real'(window_beats) / real'(window_cycles) : 0.0;
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (window_broken) fail("the workload's input was not continuous in the window");
    if (rate < 0.9999) fail($sformatf("sustained rate %0.4f samples per cycle, one required", rate));
    drain(case_name);
    latency_fixed_check = 1'b0;
    check_final(case_name);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
  endtask

  task automatic test_case_plain();
    run_case(case_name);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0] unmapped [10] = '{8'h01, 8'h02, 8'h03, 8'h1C, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC, 8'h13};
    logic [7:0] read_only [7] = '{ADDR_DELAY_EST, ADDR_FREQ_EST, ADDR_ERR_POWER, ADDR_RX_POWER, ADDR_OUT_DROPS, ADDR_TAP_VALUE, 8'h1C};
    logic [7:0] rw_address [7] = '{ADDR_CTRL, ADDR_STEP, ADDR_DLL_GAIN, ADDR_FLL_GAIN, ADDR_COARSE, ADDR_FREQ_INIT, ADDR_TAP_SEL};
    logic [31:0] rw_mask [7] = '{32'h0000000F, 32'h0000000F, 32'hFFFF0F0F, 32'h00000F0F, 32'h00007FFF, 32'h00FFFFFF, 32'h0000001F};
    logic [31:0] rw_reset [7] = '{32'h0, 32'h4, 32'h0, 32'h0, 32'h400, 32'h0, 32'h0};
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'h5A5A5A5A, 32'hA5A5A5A5, 32'h00000000};

    // First access after both resets
    @(posedge clk_smp);
    #0.2;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_ns(80.0);
    @(negedge clk_cfg);
    #1.3;
    rst_cfg_n = 1'b1;
    rst_smp_n = 1'b1;
    cfg_read(ADDR_STATUS, data);
    if ((data & (32'h1F00 | STATUS_BUSY)) !== (STATUS_IDLE | STATUS_BUSY))
      fail($sformatf("first STATUS read after both resets %h, BUSY and N_TAPS expected", data));
    wait_idle("reset values");

    // Reset values
    foreach (rw_address[i]) cfg_expect(rw_address[i], rw_reset[i], "reset value");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after reset");
    cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, "DELAY_EST after reset");
    cfg_expect(ADDR_FREQ_EST, 32'h0, "FREQ_EST after reset");
    cfg_expect(ADDR_ERR_POWER, 32'h0, "ERR_POWER after reset");
    cfg_expect(ADDR_RX_POWER, 32'h0, "RX_POWER after reset");
    cfg_expect(ADDR_OUT_DROPS, 32'h0, "OUT_DROPS after reset");
    cfg_expect(ADDR_TAP_VALUE, 32'h0, "TAP_VALUE after reset");

    // Unmapped and read-only addresses
    foreach (unmapped[i]) cfg_expect(unmapped[i], 32'h0, "unmapped read");
    foreach (unmapped[i]) cfg_write(unmapped[i], 32'hFFFFFFFF);
    foreach (read_only[i]) cfg_write(read_only[i], 32'hFFFFFFFF);
    wait_idle("ignored writes");
    foreach (rw_address[i]) cfg_expect(rw_address[i], rw_reset[i], "after ignored writes");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after ignored writes");
    cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, "DELAY_EST after ignored writes");
    cfg_expect(ADDR_FREQ_EST, 32'h0, "FREQ_EST after ignored writes");

    // Read and write, back to back
    foreach (patterns[p]) begin
      foreach (rw_address[i]) begin
        cfg_write(rw_address[i], patterns[p], 1'b1);
        cfg_expect(rw_address[i], patterns[p] & rw_mask[i], "read back", 1'b1);
      end
      cfg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_BUSY, "BUSY right after writes", 1'b1);
      cfg_expect(ADDR_CTRL, patterns[p] & 32'hF, "CTRL back to back");
      wait_idle("pattern writes");
    end
    foreach (rw_address[i]) begin
      data = $urandom & rw_mask[i];
      cfg_write(rw_address[i], data | ~rw_mask[i], 1'b1);
      cfg_expect(rw_address[i], data, "random read back", 1'b1);
    end
    cfg_read(ADDR_STATUS, data);
    foreach (rw_address[i]) cfg_write(rw_address[i], rw_reset[i]);
    wait_idle("defaults again");
    cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
    wait_idle("STATUS write");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after writing ones");
    for (int tap = N_TAPS; tap < 32; tap += 5) begin
      cfg_write(ADDR_TAP_SEL, 32'(tap));
      wait_idle("TAP_SEL");
      cfg_expect(ADDR_TAP_VALUE, 32'h0, "TAP_VALUE of a tap that does not exist");
    end
    cfg_write(ADDR_TAP_SEL, 32'h0);

    // Coarse delay loads and clamps
    check_coarse(32'd1000, 32'd1000 * 4096, 1'b0);
    check_coarse(32'd0, D_MIN, 1'b1);
    cfg_write(ADDR_STATUS, STATUS_CLAMP);
    wait_idle("CLAMP clear");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "CLAMP cleared by writing one");
    check_coarse(32'd64, D_MIN, 1'b0);
    check_coarse(32'd32704, D_MAX, 1'b0);
    check_coarse(32'd32705, D_MAX, 1'b1);
    check_coarse(32'd1024, 32'd1024 * 4096, 1'b1);
    cfg_write(ADDR_STATUS, STATUS_DROP);
    wait_idle("flag clear");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "CLAMP cleared by writing one to DROP");
    check_coarse(32'h7FFF, D_MAX, 1'b1);
    cfg_write(ADDR_STATUS, STATUS_CLAMP);

    // Two COARSE writes while a bundle is in flight give one restart with the later value
    cfg_write(ADDR_COARSE, 32'd3000, 1'b1);
    cfg_write(ADDR_COARSE, 32'd777);
    wait_idle("two COARSE writes");
    random_traffic(1, 100, 0);
    wait_ns(1000.0);
    cfg_expect(ADDR_DELAY_EST, 32'd777 * 4096, "DELAY_EST after two COARSE writes");
    cfg_expect(ADDR_COARSE, 32'd777, "COARSE after two writes");

    // Initial frequency and measurements, with the taps at zero
    cfg_write(ADDR_FREQ_INIT, 32'h00A5C3E1);
    cfg_write(ADDR_COARSE, 32'd200);
    wait_idle("FREQ_INIT");
    cfg_expect(ADDR_FREQ_EST, 32'h00A5C3E1, "FREQ_EST follows FREQ_INIT with the loop off");
    random_traffic(300, 70, 80);
    cfg_write(ADDR_CTRL, 32'h1);
    wait_idle("CANCEL_EN");
    random_traffic(200, 90, 90);
    wait_ns(2000.0);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER of pass-through traffic");
    cfg_expect(ADDR_ERR_POWER, rx_power_model, "ERR_POWER equals RX_POWER with zero taps");
    cfg_expect(ADDR_FREQ_EST, 32'h00A5C3E1, "FREQ_EST after traffic with the loop off");
    cfg_expect(ADDR_DELAY_EST, 32'd200 * 4096, "DELAY_EST after traffic with the loop off");
    cfg_expect(ADDR_OUT_DROPS, 32'h0, "OUT_DROPS");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after traffic");

    // clk_smp reset with the stream idle, so that no loop step is in flight. D returns to its reset value
    // and holds it until a receive beat fires the restart.
    smp_reset_assert();
    smp_cycles(6);
    smp_reset_release();
    wait_idle("clk_smp reset with the stream idle");
    smp_cycles(200);
    cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, "DELAY_EST after a clk_smp reset with the stream idle");
    cfg_expect(ADDR_RX_POWER, 32'h0, "RX_POWER after a clk_smp reset with the stream idle");

    // Three clk_smp resets shorter than a clk_cfg cycle, a third of that cycle apart, so that at least
    // one is over before clk_cfg samples it. The request level that each leaves set must still start
    // the resend. STATUS shows the level only after its synchronizer, so the wait for the resend starts
    // four clk_cfg cycles later, and a beat after it must restart on the written COARSE.
    for (int phase = 0; phase < 3; phase++) begin
      @(posedge clk_cfg);
      #(0.3 + 2.67 * phase);
      smp_reset_assert();
      smp_cycles(2);
      smp_reset_release();
      repeat (4) @(posedge clk_cfg);
      wait_idle("short clk_smp reset");
      random_traffic(1, 100, 0);
      wait_ns(1000.0);
      cfg_expect(ADDR_DELAY_EST, 32'd200 * 4096, "DELAY_EST after a short clk_smp reset");
      cfg_expect(ADDR_FREQ_EST, 32'h00A5C3E1, "FREQ_EST after a short clk_smp reset");
    end

    // The case's own writes and reads, with traffic for the taps
    run_case(case_name);
  endtask

  task automatic check_coarse(input logic [31:0] coarse, input logic [31:0] delay, input bit clamp);
    logic [31:0] status;
    cfg_write(ADDR_COARSE, coarse);
    wait_idle("COARSE");
    random_traffic(1, 100, 0);
    wait_ns(1000.0);
    cfg_expect(ADDR_DELAY_EST, delay, $sformatf("DELAY_EST after COARSE %0d", coarse));
    cfg_read(ADDR_STATUS, status);
    if (clamp && (status & STATUS_CLAMP) == 0) fail($sformatf("STATUS %h, CLAMP not set by COARSE %0d", status, coarse));
    if (!clamp && (status & STATUS_CLAMP) != 0) fail($sformatf("STATUS %h, CLAMP set after COARSE %0d", status, coarse));
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    reset_both();
    wait_idle("reset values");

    // The flag clear acts once, so the drop below must still show.
    cfg_write(ADDR_STATUS, STATUS_CLAMP | STATUS_DROP);
    wait_idle("flag clear");
    smp_cycles(20);

    // Eight widely spaced stalls at full rate pass, the ninth drops one beat
    drops_allowed = 0;
    start_random(900, 100, 100);
    while (beats_out == 0) @(posedge clk_smp);
    smp_cycles(5);
    @(posedge clk_smp);
    stall_period = 47;
    stalls_left = 8;
    ready_mode = READY_SPACED;
    while (stalls_left > 0) @(posedge clk_smp);
    smp_cycles(30);
    if (drops_seen != 0) fail($sformatf("%0d beats dropped within eight spaced stalls", drops_seen));
    @(posedge clk_smp);
    drops_allowed = 1;
    stalls_left = 1;
    while (stalls_left > 0) @(posedge clk_smp);
    smp_cycles(30);
    finish_random();
    if (drops_seen != 1) fail($sformatf("%0d beats dropped after nine spaced stalls, one expected", drops_seen));
    drops_allowed = 0;
    wait_ns(2000.0);
    cfg_expect(ADDR_OUT_DROPS, 32'd1, "OUT_DROPS after the ninth stall");
    cfg_expect(ADDR_STATUS, STATUS_IDLE | STATUS_DROP, "STATUS.DROP after the ninth stall");
    cfg_write(ADDR_STATUS, STATUS_DROP);
    wait_idle("flag clear");
    cfg_expect(ADDR_OUT_DROPS, 32'd0, "OUT_DROPS after the flag clear");
    cfg_expect(ADDR_STATUS, STATUS_IDLE, "STATUS after the flag clear");

    // Stalls again after a receive gap, the budget is back to eight
    start_random(900, 100, 100);
    while (pending.size() == 0) @(posedge clk_smp);
    smp_cycles(40);
    @(posedge clk_smp);
    stalls_left = 8;
    ready_mode = READY_SPACED;
    finish_random();
    if (drops_seen != 1) fail("a beat dropped within eight stalls after a receive gap");

    // Random stalls with receive gaps, kept within the budget
    @(posedge clk_smp);
    stall_percent = 30;
    ready_mode = READY_RANDOM;
    random_traffic(1500, 75, 60);

    // A receiver that waits for TVALID before raising TREADY
    @(posedge clk_smp);
    burst_length = 17;
    burst_gap = 3;
    burst_phase = 0;
    ready_mode = READY_WAIT;
    random_traffic(600, 100, 100);
    wait_ns(2000.0);
    cfg_expect(ADDR_OUT_DROPS, 32'd0, "OUT_DROPS after stalls within the budget");
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER after the stall traffic");

    // The case's own receiver pattern, drops counted against the model's count
    load_case(case_name);
    reset_both();
    apply_writes();
    wait_idle("case writes");
    drops_seen = 0;
    drops_allowed = 64;
    start_case();
    drain(case_name);
    drops_allowed = 0;
    wait_ns(2000.0);
    cfg_read(ADDR_OUT_DROPS, data);
    if (data != 32'(drops_seen)) fail($sformatf("OUT_DROPS %0d, but %0d beats were missing", data, drops_seen));
    check_final(case_name);
  endtask

  task automatic reset_smp_round(input string what, input int lines, input bit with_writes, input bit first_beats);
    logic [31:0] data;
    start_case();
    wait_case_lines(lines);
    smp_reset_assert();
    smp_cycles(5);
    @(posedge clk_smp);
    source = SOURCE_IDLE;

    // Accesses with rst_smp_n held
    wait_ns(40.0);
    cfg_read(ADDR_STATUS, data);
    if ((data & STATUS_SMP_RESET) == 0) fail($sformatf("%s: STATUS %h in the clk_smp reset, SMP_RESET expected", what, data));
    if (with_writes) begin
      apply_writes();
      for (int entry = 1; entry <= writes_count; entry++) begin
        if (writes_mem[entry][39:32] != ADDR_STATUS && writes_mem[entry][39:32] != ADDR_CTRL)
          cfg_expect(writes_mem[entry][39:32], written_value(writes_mem[entry][39:32], 0) & register_mask(writes_mem[entry][39:32]),
                     {what, ": read in the clk_smp reset"});
      end
    end
    cfg_expect_masked(ADDR_STATUS, STATUS_SMP_RESET | STATUS_BUSY, STATUS_SMP_RESET | STATUS_BUSY, {what, ": STATUS in the clk_smp reset"});

    // Access in the first cycle after the end. With first_beats the receive stream offers beats from the
    // release on, and those from the first ready cycle pass through unchanged because the taps are clear.
    @(posedge clk_smp);
    if (first_beats) begin
      random_beats_left = 12;
      rx_percent = 100;
      tx_percent = 0;
      random_kind = KIND_RX;
      source = SOURCE_RANDOM;
    end else begin
      offer_at_release = 1'b1;
    end
    smp_reset_release();
    @(negedge clk_cfg);
    if (with_writes) cfg_write(ADDR_TAP_SEL, 32'h0);
    else cfg_expect_masked(ADDR_STATUS, STATUS_SMP_RESET, STATUS_SMP_RESET, {what, ": STATUS right after the clk_smp reset"});
    if (first_beats) begin
      while (random_beats_left > 0) @(posedge clk_smp);
      source = SOURCE_IDLE;
      smp_cycles(100);
      if (pending.size() != 0) fail($sformatf("%s: beats after the clk_smp reset missing", what));
      cfg_write(ADDR_COARSE, written_value(ADDR_COARSE, 32'h400));
    end
    wait_idle({what, ": after the clk_smp reset"});
  endtask

  task automatic test_reset_smp();
    load_case(case_name);
    reset_both();
    apply_writes(1'b1);
    // Transfers so far: the resend after the reset and one per write. Make the count even.
    if ((writes_count + 1) % 2 != 0) begin
      cfg_write(ADDR_TAP_SEL, 32'h0);
      wait_idle("parity write");
    end
    reset_smp_round("reset after an even count", stim_count / 2, 1'b1, 1'b1);
    reset_smp_round("reset after one more transfer", stim_count / 3, 1'b0, 1'b1);
    cfg_write(ADDR_TAP_SEL, 32'h0);
    wait_idle("parity write");
    reset_smp_round("reset after two more transfers", stim_count / 4, 1'b0, 1'b0);
    wait_ns(1000.0);
    cfg_expect(ADDR_DELAY_EST, DELAY_EST_RESET, "DELAY_EST after the clk_smp reset, before a restart");
    start_case();
    drain(case_name);
    check_final(case_name);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
    reset_smp_stale("reset_fill");
  endtask

  // More than a whole delay line of random transmit samples, so that every word of the macros holds
  // old data, then a clk_smp reset in mid-traffic. The case reads thousands of samples behind its
  // origin while its taps adapt, and every sample from before the reset must count as 0 there.
  task automatic reset_smp_stale(input string name);
    int fill;
    load_case(name);
    cfg_write(ADDR_CTRL, 32'h0);
    wait_idle("pass-through before the fill");
    fill = BANKS * 1024 + 1000;
    start_random(fill + 1000, 100, 100);
    while (random_beats_left > 1000) @(posedge clk_smp);
    smp_reset_assert();
    smp_cycles(5);
    @(posedge clk_smp);
    source = SOURCE_IDLE;
    random_beats_left = 0;
    smp_reset_release();
    wait_idle({name, ": after the clk_smp reset"});
    $display("%s: %0d transmit samples streamed before the clk_smp reset", name, fill);

    apply_writes();
    wait_idle("case writes");
    start_case();
    $display("%s: first line %0d cycles after the clk_smp reset", name, smp_since_release);
    drain(name);
    check_final(name);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;
    int waited;
    int flush;
    load_case(case_name);
    reset_both();
    apply_writes();
    wait_idle("case writes");
    start_case();
    wait_case_lines(stim_count / 2);

    // Reset in mid-traffic with a read request raised in it and held across its end
    @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b0;
    @(posedge clk_smp);
    case_kind = KIND_EITHER;
    repeat (4) @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = ADDR_STATUS;
    wait_ns(64.0);
    @(posedge clk_cfg);
    #2.9;
    rst_cfg_n = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 20);
    data = cfg_rdata;
    cfg_req = 1'b0;
    $display("request held across the clk_cfg reset taken %0d cycles after it ended", waited);
    if (cfg_ack !== 1'b1) fail("request held across the clk_cfg reset never taken");
    else if ((data & (32'h1F00 | STATUS_BUSY)) !== (STATUS_IDLE | STATUS_BUSY))
      fail($sformatf("first STATUS read after the clk_cfg reset %h, BUSY and N_TAPS expected", data));
    wait_idle("reset values taken");
    @(posedge clk_smp);
    case_kind = KIND_RX;
    cfg_expect(ADDR_CTRL, 32'h0, "CTRL after the clk_cfg reset");
    cfg_expect(ADDR_STEP, 32'h4, "STEP after the clk_cfg reset");
    cfg_expect(ADDR_COARSE, 32'h400, "COARSE after the clk_cfg reset");
    cfg_expect(ADDR_FREQ_INIT, 32'h0, "FREQ_INIT after the clk_cfg reset");
    drain({case_name, " through the clk_cfg reset"});
    random_traffic(400, 90, 90);

    // Configured again, the taps cleared, the delay line flushed with zero samples
    cfg_write(ADDR_CTRL, 32'h10);
    cfg_write(ADDR_STATUS, STATUS_CLAMP | STATUS_DROP);
    apply_writes();
    cfg_write(ADDR_COARSE, written_value(ADDR_COARSE, 32'h400));
    wait_idle("configured again");
    flush = int'(written_value(ADDR_COARSE, 32'h400) & 32'h7FFF) + 1024;
    smp_cycles(flush > 32768 + 64 ? 32768 + 64 : flush);
    start_case();
    drain(case_name);
    check_final(case_name, 1'b1);
    cfg_expect(ADDR_RX_POWER, rx_power_model, "RX_POWER against the receive beats");
  endtask

  // CONCURRENT ASSERTIONS
  bit smp_assert_on;
  bit cfg_assert_on;
  assign smp_assert_on = checks_armed && rst_smp_n === 1'b1;
  assign cfg_assert_on = cfg_armed && rst_cfg_n === 1'b1;

  property output_holds;
    @(posedge clk_smp) disable iff (!smp_assert_on)
      out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata);
  endproperty
  assert property (output_holds) else fail("out_tdata or out_tvalid changed before out_tready");

  property ack_one_cycle;
    @(posedge clk_cfg) disable iff (!cfg_assert_on)
      cfg_ack |=> !cfg_ack;
  endproperty
  assert property (ack_one_cycle) else fail("cfg_ack high for more than one cycle");

  property ack_needs_request;
    @(posedge clk_cfg) disable iff (!cfg_assert_on)
      cfg_ack |-> $past(cfg_req) && !$past(cfg_ack);
  endproperty
  assert property (ack_needs_request) else fail("cfg_ack without a request");

  property read_data_idle;
    @(posedge clk_cfg) disable iff (!cfg_assert_on)
      !cfg_ack |-> cfg_rdata == '0;
  endproperty
  assert property (read_data_idle) else fail("cfg_rdata not 0 without cfg_ack");

  property ready_low_in_reset;
    @(posedge clk_smp) disable iff (!checks_armed)
      !rst_smp_n && $past(!rst_smp_n, 1) && $past(!rst_smp_n, 2) && $past(!rst_smp_n, 3) |-> !rx_tready && !tx_tready && !out_tvalid;
  endproperty
  assert property (ready_low_in_reset) else fail("ready or out_tvalid high during the clk_smp reset");

  property ready_held_after_release;
    @(posedge clk_smp) disable iff (!checks_armed)
      $rose(rst_smp_n) |=> !rx_tready && !tx_tready;
  endproperty
  assert property (ready_held_after_release) else fail("ready high in the first synchronizer cycle after the clk_smp reset");

  // RUN
  task automatic finish_run();
    $display("FIGURE cycles %0d", smp_cycle);
    $display("%0d beats in, %0d beats out, %0d mismatching, %0d dropped, shortest latency %0d cycles", beats_in, beats_out, mismatches, drops_total,
             latency_min);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    int seed;
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 3000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    $display("test %s, case %s, clk_smp period %0.3f ns", test_name, case_name, smp_period_ns);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "stalls": test_stalls();
      "reset_smp": test_reset_smp();
      "reset_cfg": test_reset_cfg();
      "clamp": begin
        run_case(case_name);
        run_case({case_name, "_bottom"});
        run_case("overload");
      end
      "restart": begin
        run_case("banks");
        run_case("collisions");
        run_restart(case_name);
        run_restart({case_name, "_far"});
      end
      default: test_case_plain();
    endcase
    if (bank_stretch_open && rst_smp_n === 1'b1) check_bank_reads(smp_cycle);
    $display("bank reads: %0d stretches checked, widest spread %0d reads", bank_stretches, bank_widest_spread);
    finish_run();
  end

endmodule
