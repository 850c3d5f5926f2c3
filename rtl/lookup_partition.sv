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

  // REQUEST REGISTER (L0)
  logic request_valid;
  logic [REQ_BITS-1:0] request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= req_data;
  end

  // HASH AND STASH COMPARE (L1)
  // A request reads the SRAMs only with the pipe enabled and a key type other than 0, and
  // every other request leaves with a miss. The stash is compared as it stands in this cycle.
  logic lookup_enable;
  logic lookup_active;
  logic [KEY_BITS-1:0] key;
  logic [WAYS-1:0][BUCKET_BITS-1:0] bucket_index;
  logic stash_hit;
  logic [29:0] stash_entry;

  assign key = request[REQ_KEY_MSB:REQ_KEY_LSB];
  assign lookup_active = request_valid && lookup_enable && key[KEY_BITS-1:KEY_BITS-2] != 2'd0;

  lookup_hash u_lookup_hash (
    .key(key),
    .bucket_index(bucket_index)
  );

  logic l1_valid;
  logic l1_active;
  logic [KEY_BITS-1:0] l1_key;
  logic [LENGTH_BITS-1:0] l1_length;
  logic [HANDLE_BITS-1:0] l1_handle;
  logic l1_stash_hit;
  logic [29:0] l1_stash_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_active <= 1'b0;
    end else begin
      l1_valid <= request_valid;
      l1_active <= lookup_active;
    end
  end

  always_ff @(posedge clk) begin
    l1_key <= key;
    l1_length <= request[REQ_LENGTH_MSB:REQ_LENGTH_LSB];
    l1_handle <= request[REQ_HANDLE_MSB:0];
    l1_stash_hit <= stash_hit;
    l1_stash_entry <= stash_entry;
  end

  // SRAMS
  logic [WAYS-1:0] ram_access;
  logic ram_write;
  logic [WAYS-1:0][BUCKET_BITS-1:0] ram_address;
  logic [WORD_BITS-1:0] ram_data;
  logic [WAYS-1:0][WORD_BITS-1:0] ram_read_data;
  logic [WAYS-1:0] ram_mismatch;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    bucket_ram u_bucket_ram (
      .clk(clk),
      .test_mode(test_mode),
      .lookup_read(lookup_active),
      .lookup_address(bucket_index[w]),
      .maintenance_access(ram_access[w]),
      .maintenance_write(ram_write),
      .maintenance_address(ram_address[w]),
      .maintenance_data(ram_data),
      .read_data(ram_read_data[w]),
      .mismatch(ram_mismatch[w])
    );
  end

  // SLOT COMPARE (L2)
  logic slot_hit;
  logic [29:0] slot_entry;

  slot_select u_slot_select (
    .clk(clk),
    .lookup_active(l1_active),
    .key(l1_key),
    .bucket_word(ram_read_data),
    .stash_hit(l1_stash_hit),
    .stash_entry(l1_stash_entry),
    .hit(slot_hit),
    .entry(slot_entry)
  );

  logic l2_valid;
  logic [LENGTH_BITS-1:0] l2_length;
  logic [HANDLE_BITS-1:0] l2_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_length <= l1_length;
    l2_handle <= l1_handle;
  end

  // MERGE AND PROFILE READ (L3)
  // A miss carries profile index 0, so it reads profile 0.
  logic profile_write;
  logic [PROFILE_INDEX_BITS-1:0] profile_write_index;
  logic [PROFILE_BITS-1:0] profile_write_data;
  logic [PROFILE_INDEX_BITS-1:0] profile_read_index;
  logic [PROFILE_BITS:0] profile_read_data;
  logic [13:0] profile_mtu;
  logic [13:0] profile_rewrite;

  profile_table #(
    .PROFILE_DEPTH(PROFILE_DEPTH)
  ) u_profile_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_enable(profile_write),
    .write_index(profile_write_index),
    .write_data(profile_write_data),
    .read_index(profile_read_index),
    .read_data(profile_read_data),
    .lookup_index(slot_entry[PROFILE_INDEX_BITS-1:0]),
    .lookup_mtu(profile_mtu),
    .lookup_rewrite(profile_rewrite)
  );

  logic l3_valid;
  logic l3_hit;
  logic [TAG_BITS-1:0] l3_tag;
  logic [PROFILE_INDEX_BITS-1:0] l3_profile_index;
  logic [13:0] l3_mtu;
  logic [13:0] l3_rewrite;
  logic [LENGTH_BITS-1:0] l3_length;
  logic [HANDLE_BITS-1:0] l3_handle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk) begin
    l3_hit <= slot_hit;
    l3_tag <= slot_entry[29:ENTRY_TAG_LSB];
    l3_profile_index <= slot_entry[PROFILE_INDEX_BITS-1:0];
    l3_mtu <= profile_mtu;
    l3_rewrite <= profile_rewrite;
    l3_length <= l2_length;
    l3_handle <= l2_handle;
  end

  // RESULT (L4)
  result_stage u_result_stage (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(l3_valid),
    .hit(l3_hit),
    .tag(l3_tag),
    .profile_index(l3_profile_index),
    .mtu(l3_mtu),
    .rewrite(l3_rewrite),
    .length(l3_length),
    .handle(l3_handle),
    .result_valid(res_valid),
    .result(res_data)
  );

  // STASH
  logic stash_write;
  logic [2:0] stash_write_index;
  logic [ENTRY_BITS-1:0] stash_write_data;
  logic stash_clear;
  logic [STASH_ENTRIES/2-1:0][WORD_BITS-1:0] stash_read_data;

  stash u_stash (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_active(lookup_active),
    .lookup_key(key),
    .match_hit(stash_hit),
    .match_entry(stash_entry),
    .write_enable(stash_write),
    .write_index(stash_write_index),
    .write_data(stash_write_data),
    .clear(stash_clear),
    .read_data(stash_read_data)
  );

  // MAINTENANCE PORT
  maint_port u_maint_port (
    .clk(clk),
    .rst_n(rst_n),
    .mnt_cmd_valid(mnt_cmd_valid),
    .mnt_cmd_op(mnt_cmd_op),
    .mnt_cmd_way(mnt_cmd_way),
    .mnt_cmd_bucket(mnt_cmd_bucket),
    .mnt_cmd_data(mnt_cmd_data),
    .mnt_cmd_stash_write(mnt_cmd_stash_write),
    .mnt_cmd_stash_index(mnt_cmd_stash_index),
    .mnt_cmd_stash_data(mnt_cmd_stash_data),
    .mnt_rsp_valid(mnt_rsp_valid),
    .mnt_rsp_tag(mnt_rsp_tag),
    .mnt_rsp_data(mnt_rsp_data),
    .mnt_rsp_credit(mnt_rsp_credit),
    .mnt_rsp_hit(mnt_rsp_hit),
    .mnt_rsp_drop(mnt_rsp_drop),
    .request_valid(request_valid),
    .lookup_enable(lookup_enable),
    .result_valid(res_valid),
    .result_hit(res_data[55]),
    .result_drop(res_data[54]),
    .ram_access(ram_access),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_data(ram_data),
    .ram_read_data(ram_read_data),
    .ram_mismatch(ram_mismatch),
    .stash_write(stash_write),
    .stash_write_index(stash_write_index),
    .stash_write_data(stash_write_data),
    .stash_clear(stash_clear),
    .stash_read_data(stash_read_data),
    .profile_write(profile_write),
    .profile_write_index(profile_write_index),
    .profile_write_data(profile_write_data),
    .profile_read_index(profile_read_index),
    .profile_read_data(profile_read_data)
  );

  // SCAN
  // Chains are stitched into the netlist, so scan_in is open and scan_out is 0 here.
  assign scan_out = '0;

endmodule
