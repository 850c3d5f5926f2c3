// Formats, maintenance opcodes and hash matrices shared by the partition and the top.
package eir_pkg;

  // FORMATS
  localparam int PIPES = 8;
  localparam int WAYS = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_BITS = 8;
  localparam int STASH_ENTRIES = 8;
  localparam int REQ_BITS = 58;
  localparam int RES_BITS = 56;
  localparam int KEY_BITS = 34;
  localparam int TAG_BITS = 24;
  localparam int PROFILE_INDEX_BITS = 6;
  localparam int ENTRY_BITS = 64;
  localparam int WORD_BITS = 128;
  localparam int LENGTH_BITS = 14;
  localparam int HANDLE_BITS = 10;
  localparam int PROFILE_BITS = 28;
  localparam int QUEUE_DEPTH = 4;          // commands a partition holds, and credits the top owns per partition

  // request: {key_type 2, local_port 8, virtual_network 24, length 14, handle 10}
  localparam int REQ_KEY_MSB = 57;
  localparam int REQ_KEY_LSB = 24;
  localparam int REQ_LENGTH_MSB = 23;
  localparam int REQ_LENGTH_LSB = 10;
  localparam int REQ_HANDLE_MSB = 9;

  // entry: {key 34, tag 24, profile index 6}; key type 0 marks an empty slot
  localparam int ENTRY_KEY_LSB = 30;
  localparam int ENTRY_TAG_LSB = 6;

  // profile: {mtu 14, rewrite operation 14}
  localparam logic [13:0] DEFAULT_MTU = 14'd16383;
  localparam logic [13:0] DEFAULT_REWRITE = 14'd0;

  // MAINTENANCE OPCODES
  typedef enum logic [3:0] {
    OP_NOP          = 4'd0,
    OP_BUCKET_WRITE = 4'd1,   // SRAM: data to every way in the mask at bucket
    OP_BUCKET_READ  = 4'd2,   // SRAM: way w at data[8w+7:8w], one beat per way in the mask
    OP_STASH_ONLY   = 4'd3,   // no SRAM access: the stash write fields alone
    OP_STASH_READ   = 4'd4,   // four beats, beat i = {entry 2i+1, entry 2i}
    OP_STASH_CLEAR  = 4'd5,   // all eight entries to zero
    OP_PROFILE_WRITE = 4'd6,  // entry bucket[5:0] = data[27:0], valid set
    OP_PROFILE_READ = 4'd7,   // one beat {valid at bit 28, profile at 27:0}
    OP_ENABLE_WRITE = 4'd8,   // lookup enable = data[0]
    OP_BIST_READ    = 4'd9,   // SRAM: every way in the mask at bucket compared with data
    OP_BIST_STATUS  = 4'd10,  // one beat {fail bits at 3:0}
    OP_BIST_CLEAR   = 4'd11   // fail bits to zero
  } mnt_op_t;

  // command as a source hands it to the issuer
  typedef struct packed {
    logic [2:0] partition;
    logic broadcast;
    logic [3:0] op;
    logic [3:0] way;
    logic [7:0] bucket;
    logic [127:0] data;
    logic stash_write;
    logic [2:0] stash_index;
    logic [63:0] stash_data;
  } mnt_cmd_t;

  function automatic logic op_uses_sram(input logic [3:0] op);
    return op == OP_BUCKET_WRITE || op == OP_BUCKET_READ || op == OP_BIST_READ;
  endfunction

  function automatic logic op_is_read(input logic [3:0] op);
    return op == OP_BUCKET_READ || op == OP_STASH_READ || op == OP_PROFILE_READ || op == OP_BIST_STATUS;
  endfunction

  // H3 HASH
  // Row j of way w's matrix is XORed into the bucket index when key bit j is set. The rows come from a
  // fixed integer mixer, so the engine and every partition compute the same function.
  function automatic logic [BUCKET_BITS-1:0] h3_row(input int way, input int bit_index);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (way * 64 + bit_index + 1);
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2_AE35;
    value = value ^ (value >> 16);
    return value[BUCKET_BITS-1:0];
  endfunction

  function automatic logic [BUCKET_BITS-1:0] h3_hash(input int way, input logic [KEY_BITS-1:0] key);
    logic [BUCKET_BITS-1:0] index;
    index = '0;
    for (int j = 0; j < KEY_BITS; j++) begin
      if (key[j]) index = index ^ h3_row(way, j);
    end
    return index;
  endfunction

endpackage
