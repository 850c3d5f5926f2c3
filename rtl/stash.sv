// Eight-entry stash searched beside the SRAMs by every lookup.
module stash
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUP COMPARE
  input  logic lookup_active,
  input  logic [KEY_BITS-1:0] lookup_key,
  output logic match_hit,
  output logic [29:0] match_entry,           // {tag, profile index}

  // MAINTENANCE
  input  logic write_enable,
  input  logic [2:0] write_index,
  input  logic [ENTRY_BITS-1:0] write_data,
  input  logic clear,
  output logic [STASH_ENTRIES/2-1:0][WORD_BITS-1:0] read_data   // word i = {entry 2i+1, entry 2i}
);

  logic [ENTRY_BITS-1:0] entry [STASH_ENTRIES];
  logic [STASH_ENTRIES-1:0] match;
  logic [STASH_ENTRIES-1:0] winner;

  // ENTRIES
  // A write in the same command as a clear is kept.
  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (write_enable && write_index == i) begin
        entry[i] <= write_data;
      end else if (clear) begin
        entry[i] <= '0;
      end
    end

    // An empty entry never matches, because an active lookup has a key type other than 0.
    assign match[i] = lookup_active && entry[i][ENTRY_BITS-1:ENTRY_KEY_LSB] == lookup_key;
  end

  // LOWEST MATCH
  for (genvar i = 0; i < STASH_ENTRIES; i++) begin : g_winner
    if (i == 0) begin : g_first
      assign winner[i] = match[i];
    end else begin : g_later
      assign winner[i] = match[i] && match[i-1:0] == '0;
    end
  end

  always_comb begin
    match_entry = '0;
    for (int i = 0; i < STASH_ENTRIES; i++) begin
      match_entry = match_entry | ({30{winner[i]}} & entry[i][29:0]);
    end
  end

  assign match_hit = |match;

  // READ OUT
  for (genvar i = 0; i < STASH_ENTRIES / 2; i++) begin : g_read
    assign read_data[i] = {entry[2*i+1], entry[2*i]};
  end

endmodule
