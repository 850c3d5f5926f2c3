// Lookup partition of one egress pipe: four-way cuckoo hash in four SRAMs, stash and profile table.
module lookup_partition
  import eir_pkg::*;
#(
  parameter int PROFILE_DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // REQUEST AND RESULT
  input  logic req_valid,
  input  logic [57:0] req_data,
  output logic res_valid,
  output logic [55:0] res_data,

  // MAINTENANCE COMMAND
  input  logic mnt_cmd_valid,
  input  logic [3:0] mnt_cmd_op,
  input  logic [3:0] mnt_cmd_way,
  input  logic [7:0] mnt_cmd_bucket,
  input  logic [127:0] mnt_cmd_data,
  input  logic mnt_cmd_stash_write,
  input  logic [2:0] mnt_cmd_stash_index,
  input  logic [63:0] mnt_cmd_stash_data,

  // MAINTENANCE RESPONSE
  output logic mnt_rsp_valid,
  output logic [2:0] mnt_rsp_tag,
  output logic [127:0] mnt_rsp_data,
  output logic mnt_rsp_credit,
  output logic mnt_rsp_hit,
  output logic mnt_rsp_drop
);

endmodule
