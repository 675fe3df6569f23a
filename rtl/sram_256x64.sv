// Delay-line macro with its read capture register.
module sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        read_q;
  logic [63:0] macro_data;
  logic        capture_clk;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= chip_enable & ~write_enable;
    end
  end

  // The macro output is unknown after a cycle without a read, so the register takes it only
  // in the cycle after one and holds the word until the next read of this bank.
  sic_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q | reset),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
