// Transmit-sample delay line with the interpolator window at the read position.
module sic_delay_line #(
  parameter int N_TAPS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        start,          // stage 1
  input  logic        tx_valid,       // stage 0
  input  logic [15:0] tx_data,
  input  logic [26:0] delay,          // stage 2
  output logic [63:0] window,         // stage 7, x[k-1] in [15:0] to x[k+2] in [63:48]
  output logic [11:0] mu
);

  localparam int CENTER = N_TAPS / 2;
  localparam int BANKS = 32;
  localparam logic [14:0] FIRST_OFFSET = 15'(CENTER - 3);
  localparam logic [14:0] FILL_FULL = 15'h7fff;

  logic               reset_q;

  logic        [14:0] write_count;
  logic        [14:0] fill_count;
  logic        [15:0] sample;
  logic        [63:0] pack_word;
  logic         [3:0] lane_clk;
  logic               write_now;
  logic        [12:0] write_word;

  logic               start_s2;
  logic        [15:0] ceil_delay;
  logic        [14:0] first_index;
  logic        [12:0] second_word;
  logic        [12:0] third_word;

  logic        [12:0] position_word [3];
  logic         [1:0] position_lane;
  logic        [11:0] position_mu;
  logic        [15:0] position_ceil;
  logic               position_start;

  logic               started;
  logic        [12:0] fetch_next;
  logic         [2:0] request;
  logic         [2:0] blocked;
  logic               pending_valid;
  logic        [12:0] pending_word;
  logic               pending_live;
  logic               pending_next_valid;
  logic        [12:0] pending_next_word;
  logic [BANKS-1:0]   bank_write;
  logic [BANKS-1:0]   bank_pending;
  logic [BANKS-1:0]   bank_enable;
  logic         [7:0] bank_address [BANKS];
  logic        [63:0] bank_data [BANKS];
  logic signed [16:0] fill_margin;
  logic         [3:0] lane_valid;

  logic         [3:0] even_select [4:6];
  logic         [3:0] odd_select [4:6];
  logic               low_is_odd [4:6];
  logic               recopy_even [4:6];
  logic               recopy_odd [4:6];
  logic         [1:0] lane [4:6];
  logic        [11:0] lane_mu [4:6];
  logic         [3:0] sample_valid [4:6];
  logic        [63:0] even_data;
  logic        [63:0] odd_data;
  logic        [63:0] even_fresh;
  logic        [63:0] odd_fresh;
  logic        [63:0] even_word;
  logic        [63:0] odd_word;
  logic       [127:0] pair;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // WRITE COUNTER AND FILL
  // The stage-0 sample of the first cycle out of reset has index 0. The fill counter tells how
  // many samples were written since, so older words read as zero.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_count <= '0;
      fill_count <= '0;
    end else begin
      write_count <= write_count + 15'd1;
      if (fill_count != FILL_FULL) begin
        fill_count <= fill_count + 15'd1;
      end
    end
  end

  // WRITE PACKER
  assign sample = tx_valid ? tx_data : 16'd0;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [15:0] lane_sample;

    sic_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((write_count[1:0] == 2'(l)) | reset_q),
      .test_enable (test_mode),
      .gated_clk   (lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      lane_sample <= sample;
    end

    assign pack_word[16*l +: 16] = lane_sample;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_now <= 1'b0;
    end else begin
      write_now <= write_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= write_count[14:2];
  end

  // READ POSITION
  // k - 1 = n + c - ceil(D / 4096) - 1, where the sample of index n is two cycles behind the
  // write counter. mu = -D mod 4096.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_s2 <= 1'b0;
    end else begin
      start_s2 <= start;
    end
  end

  assign ceil_delay = {1'b0, delay[26:12]} + {15'd0, delay[11:0] != 12'd0};
  assign first_index = write_count + FIRST_OFFSET - ceil_delay[14:0];
  assign second_word = 13'((write_count + FIRST_OFFSET + 15'd4 - ceil_delay[14:0]) >> 2);
  assign third_word = 13'((write_count + FIRST_OFFSET + 15'd8 - ceil_delay[14:0]) >> 2);

  always_ff @(posedge clk) begin
    position_word[0] <= first_index[14:2];
    position_word[1] <= second_word;
    position_word[2] <= third_word;
    position_lane <= first_index[1:0];
    position_mu <= 12'd0 - delay[11:0];
    position_ceil <= ceil_delay;
    position_start <= start_s2;
  end

  // READ REQUESTS
  // A restart fetches the window's two words and the next one. After that the read side keeps
  // one word ahead, so a read delayed by a write is still in time for the next slot.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      started <= 1'b0;
    end else if (position_start) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    request = 3'b000;
    if (position_start) begin
      request = 3'b111;
    end else if (started && position_word[2] == fetch_next) begin
      request = 3'b100;
    end
  end

  always_ff @(posedge clk) begin
    if (position_start) begin
      fetch_next <= position_word[2] + 13'd1;
    end else if (request[2]) begin
      fetch_next <= fetch_next + 13'd1;
    end
  end

  // BANK ACCESS
  // The write takes its bank. A read that meets the write or an older delayed read goes in the
  // next cycle, when no write is due. A restart drops the delayed read of the slots before it.
  assign pending_live = pending_valid & ~position_start;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = write_now && write_word[4:0] == 5'(b);
      bank_pending[b] = pending_live && pending_word[4:0] == 5'(b);
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      blocked[i] = request[i] && (bank_write[position_word[i][4:0]] || bank_pending[position_word[i][4:0]]);
    end
  end

  always_comb begin
    pending_next_valid = pending_live && bank_write[pending_word[4:0]];
    pending_next_word = pending_word;
    for (int i = 0; i < 3; i++) begin
      if (blocked[i]) begin
        pending_next_valid = 1'b1;
        pending_next_word = position_word[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= pending_next_word;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = bank_write[b] | bank_pending[b];
      bank_address[b] = 8'd0;
      for (int i = 0; i < 3; i++) begin
        if (request[i] && position_word[i][4:0] == 5'(b)) begin
          bank_enable[b] = 1'b1;
          bank_address[b] = position_word[i][12:5];
        end
      end
      if (bank_pending[b]) begin
        bank_address[b] = pending_word[12:5];
      end
      if (bank_write[b]) begin
        bank_address[b] = write_word[12:5];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk          (clk),
      .reset        (reset_q),
      .test_mode    (test_mode),
      .chip_enable  (bank_enable[b]),
      .write_enable (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (pack_word),
      .read_data    (bank_data[b])
    );
  end

  // FILL MASK
  // Sample k - 1 + L is written when its distance from the stage-0 sample, ceil + 4 - c - L,
  // is at most the fill count.
  assign fill_margin = signed'({2'b00, fill_count}) - signed'({1'b0, position_ceil});

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] = (started | position_start) && fill_margin >= signed'(17'(4 - CENTER - l));
    end
  end

  // SLOT PIPELINE
  // Of the window's two words one sits in an even bank and one in an odd bank.
  always_ff @(posedge clk) begin
    low_is_odd[4] <= position_word[0][0];
    if (position_word[0][0]) begin
      even_select[4] <= position_word[1][4:1];
      odd_select[4] <= position_word[0][4:1];
      recopy_even[4] <= blocked[1];
      recopy_odd[4] <= blocked[0];
    end else begin
      even_select[4] <= position_word[0][4:1];
      odd_select[4] <= position_word[1][4:1];
      recopy_even[4] <= blocked[0];
      recopy_odd[4] <= blocked[1];
    end
    lane[4] <= position_lane;
    lane_mu[4] <= position_mu;
    sample_valid[4] <= lane_valid;
  end

  for (genvar s = 5; s <= 6; s++) begin : g_slot
    always_ff @(posedge clk) begin
      even_select[s] <= even_select[s-1];
      odd_select[s] <= odd_select[s-1];
      low_is_odd[s] <= low_is_odd[s-1];
      recopy_even[s] <= recopy_even[s-1];
      recopy_odd[s] <= recopy_odd[s-1];
      lane[s] <= lane[s-1];
      lane_mu[s] <= lane_mu[s-1];
      sample_valid[s] <= sample_valid[s-1];
    end
  end

  // WORD COPY
  // Every word that a slot needs has reached its bank register by stage 5, except one that a
  // restart fetched for itself and lost to the write. That word is taken again at stage 6.
  always_ff @(posedge clk) begin
    even_data <= bank_data[{even_select[5], 1'b0}];
    odd_data <= bank_data[{odd_select[5], 1'b1}];
  end

  assign even_fresh = bank_data[{even_select[6], 1'b0}];
  assign odd_fresh = bank_data[{odd_select[6], 1'b1}];
  assign even_word = recopy_even[6] ? even_fresh : even_data;
  assign odd_word = recopy_odd[6] ? odd_fresh : odd_data;

  // WINDOW
  assign pair = low_is_odd[6] ? {even_word, odd_word} : {odd_word, even_word};

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      window[16*l +: 16] <= sample_valid[6][l] ? pair[16*(32'(lane[6]) + l) +: 16] : 16'd0;
    end
    mu <= lane_mu[6];
  end

endmodule
