// Transaction model of the resolver: the present entries and profiles of each pipe and the results they allow.
package eir_ref_model;
  import eir_pkg::*;

  // STATE TYPES
  typedef struct {
    bit present;
    bit [29:0] data;
  } entry_state_t;

  typedef struct {
    bit valid;
    bit [27:0] value;
  } profile_state_t;

  localparam int JUDGED_RIGHT = 0;
  localparam int JUDGED_WRONG = 1;
  localparam int JUDGED_OLD = 2;

  // one allowed result and which in-flight changes it assumes
  typedef struct {
    bit [55:0] result;
    bit entry_new;
    bit enable_new;
    bit profile_new;
    int profile_index;
    bit judged_alone;                            // false for a pre-reset reading
  } expectation_t;

  // ONE PIPE
  // A change that is in flight keeps the committed state and one alternative, and a lookup may show either.
  class pipe_model;
    bit [29:0] entries [bit [33:0]];
    entry_state_t alternatives [bit [33:0]];
    bit all_may_miss;                            // clear, BIST or reset in flight
    bit enable;
    bit enable_next;
    bit enable_pending;
    profile_state_t profiles [64];
    profile_state_t profile_next [64];
    bit profile_pending [64];
    bit stash_used;                              // an entry may sit in the stash
    int generation;                              // counts changes begun or settled
    bit entry_new_seen [bit [33:0]];
    bit enable_new_seen;
    bit profile_new_seen [64];
    bit [33:0] key_pool [$];                     // keys that traffic draws from
    bit key_listed [bit [33:0]];

    function new();
      all_may_miss = 1'b0;
      enable = 1'b0;
      enable_next = 1'b0;
      enable_pending = 1'b0;
      stash_used = 1'b0;
      generation = 0;
      enable_new_seen = 1'b0;
      for (int i = 0; i < 64; i++) begin
        profile_new_seen[i] = 1'b0;
        profiles[i].valid = 1'b0;
        profiles[i].value = '0;
        profile_next[i].valid = 1'b0;
        profile_next[i].value = '0;
        profile_pending[i] = 1'b0;
      end
    endfunction

    function pipe_model copy();
      pipe_model other;
      other = new();
      other.entries = entries;
      other.alternatives = alternatives;
      other.all_may_miss = all_may_miss;
      other.enable = enable;
      other.enable_next = enable_next;
      other.enable_pending = enable_pending;
      other.profiles = profiles;
      other.profile_next = profile_next;
      other.profile_pending = profile_pending;
      other.stash_used = stash_used;
      other.generation = generation;
      other.entry_new_seen = entry_new_seen;
      other.enable_new_seen = enable_new_seen;
      other.profile_new_seen = profile_new_seen;
      other.key_pool = key_pool;
      other.key_listed = key_listed;
      return other;
    endfunction

    function void add_key(bit [33:0] key);
      if (!key_listed.exists(key)) begin
        key_listed[key] = 1'b1;
        key_pool.push_back(key);
      end
    endfunction

    function bit is_present(bit [33:0] key);
      return entries.exists(key);
    endfunction

    function void next_generation();
      generation++;
      entry_new_seen.delete();
      enable_new_seen = 1'b0;
      for (int i = 0; i < 64; i++) profile_new_seen[i] = 1'b0;
    endfunction
  endclass

  // WHOLE BLOCK
  class eir_model;
    int profile_depth;
    pipe_model pipes [PIPES];

    function new(int depth);
      profile_depth = depth;
      for (int k = 0; k < PIPES; k++) begin
        pipes[k] = new();
      end
    endfunction

    function eir_model copy();
      eir_model other;
      other = new(profile_depth);
      for (int k = 0; k < PIPES; k++) begin
        other.pipes[k] = pipes[k].copy();
      end
      return other;
    endfunction

    // RESULT FORMAT
    static function bit [55:0] result_word(bit hit, bit [29:0] data, profile_state_t profile, bit [13:0] length,
                                           bit [9:0] handle);
      bit [13:0] mtu;
      bit [13:0] rewrite;
      bit drop;
      mtu = profile.valid ? profile.value[27:14] : DEFAULT_MTU;
      rewrite = profile.valid ? profile.value[13:0] : DEFAULT_REWRITE;
      drop = length > mtu;
      if (hit) begin
        return {1'b1, drop, data[29:6], rewrite, data[5:0], handle};
      end
      return {1'b0, drop, 24'd0, rewrite, 6'd0, handle};
    endfunction

    // profile an entry of this index uses, committed or in flight (a second one is the new value)
    function void profile_options(int pipe, int index, ref profile_state_t options [$]);
      profile_state_t unset;
      options.delete();
      if (index >= profile_depth) begin
        unset.valid = 1'b0;
        unset.value = '0;
        options.push_back(unset);
        return;
      end
      options.push_back(pipes[pipe].profiles[index]);
      if (pipes[pipe].profile_pending[index]) begin
        options.push_back(pipes[pipe].profile_next[index]);
      end
    endfunction

    function profile_state_t profile_of(int pipe, int index);
      profile_state_t unset;
      unset.valid = 1'b0;
      unset.value = '0;
      if (index >= profile_depth) return unset;
      return pipes[pipe].profiles[index];
    endfunction

    // every result the specification allows for this request now
    function void expected_results(int pipe, bit [57:0] request, bit judged_alone, ref expectation_t results [$]);
      entry_state_t states [$];
      bit state_new [$];
      entry_state_t state;
      bit enables [$];
      profile_state_t options [$];
      expectation_t expectation;
      bit [33:0] key;
      bit [13:0] length;
      bit [9:0] handle;
      int index;
      pipe_model p;

      p = pipes[pipe];
      key = request[57:24];
      length = request[23:10];
      handle = request[9:0];

      // entry states
      state.present = 1'b0;
      state.data = '0;
      if (request[57:56] == 2'd0) begin
        states.push_back(state);
        state_new.push_back(1'b0);
      end else begin
        if (p.entries.exists(key)) begin
          state.present = 1'b1;
          state.data = p.entries[key];
        end
        states.push_back(state);
        state_new.push_back(1'b0);
        if (p.alternatives.exists(key)) begin
          states.push_back(p.alternatives[key]);
          state_new.push_back(1'b1);
        end
        if (p.all_may_miss && p.entries.exists(key)) begin
          state.present = 1'b0;
          state.data = '0;
          states.push_back(state);
          state_new.push_back(1'b1);
        end
      end

      // enable states
      enables.push_back(p.enable);
      if (p.enable_pending) enables.push_back(p.enable_next);

      expectation.judged_alone = judged_alone;
      foreach (enables[e]) begin
        foreach (states[s]) begin
          expectation.entry_new = state_new[s];
          expectation.enable_new = e > 0;
          index = (enables[e] && states[s].present) ? int'(states[s].data[5:0]) : 0;
          expectation.profile_index = index;
          profile_options(pipe, index, options);
          foreach (options[o]) begin
            expectation.profile_new = o > 0;
            expectation.result = result_word(enables[e] && states[s].present, states[s].data, options[o], length,
                                             handle);
            results.push_back(expectation);
          end
        end
      end
    endfunction

    // Each change takes effect at one edge, so once a result could only come from the new state of a key, an
    // enable or a profile, later requests of the same generation must not show the old state. Returns
    // JUDGED_RIGHT, JUDGED_WRONG or JUDGED_OLD (a result of the old state after the new one was seen).
    function int judge(int pipe, bit [33:0] key, int generation, ref expectation_t expected [$], input bit [55:0] seen);
      pipe_model p;
      expectation_t agreeing [$];
      bit current;
      bit old_only;
      bit all_entry_new;
      bit all_enable_new;
      bit all_profile_new;
      int index;

      p = pipes[pipe];
      current = generation == p.generation;
      old_only = 1'b0;
      foreach (expected[i]) begin
        if (expected[i].result != seen) continue;
        old_only = 1'b1;
        if (current && expected[i].judged_alone) begin
          if (!expected[i].entry_new && p.entry_new_seen.exists(key)) continue;
          if (!expected[i].enable_new && p.enable_new_seen) continue;
          if (!expected[i].profile_new && p.profile_new_seen[expected[i].profile_index]) continue;
        end
        agreeing.push_back(expected[i]);
      end
      if (agreeing.size() == 0) return old_only ? JUDGED_OLD : JUDGED_WRONG;

      if (current) begin
        all_entry_new = 1'b1;
        all_enable_new = 1'b1;
        all_profile_new = 1'b1;
        index = agreeing[0].profile_index;
        foreach (agreeing[i]) begin
          if (!agreeing[i].judged_alone || !agreeing[i].entry_new) all_entry_new = 1'b0;
          if (!agreeing[i].judged_alone || !agreeing[i].enable_new) all_enable_new = 1'b0;
          if (!agreeing[i].judged_alone || !agreeing[i].profile_new || agreeing[i].profile_index != index) begin
            all_profile_new = 1'b0;
          end
        end
        if (all_entry_new) p.entry_new_seen[key] = 1'b1;
        if (all_enable_new) p.enable_new_seen = 1'b1;
        if (all_profile_new) p.profile_new_seen[index] = 1'b1;
      end
      return JUDGED_RIGHT;
    endfunction

    // ENTRY CHANGES
    function void begin_entry(int pipe, bit [33:0] key, bit present, bit [29:0] data);
      entry_state_t state;
      state.present = present;
      state.data = data;
      pipes[pipe].alternatives[key] = state;
      pipes[pipe].add_key(key);
      pipes[pipe].next_generation();
    endfunction

    function void commit_entry(int pipe, bit [33:0] key);
      if (!pipes[pipe].alternatives.exists(key)) return;
      if (pipes[pipe].alternatives[key].present) begin
        pipes[pipe].entries[key] = pipes[pipe].alternatives[key].data;
      end else if (pipes[pipe].entries.exists(key)) begin
        pipes[pipe].entries.delete(key);
      end
      pipes[pipe].alternatives.delete(key);
      pipes[pipe].next_generation();
    endfunction

    function void drop_entry_change(int pipe, bit [33:0] key);
      if (pipes[pipe].alternatives.exists(key)) pipes[pipe].alternatives.delete(key);
      pipes[pipe].next_generation();
    endfunction

    // settle a key whose state is uncertain from what a lookup returned
    function void resolve_entry(int pipe, bit [33:0] key, bit present, bit [29:0] data);
      drop_entry_change(pipe, key);
      if (present) begin
        pipes[pipe].entries[key] = data;
      end else if (pipes[pipe].entries.exists(key)) begin
        pipes[pipe].entries.delete(key);
      end
    endfunction

    function void begin_clear(int pipe);
      pipes[pipe].all_may_miss = 1'b1;
      pipes[pipe].next_generation();
    endfunction

    function void commit_clear(int pipe);
      pipes[pipe].entries.delete();
      pipes[pipe].alternatives.delete();
      pipes[pipe].all_may_miss = 1'b0;
      pipes[pipe].stash_used = 1'b0;
      pipes[pipe].next_generation();
    endfunction

    // PROFILE AND ENABLE CHANGES
    function void begin_profile(int pipe, int index, bit [27:0] value);
      if (index >= profile_depth) return;
      pipes[pipe].profile_pending[index] = 1'b1;
      pipes[pipe].profile_next[index].valid = 1'b1;
      pipes[pipe].profile_next[index].value = value;
      pipes[pipe].next_generation();
    endfunction

    function void begin_enable(int pipe, bit value);
      if (value == pipes[pipe].enable && !pipes[pipe].enable_pending) return;
      pipes[pipe].enable_pending = 1'b1;
      pipes[pipe].enable_next = value;
      pipes[pipe].next_generation();
    endfunction

    // every earlier command of this pipe has executed
    function void commit_pipe(int pipe);
      for (int i = 0; i < 64; i++) begin
        if (pipes[pipe].profile_pending[i]) begin
          pipes[pipe].profiles[i] = pipes[pipe].profile_next[i];
          pipes[pipe].profile_pending[i] = 1'b0;
        end
      end
      if (pipes[pipe].enable_pending) begin
        pipes[pipe].enable = pipes[pipe].enable_next;
        pipes[pipe].enable_pending = 1'b0;
      end
      pipes[pipe].next_generation();
    endfunction

    // CORE RESET
    // The SRAMs keep their words, while the stash, the enables and the profiles are cleared. Entries of a pipe
    // that may have used its stash become uncertain until lookups settle them.
    function void core_reset();
      entry_state_t absent;
      absent.present = 1'b0;
      absent.data = '0;
      for (int k = 0; k < PIPES; k++) begin
        pipes[k].enable = 1'b0;
        pipes[k].enable_pending = 1'b0;
        for (int i = 0; i < 64; i++) begin
          pipes[k].profiles[i].valid = 1'b0;
          pipes[k].profile_pending[i] = 1'b0;
        end
        if (pipes[k].stash_used) begin
          foreach (pipes[k].entries[key]) begin
            if (!pipes[k].alternatives.exists(key)) pipes[k].alternatives[key] = absent;
          end
        end
        pipes[k].stash_used = 1'b0;
        pipes[k].next_generation();
      end
    endfunction
  endclass

  // KEY CLUSTERS
  // The H3 hash is linear, so keys that differ by a kernel combination land in a few chosen buckets. A cluster
  // gives 2^b buckets in a way with b bits, and every key of it has its candidates inside those buckets.
  class key_cluster;
    static function bit [7:0] bucket(int way, bit [33:0] key);
      return h3_hash(way, key);
    endfunction

    static function bit [31:0] hash_column(int bit_index);
      return {h3_row(3, bit_index), h3_row(2, bit_index), h3_row(1, bit_index), h3_row(0, bit_index)};
    endfunction

    // key bits 31:0 whose hash is exactly the target, by elimination (returns 0 when none exists)
    static function bit solve_key_delta(bit [31:0] target, output bit [31:0] delta);
      bit [31:0] basis_hash [32];
      bit [31:0] basis_key [32];
      bit basis_set [32];
      bit [31:0] vector;
      bit [31:0] source;
      int p;

      for (int i = 0; i < 32; i++) basis_set[i] = 1'b0;
      for (int j = 0; j < 32; j++) begin
        vector = hash_column(j);
        source = 32'd1 << j;
        p = 31;
        while (p >= 0 && vector != 0) begin
          if (vector[p]) begin
            if (basis_set[p]) begin
              vector = vector ^ basis_hash[p];
              source = source ^ basis_key[p];
            end else begin
              basis_set[p] = 1'b1;
              basis_hash[p] = vector;
              basis_key[p] = source;
              vector = '0;
            end
          end
          p--;
        end
      end

      vector = target;
      source = '0;
      delta = '0;
      for (int i = 31; i >= 0; i--) begin
        if (vector[i]) begin
          if (!basis_set[i]) return 1'b0;
          vector = vector ^ basis_hash[i];
          source = source ^ basis_key[i];
        end
      end
      delta = source;
      return 1'b1;
    endfunction

    // keys of one cluster around base, with bits_per_way[w] free bucket bits in way w
    static function void make(bit [33:0] base, int bits_per_way [4], ref bit [33:0] keys [$]);
      bit [31:0] deltas [$];
      bit [31:0] delta;
      bit [33:0] key;
      int found;

      keys.delete();
      for (int w = 0; w < 4; w++) begin
        found = 0;
        for (int b = 0; b < 8; b++) begin
          if (found < bits_per_way[w] && solve_key_delta(32'd1 << (8 * w + b), delta)) begin
            deltas.push_back(delta);
            found++;
          end
        end
      end
      for (int m = 0; m < (1 << deltas.size()); m++) begin
        key = base;
        foreach (deltas[d]) begin
          if (m[d]) key[31:0] = key[31:0] ^ deltas[d];
        end
        keys.push_back(key);
      end
    endfunction
  endclass

endpackage
