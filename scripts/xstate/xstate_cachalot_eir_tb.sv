// Four-state reset check of the top netlist, in which every flop and SRAM output starts unknown.
`timescale 1ns/1ps
module xstate_cachalot_eir_tb;

  localparam real HALF_NS = 0.4165;
  localparam real REG_HALF_NS = 2.5;
  localparam real REG_DRIVE_NS = 1.0;
  localparam real RESET_NS = 40.0;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES = 24;
  localparam int REG_WAIT_LIMIT = 400;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_LOOKUP_EN = 16'h0004;
  localparam logic [15:0] REG_CNT_LOOKUP_3 = 16'h0130;
  localparam logic [31:0] ID_VALUE = 32'hCA7E_0001;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] req_valid = 8'b0;
  logic [463:0] req_data = 464'b0;
  logic [7:0] res_valid;
  logic [447:0] res_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'b0;
  logic [31:0] reg_wdata = 32'b0;
  logic reg_ack;
  logic [31:0] reg_rdata;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_clk0(1'b0),
    .scan_clk1(1'b0),
    .scan_clk2(1'b0),
    .scan_clk3(1'b0),
    .scan_in(34'b0),
    .scan_out(scan_out)
  );

  always #HALF_NS clk = ~clk;

  initial begin
    #0.3;
    forever #REG_HALF_NS reg_clk = ~reg_clk;
  end

  // MONITOR
  // Each output is sampled at every falling edge of its own clock, half a cycle after the edge that set it.
  bit checking = 1'b0;
  int core_samples = 0;
  int register_samples = 0;
  int unknown_res_valid [8];
  int results [8];
  int unknown_reg_ack = 0;
  int acks = 0;
  int shown = 0;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  initial begin
    for (int k = 0; k < 8; k++) begin
      unknown_res_valid[k] = 0;
      results[k] = 0;
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      for (int k = 0; k < 8; k++) begin
        if (unknown(res_valid[k])) unknown_res_valid[k] = unknown_res_valid[k] + 1;
        if (res_valid[k] === 1'b1) results[k] = results[k] + 1;
      end
      if (!(^res_valid === 1'b0 || ^res_valid === 1'b1) && shown < 20) begin
        $display("UNKNOWN at %0.3f ns: res_valid %b", $realtime, res_valid);
        shown = shown + 1;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      register_samples = register_samples + 1;
      if (unknown(reg_ack)) unknown_reg_ack = unknown_reg_ack + 1;
      if (reg_ack === 1'b1) acks = acks + 1;
      if (unknown(reg_ack) && shown < 20) begin
        $display("UNKNOWN at %0.3f ns: reg_ack %b", $realtime, reg_ack);
        shown = shown + 1;
      end
    end
  end

  // STIMULUS
  int requests = 0;
  int transfers = 0;
  int timeouts = 0;
  logic [31:0] id_read;
  logic [31:0] count_read;
  logic [31:0] unused;

  task automatic lookup_all(input int length);
    @(negedge clk);
    req_valid = 8'hFF;
    for (int k = 0; k < 8; k++) begin
      req_data[58 * k +: 58] = {2'(1 + k % 3), 8'(k), 24'(requests * 977 + k), 14'(length), 10'(requests)};
    end
    requests = requests + 1;
    @(negedge clk);
    req_valid = 8'h00;
  endtask

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    transfers = transfers + 1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_WAIT_LIMIT) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      waited = waited + 1;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) timeouts = timeouts + 1;
    reg_req = 1'b0;
  endtask

  initial begin
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    repeat (4) lookup_all(64);
    transfer(1'b1, REG_LOOKUP_EN, 32'h0000_00FF, unused);
    repeat (4) lookup_all(1600);
    transfer(1'b0, REG_ID, 32'b0, id_read);
    transfer(1'b0, REG_CNT_LOOKUP_3, 32'b0, count_read);
    repeat (DRAIN_CYCLES) @(negedge clk);
    checking = 1'b0;

    // VERDICT
    for (int k = 0; k < 8; k++) begin
      $display("XSTATE res_valid[%0d]: %0d unknown in %0d samples, %0d results for %0d requests",
               k, unknown_res_valid[k], core_samples, results[k], requests);
    end
    $display("XSTATE reg_ack: %0d unknown in %0d samples, %0d acknowledges for %0d transfers",
             unknown_reg_ack, register_samples, acks, transfers);
    $display("XSTATE register reads: ID %h (expected %h), CNT_LOOKUP[3] %0d (expected %0d)",
             id_read, ID_VALUE, count_read, requests);
    begin
      bit passed;
      passed = unknown_reg_ack == 0 && acks == transfers && timeouts == 0 && id_read === ID_VALUE &&
               count_read === 32'(requests);
      for (int k = 0; k < 8; k++) begin
        passed = passed && unknown_res_valid[k] == 0 && results[k] == requests;
      end
      if (passed) $display("XSTATE PASS");
      else $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule
