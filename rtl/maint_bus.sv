// Maintenance command issuer and the bus pipeline between the centre of the band and the eight partitions.
module maint_bus
  import eir_pkg::*;
(
  input  logic [3:0] pair_clk,             // the issuer and both root registers on pair 1's clock
  input  logic [3:0] pair_rst_n,
  input  logic test_mode,                 // for the checks only: scan data shifts through the partitions' response registers

  // SOURCES
  input  logic [2:0] src_valid,            // 0 engine, 1 control registers, 2 BIST
  output logic [2:0] src_ready,
  input  mnt_cmd_t [2:0] src_cmd,
  output logic [7:0] engine_credit,
  output logic [7:0] bist_credit,

  // READ RETURN AND EVENTS
  output logic [2:0] rsp_valid,            // per source, set only for the source whose read is outstanding
  output logic [2:0] rsp_tag,
  output logic [127:0] rsp_data,
  output logic [7:0] hit_pulse,
  output logic [7:0] drop_pulse,

  // PARTITION COMMANDS
  output logic [7:0] mnt_cmd_valid,
  output logic [7:0][3:0] mnt_cmd_op,
  output logic [7:0][3:0] mnt_cmd_way,
  output logic [7:0][7:0] mnt_cmd_bucket,
  output logic [7:0][127:0] mnt_cmd_data,
  output logic [7:0] mnt_cmd_stash_write,
  output logic [7:0][2:0] mnt_cmd_stash_index,
  output logic [7:0][63:0] mnt_cmd_stash_data,

  // PARTITION RESPONSES
  input  logic [7:0] mnt_rsp_valid,
  input  logic [7:0][2:0] mnt_rsp_tag,
  input  logic [7:0][127:0] mnt_rsp_data,
  input  logic [7:0] mnt_rsp_credit,
  input  logic [7:0] mnt_rsp_hit,
  input  logic [7:0] mnt_rsp_drop
);

  localparam logic [1:0] SOURCE_ENGINE = 2'd0;
  localparam logic [1:0] SOURCE_BIST = 2'd2;

  logic [7:0] has_credit;
  logic [7:0] credit_return;               // root response register
  logic read_busy;
  logic [1:0] read_source;

  // HOLDING REGISTERS
  // Each source hands its command to a one-entry register, and src_ready is that register being empty, so no
  // source sees the arbitration combinationally. A source can thus offer one command every other cycle.
  logic [2:0] hold_valid;
  mnt_cmd_t [2:0] hold_cmd;
  logic [2:0][7:0] hold_target;
  logic [2:0] hold_read;
  logic [2:0] grant;

  logic [2:0] hold_valid_next;

  assign src_ready = ~hold_valid;
  assign hold_valid_next = (hold_valid & ~grant) | (src_valid & ~hold_valid);

  always_ff @(posedge pair_clk[1]) begin
    if (!pair_rst_n[1]) begin
      hold_valid <= 3'b000;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  // LOAD ENABLES
  // An empty holding register takes the source's command every cycle, since its contents count only once
  // hold_valid is set. The enable is then known a cycle ahead, and it is registered once for every slice of the
  // command, so that no enable net spans the band. The copies are kept, or synthesis would merge them.
  localparam int CMD_BITS = $bits(mnt_cmd_t);
  localparam int SLICE_BITS = 32;
  localparam int SLICES = (CMD_BITS + SLICE_BITS - 1) / SLICE_BITS;

  logic [2:0][SLICES-1:0] hold_open;

  for (genvar c = 0; c < SLICES; c++) begin : gen_hold_open
    (* keep *)
    always_ff @(posedge pair_clk[1]) begin
      if (!pair_rst_n[1]) begin
        for (int s = 0; s < 3; s++) begin
          hold_open[s][c] <= 1'b1;
        end
      end else begin
        for (int s = 0; s < 3; s++) begin
          hold_open[s][c] <= !hold_valid_next[s];
        end
      end
    end
  end

  always_ff @(posedge pair_clk[1]) begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < CMD_BITS; b++) begin
        if (hold_open[s][b / SLICE_BITS]) begin
          hold_cmd[s][b] <= src_cmd[s][b];
        end
      end
      if (hold_open[s][SLICES-1]) begin
        hold_target[s] <= src_cmd[s].broadcast ? 8'hFF : 8'd1 << src_cmd[s].partition;
        hold_read[s] <= op_is_read(src_cmd[s].op);
      end
    end
  end

  // ELIGIBLE SOURCES
  // A command waits until every partition it addresses has a credit, and a read waits for the one in flight.
  logic [2:0] eligible;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      eligible[s] = hold_valid[s] && (hold_target[s] & ~has_credit) == 8'd0 && !(read_busy && hold_read[s]);
    end
  end

  // ROUND ROBIN
  logic [1:0] last_grant;
  logic grant_valid;
  logic [1:0] grant_source;
  mnt_cmd_t issue_cmd;
  logic [7:0] issue_target;
  logic issue_read;

  always_comb begin
    grant_valid = |eligible;
    case (last_grant)
      2'd0: grant_source = eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : 2'd0;
      2'd1: grant_source = eligible[2] ? 2'd2 : eligible[0] ? 2'd0 : 2'd1;
      default: grant_source = eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : 2'd2;
    endcase
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      grant[s] = grant_valid && grant_source == 2'(s);
    end
  end

  always_comb begin
    issue_cmd = '0;
    issue_target = '0;
    issue_read = 1'b0;
    for (int s = 0; s < 3; s++) begin
      issue_cmd = issue_cmd | (grant[s] ? hold_cmd[s] : '0);
      issue_target = issue_target | (grant[s] ? hold_target[s] : 8'd0);
      issue_read = issue_read | (grant[s] && hold_read[s]);
    end
  end

  // CREDITS AND SOURCE FIFOS
  for (genvar k = 0; k < PIPES; k++) begin : gen_credit
    logic [2:0] count;
    logic [1:0] head;
    logic [1:0] tail;
    logic [3:0][1:0] source;
    logic take;
    logic to_engine;
    logic to_bist;

    assign take = issue_target[k];
    assign has_credit[k] = count != 3'd0;

    always_ff @(posedge pair_clk[1]) begin
      if (!pair_rst_n[1]) begin
        count <= 3'(QUEUE_DEPTH);
        head <= 2'd0;
        tail <= 2'd0;
        to_engine <= 1'b0;
        to_bist <= 1'b0;
      end else begin
        count <= count - 3'(take) + 3'(credit_return[k]);
        if (take) begin
          tail <= tail + 2'd1;
        end
        if (credit_return[k]) begin
          head <= head + 2'd1;
        end
        to_engine <= credit_return[k] && source[head] == SOURCE_ENGINE;
        to_bist <= credit_return[k] && source[head] == SOURCE_BIST;
      end
    end

    always_ff @(posedge pair_clk[1]) begin
      if (take) begin
        source[tail] <= grant_source;
      end
    end

    assign engine_credit[k] = to_engine;
    assign bist_credit[k] = to_bist;

    always_ff @(posedge pair_clk[1]) begin
      if (pair_rst_n[1] && !test_mode) begin
        assert (count <= 3'(QUEUE_DEPTH));
      end
    end
  end

  // ISSUER STATE
  always_ff @(posedge pair_clk[1]) begin
    if (!pair_rst_n[1]) begin
      last_grant <= 2'd2;
      read_busy <= 1'b0;
      read_source <= 2'd0;
    end else begin
      if (grant_valid) begin
        last_grant <= grant_source;
      end

      if (grant_valid && issue_read) begin
        read_busy <= 1'b1;
        read_source <= grant_source;
      end else if (rsp_valid != 3'b000 && rsp_tag[2]) begin
        read_busy <= 1'b0;
      end
    end
  end

  // ROOT COMMAND REGISTER
  // The select bits are decoded before each stage register, so a partition's mnt_cmd_valid is a flop output.
  typedef struct packed {
    logic [3:0] op;
    logic [3:0] way;
    logic [7:0] bucket;
    logic [127:0] data;
    logic stash_write;
    logic [2:0] stash_index;
    logic [63:0] stash_data;
  } stage_cmd_t;

  logic [7:0] root_select;
  stage_cmd_t root_cmd;

  always_ff @(posedge pair_clk[1]) begin
    if (!pair_rst_n[1]) begin
      root_select <= 8'd0;
    end else begin
      root_select <= issue_target;
    end
  end

  always_ff @(posedge pair_clk[1]) begin
    if (grant_valid) begin
      root_cmd.op <= issue_cmd.op;
      root_cmd.way <= issue_cmd.way;
      root_cmd.bucket <= issue_cmd.bucket;
      root_cmd.data <= issue_cmd.data;
      root_cmd.stash_write <= issue_cmd.stash_write;
      root_cmd.stash_index <= issue_cmd.stash_index;
      root_cmd.stash_data <= issue_cmd.stash_data;
    end
  end

  // WEST AND EAST STAGES
  // Partitions 2 to 5 take the root register, the outer pairs one stage later. The stage copies the root register
  // every cycle, since a load enable decoded at the root would have to cross the same 240 um as the data.
  logic [1:0] west_select;
  logic [1:0] east_select;
  stage_cmd_t west_cmd;
  stage_cmd_t east_cmd;

  always_ff @(posedge pair_clk[0]) begin
    if (!pair_rst_n[0]) begin
      west_select <= 2'b00;
    end else begin
      west_select <= root_select[1:0];
    end
  end

  always_ff @(posedge pair_clk[0]) begin
    west_cmd <= root_cmd;
  end

  always_ff @(posedge pair_clk[3]) begin
    if (!pair_rst_n[3]) begin
      east_select <= 2'b00;
    end else begin
      east_select <= root_select[7:6];
    end
  end

  always_ff @(posedge pair_clk[3]) begin
    east_cmd <= root_cmd;
  end

  // PARTITION COMMANDS
  for (genvar k = 0; k < PIPES; k++) begin : gen_partition
    stage_cmd_t stage_cmd;

    if (k < 2) begin : gen_west
      assign mnt_cmd_valid[k] = west_select[k];
      assign stage_cmd = west_cmd;
    end else if (k >= 6) begin : gen_east
      assign mnt_cmd_valid[k] = east_select[k-6];
      assign stage_cmd = east_cmd;
    end else begin : gen_root
      assign mnt_cmd_valid[k] = root_select[k];
      assign stage_cmd = root_cmd;
    end

    assign mnt_cmd_op[k] = stage_cmd.op;
    assign mnt_cmd_way[k] = stage_cmd.way;
    assign mnt_cmd_bucket[k] = stage_cmd.bucket;
    assign mnt_cmd_data[k] = stage_cmd.data;
    assign mnt_cmd_stash_write[k] = stage_cmd.stash_write;
    assign mnt_cmd_stash_index[k] = stage_cmd.stash_index;
    assign mnt_cmd_stash_data[k] = stage_cmd.stash_data;
  end

  // UPSTREAM PAIR STAGES
  logic [3:0] pair_valid;
  logic [3:0][2:0] pair_tag;
  logic [3:0][127:0] pair_data;
  logic [3:0][1:0] pair_credit;
  logic [3:0][1:0] pair_hit;
  logic [3:0][1:0] pair_drop;

  for (genvar j = 0; j < 4; j++) begin : gen_pair
    logic valid;
    logic [2:0] tag;
    logic [127:0] data;
    logic [1:0] credit;
    logic [1:0] hit;
    logic [1:0] drop;

    always_ff @(posedge pair_clk[j]) begin
      if (!pair_rst_n[j]) begin
        valid <= 1'b0;
        credit <= 2'b00;
        hit <= 2'b00;
        drop <= 2'b00;
      end else begin
        valid <= mnt_rsp_valid[2*j] || mnt_rsp_valid[2*j+1];
        credit <= mnt_rsp_credit[2*j+1:2*j];
        hit <= mnt_rsp_hit[2*j+1:2*j];
        drop <= mnt_rsp_drop[2*j+1:2*j];
      end
    end

    // A partition drives zero tag and data between beats, so the beats need no gating.
    always_ff @(posedge pair_clk[j]) begin
      tag <= mnt_rsp_tag[2*j] | mnt_rsp_tag[2*j+1];
      data <= mnt_rsp_data[2*j] | mnt_rsp_data[2*j+1];
    end

    assign pair_valid[j] = valid;
    assign pair_tag[j] = tag;
    assign pair_data[j] = data;
    assign pair_credit[j] = credit;
    assign pair_hit[j] = hit;
    assign pair_drop[j] = drop;
  end

  // ROOT RESPONSE REGISTER
  always_ff @(posedge pair_clk[1]) begin
    if (!pair_rst_n[1]) begin
      rsp_valid <= 3'b000;
      credit_return <= '0;
      hit_pulse <= '0;
      drop_pulse <= '0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        rsp_valid[s] <= |pair_valid && read_source == 2'(s);
      end
      credit_return <= pair_credit;
      hit_pulse <= pair_hit;
      drop_pulse <= pair_drop;
    end
  end

  always_ff @(posedge pair_clk[1]) begin
    rsp_tag <= pair_tag[0] | pair_tag[1] | pair_tag[2] | pair_tag[3];
    rsp_data <= pair_data[0] | pair_data[1] | pair_data[2] | pair_data[3];
  end

  // CHECKS
  always_ff @(posedge pair_clk[1]) begin
    if (pair_rst_n[1] && !test_mode) begin
      assert (!(grant_valid && issue_read && issue_cmd.broadcast));
      assert ((mnt_rsp_valid & (mnt_rsp_valid - 8'd1)) == 8'd0);
      for (int k = 0; k < PIPES; k++) begin
        assert (mnt_rsp_valid[k] || (mnt_rsp_tag[k] == 3'd0 && mnt_rsp_data[k] == '0));
      end
    end
  end

endmodule
