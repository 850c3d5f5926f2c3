// Egress VLAN translation resolver: eight lookup partitions under the insertion, maintenance and register logic.
module cachalot_eir
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REQUESTS AND RESULTS
  input  logic [7:0] req_valid,
  input  logic [463:0] req_data,
  output logic [7:0] res_valid,
  output logic [447:0] res_data,

  // REGISTER PORT
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic [33:0] scan_in,
  output logic [33:0] scan_out
);

endmodule
