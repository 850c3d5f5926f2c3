// Bucket index of every way for one key.
module lookup_hash
  import eir_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [WAYS-1:0][BUCKET_BITS-1:0] bucket_index
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    assign bucket_index[w] = h3_hash(w, key);
  end

endmodule
