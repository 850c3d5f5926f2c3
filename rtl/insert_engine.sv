// Engine that runs the table commands, the cuckoo moves and the background stash walks of all pipes.
module insert_engine
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,                 // for the checks only: scan data shifts through the credit registers

  // COMMAND
  input  logic cmd_start,
  input  logic [2:0] cmd_op,
  input  logic [2:0] cmd_pipe,
  input  logic [33:0] cmd_key,
  input  logic [29:0] cmd_data,
  output logic busy,
  output logic [3:0] status_code,
  output logic [4:0] status_moves,
  output logic status_stashed,
  output logic [29:0] result_data,

  // BIST
  input  logic walk_block,
  output logic walk_quiet,

  // MAINTENANCE SOURCE
  output logic src_valid,
  input  logic src_ready,
  output mnt_cmd_t src_cmd,
  input  logic [7:0] src_credit,
  input  logic rsp_valid,
  input  logic [2:0] rsp_tag,
  input  logic [127:0] rsp_data
);

  localparam logic [2:0] COMMAND_INSERT = 3'd1;
  localparam logic [2:0] COMMAND_DELETE = 3'd3;
  localparam logic [2:0] COMMAND_FIND = 3'd4;
  localparam logic [2:0] COMMAND_CLEAR = 3'd5;

  localparam logic [3:0] CODE_INSERTED = 4'd1;
  localparam logic [3:0] CODE_UPDATED = 4'd2;
  localparam logic [3:0] CODE_DELETED = 4'd3;
  localparam logic [3:0] CODE_FOUND = 4'd4;
  localparam logic [3:0] CODE_NOT_FOUND = 4'd5;
  localparam logic [3:0] CODE_STASH_FULL = 4'd6;
  localparam logic [3:0] CODE_CLEARED = 4'd7;

  localparam logic [4:0] MOVE_LIMIT = 5'd16;     // bucket writes with a stash write, first eviction included
  localparam logic [7:0] REST_CYCLES = 8'd255;   // 256 cycles between unproductive walks

  typedef struct packed {
    logic [3:0] op;
    logic [3:0] way;
    logic [7:0] bucket;
    logic [127:0] data;
    logic stash_write;
    logic [2:0] stash_index;
    logic [63:0] stash_data;
  } bus_command_t;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START,
    STATE_READ_BUCKETS,
    STATE_WAIT_BUCKETS,
    STATE_WAIT_STASH,
    STATE_DECIDE,
    STATE_WRITE,
    STATE_WALK_START,
    STATE_PICK,
    STATE_WALK_READ,
    STATE_WALK_DECIDE,
    STATE_CLEAR,
    STATE_CLEAR_STASH,
    STATE_DRAIN
  } state_t;

  // COMMAND BUILDERS
  function automatic bus_command_t plain_command(input logic [3:0] op, input logic [31:0] indices);
    bus_command_t command;
    command = '0;
    command.op = op;
    command.way = op == OP_BUCKET_READ ? 4'b1111 : 4'b0000;
    command.data[31:0] = indices;
    return command;
  endfunction

  function automatic bus_command_t write_command(input logic [3:0] way, input logic [7:0] bucket,
                                                 input logic [127:0] word);
    bus_command_t command;
    command = '0;
    command.op = OP_BUCKET_WRITE;
    command.way = way;
    command.bucket = bucket;
    command.data = word;
    return command;
  endfunction

  function automatic bus_command_t with_stash(input bus_command_t base, input logic [2:0] index,
                                              input logic [63:0] entry);
    bus_command_t command;
    command = base;
    command.stash_write = 1'b1;
    command.stash_index = index;
    command.stash_data = entry;
    return command;
  endfunction

  function automatic logic [127:0] merge_slot(input logic [127:0] word, input logic slot, input logic [63:0] entry);
    return slot ? {entry, word[63:0]} : {word[127:64], entry};
  endfunction

  function automatic logic [63:0] slot_entry(input logic [127:0] word, input logic slot);
    return slot ? word[127:64] : word[63:0];
  endfunction

  // STATE
  state_t state;
  state_t after_write;                   // where a write goes once the issuer takes it
  logic command_pending;                 // accepted, waits for the walk in progress
  logic [2:0] job_op;
  logic [2:0] job_pipe;
  logic [33:0] job_key;
  logic [29:0] job_data;
  logic [2:0] pipe;                      // partition of every bus command
  logic background;
  logic walking;                         // the probe key is the homeless entry's
  logic [63:0] homeless;
  logic [2:0] stash_index;               // stash entry that holds the homeless entry
  logic left_valid;
  logic [1:0] left_way;                  // way whose bucket the homeless entry just left
  logic [1:0] turn_way;                  // round robin of victim ways
  logic [15:0] lfsr;
  logic [4:0] move_count;
  logic in_stash;
  logic [7:0] clear_bucket;
  logic [2:0] outstanding;

  // BUS COMMAND
  bus_command_t command;
  logic accepted;

  assign accepted = src_valid && src_ready;

  always_comb begin
    src_cmd = '0;
    src_cmd.partition = pipe;
    src_cmd.op = command.op;
    src_cmd.way = command.way;
    src_cmd.bucket = command.bucket;
    src_cmd.data = command.data;
    src_cmd.stash_write = command.stash_write;
    src_cmd.stash_index = command.stash_index;
    src_cmd.stash_data = command.stash_data;
  end

  // CANDIDATE BUCKETS
  // The probe key must be stable for one cycle before a bucket read or write uses the registered hashes.
  logic [33:0] probe_key;
  logic [3:0][7:0] candidate;

  assign probe_key = walking ? homeless[63:30] : job_key;

  // The beats of a read come back several cycles after the read is issued, so their compare takes a registered
  // copy of the probe key and starts from a flop.
  logic [33:0] compare_key;

  always_ff @(posedge clk) begin
    compare_key <= probe_key;
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      candidate[w] <= h3_hash(w, probe_key);
    end
  end

  // READ BEATS
  logic read_active;
  logic read_stash;
  logic beat;
  logic [1:0][63:0] beat_entry;
  logic [1:0] beat_match;
  logic [1:0] beat_empty;
  logic [1:0][2:0] beat_index;
  logic [1:0] beat_pick;

  // bucket read results
  logic [3:0][127:0] words;
  logic match_valid;
  logic [1:0] match_way;
  logic match_slot;
  logic free_valid;
  logic [1:0] free_way;
  logic free_slot;

  // stash read results
  logic stash_match_valid;
  logic [2:0] stash_match_index;
  logic [29:0] stash_match_data;
  logic stash_free_valid;
  logic [2:0] stash_free_index;
  logic stash_seen;                      // an occupied entry was read
  logic pick_valid;
  logic [2:0] pick_index;
  logic [63:0] pick_entry;
  logic [2:0] pick_from;
  logic pick_exact;

  assign beat = rsp_valid && read_active;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      beat_entry[s] = rsp_data[64*s +: 64];
      beat_match[s] = beat_entry[s][63:30] == compare_key;
      beat_empty[s] = beat_entry[s][63:62] == 2'b00;
      beat_index[s] = {rsp_tag[1:0], 1'(s)};
      beat_pick[s] = !beat_empty[s] && beat_index[s] >= pick_from && (!pick_exact || beat_index[s] == pick_from);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else if (accepted && op_is_read(command.op)) begin
      read_active <= 1'b1;
    end else if (beat && rsp_tag[2]) begin
      read_active <= 1'b0;
    end
  end

  // A read is taken only with no read active, so a beat never meets an accepted read and the bucket words
  // need not look at the issuer's handshake.
  always_ff @(posedge clk) begin
    if (beat && !read_stash) begin
      words[rsp_tag[1:0]] <= rsp_data;
    end
  end

  // Beats arrive in ascending order, so the first hit of each kind is the lowest way, slot or entry.
  always_ff @(posedge clk) begin
    if (accepted && command.op == OP_BUCKET_READ) begin
      read_stash <= 1'b0;
      match_valid <= 1'b0;
      free_valid <= 1'b0;
    end else if (accepted && command.op == OP_STASH_READ) begin
      read_stash <= 1'b1;
      stash_match_valid <= 1'b0;
      stash_free_valid <= 1'b0;
      stash_seen <= 1'b0;
      pick_valid <= 1'b0;
    end else if (beat && !read_stash) begin
      if (!match_valid && beat_match != 2'b00) begin
        match_valid <= 1'b1;
        match_way <= rsp_tag[1:0];
        match_slot <= !beat_match[0];
      end
      if (!free_valid && beat_empty != 2'b00) begin
        free_valid <= 1'b1;
        free_way <= rsp_tag[1:0];
        free_slot <= !beat_empty[0];
      end
    end else if (beat) begin
      if (!stash_match_valid && beat_match != 2'b00) begin
        stash_match_valid <= 1'b1;
        stash_match_index <= beat_index[beat_match[0] ? 0 : 1];
        stash_match_data <= beat_entry[beat_match[0] ? 0 : 1][29:0];
      end
      if (!stash_free_valid && beat_empty != 2'b00) begin
        stash_free_valid <= 1'b1;
        stash_free_index <= beat_index[beat_empty[0] ? 0 : 1];
      end
      if (beat_empty != 2'b11) begin
        stash_seen <= 1'b1;
      end
      if (!pick_valid && beat_pick != 2'b00) begin
        pick_valid <= 1'b1;
        pick_index <= beat_index[beat_pick[0] ? 0 : 1];
        pick_entry <= beat_entry[beat_pick[0] ? 0 : 1];
      end
    end
  end

  // WRITE TARGET
  // A present key is rewritten in place, else the lowest free slot is taken, else a victim is evicted. Victims
  // go round robin over the ways, skipping the way the homeless entry came from, with a random slot.
  logic [1:0] victim_way;
  logic [1:0] target_way;
  logic target_slot;
  logic [63:0] target_entry;
  logic [127:0] target_word;
  logic [63:0] displaced;                // entry the write replaces
  logic [127:0] write_word;
  logic [63:0] new_entry;
  logic [63:0] job_entry;

  assign victim_way = left_valid && turn_way == left_way ? turn_way + 2'd1 : turn_way;
  assign new_entry = {job_key, job_data};
  assign job_entry = job_op == COMMAND_DELETE ? 64'd0 : new_entry;

  always_comb begin
    if (match_valid) begin
      target_way = match_way;
      target_slot = match_slot;
    end else if (free_valid) begin
      target_way = free_way;
      target_slot = free_slot;
    end else begin
      target_way = victim_way;
      target_slot = lfsr[0];
    end
  end

  assign target_entry = walking ? homeless : job_entry;
  assign target_word = words[target_way];
  assign displaced = slot_entry(target_word, target_slot);
  assign write_word = merge_slot(target_word, target_slot, target_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // BACKGROUND WALK POSITION
  logic [2:0] position_pipe;
  logic [2:0] position_entry;
  logic [7:0] stash_hint;                // the pipe's stash may hold an entry
  logic resting;
  logic [7:0] rest_count;
  logic [2:0] next_entry;
  logic [2:0] next_pipe;

  assign next_entry = stash_index + 3'd1;
  assign next_pipe = stash_index == 3'd7 ? pipe + 3'd1 : pipe;

  // SEQUENCE
  logic command_known;

  assign command_known = cmd_op >= COMMAND_INSERT && cmd_op <= COMMAND_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      command_pending <= 1'b0;
      src_valid <= 1'b0;
      status_code <= 4'd0;
      status_moves <= 5'd0;
      status_stashed <= 1'b0;
      result_data <= '0;
      turn_way <= 2'd0;
      pipe <= 3'd0;
      position_pipe <= 3'd0;
      position_entry <= 3'd0;
      stash_hint <= 8'd0;
      resting <= 1'b0;
    end else begin
      if (cmd_start && !busy && command_known) begin
        busy <= 1'b1;
        command_pending <= 1'b1;
      end

      if (accepted) begin
        src_valid <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (resting) begin
            rest_count <= rest_count - 8'd1;
            if (rest_count == 8'd0) begin
              resting <= 1'b0;
            end
          end

          if (command_pending) begin
            command_pending <= 1'b0;
            pipe <= job_pipe;
            background <= 1'b0;
            walking <= 1'b0;
            state <= STATE_START;
          end else if (!walk_block && !resting && stash_hint[position_pipe]) begin
            pipe <= position_pipe;
            background <= 1'b1;
            walking <= 1'b1;
            left_valid <= 1'b0;
            move_count <= 5'd0;
            pick_from <= position_entry;
            pick_exact <= 1'b0;
            command <= plain_command(OP_STASH_READ, 32'd0);
            src_valid <= 1'b1;
            state <= STATE_WAIT_STASH;
          end else if (stash_hint != 8'd0 && !stash_hint[position_pipe]) begin
            position_pipe <= position_pipe + 3'd1;
            position_entry <= 3'd0;
          end
        end

        STATE_START: begin
          move_count <= 5'd0;
          in_stash <= 1'b0;
          left_valid <= 1'b0;
          if (job_op == COMMAND_CLEAR) begin
            clear_bucket <= 8'd0;
            command <= write_command(4'b1111, 8'd0, 128'd0);
            src_valid <= 1'b1;
            state <= STATE_CLEAR;
          end else if (job_key[33:32] == 2'b00) begin
            status_code <= CODE_NOT_FOUND;
            state <= STATE_DRAIN;
          end else begin
            state <= STATE_READ_BUCKETS;
          end
        end

        STATE_READ_BUCKETS: begin
          command <= plain_command(OP_BUCKET_READ, candidate);
          src_valid <= 1'b1;
          state <= STATE_WAIT_BUCKETS;
        end

        STATE_WAIT_BUCKETS: begin
          if (!src_valid && !read_active) begin
            if (walking) begin
              state <= STATE_WALK_DECIDE;
            end else begin
              command <= plain_command(OP_STASH_READ, 32'd0);
              src_valid <= 1'b1;
              state <= STATE_WAIT_STASH;
            end
          end
        end

        STATE_WAIT_STASH: begin
          if (!src_valid && !read_active) begin
            if (!stash_seen) begin
              stash_hint[pipe] <= 1'b0;
            end
            state <= walking ? STATE_PICK : STATE_DECIDE;
          end
        end

        // ENGINE COMMAND DECISION
        STATE_DECIDE: begin
          after_write <= STATE_DRAIN;
          state <= STATE_WRITE;
          command <= write_command(4'b0001 << target_way, candidate[target_way], write_word);
          if (job_op == COMMAND_FIND) begin
            state <= STATE_DRAIN;
            status_code <= match_valid || stash_match_valid ? CODE_FOUND : CODE_NOT_FOUND;
            if (match_valid || stash_match_valid) begin
              result_data <= match_valid ? displaced[29:0] : stash_match_data;
            end
          end else if (match_valid) begin
            status_code <= job_op == COMMAND_DELETE ? CODE_DELETED : CODE_UPDATED;
            src_valid <= 1'b1;
          end else if (stash_match_valid) begin
            status_code <= job_op == COMMAND_DELETE ? CODE_DELETED : CODE_UPDATED;
            command <= with_stash(plain_command(OP_STASH_ONLY, 32'd0), stash_match_index, job_entry);
            src_valid <= 1'b1;
          end else if (job_op != COMMAND_INSERT) begin
            status_code <= CODE_NOT_FOUND;
            state <= STATE_DRAIN;
          end else if (free_valid) begin
            status_code <= CODE_INSERTED;
            src_valid <= 1'b1;
          end else if (stash_free_valid) begin
            // The new key takes the victim's slot and the victim its stash entry at one edge.
            status_code <= CODE_INSERTED;
            command <= with_stash(write_command(4'b0001 << target_way, candidate[target_way], write_word),
                                  stash_free_index, displaced);
            src_valid <= 1'b1;
            after_write <= STATE_WALK_START;
            stash_hint[pipe] <= 1'b1;
            walking <= 1'b1;
            homeless <= displaced;
            stash_index <= stash_free_index;
            left_valid <= 1'b1;
            left_way <= target_way;
            turn_way <= target_way + 2'd1;
            move_count <= 5'd1;
            in_stash <= 1'b1;
          end else begin
            status_code <= CODE_STASH_FULL;
            state <= STATE_DRAIN;
          end

          // A delete may leave room for a stash resident, so the next walk starts there at once.
          if (job_op == COMMAND_DELETE && (match_valid || stash_match_valid)) begin
            position_pipe <= pipe;
            position_entry <= 3'd0;
            resting <= 1'b0;
          end
        end

        STATE_WRITE: begin
          if (accepted) begin
            state <= after_write;
          end
        end

        // WALK
        // Every walk starts with its own stash read once the credits of earlier commands are home.
        STATE_WALK_START: begin
          if (outstanding == 3'd0) begin
            pick_from <= stash_index;
            pick_exact <= 1'b1;
            command <= plain_command(OP_STASH_READ, 32'd0);
            src_valid <= 1'b1;
            state <= STATE_WAIT_STASH;
          end
        end

        STATE_PICK: begin
          if (pick_valid) begin
            homeless <= pick_entry;
            stash_index <= pick_index;
            state <= STATE_WALK_READ;
          end else begin
            in_stash <= 1'b0;
            state <= STATE_DRAIN;
            if (background) begin
              position_pipe <= pipe + 3'd1;
              position_entry <= 3'd0;
              resting <= 1'b1;
              rest_count <= REST_CYCLES;
            end
          end
        end

        // A background walk gives way to a waiting command or BIST between moves.
        STATE_WALK_READ: begin
          if (background && (command_pending || walk_block)) begin
            position_entry <= stash_index;
            state <= STATE_DRAIN;
          end else begin
            state <= STATE_READ_BUCKETS;
          end
        end

        // walk move
        STATE_WALK_DECIDE: begin
          move_count <= move_count + 5'd1;
          command <= with_stash(write_command(4'b0001 << target_way, candidate[target_way], write_word),
                                stash_index, free_valid ? 64'd0 : displaced);
          src_valid <= 1'b1;
          state <= STATE_WRITE;
          if (free_valid) begin
            after_write <= STATE_DRAIN;
            in_stash <= 1'b0;
            if (background) begin
              position_pipe <= next_pipe;
              position_entry <= next_entry;
            end
          end else begin
            after_write <= move_count + 5'd1 == MOVE_LIMIT ? STATE_DRAIN : STATE_WALK_READ;
            homeless <= displaced;
            left_valid <= 1'b1;
            left_way <= target_way;
            turn_way <= target_way + 2'd1;
            if (background && move_count + 5'd1 == MOVE_LIMIT) begin
              position_pipe <= next_pipe;
              position_entry <= next_entry;
              resting <= 1'b1;
              rest_count <= REST_CYCLES;
            end
          end
        end

        // CLEAR
        STATE_CLEAR: begin
          if (accepted && clear_bucket == 8'd255) begin
            command <= plain_command(OP_STASH_CLEAR, 32'd0);
            src_valid <= 1'b1;
            stash_hint[pipe] <= 1'b0;
            state <= STATE_CLEAR_STASH;
          end else if (accepted) begin
            clear_bucket <= clear_bucket + 8'd1;
            command <= write_command(4'b1111, clear_bucket + 8'd1, 128'd0);
            src_valid <= 1'b1;
          end
        end

        STATE_CLEAR_STASH: begin
          if (accepted) begin
            status_code <= CODE_CLEARED;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (outstanding == 3'd0) begin
            state <= STATE_IDLE;
            if (!background) begin
              busy <= 1'b0;
              if (job_op == COMMAND_INSERT) begin
                status_moves <= move_count;
                status_stashed <= in_stash;
              end
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // JOB
  always_ff @(posedge clk) begin
    if (cmd_start && !busy) begin
      job_op <= cmd_op;
      job_pipe <= cmd_pipe;
      job_key <= cmd_key;
      job_data <= cmd_data;
    end
  end

  // CREDITS
  // Every outstanding command goes to the one partition in pipe, so its credit bit alone counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(accepted) - 3'(src_credit[pipe]);
    end
  end

  assign walk_quiet = state == STATE_IDLE && !command_pending && outstanding == 3'd0;

  // CHECKS
  // Four commands can wait at the partition and one more in the issuer's holding register.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (outstanding <= 3'(QUEUE_DEPTH + 1));
      assert ((src_credit & ~(8'd1 << pipe)) == 8'd0);
      assert (!(cmd_start && busy));
    end
  end

endmodule
