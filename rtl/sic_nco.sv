// Doppler NCO with a quarter-wave cosine table.
module sic_nco (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,      // stage 1
  input  logic        [23:0] frequency,  // stage 8
  output logic signed [11:0] cosine,     // stage 11
  output logic signed [11:0] sine
);

  logic               reset_q;
  logic         [7:2] start_stage;
  logic        [23:0] theta;
  logic         [9:0] table_index;
  logic        [10:0] direct_value;
  logic        [10:0] mirrored_value;
  logic        [10:0] direct;
  logic        [10:0] mirrored;
  logic         [1:0] quadrant;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // RESTART ALIGNMENT
  always_ff @(posedge clk) begin
    if (reset_q) begin
      start_stage <= '0;
    end else begin
      start_stage <= {start_stage[6:2], start};
    end
  end

  // PHASE ACCUMULATOR
  // theta holds theta[n] at stage 8 and adds f[n] in the same cycle.
  always_ff @(posedge clk) begin
    if (reset_q || start_stage[7]) begin
      theta <= '0;
    end else begin
      theta <= theta + frequency;
    end
  end

  always_ff @(posedge clk) begin
    table_index <= theta[23:14];
  end

  // TABLE
  sic_sine_table u_direct (
    .index     (table_index[7:0]),
    .magnitude (direct_value)
  );

  sic_sine_table u_mirrored (
    .index     (~table_index[7:0]),
    .magnitude (mirrored_value)
  );

  always_ff @(posedge clk) begin
    direct <= direct_value;
    mirrored <= mirrored_value;
    quadrant <= table_index[9:8];
  end

  // QUADRANT
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        cosine <= signed'({1'b0, direct});
        sine <= signed'({1'b0, mirrored});
      end
      2'd1: begin
        cosine <= -signed'({1'b0, mirrored});
        sine <= signed'({1'b0, direct});
      end
      2'd2: begin
        cosine <= -signed'({1'b0, direct});
        sine <= -signed'({1'b0, mirrored});
      end
      default: begin
        cosine <= signed'({1'b0, mirrored});
        sine <= -signed'({1'b0, direct});
      end
    endcase
  end

endmodule
