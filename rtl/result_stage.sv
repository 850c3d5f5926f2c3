// MTU check and result register at the south edge.
module result_stage
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic lookup_valid,
  input  logic hit,
  input  logic [TAG_BITS-1:0] tag,
  input  logic [PROFILE_INDEX_BITS-1:0] profile_index,
  input  logic [13:0] mtu,
  input  logic [13:0] rewrite,
  input  logic [LENGTH_BITS-1:0] length,
  input  logic [HANDLE_BITS-1:0] handle,

  output logic result_valid,
  output logic [RES_BITS-1:0] result
);

  logic mtu_drop;

  assign mtu_drop = length > mtu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    result <= {hit, mtu_drop, tag, rewrite, profile_index, handle};
  end

endmodule
