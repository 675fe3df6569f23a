// Simulation model of the 256x64 single-port macro, with plain overwrite on a write.

// Reads of every macro instance by its path, which the testbench holds to the bank read rule
package fakeram_256x64_reads;
  longint unsigned count [string];
endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];
  string       path;

  initial begin
    path = $sformatf("%m");
    fakeram_256x64_reads::count[path] = 0;
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in !== 1'b1) begin
      fakeram_256x64_reads::count[path]++;
    end
  end

  // A write returns the old word. An unknown control or address with ce_in high spoils the
  // whole array, because the macro gives no guarantee for any word then.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx)) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
