// Hit selection among the eight slots and the stash.
module slot_select
  import eir_pkg::*;
(
  input  logic clk,

  // L2: COMPARE
  input  logic lookup_active,
  input  logic [KEY_BITS-1:0] key,
  input  logic [WAYS-1:0][WORD_BITS-1:0] bucket_word,
  input  logic stash_hit,
  input  logic [29:0] stash_entry,

  // L3: SELECTED ENTRY
  output logic hit,
  output logic [29:0] entry                  // {tag, profile index}, zero on a miss
);

  localparam int SLOTS = 2 * WAYS;
  localparam int CANDIDATES = SLOTS + 1;     // the slots, then the stash

  logic [SLOTS-1:0][ENTRY_BITS-1:0] slot;
  logic [SLOTS-1:0] match;
  logic [CANDIDATES-1:0] winner;
  logic [29:0] candidate [CANDIDATES];

  // SLOT COMPARE
  // Slot 2w+s is slot s of way w, and the lowest match wins. The SRAMs are not read when the
  // lookup is not active, and their words then count for nothing.
  assign slot = bucket_word;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign match[s] = lookup_active && slot[s][ENTRY_BITS-1:ENTRY_KEY_LSB] == key;
    assign candidate[s] = slot[s][29:0];
  end

  assign candidate[SLOTS] = stash_entry;

  // PRIORITY
  for (genvar s = 0; s < SLOTS; s++) begin : g_winner
    if (s == 0) begin : g_first
      assign winner[s] = match[s];
    end else begin : g_later
      assign winner[s] = match[s] && match[s-1:0] == '0;
    end
  end

  assign winner[SLOTS] = stash_hit && match == '0;

  // L2 REGISTER
  // The select of the winning entry is left to the next cycle, because the SRAM access time and
  // the 34-bit compares already fill most of this one.
  logic [CANDIDATES-1:0] l2_winner;
  logic [29:0] l2_candidate [CANDIDATES];

  always_ff @(posedge clk) begin
    l2_winner <= winner;
    for (int c = 0; c < CANDIDATES; c++) begin
      l2_candidate[c] <= candidate[c];
    end
  end

  // MERGE
  always_comb begin
    entry = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      entry = entry | ({30{l2_winner[c]}} & l2_candidate[c]);
    end
  end

  assign hit = l2_winner != '0;

endmodule
