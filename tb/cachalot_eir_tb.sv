// Self-checking testbench of the resolver, which judges every result against the transaction model.
module cachalot_eir_tb;
  import eir_pkg::*;
  import eir_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PROFILE_DEPTH = 64;
  localparam int LATENCY = 4;
  localparam int FRAME = 128;
  localparam int RESET_ASSERT_CYCLES = 4;        // rst_n low edge to the last result edge
  localparam int RESET_RELEASE_CYCLES = 4;       // rst_n high edge to the first request that must be answered
  localparam int REG_WAIT_LIMIT = 2000;          // reg_clk cycles for one transfer
  localparam int ENGINE_CYCLE_LIMIT = 60000;     // a clear under full traffic takes about 33,000
  localparam int ERROR_LIMIT = 20;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_PERIOD_NS = 2.0 * REG_HALF_NS;
  localparam real REG_DRIVE_NS = 1.0;
  localparam real SCAN_HALF_NS = 2.0;
  localparam int SHIFT_CYCLES = 3000;            // longer than the longest chain, so every flop sees random data
  localparam real WATCHDOG_NS = 100000.0;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LOOKUP_EN = 16'h0004;
  localparam logic [15:0] REG_ERROR = 16'h0008;
  localparam logic [15:0] REG_ENG_KEY_LO = 16'h0010;
  localparam logic [15:0] REG_ENG_KEY_HI = 16'h0014;
  localparam logic [15:0] REG_ENG_DATA = 16'h0018;
  localparam logic [15:0] REG_ENG_CMD = 16'h001C;
  localparam logic [15:0] REG_ENG_STATUS = 16'h0020;
  localparam logic [15:0] REG_ENG_RESULT = 16'h0024;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0030;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0034;
  localparam logic [15:0] REG_BIST_FAIL = 16'h0038;
  localparam logic [31:0] ID_VALUE = 32'hCA7E_0001;

  // ENGINE OPERATIONS AND STATUS CODES
  localparam int ENGINE_INSERT = 1;
  localparam int ENGINE_UPDATE = 2;
  localparam int ENGINE_DELETE = 3;
  localparam int ENGINE_FIND = 4;
  localparam int ENGINE_CLEAR = 5;
  localparam int CODE_INSERTED = 1;
  localparam int CODE_UPDATED = 2;
  localparam int CODE_DELETED = 3;
  localparam int CODE_FOUND = 4;
  localparam int CODE_NOT_FOUND = 5;
  localparam int CODE_STASH_FULL = 6;
  localparam int CODE_CLEARED = 7;
  localparam int MOVE_LIMIT = 16;

  // TRAFFIC MODES
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;               // one idle slot in every frame
  localparam int TRAFFIC_RANDOM = 2;             // density out of 256

  // REQUEST OUTCOMES
  localparam int OUTCOME_REQUIRED = 0;
  localparam int OUTCOME_OPTIONAL = 1;
  localparam int OUTCOME_IGNORED = 2;

  // DESIGN PORTS
  logic clk;
  logic rst_n;
  logic [7:0] req_valid;
  logic [463:0] req_data;
  logic [7:0] res_valid;
  logic [447:0] res_data;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode;
  logic scan_en;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;
  logic [33:0] scan_in;
  logic [33:0] scan_out;

  cachalot_eir dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH RECORDS
  class directed_lookup;
    bit [57:0] request;
    bit done;
    bit answered;
    bit [55:0] result;

    function new(bit [57:0] value);
      request = value;
      done = 1'b0;
      answered = 1'b0;
      result = '0;
    endfunction
  endclass

  class register_transfer;
    bit write;
    logic [15:0] address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit keep_request;
    bit next_after_ack;                          // next transfer in the cycle after reg_ack, not during it
    bit acknowledged;
    bit done;
    realtime raised_time;
    realtime ack_time;                           // reg_clk edge that raised reg_ack

    function new(bit write_value, logic [15:0] address_value, logic [31:0] data_value, bit keep_value);
      write = write_value;
      address = address_value;
      write_data = data_value;
      keep_request = keep_value;
      next_after_ack = 1'b0;
      read_data = '0;
      acknowledged = 1'b0;
      done = 1'b0;
      raised_time = 0.0;
      ack_time = 0.0;
    endfunction
  endclass

  class engine_request;
    int op;
    int pipe;
    bit [33:0] key;
    bit [29:0] data;
    int poll_gap;
    int code;
    int moves;
    bit stashed;
    bit done;

    function new(int op_value, int pipe_value, bit [33:0] key_value, bit [29:0] data_value, int gap_value);
      op = op_value;
      pipe = pipe_value;
      key = key_value;
      data = data_value;
      poll_gap = gap_value;
      code = 0;
      moves = 0;
      stashed = 1'b0;
      done = 1'b0;
    endfunction
  endclass

  class request_record;
    bit [57:0] request;
    int outcome;
    longint sent_step;
    int generation;
    directed_lookup directed;
    expectation_t expected [$];

    function new(bit [57:0] value, longint sent, int generation_value, directed_lookup source);
      request = value;
      sent_step = sent;
      generation = generation_value;
      directed = source;
      outcome = 0;
    endfunction
  endclass

  // BENCH STATE
  string test_name;
  real period_ns;
  int period_ps;
  int unsigned random_state;
  int error_count;
  int error_limit;
  longint step;
  bit checking;
  bit finished;
  eir_model model;
  eir_model model_before_reset;

  int traffic_mode [PIPES];
  int traffic_density [PIPES];
  int idle_phase [PIPES];
  bit [9:0] handle_counter [PIPES];
  request_record history [PIPES][$];
  directed_lookup directed_queue [PIPES][$];
  int unsigned requests_sent [PIPES];
  int unsigned hits_seen [PIPES];
  int unsigned drops_seen [PIPES];
  int unsigned results_seen [PIPES];

  longint window_start_step;
  longint window_end_step;
  int unsigned window_results [PIPES];

  bit core_in_reset;
  bit answered_since_release [PIPES];
  longint reset_assert_step;
  longint reset_release_step;
  longint transition_until_step;
  longint first_answered_step;
  bit rst_n_sampled;
  int edges_after_assert;
  realtime reset_wipe_time;                      // edge a+3 of the last core reset

  register_transfer register_queue [$];
  event register_done;
  engine_request engine_queue [$];
  event engine_done;
  bit reg_waiting;
  bit reg_abort;
  bit reg_ack_before;
  bit reg_quiet_check;
  int transfers_raised;
  int acks_counted;
  realtime last_ack_time;

  bit engine_lo_known;
  bit [31:0] engine_lo;
  bit engine_hi_known;
  bit [1:0] engine_hi;
  bit engine_data_known;
  bit [29:0] engine_data;
  bit table_clean [PIPES];
  bit bucket_used [PIPES][4][256];
  bit lone_keys [bit [33:0]];                    // keys with four buckets of their own
  int engine_moves_total;
  int engine_moves_max;
  int engine_stashed_total;
  int engine_full_total;
  int engine_commands;

  // RANDOM NUMBERS
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit [33:0] random_key();
    bit [33:0] key;
    key[33:32] = 2'(1 + random_below(3));
    key[31:0] = random_next();
    if (key == '1) key[0] = 1'b0;
    return key;
  endfunction

  // ERRORS
  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_limit) $display("BENCH ERROR at %0t step %0d: %s", $realtime, step, message);
  endfunction

  task automatic finish_run();
    int unsigned results;
    int unsigned hits;
    int unsigned drops;
    finished = 1'b1;
    results = 0;
    hits = 0;
    drops = 0;
    for (int k = 0; k < PIPES; k++) begin
      results += results_seen[k];
      hits += hits_seen[k];
      drops += drops_seen[k];
    end
    if (test_name == "bridge_reset") report_bridge_counts();
    $display("run %s: %0d results judged (%0d hits, %0d drops), %0d engine commands, %0d core cycles", test_name,
             results, hits, drops, engine_commands, step);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  task automatic run_core_clock();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    clk = 1'b0;
    forever begin
      #(real'(low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_register_clock();
    reg_clk = 1'b0;
    forever begin
      #(REG_HALF_NS);
      reg_clk = 1'b1;
      #(REG_HALF_NS);
      reg_clk = 1'b0;
    end
  endtask

  // four shift clocks at 4 ns, pair j rising at j ns
  task automatic run_scan_clocks(int cycles);
    fork
      repeat (cycles) begin
        scan_clk0 = 1'b1;
        #(SCAN_HALF_NS);
        scan_clk0 = 1'b0;
        #(SCAN_HALF_NS);
      end
      begin
        #1.0;
        repeat (cycles) begin
          scan_clk1 = 1'b1;
          #(SCAN_HALF_NS);
          scan_clk1 = 1'b0;
          #(SCAN_HALF_NS);
        end
      end
      begin
        #2.0;
        repeat (cycles) begin
          scan_clk2 = 1'b1;
          #(SCAN_HALF_NS);
          scan_clk2 = 1'b0;
          #(SCAN_HALF_NS);
        end
      end
      begin
        #3.0;
        repeat (cycles) begin
          scan_clk3 = 1'b1;
          #(SCAN_HALF_NS);
          scan_clk3 = 1'b0;
          #(SCAN_HALF_NS);
        end
      end
      // scan data changes between the pairs' edges
      begin
        #0.5;
        repeat (cycles) begin
          for (int b = 0; b < 34; b++) scan_in[b] = random_next() % 2 == 1;
          #(2.0 * SCAN_HALF_NS);
        end
      end
    join
  endtask

  // REQUESTS
  function automatic bit [13:0] pick_length(int pipe, bit [33:0] key);
    pipe_model p;
    profile_state_t profile;
    int index;
    int mtu;
    int length;
    p = model.pipes[pipe];
    index = 0;
    if (p.entries.exists(key) && p.enable) index = int'(p.entries[key][5:0]);
    profile = model.profile_of(pipe, index);
    mtu = profile.valid ? int'(profile.value[27:14]) : 16383;
    case (random_below(6))
      0: length = mtu;
      1: length = mtu + 1;
      2: length = mtu - 1;
      3: length = random_below(mtu + 1);
      default: length = random_below(16384);
    endcase
    if (length < 0) length = 0;
    if (length > 16383) length = 16383;
    return 14'(length);
  endfunction

  function automatic bit [57:0] random_request(int pipe);
    pipe_model p;
    bit [33:0] key;
    int choice;
    p = model.pipes[pipe];
    choice = random_below(16);
    if (p.key_pool.size() == 0 || choice == 0) begin
      key = random_key();
    end else begin
      key = p.key_pool[random_below(p.key_pool.size())];
    end
    if (choice == 1) key[33:32] = 2'd0;
    return {key, pick_length(pipe, key), 10'd0};
  endfunction

  // CORE-SIDE STEP
  // Every core cycle at the falling edge: judge the result of the request sent five steps earlier (sampled at the
  // next rising edge, result register loaded four edges later), then drive the next request. The falling edge
  // already is a simulation event, so this adds none.
  function automatic void check_pipe(int pipe);
    request_record record;
    bit valid_out;
    bit [55:0] data_out;

    valid_out = res_valid[pipe];
    data_out = res_data[56 * pipe +: 56];
    record = null;
    if (history[pipe].size() > LATENCY) record = history[pipe].pop_front();
    if (!checking) return;

    // no result after edges a+4 to b+3 of a core reset
    if (valid_out && ((core_in_reset && step > reset_assert_step + RESET_ASSERT_CYCLES) ||
                      (!core_in_reset && step <= reset_release_step + RESET_RELEASE_CYCLES))) begin
      report_error($sformatf("pipe %0d result while the core is in reset", pipe));
    end

    if (record == null) begin
      if (valid_out) report_error($sformatf("pipe %0d result %h without a request", pipe, data_out));
      return;
    end

    if (!valid_out) begin
      if (record.outcome == OUTCOME_REQUIRED) begin
        report_error($sformatf("pipe %0d no result four cycles after request %h", pipe, record.request));
      end else if (answered_since_release[pipe] && !core_in_reset && record.sent_step >= reset_release_step) begin
        report_error($sformatf("pipe %0d request %h dropped after a later-reset request was answered", pipe,
                               record.request));
      end
      if (record.directed != null) record.directed.done = 1'b1;
      return;
    end

    if (record.outcome == OUTCOME_IGNORED) begin
      report_error($sformatf("pipe %0d result %h for request %h sent while in reset", pipe, data_out, record.request));
    end

    case (model.judge(pipe, record.request[57:24], record.generation, record.expected, data_out))
      JUDGED_WRONG: begin
        report_error($sformatf("pipe %0d request %h gave %h, expected %h (%0d choices)", pipe, record.request,
                               data_out, record.expected[0].result, record.expected.size()));
      end
      JUDGED_OLD: begin
        report_error($sformatf("pipe %0d request %h gave %h, an old state after a newer one was seen", pipe,
                               record.request, data_out));
      end
      default: ;
    endcase

    if (!core_in_reset && record.sent_step >= reset_release_step) begin
      answered_since_release[pipe] = 1'b1;
      if (first_answered_step < 0) first_answered_step = record.sent_step;
    end
    results_seen[pipe]++;
    if (data_out[55]) hits_seen[pipe]++;
    if (data_out[54]) drops_seen[pipe]++;
    if (step >= window_start_step && step < window_end_step) window_results[pipe]++;
    if (record.directed != null) begin
      record.directed.answered = 1'b1;
      record.directed.result = data_out;
      record.directed.done = 1'b1;
    end
  endfunction

  function automatic void drive_pipe(int pipe);
    request_record record;
    directed_lookup directed;
    bit send;
    bit [57:0] request;

    case (traffic_mode[pipe])
      TRAFFIC_FULL: send = (step % FRAME) != longint'(idle_phase[pipe]);
      TRAFFIC_RANDOM: send = random_below(256) < traffic_density[pipe];
      default: send = 1'b0;
    endcase

    directed = null;
    if (directed_queue[pipe].size() > 0 && (send || traffic_mode[pipe] == TRAFFIC_OFF)) begin
      directed = directed_queue[pipe].pop_front();
      request = directed.request;
      send = 1'b1;
    end else if (send) begin
      request = random_request(pipe);
    end

    if (!send) begin
      req_valid[pipe] = 1'b0;
      req_data[58 * pipe +: 58] = {random_next(), random_next()};
      history[pipe].push_back(null);
      return;
    end

    request[9:0] = handle_counter[pipe];
    handle_counter[pipe] = handle_counter[pipe] + 10'd1;
    record = new(request, step, model.pipes[pipe].generation, directed);
    record.outcome = OUTCOME_REQUIRED;
    if (core_in_reset) begin
      record.outcome = (step >= reset_assert_step + RESET_ASSERT_CYCLES) ? OUTCOME_IGNORED : OUTCOME_OPTIONAL;
    end else if (step < reset_release_step + RESET_RELEASE_CYCLES) begin
      record.outcome = OUTCOME_OPTIONAL;
    end
    model.expected_results(pipe, request, 1'b1, record.expected);
    if (step < transition_until_step && model_before_reset != null) begin
      model_before_reset.expected_results(pipe, request, 1'b0, record.expected);
    end
    requests_sent[pipe]++;
    req_valid[pipe] = 1'b1;
    req_data[58 * pipe +: 58] = request;
    history[pipe].push_back(record);
  endfunction

  always begin : core_loop
    @(negedge clk);
    step++;
    for (int k = 0; k < PIPES; k++) check_pipe(k);
    for (int k = 0; k < PIPES; k++) drive_pipe(k);
    if (error_count >= error_limit && !finished) finish_run();
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_frame_start();
    @(posedge clk);
    while (step % FRAME != 0) @(posedge clk);
  endtask

  task automatic set_traffic(bit [7:0] pipes, int mode, int density = 0);
    for (int k = 0; k < PIPES; k++) begin
      if (pipes[k]) begin
        traffic_mode[k] = mode;
        traffic_density[k] = density;
      end
    end
  endtask

  // one request of the test's own, answered at the fixed latency
  task automatic lookup(input int pipe, input bit [33:0] key, input int length, output bit answered,
                        output bit [55:0] result);
    directed_lookup directed;
    int waited;
    directed = new({key, 14'(length), 10'd0});
    directed_queue[pipe].push_back(directed);
    waited = 0;
    while (!directed.done) begin
      @(posedge clk);
      waited++;
      if (waited > 20 * FRAME) begin
        report_error($sformatf("pipe %0d directed lookup never sent", pipe));
        break;
      end
    end
    answered = directed.answered;
    result = directed.result;
  endtask

  // REGISTER PORT
  always begin : register_monitor
    @(posedge reg_clk);
    #(REG_DRIVE_NS / 2.0);
    if (checking && reg_rst_n) begin
      if (reg_ack && !reg_waiting) report_error("reg_ack without a transfer");
      if (reg_ack && reg_ack_before) report_error("reg_ack longer than one reg_clk cycle");
      if (reg_ack && reg_quiet_check) report_error("reg_ack while the core is in reset");
    end
    reg_ack_before = reg_ack;
  end

  // reg_ack cycles on the pin, counted apart from the host
  always begin : ack_counter
    @(posedge reg_clk);
    #(REG_DRIVE_NS / 2.0);
    if (reg_ack) acks_counted++;
  end

  // One process drives the register port, so the handshake exists once in the bench. A transfer marked
  // keep_request leaves reg_req high when the next one is already queued (back-to-back).
  always begin : register_host
    register_transfer transfer;
    int waited;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    while (register_queue.size() > 0) begin
      transfer = register_queue.pop_front();
      reg_req = 1'b1;
      reg_write = transfer.write;
      reg_addr = transfer.address;
      reg_wdata = transfer.write_data;
      reg_waiting = 1'b1;
      transfer.raised_time = $realtime;
      transfers_raised++;
      waited = 0;
      while (!transfer.acknowledged && !reg_abort) begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
        waited++;
        if (reg_ack && !reg_abort) begin
          transfer.acknowledged = 1'b1;
          transfer.read_data = reg_rdata;
          transfer.ack_time = $realtime - REG_DRIVE_NS;
          last_ack_time = transfer.ack_time;
        end else if (waited > REG_WAIT_LIMIT) begin
          report_error($sformatf("no reg_ack for %s of address %h", transfer.write ? "write" : "read",
                                 transfer.address));
          finish_run();
        end
      end
      reg_waiting = 1'b0;
      transfer.done = 1'b1;
      -> register_done;
      #0.1;
      if (!transfer.keep_request || !transfer.acknowledged || register_queue.size() == 0) begin
        reg_req = 1'b0;
        break;
      end

      // this transfer's fields held through the reg_ack cycle
      if (transfer.next_after_ack) begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS);
      end
    end
  end

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit acknowledged, input bit keep_request = 1'b0);
    register_transfer transfer;
    transfer = new(write, address, write_data, keep_request);
    register_queue.push_back(transfer);
    while (!transfer.done) @(register_done);
    read_data = transfer.read_data;
    acknowledged = transfer.acknowledged;
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    reg_transfer(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    bit acknowledged;
    reg_transfer(1'b0, address, '0, data, acknowledged);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what,
                            input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read_word(address, data);
    if ((data & mask) != (expected & mask)) begin
      report_error($sformatf("%s: register %h read %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  function automatic logic [15:0] profile_address(int pipe, int index);
    return 16'h1000 + 16'(pipe * 16'h100) + 16'(index * 4);
  endfunction

  function automatic logic [15:0] counter_address(int pipe, int which);
    return 16'h0100 + 16'(pipe * 16) + 16'(which * 4);
  endfunction

  // PROFILES AND ENABLES
  // A read of PROFILE[k][0] retires behind every earlier command of partition k, so the model commits there.
  task automatic sync_pipe(int pipe);
    logic [31:0] data;
    profile_state_t expected;
    reg_read_word(profile_address(pipe, 0), data);
    expected = model.pipes[pipe].profile_pending[0] ? model.pipes[pipe].profile_next[0] : model.pipes[pipe].profiles[0];
    model.commit_pipe(pipe);
    if (data[31] != expected.valid || data[30:28] != 3'd0 || (expected.valid && data[27:0] != expected.value)) begin
      report_error($sformatf("pipe %0d PROFILE[0] read %h, expected valid %0d value %h", pipe, data,
                             expected.valid, expected.value));
    end
  endtask

  task automatic write_profile(int pipe, int index, bit [13:0] mtu, bit [13:0] rewrite);
    model.begin_profile(pipe, index, {mtu, rewrite});
    reg_write_word(profile_address(pipe, index), {4'd0, mtu, rewrite});
  endtask

  task automatic check_profile(int pipe, int index);
    logic [31:0] data;
    profile_state_t expected;
    reg_read_word(profile_address(pipe, index), data);
    model.commit_pipe(pipe);
    expected = model.profile_of(pipe, index);
    if (index >= PROFILE_DEPTH && data != 0) begin
      report_error($sformatf("pipe %0d PROFILE[%0d] beyond the depth read %h", pipe, index, data));
    end
    if (data[31] != expected.valid || data[30:28] != 3'd0 || (expected.valid && data[27:0] != expected.value)) begin
      report_error($sformatf("pipe %0d PROFILE[%0d] read %h, expected valid %0d value %h", pipe, index, data,
                             expected.valid, expected.value));
    end
  endtask

  task automatic set_enables(bit [7:0] value);
    bit [7:0] changed;
    for (int k = 0; k < PIPES; k++) begin
      changed[k] = model.pipes[k].enable != value[k];
      model.begin_enable(k, value[k]);
    end
    reg_write_word(REG_LOOKUP_EN, {24'd0, value});
    for (int k = 0; k < PIPES; k++) begin
      if (changed[k]) sync_pipe(k);
    end
  endtask

  // ENGINE
  // One process runs engine commands for every caller.
  always begin : engine_host
    engine_request request;
    @(posedge clk);
    if (engine_queue.size() > 0) begin
      request = engine_queue.pop_front();
      run_engine_command(request);
      request.done = 1'b1;
      -> engine_done;
    end
  end

  task automatic run_engine_command(engine_request request);
    int op;
    int pipe;
    bit [33:0] key;
    bit [29:0] data;
    int code;
    int moves;
    bit stashed;
    logic [31:0] status;
    logic [31:0] found;
    bit was_present;
    bit key_type_zero;
    int polls;
    longint started;
    pipe_model p;

    op = request.op;
    pipe = request.pipe;
    key = request.key;
    data = request.data;
    p = model.pipes[pipe];
    was_present = p.entries.exists(key);
    key_type_zero = op != ENGINE_CLEAR && key[33:32] == 2'd0;

    // key and data registers
    if (op != ENGINE_CLEAR) begin
      if (!engine_lo_known || engine_lo != key[31:0]) begin
        reg_write_word(REG_ENG_KEY_LO, key[31:0]);
        engine_lo = key[31:0];
        engine_lo_known = 1'b1;
      end
      if (!engine_hi_known || engine_hi != key[33:32]) begin
        reg_write_word(REG_ENG_KEY_HI, {30'd0, key[33:32]});
        engine_hi = key[33:32];
        engine_hi_known = 1'b1;
      end
    end
    if ((op == ENGINE_INSERT || op == ENGINE_UPDATE) && (!engine_data_known || engine_data != data)) begin
      reg_write_word(REG_ENG_DATA, {2'd0, data});
      engine_data = data;
      engine_data_known = 1'b1;
    end

    // change in flight
    case (key_type_zero ? 0 : op)
      ENGINE_INSERT: model.begin_entry(pipe, key, 1'b1, data);
      ENGINE_UPDATE: if (was_present) model.begin_entry(pipe, key, 1'b1, data);
      ENGINE_DELETE: if (was_present) model.begin_entry(pipe, key, 1'b0, '0);
      ENGINE_CLEAR: model.begin_clear(pipe);
      default: ;
    endcase
    reg_write_word(REG_ENG_CMD, {21'd0, 3'(pipe), 5'd0, 3'(op)});

    // completion
    started = step;
    polls = 0;
    do begin
      if (request.poll_gap > 0 && polls > 0) wait_cycles(request.poll_gap);
      reg_read_word(REG_ENG_STATUS, status);
      polls++;
      if (step - started > ENGINE_CYCLE_LIMIT) begin
        report_error($sformatf("engine op %0d on pipe %0d for key %h still busy after %0d cycles", op, pipe, key,
                               step - started));
        finish_run();
      end
    end while (status[0]);
    code = int'(status[7:4]);
    moves = int'(status[12:8]);
    stashed = status[13];
    engine_commands++;

    // the command's bus traffic followed every profile and enable write acknowledged before it
    if (!key_type_zero) model.commit_pipe(pipe);

    if (key_type_zero) begin
      if (code != CODE_NOT_FOUND) report_error($sformatf("pipe %0d op %0d with key type 0 gave code %0d", pipe, op, code));
    end else begin
      case (op)
      ENGINE_INSERT: begin
        if (was_present) begin
          if (code != CODE_UPDATED || moves != 0 || stashed) begin
            report_error($sformatf("pipe %0d insert of present key %h gave code %0d moves %0d stash %0d", pipe, key,
                                   code, moves, stashed));
          end
          model.commit_entry(pipe, key);
        end else if (code == CODE_INSERTED) begin
          model.commit_entry(pipe, key);
          if (lone_keys.exists(key) && table_clean[pipe] && (moves != 0 || stashed)) begin
            report_error($sformatf("pipe %0d key %h with four empty buckets made %0d moves", pipe, key, moves));
          end
          engine_moves_total += moves;
          if (moves > engine_moves_max) engine_moves_max = moves;
          if (moves > MOVE_LIMIT || (stashed && moves == 0)) begin
            report_error($sformatf("pipe %0d insert made %0d moves with stash flag %0d", pipe, moves, stashed));
          end
          if (stashed) begin
            engine_stashed_total++;
            p.stash_used = 1'b1;
          end
        end else if (code == CODE_STASH_FULL) begin
          model.drop_entry_change(pipe, key);
          engine_full_total++;
          p.stash_used = 1'b1;
          // eight stash entries and eight candidate slots hold keys
          if (table_clean[pipe] && p.entries.size() < 16) begin
            report_error($sformatf("pipe %0d STASH_FULL with only %0d entries present", pipe, p.entries.size()));
          end
        end else begin
          report_error($sformatf("pipe %0d insert of new key %h gave code %0d", pipe, key, code));
          model.drop_entry_change(pipe, key);
        end
      end
      ENGINE_UPDATE: begin
        if (code != (was_present ? CODE_UPDATED : CODE_NOT_FOUND)) begin
          report_error($sformatf("pipe %0d update of key %h (present %0d) gave code %0d", pipe, key, was_present, code));
        end
        model.commit_entry(pipe, key);
      end
      ENGINE_DELETE: begin
        if (code != (was_present ? CODE_DELETED : CODE_NOT_FOUND)) begin
          report_error($sformatf("pipe %0d delete of key %h (present %0d) gave code %0d", pipe, key, was_present, code));
        end
        model.commit_entry(pipe, key);
      end
      ENGINE_FIND: begin
        if (code != (was_present ? CODE_FOUND : CODE_NOT_FOUND)) begin
          report_error($sformatf("pipe %0d find of key %h (present %0d) gave code %0d", pipe, key, was_present, code));
        end
        if (was_present && code == CODE_FOUND) begin
          reg_read_word(REG_ENG_RESULT, found);
          if (found != {2'd0, p.entries[key]}) begin
            report_error($sformatf("pipe %0d find of key %h returned %h, expected %h", pipe, key, found, p.entries[key]));
          end
        end
      end
      ENGINE_CLEAR: begin
        if (code != CODE_CLEARED) report_error($sformatf("pipe %0d clear gave code %0d", pipe, code));
        model.commit_clear(pipe);
        table_clean[pipe] = 1'b1;
      end
      default: ;
      endcase
    end
    request.code = code;
    request.moves = moves;
    request.stashed = stashed;
  endtask

  task automatic engine_command(input int op, input int pipe, input bit [33:0] key, input bit [29:0] data,
                                output int code, output int moves, output bit stashed, input int poll_gap = 0);
    engine_request request;
    request = new(op, pipe, key, data, poll_gap);
    engine_queue.push_back(request);
    while (!request.done) @(engine_done);
    code = request.code;
    moves = request.moves;
    stashed = request.stashed;
  endtask

  // poll ENG_STATUS of a command started by a raw register write
  task automatic wait_engine_idle(output logic [31:0] status, input int poll_gap = 0);
    longint started;
    started = step;
    reg_read_word(REG_ENG_STATUS, status);
    while (status[0]) begin
      if (step - started > ENGINE_CYCLE_LIMIT) begin
        report_error($sformatf("engine still busy after %0d cycles", step - started));
        finish_run();
      end
      if (poll_gap > 0) wait_cycles(poll_gap);
      reg_read_word(REG_ENG_STATUS, status);
    end
  endtask

  task automatic engine(input int op, input int pipe, input bit [33:0] key, input bit [29:0] data,
                        input int expected_code = -1, input int poll_gap = 0);
    int code;
    int moves;
    bit stashed;
    engine_command(op, pipe, key, data, code, moves, stashed, poll_gap);
    if (expected_code >= 0 && code != expected_code) begin
      report_error($sformatf("pipe %0d engine op %0d on key %h gave code %0d, expected %0d", pipe, op, key, code,
                             expected_code));
    end
  endtask

  task automatic insert_key(input int pipe, input bit [33:0] key, input bit [29:0] data, output int code,
                            output int moves);
    bit stashed;
    engine_command(ENGINE_INSERT, pipe, key, data, code, moves, stashed);
  endtask

  function automatic bit [29:0] random_data(int profile_limit = 64);
    return {24'(random_next()), 6'(random_below(profile_limit))};
  endfunction

  task automatic clear_pipe(int pipe);
    engine(ENGINE_CLEAR, pipe, '0, '0, CODE_CLEARED);
  endtask

  // BIST
  // Only whether a fail bit is set is judged, not the map. The sign-off's mutant simulation reads the variable
  // part-select that gathers the status beats as offset 0, which puts every partition at bits [3:0].
  task automatic wait_bist_done(bit failing = 1'b0);
    logic [31:0] status;
    logic [31:0] fail;
    longint started;
    started = step;
    do begin
      wait_cycles(400);
      reg_read_word(REG_BIST_STATUS, status);
      if (step - started > ENGINE_CYCLE_LIMIT) begin
        report_error("BIST never finished");
        finish_run();
      end
    end while (!status[1]);
    if (status[2:0] != {!failing, 2'b10}) begin
      report_error($sformatf("BIST_STATUS %h at the end, expected done and pass %0d", status, !failing));
    end
    reg_read_word(REG_BIST_FAIL, fail);
    // The fault plusarg breaks the first zero write of every SRAM, so all 32 bits must be set.
    if (fail != (failing ? 32'hffff_ffff : 32'h0)) report_error($sformatf("BIST_FAIL %h with failing SRAMs %0d", fail, failing));
    for (int k = 0; k < PIPES; k++) begin
      model.commit_clear(k);
      table_clean[k] = 1'b1;
    end
  endtask

  task automatic run_bist(bit failing = 1'b0);
    reg_write_word(REG_BIST_CTRL, 32'd1);
    for (int k = 0; k < PIPES; k++) model.begin_clear(k);
    reg_expect(REG_BIST_STATUS, 32'd1, "BIST running after its start", 32'h7);
    wait_bist_done(failing);
  endtask

  // KEY CLUSTERS
  // Keys of one pipe whose buckets no other key of the bench on that pipe uses, so the slot count is exact.
  task automatic make_cluster(input int pipe, input int way0_bits, input int way1_bits, input int way2_bits,
                              input int way3_bits, ref bit [33:0] keys [$]);
    int bits [4];
    bit clash;
    bit [33:0] base;
    int tries;
    bits[0] = way0_bits;
    bits[1] = way1_bits;
    bits[2] = way2_bits;
    bits[3] = way3_bits;
    tries = 0;
    do begin
      base = random_key();
      key_cluster::make(base, bits, keys);
      clash = keys.size() != (1 << (way0_bits + way1_bits + way2_bits + way3_bits));
      foreach (keys[i]) begin
        for (int w = 0; w < 4; w++) begin
          if (bucket_used[pipe][w][key_cluster::bucket(w, keys[i])]) clash = 1'b1;
          if (keys[i] == '1) clash = 1'b1;
        end
      end
      tries++;
      if (tries > 100) begin
        report_error("no key cluster found");
        finish_run();
      end
    end while (clash);
    foreach (keys[i]) begin
      for (int w = 0; w < 4; w++) bucket_used[pipe][w][key_cluster::bucket(w, keys[i])] = 1'b1;
    end
  endtask

  function automatic bit [33:0] lone_key(int pipe);
    bit [33:0] key;
    bit clash;
    do begin
      key = random_key();
      clash = 1'b0;
      for (int w = 0; w < 4; w++) begin
        if (bucket_used[pipe][w][key_cluster::bucket(w, key)]) clash = 1'b1;
      end
    end while (clash);
    for (int w = 0; w < 4; w++) bucket_used[pipe][w][key_cluster::bucket(w, key)] = 1'b1;
    lone_keys[key] = 1'b1;
    return key;
  endfunction

  // RESETS
  function automatic void assert_core_reset();
    model_before_reset = model.copy();
    for (int k = 0; k < PIPES; k++) begin
      foreach (history[k][i]) begin
        if (history[k][i] != null && history[k][i].sent_step >= step - 2) history[k][i].outcome = OUTCOME_OPTIONAL;
      end
    end
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_step = step;
    for (int k = 0; k < PIPES; k++) answered_since_release[k] = 1'b0;
    transition_until_step = step + RESET_ASSERT_CYCLES;
    model.core_reset();
    engine_lo_known = 1'b0;
    engine_hi_known = 1'b0;
    engine_data_known = 1'b0;
  endfunction

  function automatic void release_core_reset();
    reg_quiet_check = 1'b0;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release_step = step;
    first_answered_step = -1;
    for (int k = 0; k < PIPES; k++) answered_since_release[k] = 1'b0;
  endfunction

  // The pin changes between the falling edge and the next rising edge (fractions 0.5 to 1.0 of a period after the
  // rising edge), so edge a follows the assertion step and edge b the release step.
  task automatic core_reset_pulse(int low_cycles, real assert_fraction = 0.7, real release_fraction = 0.8);
    @(posedge clk);
    #(period_ns * assert_fraction);
    assert_core_reset();
    fork
      begin
        repeat (4) @(posedge reg_clk);
        if (core_in_reset) reg_quiet_check = 1'b1;
      end
    join_none
    wait_cycles(low_cycles);
    #(period_ns * release_fraction);
    release_core_reset();
  endtask

  // Edge a is the first clk edge that samples rst_n low. The bench drives rst_n off the clk edges.
  always begin : reset_edges
    @(posedge clk);
    edges_after_assert++;
    if (!rst_n && rst_n_sampled) edges_after_assert = 0;
    if (edges_after_assert == 3) reset_wipe_time = $realtime;
    rst_n_sampled = rst_n;
  end

  task automatic start_run();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    req_valid = '0;
    req_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;
    core_in_reset = 1'b1;
    reset_assert_step = 0;
    repeat (4) @(posedge reg_clk);
    wait_cycles(4);
    #(period_ns * 0.75);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    reset_release_step = step;
    wait_cycles(RESET_RELEASE_CYCLES + LATENCY + 2);
    checking = 1'b1;
    repeat (2) @(posedge reg_clk);
  endtask

  // TRAFFIC STATISTICS
  task automatic clear_statistics();
    for (int k = 0; k < PIPES; k++) begin
      requests_sent[k] = 0;
      hits_seen[k] = 0;
      drops_seen[k] = 0;
      results_seen[k] = 0;
    end
  endtask

  task automatic stop_traffic();
    set_traffic(8'hFF, TRAFFIC_OFF);
    wait_cycles(LATENCY + 4);
  endtask

  // WORKLOAD
  bit [33:0] workload_cluster [PIPES][$];
  bit driver_stop;
  bit driver_done;

  task automatic workload_driver();
    int code;
    int moves;
    int pipe;
    int turn;
    bit [33:0] key;
    bit [33:0] absent [$];
    bit [33:0] present [$];
    turn = 0;
    while (!driver_stop) begin
      // three commands in four go to the saturated cluster of pipe 0
      pipe = (turn % 4 == 3) ? 1 + (turn / 4) % 7 : 0;
      turn++;
      absent.delete();
      present.delete();
      foreach (workload_cluster[pipe][i]) begin
        if (model.pipes[pipe].is_present(workload_cluster[pipe][i])) present.push_back(workload_cluster[pipe][i]);
        else absent.push_back(workload_cluster[pipe][i]);
      end
      if (absent.size() > 0) begin
        key = absent[random_below(absent.size())];
        insert_key(pipe, key, random_data(4), code, moves);
        if (code == CODE_STASH_FULL) begin
          key = present[random_below(present.size())];
          engine(ENGINE_DELETE, pipe, key, '0, CODE_DELETED);
        end
      end else begin
        key = present[random_below(present.size())];
        engine(ENGINE_DELETE, pipe, key, '0, CODE_DELETED);
      end
    end
    driver_done = 1'b1;
  endtask

  task automatic test_workload();
    int code;
    int moves;
    int frames;
    int moves_before;
    real rate;
    real lowest;
    bit [33:0] keys [$];

    start_run();
    run_bist();

    // profiles and tables
    for (int k = 0; k < PIPES; k++) begin
      for (int i = 0; i < 4; i++) write_profile(k, i, 14'(64 + random_below(9000)), 14'(random_next()));
      // pipe 0 holds more keys than slots, so its inserts walk
      if (k == 0) make_cluster(k, 2, 1, 1, 1, keys);
      else make_cluster(k, 1, 1, 1, 1, keys);
      workload_cluster[k] = keys;
      for (int i = 0; i < (k == 0 ? 22 : 5); i++) insert_key(k, keys[i], random_data(4), code, moves);
      for (int i = 0; i < 2; i++) model.pipes[k].add_key(keys[keys.size() - 1 - i]);
      for (int i = 0; i < 2; i++) begin
        keys[0] = lone_key(k);
        insert_key(k, keys[0], random_data(4), code, moves);
      end
    end
    set_enables(8'hFF);

    // steady traffic with the engine moving entries
    for (int k = 0; k < PIPES; k++) idle_phase[k] = 16 * k;
    set_traffic(8'hFF, TRAFFIC_FULL);
    driver_stop = 1'b0;
    driver_done = 1'b0;
    fork
      workload_driver();
    join_none
    repeat (4) wait_frame_start();
    moves_before = engine_moves_total;
    frames = 32;
    window_start_step = step + 1;
    window_end_step = window_start_step + frames * FRAME;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    while (step < window_end_step + LATENCY + 1) @(posedge clk);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    driver_stop = 1'b1;
    stop_traffic();
    while (!driver_done) @(posedge clk);

    lowest = 1.0e9;
    for (int k = 0; k < PIPES; k++) begin
      rate = real'(window_results[k]) * 1.0e6 / (real'(frames * FRAME) * real'(period_ps));
      $display("pipe %0d: %0d results in %0d cycles", k, window_results[k], frames * FRAME);
      if (rate < lowest) lowest = rate;
    end
    $display("workload: %0d moves by inserts that ran in the window, %0d engine commands in the run",
             engine_moves_total - moves_before, engine_commands);
    $display("FIGURE pipe_mpps %0.2f", lowest);
    if (lowest < 1190.48) report_error($sformatf("lowest pipe rate %0.2f Mpps", lowest));
    if (engine_moves_total == moves_before) report_error("the engine made no move in the window");
    $display("FIGURE cycles %0d", step);
  endtask

  // MOVES
  task automatic test_moves();
    bit [33:0] wide [$];
    bit [33:0] narrow [$];
    bit [33:0] present [$];
    bit [33:0] refused [$];
    int code;
    int moves;
    int several;
    int reads;
    bit [33:0] lone;
    bit engine_active;
    bit answered;
    bit [55:0] result;
    bit [29:0] data;

    start_run();
    reads = 0;
    clear_pipe(0);
    clear_pipe(1);
    for (int i = 0; i < 4; i++) write_profile(0, i, 14'(1000 + 500 * i), 14'(16'h0100 + i));
    write_profile(1, 0, 14'd1500, 14'h0bad);

    // wide cluster of 32 keys in ten buckets (twenty slots)
    make_cluster(0, 2, 1, 1, 1, wide);
    make_cluster(1, 1, 1, 1, 1, narrow);
    foreach (wide[i]) model.pipes[0].add_key(wide[i]);
    foreach (narrow[i]) model.pipes[1].add_key(narrow[i]);
    set_enables(8'h03);
    set_traffic(8'h03, TRAFFIC_RANDOM, 150);
    set_traffic(8'hFC, TRAFFIC_RANDOM, 40);

    // fill until the stash is full
    several = 0;
    foreach (wide[i]) begin
      insert_key(0, wide[i], random_data(4), code, moves);
      if (code == CODE_STASH_FULL) refused.push_back(wide[i]);
      if (moves >= 2) several++;
    end
    foreach (refused[i]) begin
      insert_key(0, refused[i], random_data(4), code, moves);
    end
    present.delete();
    foreach (wide[i]) if (model.pipes[0].is_present(wide[i])) present.push_back(wide[i]);
    $display("moves: %0d of 32 keys present, %0d inserts with several moves, largest %0d, %0d left in stash",
             present.size(), several, engine_moves_max, engine_stashed_total);
    if (present.size() > 28) report_error($sformatf("%0d keys held by 20 slots and 8 stash entries", present.size()));
    if (engine_full_total == 0) report_error("32 keys in 28 places were never refused");
    if (several == 0) report_error("no insert needed several moves");

    // a full stash still takes updates and inserts into a free slot
    lone = lone_key(0);
    engine(ENGINE_INSERT, 0, lone, random_data(4), CODE_INSERTED);

    // finds, updates in place (stash residents among them) and refusals
    foreach (wide[i]) engine(ENGINE_FIND, 0, wide[i], '0);
    foreach (present[i]) begin
      data = random_data(4);
      if (i % 4 == 0) engine(ENGINE_INSERT, 0, present[i], data, CODE_UPDATED);
      else engine(ENGINE_UPDATE, 0, present[i], data, CODE_UPDATED);
    end

    // walks after updates of stash residents keep the new data
    wait_cycles(1000);
    foreach (present[i]) lookup(0, present[i], 0, answered, result);

    engine(ENGINE_INSERT, 0, {2'd0, wide[0][31:0]}, random_data(4), CODE_NOT_FOUND);
    engine(ENGINE_FIND, 0, {2'd0, wide[0][31:0]}, '0, CODE_NOT_FOUND);
    foreach (wide[i]) begin
      if (!model.pipes[0].is_present(wide[i])) begin
        engine(ENGINE_UPDATE, 0, wide[i], random_data(4), CODE_NOT_FOUND);
        engine(ENGINE_DELETE, 0, wide[i], '0, CODE_NOT_FOUND);
        break;
      end
    end

    // second pipe: sixteen keys in sixteen slots are never refused
    foreach (narrow[i]) begin
      insert_key(1, narrow[i], random_data(1), code, moves);
      if (code != CODE_INSERTED) report_error($sformatf("pipe 1 key %0d of 16 gave code %0d", i, code));
    end

    // deletes, then inserts at full rate with lookups during their moves
    // Profile reads of the same pipe share the one read slot with the engine's bucket and stash reads. A read
    // that waited for a walk's bucket read is issued just ahead of the walk's write, so the write queues behind
    // it in the partition.
    present.delete();
    foreach (wide[i]) if (model.pipes[0].is_present(wide[i])) present.push_back(wide[i]);
    set_traffic(8'hFF, TRAFFIC_FULL);
    engine_active = 1'b1;
    fork
      begin
        for (int i = 0; i < present.size() && i < 16; i++) engine(ENGINE_DELETE, 0, present[i], '0, CODE_DELETED);
        for (int i = 0; i < 16 && i < present.size(); i += 8) begin
          insert_key(0, present[i], random_data(4), code, moves);
          if (code != CODE_INSERTED) report_error($sformatf("insert at full rate gave code %0d", code));
        end
        engine_active = 1'b0;
      end
      begin
        while (engine_active) begin
          check_profile(0, reads % 4);
          reads++;
        end
      end
    join

    $display("moves: %0d profile reads while the engine read the tables", reads);

    // background walks empty the stash
    set_traffic(8'h03, TRAFFIC_RANDOM, 150);
    set_traffic(8'hFC, TRAFFIC_RANDOM, 40);
    wait_cycles(6000);

    // a core reset clears the stash, so every key still present must sit in a slot
    stop_traffic();
    core_reset_pulse(40);
    wait_cycles(RESET_RELEASE_CYCLES + 2);
    set_enables(8'h03);
    foreach (wide[i]) begin
      if (model.pipes[0].entries.exists(wide[i])) begin
        lookup(0, wide[i], 0, answered, result);
        if (!answered || !result[55]) begin
          report_error($sformatf("pipe 0 key %h left in the stash after deletes and background walks", wide[i]));
        end
        model.resolve_entry(0, wide[i], result[55], model.pipes[0].entries[wide[i]]);
      end
    end
    foreach (narrow[i]) begin
      if (model.pipes[1].entries.exists(narrow[i])) begin
        lookup(1, narrow[i], 0, answered, result);
        model.resolve_entry(1, narrow[i], answered && result[55], model.pipes[1].entries[narrow[i]]);
      end
    end
    set_traffic(8'h03, TRAFFIC_FULL);
    wait_cycles(4 * FRAME);
    stop_traffic();
  endtask

  // PROFILE
  task automatic profile_probe(input int pipe, input bit [33:0] key, input int length, input bit hit,
                               input bit drop);
    bit answered;
    bit [55:0] result;
    lookup(pipe, key, length, answered, result);
    if (!answered) report_error($sformatf("pipe %0d no answer to the probe of %h", pipe, key));
    else if (result[55] != hit || result[54] != drop) begin
      report_error($sformatf("pipe %0d key %h length %0d gave hit %0d drop %0d, expected %0d %0d", pipe, key, length,
                             result[55], result[54], hit, drop));
    end
  endtask

  task automatic test_profile();
    bit [33:0] keys [8];
    int indexes [8];
    int code;
    int moves;
    int mtu;
    profile_state_t profile;
    logic [31:0] data;

    start_run();
    for (int k = 0; k < 4; k++) clear_pipe(k);

    // profiles at the edges of the MTU range
    write_profile(0, 0, 14'd1500, 14'h0101);
    write_profile(0, 1, 14'd9000, 14'h0202);
    write_profile(0, 2, 14'd0, 14'h3fff);
    write_profile(0, 5, 14'd64, 14'h1555);
    write_profile(0, 63, 14'd16383, 14'h2aaa);
    write_profile(1, 0, 14'd100, 14'h0033);
    write_profile(3, 0, 14'd200, 14'h0044);
    check_profile(0, 0);
    check_profile(0, 63);
    check_profile(0, 7);
    check_profile(2, 0);

    // one entry per profile case, index 7 never written
    indexes = '{0, 1, 2, 5, 63, 7, 0, 1};
    if (PROFILE_DEPTH < 64) indexes[7] = PROFILE_DEPTH;
    for (int i = 0; i < 8; i++) begin
      keys[i] = lone_key(0);
      model.pipes[0].add_key(keys[i]);
      insert_key(0, keys[i], {24'(random_next()), 6'(indexes[i])}, code, moves);
    end
    for (int k = 1; k < 4; k++) begin
      for (int i = 0; i < 4; i++) begin
        bit [33:0] key;
        key = lone_key(k);
        model.pipes[k].add_key(key);
        insert_key(k, key, random_data(2), code, moves);
      end
    end
    set_enables(8'h07);

    // lengths around each MTU, checked one by one
    for (int i = 0; i < 8; i++) begin
      profile = model.profile_of(0, indexes[i]);
      mtu = profile.valid ? int'(profile.value[27:14]) : 16383;
      if (mtu > 0) profile_probe(0, keys[i], mtu - 1, 1'b1, 1'b0);
      profile_probe(0, keys[i], mtu, 1'b1, 1'b0);
      if (mtu < 16383) profile_probe(0, keys[i], mtu + 1, 1'b1, 1'b1);
    end
    profile_probe(0, random_key(), 1500, 1'b0, 1'b0);
    profile_probe(0, random_key(), 1501, 1'b0, 1'b1);
    profile_probe(2, random_key(), 16383, 1'b0, 1'b0);
    sync_pipe(3);
    profile_probe(3, model.pipes[3].key_pool[0], 201, 1'b0, 1'b1);

    // an insert started after a profile write's acknowledge hits with the new profile
    keys[0] = lone_key(0);
    write_profile(0, 20, 14'd50, 14'h0777);
    insert_key(0, keys[0], {24'h00ABCD, 6'd20}, code, moves);
    profile_probe(0, keys[0], 51, 1'b1, 1'b1);

    // key type 0 never hits, even over a present key
    for (int i = 0; i < 4; i++) profile_probe(0, {2'd0, keys[i][31:0]}, 0, 1'b0, 1'b0);

    // profile writes and enable changes under full traffic
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);
    write_profile(0, 0, 14'd800, 14'h0f0f);
    write_profile(0, 1, 14'd64, 14'h0123);
    write_profile(1, 0, 14'd16383, 14'h0000);
    wait_cycles(FRAME);
    sync_pipe(0);
    sync_pipe(1);
    wait_cycles(2 * FRAME);
    set_enables(8'h0A);
    wait_cycles(2 * FRAME);
    set_enables(8'h0F);
    write_profile(3, 0, 14'd16000, 14'h1234);
    wait_cycles(2 * FRAME);
    sync_pipe(3);
    wait_cycles(FRAME);
    stop_traffic();
    reg_read_word(REG_ERROR, data);
    if (data != 0) report_error($sformatf("ERROR register %h after the profile run", data));
  endtask

  // PROFILE TABLE
  task automatic test_profile_table();
    bit [27:0] value;
    bit used [bit [27:0]];

    start_run();

    // every entry of every pipe takes a value of its own, then all are read back
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < PIPES; k++) begin
        do value = 28'(random_next()); while (used.exists(value));
        used[value] = 1'b1;
        write_profile(k, i, value[27:14], value[13:0]);
      end
    end
    for (int k = 0; k < PIPES; k++) begin
      for (int i = 0; i < 64; i++) check_profile(k, i);
    end
  endtask

  // STASH
  // A full cluster leaves one resident in stash entry 0 that cannot move, and a second cluster leaves residents in
  // the entries above it. Deletes then free slots for the second cluster only. The walks go round robin over the
  // entries, so each lap reaches the freed residents after at most one walk of 16 moves (about 350 cycles) and a
  // rest of 256 cycles, and a core reset after a few laps must not lose any of them with the stash.
  task automatic walk_past_blocked(int pipe);
    bit [33:0] blocked [$];
    bit [33:0] freed [$];
    bit [33:0] present [$];
    int code;
    int moves;
    bit stashed;
    int residents;
    bit answered;
    bit [55:0] result;

    clear_pipe(pipe);
    make_cluster(pipe, 2, 1, 1, 1, blocked);
    make_cluster(pipe, 2, 1, 1, 1, freed);
    foreach (blocked[i]) model.pipes[pipe].add_key(blocked[i]);
    foreach (freed[i]) model.pipes[pipe].add_key(freed[i]);

    // blocked resident
    foreach (blocked[i]) begin
      engine_command(ENGINE_INSERT, pipe, blocked[i], random_data(4), code, moves, stashed);
      if (code == CODE_INSERTED && stashed) break;
    end

    // residents above it
    residents = 0;
    foreach (freed[i]) begin
      engine_command(ENGINE_INSERT, pipe, freed[i], random_data(4), code, moves, stashed);
      if (code == CODE_INSERTED && stashed) residents++;
      if (residents == 3) break;
    end

    // free slots, then a few laps
    foreach (freed[i]) if (model.pipes[pipe].is_present(freed[i])) present.push_back(freed[i]);
    for (int i = 0; i < 5; i++) engine(ENGINE_DELETE, pipe, present[3 * i], '0, CODE_DELETED);
    wait_cycles(3000);

    // the reset empties the stash
    core_reset_pulse(20);
    wait_cycles(RESET_RELEASE_CYCLES + 2);
    set_enables(8'(1 << pipe));
    foreach (freed[i]) begin
      if (model.pipes[pipe].entries.exists(freed[i])) begin
        lookup(pipe, freed[i], 0, answered, result);
        if (!answered || !result[55]) begin
          report_error($sformatf("pipe %0d key %h still in the stash 3000 cycles after deletes freed its slot",
                                 pipe, freed[i]));
        end
        model.resolve_entry(pipe, freed[i], answered && result[55], model.pipes[pipe].entries[freed[i]]);
      end
    end
    foreach (blocked[i]) begin
      if (model.pipes[pipe].entries.exists(blocked[i])) begin
        lookup(pipe, blocked[i], 0, answered, result);
        model.resolve_entry(pipe, blocked[i], answered && result[55], model.pipes[pipe].entries[blocked[i]]);
      end
    end
  endtask

  // Four pipes take keys until their stash is full, with tags and profile indexes over their whole range, so all
  // four ways and all stash entries hold entries that lookups judge.
  task automatic test_stash();
    int stash_pipes [4];
    bit [33:0] keys [$];
    bit [33:0] present [$];
    int pipe;
    int code;
    int moves;

    start_run();
    stash_pipes = '{3, 5, 6, 7};
    foreach (stash_pipes[j]) clear_pipe(stash_pipes[j]);
    set_enables(8'hE8);
    set_traffic(8'hE8, TRAFFIC_RANDOM, 150);
    set_traffic(8'h17, TRAFFIC_RANDOM, 40);

    foreach (stash_pipes[j]) begin
      pipe = stash_pipes[j];
      make_cluster(pipe, 2, 1, 1, 1, keys);
      foreach (keys[i]) model.pipes[pipe].add_key(keys[i]);
      foreach (keys[i]) begin
        insert_key(pipe, keys[i], random_data(), code, moves);
        if (code == CODE_STASH_FULL) break;
      end
    end
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);

    // Deletes free slots, and background walks move the stash residents into them. Each walk reads its
    // resident from the stash, and the walks go through the entries in order.
    set_traffic(8'hE8, TRAFFIC_RANDOM, 150);
    foreach (stash_pipes[j]) begin
      pipe = stash_pipes[j];
      present.delete();
      foreach (model.pipes[pipe].entries[key]) present.push_back(key);
      for (int i = 0; i < 8 && 3 * i < present.size(); i++) begin
        engine(ENGINE_DELETE, pipe, present[3 * i], '0, CODE_DELETED);
      end
    end
    wait_cycles(3000);
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);
    stop_traffic();

    // walks past a resident that cannot move
    walk_past_blocked(1);
  endtask

  // ENG_CMD in a state that refuses commands: ops 0, 6 and 7 do nothing, ops 1 to 5 set ERROR[1]
  task automatic check_command_refusals(int pipe, string state);
    int ops [3] = '{0, 6, 7};
    reg_expect(REG_ERROR, 32'd0, $sformatf("ERROR before the commands %s", state));
    foreach (ops[i]) reg_write_word(REG_ENG_CMD, {21'd0, 3'(pipe), 5'd0, 3'(ops[i])});
    reg_expect(REG_ERROR, 32'd0, $sformatf("ERROR after ops 0, 6 and 7 %s", state));
    for (int op = ENGINE_INSERT; op <= ENGINE_CLEAR; op++) begin
      reg_write_word(REG_ENG_CMD, {21'd0, 3'(pipe), 5'd0, 3'(op)});
      reg_expect(REG_ERROR, 32'd2, $sformatf("ERROR after op %0d %s", op, state));
      reg_write_word(REG_ERROR, 32'd2);
    end
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");
  endtask

  // CLEAR
  task automatic test_clear();
    bit [33:0] keys [$];
    bit [33:0] key;
    int code;
    int moves;
    logic [31:0] status;

    start_run();
    clear_pipe(4);
    clear_pipe(5);
    write_profile(4, 0, 14'd700, 14'h0404);
    write_profile(5, 0, 14'd900, 14'h0505);
    make_cluster(4, 2, 1, 1, 1, keys);
    foreach (keys[i]) begin
      model.pipes[4].add_key(keys[i]);
      if (i < 26) insert_key(4, keys[i], random_data(2), code, moves);
    end
    for (int i = 0; i < 6; i++) begin
      key = lone_key(5);
      model.pipes[5].add_key(key);
      insert_key(5, key, random_data(2), code, moves);
    end
    set_enables(8'h30);
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);

    // clear under full traffic, with refusals while it runs
    model.begin_clear(4);
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd4, 5'd0, 3'(ENGINE_CLEAR)});
    reg_expect(REG_ENG_STATUS, 32'd1, "busy during clear", 32'h1);
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd5, 5'd0, 3'(ENGINE_FIND)});
    reg_write_word(REG_BIST_CTRL, 32'd1);
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST refused while the engine is busy", 32'h7);
    reg_expect(REG_ERROR, 32'd6, "engine and BIST refused");
    reg_write_word(REG_ERROR, 32'd6);
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");
    check_command_refusals(5, "while the engine is busy");
    reg_expect(REG_ENG_STATUS, 32'd1, "busy after the refused commands", 32'h1);
    wait_engine_idle(status, 2000);
    if (status[7:4] != 4'(CODE_CLEARED)) report_error($sformatf("clear gave status %h", status));
    model.commit_clear(4);
    wait_cycles(4 * FRAME);

    // BIST is refused while an enable is set
    reg_write_word(REG_BIST_CTRL, 32'd1);
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST refused while an enable is set", 32'h7);
    reg_expect(REG_ERROR, 32'd4, "BIST refusal flag");
    reg_write_word(REG_ERROR, 32'd4);
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");

    // the cleared pipe takes new keys and its stash is free again
    for (int i = 0; i < 4; i++) insert_key(4, keys[i], random_data(2), code, moves);
    wait_cycles(4 * FRAME);
    stop_traffic();
  endtask

  // BIST
  task automatic test_bist();
    bit [33:0] keys [$];
    bit [33:0] other;
    int code;
    int moves;
    bit answered;
    bit [55:0] result;

    start_run();

    // With an SRAM fault from power-up every way fails once, and the next BIST must pass.
    if ($test$plusargs("sram_fault")) run_bist(1'b1);
    clear_pipe(6);
    write_profile(6, 0, 14'd1200, 14'h0666);
    make_cluster(6, 2, 1, 1, 1, keys);
    foreach (keys[i]) begin
      model.pipes[6].add_key(keys[i]);
      insert_key(6, keys[i], random_data(), code, moves);
    end
    if (engine_full_total == 0) report_error("pipe 6 stash never filled");
    set_enables(8'hFF);
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);
    set_enables(8'h00);

    // a delete wakes the background walk just before the start
    foreach (keys[i]) begin
      if (model.pipes[6].is_present(keys[i])) begin
        engine(ENGINE_DELETE, 6, keys[i], '0, CODE_DELETED);
        break;
      end
    end
    reg_write_word(REG_BIST_CTRL, 32'd1);
    for (int k = 0; k < PIPES; k++) model.begin_clear(k);
    reg_expect(REG_BIST_STATUS, 32'd1, "BIST running", 32'h7);

    // refusals while BIST runs
    other = random_key();
    reg_write_word(REG_ENG_KEY_LO, other[31:0]);
    engine_lo = other[31:0];
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd6, 5'd0, 3'(ENGINE_INSERT)});
    reg_write_word(REG_LOOKUP_EN, 32'hFF);
    reg_expect(REG_LOOKUP_EN, 32'h00, "enable write refused during BIST");
    reg_write_word(REG_BIST_CTRL, 32'd1);
    reg_expect(REG_ERROR, 32'd7, "enable, engine and second start refused during BIST");
    reg_write_word(REG_ERROR, 32'd7);
    check_command_refusals(6, "while BIST runs");
    reg_expect(REG_BIST_STATUS, 32'd1, "BIST running after the refused commands", 32'h7);
    write_profile(6, 9, 14'd777, 14'h0999);
    check_profile(6, 9);
    reg_expect(REG_ENG_STATUS, 32'(CODE_DELETED << 4), "status unchanged by a refused command", 32'hF1);

    wait_bist_done();
    reg_write_word(REG_ERROR, 32'd7);
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");
    check_profile(6, 0);

    // the tables are empty, the stash residents too, also after the next walks
    set_enables(8'hFF);
    wait_cycles(1000);
    foreach (keys[i]) begin
      lookup(6, keys[i], 0, answered, result);
      if (!answered || result[55]) report_error($sformatf("key %h hits after BIST", keys[i]));
    end
    insert_key(6, keys[0], random_data(1), code, moves);
    if (code != CODE_INSERTED) report_error($sformatf("insert after BIST gave code %0d", code));
    wait_cycles(4 * FRAME);
    stop_traffic();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [33:0] keys [$];
    bit [33:0] missing [$];
    bit [33:0] key;
    int code;
    int moves;
    int present;
    bit answered;
    bit [55:0] result;
    logic [31:0] unused;
    bit acknowledged;

    start_run();
    for (int k = 0; k < 4; k++) clear_pipe(k);
    for (int k = 0; k < 4; k++) write_profile(k, 0, 14'd300, 14'(16'h0abc + k));
    make_cluster(2, 2, 1, 1, 1, keys);
    foreach (keys[i]) begin
      model.pipes[2].add_key(keys[i]);
      insert_key(2, keys[i], random_data(1), code, moves);
    end
    present = model.pipes[2].entries.size();
    for (int k = 0; k < 4; k++) begin
      if (k == 2) continue;
      for (int i = 0; i < 4; i++) begin
        key = lone_key(k);
        model.pipes[k].add_key(key);
        insert_key(k, key, random_data(1), code, moves);
      end
    end
    set_enables(8'h0F);
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);

    // reset in mid-traffic while a register write waits; it runs once after the reset
    fork
      begin
        reg_transfer(1'b1, profile_address(1, 0), {4'd0, 14'd500, 14'h0777}, unused, acknowledged);
        if (!acknowledged) report_error("write held across the core reset was not acknowledged");
      end
      begin
        @(posedge reg_clk);
        #(REG_DRIVE_NS + 0.1);
        core_reset_pulse(60, 0.6, 0.65);
        model.begin_profile(1, 0, {14'd500, 14'h0777});
      end
    join
    $display("core_reset: first answered request %0d cycles after release", first_answered_step - reset_release_step);
    sync_pipe(1);
    reg_expect(REG_LOOKUP_EN, 32'd0, "enables after core reset");
    reg_expect(REG_ENG_STATUS, 32'd0, "engine status after core reset");
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST status after core reset");
    reg_expect(REG_ERROR, 32'd0, "ERROR after core reset");
    check_profile(0, 0);
    wait_cycles(2 * FRAME);

    // an acknowledged write is not run again by a core reset
    // A reset whose edge a+3 is within a reg_clk period of the reg_ack edge may run the write again, so the reset
    // waits for the next reg_clk edge. Edge a+3 then comes more than 8 ns after the reg_ack edge.
    reg_write_word(REG_ENG_KEY_LO, 32'h1357_9BDF);
    @(posedge reg_clk);
    core_reset_pulse(20);
    if (reset_wipe_time - last_ack_time < REG_PERIOD_NS + 0.5) begin
      report_error($sformatf("edge a+3 only %0.3f ns after the reg_ack edge", reset_wipe_time - last_ack_time));
    end
    reg_expect(REG_ENG_KEY_LO, 32'd0, "ENG_KEY_LO after a core reset");
    wait_cycles(FRAME);

    // a request and a register write in the first cycle after the reset ends
    core_reset_pulse(50, 0.9, 0.95);
    for (int k = 0; k < 4; k++) model.begin_enable(k, 1'b1);
    reg_transfer(1'b1, REG_LOOKUP_EN, 32'h0F, unused, acknowledged);
    if (!acknowledged) report_error("write after the core reset was not acknowledged");
    for (int k = 0; k < 4; k++) sync_pipe(k);
    reg_expect(REG_LOOKUP_EN, 32'h0F, "enables written after core reset");

    // SRAM entries survive; the stash was emptied
    stop_traffic();
    foreach (keys[i]) begin
      if (model.pipes[2].entries.exists(keys[i])) begin
        lookup(2, keys[i], 0, answered, result);
        if (!answered) report_error("no answer after core reset");
        if (answered && !result[55]) missing.push_back(keys[i]);
        model.resolve_entry(2, keys[i], answered && result[55], model.pipes[2].entries[keys[i]]);
      end
    end
    $display("core_reset: %0d of %0d cluster keys lost with the stash", missing.size(), present);
    if (missing.size() > 8 || missing.size() < present - 20) begin
      report_error($sformatf("%0d keys lost with an 8-entry stash while %0d keys share 20 slots", missing.size(), present));
    end
    for (int k = 0; k < 4; k++) begin
      if (k == 2) continue;
      foreach (model.pipes[k].key_pool[i]) begin
        key = model.pipes[k].key_pool[i];
        lookup(k, key, 0, answered, result);
        if (!answered || !result[55]) report_error($sformatf("pipe %0d key %h lost by the core reset", k, key));
      end
    end
    foreach (missing[i]) begin
      insert_key(2, missing[i], random_data(1), code, moves);
      if (code != CODE_INSERTED) report_error($sformatf("reinsert after core reset gave code %0d", code));
    end
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(4 * FRAME);
    stop_traffic();
  endtask

  // REGISTER-PORT RESET
  task automatic reg_reset_pulse(int low_cycles, real assert_delay_ns);
    #(assert_delay_ns);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    while (reg_waiting) #0.1;
    reg_req = 1'b0;
    repeat (low_cycles) @(posedge reg_clk);
    #(1.7);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  task automatic test_reg_reset();
    bit [33:0] key;
    bit [29:0] earlier_data;
    bit [29:0] written_data;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] found;
    bit acknowledged;
    int code;
    int moves;

    start_run();
    clear_pipe(0);
    clear_pipe(1);
    for (int k = 0; k < 2; k++) begin
      write_profile(k, 0, 14'd1000, 14'(16'h0200 + k));
      for (int i = 0; i < 4; i++) begin
        key = lone_key(k);
        model.pipes[k].add_key(key);
        insert_key(k, key, random_data(1), code, moves);
      end
    end
    set_enables(8'h03);
    set_traffic(8'hFF, TRAFFIC_FULL);

    // reset in each phase of a transfer, then an insert in the first cycle after it
    for (int round = 0; round < 4; round++) begin
      key = lone_key(1);
      earlier_data = random_data(1);
      written_data = random_data(1);
      reg_write_word(REG_ENG_KEY_LO, key[31:0]);
      reg_write_word(REG_ENG_KEY_HI, {30'd0, key[33:32]});
      reg_write_word(REG_ENG_DATA, {2'd0, earlier_data});
      fork
        reg_transfer(1'b1, REG_ENG_DATA, {2'd0, written_data}, unused, acknowledged);
        begin
          repeat (round + 1) @(posedge reg_clk);
          reg_reset_pulse(3, 2.3);
        end
      join
      reg_write_word(REG_ENG_CMD, {21'd0, 3'd1, 5'd0, 3'(ENGINE_INSERT)});
      wait_engine_idle(status);
      if (status[7:4] != 4'(CODE_INSERTED)) report_error($sformatf("round %0d: insert ran as code %0d", round, status[7:4]));
      reg_expect(REG_ERROR, 32'd0, "no refusal after the register reset");
      reg_write_word(REG_ENG_CMD, {21'd0, 3'd1, 5'd0, 3'(ENGINE_FIND)});
      wait_engine_idle(status);
      reg_read_word(REG_ENG_RESULT, found);
      if (found[29:0] != earlier_data && found[29:0] != written_data) begin
        report_error($sformatf("round %0d: entry data %h is neither %h nor %h", round, found, earlier_data, written_data));
      end
      model.resolve_entry(1, key, 1'b1, found[29:0]);
      model.pipes[1].add_key(key);
    end
    // a reset of the idle port after a command write runs no phantom transfer
    key = lone_key(1);
    written_data = random_data(1);
    reg_write_word(REG_ENG_KEY_LO, key[31:0]);
    reg_write_word(REG_ENG_KEY_HI, {30'd0, key[33:32]});
    reg_write_word(REG_ENG_DATA, {2'd0, written_data});
    model.begin_entry(1, key, 1'b1, written_data);
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd1, 5'd0, 3'(ENGINE_INSERT)});
    wait_cycles(6 * FRAME);
    reg_reset_pulse(3, 1.3);
    wait_engine_idle(status);
    if (status[7:4] != 4'(CODE_INSERTED)) report_error($sformatf("insert before an idle reset ended as code %0d", status[7:4]));
    reg_expect(REG_ERROR, 32'd0, "no refusal after an idle register reset");
    model.commit_entry(1, key);
    engine_lo_known = 1'b0;
    engine_hi_known = 1'b0;
    engine_data_known = 1'b0;

    // a profile write that waits for a credit of a partition busy with a clear
    model.begin_clear(0);
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd0, 5'd0, 3'(ENGINE_CLEAR)});
    wait_cycles(3 * FRAME);
    while (step % FRAME != longint'(idle_phase[0]) + 20) @(posedge clk);
    model.begin_profile(0, 5, {14'd333, 14'h0555});
    fork
      reg_transfer(1'b1, profile_address(0, 5), {4'd0, 14'd333, 14'h0555}, unused, acknowledged);
      begin
        repeat (6) @(posedge reg_clk);
        reg_reset_pulse(3, 1.9);
      end
    join
    if (acknowledged) $display("reg_reset: the profile write was acknowledged before the register reset");
    else $display("reg_reset: the profile write was still held at the register reset");
    model.begin_profile(1, 6, {14'd444, 14'h0666});
    reg_transfer(1'b1, profile_address(1, 6), {4'd0, 14'd444, 14'h0666}, unused, acknowledged);
    check_profile(1, 6);
    check_profile(1, 5);
    check_profile(0, 6);
    check_profile(0, 5);

    // let the clear finish
    stop_traffic();
    wait_engine_idle(status, 200);
    if (status[7:4] != 4'(CODE_CLEARED)) report_error($sformatf("clear gave status %h", status));
    model.commit_clear(0);
    set_traffic(8'hFF, TRAFFIC_FULL);
    wait_cycles(2 * FRAME);
    stop_traffic();
  endtask

  // SHIFT
  task automatic test_shift();
    bit [33:0] key;
    bit [29:0] data;
    bit answered;
    bit [55:0] result;

    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    req_valid = '0;
    req_data = '0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    scan_in = '0;

    // The design's assertions hold in the functional mode. In a gate-level run of the top, shift moves scan data
    // into the maintenance bus registers that feed the partitions' models, so they stay off until both resets.
    $assertoff;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10.0;

    // Random scan data, changed after the last pair's edge, toggles half the scan flops once the chains are full.
    fork
      run_scan_clocks(SHIFT_CYCLES);
      begin
        #3.5;
        repeat (SHIFT_CYCLES) begin
          scan_in = {2'($urandom), $urandom};
          #4.0;
        end
      end
    join
    scan_in = '0;
    #10.0;

    // Shift leaves scan data in the functional registers, so the resets are applied with a few capture clocks while
    // still in test mode, and test mode ends with the core in reset.
    scan_en = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #10.0;
    run_scan_clocks(12);
    #10.0;
    test_mode = 1'b0;
    $asserton;

    // functional again after both resets
    start_run();
    key = random_key();
    profile_probe(0, key, 16383, 1'b0, 1'b0);
    data = random_data(1);
    model.pipes[0].add_key(key);
    engine(ENGINE_INSERT, 0, key, data, CODE_INSERTED);
    set_enables(8'h01);
    lookup(0, key, 100, answered, result);
    if (!answered || !result[55] || result[53:30] != data[29:6]) begin
      report_error($sformatf("lookup after shift gave %h", result));
    end
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] values [6];
    bit acknowledged;
    logic [15:0] unmapped [10];
    bit [33:0] key;
    int code;
    int moves;

    start_run();

    // reset values and the identifier at every byte offset
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(16'h0001, ID_VALUE, "ID at offset 1");
    reg_expect(16'h0002, ID_VALUE, "ID at offset 2");
    reg_expect(16'h0003, ID_VALUE, "ID at offset 3");
    reg_expect(REG_LOOKUP_EN, 32'd0, "LOOKUP_EN reset");
    reg_expect(REG_ERROR, 32'd0, "ERROR reset");
    reg_expect(REG_ENG_STATUS, 32'd0, "ENG_STATUS reset");
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset");
    reg_expect(REG_BIST_FAIL, 32'd0, "BIST_FAIL reset");
    for (int k = 0; k < PIPES; k++) begin
      for (int c = 0; c < 3; c++) reg_expect(counter_address(k, c), 32'd0, "counter reset");
    end

    // read-write fields, reserved bits read 0
    reg_write_word(REG_ENG_KEY_LO, 32'hA5C3_5A3C);
    reg_expect(REG_ENG_KEY_LO, 32'hA5C3_5A3C, "ENG_KEY_LO");
    reg_write_word(REG_ENG_KEY_HI, 32'hFFFF_FFFE);
    reg_expect(REG_ENG_KEY_HI, 32'h0000_0002, "ENG_KEY_HI");
    reg_write_word(REG_ENG_DATA, 32'hFFFF_FFFF);
    reg_expect(REG_ENG_DATA, 32'h3FFF_FFFF, "ENG_DATA");
    reg_write_word(REG_ENG_DATA, 32'h1234_5678);
    reg_expect(REG_ENG_DATA, 32'h1234_5678, "ENG_DATA");
    model.begin_profile(3, 10, 28'hFFF_FFFF);
    reg_write_word(profile_address(3, 10), 32'hFFFF_FFFF);
    check_profile(3, 10);
    write_profile(3, 10, 14'd1234, 14'h0321);
    check_profile(3, 10);

    // read-only and write-only registers
    reg_write_word(REG_ID, 32'd0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write_word(REG_ENG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_ENG_STATUS, 32'd0, "ENG_STATUS after a write");
    reg_write_word(REG_BIST_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    reg_write_word(counter_address(2, 0), 32'hFFFF_FFFF);
    reg_expect(counter_address(2, 0), 32'd0, "counter after a write");
    reg_expect(REG_ENG_CMD, 32'd0, "ENG_CMD reads 0");
    reg_expect(REG_BIST_CTRL, 32'd0, "BIST_CTRL reads 0");

    // unmapped addresses
    unmapped = '{16'h000C, 16'h0028, 16'h003C, 16'h0040, 16'h00FC, 16'h010C, 16'h0180, 16'h0800, 16'h1800, 16'hFFFC};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    reg_expect(REG_ENG_KEY_LO, 32'hA5C3_5A3C, "ENG_KEY_LO after unmapped writes");
    reg_expect(REG_LOOKUP_EN, 32'd0, "LOOKUP_EN after unmapped writes");

    // back-to-back transfers with reg_req held high
    values = '{32'h0000_0011, 32'h0, 32'h2222_2222, 32'h0, 32'h0, 32'h3333_3333};
    reg_transfer(1'b1, REG_ENG_KEY_LO, values[0], data, acknowledged, 1'b1);
    reg_transfer(1'b0, REG_ENG_KEY_LO, '0, values[1], acknowledged, 1'b1);
    reg_transfer(1'b1, REG_ENG_DATA, values[2], data, acknowledged, 1'b1);
    reg_transfer(1'b0, REG_ENG_DATA, '0, values[3], acknowledged, 1'b1);
    reg_transfer(1'b0, REG_ID, '0, values[4], acknowledged, 1'b1);
    reg_transfer(1'b1, REG_ENG_KEY_LO, values[5], data, acknowledged, 1'b1);
    reg_transfer(1'b0, REG_ENG_KEY_LO, '0, data, acknowledged, 1'b0);
    if (values[1] != 32'h11 || values[3] != 32'h2222_2222 || values[4] != ID_VALUE || data != 32'h3333_3333) begin
      report_error($sformatf("back-to-back reads %h %h %h %h", values[1], values[3], values[4], data));
    end
    engine_lo_known = 1'b0;
    engine_hi_known = 1'b0;
    engine_data_known = 1'b0;

    // error flags and their write-one-to-clear
    set_enables(8'h01);
    reg_write_word(REG_BIST_CTRL, 32'd1);
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST refused with an enable set", 32'h7);
    reg_expect(REG_ERROR, 32'd4, "BIST refusal flag");
    reg_write_word(REG_ERROR, 32'd3);
    reg_expect(REG_ERROR, 32'd4, "ERROR after writing other bits");
    reg_write_word(REG_ERROR, 32'd4);
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");
    set_enables(8'h00);
    model.begin_clear(2);
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd2, 5'd0, 3'(ENGINE_CLEAR)});
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd2, 5'd0, 3'(ENGINE_FIND)});
    reg_expect(REG_ERROR, 32'd2, "engine refusal flag");
    wait_engine_idle(data);
    if (data[7:4] != 4'(CODE_CLEARED)) report_error($sformatf("ENG_STATUS %h after a clear and a refused find", data));
    model.commit_clear(2);
    table_clean[2] = 1'b1;
    reg_write_word(REG_ERROR, 32'd2);
    reg_expect(REG_ERROR, 32'd0, "ERROR cleared");

    // commands that do nothing
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd3, 5'd0, 3'd0});
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd3, 5'd0, 3'd6});
    reg_write_word(REG_ENG_CMD, {21'd0, 3'd3, 5'd0, 3'd7});
    reg_write_word(REG_BIST_CTRL, 32'd0);
    reg_expect(REG_ENG_STATUS, 32'(CODE_CLEARED << 4), "ENG_STATUS after ops 0, 6 and 7", 32'hF1);
    reg_expect(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a write of 0");
    reg_expect(REG_ERROR, 32'd0, "ERROR after commands that do nothing");

    // counters against the results seen
    for (int k = 0; k < PIPES; k++) begin
      write_profile(k, 0, 14'(400 + 100 * k), 14'(k));
      for (int i = 0; i < 2; i++) begin
        key = lone_key(k);
        model.pipes[k].add_key(key);
        insert_key(k, key, random_data(1), code, moves);
      end
    end
    set_enables(8'h7F);
    clear_statistics();
    for (int k = 0; k < PIPES; k++) set_traffic(8'(1 << k), TRAFFIC_RANDOM, 32 * k + 20);
    wait_cycles(3 * FRAME);
    stop_traffic();
    wait_cycles(16);

    // A reg_clk period is close to six core periods, so one sweep samples every counter in the same core-cycle
    // parity. Five sweeps drift through both parities, and a counter bit that toggles on its own is seen.
    for (int sweep = 0; sweep < 5; sweep++) begin
      for (int k = 0; k < PIPES; k++) begin
        reg_expect(counter_address(k, 0), requests_sent[k], $sformatf("CNT_LOOKUP[%0d]", k));
        reg_expect(counter_address(k, 1), hits_seen[k], $sformatf("CNT_HIT[%0d]", k));
        reg_expect(counter_address(k, 2), drops_seen[k], $sformatf("CNT_DROP[%0d]", k));
      end
    end
  endtask

  // BRIDGE RESET
  // A core reset (rst_n alone) is swept across the register handshake of single transfers and back-to-back pairs.
  // A write whose reg_ack edge follows edge a+3 must be in effect after the reset, one acknowledged more than a
  // reg_clk period before a+3 must be wiped, and either value is allowed between. A read acknowledged before a+3
  // returns the value before the reset, one acknowledged after the register side has taken the reset notice (at
  // most three reg_clk edges after a+3) the reset value.
  localparam real ACK_SLACK_NS = 0.3;            // clock-to-output and synchronizer setup at either bound
  localparam real NOTICE_NS = 3.0 * REG_PERIOD_NS;
  localparam real SWEEP_STEP_NS = 0.31;
  localparam real SWEEP_BEFORE_NS = 3.1;         // first assertion before reg_req rises
  localparam real SWEEP_AFTER_NS = 4.0;          // last assertion after the last reg_ack
  localparam int SWEEP_LIMIT = 400;

  localparam int SHAPE_WRITE = 0;                // ENG_KEY_LO
  localparam int SHAPE_READ_ID = 1;
  localparam int SHAPE_WRITE_WRITE = 2;          // ENG_KEY_LO twice
  localparam int SHAPE_READ_WRITE = 3;           // ENG_DATA read, then written
  localparam int SHAPE_WRITE_READ_ID = 4;        // ENG_KEY_LO, then ID
  localparam int SHAPE_READ_READ_ID = 5;         // ENG_DATA, then ID

  localparam int WRITE_KEPT = 0;
  localparam int WRITE_WIPED = 1;
  localparam int WRITE_EITHER = 2;

  int bridge_trials;
  int bridge_wiped_writes;
  int bridge_kept_writes;
  int bridge_earlier_writes;
  int bridge_other_writes;
  int bridge_wrong_reads;
  int bridge_extra_acks;
  int bridge_missing_acks;
  int bridge_outcomes [3];
  int bridge_lengths [4] = '{2, 5, 9, 16};

  // also printed when the error limit ends the run
  function automatic void report_bridge_counts();
    $display("bridge_reset: %0d trials, %0d wiped writes, %0d writes kept through the reset, %0d earlier writes in %s",
             bridge_trials, bridge_wiped_writes, bridge_kept_writes, bridge_earlier_writes,
             $sformatf("effect, %0d other values", bridge_other_writes));
    $display("bridge_reset: %0d wrong reads, %0d extra and %0d missing reg_ack", bridge_wrong_reads,
             bridge_extra_acks, bridge_missing_acks);
  endfunction

  function automatic string shape_name(int shape);
    case (shape)
      SHAPE_WRITE: return "write";
      SHAPE_READ_ID: return "read ID";
      SHAPE_WRITE_WRITE: return "write, write";
      SHAPE_READ_WRITE: return "read, write";
      SHAPE_WRITE_READ_ID: return "write, read ID";
      default: return "read, read ID";
    endcase
  endfunction

  function automatic int write_outcome(realtime ack_time, realtime wipe_time);
    if (ack_time > wipe_time + ACK_SLACK_NS) return WRITE_KEPT;
    if (ack_time < wipe_time - REG_PERIOD_NS - ACK_SLACK_NS) return WRITE_WIPED;
    return WRITE_EITHER;
  endfunction

  // keeps the reset pin at least 40 ps away from a rising clk edge
  function automatic realtime off_clock_edge(realtime moment);
    longint moment_ps;
    longint phase;
    moment_ps = longint'(moment * 1000.0);
    phase = (moment_ps - longint'(period_ps - period_ps / 2)) % longint'(period_ps);
    if (phase < 40 || phase > period_ps - 40) moment_ps += 80;
    return realtime'(moment_ps) / 1000.0;
  endfunction

  function automatic logic [31:0] nonzero_word(logic [31:0] mask);
    logic [31:0] value;
    do value = random_next() & mask; while (value == 0);
    return value;
  endfunction

  function automatic register_transfer make_transfer(bit write, logic [15:0] address, logic [31:0] data, bit keep);
    register_transfer transfer;
    transfer = new(write, address, data, keep);
    return transfer;
  endfunction

  // One trial. The first transfer is raised at a known time and the reset follows it by offset_ns, which may be
  // negative. Returns the times of the last reg_ack and of the assertion.
  task automatic bridge_trial(input int shape, input real offset_ns, input int low_cycles, output realtime last_ack,
                              output realtime assert_time);
    register_transfer trial [$];
    logic [31:0] known;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] allowed [$];
    logic [15:0] written [$];
    realtime raise_time;
    realtime wipe_time;
    int acks_before;
    int raised_before;
    int outcome;
    bit closed;
    bit found;
    bit earlier;
    string where;

    // ENG_DATA holds a known value for the reads
    known = nonzero_word(32'h3FFF_FFFF);
    if (shape == SHAPE_READ_WRITE || shape == SHAPE_READ_READ_ID) reg_write_word(REG_ENG_DATA, known);
    first_value = nonzero_word('1);
    do second_value = nonzero_word(32'h3FFF_FFFF); while (second_value == known || second_value == first_value);

    case (shape)
      SHAPE_WRITE: trial.push_back(make_transfer(1'b1, REG_ENG_KEY_LO, first_value, 1'b0));
      SHAPE_READ_ID: trial.push_back(make_transfer(1'b0, REG_ID, '0, 1'b0));
      SHAPE_WRITE_WRITE: begin
        trial.push_back(make_transfer(1'b1, REG_ENG_KEY_LO, first_value, 1'b1));
        trial.push_back(make_transfer(1'b1, REG_ENG_KEY_LO, second_value, 1'b0));
      end
      SHAPE_READ_WRITE: begin
        trial.push_back(make_transfer(1'b0, REG_ENG_DATA, '0, 1'b1));
        trial.push_back(make_transfer(1'b1, REG_ENG_DATA, second_value, 1'b0));
      end
      SHAPE_WRITE_READ_ID: begin
        trial.push_back(make_transfer(1'b1, REG_ENG_KEY_LO, first_value, 1'b1));
        trial.push_back(make_transfer(1'b0, REG_ID, '0, 1'b0));
      end
      default: begin
        trial.push_back(make_transfer(1'b0, REG_ENG_DATA, '0, 1'b1));
        trial.push_back(make_transfer(1'b0, REG_ID, '0, 1'b0));
      end
    endcase
    trial[0].next_after_ack = 1'b1;

    // the host raises reg_req one drive delay after the second reg_clk edge from here
    @(posedge reg_clk);
    raise_time = $realtime + 2.0 * REG_PERIOD_NS + REG_DRIVE_NS;
    assert_time = off_clock_edge(raise_time + offset_ns);
    acks_before = acks_counted;
    raised_before = transfers_raised;
    reset_wipe_time = -1.0;
    fork
      begin
        #(assert_time - $realtime);
        assert_core_reset();
        #(real'(low_cycles) * period_ns);
        release_core_reset();
      end
      begin
        #(REG_PERIOD_NS + REG_DRIVE_NS + 0.2);
        foreach (trial[i]) register_queue.push_back(trial[i]);
        while (!trial[trial.size() - 1].done) @(register_done);
      end
    join
    while (reset_wipe_time < 0.0) @(posedge clk);
    wipe_time = reset_wipe_time;
    last_ack = trial[trial.size() - 1].ack_time;
    bridge_trials++;

    where = $sformatf("%s, reset at %0.3f ns (offset %0.2f ns, %0d cycles), a+3 at %0.3f ns, reg_req at %0.3f ns",
                      shape_name(shape), assert_time, assert_time - raise_time, low_cycles, wipe_time,
                      trial[0].raised_time);
    foreach (trial[i]) begin
      where = {where, $sformatf(", %s %h acknowledged at %0.3f ns", trial[i].write ? "write" : "read",
                                trial[i].address, trial[i].ack_time)};
    end
    if (trial[0].raised_time != raise_time) report_error($sformatf("trial raised off its time: %s", where));

    // read data
    foreach (trial[i]) begin
      if (trial[i].write) continue;
      data = trial[i].read_data;
      if (trial[i].address == REG_ID) begin
        if (data != ID_VALUE) begin
          bridge_wrong_reads++;
          report_error($sformatf("ID read %h across a core reset: %s", data, where));
        end
      end else begin
        if (trial[i].ack_time < wipe_time - ACK_SLACK_NS) found = data == known;
        else if (trial[i].ack_time > wipe_time + NOTICE_NS + ACK_SLACK_NS) found = data == 0;
        else found = data == known || data == 0;
        if (!found) begin
          bridge_wrong_reads++;
          report_error($sformatf("ENG_DATA read %h, written %h before the trial: %s", data, known, where));
        end
      end
    end

    // written registers read back after the reset
    foreach (trial[i]) begin
      if (trial[i].write && !(trial[i].address inside {written})) written.push_back(trial[i].address);
    end
    foreach (written[j]) begin
      mask = written[j] == REG_ENG_DATA ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
      allowed.delete();
      closed = 1'b0;
      for (int i = trial.size() - 1; i >= 0 && !closed; i--) begin
        if (!trial[i].write || trial[i].address != written[j]) continue;
        outcome = write_outcome(trial[i].ack_time, wipe_time);
        bridge_outcomes[outcome]++;
        if (outcome == WRITE_WIPED) begin
          allowed.push_back('0);
          closed = 1'b1;
        end else begin
          allowed.push_back(trial[i].write_data & mask);
          closed = outcome == WRITE_KEPT;
        end
      end
      if (!closed) allowed.push_back('0);
      reg_read_word(written[j], data);
      earlier = 1'b0;
      foreach (trial[i]) begin
        if (trial[i].write && trial[i].address == written[j] && (trial[i].write_data & mask) == data) earlier = 1'b1;
      end
      if (!(data inside {allowed})) begin
        if (data == 0) begin
          bridge_wiped_writes++;
          report_error($sformatf("write to %h wiped (reads 0, expected %p): %s", written[j], allowed, where));
        end else if (allowed.size() == 1 && allowed[0] == 0) begin
          bridge_kept_writes++;
          report_error($sformatf("write to %h survived the reset (reads %h): %s", written[j], data, where));
        end else if (earlier) begin
          bridge_earlier_writes++;
          report_error($sformatf("register %h holds the earlier write %h after the later one, expected %p: %s",
                                 written[j], data, allowed, where));
        end else begin
          bridge_other_writes++;
          report_error($sformatf("register %h reads %h, expected %p: %s", written[j], data, allowed, where));
        end
      end
    end

    // one reg_ack per transfer
    repeat (2) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (acks_counted - acks_before != transfers_raised - raised_before) begin
      if (acks_counted - acks_before > transfers_raised - raised_before) bridge_extra_acks++;
      else bridge_missing_acks++;
      report_error($sformatf("%0d reg_ack cycles for %0d transfers: %s", acks_counted - acks_before,
                             transfers_raised - raised_before, where));
    end
  endtask

  // Each sweep alternates between two shapes and goes through the reset lengths, one step at a time.
  task automatic bridge_sweep(int first_shape, int second_shape);
    realtime last_ack;
    realtime assert_time;
    real offset;
    int shape;
    int done_shapes;
    int index;
    index = 0;
    done_shapes = 0;
    offset = -SWEEP_BEFORE_NS;
    while (done_shapes < 2) begin
      shape = index % 2 == 0 ? first_shape : second_shape;
      bridge_trial(shape, offset, bridge_lengths[(index / 2) % 4], last_ack, assert_time);
      if (assert_time > last_ack + SWEEP_AFTER_NS) done_shapes++;
      else done_shapes = 0;
      offset += SWEEP_STEP_NS;
      index++;
      if (index > SWEEP_LIMIT) begin
        report_error($sformatf("sweep of %s and %s never passed the last reg_ack", shape_name(first_shape),
                               shape_name(second_shape)));
        break;
      end
    end
    $display("bridge_reset: %s and %s, %0d trials, offsets %0.2f to %0.2f ns", shape_name(first_shape),
             shape_name(second_shape), index, -SWEEP_BEFORE_NS, offset - SWEEP_STEP_NS);
  endtask

  task automatic test_bridge_reset();
    int acks_before;
    int raised_before;

    start_run();
    bridge_trials = 0;
    bridge_wiped_writes = 0;
    bridge_kept_writes = 0;
    bridge_earlier_writes = 0;
    bridge_other_writes = 0;
    bridge_wrong_reads = 0;
    bridge_extra_acks = 0;
    bridge_missing_acks = 0;
    bridge_outcomes = '{0, 0, 0};

    bridge_sweep(SHAPE_WRITE, SHAPE_READ_ID);
    bridge_sweep(SHAPE_WRITE_WRITE, SHAPE_READ_WRITE);
    bridge_sweep(SHAPE_WRITE_READ_ID, SHAPE_READ_READ_ID);

    // no late reg_ack after the last trial
    acks_before = acks_counted;
    raised_before = transfers_raised;
    repeat (20) @(posedge reg_clk);
    if (acks_counted != acks_before || transfers_raised != raised_before) begin
      report_error($sformatf("%0d reg_ack cycles after the last trial", acks_counted - acks_before));
    end
    $display("bridge_reset: writes judged by the window, %0d to keep, %0d to wipe, %0d either",
             bridge_outcomes[WRITE_KEPT], bridge_outcomes[WRITE_WIPED], bridge_outcomes[WRITE_EITHER]);
    if (bridge_outcomes[WRITE_KEPT] == 0 || bridge_outcomes[WRITE_WIPED] == 0) begin
      report_error("the sweep never reached both sides of the write window");
    end
  endtask

  // MAIN
  initial begin : main
    int seed;
    period_ns = 0.833;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;

    model = new(PROFILE_DEPTH);
    model_before_reset = null;
    error_count = 0;
    error_limit = ERROR_LIMIT;
    void'($value$plusargs("error_limit=%d", error_limit));
    step = 0;
    checking = 1'b0;
    finished = 1'b0;
    window_start_step = -1;
    window_end_step = -1;
    reset_release_step = -1000;
    transition_until_step = -1;
    first_answered_step = -1;
    core_in_reset = 1'b1;
    reset_assert_step = 0;
    rst_n_sampled = 1'b1;
    edges_after_assert = 0;
    reset_wipe_time = -1.0;
    driver_stop = 1'b0;
    driver_done = 1'b0;
    reg_waiting = 1'b0;
    reg_abort = 1'b0;
    reg_ack_before = 1'b0;
    reg_quiet_check = 1'b0;
    transfers_raised = 0;
    acks_counted = 0;
    last_ack_time = 0.0;
    engine_lo_known = 1'b0;
    engine_hi_known = 1'b0;
    engine_data_known = 1'b0;
    engine_moves_total = 0;
    engine_moves_max = 0;
    engine_stashed_total = 0;
    engine_full_total = 0;
    engine_commands = 0;
    for (int k = 0; k < PIPES; k++) begin
      traffic_mode[k] = TRAFFIC_OFF;
      traffic_density[k] = 0;
      idle_phase[k] = 0;
      handle_counter[k] = '0;
      table_clean[k] = 1'b0;
      window_results[k] = 0;
      answered_since_release[k] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 256; b++) bucket_used[k][w][b] = 1'b0;
      end
    end
    clear_statistics();

    fork
      run_core_clock();
      run_register_clock();
      begin
        #(WATCHDOG_NS);
        report_error($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "moves": test_moves();
      "profile": test_profile();
      "profile_table": test_profile_table();
      "stash": test_stash();
      "clear": test_clear();
      "bist": test_bist();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "shift": test_shift();
      "regs": test_regs();
      "bridge_reset": test_bridge_reset();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(LATENCY + 4);
    finish_run();
  end

endmodule
