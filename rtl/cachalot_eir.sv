// Egress VLAN translation resolver: eight lookup partitions under the insertion, maintenance and register logic.
module cachalot_eir
  import eir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // REQUESTS AND RESULTS
  input  logic [7:0] req_valid,
  input  logic [463:0] req_data,
  output logic [7:0] res_valid,
  output logic [447:0] res_data,

  // REGISTER PORT
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] scan_in,             // chains 32 and 33 are stitched on the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [33:0] scan_out
);

  // CLOCK MULTIPLEXERS
  logic [3:0] pair_clk;
  logic port_clk;

  clock_mux u_clock_mux_0 (
    .sel(test_mode),
    .clock0(clk),
    .clock1(scan_clk0),
    .clock_out(pair_clk[0])
  );

  clock_mux u_clock_mux_1 (
    .sel(test_mode),
    .clock0(clk),
    .clock1(scan_clk1),
    .clock_out(pair_clk[1])
  );

  clock_mux u_clock_mux_2 (
    .sel(test_mode),
    .clock0(clk),
    .clock1(scan_clk2),
    .clock_out(pair_clk[2])
  );

  clock_mux u_clock_mux_3 (
    .sel(test_mode),
    .clock0(clk),
    .clock1(scan_clk3),
    .clock_out(pair_clk[3])
  );

  clock_mux u_clock_mux_reg (
    .sel(test_mode),
    .clock0(reg_clk),
    .clock1(scan_clk0),
    .clock_out(port_clk)
  );

  // RESET SYNCHRONIZERS
  logic sync_rst_n;
  logic port_rst_n;

  sync_2ff u_sync_core_reset (
    .clk(pair_clk[0]),
    .rst_n(rst_n),
    .d(1'b1),
    .q(sync_rst_n)
  );

  sync_2ff u_sync_port_reset (
    .clk(port_clk),
    .rst_n(reg_rst_n),
    .d(1'b1),
    .q(port_rst_n)
  );

  // RESET TREE
  // Every core register is one root stage and one pair stage from the synchronizer, so the top and the
  // partitions enter and leave reset at the same edge.
  logic root_rst_n;
  logic [3:0] pair_rst_n;

  reset_pipe u_reset_pipe_root (
    .clk(pair_clk[1]),
    .rst_in_n(sync_rst_n),
    .rst_out_n(root_rst_n)
  );

  reset_pipe u_reset_pipe_0 (
    .clk(pair_clk[0]),
    .rst_in_n(root_rst_n),
    .rst_out_n(pair_rst_n[0])
  );

  reset_pipe u_reset_pipe_1 (
    .clk(pair_clk[1]),
    .rst_in_n(root_rst_n),
    .rst_out_n(pair_rst_n[1])
  );

  reset_pipe u_reset_pipe_2 (
    .clk(pair_clk[2]),
    .rst_in_n(root_rst_n),
    .rst_out_n(pair_rst_n[2])
  );

  reset_pipe u_reset_pipe_3 (
    .clk(pair_clk[3]),
    .rst_in_n(root_rst_n),
    .rst_out_n(pair_rst_n[3])
  );

  // REQUEST COUNT SAMPLES
  logic [7:0] lookup_pulse;

  for (genvar k = 0; k < PIPES; k++) begin : gen_lookup_sample
    logic sample;

    always_ff @(posedge pair_clk[k/2]) begin
      if (!pair_rst_n[k/2]) begin
        sample <= 1'b0;
      end else begin
        sample <= req_valid[k];
      end
    end

    assign lookup_pulse[k] = sample;
  end

  // REGISTER PORT
  logic op_valid;
  logic op_write;
  logic [15:2] op_addr;
  logic [31:0] op_wdata;
  logic op_done;
  logic [31:0] op_rdata;

  reg_bridge u_reg_bridge (
    .reg_clk(port_clk),
    .reg_rst_n(port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(pair_clk[0]),
    .rst_n(pair_rst_n[0]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_wdata(op_wdata),
    .op_done(op_done),
    .op_rdata(op_rdata)
  );

  // MAINTENANCE SOURCES
  logic [2:0] src_valid;
  logic [2:0] src_ready;
  mnt_cmd_t [2:0] src_cmd;
  logic [7:0] engine_credit;
  logic [7:0] bist_credit;
  logic [2:0] rsp_valid;
  logic [2:0] rsp_tag;
  logic [127:0] rsp_data;
  logic [7:0] hit_pulse;
  logic [7:0] drop_pulse;

  // CONTROL REGISTERS
  logic engine_start;
  logic [2:0] engine_op;
  logic [2:0] engine_pipe;
  logic [33:0] engine_key;
  logic [29:0] engine_data;
  logic engine_busy;
  logic [3:0] engine_code;
  logic [4:0] engine_moves;
  logic engine_stashed;
  logic [29:0] engine_result;
  logic bist_start;
  logic bist_running;
  logic bist_done;
  logic [31:0] bist_fail;

  control_regs u_control_regs (
    .clk(pair_clk[1]),
    .rst_n(pair_rst_n[1]),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_addr(op_addr),
    .op_wdata(op_wdata),
    .op_done(op_done),
    .op_rdata(op_rdata),
    .engine_start(engine_start),
    .engine_op(engine_op),
    .engine_pipe(engine_pipe),
    .engine_key(engine_key),
    .engine_data(engine_data),
    .engine_busy(engine_busy),
    .engine_code(engine_code),
    .engine_moves(engine_moves),
    .engine_stashed(engine_stashed),
    .engine_result(engine_result),
    .bist_start(bist_start),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .lookup_pulse(lookup_pulse),
    .hit_pulse(hit_pulse),
    .drop_pulse(drop_pulse),
    .src_valid(src_valid[1]),
    .src_ready(src_ready[1]),
    .src_cmd(src_cmd[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_profile(rsp_data[28:0])
  );

  // INSERT ENGINE
  logic walk_block;
  logic walk_quiet;

  insert_engine u_insert_engine (
    .clk(pair_clk[1]),
    .rst_n(pair_rst_n[1]),
    .test_mode(test_mode),
    .cmd_start(engine_start),
    .cmd_op(engine_op),
    .cmd_pipe(engine_pipe),
    .cmd_key(engine_key),
    .cmd_data(engine_data),
    .busy(engine_busy),
    .status_code(engine_code),
    .status_moves(engine_moves),
    .status_stashed(engine_stashed),
    .result_data(engine_result),
    .walk_block(walk_block),
    .walk_quiet(walk_quiet),
    .src_valid(src_valid[0]),
    .src_ready(src_ready[0]),
    .src_cmd(src_cmd[0]),
    .src_credit(engine_credit),
    .rsp_valid(rsp_valid[0]),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data)
  );

  // BIST CONTROLLER
  bist_controller u_bist_controller (
    .clk(pair_clk[1]),
    .rst_n(pair_rst_n[1]),
    .start(bist_start),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .walk_block(walk_block),
    .walk_quiet(walk_quiet),
    .engine_busy(engine_busy),
    .src_valid(src_valid[2]),
    .src_ready(src_ready[2]),
    .src_cmd(src_cmd[2]),
    .src_credit(bist_credit),
    .rsp_valid(rsp_valid[2]),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data)
  );

  // MAINTENANCE BUS
  logic [7:0] mnt_cmd_valid;
  logic [7:0][3:0] mnt_cmd_op;
  logic [7:0][3:0] mnt_cmd_way;
  logic [7:0][7:0] mnt_cmd_bucket;
  logic [7:0][127:0] mnt_cmd_data;
  logic [7:0] mnt_cmd_stash_write;
  logic [7:0][2:0] mnt_cmd_stash_index;
  logic [7:0][63:0] mnt_cmd_stash_data;
  logic [7:0] mnt_rsp_valid;
  logic [7:0][2:0] mnt_rsp_tag;
  logic [7:0][127:0] mnt_rsp_data;
  logic [7:0] mnt_rsp_credit;
  logic [7:0] mnt_rsp_hit;
  logic [7:0] mnt_rsp_drop;

  maint_bus u_maint_bus (
    .pair_clk(pair_clk),
    .pair_rst_n(pair_rst_n),
    .test_mode(test_mode),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_cmd(src_cmd),
    .engine_credit(engine_credit),
    .bist_credit(bist_credit),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .hit_pulse(hit_pulse),
    .drop_pulse(drop_pulse),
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

  // PARTITIONS

  lookup_partition u_partition_0 (
    .clk(pair_clk[0]),
    .rst_n(pair_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .req_valid(req_valid[0]),
    .req_data(req_data[57:0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[55:0]),
    .mnt_cmd_valid(mnt_cmd_valid[0]),
    .mnt_cmd_op(mnt_cmd_op[0]),
    .mnt_cmd_way(mnt_cmd_way[0]),
    .mnt_cmd_bucket(mnt_cmd_bucket[0]),
    .mnt_cmd_data(mnt_cmd_data[0]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[0]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[0]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[0]),
    .mnt_rsp_valid(mnt_rsp_valid[0]),
    .mnt_rsp_tag(mnt_rsp_tag[0]),
    .mnt_rsp_data(mnt_rsp_data[0]),
    .mnt_rsp_credit(mnt_rsp_credit[0]),
    .mnt_rsp_hit(mnt_rsp_hit[0]),
    .mnt_rsp_drop(mnt_rsp_drop[0])
  );

  lookup_partition u_partition_1 (
    .clk(pair_clk[0]),
    .rst_n(pair_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req_valid(req_valid[1]),
    .req_data(req_data[115:58]),
    .res_valid(res_valid[1]),
    .res_data(res_data[111:56]),
    .mnt_cmd_valid(mnt_cmd_valid[1]),
    .mnt_cmd_op(mnt_cmd_op[1]),
    .mnt_cmd_way(mnt_cmd_way[1]),
    .mnt_cmd_bucket(mnt_cmd_bucket[1]),
    .mnt_cmd_data(mnt_cmd_data[1]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[1]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[1]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[1]),
    .mnt_rsp_valid(mnt_rsp_valid[1]),
    .mnt_rsp_tag(mnt_rsp_tag[1]),
    .mnt_rsp_data(mnt_rsp_data[1]),
    .mnt_rsp_credit(mnt_rsp_credit[1]),
    .mnt_rsp_hit(mnt_rsp_hit[1]),
    .mnt_rsp_drop(mnt_rsp_drop[1])
  );

  lookup_partition u_partition_2 (
    .clk(pair_clk[1]),
    .rst_n(pair_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .req_valid(req_valid[2]),
    .req_data(req_data[173:116]),
    .res_valid(res_valid[2]),
    .res_data(res_data[167:112]),
    .mnt_cmd_valid(mnt_cmd_valid[2]),
    .mnt_cmd_op(mnt_cmd_op[2]),
    .mnt_cmd_way(mnt_cmd_way[2]),
    .mnt_cmd_bucket(mnt_cmd_bucket[2]),
    .mnt_cmd_data(mnt_cmd_data[2]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[2]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[2]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[2]),
    .mnt_rsp_valid(mnt_rsp_valid[2]),
    .mnt_rsp_tag(mnt_rsp_tag[2]),
    .mnt_rsp_data(mnt_rsp_data[2]),
    .mnt_rsp_credit(mnt_rsp_credit[2]),
    .mnt_rsp_hit(mnt_rsp_hit[2]),
    .mnt_rsp_drop(mnt_rsp_drop[2])
  );

  lookup_partition u_partition_3 (
    .clk(pair_clk[1]),
    .rst_n(pair_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .req_valid(req_valid[3]),
    .req_data(req_data[231:174]),
    .res_valid(res_valid[3]),
    .res_data(res_data[223:168]),
    .mnt_cmd_valid(mnt_cmd_valid[3]),
    .mnt_cmd_op(mnt_cmd_op[3]),
    .mnt_cmd_way(mnt_cmd_way[3]),
    .mnt_cmd_bucket(mnt_cmd_bucket[3]),
    .mnt_cmd_data(mnt_cmd_data[3]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[3]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[3]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[3]),
    .mnt_rsp_valid(mnt_rsp_valid[3]),
    .mnt_rsp_tag(mnt_rsp_tag[3]),
    .mnt_rsp_data(mnt_rsp_data[3]),
    .mnt_rsp_credit(mnt_rsp_credit[3]),
    .mnt_rsp_hit(mnt_rsp_hit[3]),
    .mnt_rsp_drop(mnt_rsp_drop[3])
  );

  lookup_partition u_partition_4 (
    .clk(pair_clk[2]),
    .rst_n(pair_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .req_valid(req_valid[4]),
    .req_data(req_data[289:232]),
    .res_valid(res_valid[4]),
    .res_data(res_data[279:224]),
    .mnt_cmd_valid(mnt_cmd_valid[4]),
    .mnt_cmd_op(mnt_cmd_op[4]),
    .mnt_cmd_way(mnt_cmd_way[4]),
    .mnt_cmd_bucket(mnt_cmd_bucket[4]),
    .mnt_cmd_data(mnt_cmd_data[4]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[4]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[4]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[4]),
    .mnt_rsp_valid(mnt_rsp_valid[4]),
    .mnt_rsp_tag(mnt_rsp_tag[4]),
    .mnt_rsp_data(mnt_rsp_data[4]),
    .mnt_rsp_credit(mnt_rsp_credit[4]),
    .mnt_rsp_hit(mnt_rsp_hit[4]),
    .mnt_rsp_drop(mnt_rsp_drop[4])
  );

  lookup_partition u_partition_5 (
    .clk(pair_clk[2]),
    .rst_n(pair_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .req_valid(req_valid[5]),
    .req_data(req_data[347:290]),
    .res_valid(res_valid[5]),
    .res_data(res_data[335:280]),
    .mnt_cmd_valid(mnt_cmd_valid[5]),
    .mnt_cmd_op(mnt_cmd_op[5]),
    .mnt_cmd_way(mnt_cmd_way[5]),
    .mnt_cmd_bucket(mnt_cmd_bucket[5]),
    .mnt_cmd_data(mnt_cmd_data[5]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[5]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[5]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[5]),
    .mnt_rsp_valid(mnt_rsp_valid[5]),
    .mnt_rsp_tag(mnt_rsp_tag[5]),
    .mnt_rsp_data(mnt_rsp_data[5]),
    .mnt_rsp_credit(mnt_rsp_credit[5]),
    .mnt_rsp_hit(mnt_rsp_hit[5]),
    .mnt_rsp_drop(mnt_rsp_drop[5])
  );

  lookup_partition u_partition_6 (
    .clk(pair_clk[3]),
    .rst_n(pair_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .req_valid(req_valid[6]),
    .req_data(req_data[405:348]),
    .res_valid(res_valid[6]),
    .res_data(res_data[391:336]),
    .mnt_cmd_valid(mnt_cmd_valid[6]),
    .mnt_cmd_op(mnt_cmd_op[6]),
    .mnt_cmd_way(mnt_cmd_way[6]),
    .mnt_cmd_bucket(mnt_cmd_bucket[6]),
    .mnt_cmd_data(mnt_cmd_data[6]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[6]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[6]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[6]),
    .mnt_rsp_valid(mnt_rsp_valid[6]),
    .mnt_rsp_tag(mnt_rsp_tag[6]),
    .mnt_rsp_data(mnt_rsp_data[6]),
    .mnt_rsp_credit(mnt_rsp_credit[6]),
    .mnt_rsp_hit(mnt_rsp_hit[6]),
    .mnt_rsp_drop(mnt_rsp_drop[6])
  );

  lookup_partition u_partition_7 (
    .clk(pair_clk[3]),
    .rst_n(pair_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .req_valid(req_valid[7]),
    .req_data(req_data[463:406]),
    .res_valid(res_valid[7]),
    .res_data(res_data[447:392]),
    .mnt_cmd_valid(mnt_cmd_valid[7]),
    .mnt_cmd_op(mnt_cmd_op[7]),
    .mnt_cmd_way(mnt_cmd_way[7]),
    .mnt_cmd_bucket(mnt_cmd_bucket[7]),
    .mnt_cmd_data(mnt_cmd_data[7]),
    .mnt_cmd_stash_write(mnt_cmd_stash_write[7]),
    .mnt_cmd_stash_index(mnt_cmd_stash_index[7]),
    .mnt_cmd_stash_data(mnt_cmd_stash_data[7]),
    .mnt_rsp_valid(mnt_rsp_valid[7]),
    .mnt_rsp_tag(mnt_rsp_tag[7]),
    .mnt_rsp_data(mnt_rsp_data[7]),
    .mnt_rsp_credit(mnt_rsp_credit[7]),
    .mnt_rsp_hit(mnt_rsp_hit[7]),
    .mnt_rsp_drop(mnt_rsp_drop[7])
  );

  // TOP SCAN CHAINS
  assign scan_out[33:32] = 2'b00;

endmodule
