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

  // FAULT INJECTION
  // With +sram_fault the first all-zero word written to address 0 is stored with bit 0 set, so the first BIST
  // fails on every SRAM and a later one shows that the fail bits were cleared. Random writes before the reset
  // has settled carry random words and leave the fault armed.
  logic fault_armed;

  initial begin
    fault_armed = $test$plusargs("sram_fault");
  end

  // The kit's model drives X on the output after a cycle without ce_in. Random data stands in for X here,
  // so logic that keeps using a stale read word fails in a two-state simulator too.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (fault_armed && addr_in == 8'd0 && wd_in == '0) begin
          memory[addr_in] <= 128'd1;
          fault_armed <= 1'b0;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
