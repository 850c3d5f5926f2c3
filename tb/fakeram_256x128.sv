// Behavioural 256x128 SRAM with the kit macro's pins, where a write replaces the stored word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [127:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [127:0] memory [256];

  // RANDOM POWER-UP CONTENT
  initial begin
    for (int i = 0; i < 256; i++) begin
      memory[i] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // The kit's model drives X on the output after a cycle without ce_in. Random data stands in for X here,
  // so logic that keeps using a stale read word fails in a two-state simulator too.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
