// Four-state reset check of a partition netlist, in which every flop and SRAM output starts unknown.
`timescale 1ns/1ps
module xstate_lookup_partition_tb;
  import eir_pkg::*;

  localparam real HALF_NS = 0.4165;
  localparam int RESET_CYCLES = 8;
  localparam int RETIRE_LIMIT = 64;
  localparam int DRAIN_CYCLES = 16;
  localparam logic [13:0] TEST_MTU = 14'd1000;
  localparam logic [33:0] FIRST_KEY = {2'd1, 8'd17, 24'h00A5C3};
  localparam logic [33:0] SECOND_KEY = {2'd2, 8'd200, 24'h3C0F0F};

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] scan_in = 4'b0;
  logic [3:0] scan_out;
  logic req_valid = 1'b0;
  logic [57:0] req_data = 58'b0;
  logic res_valid;
  logic [55:0] res_data;
  logic mnt_cmd_valid = 1'b0;
  logic [3:0] mnt_cmd_op = 4'b0;
  logic [3:0] mnt_cmd_way = 4'b0;
  logic [7:0] mnt_cmd_bucket = 8'b0;
  logic [127:0] mnt_cmd_data = 128'b0;
  logic mnt_cmd_stash_write = 1'b0;
  logic [2:0] mnt_cmd_stash_index = 3'b0;
  logic [63:0] mnt_cmd_stash_data = 64'b0;
  logic mnt_rsp_valid;
  logic [2:0] mnt_rsp_tag;
  logic [127:0] mnt_rsp_data;
  logic mnt_rsp_credit;
  logic mnt_rsp_hit;
  logic mnt_rsp_drop;

  lookup_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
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
    .mnt_rsp_drop(mnt_rsp_drop)
  );

  always #HALF_NS clk = ~clk;

  // MONITOR
  // Outputs are sampled at every falling edge, half a cycle after the edge that set them.
  bit checking = 1'b0;
  int samples = 0;
  int unknown_res_valid = 0;
  int unknown_rsp_valid = 0;
  int unknown_rsp_credit = 0;
  int unknown_rsp_hit = 0;
  int unknown_rsp_drop = 0;
  int results = 0;
  int beats = 0;
  int credits = 0;
  int hits = 0;
  int drops = 0;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (unknown(res_valid)) unknown_res_valid = unknown_res_valid + 1;
      if (unknown(mnt_rsp_valid)) unknown_rsp_valid = unknown_rsp_valid + 1;
      if (unknown(mnt_rsp_credit)) unknown_rsp_credit = unknown_rsp_credit + 1;
      if (unknown(mnt_rsp_hit)) unknown_rsp_hit = unknown_rsp_hit + 1;
      if (unknown(mnt_rsp_drop)) unknown_rsp_drop = unknown_rsp_drop + 1;
      if (res_valid === 1'b1) results = results + 1;
      if (mnt_rsp_valid === 1'b1) beats = beats + 1;
      if (mnt_rsp_credit === 1'b1) credits = credits + 1;
      if (mnt_rsp_hit === 1'b1) hits = hits + 1;
      if (mnt_rsp_drop === 1'b1) drops = drops + 1;
      if ((unknown(res_valid) || unknown(mnt_rsp_valid) || unknown(mnt_rsp_credit) || unknown(mnt_rsp_hit) ||
           unknown(mnt_rsp_drop)) && samples <= 20) begin
        $display("UNKNOWN at %0.3f ns: res_valid %b mnt_rsp_valid %b mnt_rsp_credit %b mnt_rsp_hit %b mnt_rsp_drop %b",
                 $realtime, res_valid, mnt_rsp_valid, mnt_rsp_credit, mnt_rsp_hit, mnt_rsp_drop);
      end
    end
  end

  // STIMULUS
  int requests = 0;
  int expected_hits = 0;
  int expected_drops = 0;
  int commands = 0;
  int expected_beats = 0;
  int retire_timeouts = 0;

  task automatic lookup(input logic [33:0] key, input logic [13:0] length, input bit hit, input bit drop);
    @(negedge clk);
    req_valid = 1'b1;
    req_data = {key, length, 10'(requests)};
    requests = requests + 1;
    expected_hits = expected_hits + hit;
    expected_drops = expected_drops + drop;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic command(input logic [3:0] op, input logic [3:0] way, input logic [7:0] bucket,
                         input logic [127:0] data, input bit stash_write, input logic [2:0] stash_index,
                         input logic [63:0] stash_data, input int beat_count);
    int waited;
    @(negedge clk);
    mnt_cmd_valid = 1'b1;
    mnt_cmd_op = op;
    mnt_cmd_way = way;
    mnt_cmd_bucket = bucket;
    mnt_cmd_data = data;
    mnt_cmd_stash_write = stash_write;
    mnt_cmd_stash_index = stash_index;
    mnt_cmd_stash_data = stash_data;
    commands = commands + 1;
    expected_beats = expected_beats + beat_count;
    @(negedge clk);
    mnt_cmd_valid = 1'b0;
    mnt_cmd_stash_write = 1'b0;
    waited = 0;
    while (credits < commands && waited < RETIRE_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (credits < commands) retire_timeouts = retire_timeouts + 1;
  endtask

  // The lookup enable is still clear for the first requests, so those miss even with their key in the stash.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    lookup(FIRST_KEY, 14'd200, 1'b0, 1'b0);
    lookup(SECOND_KEY, 14'd9000, 1'b0, 1'b0);
    command(OP_PROFILE_WRITE, 4'b0, 8'd1, {100'b0, TEST_MTU, 14'h0155}, 1'b0, 3'd0, 64'b0, 0);
    command(OP_STASH_ONLY, 4'b0, 8'd0, 128'b0, 1'b1, 3'd2, {FIRST_KEY, 24'h000123, 6'd1}, 0);
    command(OP_STASH_ONLY, 4'b0, 8'd0, 128'b0, 1'b1, 3'd5, {SECOND_KEY, 24'h000456, 6'd1}, 0);
    lookup(FIRST_KEY, 14'd200, 1'b0, 1'b0);
    command(OP_ENABLE_WRITE, 4'b0, 8'd0, 128'd1, 1'b0, 3'd0, 64'b0, 0);

    lookup(FIRST_KEY, 14'd500, 1'b1, 1'b0);
    lookup(FIRST_KEY, 14'd1500, 1'b1, 1'b1);
    lookup(SECOND_KEY, 14'd2000, 1'b1, 1'b1);
    lookup({2'd3, 8'd1, 24'h000001}, 14'd64, 1'b0, 1'b0);
    lookup({2'd0, 8'd17, 24'h00A5C3}, 14'd64, 1'b0, 1'b0);

    command(OP_STASH_READ, 4'b0, 8'd0, 128'b0, 1'b0, 3'd0, 64'b0, 4);
    command(OP_PROFILE_READ, 4'b0, 8'd1, 128'b0, 1'b0, 3'd0, 64'b0, 1);
    command(OP_BUCKET_READ, 4'b0101, 8'd0, 128'h0000_0000_0000_0000_0000_0000_0033_0011, 1'b0, 3'd0, 64'b0, 2);
    lookup(SECOND_KEY, 14'd100, 1'b1, 1'b0);
    repeat (DRAIN_CYCLES) @(negedge clk);
    checking = 1'b0;

    // VERDICT
    $display("XSTATE res_valid: %0d unknown in %0d samples, %0d results for %0d requests",
             unknown_res_valid, samples, results, requests);
    $display("XSTATE mnt_rsp_valid: %0d unknown in %0d samples, %0d beats, %0d expected",
             unknown_rsp_valid, samples, beats, expected_beats);
    $display("XSTATE mnt_rsp_credit: %0d unknown in %0d samples, %0d credits for %0d commands",
             unknown_rsp_credit, samples, credits, commands);
    $display("XSTATE mnt_rsp_hit: %0d unknown in %0d samples, %0d hits, %0d expected",
             unknown_rsp_hit, samples, hits, expected_hits);
    $display("XSTATE mnt_rsp_drop: %0d unknown in %0d samples, %0d drops, %0d expected",
             unknown_rsp_drop, samples, drops, expected_drops);
    if (unknown_res_valid + unknown_rsp_valid + unknown_rsp_credit + unknown_rsp_hit + unknown_rsp_drop == 0 &&
        results == requests && beats == expected_beats && credits == commands && retire_timeouts == 0 &&
        hits == expected_hits && drops == expected_drops) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule
